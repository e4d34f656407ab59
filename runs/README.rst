Runs
====

Each row is one flow run on the SS corner with 5% derates and 28 ps of setup uncertainty. Slack
before the clock tree is taken with ideal clocks and placement parasitics, and hold is the worst
over the slow and fast corners. Overflow is the global placer's routing overflow estimate, or the
global router's where the stage is a route. The full passes of the lane and the index reached GDS,
and their figures come from the sign-off run with extracted parasitics. Area is the standard cell
area, macros aside, and a dash marks a figure that the run's record does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`lti_lane_place_1`
     - lane
     - detailed placement
     - 99,237
     - -235.3
     - -244.7
     - -16.5
     - 28.9
     - not routed
     - 11,932
   * - :doc:`lti_lane_place_2`
     - lane
     - detailed placement
     - 101,554
     - -266.8
     - -198.3
     - -12.5
     - 16.4 (4.2%)
     - not routed
     - 12,904
   * - :doc:`lti_lane_place_3`
     - lane
     - detailed placement
     - 95,528
     - 1.6
     - 0.0
     - -12.0
     - 37.4 (4.0%)
     - not routed
     - 12,614
   * - :doc:`lti_lane_place_4`
     - lane
     - detailed placement
     - 96,906
     - -17.4
     - -0.3
     - -12.2
     - 37.8 (4.1%)
     - not routed
     - 12,726
   * - :doc:`lti_lane_route_1`
     - lane
     - GDS and whole sign-off run
     - 98,695 after the tree
     - -36.0 (sign-off, extracted)
     - -0.84
     - 0.8
     - 0 (global route)
     - 0 (router); sign-off DRC passes
     - 13,008
   * - :doc:`lti_index_place_1`
     - index
     - detailed placement
     - 95,923
     - -138.5
     - -185.1
     - -16.6
     - 58.9
     - not routed
     - 12,061
   * - :doc:`lti_index_place_2` (second)
     - index
     - detailed placement
     - 97,752 at synthesis
     - -308.8
     - -675.3
     - not read
     - not read
     - not routed
     - not read
   * - :doc:`lti_index_place_2` (third)
     - index
     - detailed placement
     - 99,199
     - -130.8
     - -130.4
     - -16.6
     - 549 (5.8%)
     - not routed
     - 12,458
   * - :doc:`lti_index_place_3` (fourth)
     - index
     - detailed placement
     - 99,538
     - -137.8
     - -72.7
     - -16.6
     - 460 (4.8%)
     - not routed
     - 12,575
   * - :doc:`lti_index_place_3` (fifth)
     - index
     - detailed placement
     - 99,314
     - -127.2
     - -52.8
     - -16.6
     - 489 (5.4%)
     - not routed
     - 12,553
   * - :doc:`lti_index_place_4` (sixth)
     - index
     - detailed placement
     - 97,641
     - -24.8
     - -1.3
     - -16.6
     - 539 (5.7%)
     - not routed
     - 12,366
   * - :doc:`lti_index_place_4` (seventh)
     - index
     - detailed placement
     - 100,339
     - -55.4
     - -4.0
     - -16.6
     - 499 (4.7%)
     - not routed
     - 12,623
   * - :doc:`lti_index_place_5` (eighth, scan flops)
     - index
     - detailed placement
     - 99,344
     - -79.3
     - -14.0
     - -12.3
     - not read
     - not routed
     - 13,670
   * - :doc:`lti_index_place_5` (ninth, not kept)
     - index
     - detailed placement
     - 97,962
     - -105.8
     - -4.6
     - -12.1
     - 601 (6.3%)
     - not routed
     - 13,400
   * - :doc:`lti_index_place_6` (tenth, not kept)
     - index
     - detailed placement
     - 97,610
     - -139.5
     - -18.3
     - -11.8
     - 577 (6.5%)
     - not routed
     - 13,360
   * - :doc:`lti_top_place_1`
     - top
     - detailed placement
     - 32,188
     - 36.8
     - 0.0
     - -5.7
     - 252.2
     - not routed
     - 4,094
   * - :doc:`lti_top_place_2`
     - top
     - detailed placement
     - 32,339
     - -190.7
     - -0.9
     - -5.7
     - 248.6 (21.0%)
     - not routed
     - 4,132
   * - :doc:`lti_lane_place_5`
     - lane
     - detailed placement
     - –
     - -44.8
     - -1.05
     - –
     - –
     - not routed
     - –
   * - :doc:`lti_lane_route_2` (placed)
     - lane
     - detailed placement
     - 97,155
     - -32.1
     - -0.36
     - -11.4
     - –
     - not routed
     - 12,930
   * - :doc:`lti_lane_route_2`
     - lane
     - GDS, whole sign-off
     - 90,624 (buffers aside)
     - -38.6
     - -0.29
     - 3.6
     - 0
     - 0 judged
     - –
   * - :doc:`lti_index_place_7` (eleventh)
     - index
     - detailed placement
     - –
     - -56.7
     - -0.97
     - –
     - –
     - not routed
     - –
   * - :doc:`lti_index_place_7` (twelfth, not kept)
     - index
     - detailed placement
     - –
     - -145.9
     - -5.98
     - –
     - –
     - not routed
     - –
   * - :doc:`lti_index_place_7` (thirteenth)
     - index
     - detailed placement
     - –
     - -64.6
     - -0.33
     - –
     - –
     - not routed
     - –
   * - :doc:`lti_index_place_7` (fourteenth)
     - index
     - detailed placement
     - 95,003
     - -9.0
     - -0.04
     - -12.1
     - 411 (4.5%)
     - not routed
     - 13,168
   * - :doc:`lti_index_route_1`
     - index
     - GDS, whole sign-off
     - 90,104 (buffers aside)
     - -56.2
     - -10.94
     - -5.3
     - 0
     - 0 judged
     - –
   * - :doc:`lti_top_route_1`
     - top
     - global route
     - 36,278
     - -12.4
     - -0.06
     - -20.1
     - 1,741 (13 nets)
     - not routed
     - 4,857
   * - :doc:`lti_top_place_3`
     - top
     - clock tree
     - 36,014
     - -106.2
     - -2.53
     - -149.2
     - –
     - not routed
     - 4,844
   * - :doc:`lti_index_route_2`
     - index
     - GDS and whole sign-off run
     - 88,675
     - -27.0 (sign-off, extracted)
     - -0.18
     - -1.1
     - 0 (global route)
     - 0 (router); sign-off DRC passes
     - 13,823
   * - :doc:`lti_lane_close_1`
     - lane
     - closure route, GDS and whole sign-off run
     - 90,624
     - +20.8 (sign-off, extracted)
     - 0.0
     - +3.6
     - 0 (global route)
     - 0 (router); sign-off DRC passes
     - 13,292
   * - :doc:`lti_index_close_1`
     - index
     - closure route, GDS and whole sign-off run
     - 88,675
     - +30.6 (sign-off, extracted)
     - 0.0
     - +1.2
     - 0 (global route)
     - 0 (router); sign-off DRC passes
     - 13,824
   * - :doc:`lti_top_route_2`
     - top
     - detailed route (stopped), no GDS
     - 36,971
     - -109.6 (global route)
     - -2.34
     - -2.4
     - 2,160 (16 nets)
     - 178 to 200 router violations
     - 4,956
   * - :doc:`lti_top_route_3`
     - top
     - GDS and whole sign-off run
     - 36,108 placed, taps and fill aside
     - -123.8 (sign-off, extracted)
     - -0.74
     - -28.7
     - 1,621 (global route)
     - 142 router markers
     - –
   * - :doc:`lti_top_route_4`
     - top
     - GDS, sign-off but drc and mutants
     - 37,093 placed, taps and fill aside
     - -36.1 (sign-off, extracted)
     - -0.16
     - -15.6
     - 1,757 (global route)
     - 180 router markers (23 shorts)
     - 4,939
   * - :doc:`lti_top_route_5`
     - top
     - GDS and closure, sign-off but mutants
     - 37,269 routed, taps and fill aside
     - +18.1 (sign-off, extracted)
     - 0.0
     - +8.6
     - 1,773 (global route, moved to M7 by guide)
     - 141 router markers (no short)
     - 4,951
   * - :doc:`lti_top_route_6`
     - top
     - GDS and closure, sign-off but mutants
     - 38,441 routed, taps and fill aside
     - +21.8 (sign-off, extracted)
     - 0.0
     - +6.9
     - 1,766 (global route, moved to M7 by guide)
     - 8 router markers, one a short
     - 5,067
   * - :doc:`lti_top_route_7`
     - top
     - GDS and final closure, whole sign-off
     - 39,335 routed, taps and fill aside
     - +23.7 (sign-off, extracted)
     - 0.0
     - +6.8
     - 1,755 (global route, moved to M7 by guide)
     - 0
     - 5,174
   * - :doc:`clean_build_1`
     - lane
     - GDS and closure, release runs (release 1.0)
     - 99,910 placed, taps and fill aside
     - +20.7 (sign-off, extracted)
     - 0.0
     - +5.1
     - 0
     - 0
     - 13,302
   * - :doc:`clean_build_1`
     - index
     - GDS and closure, release runs (release 1.0)
     - 102,011 placed, taps and fill aside
     - +25.3 (sign-off, extracted)
     - 0.0
     - +5.2
     - 0
     - 0
     - 13,849
   * - :doc:`clean_build_1`
     - top
     - GDS and closure, record and release runs (release 1.0)
     - 38,615 placed, taps and fill aside
     - +15.9 (sign-off, extracted)
     - 0.0
     - +4.5
     - 1,755 (global route, moved to M7 by guide)
     - 0
     - 5,115
   * - :doc:`lane_cell_reduction_1`
     - lane
     - clock tree and its repair (``f1941cf``)
     - 87,674
     - -8.9
     - -0.12
     - -11.4
     - -
     - not routed
     - 12,576
   * - :doc:`index_cell_reduction_1`
     - index
     - clock tree and its repair (``f1941cf``)
     - 91,941
     - -2.3
     - -0.0
     - -41.1
     - -
     - not routed
     - 12,667
   * - :doc:`top_cell_reduction_1`
     - top
     - synthesis only (``59b32e6``)
     - 24,121 synthesized, 21,405 buffers and ties aside
     - -
     - -
     - -
     - -
     - not placed
     - 3,509 (synthesis)
   * - :doc:`lti_index_place_8`
     - index
     - clock tree and its repair, 540.0 x 70.20 um (present RTL)
     - 95,573
     - -14.4
     - -0.08
     - -54.9
     - -
     - not routed
     - 13,035
   * - :doc:`lti_lane_route_3`
     - lane
     - detailed route and the flow's final report, 128.52 x 194.40 um (``a522dd0`` RTL)
     - -
     - -45.5 (flow extraction)
     - -2.30
     - +1.2
     - 0 (global route)
     - 0
     - 13,772
   * - :doc:`lti_index_route_3`
     - index
     - closure, 540.0 x 70.20 um (present RTL)
     - -
     - +22.2 (flow extraction)
     - 0
     - -0.8
     - 0 (global route)
     - 0
     - -
   * - :doc:`lti_lane_close_2`
     - lane
     - closure, 128.52 x 194.40 um
     - -
     - +13.2 (flow extraction)
     - 0
     - +5.0
     - -
     - 0
     - -
   * - :doc:`partition_signoff_1`
     - lane
     - sign-off record run of the closure above; electrical fails (slew over 0.32 ns at 34 pins)
     - -
     - +13.2 (sign-off)
     - 0
     - +5.05
     - -
     - 0
     - -
   * - :doc:`partition_signoff_1`
     - index
     - sign-off record run of the closure above; slack (hold) and clocks (slew 60.5 ps at TT) fail
     - -
     - +22.2 (sign-off)
     - 0
     - -0.8
     - -
     - 0
     - -
   * - :doc:`lti_top_place_4`
     - top
     - global route on estimated partition views (present RTL)
     - -
     - +0.2
     - 0
     - +0.8
     - over the index only
     - not routed
     - -

The index runs from the second on use the 510 x 72 um core. From the third on, the overflow column
gives the global placer's last total routing overflow and its share of overflowed tiles, and the
cells are counted after placement with its buffers.

The top's run times the partitions through their placed abstracts, so its figures are estimates
until the abstracts come from routed partitions. Its overflow counts the tiles over the partitions,
whose abstracts block their own layers.

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Plan (cells)
     - Synthesized (cells)
     - Flops
     - SLVT share
     - Cell area with macros (um2)
   * - lane
     - 22,000
     - 95,003
     - 9,163
     - 12.9%
     - 12,198
   * - index
     - 21,000
     - 94,170
     - 14,745
     - about 11%
     - 19,011
   * - top (partitions as black boxes)
     - 10,000
     - 34,669
     - 5,558
     - 27.2%
     - 4,377

The counts include the buffers that ABC inserts, about 9,300 in the lane and 9,000 in the index.
SLVT is within the 28% limit at every level, though the top is close to it.

The token buffer size was tried at 24, 32 and 48 bytes in :doc:`max_token_bytes`.

The differences between the Yosys and Verilator readings of the RTL are in :doc:`yosys_reading`.
The bench changes for the mutant survivors are in :doc:`mutant_survivors`.
The lane's hang on a malformed block with a long length extension, found while survivor 104 was
worked on, and the parser's fix are in :doc:`parser_extension_hang`.
Throughput on other streams of the workload and hot-bank generators, which misses 560 cycles per
block on several, is in :doc:`throughput_variants`, and its cause in :doc:`throughput_cause`.
The review of the proposed page pool change, with a drop after a release in the present RTL, is in
:doc:`page_pool_review`. The change of rule 2 that followed, the 64-block hot stream and its
remaining miss are in :doc:`page_pool_rule_2`.
The trace of that miss and two more attempts on the lane and crossbar side are in
:doc:`hot_stream_attempts`.
The miss measured on 48 hot-bank streams, every logical bank hot in six, is in
:doc:`hot_stream_range`, and on 906 streams in which no block was selected, described only by
their averages, in :doc:`hot_stream_free`.
A register write acknowledged at the first ``reg_clk`` edge of a core reset and then undone by it,
with the fix in the register port's acknowledge synchronizer, is in :doc:`reg_ack_reset`.

The input's admission of headers that no lane could start, and the lane claim at the port that
fixed it, are in :doc:`input_admission`.

The scan chains of the placed lane and index were shifted in simulation in :doc:`scan_shift_1`.

The partitions' port budgets were set again from flat timing in :doc:`rebudget_1`, and measured again
on the release build in :doc:`rebudget_2` and on the second clean build in :doc:`rebudget_3`.

The clean build of every level by ``make signoff`` is recorded in :doc:`clean_build_1`. The cause of
its partitions' IR drop miss, and the attempts on it, are in :doc:`ir_drop_1`. The cause of its
top's port-register skew miss, and the tree stages run on it, are in :doc:`top_clock_tree_1`. The
second clean build, with both fixes and a third for the index's port-register skew, which signs
off every level, is recorded in :doc:`clean_build_2`.
The third clean build, from one commit with the parser fix, is in :doc:`clean_build_3` as far as it
had run. The fourth, from one commit with the drive ECO, on an empty build folder, is in
:doc:`clean_build_4` as far as it had run before its machine was replaced. The fifth, which
repeats it with 12 threads for each route, is in :doc:`clean_build_5` as far as it had run before
its machine was replaced. The sixth, at the same RTL and flow on a new machine, is in
:doc:`clean_build_6` as far as it had run before its machine was replaced. The seventh, the first
full build with the top closure's port-skew step and the RTL mends since the second, is in
:doc:`clean_build_7` as far as it has run. The top's port-register
skew at FF, which a ``make signoff`` of ``8d21f13`` failed, its cause, and the closure step that
feeds the late branch from the tree's root, judged on a top built on the partitions' tree-stage
views, are in :doc:`lti_top_port_skew_1`.

Cells and flops per unit, from a synthesis that keeps the hierarchy, are in :doc:`unit_sizes`.
The mapping trials for the specification's cell limit are in :doc:`synthesis_mapping_1`, and the
RTL changes for fewer cells in :doc:`lane_cell_reduction_1`, :doc:`index_cell_reduction_1` and, for
the top's crossbar stations, :doc:`top_cell_reduction_1`. A
trial of clock gates in the lane's synthesis, through the clock tree, is in
:doc:`lti_lane_clock_gates_1`. The
nets that cross the index at the top, and the router and placement trials on them, are in
:doc:`lti_top_crossings_1`.

The first flat timing of the three levels is in :doc:`flat_timing_1`, and the lane's rtl check in
:doc:`lane_rtl_check`. Flat timing and clocks on the extracted final databases of every level are
in :doc:`flat_timing_2`.
