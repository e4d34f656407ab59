Fifth clean build (in progress)
===============================

The fourth clean build (:doc:`clean_build_4`) was lost with its machine before any closure had
ended, so the build was started again on an empty build folder by one ``make signoff`` at
``b838978`` at 15:16 UTC. That commit differs from the fourth build's ``38c04ae`` only in
``make signoff`` itself: the partitions' route stages, closure routes and drive-ECO routes run on
12 threads instead of 8. The route lock lets one detailed route run at a time, so 7 of the 15 cores
stood idle through each route of the fourth build. The checkout is not advanced while the build
runs. This record gives the build as it stood when it was written (20:45 UTC).

Wall times from ``build/flow/wall_times.txt``:

.. list-table::
   :header-rows: 1

   * - Step
     - Lane
     - Index
   * - synthesis to the clock tree
     - 15:16 to 15:37 (21 min)
     - 15:16 to 15:39 (23 min)
   * - route stage (global route, its repair, detailed route)
     - 15:37 to 16:50 (73 min)
     - 15:39 to 18:04 (waited for the lane's until 16:50, then 74 min)
   * - final report
     - 16:50 to 16:56
     - 18:04 to 18:11
   * - closure
     - 16:56 to 18:58 (its route waited for the index's)
     - 18:11 to 19:35 (its route waited for the lane's)
   * - threshold ECO
     - 18:58 to 19:08
     - 19:35 to 19:45
   * - drive ECO
     - 19:08 to 19:40
     - 19:45 to 19:48 (no net to mend)
   * - views and hand-off
     - 19:40 to 19:44
     - 19:48 to 19:52

CI's run on a clean clone of ``b838978`` (22 of 22 steps passed in 25 minutes) went beside the
synthesis steps.

Routes
------

.. list-table::
   :header-rows: 1

   * - Route
     - Lane
     - Index
   * - base, violations after each pass
     - 46,203, 11,464, 9,862, 681, 124, 53, 49, 49, 0
     - 44,627, 8,035, 6,896, 336, 34, 13, 13, 0
   * - base, detailed route time and peak memory
     - 57 min, 32.6 GB
     - 46 min, 35.8 GB
   * - closure, first attempt
     - stopped on DRT-1231 after 11.6 min (``SE`` of ``u_dsc_buffer.entry_inverted[1549]`` and
       ``[887]``); the two nets and all 327 scan enable nets freed
     - stopped on DRT-1231; the failing net and all 382 scan enable nets freed
   * - closure, second attempt
     - 12,569, 1,540, 844, 36, 2, 2, 0 in 27 min, 32.8 GB
     - 10,680, 1,158, 501, 22, 2, 2, 0 in 30 min, 35.5 GB
   * - drive ECO
     - 0 violations in 17 min, 32.6 GB
     - not run (nothing to mend)

Both base routes repeat the fourth build's passes violation for violation (8 threads there), so
the thread count does not change the routes' result here. The lane's detailed route took 57
minutes against 2 h 40 min in the fourth build and the index's 46 against 2 h 29. The machine
changed as well as the thread count, so the two causes were not separated.

Closures and ECOs
-----------------

Figures from the flow's own timing at its corners (``close_repair.log``, ``eco_vt.log``,
``eco_drive.log``), not from sign-off:

.. code-block:: text

   lane   closure repair   extraction -45.5 ps at SS, hold +1.2 ps at FF; 15 cells added (the
                           five named nets and the slew splits); setup +10.1 ps; 2 endpoints with
                           delay cells, hold +2.7 ps; 305 cells resized, 353 pins moved
          threshold ECO    setup +20.1 ps, hold +5.4 ps on the closed layout's extraction; 28
                           clock pins over 59 ps on 3 nets (worst 65.45 ps), 3 drivers to SLVT,
                           then 1 pin at 59.26 ps
          drive ECO        net12461 (64 loads, 349.5 ps) split in 3 groups, 3 cells added or
                           resized, 1 net rerouted
   index  closure repair   extraction -33.3 ps at SS, hold +2.0 ps at FF; four leaf clock nets
                           split by reach (64.1, 50.0, 54.7 and 53.2 um), net19830 (93 loads)
                           split; setup +30.1 ps, hold -20.8 ps after the clock splits, 185
                           endpoints with delay cells, then setup +21.7 ps and hold -3.9 ps on
                           global routes; 112 cells resized, 331 pins moved
          threshold ECO    setup +21.7 ps, hold +2.8 ps on the closed layout's extraction; 204
                           clock pins over 59 ps on 29 nets (worst 162.2 ps), 28 drivers to a
                           faster threshold, 1 left (clkbuf_1_0_0, no faster twin that keeps
                           timing), then 154 pins over 59 ps
          drive ECO        no signal net over 320 ps

The lane's closure and threshold ECO read the figures of the lane's earlier closure of the same
RTL (:doc:`partition_signoff_1`), and the drive ECO split the one net that the lane's last record
run failed in ``electrical`` (349.5 ps against 0.32 ns). This is the first drive ECO whose route
has run. The index's closure split four leaf clock nets by the 50 um reach, two more than on the
second clean build's tree, one of them at exactly 50.0 um. The threshold ECO still counts the
inputs of tree buffers among a clock net's loads, so it swaps more drivers than sign-off's clock
slew check would ask for (README, Open items).

.. image:: lti_lane_close_5.png

.. image:: lti_index_close_5.png

The closed lane and index (``6_final.odb`` of each level's closure variant, drawn by
``flow/scripts/layout_image.tcl`` with ``LTI_ODB`` set to it, 600 and 1,200 pixels wide): the
lane's four history macros in its north corners, the index's 16 macros along its length.

The lane's record run
---------------------

``make signoff-lane`` (``signoff run signoff/lti_lane.toml -j 4 --record --out
build/signoff/lti_lane.full``, signoff 1.6d) ran from 19:52 to 20:28, beside the top's tree and
global route:

.. code-block:: text

   SIGNOFF OPEN lti_lane (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Earlier closure (:doc:`partition_signoff_1`)
     - This build
   * - electrical, worst slew at SS / TT / FF
     - fail, 28 to 34 pins over 0.32 ns (0.341 ns)
     - pass, 0.3059 / 0.2923 / 0.2952 ns
   * - setup at SS, hold at FF (mission)
     - -
     - +20.3 ps, +5.4 ps
   * - clock skew, port-register skew, clock slew
     - -
     - 31.9 ps, 13.2 ps, 23.4 ps
   * - ir drop
     - -
     - 0.454% (3.18 mV)
   * - size
     - open
     - open, 78,001 logic cells (the row in ``signoff/pending``)

So the lane of the present RTL passes every check that its layout decides, and is held open only
by its synthesized cell count, the listed miss. The run wrote the lane's rows of
``runs/signoff.csv``, which the lane's release run compares with. The file is not committed from
this run, since the run did not pass.

Not run yet
-----------

When this record was written (20:45 UTC), the index's record run (from 20:28) and the top's
detailed route (from 20:20) were running, and no release run and no flat timing of this build had
ended.
