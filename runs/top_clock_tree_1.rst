Top clock tree: far clock loads and port-register skew
======================================================

The release build's top misses port-register skew (sign-off ``clocks``, 5% of the period or
47.15 ps about the mean): 80.6 ps at SS, 26 of 525 port registers, all on six leaves of the north
strip. The same branch fails the project's flat clock check (latest top register 604.2 ps against
590, skew across the hierarchy 119.0 ps against 100). This record gives the cause, the three tree
stages that were run, and the step that the flow now takes. The fix is built to global route only;
it has not been routed or signed off.

How the figures were read
-------------------------

Sign-off reads port-register skew only on a routed, extracted layout. To judge a tree at placement
and at global route, a scratch OpenROAD session (not committed) read each database with the slow
Liberty of every cell and partition view, the top's mission SDC, ``set_wire_rc -clock -layer M5``
as the flow sets it, and either ``estimate_parasitics -placement``, ``-global_routing`` (on a
``5_1_grt.odb``) or the closed layout's ``6_final.spef``. Port registers were the registers on
``core_clk`` that a timing path reaches from an input port or leaves for an output port (526
registers; sign-off counts 525). The figures are the latest rising arrivals at their clock pins
with the SDC's derates, as the earliest and latest against their mean, in ps at SS.

Cause
-----

On the release build (commit 4ec76fb, ``build/flow/lti_top``), the same layout read:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Mean
     - Earliest
     - Latest
     - Beyond 47.15
     - Latest register of the top
   * - placement (closed layout)
     - 569.6
     - -19.3
     - +40.4
     - 0
     - 612.9
   * - global route (closure's ``5_1_grt.odb``)
     - 560.0
     - -34.4
     - +72.3
     - 21
     - 634.2
   * - extracted (``close/6_final.spef``)
     - 512.3
     - -27.0
     - +89.7
     - 26
     - 604.2

So global route already shows the late branch that placement parasitics hide. The branch, from
the level-4 buffer ``clkbuf_4_7__f_core_clk`` at (220.6, 106.1) um in the band:

.. code-block:: text

   pin                             placement  extracted   cell
   clkbuf_4_7__f_core_clk/Y          384.1      334.7     BUFx12f_SL (220.6, 106.1)
   max_length9869/A                  389.4      339.9     BUFx16f_SL (221.1, 121.8)
   max_length9869/Y                  416.6      363.6
   wire9868/A                        473.9      453.3     BUFx16f_SL (269.6, 269.7), slew 271 ps extracted
   wire9868/Y                        510.0      490.7
   clkbuf_leaf_24_core_clk/A         572.9      564.0     BUFx12f_SL (185.2, 332.9), slew 223 ps extracted
   clkbuf_leaf_24_core_clk/Y         607.8      599.0

The path from the root runs west and down through the band (levels 1 to 4 at x 143 to 221 um) and
then 196 um north up the lane channel on M4 and M5 to one repeater, and 75 to 157 um on to six
leaves along the north edge. Every other branch came out 40 to 50 ps faster extracted than at
placement; these two wires came out slower (90 and 73 ps of wire against 57 and 63), so the strip's
registers, balanced in line at placement, end 80 ps late. The tree stage's survey of the closed
top's ``4_cts.odb`` found 31 clock nets with a load beyond 60 um of its driver, up to 211 um.

Tree stages run
---------------

Each was the top's tree stage (``make top-cts``, 4 threads) and, for the last two, its global-route
stage (``make top-grt``), on the release build's placed top and partition views, in a work tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top registers after the tree (placement)
     - Leaf delay buffers
     - Registers after balancing (placement)
     - Port registers at global route
   * - release
     - none
     - 314.7 to 515.1
     - 975
     - 543.7 to 610.0
     - 560.0, -34.4 / +72.3, latest register 634.2
   * - A
     - repeaters every 60 um on each clock load beyond 80 um (39 on 18 nets)
     - 324.1 to 582.1
     - 1,288
     - 542.1 to 617.0
     - not run
   * - B
     - far loads fed from an earlier tree buffer, tree lead 50 ps
     - 252.3 to 397.6
     - 369
     - 584.4 to 624.0
     - 630.9, -21.3 / +26.5, latest register 663.7
   * - C
     - as B, tree lead 0
     - 252.3 to 397.6
     - 369
     - 528.7 to 568.3
     - 567.0, -20.7 / +26.9, latest register 605.4

- Run A: repeaters alone made the strip's branch 67 ps later at placement (its chain of BUFx12f
  costs more than the wire it replaces there), and balancing then delayed every other leaf after
  it. Dropped.
- Run B: 17 far groups moved (48 buffers added, 16 left without loads and removed); the north
  strip's five west leaves now hang on ``clkbuf_1_0_0_core_clk`` through four buffers. Placement
  reads the port registers within -7.7 / +16.8 ps; global route within -21.3 / +26.5 ps, none
  beyond. But with the tree aimed 50 ps later (``LTI_TOP_TREE_LEAD``, set when the routed top's
  registers came 42 to 63 ps earlier than placement) the top's latest register reads 663.7 ps at
  global route, which would pass 590 once routed. The stage's hold repair ended at -1.8 ps
  (RSZ-0064).
- Run C: the lead is 0. Port registers within -20.7 / +26.9 ps at global route, the latest register
  605.4 ps (on the release build, extraction read the rest of the tree 40 to 50 ps earlier than
  placement). The partition pins keep their targets. The stage's own report: setup +1.4 ps, hold
  -15.5 ps at the fast corner after its repair (RSZ-0064, worst ``u_output_skid.out_data[247]``),
  against +14.3 ps on the release build; the closure puts delay cells at such endpoints.

Chains around the partitions (run D, not adopted)
-------------------------------------------------

On the placement of the clean build after ``v1.0`` (:doc:`clean_build_2`) the step moved 13 groups,
and the north strip's latest leaves hang on a chain whose points, moved out of the partitions
that the straight line crosses, stand 160 um apart; at global route those registers read +35.7 ps
about the mean. Run D placed each chain's buffers at equal steps along a path around the
partitions (a breadth-first search on 10 um cells), and scored each candidate buffer by that
path's length. On the same placement it moved only 9 groups (a path around the partitions made
the others less than 20 ps earlier), left 860 leaf delay buffers, and read -50.6 / +42.3 ps about
the mean at global route, 9 port registers beyond 47.15. It is not in the flow.

What the flow does now
----------------------

``flow/scripts/lti_top_post_cts.tcl`` (section "FAR CLOCK LOADS FED FROM AN EARLIER TREE
BUFFER") and ``LTI_TOP_CLOCK_REACH`` = 80, ``LTI_TOP_CLOCK_STEP`` = 60, ``LTI_TOP_CLOCK_STEP_PS``
= 32 and ``LTI_TOP_TREE_LEAD`` = 0 in ``flow/lti_top/config.mk``, as in run C. Open until the
routed top is signed off: the port-register skew and the flat insertion and skew, the hold left at
global route, and whether the moved groups' shorter common clock path costs setup or hold between
them and their old neighbours.
