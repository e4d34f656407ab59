Top, fifth pass: routes over the index, the grid beside the partitions, and a closure stage
==========================================================================================

The fifth pass ran the top from placement to GDS in the main build (synthesis and the floorplan's
netlist were unchanged), on the closed lane and index, with the scripts of commit ``fcdd64a``, and
then its closure (``make top-close``, commit ``78e4e3a``), whose database is the top's final one.

Changes against the fourth pass (:doc:`lti_top_route_4`):

* Guides over the index. The global router put the 13 nets that cross the index (from the output
  skid south of it to the crossbar band) on M3 and M5 there, where the index's abstract leaves no
  capacity, and never on M7, even for such a net routed alone; the detailed router then jogged on
  M6 onto the index's straps. ``flow/scripts/lti_top_guides.tcl`` moves those guide segments to
  M7, with a stack at each end. Routed alone on the fourth pass's global route, the 13 nets took M7
  without a marker.
* Grid. The partitions' macro grids keep 0.54 um from their edges instead of 1.08 um, so the core
  straps reach both rails of the first row beside each partition (the fourth pass's 79% VDD drop).
  M8 and M9 straps are 2.0 um wide at 10.8 um (1.6 at 21.6), and the index's M7 straps stand at
  5.4 um with a pair astride its middle. The bumps keep their 43.2 um grid.
* Mission-mode scan inputs have 100 ps outside, as the scan outputs (470 before).
* Closure: nets of more than 24 loads with a pin over the slew limit are split, cells are sized
  for setup on the routed parasitics, and every endpoint under 10 ps of hold at FF gets delay cells.

Flow
----

::

    [INFO FLW-0238] top leaves: 676 delay buffers, its registers from 491.5 to 570.2 ps
    [INFO RSZ-0032] Inserted 1617 hold buffers.                      (tree stage)
    [INFO RSZ-0032] Inserted 278 hold buffers.                       (global route stage)
    [INFO FLW-0142] guides over the index: 13 segments of 13 nets moved to M7
    worst slack max 0.2
    worst slack min 3.9
    tns max 0.0

Detailed routing took 44.4 minutes on eight threads (peak 16.4 GB) and ended its twelve passes at
141 markers (13,943, 2,110, 1,798, 203, 157, 143, 141 ...): the 140 M5 markers at the lanes' south
pins and one M7 spacing marker at the end of an index strap. No short is left over the index.

Closure (``make top-close``, 41.8 minutes)::

    worst slack max -70.5        tns max -2480.3       worst slack min -29.6     (routed, before)
    [INFO FLW-0252] net7332: 120 loads, a pin over its slew limit, split
    [INFO FLW-0252] net7248: 98 loads, a pin over its slew limit, split
    [INFO FLW-0251] 120 hold endpoints took delay cells, 0 had no setup room
    [INFO FLW-0250] u_lane2/dsc_credit[0]: hold -29.6 ps, 4 delay cells
    [INFO FLW-0243] 40 cells resized, 342 pins moved to another net
    [INFO FLW-0246] 24 cells swapped to a faster threshold
    worst slack max 18.1         tns max 0.0           worst slack min 8.6       (after the ECO route)

The ECO route ended at the same 141 markers. ``make check-floorplan FLOORPLAN_LEVELS=top
FLOORPLAN_STAGE=6_final`` passes on the closed top (SLVT 7,334 of 37,269 cells, 19.7%), and all
22 scan chains shift on it with the closed partitions (``make scan-shift LEVEL=top``).

Sign-off
--------

``signoff run signoff/lti_top.toml -j 8 --only`` every check but drc and mutants, on the closed top
(``build/signoff/lti_top.p5``, 33 minutes); drc ran in a run of its own (``--only drc``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass
     - Fifth pass, closed
   * - setup at SS (func / shift)
     - -36.1 ps, 23 endpoints (scan inputs into ``u_lane3``)
     - +18.1 ps / +50.4 ps (passes)
   * - hold at FF
     - -15.6 ps, 8 endpoints
     - +8.6 ps (passes)
   * - slew
     - 176 pins at SS, worst 497 ps
     - 17 pins at SS (worst 356 ps, ``place8079/Y``), 2 at TT and FF (``place9161/A``)
   * - port skew at FF
     - 50.7 ps, 25 of 525 over (47.2 allowed)
     - 49.1 ps, 18 of 525 over (47.15 allowed); SS and TT pass
   * - IR drop
     - VDD 79.3% (first row above the index), VSS 9.75% at ``u_index``
     - VDD 3.18%, VSS 4.09%, both at ``u_index`` (2% allowed)
   * - routing
     - 140 M5, 23 M6 shorts, 8 V6, 9 M7
     - 140 M5, 1 M7 (245.684, 44.940)
   * - LVS
     - the shorts over the index
     - passes (the kit has no LVS deck: metal and vias traced to the cells' pins)
   * - drc
     - not run
     - 2 M7.S.1 markers at (245.67, 44.94) and (245.70, 44.94), beside an index strap, in 385 of 1,925 windows (56 minutes)

Structure, crossings, power (385.45 mW at TT on the workload, partitions at their own figures),
equivalence, gate-level simulation, coverage, corners, macros, placement, grid, size (29,459 cells,
buffers and ties aside, against 30,000) and the SDC checks pass; 19 checks in all. ``SIGNOFF FAIL``
lists besides the open rows only the pending rows that no longer fail (slack, lvs), which are
removed. Levels stays open: the lane and the index do not pass.

The drop at ``u_index`` was taken apart with PSM runs of the signoff's own script on the routed
database, each with one layer's resistance set to almost zero. On the fourth pass, M8 and M9 held
31 and 24 mV of the index's 68 mV on VSS, and M6 59 mV; the analysis feeds a partition's current
into each of its supply pins at the pin's middle (and the index's M6 pins run its whole width), so
the current crowds onto the few vias next to those points. On the fifth pass M6 still holds 27 of
the 28.6 mV (1.7 mV with M6 at zero), M8 and M9 together 17.5 mV. The lanes read 1.8 to 2.3%.

Flat clocks
-----------

``make flat-clocks`` on this pass's hand-off with the closed partitions:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
     - Limit
   * - insertion, top's registers
     - 507.5
     - 408.0
     - 357.1
     - 590
   * - insertion, lanes (largest) / index
     - 573.0 / 583.3
     - 449.2 / 458.7
     - 383.6 / 391.5
     - 590
   * - inside a partition, lane / index
     - 249.4 / 323.6
     - 192.1 / 253.2
     - 160.9 / 214.8
     - 350
   * - skew over all registers
     - 133.6
     - 116.0
     - 109.1
     - 100

Flat timing (``make flat-timing`` with ``FLAT_MODES=func FLAT_CORNERS="slow fast"`` on this pass's
hand-off; TT and shift mode were not run on it):

.. list-table::
   :header-rows: 1

   * - Path group (ps)
     - func SS setup
     - func FF hold
   * - whole
     - -26.6 (``s_axis_tdata[17]`` into ``u_input_skid.spare_data[17]``)
     - -4.8 (``u_output_skid.out_data[108]`` to ``m_axis_tdata[108]``)
   * - top -> u_lane0 / 1 / 2 / 3
     - 279.6 / 357.5 / 284.2 / 218.4
     - 15.2 / 4.6 / 6.0 / 19.3
   * - u_lane0 / 1 / 2 / 3 -> top
     - 11.1 / 35.6 / 24.9 / 20.7
     - 93.0 / 62.8 / 85.8 / 126.2
   * - top -> u_index, u_index -> top
     - 191.9, 130.2
     - -0.3 (``u_station2.ins_data[8]`` into ``u_index/ins_data_q[104]``), 59.2
   * - inside the top
     - -26.6
     - -4.8

Against the fourth pass the scan inputs into the lanes went from -159.7 to +218.4 ps at worst
(their mission-mode budget is 100 ps now), the lanes' outputs into the crossbar from -3.4 to
+11.1 ps, and the credit returns' hold from -19.9 to +4.6 ps. Inside the top the input skid's
data path misses setup flat by 26.6 ps where the top's own sign-off reads +18.1 ps, and the
output skid's hold to ``m_axis`` by 4.8 ps.

Not run
-------

* Mutants on this database (the netlist's RTL is unchanged and the mutant draw passes in CI).
* The port budgets were measured on the third pass (``make flat-budget``), not on this one.
