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

What was not checked
--------------------

* The sign-off did not run on the closed index, neither the checks that could move (slack,
  electrical, clocks, routing, drc, lvs, grid, ir, equiv, gatesim) nor the whole run, because the
  closing steps ended after the session's time. The hold and slew figures at FF with the
  sign-off's derates are therefore unknown.
* No routed scan shift, no closed views and no hand-off were made from the closed index, and
  ``views-final/lti_index`` was not updated.
* The variant's key covers the base stamps and the closure scripts, but not the level's options
  in ``flow/flow.mk``, so a change of those options alone does not redo the variant.
