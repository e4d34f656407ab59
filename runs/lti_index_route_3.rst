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
   closure route     second attempt: 3,016 violations after the first pass, then 148, 74, 1, 1, 0
                     1 h 03 min, 34.4 GB
   closure trim      routed extraction: setup -24.3 ps, TNS -0.063 ns, hold -0.8 ps at FF
                     90 cells swapped to a faster threshold, then setup +22.2 ps, hold -0.8 ps

The closure's first detailed route stopped after 18 minutes on a pin without access point (DRT-1231,
the scan enable of ``g_bank[6].u_bank.g_queue[3].u_queue.entry_q[0][75]``, a net that the ECO did
not touch). The closure takes that net's wires off (``close_unroute.tcl``) and routes again, as it
is written to do up to three times. The second attempt routed with no violation.

The repair's +21.7 ps on the global routes became -24.3 ps on the routed layout's own extraction,
46 ps less, against the 50 ps that the closure's 30 ps margin was set for (the index lost 50 ps
from global routing to extraction in an earlier build). The threshold swaps, which keep every
wire, took it to +22.2 ps. Hold stays at -0.8 ps at FF in the flow's reading.

.. image:: lti_index_route_3.png

The routed index before its closure (``make index-image STAGE=6_final WIDTH=1200``): the eight
banks' macro pairs in one row across the die and the filled core.

Not checked
-----------

* The closed index reads -0.8 ps of hold at FF in the flow, which sign-off may judge as a miss.
  Sign-off, which reads the closed database with its own extraction, was not run when this was
  written.
* The global route ran at six threads, so a clean build at eight may differ slightly from it.
