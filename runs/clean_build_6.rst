Sixth clean build (lost)
========================

The machine was replaced before this build ended, and its build folder went with it: the
partitions' closures were running and nothing of the top had run. What follows gives the build
as it stood when it was last written (04:45 UTC).

The fifth clean build (:doc:`clean_build_5`) was lost with its machine after both partitions had
closed and the lane's record run had ended, so the build was started again on an empty build folder
on a new machine, by one ``make signoff`` at ``39e05ac`` at 22:32 UTC on 2026-12-30. That commit's
RTL and flow are those of the fifth build's ``b838978``; the commits between them change records
and documents only. The checkout's RTL, constraints and flow scripts and settings were not changed
while the build ran.

Wall times from ``build/flow/wall_times.txt``:

.. list-table::
   :header-rows: 1

   * - Step
     - Lane
     - Index
   * - synthesis to the clock tree
     - 22:32 to 23:03 (31 min)
     - 22:32 to 23:05 (33 min)
   * - route stage (global route, its repair, detailed route)
     - 23:03 to 01:53 (2 h 50 min; global route 17 min, detailed route 2 h 33 min)
     - 23:05 to 04:25 (waited for the lane's until 01:53; global route 49 min, detailed route
       1 h 42 min)
   * - final report
     - 01:53 to 02:08
     - 04:25 to 04:35
   * - closure
     - from 02:08; its repair ended, its route waited for the index's detailed route and was
       running at 04:45
     - from 04:35; its repair running at 04:45

The fifth build on another machine took 21 and 23 minutes to the tree, and 57 minutes for the
lane's detailed route.

Routes
------

The lane's detailed route repeats the fifth build's passes violation for violation (46,203,
11,464, 9,862, 681, 124, 53, 49, 49, 0) at 12 threads, in 2 h 33 min with a peak of 32.7 GB (751%
CPU), against 57 minutes and 32.6 GB there. The machine is another, and up to 24 generator and
bench processes ran beside it at nice 10 (below), so the two causes of the longer time were not
separated.

The lane's closure repair (``close_repair.log``) gave the fifth build's figures again: 15 cells
added, 2 hold endpoints with delay cells, 305 cells resized and 353 pins moved, 42 cells grown or
added and 91 nets freed for the incremental route.

The index's detailed route repeats the fifth build's passes as well (44,627, 8,035, 6,896, 336,
34, 13, 13, 0), in 1 h 42 min with a peak of 35.9 GB (989% CPU), against 46 minutes and 35.8 GB
there. Its closure split the same four leaf clock nets (64.1, 50.0, 54.7 and 53.2 um from their
loads' centroids) and net19830 (93 loads), as in the fifth build.

Beside the build
----------------

The unselected hot-bank streams (:doc:`hot_stream_free`) were generated and timed beside the
build's routes, on up to 24 processes at nice 10, so the route stages here shared the machine.

Not run yet
-----------

When this record was written (04:45 UTC), the lane's closure route and the index's closure repair
were running, and nothing after them had run: no threshold or drive
ECO, no views, no sign-off run of any level, nothing of the top, no release run and no flat timing.
CI on clean clones of ``9e68474`` and ``cc93b65`` (22 of 22 steps passed in 36.4 and 39.3
minutes) ran beside the routes, at nice 10 and with their OOM score raised so that a shortage of
memory would stop CI before the route.
