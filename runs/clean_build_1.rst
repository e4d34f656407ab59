Clean build (release 1.0)
=========================

``make signoff`` was started on a clean clone of commit ``bfdccbb`` with an empty build folder, the
first build of the partitions to the port budgets from flat timing. The lane and the index build side
by side, and their route stages and closure routes take turns on one lock, since each detailed route
takes 31 to 36 GB of the machine's 47. Each step's start and end go to ``build/flow/wall_times.txt``.

The clone was advanced five times while the build ran, each time before the step that reads the
change. No input of a finished stage changed, and the stamps of the finished stages stayed equal
(``flow_stamp.py show``).

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Commit
     - Change
   * - 00:55
     - ``bfdccbb``
     - start, empty build folder
   * - 01:30
     - ``4043de1``
     - the index's closure options name no net or pin of the first layout
   * - 02:07
     - ``90f5dda``
     - the top's global route stage keeps its results through the route stage's check
   * - 02:44
     - ``ee63e07``
     - the lane's closure puts delay cells at hold endpoints instead of the resizer's hold repair
   * - 04:45
     - ``1b3be07``
     - records only; ``make signoff`` started again once both partitions were closed
   * - 04:52
     - ``e2b4ec3``
     - an unchanged final stage is touched in the order of the platform's targets
   * - 06:23
     - ``d878183``
     - records only; ``make signoff`` started again for the top's closure
   * - 06:38
     - ``4fcbf64``
     - the rebudget check, and a record run and a release run at each level in ``make signoff``'s
       sub-targets
   * - 07:45
     - ``358f613``
     - ``signoff/pending``: the record row removed, which the partitions' record runs found empty
   * - 08:29
     - ``4ec76fb``
     - the build record's step times, and the pending row of the top's port skew

Lane closure stop
-----------------

The rebuilt lane's closure stopped two minutes in::

    [INFO RSZ-0046] Found 1 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -1.331 |  -1.331 | u_dsc_buffer.entry[7][11]$_DFFE_PP_/SI
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [ERROR FLW-0242] the repair added hold18771, which the final database cannot take

The closure repairs on the routed database and then makes the same edits on the final database from
a list, which knows sized cells, split nets and delay cells but not the resizer's own buffers. The
resizer's hold repair inserts buffers even when told to skip buffering. The first lane had no hold
miss at this point, so the path was never taken. The lane now does what the index and the top do:
each endpoint under 5 ps of hold at the fast corner gets delay cells (one BUFx2 for every 10 ps of
shortfall, unless its setup slack would fall under the closure's margin). Five picoseconds is the
amount by which hold inside a partition reads worse in flat timing than alone::

    [INFO FLW-0250] u_dsc_buffer.entry[7][11]$_DFFE_PP_/SI: hold -1.3 ps, 1 delay cells
    [INFO FLW-0250] u_tokenizer.skid_data[1][57]$_DFFE_PP_/SI: hold 5.0 ps, 1 delay cells
    [INFO FLW-0251] 2 hold endpoints took delay cells, 0 had no setup room
    worst slack max 10.0
    worst slack min 5.2

The lane's closure was run again by hand (``make lane-close`` with the route lock, then its views and
hand-off), beside the build's index chain.

Stages so far
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - Lane
     - Index
   * - synthesis to clock tree
     - 17 min
     - 18 min
   * - placement and tree slack at SS, placement parasitics
     - -59.6 and -9.0 ps
     - -4.1 and -19.9 ps
   * - global route (overflow)
     - 7 min (0)
     - 12 min (0)
   * - setup slack after the global route's repair
     - +0.35 ps
     - not read
   * - detailed route (violations, peak memory)
     - 67 min (0, 32.2 GB), from 01:25
     - 56 min (0, 36.1 GB), after the lane's, from 02:39
   * - closure repair at the flow's extraction, setup and hold before and after
     - +10.0 ps after, hold -1.3 to +5.2 ps, 2 delay cells
     - -9.2 to +30.3 ps, hold -0.1 to +4.8 ps, 30 delay cells (17 of them at macro write data pins),
       93 cells resized
   * - closure route
     - 21 min, clean at the first attempt
     - stopped on DRT-1231 (``g_bank[7].u_bank.pend_word_q[50]/SE``), routed again without that net's
       wires, clean
   * - closed
     - 04:07, views 04:10
     - 04:41, views 04:44

With the routes taking turns, the two partitions were closed 3 h 49 min after the start, of which the
lane's closure route waited 68 minutes for the index's route.

The restart at 04:45 found every partition stage unchanged, but redid both partitions' final report
and GDS merge, because the stamp check touched the final results in alphabetical order and not the
report's log. The check now touches them in the order of the platform's targets.

The views of both partitions were written again at 04:53 and the top's stages began. The top was
synthesized, placed and given its tree by 05:12, and its global route stage took 9 minutes::

    [INFO FLW-0142] guides over the index: 13 segments of 13 nets moved to M7
    worst slack max 1.4
    worst slack min 14.3
    Total          8388573        722404            8.61%             0 /  2 / 1755

Its overflow is that of the 13 nets across the index, as expected, and its results carry their
own stamp. The top's detailed route began at 05:22.

First sign-off findings
-----------------------

The early whole runs of both partitions fail one check, static IR drop on VSS, by about 5%. The
lane's run ended ``SIGNOFF FAIL lti_lane (not signed off): 26 passed; failed: ir; open: record``, so
its setup and hold with the budgets from flat timing, DRC and LVS pass. The index's run ended the
same way (``26 passed; failed: ir; open: record``)::

    FAIL  ir           1 of 2 items passed, 1553 s
            fail drop/VSS: 0.52357 % (at most 0.5), 3.67 mV at lti_macro_clkbuf_2 (116.856, 202.5)
    FAIL  ir           1 of 2 items passed, 1208 s
            fail drop/VSS: 0.52686 % (at most 0.5), 3.69 mV at clkbuf_6_22__f_core_clk (87.372, 44.82)

.. list-table::
   :header-rows: 1

   * - Level
     - Earlier closure
     - Clean build
     - Worst point now
   * - lane
     - 0.37% (2.62 mV), the same macro clock buffers
     - 0.52% (3.67 mV)
     - ``lti_macro_clkbuf_2`` and ``_3`` in the top rows beside the east macro column
   * - index
     - 0.49% (3.46 mV), at the Bloom macros
     - 0.53% (3.69 mV)
     - two stacked clock buffers at x 87.4 um (``clkbuf_6_22__f`` and ``clkbuf_6_21__f``)

Total power and the average drop are unchanged (63.4 mW and 0.09 mV at the lane), so the miss is
local. At the lane, the closure's rail step carried 70 VSS rails on to a strap beyond their end and
left 56 (80 and 46 before), because routes blocked the stack on more straps. The rows beside the
east macro column, where the macro clock buffers stand, are the first suspects. At the index, the
tree builder put its largest buffers on one column. Neither cause has been confirmed. The top, the
sign-off runs and the project's own scripts were still to come when this record was written. Early
whole sign-off runs of the two partitions (``build/signoff/lti_lane.c1`` and ``lti_index.c1``) were
started beside the top's flow for a first look. They are not the build's own runs, and they ran in a
folder where sign-off found no lock to compare. The build's record (``make build-record``) is written when the build ends.

Top closure and views
---------------------

The top's closure took 33 minutes (06:28 to 07:01). Before it, on the routed top with the flow's
extraction, setup was -24.5 ps (TNS -218.6 ps) and hold -20.4 ps; its repair sized 17 cells, gave
232 hold endpoints a delay cell and split one net, and its incremental route ended with no
violation::

    worst slack max -24.5
    tns max -218.6
    worst slack min -20.4
    [INFO FLW-0251] 232 hold endpoints took delay cells, 0 had no setup room
    [INFO DRT-0199]   Number of violations = 0.

The top's views and hand-off were written at 07:03, and ``make handoff`` gathered 33 files of the
three levels with their sha256 sums (``HANDOFF 33 files in build/handoff from 4fcbf64``).

Sign-off phase
--------------

``make signoff``'s own recipe was the one that it had read at ``d878183``: the partitions' runs side
by side, then the top's beside the project's own scripts, then the build record. The sub-targets
that it called were those of ``4fcbf64``, which record at each level and leave the top's drc to its
release run. The release runs were started by hand when the top's record run ended.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Verdict
   * - ``lti_lane.full``, ``--record``
     - 07:03 to 07:38
     - FAIL: 27 passed; failed: record (the empty pending row); open: ir
   * - ``lti_index.full``, ``--record``
     - 07:03 to 07:41
     - FAIL: 27 passed; failed: record (the same); open: ir
   * - ``lti_top.record``, ``--record``, drc left out
     - 07:41 to 08:12
     - FAIL: 26 passed; failed: clocks, record (the same); open: levels; not run: drc
   * - ``lti_lane.release``, ``--release``
     - 08:12 to 08:58
     - FAIL: 28 passed; failed: ir
   * - ``lti_index.release``, ``--release``
     - 08:12 to 09:01
     - FAIL: 28 passed; failed: ir
   * - ``lti_top.release``, ``--release``
     - 09:01 to 11:04
     - FAIL: 28 passed; failed: clocks, levels

The record runs wrote ``runs/signoff.csv`` (27 figures a partition, 28 at the top), and the release
runs compared with it: ``record`` passed at every level (30 of 30 items at the top). The top's drc
ran on 385 of its 1,925 windows in 7,391 s and passed.

The machine ran out of memory twice in this phase. The top's first release run, beside the two
partitions' release runs, the own scripts and a flat budget session, was killed at 08:25 (13.5 GB).
Started again at 08:29, it was killed at 08:34 with Icarus (the own scripts' four-state simulation)
and ``make signoff``'s own shells, which had been given a higher OOM score so that they would go
first. The rest of the phase then ran by hand, one heavy run at a time: the top's release run alone
from 09:01, and beside it ``make xcheck``, ``make -j 1 flat-timing``, ``make -j 1 flat-clocks`` and the
lane's flat budget session, then ``make build-record``. ``make signoff`` now orders its runs this way.

The floorplan check (clean at every level; SLVT 11.0%, 6.8% and 21.5%) and the scan shift of
every chain (all 22 on the closed top with the closed partitions, and each partition's four alone,
each failing as it must on a cut chain) had run inside ``make signoff`` before it was killed.

Findings
--------

* Both partitions' release runs fail only ``ir``, on VSS: lane 0.52% (3.67 mV), index 0.53%
  (3.69 mV), against 0.5%. The cause is two clock buffers on one ground rail at its end beside a
  macro (:doc:`ir_drop_1`).
* The top's record run fails ``clocks`` on port-register skew: 80.6 ps at SS, 94.0 ps at TT and
  104.0 ps at FF, against 47.15 ps, with 26 of its 525 port registers over. Every register of the
  top that arrives over 528 ps at SS (170 of them, among them all 26) hangs on one of six leaves,
  ``clkbuf_leaf_23`` to ``_28``, which one repeater (``wire9868``) feeds from the crossbar band,
  about 340 um away. The top's leaves are balanced with delay buffers at placement parasitics
  (``FLW-0238``: 975 buffers, registers 543.7 to 610.0 ps); that branch arrives later once routed.
* Setup and hold pass at every level and corner in both modes: setup at SS +20.7, +25.3 and
  +15.9 ps (lane, index, top), hold at FF +5.1, +5.2 and +4.5 ps.
