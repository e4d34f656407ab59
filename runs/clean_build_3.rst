Third clean build (in progress)
===============================

A clean clone of ``65beddf`` (the parser fix, :doc:`parser_extension_hang`) with an empty build
folder, built by one ``make signoff`` started at 01:52 UTC. An earlier start from ``db027a0`` was
stopped at 01:42, during the partitions' routes, when the parser's hang was found, and its folder
was emptied. The clone is not advanced while the build runs. This record gives the build as it
stood when it was written; the build resumes from its stamps after a stop.

Wall times from ``build/flow/wall_times.txt``:

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
     - Minutes
   * - lane-cts
     - 01:52
     - 02:12
     - 20
   * - index-cts
     - 01:52
     - 02:16
     - 24
   * - lane-route
     - 02:12
     - 03:56
     - 104
   * - lane-final
     - 03:56
     - 04:03
     - 7
   * - index-route (waits for the lane's route)
     - 02:16
     - 05:26
     - 190
   * - lane-close
     - 04:03
     - running
     -
   * - index-final
     - 05:26
     - running
     -

Both partitions' detailed routes end with no violation (``[INFO DRT-0199] Number of violations =
0.`` in each ``5_2_route.log``). The lane's closure reads the routed base at -39.5 ps of setup
slack (TNS -275.4 ns) and +4.0 ps of hold at the flow's corners, against -19.0 ps and +5.5 ps on
the second clean build, and its repair on global routes reaches +10.2 ps (second build: +10.0)
before its incremental route (``close_repair.log``). Nothing of the top has run, and no sign-off
run of this build has run yet.

The index is built from the same RTL and settings as in the second clean build. Its
``3_3_place_gp.odb`` and ``4_1_cts.odb`` are byte for byte those of that build; its
``5_2_route.odb`` is not.
