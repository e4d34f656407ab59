Top, seventh pass: block input pins spread, SLVT leaf delays, closure steps for far clock sinks
==============================================================================================

The seventh pass ran the top from synthesis to GDS and through its closure on the closed lane and
index of the sixth pass, in the main build, with the scripts of commit ``cc9ac48`` (flow and closure
on eight threads).

Causes, from the sixth pass
---------------------------

* The pin placer had packed the 128 ``s_axis_tdata`` pins at its own pitch of 0.096 um into 12 um
  at the east end of their 120 um span (320.4 to 332.6 um). The input skid followed them, and with
  its hold buffers the north strip reached 60 to 70% utilization over 50 um and 93% in 7 x 6 um at
  (337 to 344, 332 to 338). The eight router markers, the M4 short that LVS found and the 15 slew
  pins of the sixth pass all lay there.
* The top's leaves were balanced at SS with LVT BUFx2 delay buffers. From SS to FF their delay
  shrinks to 0.57 of itself, and the tree's SLVT BUFx12f to 0.64 (the libraries' tables at 20 ps
  and 2.9 fF), so groups with many delays came early at FF: the port registers spread 37.2 ps about
  their mean at SS but 57.3 ps at FF.

Changes:

* ``PLACE_PINS_ARGS = -min_distance 0.672``. The data pins now cover 244.7 to 332.7 um, and the north
  strip's densest 4 um column on the routed base is 53% (70% before).
* The leaf delays are SLVT BUFx4 (0.62 from SS to FF). The partition pin and root delays stay LVT BUFx2.

Flow
----

::

    [INFO FLW-0236] top tree: 3 delay buffers ahead of its root (aim 74.9 ps), its registers from 392.6 to 625.5 ps
    [INFO FLW-0237] one delay buffer ahead of a leaf adds 26.8 ps
    [INFO FLW-0238] top leaves: 1243 delay buffers, its registers from 550.2 to 616.9 ps
    [INFO RSZ-0032] Inserted 3926 hold buffers.                      (tree stage; 3,371 in the sixth pass)
    [INFO RSZ-0032] Inserted 4 hold buffers.                         (global route stage; 974)
    [INFO FLW-0142] guides over the index: 283 segments of 13 nets moved to M7
    worst slack max 0.6          tns max 0.0          worst slack min -2.7    (global route)

The tree builder spread the top's registers over 233 ps this time (158 ps in the sixth pass), so the
leaves took 1,243 delay buffers (736). At global route the hold repair stopped at -10.7 ps on
``u_output_skid.spare_valid`` (RSZ-0064) and kept 4 buffers; the closure's delay cells took the rest.

Detailed routing took 30.6 minutes on eight threads (peak 24.4 GB) and ended clean (12,670
violations after the first pass, then 1,578, 864, 19, 4, 3, 3, 0). The sixth pass took 51.5 minutes
and kept one marker.

Closure
-------

The first closure (``make top-close`` as of commit ``525beb9``) routed clean too, and its sign-off
run (stopped by the kernel's out-of-memory killer after the timing checks, while drc and flat clocks shared the machine) showed two new misses beside the
west edge, where the register port's pins are now spread as well:

* ``u_reg_port.core_we`` stood 136.8 um from its reg_clk leaf buffer: 119.8 ps of clock slew at TT
  against 60 ps.
* BUFx3 ``place8208`` drove 244 um to ``u_lane3``'s ``cfg_wdata[25]``: 326.7 ps at SS against 320.

Two closure steps were added (``close_repair.tcl``, both set for the top only):
``LTI_CLOSE_CLOCK_REACH = 70`` gives a register more than 70 um from its clock driver a chain of
BUFx12f clock buffers along the way, and ``LTI_CLOSE_SLEW_SIZE`` sizes up each buffer or inverter
that drives a pin within 10% of the slew limit, on a net of at most 24 loads. The closure was run
again::

    worst slack max -21.1        tns max -306.7       worst slack min -3.2      (routed, before; -86.3 in the sixth pass)
    [INFO FLW-0256] u_reg_port.core_we$_DFFE_PN_/CLK: 136.8 um from clkbuf_3_6_0_reg_clk, 2 clock buffers
    [INFO FLW-0251] 35 hold endpoints took delay cells, 0 had no setup room
    [INFO FLW-0243] 171 cells resized, 38 pins moved to another net      (114 of them by the slew step)
    [INFO FLW-0241] 152 cells grew or were added, 245 nets lose their wires
    worst slack max 0.3          tns max 0.0          worst slack min 10.4      (after the incremental route)
    [INFO FLW-0246] 49 cells swapped to a faster threshold
    worst slack max 20.2         tns max 0.0          worst slack min 10.4

The incremental detailed route stopped once on DRT-1231 (no access point on
``u_input_skid.spare_data[35]/D``, a net that the closure had not touched), as in the first closure;
the recipe's retry routed that net again and ended at 0 violations. The two routes took 26 and 30 minutes.

The sign-off of that closure (second column below) left one miss. Eleven registers of the register
port read 60.7 to 63.5 ps of clock slew at TT against 60. All hang on ``clknet_3_3_0_reg_clk``,
whose 19 registers sit beside the west edge's pins (x 3 to 9 um), 40 to 47 um from their buffer at
x 44.9 um, inside the 70 um reach of the new step. On the closed database, only the eight reg_clk
leaves had a register more than 30 um from its buffer. The three others at the same buffer site
(13, 14 and 9 such registers) stayed under 60 ps.

Final closure
-------------

Two more changes went into the closure (commit ``ccac8dc``):

* ``LTI_CLOSE_CLOCK_CLUSTER = 35``. A clock net's register pins more than 35 um from its driver are
  grouped, and a group of two or more gets one BUFx12f at its centroid. Single far pins are left to
  the reach step.
* ``LTI_CLOSE_UNROUTE`` names ``u_input_skid.spare_data[35]/D``, whose net loses its wires before the
  incremental route, as the retry after DRT-1231 did.

``make top-close`` on the same base took 35 minutes (70 before), with one detailed route of 21.7
minutes on eight threads (peak 22.0 GB) and no DRT-1231::

    [INFO FLW-0258] clknet_3_3_0_reg_clk: 19 clock pins beyond 35 um of clkbuf_3_3_0_reg_clk take one clock buffer
    [INFO FLW-0258] clknet_3_2_0_reg_clk: 14 clock pins beyond 35 um of clkbuf_3_2_0_reg_clk take one clock buffer
    [INFO FLW-0258] clknet_3_1_0_reg_clk: 13 clock pins beyond 35 um of clkbuf_3_1_0_reg_clk take one clock buffer
    [INFO FLW-0258] clknet_3_0_0_reg_clk: 7 clock pins beyond 35 um of clkbuf_3_0_0_reg_clk take one clock buffer
    [INFO FLW-0258] clknet_3_7_0_reg_clk: 9 clock pins beyond 35 um of clkbuf_3_7_0_reg_clk take one clock buffer
    [INFO FLW-0256] u_reg_port.core_we$_DFFE_PN_/CLK: 136.8 um from clkbuf_3_6_0_reg_clk, 2 clock buffers
    [INFO FLW-0251] 35 hold endpoints took delay cells, 0 had no setup room
    [INFO FLW-0243] 171 cells resized, 100 pins moved to another net
    [INFO FLW-0259] net10120 at u_input_skid.spare_data\[35\]$_DFF_P_/D is routed again
    [INFO FLW-0241] 157 cells grew or were added, 251 nets lose their wires
    worst slack max -1.1         tns max -1.1         worst slack min 7.3       (after the incremental route)
    [INFO FLW-0246] 48 cells swapped to a faster threshold
    worst slack max 20.2         tns max 0.0          worst slack min 7.3

The router's violations fell from 1,246 after the first pass to 58, 44, 1 and 0.

.. image:: lti_top_7_final.png
   :alt: Final top, lanes R0 R0 MY MY over the index, 545.4 x 340.2 um


Sign-off
--------

``signoff run signoff/lti_top.toml -j 8 --only`` every check but drc and mutants, on each closed top
(``build/signoff/lti_top.p7c`` and ``lti_top.p8``, 38 and 31 minutes); drc in a run of its own
(``lti_top.p7cdrc`` and ``lti_top.p8drc``). The last column's bench, coverage, gate-level
simulation and mutants were run again on the merged cases of commit ``3cdc8e5``
(``build/signoff/lti_top.p8b``), and all pass: 29 of 30 and 16 of 20 mutants caught.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth pass, closed
     - Seventh pass, closed
     - Final closure
   * - setup at SS (func / shift)
     - +21.8 ps / +34.6 ps
     - +23.7 ps / +98.4 ps (passes)
     - +23.7 ps / +107.5 ps (passes)
   * - hold at FF
     - +6.9 ps
     - +6.5 ps (passes)
     - +6.8 ps (passes)
   * - slew
     - 15 pins at SS (worst 465 ps)
     - none (worst 280.8 ps at SS, passes)
     - none (worst 280.8 ps at SS, passes)
   * - port skew, core_clk, SS / TT / FF
     - 37.2 / 48.3 / 57.3 ps (TT and FF over 47.15)
     - 31.7 / 32.3 / 42.8 ps (passes)
     - 33.2 / 33.6 / 42.7 ps (passes)
   * - clock slew at TT
     - 53.8 ps (passes)
     - 63.5 ps, 11 of 5,558 pins over 60 ps, all on ``clknet_3_3_0_reg_clk``
     - 38.4 ps at ``u_reg_port.core_we`` (passes)
   * - IR drop
     - VDD 1.74%, VSS 1.85%
     - VDD 1.28%, VSS 1.35% (passes), worst at ``lti_leafdelay_312`` (302.0, 334.8)
     - VDD 1.28%, VSS 1.35% (passes)
   * - routing
     - 8 markers, one an M4 short
     - 0 violations, 0 shorts, 0 opens (passes)
     - 0 violations, 0 shorts, 0 opens (passes)
   * - LVS
     - fails on the short
     - passes
     - passes
   * - drc
     - passes, in 385 of 1,925 windows
     - passes, in 385 of 1,925 windows (136 minutes, beside the sign-off, flat runs and CI)
     - passes, in 385 of 1,925 windows (119 minutes, beside the flat runs, a flat budget and CI)
   * - power at TT, workload
     - 385.8 mW
     - 389.0 mW
     - 389.0 mW
   * - cells, buffers and ties aside / cell area
     - 29,459 / 5,067 um2
     - 29,459 / 5,172 um2
     - 29,459 / 5,174 um2

On the final closure every check but levels passes (antenna does not apply), drc in its own run,
and the row for clocks is removed from ``signoff/pending``. Levels stays open, since the lane and
the index do not pass (size, record). The new buffers add a stage to 62 reg_clk registers, and
reg_clk's port skew (41.4 ps at SS against 200, 48.1 before) and flat skew (62.4 ps, 62.3 before)
barely moved.

Flat clocks
-----------

``make flat-clocks`` on the final closure's hand-off with the closed partitions (``build/flat8``)
passes at every corner:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
     - Limit
   * - insertion, top's registers (earliest to latest)
     - 495.6 to 558.2
     - 386.1 to 442.8
     - 321.9 to 392.8
     - 590
   * - insertion, lanes (largest) / index
     - 568.3 / 578.5
     - 444.7 / 454.1
     - 379.3 / 387.0
     - 590
   * - inside a partition, lane / index
     - 254.0 / 323.6
     - 194.1 / 253.2
     - 162.0 / 214.8
     - 350
   * - skew over all registers
     - 82.9
     - 68.0
     - 70.8
     - 100

The top's latest register is at 558.2 ps at SS, 31.8 ps under the limit (556.5 ps after the
seventh pass's first closure, 587.4 ps in the sixth pass).

Flat timing
-----------

``make flat-timing`` on the same hand-off (``build/flat8``), both modes at SS, TT and FF, passes at
every boundary and inside every level:

.. list-table::
   :header-rows: 1

   * - Path group (ps)
     - func SS setup
     - func FF hold
   * - whole
     - +15.9 (inside the top)
     - +1.2 (inside the index)
   * - top -> u_lane0 / 1 / 2 / 3
     - 252.9 / 353.9 / 274.5 / 119.6
     - 13.1 / 31.4 / 12.5 / 57.0
   * - u_lane0 / 1 / 2 / 3 -> top
     - 32.8 / 18.9 / 34.0 / 28.5
     - 49.5 / 36.7 / 54.1 / 63.1
   * - top -> u_index, u_index -> top
     - 170.0, 131.4
     - 38.2, 50.2
   * - inside the top
     - +15.9
     - +7.3

Mission mode at TT: setup +128.9 ps, hold +9.9 ps. Shift mode: setup +107.5 ps at SS, hold +1.2 ps
at FF over the whole design, and at least 6,276.6 ps of setup and 12.5 ps of hold across the
boundaries. Flat setup inside the top reads 7.8 ps below sign-off's +23.7 ps, which times the top
alone.

Checks on the closed top
------------------------

``make check-floorplan FLOORPLAN_LEVELS=top FLOORPLAN_STAGE=6_final`` is clean on the final closure
(545.40 x 340.20 um, 1.60:1; SLVT 8,639 of 39,335 cells, 22.0%, against 19.3% in the sixth pass,
mostly the 1,243 SLVT leaf delays). All 22 scan chains shift on it with the closed partitions
(``make scan-shift LEVEL=top``: ``scan_shift: pass``, and the copy with chain 0 cut fails as it must).

``make flat-budget`` ran on the final closure too (``build/flat8b``), and doc/constraints.rst takes
its figures.

Not run
-------

* drc covers the 385 of 1,925 windows that the deck draws, as in every top run.
