Lane closure in the 128.52 x 194.40 um outline
==============================================

This run closes the lane that :doc:`lti_lane_route_3` routed. It is the lane step of ``make
signoff``, started at ``7989201``, where the stamps kept the routed lane of that run, whose RTL
and flow inputs are unchanged. It ran at eight threads, and its detailed routes took turns with
the index's on the build's route lock.

.. code-block:: text

   closure repair   extraction -45.5 ps, TNS -2.30 ns at SS, hold +1.2 ps at FF
                    setup repaired to +10.1 ps, TNS 0; 2 endpoints given delay cells, hold +2.7 ps
   closure ECO      330 cells resized, 60 pins moved; VDD and VSS pins gain 24 macro strap shapes
                    each (147 now); 33 cells added or grown, 106 nets unrouted

The first incremental detailed route stopped after its first pass (23 minutes, 5,443 violations
open, 29.6 GB) on two scan enable pins without access point (DRT-1231, in ``u_dsc_buffer``), on
nets that the ECO did not touch. The closure took those two nets' wires off and routed again. The
second route stopped the same way 44 minutes in, in its second pass (6,972 violations after the
first), on the scan enable of ``u_front.u_aligner.text_entry[402]``. The failing pins are on nets
that search and repair rips up, not on nets that the ECO changed, so freeing one net at a time
does not prevent the next. The third and last attempt routed with no violation (7,011 after the
first pass, then 819, 516, 52, 18, 10, 9, 9, 6, 0; 1 h 16 min, 31.7 GB).

.. code-block:: text

   closure trim     routed extraction: setup -7.0 ps, TNS -0.013 ns, hold +5.0 ps at FF
                    111 cells swapped to a faster threshold, then setup +13.2 ps, hold +5.0 ps

The repair's +10.1 ps on the global routes became -7.0 ps once routed and extracted, and the
threshold swaps, which keep every wire, took it to +13.2 ps. The closure then wrote its final
database and GDS, and ``make lane-views`` wrote the lane's views from it.

Not checked
-----------

* Sign-off was not run on the closed lane when this was written. The figures above are the flow's.
