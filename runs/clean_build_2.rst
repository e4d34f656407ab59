Clean build after release 1.0
=============================

A second clean build by ``make signoff``, from a clean clone of main with an empty build folder,
started at 6a13a7b (2026-12-26 12:18 UTC). It carries the two fixes made after ``v1.0``: the
partitions' clock buffers kept apart on the ground rails (``post_cts.tcl``) and the top's far clock
loads fed from earlier tree buffers (``lti_top_post_cts.tcl``). The clone was advanced three times,
each time before the step that reads the change, and no partition stage input changed after the
start:

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Commit
     - Change read by the build
   * - 13:38
     - 8e1b14e
     - the top's tree stage (read by the top's tree, which started at 16:23)
   * - 13:42
     - 9c57acf
     - sign-off stamps, and the partitions' runs beside the top's build (make targets only)
   * - 16:48
     - 31a7d06
     - the partitions' ir rows removed from ``signoff/pending``, before their release runs

The ``make signoff`` process kept the recipe that it read at the start, so the partitions'
sign-off runs were started by hand through the same make targets (``make signoff-lane``,
``signoff-index``, ``release-lane``, ``release-index``), one or two at a time as memory allowed,
beside the top's build.

Wall times
----------

From ``build/flow/wall_times.txt`` of the build. Each partition's first step runs synthesis,
floorplan, placement and the tree.

.. list-table::
   :header-rows: 1

   * - Step
     - Lane
     - Index
     - Top
   * - synthesis to tree
     - 12:18 to 12:38 (20 min)
     - 12:18 to 12:39 (21 min)
     - 16:23 to 16:41 (18 min)
   * - detailed route
     - 12:38 to 13:58 (80 min)
     - 13:58 to 15:16 (78 min; waited for the lane's from 12:39)
     - global route 16:41 to 16:50; detailed route from 16:50
   * - final report
     - 13:58 to 14:03
     - 15:16 to 15:22
     -
   * - closure
     - 14:03 to 15:52 (its route waited for the index's)
     - 15:22 to 16:20
     -
   * - views and hand-off
     - 15:52 to 15:55
     - 16:20 to 16:23
     -

Partitions' tree stage
----------------------

.. code-block:: text

   [INFO FLW-0260] 13 clock buffers moved off a ground rail shared with another within 3 um, 0 such pairs left   (lane)
   [INFO FLW-0260] 23 clock buffers moved off a ground rail shared with another within 3 um, 0 such pairs left   (index)

The lane's detailed route ended with 0 violations. The closures' repair (``close_repair.log``):
lane setup -19.0 to +10.0 ps by 47 resized cells, hold +5.5 ps; index setup -6.4 to +30.1 ps, hold
-1.4 to +5.0 ps with delay cells at 72 endpoints.

Partitions' record runs
-----------------------

``signoff run signoff/lti_X.toml -j 4 --record --out build/signoff/lti_X.full`` (signoff 1.6d),
started at 16:07 (lane) and 16:24 (index), with the ``ir`` rows still in ``signoff/pending``.

.. code-block:: text

   SIGNOFF FAIL lti_lane (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL lti_index (not signed off): 26 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Lane
     - Index
   * - ir drop/VDD
     - 0.221% (1.54 mV at lti_macro_clkbuf_6), pass
     - 0.491% (3.44 mV at bank 7's Bloom macro), pass
   * - ir drop/VSS
     - 0.262% (1.84 mV at lti_macro_clkbuf_2), pass; release build 0.527%
     - 0.494% (3.46 mV at bank 7's Bloom macro), pass; release build 0.527%
   * - ir pending/*
     - fail: nothing fails under the row ``lti_lane:ir``
     - fail: nothing fails under the row ``lti_index:ir``
   * - clocks
     - pass (port-register skew 10.7 ps)
     - fail: port_skew/func/FF/core_clk 48.4 ps against 47.15, 5 of 831 port registers over (release build 35.2 ps)
   * - setup, hold (ps)
     - +21.1, +5.5
     - +23.8, +4.8

So the IR fix holds in sign-off at both partitions, and the ``ir`` rows were removed before the
release runs. The index's thin margin stays: with the clock buffers apart, its Bloom macros set
both rails' drop at 0.49%.

The index's port-register skew at FF is a new miss of this build. Against the release build's run
(``sink`` rows of ``timing/func/FF/sta.tsv`` in both), ``ins_data_q[10]`` arrives 14.0 ps later
(228.2 against 214.2 ps), bank 0's registers up to 14.8 ps later, and the mean of all registers
0.4 ps later. The register's clock path (``clkbuf_leaf_35``, ``clkbuf_6_22__f``,
``clkbuf_5_11_0``, ``clkbuf_3_2_1``, ``clkbuf_3_2_0`` and up) stands where it stood in the release
build; near it the step moved ``clkbuf_leaf_109`` one row up and ``clkbuf_6_21__f`` one row down.
In a scratch OpenSTA session on each closed index at FF with its extraction
(``report_checks -path_delay min -format full_clock_expanded`` to ``ins_data_q[10]``), every
stage of that path matches within 1.4 ps except one: from ``clkbuf_6_22__f_core_clk/Y`` to
``clkbuf_leaf_35_core_clk/Y`` it takes 85.9 ps against 69.6 ps. That leaf stands about 46 um from
its driver at (86.9, 44.5) um, on the net beside the buffers that the step moved, so the cause lies
in that net's wire; it was not traced further in this session.

The lane's release run
----------------------

``signoff run signoff/lti_lane.toml -j 4 --release --out build/signoff/lti_lane.release``
(through ``make release-lane``, 17:05 to 17:42, at 31a7d06 with the ``ir`` rows gone):

.. code-block:: text

   SIGNOFF PASS lti_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It compared its figures with the record run's rows of ``runs/signoff.csv`` in the build's clone.
The index's release run started at 17:42, with the new row for its port-register skew.

The top
-------

The top's tree stage (``4_1_cts.log``):

.. code-block:: text

   [INFO FLW-0239] 13 far clock load groups fed from earlier tree buffers through 37 buffers, 9 buffers left without loads removed
   [INFO FLW-0236] top tree: 8 delay buffers ahead of its root (aim 163.0 ps), its registers from 427.8 to 580.4 ps
   [INFO FLW-0238] top leaves: 392 delay buffers, its registers from 539.7 to 580.4 ps

Its global-route stage ended with setup +6.8 ps and hold +14.8 ps (416 hold buffers). Read at
global route as in :doc:`top_clock_tree_1`, its port registers lie within -25.0 and +35.7 ps of
their mean at SS, none beyond 47.15, and its registers from 546.8 to 609.0 ps. The latest are on
two north-strip leaves fed through a chain whose steps run 160 um between its buffers, since the
chain's points were moved out of the partitions they fell on. Its detailed route and final report
ran from 16:50 to 17:33, and its closure from 17:33; the top has not been signed off in this build.

Read the same way on the routed top before its closure (``base/6_final.odb`` with its
``6_final.spef``, slow Liberty, the mission SDC with its derates), its port registers lie within
-14.5 and +23.0 ps of their mean of 531.5 ps at SS, and all its registers from 506.3 to 576.3 ps.
The release build's closed top read -27.0 / +89.7 ps and 485.3 to 604.2 ps there, and the last
figure equals the flat clock script's insertion at SS. The closure adds no clock cells to
``core_clk`` (it gave five groups of ``reg_clk`` pins a clock buffer each). TT and FF were not read
there; sign-off's reading of the closed top is below.

The second session of this build (from 18:15)
---------------------------------------------

``make signoff`` was started again at fc22a85 with the recipe of 9c57acf. The top's closure ran
from 18:20 to 18:50 (``close_repair.log``: setup -18.3 ps before the repair; five ``reg_clk``
groups given a clock buffer; hold delay cells at 55 endpoints), and its views and hand-off were
written at 18:51. The lane's record run ran again (18:19 to 18:51) with the ``ir`` rows gone:

.. code-block:: text

   SIGNOFF PASS lti_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's record run on that closed top (18:54 to 19:08, through ``make signoff-top``) was read for
the top's own checks, since the index's closure was being rebuilt under it (its ``power``, ``ir``
and ``lvs`` stopped on the index's missing GDS):

.. code-block:: text

   SIGNOFF FAIL lti_top (not signed off): 23 passed; failed: power, ir, lvs, clocks; open: levels; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

Its ``clocks`` failed only on the pending row for the top's port-register skew, which nothing
failed under: the port registers of ``core_clk`` lie within 18.9, 16.6 and 22.8 ps of their mean
at SS, TT and FF (47.15 allowed; the release build read 80.6, 94.0 and 104.0), so the feed step of
the top's tree holds after routing and closure. Setup at SS was +20.3 ps; ``slack``,
``electrical``, ``sdc`` and ``constrained`` passed. The row was removed (16414a8).

The index's port-register skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause. In a scratch OpenSTA session on the closed index at FF with its extraction
(``report_checks -fields {slew cap}``), ``clkbuf_6_22__f_core_clk`` drives 11 leaf buffers with
50 fF from (86.9, 44.5) um, while the leaves stand at x 25 to 50 um, 38 to 62 um away; the input of
``clkbuf_leaf_35`` read 184.7 ps of slew and 61.1 ps of wire delay (the release build, with the same
placement, 139.3 ps and 45.9 ps, so the difference lies in that net's detailed route). A survey of
the index's tree nets (driver to the centroid of its loads) put this net second, at 57.0 um, behind
``clknet_6_21__leaf_core_clk`` at 64.9 um (9 leaves); the next were single-load trunk nets up to
48.0 um and ``clknet_6_20__leaf`` at 43.5 um.

Attempts, judged in a scratch session at global route on the base's ``5_1_grt.odb`` (FF, the
mission and rebudget SDC, the 831 port registers that sign-off counts), each net given one buffer at
its leaves' centroid:

.. list-table::
   :header-rows: 1

   * - Nets split
     - Port registers about their mean (ps)
     - Beyond 47.15
     - Latest register (ps)
   * - none
     - -21.0 / +58.2
     - 19
     - 267.2
   * - 6_22 (BUFx6f or BUFx12f)
     - -20.3 / +48.4
     - 5
     - 255.6
   * - 6_22 and 6_21
     - -20.1 / +27.0
     - 0
     - 234.0
   * - 6_22, 6_21, 6_20, 6_23 and 6_5
     - -20.5 / +35.0
     - 0
     - 243.9

The two-net split went into the index's closure options (abd3f7d: ``LTI_CLOSE_SPLIT`` names the two
nets, and the closure's split puts one ``BUFx6f`` at each group's centroid). Only the index's
closure key changed. Its closure ran again from 18:50 to 19:43 at f6df764, its route waiting on
the route lock while the top's record run read the old top: ``FLW-0248 2 cells added``; setup -6.4
to +30.1 ps; hold -5.9 ps after the split, +4.6 ps with delay cells at 128 endpoints; 142 cells grew
or were added and 166 nets lost their wires; the incremental detailed route took 23.7 minutes
(36.0 GB) and ended with 0 violations. The views were written at 19:47, and ``make signoff`` was
started again at 16414a8, so the top was rebuilt from synthesis on the new views.

The index's record run of the redone closure (``make signoff-index``, 19:53 to 20:28, at d718032,
with the index's port-skew row and the top's levels row gone from ``signoff/pending``; a first
start at 19:50 with the old rows was stopped):

.. code-block:: text

   SIGNOFF PASS lti_index: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Before the split (16:24 run)
     - After the split
   * - port_skew/func/SS/core_clk
     - 45.3 ps
     - 42.1 ps (``ins_data_q[10]`` at 330.9 ps, mean 288.8)
   * - port_skew/func/TT/core_clk
     - 46.5 ps
     - 31.7 ps
   * - port_skew/func/FF/core_clk
     - 48.4 ps, fail
     - 25.8 ps
   * - ir drop VSS / VDD
     - 0.494% / 0.491%
     - 0.494% / 0.491%
   * - setup at SS, hold at FF
     - +23.8, +4.8 ps
     - +23.9, +4.8 ps

The lane's release run was not run again: its stamp (command, tool, settings, the lane's pending
and record rows, inputs) matched the run of 17:05, and it returned that run's status
(``SIGNOFF PASS lti_lane: 29 passed``).

The top's global route on the new views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's tree stage ran again on the index's new views (19:50 to 20:06), and its global-route
stage stopped at 20:11 on the project's guide step:

.. code-block:: text

   [WARNING FLW-0141] csr_addr[2]: guide along the index on M4 at 0 83220 2850 83790
   [ERROR FLW-0143] 1 guide segments run along the index, where no layer is free

The pin ``csr_addr[2]`` stands at (0.04, 83.39) um on the west edge and its input buffer at
(2.32, 85.59) um, both in the 2.7 um between the die's edge and the index (x from 2.736 um). The
guide's last gcell reached 0.11 um into the index's outline. The step now leaves a horizontal
segment that reaches into the index by one gcell at most (04881fd, ``FLW-0144``), and the stage ran
again from 20:19 to 20:28: 19 segments of 14 nets moved to M7, setup +5.6 ps, hold +14.7 ps.

The index's release run (``make release-index``, 20:28 to 21:03, at 04881fd):

.. code-block:: text

   SIGNOFF PASS lti_index: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So both partitions of this build are signed off: the lane's release run (17:05, stamp-matched at
20:28) and the index's.

The top's detailed route and final report ran from 20:24 to 20:56 with 0 router violations, and its
closure from 20:56 (``close_repair.log``: setup -56.1 ps on the routed extraction before the repair,
+17.3 ps after it, 11 cells added, 133 resized; hold +2.9 ps, +10.0 ps with delay cells at 14
endpoints).

The top on the new views
~~~~~~~~~~~~~~~~~~~~~~~~

The top's closure ran from 20:56 to 21:26 and its views and hand-off were written at 21:27 (a
driver script, ``make top-build`` and then the steps below, since the ``make signoff`` process had
been stopped to start the index's record run again). Its record run (``make signoff-top``, now at
``-j 12``, 21:27 to 21:57) and release run (``make release-top``, 21:57 to 22:52) went after both
partitions' release runs, beside the project's own scripts:

.. code-block:: text

   SIGNOFF PARTIAL lti_top (not signed off): 28 passed; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc
   SIGNOFF PASS lti_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: The top's release run
   :header-rows: 1

   * - Item
     - Figure
   * - setup at SS (mission), hold at FF
     - +20.7 ps, +9.1 ps
   * - setup at SS in shift mode
     - +71.6 ps
   * - port-register skew, ``core_clk``, SS / TT / FF
     - 12.8 / 13.1 / 13.9 ps (47.15 allowed)
   * - clock slew at TT
     - 35.3 ps (60 allowed)
   * - ir drop VDD / VSS
     - 1.37% / 1.52% (2% allowed), at ``lti_clock_feed_5`` and ``lti_clock_feed_11``
   * - drc
     - 258 rules on 385 of the die's 1,925 windows, 3,299 s at ``-j 12``; 251,445 markers in 19 rules
       that stock blocks break too, not judged
   * - lvs
     - 0 shorts, 0 of 37,148 nets open, the partitions traced to their pins
   * - levels
     - both partitions' runs read as passed
   * - record
     - 30 of 30 items within 2% of the record run's rows

So every level of this build is signed off: ``SIGNOFF PASS`` at ``lti_lane`` (29 passed),
``lti_index`` (29 passed) and ``lti_top`` (30 passed).

The project's own scripts
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-own`` on the build (``FLAT_JOBS=1``, beside the top's runs, from 21:27), and
``make flat-clocks`` once more by hand into ``build/flat_clocks_early`` (23:08) so that its figures
were read before the driver's own run of it:

- ``make check-floorplan FLOORPLAN_LEVELS="lane index top" FLOORPLAN_STAGE=6_final``: clean at every
  level; lane 127.4 x 203.8 um core at 0.555 utilization, SLVT 11.0%; index 538.9 x 75.6 um at
  0.524, SLVT 6.8%; top 545.40 x 340.20 um (1.60:1), SLVT 21.2%. The bad-settings case failed as it
  must.
- ``make scan-shift`` at each level: every chain shifts (lane 11,741 scan flops, index 15,085, the
  top with its partitions 67,597 in 22 chains and 11,196 shift cycles), and each cut chain failed as
  it must.
- ``make xcheck``: ``XCHECK PASS``.
- ``make flat-clocks`` (SS / TT / FF): insertion from the top's port at most 576.0 / 448.5 / 380.1 ps
  (``u_lane2``; 590 allowed), the top's own registers 550.7 ps at SS; inside the partitions at most
  249.6 ps (lanes) and 340.8 ps (index) at SS (350 allowed); skew across the hierarchy 82.4 / 64.6 /
  59.8 ps (100 allowed). The release build read 604.2 ps and 119.0 ps at SS.
- ``make flat-timing``: both modes at SS, TT and FF, every boundary and every level's inside
  positive: the least figure is +14.3 ps at SS (hold inside the top; setup +20.7 ps inside the top,
  +31.9 ps across a boundary, ``u_lane3`` to the top), +12.1 ps at TT (hold inside the index) and
  +3.9 ps at FF (hold from the top to ``u_lane2``), in both modes; shift-mode setup +71.6 ps at SS.
  The shift session at FF was read from a run of the same target into ``build/flat_early``
  (23:22 to 23:37), since the driver's own one was still running.

Wall times after 18:15
~~~~~~~~~~~~~~~~~~~~~~

From ``build/flow/wall_times.txt``: the top's closure on the old views 18:20 to 18:50; the index's
closure again 18:50 to 19:43 and its views 19:43 to 19:47; the top's tree 19:50 to 20:06, its
global route 20:06 to 20:11 (stopped) and 20:19 to 20:24, detailed route and final report 20:24 to
20:56, closure 20:56 to 21:26, views and hand-off to 21:27; the index's record run 19:53 to 20:28
and release run 20:28 to 21:03; the top's record run 21:27 to 21:57 and release run 21:57 to
22:52. From the index's closure to the top's release verdict took 4 hours 3 minutes.
