Flat timing and clocks on extracted parasitics at every level
=============================================================

``make flat-timing`` and ``make flat-clocks`` (both with ``-j 3``) ran on the hand-off folders of
the three final databases, all routed and extracted:

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Hand-off
   * - lane (all four placements, ``read_spef -path`` for each)
     - ``6_final`` of the lane's close variant (:doc:`lti_lane_close_1`)
     - ``make lane-handoff VIEW_STAGE=6_final``
   * - index
     - ``6_final`` of the index's close variant (:doc:`lti_index_close_1`)
     - ``make index-handoff VIEW_STAGE=6_final``
   * - top
     - ``6_final`` of the top's third pass (:doc:`lti_top_route_3`), commit ``ad9c2c2``
     - ``make top-handoff VIEW_STAGE=6_final``

The nine sessions (``func`` and ``shift`` at SS, TT and FF, and the clocks at each corner) took
from 16:29 to 17:08 side by side with the top's sign-off. Each session read every level's netlist
and SPEF; none reported a driver without parasitics.

Timing
------

Worst slack in ps for each boundary; a lane line stands for all four placements where they agree.

.. list-table::
   :header-rows: 1

   * - Path group
     - func SS setup
     - func TT setup
     - func FF setup
     - func SS hold
     - func TT hold
     - func FF hold
   * - whole
     - -405.4
     - -298.8
     - -218.2
     - +4.1
     - -14.4
     - -35.0
   * - top -> u_lane0 / 1 / 2 / 3
     - 50.3 / 33.8 / -83.9 / -405.4
     - 172.7 / 131.9 / 3.0 / -298.8
     - 238.8 / 189.6 / 62.6 / -218.2
     - 10.6 / 21.4 / 4.1 / 54.2
     - -2.4 / 3.9 / -14.4 / 23.7
     - -11.3 / -19.1 / -35.0 / 3.7
   * - u_lane0 / 1 / 2 / 3 -> top
     - -4.0 / -9.7 / -25.6 / -11.3
     - 180.8 / 240.2 / 235.1 / 225.4
     - 279.9 / 336.4 / 355.6 / 329.0
     - 169.9 / 123.8 / 153.9 / 219.9
     - 127.8 / 91.5 / 112.9 / 170.5
     - 104.8 / 74.7 / 91.1 / 143.1
   * - top -> u_index, u_index -> top
     - -247.5, 87.2
     - -179.7, 270.9
     - -126.9, 368.0
     - 35.4, 145.1
     - -1.5, 97.6
     - -24.5, 70.9
   * - inside lane, index, top
     - 20.8, 30.6, -109.1
     - 231.9, 255.4, 52.9
     - 333.8, 147.3, 110.8
     - 26.8, 19.2, 4.1
     - 15.0, 9.9, -6.5
     - 3.6, 1.2, -15.2

Shift mode passes setup at every corner (worst +18.2 ps at SS inside the top) and has the same
hold figures as mission mode. Inside each partition the flat figures equal the partition's own
sign-off (lane +20.8 ps, index +30.6 ps at SS).

The worst paths:

::

    FLAT func SS setup top -> u_lane3 -405.4 ps
      from scan_in[13]
      to   u_lane3/u_tokenizer.token_data[357]$_DFFE_PN_/SI
    FLAT func SS setup top -> u_index -247.5 ps
      from scan_in[16]
      to   u_index/g_bank[0].u_bank.post_word_q[21]$_DFF_P_/SI
    FLAT func SS setup u_lane2 -> top -25.6 ps
      from u_lane2/u_dsc_buffer.dsc_valid[0]$_SDFF_PP0_/QN
      to   u_station4.stage_head[109]$_DFFE_PP_/D
    FLAT func SS setup top inside -109.1 ps
      from s_axis_tdata[4]
      to   u_input_skid.out_data[4]$_DFFE_PP_/D
    FLAT func FF hold top -> u_lane2 -35.0 ps
      from u_station7.lane_credit[2]$_SDFF_PP0_/QN
      to   u_lane2/u_dsc_buffer.credit_return[5]$_SDFF_PP0_/D
    FLAT func FF hold top -> u_index -24.5 ps
      from u_station2.ins_data[7]$_DFFE_PP_/QN
      to   u_index/ins_data_q[103]$_DFF_P_/D

Three causes stand out. The scan inputs into the partitions are timed in mission mode as one-cycle
paths through the scan mux of the first flop (scan_en is held low only at the boundary), and the
top's flow gave them ten periods. The top's registers reach the partitions' credit and insert
inputs up to 35 ps too early at FF, because the partitions' registers come later than the top's
(next section). And flat timing of the input skid reads -109.1 ps where the top's own sign-off
reads its budgets against its own registers' mean arrival, which the partitions' later registers
move in the flat session.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
     - Limit
   * - insertion, top's registers
     - 536.8
     - 437.2
     - 386.5
     - 590
   * - insertion, u_lane0 / 1 / 2 / 3
     - 574.1 / 573.5 / 603.6 / 595.7
     - 448.3 / 445.1 / 470.2 / 466.7
     - 382.2 / 376.9 / 398.9 / 399.1
     - 590
   * - insertion, u_index
     - 602.9
     - 472.9
     - 402.5
     - 590
   * - inside a lane, inside the index
     - 254.1, 323.5
     - 194.1, 253.1
     - 162.0, 214.8
     - 350
   * - skew over all registers
     - 150.9
     - 128.9
     - 119.4
     - 100
   * - reg_clk insertion, skew
     - 124.0, 8.6
     - 99.9, 9.1
     - 89.6, 9.8
     - 590, 100

Against the earlier top tree (:doc:`flat_timing_1`: 957 ps at the top's registers, 336 ps of
skew), insertion now passes everywhere but at SS in ``u_lane2``, ``u_lane3`` and the index (up to
13.6 ps over), and skew is 119 to 151 ps against 100. The top's own registers span 452.8 to
536.8 ps at SS, while the placement estimate in the tree stage gave 494.5 to 566.8 ps, and the
partition pins came up to 30 ps later than estimated. The fourth pass aims the partition pins
30 ps lower for that reason (:doc:`lti_top_route_3`).

Not run
-------

* No rebudget of the partitions' ports was written from these figures. The budgets in the
  constraint notes stay the floorplan's estimate.
