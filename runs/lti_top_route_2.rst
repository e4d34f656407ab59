Top, second pass past placement: input handshake, partition clock chains and detailed routing
=============================================================================================

This run took the top from synthesis to detailed routing on the 545.4 x 340.2 um outline. It
carries three changes against :doc:`lti_top_place_3`: the input handshake is placed under its
port, the tree is built on the top's own registers with a buffer chain to each partition clock
pin, and global routing is a stage script of its own. Placement, the tree and global routing ran
on four threads, detailed routing on eight under the routing lock.

Views
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - View
   * - lane
     - trials up to the tree
     - ``6_final`` of commit ``bafc755``
   * - lane
     - the routed database below
     - ``6_final`` of the lane's close variant (macro straps as supply pins), commit ``e69aff4``
   * - index
     - trials up to the tree
     - ``4_cts`` of the index as of 04:30
   * - index
     - the routed database below
     - ``4_cts`` of commit ``e0837f3``, an estimate before the index's routing

So every figure that depends on the index is an estimate. The routed database was built again
from its netlist's database on the second pair of views, with the clock port moved (see below).

Input handshake
---------------

The placed miss started at ``s_axis_tvalid``. The skid's state flops had been pulled 216 um south
into the crossbar band, next to the dispatcher's state, which takes the lanes' credits:

::

    s_axis_tvalid 274.56 340.12
    u_input_skid.held_valid$_SDFFE_PP0P_  231.12 124.20
    u_input_skid.ready_flop$_SDFF_PP0_    230.85 123.93
         73.5  515.3 ^ place9229/Y (BUFx6f_ASAP7_75t_L)
        102.1  617.4 ^ _57408_/Y (AND3x1_ASAP7_75t_R)
        105.8  776.9 ^ _57409_/Y (OR2x2_ASAP7_75t_R)
        120.7  970.9 ^ _57417_/Y (OA21x2_ASAP7_75t_R)
        -85.1   slack (VIOLATED)

The 33 state flops of the skid and the dispatcher (``held_valid``, ``ready_flop``, ``spare_valid``,
the credit and slot counts, ``lane_busy``, the packet state and ``input_between``) are now fixed
under the port during global placement and freed for legalization
(``lti_top_handshake_fix.tcl``, ``lti_top_handshake_free.tcl``). The data flops stay free. The
lanes' credits then cross the lane height into those flops in a cycle of their own. What was left
was the idle status, an AND of the lanes' idle flags and the dispatcher's state across the die, at
-59.0 ps on one endpoint. One setup pass after detailed placement sizes it
(``lti_top_place_repair.tcl``, two cells swapped to SLVT).

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ns)
     - Failing
   * - as in :doc:`lti_top_place_3`, this build
     - -85.1
     - -7.07
     - 81 in ``u_input_skid``, 130 in ``u_dispatcher``
   * - state flops under the port
     - -59.0
     - -0.06
     - 1 (``u_csr.idle``)
   * - and one setup pass
     - +20.7
     - 0.0
     -
   * - the same on the routed database's views and clock port
     - -0.4
     - 0.0
     - 1 (``u_csr.idle``)

Clock tree
----------

The partitions' clock pins now leave ``core_clk`` before the tree (``lti_top_pre_cts.tcl``). The
tree builder then sees the 5,466 registers of the top alone. Afterwards
``lti_top_post_cts.tcl`` drives each partition pin from the port through a chain of BUFx12f
(SLVT), at most 60 um apart, along the north strip, down the lane channel that gives the shortest
path and along the crossbar band. One root buffer beside the port feeds the chains, because with
five chain heads on the port's net its driving cell took 120 ps. Delay buffers at the pin would
bring a chain that is early to the middle of the top's registers, but no chain was early.

A repeated M5 wire costs about 0.6 ps/um at SS, whatever the buffer (a trial of BUFx12f, BUFx16f,
BUFx24 and INVx8 to INVx13 at 40 to 100 um gave 0.57 to 0.60 ps/um). A lane's clock pin is at its
south-west corner, so the pins of ``u_lane0`` and ``u_lane3`` are at the die's outer corners,
about 480 um of wire from the port. The clock port was moved from x = 320 um to the middle of the
north edge, over the channel between the inner lanes (``lti_top_pins.tcl``).

Arrivals at SS as the chain script reads them (clock wires on M5, before the repair):

.. list-table::
   :header-rows: 1

   * - Sinks
     - :doc:`lti_top_place_3`
     - port at 320 um
     - port at the middle
   * - top registers
     - up to 808
     - 339 to 513
     - 311 to 486
   * - ``u_lane0`` registers (pin + view)
     - 254 at the pins
     - 555 to 599
     - 531 to 575
   * - ``u_lane1`` / ``u_lane2`` / ``u_lane3``
     -
     - 489 / 449 / 507 up to 551
     - 454 / 451 / 523 up to 567
   * - ``u_index`` registers
     -
     - 541 to 655
     - 498 to 612

Every flop of the top and the lanes is now within 590 ps. The index's registers are not, because
its ``4_cts`` view puts 273 to 387 ps inside it and its chain takes 225 ps. The spread over all
registers is 311 to 612 ps, three times the 100 ps skew target. The top's own tree spreads 175 ps,
and the index's view alone 114 ps. With the platform's clock wire estimate (51 ohm/um), the
report of the tree reads the dispatcher's fill registers in the north strip at up to 712 ps.

Global route
------------

The platform's stage stops on GRT-0116 in its incremental routes, and its legalizer stopped on a
repair buffer over a lane (DPL-0036). ``flow/scripts/lti_top_global_route.tcl`` (``make
top-grt``) runs the same steps with the overflow allowed in every route and the placement's
legalizer reach. The overflow stays on 16 nets that cross the index in M7 strap columns (the
output stage's controls, ``m_axis_tready`` into the index, three clock branches to the south
strip). Moving the south-strip cells of those nets out of the strap columns left it at 2,171, so
the move was dropped.

::

    Total          8355269        711468            8.52%             0 /  3 / 2160
    [INFO RSZ-0032] Inserted 536 hold buffers.
    worst slack max -109.6
    worst slack min -2.4
    tns max -2343.4

The worst paths run from the outer lanes, whose clocks come latest, into the crossbar stations
(``u_lane3/dsc_valid[0]`` to ``u_station2``), and from ``u_lane0/sts_idle`` into ``u_csr.idle``.

Detailed route
--------------

Detailed routing took the lock at 08:51 with the global route above. Its violations fell to 184 by
the fifth optimization pass and then stayed between 178 and 187. Nearly all are M5 spacing at
the partitions' edges, between a top net and a partition's VSS shape, where the lanes' pins meet
their supply pins (y = 125.82 um and 330.85 um) and where the index's stream pins leave its south
edge (y = 7.1 um):

::

    violation type: Metal Spacing
        srcs: net:cin_data\[209\] net:VSS
        bbox = (187.1400, 330.8490) - (187.2000, 330.8990) on Layer M5
    163 on M5, 6 on M6, 9 on M7 (the fifteenth pass: 170 spacing, 7 end of line, 1 short)

The router runs its 64 passes whatever the count, about 1.3 minutes each here.

Checks on the way
-----------------

* ``signoff run signoff/lti_top.toml --early`` on ``5_1_grt.odb`` now passes placement (taps),
  sdc, constrained and exceptions, since both partitions have typical views.
* ``signoff run ... --only lock,design,bench,...`` passed design (14 of 14) and bench (16 of 16).
  The checks that read ``6_final.odb`` stopped for want of it.
* The scan shift ran on ``5_1_grt.odb`` with the lane's routed database and the index's first
  routed one as partitions: all 22 chains pass (chain 20, 5,462 flops, sets 11,196 shift cycles),
  and the run with a cut link fails on chains 0, 4, 8 and 12 and five more. The cut check's
  pattern now allows the top's longer failure line.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - placed
     - 32,597
     - -0.4
     - 0.0
     - -6.6
     -
     - not routed
     - 4,538
   * - clock tree, after repair
     - 36,241
     - -97.5
     - -4.48
     - -127.0
     -
     - not routed
     - 4,879
   * - global route, after repair
     - 36,971
     - -109.6
     - -2.34
     - -2.4
     - 2,160 (16 nets)
     - not routed
     - 4,956
   * - detailed route, 58th pass
     - 36,971
     - not read
     - not read
     - not read
     - 2,160 (16 nets)
     - 178 to 200 router violations
     - 4,956

Slack before global routing is read with placement parasitics and the platform's clock wire
estimate, which takes hold at the tree to -127 ps. The global route's figures come from its own
repair on global-route parasitics.

Not run or not met
------------------

* Detailed routing had not ended at 10:40, in its 59th of 64 passes with 200 violations, so this
  record has no routed database, fill, final report, GDS, extracted timing, whole sign-off run,
  scan shift on the final database or picture of the assembled top. Fill, the final report and
  GDS were left queued behind the route, outside the flow's stage check, so their stamps must be
  recorded (``scripts/flow_stamp.py record top``) before ``make top-final`` uses them.
* The router's violations sit where the partitions' pins meet their supply shapes on M5. They
  will not go away at the top and need a look at the lane's close-variant LEF and the index's
  south edge.
* The 16 overflowed nets over the index are left to the detailed router. A wider south strip, so
  that the output stage and its hold buffers stay south of the index, is the likely fix.
* Skew across the hierarchy is 301 ps against 100 at the tree, and the index's registers are at
  up to 612 ps against 590, both on the index's ``4_cts`` view. ``make flat-clocks`` was not run,
  since no hand-off folder of this top exists.
* Setup at global route (-109.6 ps) comes from the late clocks of the outer lanes into the
  crossbar stations and the idle status. Hold buffers after the tree: 3,181.
