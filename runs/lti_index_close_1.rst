Index closure stage, first pass
===============================

The index of commit ``e0837f3`` was routed to GDS in :doc:`lti_index_route_2`, and its sign-off
missed setup at SS by 27.0 ps (17 endpoints, ``word_bloom_q`` into the emitter's
``m_axis_tdata``), hold at FF by 1.1 ps on two posting-macro write data pins, and data slew at FF
on the 29 loads of one BUFx10 (``net18969``, 95 loads). ``make index-close`` now gives the index
the lane's closure stage (:doc:`lti_lane_close_1`), and its ``close`` variant is the index's final
database for sign-off, the views, the hand-off, the scan shift and ``make signoff``.

Closure steps
-------------

The lane's scripts serve both levels, and each level's options are set in ``flow/flow.mk``.

* Added cells. ``close_repair.tcl`` splits each net of ``LTI_CLOSE_SPLIT`` into groups of at
  most ``LTI_CLOSE_FANOUT`` loads along x, with one buffer per group at the group's centre, and puts
  a delay cell in front of each pin of ``LTI_CLOSE_HOLD``. For the index these are ``net18969``
  (four BUFx6f of 24 loads each) and ``wd_in[26]`` of bank 6 and ``wd_in[10]`` of bank 3 (one
  BUFx2 each). The cells are made by odb, and ``close_edits.tcl`` makes them again on the routed
  database from the same list, before the resized masters and the moved pins.
* Setup repair. Sizing and pin swaps only, on the flow's extraction of the routed index, to a
  30 ps margin (the lane's 10 ps came out 17 ps optimistic, and the index lost about 50 ps from
  global routing to extraction).
* The lane's M5 strap pins are kept for the lane only (``LTI_CLOSE_STRAPS``), because the
  index's supply pins are its M6 straps, which already cross its macros.
* Incremental route, threshold swaps on the closed layout's own extraction (20 ps margin), fill,
  final report and GDS, as for the lane.

::

    worst slack max -27.0
    worst slack min -1.1
    [INFO FLW-0248] 6 cells added
    [INFO RSZ-0094] Found 412 endpoints with setup violations.
    [INFO RSZ-0051] Resized 161 instances: 21 up, 0 up match, 0 down, 140 VT
    [INFO RSZ-0043] Swapped pins on 10 instances.
    worst slack max 30.0
    worst slack min 0.4
    [INFO FLW-0243] 154 cells resized, 117 pins moved to another net
    [INFO FLW-0241] 24 cells grew or were added, 60 nets lose their wires
    [ERROR DRT-1231] Pin g_bank\[1\].u_bank.u_pool.held_q\[4\]\[2\]$_SDFFE_PP0P_/SE does not have access point
    [INFO FLW-0244] net19113 at g_bank\[1\].u_bank.u_pool.held_q\[4\]\[2\]$_SDFFE_PP0P_/SE loses its wires
    [INFO FLW-0244] net19096 at g_bank\[2\].u_bank.u_pool.head_q\[6\]\[3\]$_DFFE_PP_/SE loses its wires
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 31:44.74[h:]min:sec. ... Peak memory: 36117084KB.

The repair's figures are the flow's own, on the base database's extraction with the added cells'
nets not yet extracted. As on the lane, the first detailed route stopped after 7 minutes on two
scan enable pins without access point, on nets the repair had not touched. The second route took
32 minutes on eight threads (36 GB) and ended clean.

The flow's extraction of the closed layout gives the figures below. The threshold-swap pass found
nothing to swap at its 20 ps margin. ``make index-close`` ran in one piece from an empty variant,
including the route retry, and wrote GDS.

::

    worst slack max 27.3
    tns max 0.0
    worst slack min 1.2
    [INFO FLW-0246] 0 cells swapped to a faster threshold

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed index (:doc:`lti_index_route_2`, sign-off)
     - Closed index (flow extraction only)
   * - setup at SS
     - -27.0 ps, 17 endpoints, TNS -0.18 ns
     - +27.3 ps, TNS 0
   * - hold, worst
     - -1.1 ps at FF on 2 posting-macro pins
     - +1.2 ps (flow corners, not the sign-off's typical-only macro view)
   * - ``net18969``
     - 95 loads on one BUFx10, 29 FF slew misses
     - four BUFx6f of 24 loads each, slew not measured
   * - detailed route violations
     - 0
     - 0

Sign-off of the closed index
----------------------------

``signoff run signoff/lti_index.toml -j 6 --out build/signoff/lti_index.close`` on the closed index
(merge commit ``b3666f4``, variant key of the merged closure scripts): ``SIGNOFF FAIL``, 24 checks
passed. Slack and electrical fail only because their rows in ``signoff/pending`` still named them
open, and those rows are now removed; size and record stay open.

::

    FAIL  electrical   13 of 14 items passed, 474 s
            fail pending/*: nothing fails under the pending row lti_index:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 480 s
            fail pending/*: nothing fails under the pending row lti_index:slack: remove the row
    PASS  routing      5 of 5 items passed, 1362 s
    PASS  ir           2 of 2 items passed, 1653 s
    PASS  clocks       10 of 10 items passed, 1674 s
    PASS  drc          3 of 3 items passed, 1830 s
    SIGNOFF FAIL lti_index (not signed off): 24 passed; failed: slack, electrical; open: size, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Routed index (:doc:`lti_index_route_2`)
     - Closed index
   * - setup at SS / TT / FF
     - -27.0 ps at SS
     - +30.6 / +122.1 / +147.3 ps
   * - hold at SS / TT / FF
     - -1.1 ps at FF
     - +19.2 / +9.9 / +1.2 ps
   * - FF data slew
     - 29 pins over the limit
     - passes
   * - clock arrival and skew at SS, port skew, clock slew
     - 285 ps, 60 ps, 30.2 ps, 39.1 ps
     - 285 ps, 60 ps, 29.6 ps, 39.1 ps
   * - cells (buffers and ties aside), utilization
     - 88,675
     - 88,675, 52.7%
   * - power (workload, TT), IR drop
     - 112.9 mW, 0.49%
     - 112.9 mW, 0.49% (3.5 mV)
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0 (44,642 stock-rule markers in 87 of 432 windows, not judged)
   * - mutants, lines, branches
     - 26 of 30, 20 of 20
     - 26 of 30 (86.7%), 20 of 20; lines 99.7%, branches 99.6%

The hold margin at FF is 1.2 ps, on the posting macros whose views are typical only, so the
figure is an estimate. The closed index's views (slow, typical and fast, each in a session of
its own) and its hand-off (netlist, extracted SPEF, GDS, mode SDCs) were written from the
closed database with ``make index-views index-handoff VIEW_STAGE=6_final``.

The closed index's four scan chains (3,771, 3,771, 3,771 and 3,772 flops) shift in simulation,
and a chain cut in a copy fails as it must (``make scan-shift LEVEL=index
NETLIST=build/flow/lti_index/results/asap7/lti_index/close/6_final.odb``). ``make check-floorplan
FLOORPLAN_LEVELS=index FLOORPLAN_STAGE=6_final`` passes: utilization 0.523, SLVT 6,911 of 101,663
cells (6.8%).

Rebuild from the key
--------------------

The last step above was run by hand, so ``make index-close`` was run again from the kept base at
commit ``b5f8a35``, in a build folder of its own (``FLOW_BUILD=/var/cache/sibia-lti/rebuild``,
seven threads). It took 57 minutes, with one DRT-1231 stop and retry as before::

    [INFO FLW-0248] 6 cells added
    [INFO FLW-0243] 154 cells resized, 117 pins moved to another net
    [INFO FLW-0241] 24 cells grew or were added, 60 nets lose their wires
    [INFO FLW-0244] net19113 at g_bank\[1\].u_bank.u_pool.held_q\[4\]\[2\]$_SDFFE_PP0P_/SE loses its wires
    [INFO FLW-0244] net19096 at g_bank\[2\].u_bank.u_pool.head_q\[6\]\[3\]$_DFFE_PP_/SE loses its wires

Its ``6_final.def``, ``6_final.spef`` (header lines aside), ``6_final.v``, ``6_final.sdc``,
``close_edits.txt``, ``close_added.txt`` and ``close_swaps.txt`` equal the kept closed index's, and the
GDS has the same size (153,781,194 bytes). The kept folder took the new key, so ``make index-close``
now finds it unchanged.

What was not checked
--------------------

* The variant's key covered the base stamps and the closure scripts, but not the level's options
  in ``flow/flow.mk``. From commit ``ccac8dc`` it covers them too.
* The run was not recorded in ``runs/signoff.csv``, because size fails.
