Lane, clock gates in synthesis
==============================

With ABC mapping for area (a trial of ``a94a26e``, since reverted), the lane's synthesized netlist
held about 82,000 cells, against the 66,000 that sign-off's ``size`` check allows (1.5 times the
specification's 44,000). ASAP7 has no flop with an
enable, so every register that holds its value gets a hold mux, and most of the lane's registers
hold: before flop mapping, 8,990 of its 11,738 flops have an enable that synthesis can take into a
clock gate.

.. list-table:: Flops before mapping
   :header-rows: 1

   * - Kind
     - Flops
     - Gated
   * - Enable (``$_DFFE_``)
     - 8,908
     - yes
   * - Enable over synchronous reset (``$_SDFFCE_``)
     - 82
     - yes
   * - Synchronous reset over enable (``$_SDFFE_``)
     - 574
     - no, the reset must act with the enable low
   * - No enable
     - 2,174
     - no

Method
------

* ``flow/scripts/synth.tcl`` runs Yosys ``clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK`` ahead of
  ``dfflibmap`` when ``LTI_CLOCK_GATE_MIN`` is set, and only the lane's configuration sets it (4).
  The gates are named ``lti_clock_gate_N``, and each gate's SE pin is connected to ``scan_en``, so
  that every flop is clocked while the chains shift.
* ICG cells stay in the flow's dont-use list. Synthesis names its gate cell itself, and the list
  keeps ABC and the resizer from choosing or resizing one.
* ``scan_stitch.tcl`` counts a flop behind a gate in the domain of the gate's clock net, so the
  four chains keep one clock. ``post_cts.tcl`` hangs the macro clock pins only on leaf nets that no
  gate drives, since a macro on a gated branch would lose its clock with the enable.
* ``scripts/check_floorplan.py`` follows a chain's clock through a gate, and ``scripts/scan_shift.py``
  simulates the gate with a model of its own (latch open while CLK is low, forced open by SE).

The least group size hardly matters, because the lane's enables are wide:

.. list-table:: Least registers behind a gate (trial synthesis, same RTL)
   :header-rows: 1

   * - ``-min_net_size``
     - Gates
     - Cells
   * - none (no gates)
     - 0
     - 82,080
   * - 2
     - 117
     - 70,670
   * - 4
     - 117
     - 70,670
   * - 16
     - 113
     - 70,377
   * - 32
     - 111
     - 70,613

Sizes 2 and 4 give the same netlist. The differences between 4, 16 and 32 (300 cells) are of the order
of ABC's own variation between runs, so 4 was kept.

Results
-------

Both lanes come from the same RTL and flow settings (``a94a26e`` with ``REMOVE_ABC_BUFFERS = 1``),
placed with ``make lane-place FLOW_THREADS=4`` and built through the tree stage, the gated one with
``make lane-cts FLOW_THREADS=2``. The ungated lane was placed in another build folder, and its tree
was built from a copy of that placement with the same tree scripts. Placed slack is from the
``make lane-report`` script (SS, ideal clocks, placement parasitics). The tree figures are from a
session of our own on the tree, one corner at a time, with the mission SDC and the port
budgets, clocks propagated and placement parasitics. They count from the lane's clock port, its
BUFx4 driver included, so they read above the extracted figures that sign-off and ``make
flat-clocks`` give (249.6 ps inside the lane in the second clean build).

.. list-table::
   :header-rows: 1

   * - Figure
     - Ungated
     - Gated
     - Limit
   * - Synthesized cells (Yosys)
     - 82,080
     - 70,670
     - 66,000
   * - Clock gates, gated flops
     - 0, 0
     - 117, 8,990
     -
   * - Placed cells, area (um2)
     - 92,048, 10,781
     - 78,406, 9,632
     -
   * - Utilization (``make check-floorplan``)
     - 0.458
     - 0.414
     - 0.54 target
   * - Placed WNS (ps), TNS (ns), failing endpoints
     - -287.0, -159.2, 1,562
     - -225.6, -88.0, 711
     -
   * - Hold endpoints found, hold buffers inserted at the tree stage
     - 811, 808
     - 5,847, 5,543
     -
   * - Setup WNS (ps) and violating endpoints after the tree stage's repair (flow SDC)
     - -21.1, 9
     - -25.7, 37
     - 0

The gated figures below are from the tree stage's database after its repair. The same tree,
rebuilt without the repair in a session of our own, read within 3 ps of them.

.. list-table:: Clock tree, late rising arrival at the flops' clock pins (ps)
   :header-rows: 1

   * - Figure
     - Ungated
     - Gated
     - Limit
   * - Latest flop, SS
     - 320.0
     - 445.5
     - 350 inside the lane
   * - Spread over all flops, SS / TT / FF
     - 23.7 / 19.1 / 17.2
     - 64.8 / 51.9 / 45.0
     -
   * - Port registers about their mean, SS
     - -7.9 / +8.2
     - -10.7 / +45.8
     - 47.15
   * - Port registers about their mean, FF
     - -7.0 / +6.2
     - -13.0 / +24.2
     - 47.15
   * - Clock slew at a flop, TT
     - 19.0
     - 24.8
     - 60
   * - Clock gate CLK pins, SS
     - none
     - 227.7 to 352.8
     -
   * - Setup WNS (ps), TNS (ns) at SS, mission SDC
     - -23.6, -0.12
     - -26.7, -0.32
     - 0
   * - Hold WNS (ps) at SS / FF
     - 25.5 / 6.9
     - 13.9 / 6.0
     - 0

The tree builder puts the 117 gates on a tree of their own, as it does macros, and balances the
2,748 ungated flops against the gates' branches. Each gated branch adds the ICGx1 and up to two
levels of buffers below it, so every flop now arrives about 100 ps later than in the ungated lane,
and the latest 126 ps later. The flow's own report after the tree:

::

    Clock core_clk
      402.2 source latency u_tokenizer.p_valid[6]$_SDFFE_PP0P_/CLK ^
     -197.3 target latency lti_clock_gate_18/CLK ^

The wider spread between branches also shows as hold: the tree stage found 5,847 hold endpoints
against 811, most of them scan links between flops on different branches, and inserted 5,543 hold
buffers (5.0% of the area) against 808.

Checks on the placed database
-----------------------------

* ``signoff run signoff/lti_lane.toml --early build/flow/lti_lane/results/asap7/lti_lane/base/3_place.odb
  --out build/signoff/lti_lane.early_cg``: ``SIGNOFF PARTIAL``, placement, exceptions, constrained
  and sdc passed (48,050 timed endpoints), lock not applicable.
* ``make scan-shift LEVEL=lane``: four chains of 2,934 and 2,935 flops shift, and the cut chain
  fails as it must. With every gate's SE tied low in a copy of the same netlist, all four chains
  fail (``pattern not seen``), so the shift does depend on SE.
* ``signoff run signoff/lti_lane.toml --only size``: ``fail cells: 70660 cells (at most 66000)``.
* ``make check-floorplan FLOORPLAN_LEVELS=lane``: the four chains each keep ``core_clk`` through
  the gates. Utilization fails at 0.414 against 0.54, as the ungated placement does at 0.458.

Outcome
-------

Clock gating takes 11,410 cells (14%) out of the lane's synthesis, and the lane still misses the
size limit by 4,670 cells (7%). It keeps scan and placed timing (better at placement, slightly worse
after the tree), but with ICGx1 gates under a tree balanced as the flow builds it, the latest flop
arrives at 445.5 ps at SS against the 350 ps allowed inside a partition, and the hold buffers grow
sevenfold. The gates and the script changes that go with them were tried in a copy of the flow
and are not in the project's flow, which synthesizes every level without clock gates. The area
mapping that this trial ran on was reverted too (``runs/synthesis_mapping_1.rst``), so a second
trial must start from the flow's present mapping, where the lane has 78,001 cells.

Not done
--------

* Routing, extraction and the sign-off checks that need a final database (equivalence, gatesim,
  structure, clocks, slack) were not run, so every tree figure here rests on placement
  parasitics. The port registers' +45.8 ps at SS leaves 1.4 ps to the limit. Whether ``structure`` takes an ICG for a latch is
  not known yet.
* The 574 flops whose synchronous reset overrides the enable stay ungated. A trial that rewrote them
  as enabled flops before ``clockgate`` changed nothing (still 117 gates), and was not followed up.
* Two trees were tried in the same session on the same placement, read at SS only. The tree
  builder's ``-balance_levels`` gave the same tree (latest flop 448.3 ps). ICGx4 in place of every
  ICGx1 gave 452.1 ps, a spread of 82.9 ps and port registers at -24.1 / +23.9 ps about their mean.
  With ``-no_insertion_delay`` the ungated flops are no longer held back, but the gates are still
  reached at 264 to 303 ps and their flops at up to 483.0 ps (spread 220.4 ps, port registers
  -116.4 / +37.1 ps about their mean). A trunk to 117 gates spread over the lane takes about 270 ps,
  so no gate at the leaves, however strong, brings its branch under 350 ps. Gates cloned next to their leaf buffers, or fewer and larger gates near the
  root, were not tried.
* The post-tree rail step handles each gate as a clock buffer. With 117 gates and their branches it
  took most of the stage's 2 h 12 min, moved 287 buffers and left 294 pairs on a shared ground rail
  (FLW-0260), where the ungated lane moved 19 buffers and left none. Static IR drop was not read.
