Index of the present RTL, routed and closed
===========================================

This run takes the index of the present RTL from its tree stage (:doc:`lti_index_place_8`) through
global and detailed routing, the final report and the closure stage, in the 540.0 x 70.20 um
outline. It is the index step of ``make signoff``, started at ``7989201`` on the build folder of
the earlier runs, where the stamps kept every stage whose inputs were unchanged in content. The
global route had been run in that folder by the platform's ``do-5_1_grt`` with the same
configuration, at six threads where the flow uses eight, and was kept by writing its stamp. Every
later step ran at eight threads, beside the lane's closure and the top's trial
(:doc:`lti_top_place_4`).

Flow
----

.. code-block:: text

   global route      0 overflow, 977,626 um of wire; repair -66.9 ps before, +23.9 ps after
   detailed route    44,627 violations after the first pass, then 8,035, 6,896, 336, 34, 13, 13, 0
                     2 h 44 min, 34.1 GB
   final report      flow drop analysis 13.6 mV on VDD and 15.8 mV on VSS (every top strap fed)
   closure repair    extraction -33.3 ps, TNS -0.116 ns, hold +2.0 ps at FF
                     four leaf clock nets split at their loads' centroid (50.0 to 64.1 um away),
                     one 93-load net split for slew, setup repaired to +30.1 ps (hold -20.8 ps),
                     185 endpoints given delay cells, then setup +21.7 ps, hold -3.9 ps
   closure ECO       112 cells resized, 331 pins moved, 249 cells added or grown, 244 nets unrouted

The closure's first detailed route stopped after 18 minutes on a pin without access point (DRT-1231,
the scan enable of ``g_bank[6].u_bank.g_queue[3].u_queue.entry_q[0][75]``, a net that the ECO did
not touch). The closure takes that net's wires off (``close_unroute.tcl``) and routes again, as it
is written to do up to three times. The second attempt was routing when this was written.

.. image:: lti_index_route_3.png

The routed index before its closure (``make index-image STAGE=6_final WIDTH=1200``): the eight
banks' macro pairs in one row across the die and the filled core.

Not checked
-----------

* The closure's hold figure of -3.9 ps is the flow's own, at FF with its extraction, after the
  delay cells. Sign-off, which reads the closed database with its own extraction, was not run.
* The global route ran at six threads, so a clean build at eight may differ slightly from it.
