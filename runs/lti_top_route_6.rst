Top, sixth pass: partition straps cut back and written in pieces, the top's tree aimed later
==========================================================================================

The sixth pass changed the closed lane and index by one closure step each, wrote their views again,
and ran the top from synthesis to GDS on them and through its closure, in the main build, with the
scripts of commit ``d54ec8e``.

Partitions: supply straps and pins
----------------------------------

``flow/scripts/close_strap_ends.tcl`` is the last step of the lane's and the index's closure
(``lane_close_steps``, ``index_close_steps``). Every supply strap on the partition's pin layer (lane
M5, index M6) that ran to the die's edge is cut back to 0.1 um outside the core, never shorter than
its own vias; the boundary pins that pdngen adds at each strap end are removed; and the straps are
written as pin pieces of at most 5.4 um, the pitch of the top's crossing straps.

Why, from the fifth pass:

* The lane's M5 straps ran to its south edge 24 nm from its signal pins. The top's wire on such a pin
  broke M5's wide-metal spacing (0.072 um beside a 0.12 um strap): 140 of the top's 141 router
  markers.
* The top's drop analysis gives each supply pin shape of a partition an equal share of the
  partition's current at the shape's middle. With whole straps as pins and a boundary pin at each
  end, the current entered the top's grid at a few points, far from the nearest crossing strap for
  the boundary pins (index 28.6 mV, lanes up to 16 mV).

The sign-off's own drop script (``build/signoff/lti_top.p5/ir/VSS.tcl`` and ``VDD.tcl``) was run on
the fifth pass's closed top, read from its DEF with the new abstracts in place of the old:

.. list-table::
   :header-rows: 1

   * - Partition pins
     - VSS
     - VDD
   * - fifth pass (whole straps, boundary pins)
     - 4.09%, 28.6 mV at ``u_index``
     - 3.18%
   * - straps cut back, boundary pins removed, one shape a strap
     - 6.80%, 47.6 mV at ``u_index``
     - 4.94%
   * - straps cut back, pins in 5.4 um pieces (the step as committed)
     - 1.83%, 12.8 mV at the top's north edge; ``u_index`` 1.9 mV, lanes 3.4 to 4.5 mV
     - 1.73%

The step ran on the kept closed databases (``make -n lane-close`` commands from the step on: the
step, the final report, GDS, views and hand-off). The kept lane's ``6_1_fill.odb`` did not hold the
rails step of :doc:`lti_lane_close_1` (its VSS drop read 0.67% again, the figure before that step),
so the lane's steps ran from it in the order that the recipe lists: ``close_rails`` (6 VDD and 80
VSS rails joined, as in that record), then ``close_strap_ends``. The lane's LEF came out byte for
byte equal to the one the top was started on.

::

    [INFO FLW-0253] VDD: 43 M5 straps cut back to the core's edge, 80 boundary pins removed, 1658 pin shapes kept
    [INFO FLW-0253] VSS: 43 M5 straps cut back to the core's edge, 80 boundary pins removed, 1658 pin shapes kept
    [INFO FLW-0253] VDD: 14 M6 straps cut back to the core's edge, 28 boundary pins removed, 1400 pin shapes kept
    [INFO FLW-0253] VSS: 14 M6 straps cut back to the core's edge, 28 boundary pins removed, 1400 pin shapes kept

Sign-off of both, every check but mutants (the RTL and netlists are unchanged): ``signoff run
signoff/lti_lane.toml -j 4 --only ... --out build/signoff/lti_lane.strap2`` and the same for the
index (``lti_index.strap``). Each passes 25 checks and stays open on size and record only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Index
   * - IR drop VDD / VSS
     - 0.23% / 0.37% (2.62 mV at ``lti_macro_clkbuf_7``)
     - 0.49% / 0.49% (3.46 mV at ``g_bank[7].u_bank.u_bloom.u_macro``)
   * - routing
     - 0 violations, 0 shorts, 0 opens
     - 0 violations, 0 shorts, 0 opens
   * - drc
     - passes, in 55 of the die's 273 windows
     - passes, in 87 of 432 windows
   * - setup SS / hold FF
     - +20.8 ps / +3.6 ps
     - +30.6 ps / +1.2 ps
   * - LVS, grid, macros, power
     - pass (63.3 mW)
     - pass (112.9 mW)

Top flow
--------

The top's synthesis ran again (its stamp now keys the mission SDC), then floorplan to GDS
(``make top-floorplan top-place top-cts top-grt``, then ORFS's detailed route with twelve passes,
fill, final report and GDS, on eight threads) and ``make top-close``. Two changes against the fifth
pass besides the partitions' new abstracts:

* ``LTI_TOP_TREE_LEAD = 50``. The fifth pass's routed top registers came 42 to 63 ps earlier than the
  tree stage's placement estimate (449.7 to 507.5 ps flat at SS against 491.5 to 570.2), while the
  partitions came later, so the flat skew (133.6 ps) lay between the top's earliest registers and the
  index. The top's own tree is now aimed 50 ps later; each partition pin keeps its former target.
* ``SLEW_MARGIN = 35`` (20 before), for the fifth pass's 17 slew pins.

::

    [INFO FLW-0236] top tree: 8 delay buffers ahead of its root (aim 170.9 ps), its registers from 464.7 to 623.1 ps
    [INFO FLW-0238] top leaves: 736 delay buffers, its registers from 555.0 to 623.1 ps
    [INFO FLW-0234] u_index/core_clk: 6 chain and 2 delay buffers, pin at 244.4 ps (target 237.1), registers inside at 472.1 to 547.3 ps
    [INFO RSZ-0032] Inserted 3371 hold buffers.                      (tree stage; 1,617 in the fifth pass)
    [INFO RSZ-0032] Inserted 974 hold buffers.                       (global route stage)
    [INFO FLW-0142] guides over the index: 15 segments of 13 nets moved to M7
    worst slack max -19.0        tns max -30.8        worst slack min 5.4     (global route)

Detailed routing took 51.5 minutes on eight threads (peak 16.6 GB) and ended at one marker (14,867
after the first pass, then 2,799, 2,086, 412, 162, 135, 50, 48, 48, 15, 8, 1, 1): M3 spacing between VDD and ``net120`` at (342.07,
335.05), at the top's north edge. None of the fifth pass's 140 M5 markers at the lanes' pins is
left.

Closure (``make top-close``)::

    worst slack max -86.3        tns max -666.3       worst slack min 1.2       (routed, before)
    [INFO FLW-0255] 1 signal nets with a marker in the base route are routed again
    [INFO FLW-0251] 64 hold endpoints took delay cells, 0 had no setup room
    [INFO FLW-0243] 65 cells resized, 66 pins moved to another net
    worst slack max 2.5          tns max 0.0          worst slack min 9.6       (after the incremental route)
    [INFO FLW-0246] 50 cells swapped to a faster threshold
    worst slack max 20.0         tns max 0.0          worst slack min 9.6

The incremental detailed route ended at eight markers in 5 x 3 um at (337 to 342, 333.5 to 335.7),
the same crowded spot of the input skid at the north edge as the base's marker, one of them an M4
short (``_05476_``).

A step that routed those again was tried and is not in the flow: with the nets in and within 1 um
of each marker unrouted (336 nets), and then also with the 189 cells there legalized again with a
site of padding, the detailed route ended clean (0 markers after six passes), but the rerouted
nets detoured: ``hold9720/Y`` drove 108.8 fF, 80 pins broke the slew limit by up to 1.8 ns, and
setup read -1,158 ps at SS from ``s_axis_tdata[15]`` into ``u_input_skid.spare_data[15]``. The
closure therefore keeps its incremental route's result, with its eight markers.

``make check-floorplan FLOORPLAN_LEVELS=top FLOORPLAN_STAGE=6_final`` is clean on the closed top
(545.40 x 340.20 um, 1.60:1; SLVT 7,408 of 38,441 cells, 19.3%), and all 22 scan chains shift on it
with the closed partitions (``make scan-shift LEVEL=top``: ``scan_shift: pass``).

Sign-off
--------

``signoff run signoff/lti_top.toml -j 8 --only`` every check but drc and mutants, on the closed top
(``build/signoff/lti_top.p6``, 33 minutes); drc in a run of its own (``--only drc``,
``build/signoff/lti_top.p6drc``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass, closed
     - Sixth pass, closed
   * - setup at SS (func / shift)
     - +18.1 ps / +50.4 ps
     - +21.8 ps / +34.6 ps (passes)
   * - hold at FF
     - +8.6 ps
     - +6.9 ps (passes)
   * - slew
     - 17 pins at SS (worst 356 ps), 2 at TT and FF
     - 15 pins at SS (worst 465 ps, ``place8828/A``, in the input skid), none at TT and FF
   * - port skew at FF (core_clk)
     - 49.1 ps, 18 of 525 over (47.15 allowed)
     - 57.3 ps, 67 of 525 over; 48.3 ps at TT (4 over); SS passes (37.2 ps)
   * - IR drop
     - VDD 3.18%, VSS 4.09%, both at ``u_index``
     - VDD 1.74%, VSS 1.85% (passes), worst at ``clkbuf_leaf_21_core_clk`` (334.9, 332.4); ``u_index`` 2.0 mV, lanes 3.4 to 4.5 mV
   * - routing
     - 140 M5 at the lanes' pins, 1 M7
     - 8 in the input skid at the north edge, one an M4 short
   * - LVS
     - passes
     - fails on that short (``_05038_`` to ``_05476_``)
   * - drc
     - 2 M7.S.1 markers beside an index strap, in 385 of 1,925 windows
     - passes, in 385 of 1,925 windows (62 minutes); whether they hold the eight router markers' spot is not known
   * - power at TT, workload
     - 385.45 mW
     - 385.8 mW

Structure, crossings, equivalence, rtl, gate-level simulation, bench, coverage, corners, macros,
placement, grid, size (29,459 cells, buffers and ties aside, against 30,000), power, parasitics,
constrained, exceptions and the SDC checks pass: 20 checks. Levels stays open (the lane and the
index do not pass). The fifth pass's IR and drc rows no longer fail and are removed.

Flat clocks
-----------

``make flat-clocks`` on this pass's hand-off with the closed partitions passes at every corner:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
     - Limit
   * - insertion, top's registers (earliest to latest)
     - 520.9 to 587.4
     - 392.2 to 470.6
     - 321.9 to 409.0
     - 590
   * - insertion, lanes (largest) / index
     - 563.8 / 584.1
     - 440.7 / 459.3
     - 375.6 / 392.0
     - 590
   * - inside a partition, lane / index
     - 254.0 / 323.6
     - 194.1 / 253.2
     - 162.0 / 214.8
     - 350
   * - skew over all registers
     - 89.5
     - 78.4
     - 87.1
     - 100

The top's latest register reads 587.4 ps at SS, 2.6 ps under the insertion limit: aimed 50 ps later at the
placement estimate, the routed top came 71 to 80 ps later than in the fifth pass.

Flat timing
-----------

``make flat-timing`` with ``FLAT_MODES=func FLAT_CORNERS="slow fast"`` on this pass's hand-off:

.. list-table::
   :header-rows: 1

   * - Path group (ps)
     - func SS setup
     - func FF hold
   * - whole
     - +20.8 (inside the lanes)
     - +1.2 (inside the index)
   * - top -> u_lane0 / 1 / 2 / 3
     - 235.3 / 272.3 / 226.3 / 82.1
     - 14.5 / 24.6 / 16.8 / 80.8
   * - u_lane0 / 1 / 2 / 3 -> top
     - 59.1 / 77.4 / 78.2 / 42.2
     - 57.2 / 33.4 / 39.2 / 63.8
   * - top -> u_index, u_index -> top
     - 158.7, 165.5
     - 23.5, 41.3
   * - inside the top
     - +21.8
     - +9.6

Shift mode (``FLAT_MODES=shift FLAT_CORNERS="slow fast"``) passes too: setup +34.6 ps at SS and
hold +1.2 ps at FF over the whole design, and at least 6,239 ps of setup and 14.5 ps of hold across
the boundaries. TT was not run on this pass.

The fifth pass's flat misses inside the top (setup -26.6 ps into the input skid, hold -4.8 ps to
``m_axis``) and into the index (hold -0.3 ps) are gone.

Hand-off
--------

``make top-handoff top-views VIEW_STAGE=6_final`` wrote the block's GDS, netlist, SPEF and mode
SDCs, and now also its own LEF (M9 supply pins, 525 signal pins) and Liberty at SS, TT and FF, each
corner in a session of its own (``build/views/lti_top``).

Not run
-------

* Mutants on this database (the netlists' RTL is unchanged and the mutant draw passes in CI).
* Flat timing at TT, and ``make flat-budget`` (the port budgets were measured on the third pass).
* ``make lane-close`` and ``make index-close`` as whole stages: their last step ran on the kept
  closed databases, as above.
