Top, third pass: to GDS and a whole sign-off run
================================================

This run took the top from its netlist to GDS on the closed partitions' views (lane
:doc:`lti_lane_close_1`, index :doc:`lti_index_close_1`, each corner's Liberty written in a session
of its own), and ran the whole sign-off on it. Against :doc:`lti_top_route_2` it carries four
changes, each from a reading of that run. Synthesis to the tree ran on six threads, detailed
routing on eight.

Changes
-------

* Grid clear of the pin edges (``lti_top_pdn.tcl``). The second pass's 171 router markers sat
  where the top's M5 and M6 straps ran up to a partition edge that carries signal pins on M5: a
  VSS strap at x = 56.076 to 56.196 um started 0.1 um above ``u_lane0``'s north edge, 12 nm from
  ``cin_data[1]``'s pin. The lane and index grids now take ``-halo {0 1.08}``, so the core grid
  stops 1.08 um from the partitions' north and south edges. pdngen then could not reach the rails
  of the 0.54 um row slivers between the core edge and the halos of the index and the outer lanes
  (PDN-0179), so those 2,118 rows and their 4,236 taps are removed before the grid.
* Delay ahead of the top's own tree (``lti_top_post_cts.tcl``). The partitions' registers came
  after the top's, because a chain to a far lane pin takes 220 to 330 ps and a partition's own tree
  200 to 300 ps more. Five buffers between the port and the tree's root move the top's registers
  121.5 ps later; the chains leave the port ahead of them.
* Leaf balancing. The tree builder spread the top's registers over 158 ps. Registers are grouped
  by their leaf buffer, and each group more than 30 ps early gets delay buffers ahead of its leaf
  (27.2 ps each, measured on one): 689 buffers, and the top's registers span 494.5 to 566.8 ps in
  the placement estimate.
* A sizing-only setup pass after the hold repair in the global route stage
  (``lti_top_global_route.tcl``). The hold repair's buffers on the input ports' short paths into
  the skid drive long wires; with them, ``s_axis_tdata[52]`` into the skid read -129.7 ps after
  the incremental route. The extra pass only sizes and swaps, so no hold buffer is removed.

::

    [INFO FLW-0236] top tree: 5 delay buffers ahead of its root (aim 121.5 ps), its registers from 408.5 to 566.8 ps
    [INFO FLW-0238] top leaves: 689 delay buffers, its registers from 494.5 to 566.8 ps
    [INFO FLW-0234] u_lane2/core_clk: 7 chain and 4 delay buffers, pin at 319.9 ps (target 308.6), registers inside at 520.0 to 564.0 ps
    [INFO FLW-0234] u_lane0/core_clk: 10 chain and 1 delay buffers, pin at 340.7 ps (target 308.6), registers inside at 540.8 to 584.8 ps
    [INFO FLW-0234] u_index/core_clk: 6 chain and 3 delay buffers, pin at 263.0 ps (target 265.4), registers inside at 490.6 to 565.9 ps

Flow results
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Overflow
     - Router markers
   * - clock tree, after repair (2,134 hold buffers)
     - +0.3
     - +10.0 (flow margin)
     -
     -
   * - global route, first repair
     - -129.7
     - +7.3
     - 1,621
     -
   * - global route, with the sizing pass
     - +0.2
     - +7.3
     - 1,621
     -
   * - detailed route, 12 passes (41 minutes)
     -
     -
     -
     - 17,831, 2,266, 1,749, 327, 234, 197, 168, 147, 146, 142, 142, 142, 142

The twelve-pass limit is now in the top's configuration. Of the 142 markers, 140 lie where the
top's M5 wire meets a lane pin on the lane's south edge (y = 125.82 to 125.904 um), 24 nm from
the end of the lane's own M5 supply strap beside the pin. Both shapes are inside the lane's
abstract, so the top's router cannot move either; the lane's own routing check passed with the
same pin and strap. The GDS merge now reads the partitions' GDS from their hand-off folders.

The top's own checks on ``6_final``: ``make check-floorplan FLOORPLAN_LEVELS=top
FLOORPLAN_STAGE=6_final`` passes (545.40 x 340.20 um, 1.60:1, lanes R0 R0 MY MY, SLVT 7,266 of
36,108 cells, 20.1%). ``make scan-shift LEVEL=top`` on the routed top with the closed lane and
index shifts all 22 chains (16 of 2,935 or 2,936 flops in the lanes, 4 of 3,771 or 3,772 in the
index, 5,462 and 86 in the top: 67,597 flops), and the copy with chain 0 cut fails as it must.
Flat timing and clocks across the three levels are in :doc:`flat_timing_2`.

Sign-off
--------

``signoff run signoff/lti_top.toml -j 6 --out build/signoff/lti_top.full`` at commit
``ad9c2c2``. Fourteen checks fail only because their rows in ``signoff/pending`` still named them
open (antenna, placement, size, grid, equiv, parasitics, corners, rtl, exceptions, constrained,
sdc, macros, gatesim, lvs); those rows are removed. Lock, design, bench, coverage and mutants
pass. What is left:

::

    OPEN  slack        29 of 36 items passed, 152 s
      fail setup/func/SS: -0.12384 ns (at least 0), scan_in[13] to u_lane3/scan_in[1]; 53 of 12225 endpoints miss
      fail hold/func/FF: -0.028708 ns (at least 0), u_station7.lane_credit[2]$_SDFF_PP0_/QN to u_lane2/dsc_credit[5]; 172 of 12223 endpoints miss
    FAIL  electrical   7 of 13 items passed, 151 s
      fail slew/func/SS: 280 pins over; worst _33548_/A1 0.9308 ns (at most 0.32)
    OPEN  clocks       13 of 16 items passed, 626 s
      fail port_skew/func/SS/core_clk: 0.056371 ns (at most 0.04715), u_dispatcher.input_between$_SDFF_PP1_/CLK at 0.5002, mean 0.4438; 101 of 525 port registers over
    OPEN  routing      5 of 7 items passed, 1017 s
      fail rules/Metal_Spacing/M5: 140 ...
      fail rules/Metal_Spacing/M7: 4 ...
    OPEN  structure    5 of 6 items passed, 48 s
      fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": csr_addr[0], csr_addr[1]
    OPEN  crossings    2 of 4 items passed, 122 s
      fail unlisted/func: 5325 crossings with no [[crossing]] entry: u_csr.done (core_clk) to u_reg_port.u_done_sync.meta (reg_clk), ...
      fail synchroniser/csr_req: csr_req to u_reg_port.request_seen: stage 1 of 2 (u_reg_port.request_seen) must feed one flip-flop of its own clock and nothing else
    OPEN  power        0 of 1 items passed, 795 s
      error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
    OPEN  ir           (the same error)

What each miss comes from, as read in the reports:

* Setup. The scan inputs into the partitions are timed in mission mode by the partitions' views,
  which do not see the held scan enable, and the top's flow gave the scan inputs ten periods.
* Hold at FF. The view of ``u_lane2`` asks 93.9 ps of hold at its credit input against its clock
  pin, and the top's credit register is clocked 25 ps after that pin at FF; the flow's repair at
  global route left +7.3 ps against its estimate.
* Slew. The worst five pins (0.93 ns) are the loads of ``_33519_``, the inverter of ``scan_mode``
  that reaches the reset synchronizers' bypass across the die. The flow's repair leaves a net under
  case analysis alone. The other 275 pins are 0.07 to 0.09 ns over on high-fanout nets, with no
  slew margin in the top's repair.
* Port skew. The leaf balancing left groups within 30 ps of the latest alone, and routed
  arrivals differ from the estimate.
* Structure. ``csr_addr[1:0]`` is unread by design: the interface specification's register port
  ignores the low two address bits. It is now listed under ``[[allow]]`` with that reason.
* Crossings. The one ``[[crossing]]`` entry named ``csr_req``, which is synchronous to
  ``reg_clk``. The real crossings are the request and done levels through their two-flop
  synchronizers and the held address, data and read data; they are now listed so.
* Power and drop. The top's ``[power]`` listed SRAM power for macros that sit inside the
  partitions; the entries are removed.
* DRC: the run's drc check had not reported when this record was written (see below).

Fourth pass
-----------

Started from synthesis with, from these readings: the scan inputs timed in one period in the
flow, a 15 ps hold margin (30 ps ran the tree stage's hold repair out of buffers, RSZ-0060 after
8,162 of them), slew and capacitance margins of 20% and 10% as in the partitions, the
``scan_mode`` net freed for the global-route repair only, the leaves balanced to 10 ps under the
latest group, and each partition pin aimed 30 ps under its placement estimate, since
:doc:`flat_timing_2` read the routed top's registers 30 to 42 ps earlier and the pins up to 30 ps
later than estimated. Its record is :doc:`lti_top_route_4`.
