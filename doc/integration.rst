Sibia-LTI integration notes
===========================

Sibia-LTI is handed to chip integration as three hardened levels. The lane (``lti_lane``) is built
once and placed four times in the top, the index (``lti_index``) is built once, and the top
(``lti_top``) places them beside its dispatcher, token crossbar and register port in an outline of
545.4 x 340.2 um. The chip holds two instances of the top, and both use the same views. The ports,
registers and reset behaviour are defined in the interface specification. The derivation of the
sizes and budgets is in the Sibia-LTI specification and the constraint notes.

Every measured figure below names the run that made it. They come from the second clean build
after release 1.0, one build of every level from a clean checkout by ``make signoff``, which ends
``SIGNOFF PASS`` at ``lti_lane``, ``lti_index`` and ``lti_top`` in their release runs (run record
"Clean build after release 1.0"). Run folders are those of that build's ``build/``. Figures marked
as from the *closed layouts* come from the earlier lane and index closures and the top's seventh
pass, which were built to the floorplan budgets and from which the port budgets were set. The
partitions and the top of the second clean build were built to the port budgets given here. The
budgets and the placements are set by committed files.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Outline (um)
     - Signal layers
     - Supply pins
     - Mission-mode SDC, in reading order
   * - Lane
     - ``lti_lane``
     - ``u_lane0`` to ``u_lane3``
     - 128.52 x 194.40
     - M1 to M5
     - M5
     - ``lti_lane_func.sdc``, ``lti_lane_rebudget.sdc``
   * - Index
     - ``lti_index``
     - ``u_index``
     - 540.00 x 70.20
     - M1 to M6
     - M6
     - ``lti_index_func.sdc``, ``lti_index_rebudget.sdc``
   * - Top
     - ``lti_top``
     -
     - 545.40 x 340.20
     - M1 to M7
     - M9
     - ``lti_top_func.sdc``

The outlines are those of the present flow. The second clean build's lane was 128.52 x 204.93 um
and its index 540.00 x 76.68 um, and the figures below are that build's. The SDC files are in ``constraints/``. Each level also has a shift-mode SDC (``lti_LEVEL_shift.sdc``).
The flow, the closure, sign-off and the hand-off all read a partition's mission SDC followed by its
rebudget SDC (the flow through ``lti_LEVEL_flow.sdc``, which sources both), so the partitions are
built to the budgets that are handed off.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mission mode
     - Shift mode
     - Pin
     - Serves
   * - ``core_clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - top, north edge, centre
     - both streams and all engine logic
   * - ``reg_clk``
     - 4.0 ns, asynchronous to ``core_clk``
     - 10 ns
     - top, west edge
     - register port only

Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks. Mission-mode setup is signed
at SS (0.63 V, 100 C) and hold also at FF, with 5% derates and 10% on the SRAM macros. The
partitions have ``core_clk`` only.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Input / output delay
     - Neighbour
   * - Block input
     - ``s_axis_*``
     - north, centred
     - ``core_clk``
     - 380 / 380 ps
     - NoC bridge, adjacent
   * - Index output
     - ``m_axis_*``
     - south, centred
     - ``core_clk``
     - 470 / 470 ps
     - segment writer, across the die
   * - Register port
     - ``csr_*``
     - west
     - ``reg_clk``
     - 2,000 / 2,000 ps
     - register requester
   * - Scan, shift mode
     - ``scan_in[21:0]``, ``scan_out[21:0]``
     - west
     - ``core_clk``, ``reg_clk`` for chain 21
     - 3,000 / 3,000 ps
     - test controller
   * - Test controls
     - ``scan_en``, ``scan_mode``
     - west
     - ``core_clk``
     - 470 ps in mission mode
     - test controller
   * - Clocks and resets
     - ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``
     - north (``core_clk``), west
     -
     -
     -

The delays are the specification's, counted from the mean clock arrival at the top's registers
(``at_mean_arrival`` in the SDC), with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load on every port.
Hold budgets are 0. In mission mode the scan data ports carry nothing and get 100 ps, which keeps
their paths timed. ``csr_ack`` and ``csr_rdata`` leave ``reg_clk`` flops, and the requester must
be four-phase and hold the address and data until the acknowledge.

Partition port budgets
----------------------

Every partition port is registered just inside the partition, and every top port in the top, so
each boundary path is one flop, one wire and one flop. A budget is the part of the 943 ps period
outside the partition, counted from the mean clock arrival at the partition's own registers. The
partition adds the 28 ps setup uncertainty itself. Hold budgets are 0 on both sides, so each level
repairs its own hold.

The mission-mode budgets below are the rebudget from flat timing (constraint notes, section
"Rebudget from flat timing", and run record "Partition rebudget from flat timing"). For each bus
we took the top's use (the latest arrival at an input pin, or the time that an output's data must
leave the pin) and the partition's room (the largest budget that its own path through the pin
still meets), over every placement, and set the budget midway, rounded down to 10 ps. No one
budget fits ``dsc_bank``, so each of its bits has its own. Use and room were measured by ``make
flat-budget`` in mission mode at SS on the closed layouts, run ``build/flat9d`` for the lane and
``build/flat9e`` for the index. Output figures leave out the setup uncertainty.

.. list-table:: Lane, mission mode (ps)
   :header-rows: 1

   * - Bus
     - Direction
     - Budget
     - Top's use, binding placement
     - Lane's room, binding placement
   * - ``cin_valid``
     - in
     - 380
     - 262.8, ``u_lane3``
     - 508.7, ``u_lane3``
   * - ``cin_data[*]``
     - in
     - 440
     - 287.4, ``u_lane3``
     - 612.5, ``u_lane0``
   * - ``cin_last``
     - in
     - 410
     - 225.5, ``u_lane3``
     - 610.8, ``u_lane3``
   * - ``cin_credit``
     - out
     - 540
     - 469.8, ``u_lane3``
     - 622.2, ``u_lane0``
   * - ``dsc_credit[*]``
     - in
     - 420
     - 203.5, ``u_lane3``
     - 652.7, ``u_lane3``
   * - ``dsc_valid[*]``
     - out
     - 680
     - 671.4, ``u_lane1``
     - 690.3, ``u_lane1``
   * - ``dsc_bank[0]``
     - out
     - 730
     - 697.3, ``u_lane1``
     - 765.4, ``u_lane1``
   * - ``dsc_bank[1]``
     - out
     - 760
     - 755.1, ``u_lane1``
     - 769.7, ``u_lane0``
   * - ``dsc_bank[2]``
     - out
     - 710
     - 701.6, ``u_lane1``
     - 721.2, ``u_lane1``
   * - ``dsc_bank[3]``
     - out
     - 710
     - 648.9, ``u_lane1``
     - 778.6, ``u_lane1``
   * - ``dsc_bank[4]``
     - out
     - 690
     - 660.1, ``u_lane1``
     - 735.1, ``u_lane0``
   * - ``dsc_bank[5]``
     - out
     - 720
     - 680.5, ``u_lane1``
     - 762.2, ``u_lane0``
   * - ``dsc_data[*]``
     - out
     - 550
     - 467.8, ``u_lane3``
     - 650.5, ``u_lane2``
   * - ``cfg_we``
     - in
     - 480
     - 369.9, ``u_lane3``
     - 609.1, ``u_lane3``
   * - ``cfg_addr[*]``
     - in
     - 490
     - 384.0, ``u_lane0``
     - 608.6, ``u_lane0``
   * - ``cfg_wdata[*]``
     - in
     - 510
     - 446.4, ``u_lane3``
     - 580.6, ``u_lane3``
   * - ``sts_done``
     - out
     - 700
     - 642.0, ``u_lane0``
     - 765.0, ``u_lane2``
   * - ``sts_error``
     - out
     - 560
     - 503.4, ``u_lane3``
     - 624.1, ``u_lane1``
   * - ``sts_idle``
     - out
     - 740
     - 738.4, ``u_lane0``
     - 759.5, ``u_lane1``
   * - ``core_rst``
     - in
     - 550
     - 336.3, ``u_lane3``
     - 769.3, ``u_lane2``

.. list-table:: Index, mission mode (ps)
   :header-rows: 1

   * - Bus
     - Direction
     - Budget
     - Top's use
     - Index's room
   * - ``ins_valid[*]``
     - in
     - 390
     - 255.3
     - 529.1
   * - ``ins_lane[*]``
     - in
     - 370
     - 239.6
     - 508.5
   * - ``ins_data[*]``
     - in
     - 440
     - 368.2
     - 515.7
   * - ``ins_credit[*]``
     - out
     - 560
     - 461.3
     - 669.3
   * - ``m_axis_tready``
     - in
     - 350
     - 188.6
     - 519.7
   * - ``m_axis_tvalid``
     - out
     - 530
     - 329.3
     - 749.5
   * - ``m_axis_tdata[*]``
     - out
     - 600
     - 493.7
     - 722.1
   * - ``m_axis_tlast``
     - out
     - 550
     - 348.8
     - 754.7
   * - ``sts_slot_free[*]``
     - out
     - 620
     - 509.4
     - 748.9
   * - ``sts_drop[*]``
     - out
     - 590
     - 472.8
     - 717.4
   * - ``sts_idle``
     - out
     - 690
     - 628.0
     - 759.5
   * - ``core_rst``
     - in
     - 390
     - 96.3
     - 683.7

The ports that the rebudget leaves out keep the floorplan budgets of the mission SDC. These are
``scan_en``, ``scan_in`` and ``scan_out``, at 580 ps in and 500 ps out on the lane and 600 ps and
520 ps on the index. In shift mode the scan ports of both partitions get 3,500 ps each way, and
every other port keeps the shift SDC's 580 / 500 ps (lane) or 600 / 520 ps (index).

* Measured again on the second clean build (``make flat-budget``, runs ``build/flat_after_lane``
  and ``build/flat_after_index``, then ``make rebudget-check``; run record "Port budgets on the
  second clean build"), 29 of the 32 budgets lie between the top's use and the partition's room.
  Two lane outputs do not, both at ``u_lane3``: the top uses 706.4 ps of ``dsc_valid`` (budget
  680) and 728.9 ps of ``dsc_bank[2]`` (budget 710), while the lane leaves 45.6 and 61.0 ps of
  room beyond them. One index input does not either: the index's own paths leave 356.6 ps of room
  on ``ins_lane`` against a budget of 370 ps, while the top uses 216.4 ps. The whole paths meet
  timing flat. A lane closed to use all of its ``dsc_valid`` or ``dsc_bank[2]`` budget would not
  meet the top as built, and neither would a top that used all of the ``ins_lane`` budget. Moving
  30 and 20 ps of the two lane budgets to the top, and 20 ps of the ``ins_lane`` budget to the
  index, would put all three inside their windows.
* The narrowest windows that hold on the second clean build are the index's ``m_axis_tready``
  (1.4 ps of room beyond its budget), the lane's ``dsc_bank[1]`` (11.5 ps of room) and the lane's
  ``sts_idle`` (27.6 ps on the top's side). A change on either side of these boundaries needs flat
  timing again.
* Sign-off setup at SS with these budgets is +21.1 ps for the lane and +23.9 ps for the index on
  the second clean build (``build/signoff/lti_lane.release``, ``lti_index.release``).
* Partition input bits that the partition never reads are listed in the interface specification.
  They have no timing arc in the partition's Liberty view.

Partition placements
--------------------

The top places its partitions with ``flow/scripts/lti_top_macros.tcl``. The four lanes stand in a
centred row along the north, with the two east lanes mirrored, and the index along the south.
The coordinates below are the placed outlines in the final DEF of the second clean build's top
(``build/flow/lti_top``, closure variant), in um from the die's lower-left corner. They are the
same as in the top's seventh pass. The origin is the lower-left corner of the placed outline, and
MY is FN in the DEF.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin
     - Orientation
     - Upper-right corner
     - ``core_clk`` pin
   * - ``u_lane0``
     - 2.736, 125.820
     - R0
     - 131.256, 330.750
     - 3.516, 125.820
   * - ``u_lane1``
     - 139.872, 125.820
     - R0
     - 268.392, 330.750
     - 140.652, 125.820
   * - ``u_lane2``
     - 277.056, 125.820
     - MY
     - 405.576, 330.750
     - 404.796, 125.820
   * - ``u_lane3``
     - 414.192, 125.820
     - MY
     - 542.712, 330.750
     - 541.932, 125.820
   * - ``u_index``
     - 2.736, 7.290
     - R0
     - 542.736, 83.970
     - 302.364, 83.970

The script asks for x origins of 2.700, 139.860, 277.020 and 414.180 um, and ``place_macro`` moves
each up to a multiple of 0.048 um (MPL-0035 lines of the top's floorplan log). The lane channels
are therefore 8.616, 8.664 and 8.616 um wide.

Mirroring keeps each lane pin on its edge but reverses the pins' order along it, and it moves the
clock pin from the lane's south-west corner to its south-east corner. One lane SDC covers all four
placements, so each lane budget is bound by whichever placement gives the largest use or the
smallest room (tables above):

* ``u_lane3``, outer and mirrored, sets the top's use on most inputs and on ``cin_credit``,
  ``dsc_data`` and ``sts_error``.
* ``u_lane1`` sets it on ``dsc_valid`` and on every ``dsc_bank`` bit.
* ``u_lane0`` sets it on ``cfg_addr``, ``sts_done`` and ``sts_idle``.
* ``u_lane2`` sets no use, but binds the lane's room on ``dsc_data``, ``sts_done`` and
  ``core_rst``. The room differs between placements because each has its own clock arrival and
  its own driver and load at the pin.

Clock insertion
---------------

The specification allows at most 590 ps from the top's ``core_clk`` port to any flop, at most
350 ps inside a partition, and 100 ps of skew across the hierarchy. The flat clock script holds
these as ``CLOCK_INSERTION_PS``, ``CLOCK_PARTITION_PS`` and ``CLOCK_SKEW_PS`` in
``flow/flow.mk``, since the limit files in ``signoff/`` carry the periods and uncertainties only.
The plan gives 230 ps to the partition clock pins and 300 ps inside.

The top drives each partition clock pin from the port through a buffer chain of its own
(``flow/scripts/lti_top_post_cts.tcl``). It aims each pin so that the middle of the partition's
register arrivals meets the middle of the top's, but never so late that the partition's latest
register comes within 20 ps of 590 ps, and then 30 ps earlier because extraction made the pins
later than the tree stage's placement estimate. Before it aims the pins, the tree stage feeds each
group of clock loads farther than 80 um from its driver from an earlier tree buffer, through
buffers at most 60 um apart, so that no long clock wire is left for placement parasitics to
misjudge (run record "Top clock tree: far clock loads and port-register skew"). The top's own
registers get no further lead (``LTI_TOP_TREE_LEAD`` is 0, where release 1.0 aimed them 50 ps
later). On the second clean build the top's port registers lie within 12.8, 13.1 and 13.9 ps of
their mean at SS, TT and FF, against 47.15 ps allowed (``build/signoff/lti_top.release``). The
partition's own insertion, from its clock pin to its registers, is in its Liberty view
(``min_clock_tree_path`` and ``max_clock_tree_path``).

.. list-table:: ``core_clk`` at SS (ps)
   :header-rows: 1

   * - Instance
     - Inside, pin to registers (view)
     - Latest pin arrival allowed
     - Pin target (tree stage)
     - First cell inside (flat)
     - Registers (flat)
   * - ``u_lane0``
     - 201.2 to 240.2
     - 349.8
     - 299.2
     - 280.8
     - 497.9 to 525.7
   * - ``u_lane1``
     - 201.2 to 240.2
     - 349.8
     - 299.2
     - 321.4
     - 543.3 to 571.1
   * - ``u_lane2``
     - 201.2 to 240.2
     - 349.8
     - 299.2
     - 326.4
     - 548.2 to 576.0
   * - ``u_lane3``
     - 201.2 to 240.2
     - 349.8
     - 299.2
     - 276.5
     - 493.5 to 521.3
   * - ``u_index``
     - 235.8 to 319.3
     - 270.7
     - 220.7
     - 231.9
     - 499.1 to 572.7
   * - top's own registers
     -
     -
     -
     -
     - 507.7 to 550.7

The latest pin arrival allowed is 590 ps less the view's latest insertion. The views are the
second clean build's (``build/views``, written by ``make lane-views index-views
VIEW_STAGE=6_final``). The pin targets are the top's tree-stage estimates (FLW-0234 lines of that
build's top tree stage, ``4_1_cts.log``). The last two columns are from ``make flat-clocks`` on
that build with extracted parasitics at every level (run ``build/flat``, the same figures as the
earlier run into ``build/flat_clocks_early``). The flat script counts a partition's arrival from the
first cell on its clock net, because the boundary pin is no timing node in a flat netlist.

.. list-table:: Flat clocks, second clean build (``build/flat``, ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - latest register, top
     - 550.7
     - 425.0
     - 360.1
     - 590
   * - latest register, lanes / index
     - 521.3 to 576.0 / 572.7
     - 412.7 to 448.5 / 441.3
     - 354.8 to 380.1 / 369.6
     - 590
   * - inside a partition, lane / index
     - 244.8 to 249.6 / 340.8
     - 188.2 to 190.3 / 257.2
     - 156.9 to 157.9 / 210.6
     - 350
   * - skew over all registers
     - 82.4
     - 64.6
     - 59.8
     - 100
   * - ``reg_clk`` latest register, skew
     - 132.5, 28.8
     - 104.1, 23.1
     - 91.1, 20.1
     - 590, 100

Every figure passes at every corner. The latest registers are ``u_lane2``'s, 14.0 ps under the
limit at SS, and the index's insides use all but 9.2 ps of their 350 ps. Release 1.0's top failed
this check at SS (604.2 ps of insertion and 119.0 ps of skew, run record "Clean build (release
1.0)"), on the late north-strip leaves that the far-load step above now feeds from earlier
buffers.

The chip should clock the NoC bridge's and the segment writer's boundary flops at about the top's
register arrival (a mean of 489.7 ps at SS on the second clean build, every port register within
12.8 ps of it, ``build/signoff/lti_top.release``), since the top's port budgets count from the mean
of it.

Resets
------

Both resets are active low, assert asynchronously and are released through the two-flop
synchronizer ``lti_reset_sync`` in the top, so the chip needs no synchronizer of its own. Both
clocks must run during a reset for the minimum lengths to hold, and ``scan_mode`` must be 0,
because ``scan_mode`` = 1 holds the synchronized resets released.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 4 ``reg_clk`` cycles
     - blocks in flight, lanes, index, counters and registers
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles and 4 ``core_clk`` cycles
     - register port handshake state only

The lengths are the interface specification's, derived there and in the specification's Resets
section from the RTL. A core reset must pass the two ``reg_clk`` flops of the register port's copy
(a second ``lti_reset_sync``) and be seen for one more edge, which is the 4 ``reg_clk`` cycles
(16 ns against 15.1 ns for 16 ``core_clk`` cycles). On the ``core_clk`` side the synchronized reset
takes two edges to reach the partitions and two more inside each, so the lanes and the index leave
reset two edges after the top's own logic. A register port reset must clear the two flops of
``lti_sync`` on each side of the handshake.

The partitions have no asynchronous reset. Their ``core_rst`` input is active high and synchronous,
driven by one flop per partition in the top from the synchronized core reset. That reset asserts
at once and releases two ``core_clk`` edges after ``core_rst_n`` rises, so ``core_rst`` at every
partition pin is held at least as many cycles as ``core_rst_n`` is low. No run has tried a
partition with a shorter ``core_rst``, so a partition driven from elsewhere should get it for at
least the same 16 ``core_clk`` cycles. The flops of both synchronizers have an asynchronous reset
and no scan twin, and they are on no scan chain.

Scan chains
-----------

There are 22 chains. Each stays within one clock domain and shifts at 100 MHz with ``scan_en`` = 1
and ``scan_mode`` = 1. Chain k of the top runs from ``scan_in[k]`` to ``scan_out[k]``, and chain j
of ``u_laneN`` is the lane's own ``scan_in[j]`` and ``scan_out[j]`` and the top's chain 4N + j.
Every scan flop (SDFH) inverts, so a chain of odd length comes out inverted.

.. list-table::
   :header-rows: 1

   * - Top chains
     - Level, instance
     - Partition port
     - Clock
     - Flops per chain
     - Polarity at ``scan_out``
   * - 0 to 3
     - lane, ``u_lane0``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``core_clk``
     - 2,935, 2,935, 2,935, 2,936
     - inverted, inverted, inverted, true
   * - 4 to 7
     - lane, ``u_lane1``
     - the same
     - ``core_clk``
     - the same
     - the same
   * - 8 to 11
     - lane, ``u_lane2``
     - the same
     - ``core_clk``
     - the same
     - the same
   * - 12 to 15
     - lane, ``u_lane3``
     - the same
     - ``core_clk``
     - the same
     - the same
   * - 16 to 19
     - index, ``u_index``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``core_clk``
     - 3,771, 3,771, 3,771, 3,772
     - inverted, inverted, inverted, true
   * - 20
     - top
     -
     - ``core_clk``
     - 5,462
     - true
   * - 21
     - top
     -
     - ``reg_clk``
     - 86
     - true

The lengths are of the second clean build, 67,597 scan flops in all, the same as in release 1.0.
They come from ``make scan-shift`` at each level on that build's final databases (``build/scan``).
The top's run with its partitions shifted all 22 chains, and failed as it must on a copy with the
lane's chain 0 cut (top chains 0, 4, 8 and 12). The lane's and the index's own runs shifted their
four chains each and failed on their cut copies. The chains are stitched by x after placement
(``flow/scripts/scan_stitch.tcl``). Chain 20 sets the load time, 5,462 shift cycles or 54.6 us at
100 MHz.

Power
-----

The supply is one domain, ``VDD`` and ``VSS``. The 2.5% static IR-drop limit per rail is shared
between the levels, because their drops add. Each partition gets 0.5%, counted from its own
supply pins, and the top's grid 2.0%, counted from the top's M9 pins. The drop of the
chip's grid above those pins is outside the block's budget.

.. list-table:: Static IR drop at 0.70 V, TT, workload activity (second clean build)
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Power
     - Run
   * - Lane
     - 0.5%
     - 0.22%
     - 0.26% (1.84 mV)
     - 63.4 mW
     - ``build/signoff/lti_lane.release``
   * - Index
     - 0.5%
     - 0.491%
     - 0.494% (3.46 mV)
     - 113.0 mW
     - ``build/signoff/lti_index.release``
   * - Top
     - 2.0%
     - 1.37%
     - 1.52% (10.7 mV)
     - 385.9 mW, whole block
     - ``build/signoff/lti_top.release``

The worst sum through two levels is 1.52% + 0.494% = 2.01% on VSS, within the 2.5% of the block.
Both partitions are within their share, the index by little, and its drop on either rail peaks at
bank 7's Bloom macro. The top's drop peaks at two of the buffers that feed far clock loads (section
Clock insertion), in the channel between ``u_lane1`` and ``u_lane2``. Release 1.0's partitions read
0.52% and 0.53% on VSS, where two clock buffers shared a ground rail at its end beside a macro, and
the partitions' tree stage now moves such buffers apart (run record "Partitions' static IR drop on
VSS"). The top's analysis takes each partition's power from its own sign-off (``[power]`` in
``signoff/lti_top.toml``, 63.3 mW a lane and 112.9 mW for the index, from the closed layouts, 0.1 mW
under the second clean build's figures) and feeds it into the top's grid at the partition's supply
pin shapes, an equal share at the middle of each shape.

.. list-table:: Supply pins
   :header-rows: 1

   * - Level
     - Layer
     - Straps per net
     - Width, pitch per net (um)
     - Pin shapes per net
   * - Lane
     - M5, vertical
     - 43
     - 0.12, 2.976
     - 1,658
   * - Index
     - M6, horizontal
     - 14
     - 0.288, 5.4
     - 1,400
   * - Top
     - M9, vertical
     - 50
     - 2.0, 10.8
     - 50

The counts are from the second clean build's LEF views (``build/views``), and sign-off's IR drop
analysis of each partition reads the same number of pin shapes. The top reaches the partitions' pins
with straps on the next layer up (M6 over the lanes, M7 over the index). The closure's last step
(``flow/scripts/close_strap_ends.tcl``) cuts each partition strap back from the die's edge to 0.1 um
outside the core and writes it as pin pieces of at most 5.4 um. Uncut, a lane strap stood 24 nm from
its signal pins, where the top's wire on such a pin broke M5's wide-metal spacing. In whole-strap
shapes the partition current entered the top's grid at one point per strap, where the cells draw it
all along the strap.

The top's analysis feeds the block from bumps on every fourth M9 strap of each rail (43.2 um, the
VDD and VSS columns 21.6 um apart) in rows 43.2 um apart, each bump over three points 6 um apart on
its strap (``scripts/bump_sources.py``). The chip's bump map must give the block at least that feed.
The lanes are the densest region (macros alone about 1.3 W/mm2), so the bumps over the north half of
the block carry the larger share.

Hand-off package
----------------

``make handoff`` gathers the views of every level's final database into one folder,
``build/handoff/``, with one subfolder per level. In the file names LEVEL stands for ``lti_lane``,
``lti_index`` or ``lti_top``.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``lti_lane/``, ``lti_index/`` and ``lti_top/``
   * - GDS
     - ``LEVEL.gds``, the top's with the partitions merged
   * - LEF
     - ``LEVEL.lef``, abstract with pins, obstructions and supply pins
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib`` (SS, TT and FF), each written in an
       OpenROAD session of its own
   * - Netlist
     - ``LEVEL.v``, after routing, with the scan chains stitched
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
   * - SDC
     - ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``. A partition's mission SDC carries its port budgets
       from flat timing at its end.

``build/handoff/MANIFEST`` lists every file of the package with its sha256 and the commit that it
was built from. Note the following about the views.

* ASAP7 has one extraction rule set, so the three SPEF files of a level are copies of one
  extraction.
* The Liberty views are written without driving cells on the inputs, because the receiving level
  times its own drivers, and a driving cell would be counted into every arc.
* Their timing rests on the SRAM macros' typical-only views with a 10% derate, so they are
  estimates until the macros have corner views.
* The second clean build's package comes from a build that is signed off at every level, but it
  is of ``main`` after release 1.0, and no release has been tagged from it.

The views are written by ``make lane-views index-views top-views`` and ``make lane-handoff
index-handoff top-handoff`` with ``VIEW_STAGE=6_final`` into ``build/views/lti_LEVEL``. Views of an
earlier stage are estimates, and ``lti_LEVEL.stage`` and ``lti_LEVEL.handoff`` beside them record
the stage and whether the SPEF was extracted.

Checking the boundaries again
-----------------------------

``signoff`` times one level at a time, with the partitions as Liberty views. The paths across a
partition's edge and the clock tree through both levels are timed flat in OpenSTA from the three
levels' hand-off netlists and SPEF, with each partition's SPEF read once for every placement.

::

    make -j 2 flat-timing flat-clocks
    make flat-budget FLAT_BUDGET_GROUPS="..."
    make rebudget REBUDGET_LOGS="..."
    make port-slack PORT_LEVEL=lane PORT_SDC="constraints/lti_lane_func.sdc constraints/lti_lane_rebudget.sdc"

A flat session takes about 5 minutes and 4.7 GB with ideal clocks, and about 20 minutes and 8.4 GB
with propagated clocks (run record "First flat timing across the three levels"). A flat budget over
all lane buses took 45 minutes on the second clean build (``build/flat_after_lane``, beside the
top's release run). ``make flat-check`` shows on a small three-level case that the scripts fail on a
missing or wrong SPEF, on a partition that no path leaves, on negative slack (core_clk cut to 60 ps)
and on a partition limit of 10 ps. Flat timing fails on any negative setup or hold slack.

Not checked
-----------

* Three port budgets lie outside the window measured on the second clean build, the lane's
  ``dsc_valid`` and ``dsc_bank[2]`` and the index's ``ins_lane`` (section Partition port budgets).
  Flat timing passes at every boundary, but the budgets were not set again, since that would
  rebuild every level.
* The index's static IR drop is 0.494% on VSS and 0.491% on VDD against its 0.5% share, both at
  bank 7's Bloom macro, so any change to the index's grid, macros or activity needs the analysis
  again.
* The SRAM macros have typical-only views, so every timing figure that passes through a macro is an
  estimate.
* The hold budget is 0 on every port. Flat hold across the boundaries passes at FF (+3.9 ps, from
  the top to ``u_lane2``, run ``build/flat``), but no hold budget is handed off.
* ``write_timing_model`` gave the top's Liberty views clock tree paths that matched neither the
  top's registers nor the partitions (at SS a latest rise of 239.8 ps, and FF figures above the SS
  ones). The view script now sets each clock pin's paths from the top's registers and from the
  partitions' clock pins plus their own views' tree paths. On the second clean build this gives
  ``core_clk`` 434.7 to 560.2 ps rising at SS and 279.7 to 373.8 ps at FF (``build/views``),
  against flat register arrivals of 493.5 to 576.0 ps at SS (``build/flat``).
* The scan simulation has no delays. Shift-mode hold rests on timing sign-off and flat timing.
* The testbench runs each reset alone and both together at their minimum length on the RTL (run
  ``resets``), and sweeps a register transfer across both resets in 1 ns steps (run
  ``registers``). Resets meet block traffic at four random points, not at every cycle of a packet.
* The IR drop of each level is analysed alone and the two are added. No analysis runs the top's
  grid and a partition's grid together.
* The top's ``drc`` covers 385 of 1,925 windows, the ones that the deck draws. Sign-off lists the
  antenna check as not applicable at every level, so no antenna check has run.
* Two instances of the block on one chip, and the neighbours' flops, have not been assembled or
  timed.
* ``make handoff`` gathered 33 files of the second clean build (``build/handoff``). Its MANIFEST
  names commit ``04881fd`` "with uncommitted changes". The build's checkout differs from that
  commit only in the records that the build writes under ``runs/``.
