Lane closure stage, first pass
==============================

The lane of commit ``bafc755`` was routed to GDS in :doc:`lti_lane_route_2`, and its sign-off
failed on two things that a script on the routed database can fix: the drop at the north-west
history macro (11.3% on VDD, 9.4% on VSS) and setup at SS (-38.6 ps on 47 endpoints). Size stays
open. ``make lane-close`` now takes the base variant's ``6_final.odb`` into a flow variant of its
own, ``close``, and its ``6_final`` is the lane's final database for sign-off, the views, the scan
shift and ``make signoff``.

Closure steps
-------------

* Supply pins. pdngen makes pins only of the core grid's straps and takes no ``-pins`` on a macro
  grid, so ``close_eco.tcl`` adds every M5 strap shape of VDD and VSS that is not yet a pin shape
  to the net's pin by odb. These are the twelve macro straps of each net and their bridges, so the
  top's M6 straps can land on the macros too, and the lane's LEF shows them.
* Setup repair. ``close_repair.tcl`` reads the flow's own extraction of the routed lane
  (``6_final.spef``, for the slow and the fast corner) and repairs with a 10 ps margin by sizing and
  pin swaps only. It cannot run on ``6_final.odb``, because the global routes rebuilt there from
  the detailed wires miss pins of large nets, so it runs on ``5_1_grt.odb``, whose netlist is the
  same, and writes its edits to a list.
* Incremental route. ``close_eco.tcl`` applies the list to ``6_final.odb``. A cell that only
  changes its threshold keeps its wires. The cells that grew are legalized with every other cell
  locked, and the nets of those cells and of the swapped pins lose their wires. The global route
  is ended incrementally and the ORFS route, fill, final report and GDS steps follow.
* Threshold swaps. ``close_trim.tcl`` applies the same edits to ``5_1_grt.odb``, reads the closed
  layout's own extraction and swaps cells to a faster threshold only, with a 20 ps margin.
  ``close_swap.tcl`` puts those masters into the routed database, which needs no new wire, and the
  final report and GDS are written again.

::

    [INFO FLW-0240] VDD: 24 macro strap shapes added to its pin, now 147
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place15603/Y' and net 'net15598' at grid (47025, 175275): found route to 2 pins, expected 99
    [INFO RSZ-0051] Resized 62 instances: 4 up, 0 up match, 0 down, 58 VT
    [INFO RSZ-0043] Swapped pins on 21 instances.
    [INFO FLW-0243] 59 cells resized, 42 pins moved to another net
    [INFO FLW-0241] 3 cells grew, 31 nets lose their wires
    [ERROR DRT-1231] Pin u_front.u_planner.recent_word\[0\]\[7\]$_DFFE_PN_/SE does not have access point
    [INFO FLW-0244] net17102 at u_front.u_planner.recent_word\[0\]\[7\]$_DFFE_PN_/SE loses its wires
    [INFO DRT-0199]   Number of violations = 0.
    Took 1569 seconds: detailed_route ...
    [INFO RSZ-0051] Resized 110 instances: 0 up, 0 up match, 0 down, 110 VT

The first detailed route stopped after 13 minutes on a scan enable pin without access point, on
a net that the repair had not touched. ``close_unroute.tcl`` unroutes the net of each such pin
from the route log, and the target then routes again, up to three times. The second route took
26 minutes on eight threads (32 GB) and ended clean.

The first sign-off run on the closed lane found setup at -6.6 ps on 8 endpoints, on the
tokenizer's timestamp select (``u_tokenizer.offered[2]`` through the 85-load ``place12165`` into
``s0_ts_length`` and ``s0_ts_rest``). The flow's extraction of the closed layout gave the same
-6.6 ps, so the repair's estimate for these paths, at least +10.3 ps, had moved by 17 ps or more
once the layout was routed. A second repair from the base database with a 25 ps margin (268
cells resized, 13 of them larger) was ready, but its detailed route could not start within the
session, so the threshold swaps, which need no routing, took its place.

Sign-off
--------

``signoff run signoff/lti_lane.toml --out build/signoff/lane_full -j 4`` on the closed lane at
commit ``0da8070``: ``SIGNOFF FAIL``, 23 checks passed. Setup and hold now pass at every corner
and mode, so the slack check fails only because its row in ``signoff/pending`` still names it
open. Size, ir and record stay open. The first run, on the closed lane before the threshold
swaps, gave ``SIGNOFF OPEN`` with 23 checks passed and size, ir, slack and record open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed lane (:doc:`lti_lane_route_2`)
     - Closure route
     - After threshold swaps
   * - setup at SS
     - -38.6 ps, 47 endpoints, TNS -0.29 ns
     - -6.6 ps, 8 endpoints, TNS -0.025 ns
     - +20.8 ps, at ``u_checker.entry``
   * - hold, worst at FF
     - +3.6 ps
     - +3.6 ps
     - +3.6 ps
   * - drop on VDD
     - 11.3% at ``u_hist0``
     - 0.23%
     - 0.23%
   * - drop on VSS
     - 9.4% at ``u_hist0``
     - 0.67% at ``lti_macro_clkbuf_0``
     - 0.67% at ``lti_macro_clkbuf_0`` (0.5% allowed)
   * - power (workload, TT)
     - 63.3 mW
     - 63.3 mW
     - 63.3 mW
   * - clock arrival and skew at SS
     - 241 ps, 30 ps
     - 242 ps, 30 ps
     - 242 ps, 30 ps
   * - SLVT share
     - 10.9%
     - not measured
     - 11.1%
   * - supply pin shapes per net
     - 123
     - 147
     - 147

SLVT and utilization (55.5%) come from ``make check-floorplan FLOORPLAN_LEVELS=lane
FLOORPLAN_STAGE=6_final``, which passes on the closed lane. The scan chains of the closed lane
(2,935, 2,935, 2,935 and 2,936 flops) shift in simulation, and the cut chain fails as it must
(``make scan-shift LEVEL=lane NETLIST=build/flow/lti_lane/results/asap7/lti_lane/close/6_final.odb``).
The views were written from the closed lane with ``make lane-views VIEW_STAGE=6_final``.

What failed or was not checked
------------------------------

* VSS drop. The worst point is the clock buffer of ``u_hist0`` (4.68 mV at 11.664, 202.5). It is
  placed at the west end of its row, which starts at x = 11.07 um beyond the macro's halo. The
  core VSS strap on that column (10.896 to 11.016 um) ends 54 nm west of the rows' rails, so no
  via joins them, while the VDD strap beside it (11.088 to 11.208 um) lies over them. The
  buffer's ground current therefore runs about 2.2 um along the M1 and M2 rails to the next VSS
  strap at 13.872 um. The fix belongs in the grid or in the placement of the macro clock
  buffers (``post_cts.tcl``), and either needs the lane routed again. It was not tried.
* ``make lane-close`` was not run from an empty variant in one piece. Its steps ran by hand with
  the target's own commands, and ``close_unroute.tcl`` ran once before the target called it. The
  target then found the variant unchanged by its key.
* ``make signoff`` did not run, and no flat timing, top-level drop or hand-off netlist and SPEF
  were made from the closed lane.
* The run was not recorded in ``runs/signoff.csv``, because it does not pass.

Rail ends beside the macros
---------------------------

The VSS drop of 0.67% came from the rows beside the history macros. They end at the macro
halo, at x = 11.07 um on the west side and 117.45 um on the east side, and the nearest core
strap of each net stands beyond a rail's end there: VSS at 10.896 to 11.016 um (54 nm short)
and 118.032 to 118.152 um (582 nm), VDD at 118.224 to 118.344 um (774 nm). pdngen only drops
vias where a rail crosses a strap, so those rails reached their net through the next strap
inward, and the macro clock buffers at the row ends drew their ground current along up to
2.2 um of M1 and M2 rail.

``close_rails.tcl`` now runs after the threshold swaps, on ``6_1_fill.odb``, before the final
report and GDS. It reads the grid from the database. Every M2 rail that ends within 1 um of an
M5 strap of its own net is extended under the strap, and the grid's own stack
(``VIA23_1_3_36_36``, the M3 patch, ``VIA34_1_2_58_52`` and ``VIA45_1_2_58_58``) joins the two.
The new shapes must keep twice the layer's spacing from every signal wire and via, from the
other supply net and from the stacks added before them. The macros' data and clock pins cross
the halo on M4, often on the track beside a rail (``lti_macro_clk_0`` at y = 202.476 um, for
example), so the upper half of the stack moves along the strap by whole M4 pitches, up to a row
height, with an M3 column back to the rail. No signal wire changes and the netlist
(``6_final.v``) is the same byte for byte.

::

    [INFO FLW-0250] VDD: 6 rails carried on to a strap beyond their end, 121 left as they were
    [INFO FLW-0250] VSS: 80 rails carried on to a strap beyond their end, 46 left as they were
    PASS  routing      5 of 5 items passed, 1104 s
    FAIL  ir           2 of 3 items passed, 1239 s
            fail pending/*: nothing fails under the pending row lti_lane:ir: remove the row

The rails that stay as they were (46 VSS rails on the west side and 121 VDD rails on the east
side) have a signal shape too near every stack position. None of them ends at a macro clock
buffer. With the M4 margin cut to the plain
spacing, 88 VSS rails could be joined, but the router's checker then found 27 markers (corner
spacing and end-of-line keep-out against the macros' pin wires), so the margin stays at twice
the spacing.

Sign-off of the closed lane with the joined rails:
``signoff run signoff/lti_lane.toml --only ir,drc,lvs,grid,routing -j 4 --out build/signoff/lane_ir2``.
Grid, LVS, routing (0 router violations, 0 shorts, 0 opens) and DRC pass. Both drops are now
within the limit, and the ir check fails only because ``signoff/pending`` still lists it.

.. list-table::
   :header-rows: 1

   * - Figure
     - After threshold swaps (``lane_full``)
     - Rails joined (``lane_ir2``)
   * - drop on VSS
     - 0.67%, 4.68 mV at ``lti_macro_clkbuf_0`` (11.664, 202.5)
     - 0.37%, 2.62 mV at ``lti_macro_clkbuf_7`` (116.856, 169.02)
   * - VSS at ``lti_macro_clkbuf_0``, ``_4``, ``_2``, ``_6``
     - 4.68, 4.41, 3.10, 3.71 mV
     - 1.20, 1.25, 2.62, 2.62 mV
   * - drop on VDD
     - 0.23%, 1.6 mV at ``clkload20``
     - 0.23%, 1.6 mV at ``clkload20``
   * - router violations, shorts, opens
     - 0, 0, 0
     - 0, 0, 0
   * - DRC markers judged, in stock rules
     - 0, 26,994
     - 0, 27,045

The 51 more stock-rule markers are 34 of ``V4.M5.AUX.2`` and 17 of ``V2.M3.AUX.2``, the same
rules that every stack of the grid breaks, from the new stacks inside the 55 windows that the
deck ran on.

The whole sign-off on this database (``signoff run signoff/lti_lane.toml -j 4 --out
build/signoff/lane_full2``) gave ``SIGNOFF FAIL`` with 24 checks passed, size and record open,
and ir failed only on its row in ``signoff/pending``. It was not recorded, because it does not
pass.

Rebuild from the key
--------------------

``make lane-close`` was later run from the kept base at commit ``b5f8a35`` in a build folder of its
own (``FLOW_BUILD=/var/cache/sibia-lti/rebuild``, eight threads, after a first try beside the index's
rebuild was killed for memory in detailed routing). It took 47 minutes, with the DRT-1231 stop and
retry as before::

    [INFO FLW-0243] 59 cells resized, 42 pins moved to another net
    [INFO FLW-0244] net17102 at u_front.u_planner.recent_word\[0\]\[7\]$_DFFE_PN_/SE loses its wires

Its ``6_final.def``, ``6_final.spef`` (header lines aside), ``6_final.v``, ``6_final.sdc``,
``close_edits.txt`` and ``close_swaps.txt`` equal the kept closed lane's, ``close_rails.tcl`` gave
the same 167 warnings, and the GDS has the same size (151,732,348 bytes). The kept folder took the
new key.

Not checked in this pass (the first point was later settled by the rebuild above):

* The variant was not rebuilt by ``make lane-close`` from empty. ``close_rails.tcl``, the final
  report and the GDS ran with the target's own commands on the swapped ``6_1_fill.odb``, and the
  variant's key was then written for the new scripts, so the target finds it unchanged. A run
  of the script on a copy of the swapped database gave the same supply shapes as the final
  database.
* The views were not written again and were not copied, because the netlist did not change.
