First flat timing across the three levels
=========================================

This was the first flat timing run of the whole design. We used ``make flat-timing`` and
``make flat-clocks`` at commit ``e2b709a``, on what existed at the time:

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Parasitics
   * - lane (all four placements)
     - Routed ``6_final`` of the lane's first full pass, RTL of ``a6014c3``
       (:doc:`lti_lane_route_1`), written by ``make lane-handoff lane-views VIEW_STAGE=6_final``
     - Extracted (``6_final.spef``)
   * - index
     - Placed ``3_place`` of the eighth index placement's RTL and outline (``99419af``), then
       ``4_cts`` of the same run
     - Estimated from placement
   * - top
     - Placed ``3_place`` of :doc:`lti_top_place_2`, then a ``4_cts`` built in this build folder
       on the lane's routed views and the index's ``4_cts`` views
     - Estimated from placement

So every slack below the lane's is an estimate. Nothing here comes from sign-off. Each session
read 18 Liberty files, about 535,000 instances and six SPEFs (the lane's once for each placement,
with ``-path``). With ideal clocks a session took 5.5 minutes and 4.7 GB. With propagated clocks
it took about 20 minutes and 8.4 GB. The run confirmed that flat reading gives the same figures
as each level's own run. ``u_index inside`` read -79.3 ps and ``top inside`` +6.4 ps, as in the
placement records, and with propagated clocks ``u_lane0 inside`` read -36.0 ps, the lane's
sign-off figure.

Run 1: placed top and index, ideal clocks
-----------------------------------------

The top had no clock tree yet, so the clocks were ideal. All six sessions ran (``func`` and
``shift`` at SS, TT and FF).

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - func SS setup
     - func FF hold
     - shift SS setup
     - shift FF hold
   * - whole
     - -104.1
     - -12.3
     - 136.6
     - -12.3
   * - top -> u_lane0 / 1 / 2 / 3
     - 33.5 / 84.1 / -22.7 / -104.1
     - 56.7 / 64.4 / 66.1 / 67.1
     - 6,698.5 / 6,611.1 / 6,504.3 / 6,422.9
     - same as func
   * - u_lane0 / 1 / 2 / 3 -> top
     - 93.8 / 183.4 / 183.9 / 107.3
     - 119.1 / 66.3 / 74.5 / 116.8
     - 6,607.8 / 6,482.5 / 6,479.3 / 6,387.3
     - same as func
   * - top -> u_index, u_index -> top
     - 32.2, 202.3
     - 44.1, 46.1
     - 6,557.8, 6,474.1
     - same as func
   * - inside lane, index, top
     - -13.4, -79.3, 6.4
     - 11.5, -12.3, -5.7
     - 9,043.6, 8,977.7, 136.6
     - 11.5, -12.3, -5.7

The worst setup paths into the lanes all start at a scan input:

::

    FLAT func SS setup top -> u_lane3 -104.1 ps
      from scan_in[12]
      to   u_lane3/u_tokenizer.history[279]$_DFFE_PP_/SI

In mission mode the top's SDC gives ``scan_in`` 470 ps of input delay. The lanes' scan flops
check setup at SI whatever the scan enable, so the path from the top's west edge to the east lane
is timed in one core period. The top's own placement did not show it, because its flow SDC gives
the scan inputs ten periods, and the lane view's SI arcs are only 97 ps. In the flat run the wire
across the top makes the difference, and the further east the lane, the worse it gets. This budget
belongs to the top's constraints and was not changed here. The functional crossings into the
lanes (33.5 ps into ``u_lane0`` from the dispatcher) meet.

Placement views and the top's clock tree
----------------------------------------

The first tree built on the top stopped at a latency of 26.7 ns at the index pin. The index
views had been written from ``3_place``, with the clock still ideal and unbuffered, and
``write_timing_model`` had given the clock pin the capacitance of the whole net:

::

    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 7843.5991;

Written again from ``4_cts``, the pin had 8.97 fF. So we had to write the views from a database
with a clock tree before the top's tree could be built. The lane's routed views had 10.2 fF.

Run 2: top and index with their trees, propagated clocks
--------------------------------------------------------

The tree was built with ``do-cts`` on the placed top, with the committed configuration. It
built a separate macro tree for the five partition pins (depth 4) and a register tree of 352
buffers, ten levels deep, for the top's 5,466 registers, which are spread over the whole die.
Only ``func`` at SS ran in full. The TT session and then the FF session were stopped, because
next to a partition's detailed route (about 36 GB) even one 8.4 GB session left too little memory.

.. list-table::
   :header-rows: 1

   * - Figure, func SS (ps)
     - Setup, run 1
     - Setup, run 2
     - Hold, run 1
     - Hold, run 2
   * - whole
     - -104.1
     - -170.4
     - 1.1
     - -80.0
   * - top -> u_lane0 / 1 / 2 / 3
     - 33.5 / 84.1 / -22.7 / -104.1
     - 6.1 / -49.4 / -163.2 / -170.4
     - 125.1 / 132.9 / 136.3 / 144.7
     - -10.9 / 77.0 / 74.2 / 76.1
   * - u_lane0 / 1 / 2 / 3 -> top
     - 93.8 / 183.4 / 183.9 / 107.3
     - -15.1 / 2.0 / 68.7 / -15.9
     - 222.2 / 146.1 / 149.1 / 221.6
     - 87.0 / 66.0 / 67.5 / 117.9
   * - top -> u_index, u_index -> top
     - 32.2, 202.3
     - 9.8, 159.0
     - 91.8, 109.1
     - 40.2, 62.9
   * - inside lane, index, top
     - -13.4, -79.3, 6.4
     - -36.0, -65.8, -63.6
     - 40.3, 30.2, 1.1
     - 21.9, 10.8, -80.0

The lanes' outputs now miss by up to 15.9 ps into the crossbar stations
(``u_lane0/u_dsc_buffer.dsc_valid[1]`` to ``u_station7.stage_tail[7]``), because the stations'
registers are clocked early relative to the lanes' launch. The worst hold path (-80.0 ps) lies
inside the top, in ``u_station3``, and the flow's hold repair after the tree stopped with
RSZ-0064. The top's tree has had no further repair, so these figures show the tree rather than
the budgets.

Clock figures
-------------

``make flat-clocks`` ran on the inputs of run 2, at all three corners:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
     - Limit
   * - insertion, top's registers
     - 956.9 FAIL
     - 828.4 FAIL
     - 761.4 FAIL
     - 590
   * - insertion, u_lane0 / 1 / 2 / 3
     - 786.0 / 703.2 / 700.7 / 783.9 FAIL
     - 658.1 / 579.0 / 574.9 / 654.4
     - 589.1 / 511.4 / 506.5 / 584.6
     - 590
   * - insertion, u_index
     - 877.5 FAIL
     - 747.0 FAIL
     - 680.8 FAIL
     - 590
   * - inside u_lane0 / 1 / 2 / 3
     - 287.7 / 279.0 / 278.2 / 287.4
     - 224.7 / 219.7 / 219.0 / 224.6
     - 190.2 / 187.0 / 186.5 / 190.1
     - 350
   * - inside u_index
     - 437.0 FAIL
     - 366.4 FAIL
     - 332.0
     - 350
   * - skew, all registers
     - 336.3 FAIL
     - 318.6 FAIL
     - 314.7 FAIL
     - 100
   * - reg_clk insertion, skew
     - 97.4, 9.9
     - 75.0, 9.8
     - 63.1, 10.1
     - 590, 100

The lane's own tree stays within its 350 ps at every corner, in all four placements. The lane
clock reaches the outer lanes about 75 ps later than the inner ones (entry 498.3 ps at
``u_lane0``, 422.6 ps at ``u_lane2``). The insertion cap and the skew fail because of the top's
tree. It delivers the clock to the lane pins at 420 to 500 ps, and to its own registers at up to
957 ps through ten buffer levels, with wires estimated from placement. Every pair of the top with one
partition gave the same skew as all registers together, so the spread lies among the top's own
registers. To keep 590 ps from the port, a lane needs its clock at the pin by about 300 ps at SS.
The index tree from ``4_cts``, with estimated wires, is 87 ps over its 350.

Not done
--------

* No run used extracted parasitics at every level, so ``FLAT_FINAL=1`` (the default) was not
  used. The index was still in detailed routing, and the top stops at a trial tree.
* With propagated clocks, ``func`` at TT and FF and ``shift`` at every corner were not run, so
  hold across the boundaries at FF rests on ideal clocks (run 1).
* No rebudget was made from these figures. The top's tree and the scan input budget must
  change first.
* ``make flat-check`` passes: both scripts pass the small three-level case, and fail on a
  missing SPEF, on the lane's SPEF in place of the index's, on an index that no path leaves and
  on a partition limit of 10 ps.
