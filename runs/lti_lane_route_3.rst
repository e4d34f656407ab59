Lane, routed in the 128.52 x 194.40 um outline
==============================================

This run takes the lane of the reduced RTL (78,001 cells in synthesis) through the tree stage,
global route and detailed route in the smaller outline that the reduced RTL needs (54.1% after
placement, :doc:`lane_cell_reduction_1`). The lane's RTL is the same from ``a522dd0`` to the
commit that records this run, so the placement of the earlier session was kept by the flow's
stage stamps. It ran with ``FLOW_THREADS`` of 6 for the tree and 8 for the route, beside the
index's flow and the helpers' bench runs.

Flow
----

.. code-block:: text

   placed            worst slack -41.8 ps, TNS -1.78 ns (parser position into the checker)
   tree (report)     worst slack -6.5 ps, TNS -0.08 ns, hold -7.2 ps at FF, 1,165 hold buffers
   global route      0 overflow after 7 extra iterations, 897,013 um of wire
   repair at GRT     -113.1 ps / -41.2 ns (1,539 endpoints) before, +0.13 ps / 0 after, hold +5.0 ps
   detailed route    46,203 violations after the first pass, 0 after the last, 3 h 03 min, 30.8 GB
   final (6_final)   flow extraction: setup -45.5 ps, TNS -2.30 ns at SS; hold +1.2 ps at FF
                     18 pins up to 3.6 ps over the 320 ps slew limit

The detailed route took more than twice the 83 minutes of the second full pass
(:doc:`lti_lane_route_2`), because the machine was shared with the index's flow and four bench
and sign-off jobs. Its violations fell slowly in the first three passes (46,203, 11,464, 9,862).

The worst path after routing is the fill's path into the history write data, which had 10 ps at
global route in :doc:`lti_lane_place_5` and was named there as the one to watch:

.. code-block:: text

   u_front.land_inverted[11] (clock 260.3 ps) -> u_front.wr_data[3][59] (clock 210.3 ps)
     AND4x1_ASAP7_75t_SL  20.0 fF  slew 225.9 ps  104.3 ps
     AND4x1_ASAP7_75t_SL  20.1 fF  slew 223.8 ps  108.8 ps
   slack -45.5 ps

Two weak AND4 gates drive 20 fF each, and the capture clock arrives 50 ps before the launch
clock. This is what the closure stage repairs on extracted parasitics (``make lane-close``); its
repair aims 10 ps past zero.

The flow's own drop analysis in the final report gives 88 mV on VDD and 73 mV on VSS. It feeds the
grid from every top strap and runs before the closure carries the row rails on to the straps
beside the macros, so it is not the drop that sign-off computes from the partition's sources.

.. image:: lti_lane_6_final.png

The routed lane (``make lane-image STAGE=6_final``): the four history macros in the north corners
and the filled core.

Not done
--------

* The closure (``make lane-close``), the views and the lane's sign-off were not run. The
  closure's incremental detailed route needs about 36 GB, which did not fit beside CI and the
  index's flow in this session.
* The IR drop in the final report was not followed up.
* The databases are kept in the build folder (``5_route.odb``, ``6_final.odb``), so a later
  session can start from the closure while the stage stamps hold.
