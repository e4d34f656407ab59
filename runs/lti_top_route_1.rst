Top, first pass past placement: own scan chains, clock tree and routing
=======================================================================

This run took the top from floorplan through the clock tree to global routing on the partition
views of :doc:`lti_top_place_2`, which were written from the placed lane and index. Every figure
that depends on a partition is therefore an estimate until the views come from routed partitions.
Placement, the clock tree and global routing ran on three threads. Detailed routing was queued on
the shared routing lock from 03:20 and had not started by 03:56, when the queue was given up, so
the top has no detailed route, final database or GDS from this run.

Scan at the top
---------------

The top's own flops now form two chains, chain 20 on ``core_clk`` with 5,462 flops and chain 21
on ``reg_clk`` with 86. The ten synchronizer flops have asynchronous resets and stay plain, so no
chain touches a first stage. ``scripts/check_floorplan.py top`` now traces every chain at the top.
On the floorplan database, before the chains are stitched, it fails as it should:

::

    FAIL chain to scan_out[20] starts at nothing
    FAIL chain to scan_out[21] starts at nothing
    FAIL 5548 scan flops on no chain, first core_in_reset$_DFF_P_

On the placed database it is clean, with ports 0 to 19 reaching the partitions' own chains.

Chain 20 is the longest of the design (the lanes' chains hold 2,773 flops, the index's 3,738), so
it sets the shift time. The scan shift simulation has not been run at the top.

Causes and fixes on the way
---------------------------

* The top's ``1_2_yosys.sdc`` in the build folder was a copy of an older flow SDC, without the
  multicycle paths of the scan inputs. The synthesized database was written again from the
  current SDC before placement.
* With chain 21 stitched, ``scan_en`` reaches ``reg_clk`` flops, where the 943 ps bound between
  the clocks took over from the multicycle path (-22.2 ps on 83 endpoints in ``u_reg_port`` at
  placement). The flow SDC now gives those paths ten core periods, as it does on ``core_clk``.
* The first tree put 26.8 ns of latency on the index's clock pin and inserted 998 delay buffers.
  A placed view gives its clock pin the load of every register behind it (7,843.6 fF for the
  index). ``write_views.tcl`` now puts a root buffer at the clock port, in its own session only,
  before it writes a view from a database without a tree, so the pin reads 2.26 fF. The views in
  this run are the same placed views with that one value changed, because the partition
  databases in this build folder are not the ones they were written from.
* The partitions stay on the clock net at the tree (``LTI_PARTITIONS``), so the tree builder
  balances their pins by the insertion delay of their views. With placed views that delay is zero.
* The stock tree (BUFx12f in LVT) reached the top's flops at 428 to 571 ps at SS. SLVT buffers, a
  repeater every 60 um and leaf clusters of 30 sinks within 40 um took that to 345 to 485 ps in
  the same trial. Splitting the north and south strips onto nets of their own made the tree
  builder stop after nine buffers, and was dropped.
* Global routing stops with GRT-0116: thirteen nets from the cells south of the index (two clock
  branches, scan enable, chain links and the output stage's controls) run straight up over the
  index in gcell columns that M7 straps fill, 129 gcells each. M7 is free over the index
  otherwise (5.4 um of straps in 50 um). The flow now allows that overflow and leaves those nets
  to the detailed router. The incremental route after the stage's repair did not end within 25
  minutes with it, so that repair is skipped.

Clock tree
----------

Arrivals at SS with clock wires estimated on M5, after the tree and its repair (``4_cts``):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Arrival (ps)
     - Target
   * - top flops on ``core_clk`` (5,466)
     - 334 to 508
     - at most 590
   * - partition clock pins
     - 351 (lane 1) to 405 (lane 3), index 358
     -
   * - spread over flops and partition pins
     - 174
     - 100 across the hierarchy

The latest flops are the dispatcher's ``cin_data`` registers in the 8 um strip north of the lanes,
the earliest the register file in the crossbar band. Adding the routed lane's own insertion
(237 ps, :doc:`lti_lane_route_1`) to its pin at 351 to 405 ps gives 588 to 642 ps, over the
590 ps cap, unless the tree moves the pins earlier once the views carry that delay. The skew target
is missed already among the top's own flops.

::

    Clock core_clk
      507.7 source latency u_dispatcher.cin_data[156]$_DFFE_PP_/CLK ^
     -309.6 target latency u_lane1/core_clk ^
    [INFO RSZ-0032] Inserted 2413 hold buffers.
    worst slack max -26.3      (4_cts, clock wires on M5)
    worst slack min 9.9
    tns max -94.1

Global route
------------

``make top-route`` stops in its global route stage. The first route passes with the overflow
allowed, but the stage's incremental routes take no arguments and stop on GRT-0116 again (and
with the stage's repair on, one of them had not ended after 25 minutes). The global route of this
run was therefore made in a session of its own on ``4_cts.odb``: global route with the overflow
allowed, ``repair_timing_helper`` on global-route parasitics, detailed placement, a fresh global
route, then the guides, ``5_1_grt.odb`` and its SDC, as the stage writes them.

::

    Total          8607393        721374            8.38%             4 /  2 / 1741
    [INFO RSZ-0094] Found 77 endpoints with setup violations.
    [INFO RSZ-0046] Found 488 endpoints with hold violations.
    worst slack max -12.4    u_input_skid.out_data[42]$_DFFE_PP_/D
    worst slack min -20.1    u_output_skid.spare_valid$_SDFF_PP0_/D

Before the repair the same route read -72.9 ps of setup and -57.8 ps of hold. What is left sits
at the input and output stages in the strips north of the lanes and south of the index, whose
clock arrives last (up to 525 ps at SS on global-route parasitics, against 341 ps for the earliest
flop; the partition pins read 359 to 390 ps).

Power grid
----------

M8 and M9 carry 1.6 um straps at a 21.6 um pitch, joined with the wider cut pitches that the kit's
via spacing asks for (M6 to M7 and M8 to M9). Their resistance is set before the final report.
For sign-off, ``signoff/lti_top.toml`` feeds each rail at bumps on a 43.2 um grid, every second
M9 strap of the rail, three points under each 16 um pad (``scripts/bump_sources.py``). Each lane
counts 62.1 mW, its routed figure. The index counts 80 mW, an estimate: 28 mW for its SRAMs at the
specification's figures and its logic at the lane's power per cell.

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
   * - :doc:`lti_top_place_2`, placed
     - 32,339
     - +6.4
     - 0.0
     - -5.7
     - 248.6 (21.0%)
     - not routed
     - 4,132
   * - this run, placed with both chains
     - 32,658
     - -22.2 (fixed in the SDC afterwards)
     - -1.24
     - +15.3
     - 326.6 (20.8%)
     - not routed
     - 4,539
   * - this run, clock tree
     - 35,348
     - -26.3
     - -0.09
     - +9.9
     -
     - not routed
     - 4,789
   * - this run, global route after repair
     - 36,278
     - -12.4
     - -0.06
     - -20.1
     - 1,741 (global router, 13 nets)
     - not routed
     - 4,857

Not run or not met
------------------

* Detailed routing, the final report, GDS and the whole sign-off run. The next step is
  ``flock /var/cache/sibia-lti/drt.lock make top-route FLOW_THREADS=6`` on this ``5_1_grt.odb``,
  then ``make top-final``.
* ``signoff run signoff/lti_top.toml --early`` on ``5_1_grt.odb`` stops in sdc, constrained and
  exceptions, because ``build/views/lti_lane/lti_lane_typical.lib`` does not exist: ``make
  lane-views index-views`` writes the slow and fast views only, while the top's configuration
  names a typical one. The placement check (taps) passes.
* Scan shift simulation at the top.
* Skew across the hierarchy (174 ps at the tree, 184 ps at global route, against 100) and, with
  routed lane views, the insertion cap.
* Setup (-12.4 ps) and hold (-20.1 ps) at global route, both at the strip stages.
* The IR figures of ``signoff/lti_top.toml`` have not been computed.
