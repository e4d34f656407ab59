Fourth clean build (lost)
=========================

The machine was replaced before this build ended, and its build folder went with it, so the
closures below never finished. The fifth clean build (:doc:`clean_build_5`) repeats it.

One ``make signoff`` at ``38c04ae`` (the drive ECO of the closed database, ``make LEVEL-drive``, on
the present RTL), started at 01:17 UTC on an empty build folder on a new machine, so every level is
built from synthesis. The checkout is not advanced while the build runs. This record gives the
build as it stood when it was written (08:27 UTC). The build resumes from its stamps after a stop,
but the machine's build folder does not always survive, and a stop in the middle of a detailed route
runs that route again.

Wall times from ``build/flow/wall_times.txt``:

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
     - Minutes
   * - lane-cts (synthesis to the clock tree)
     - 01:16
     - 01:54
     - 38
   * - index-cts (synthesis to the clock tree)
     - 01:16
     - 01:57
     - 41
   * - lane-route
     - 01:54
     - 04:59
     - 185
   * - lane-final
     - 04:59
     - 05:08
     - 9
   * - index-route (waits for the lane's route from 01:57)
     - 01:57
     - 08:15
     - 378 (route stage from 04:59, 196)
   * - lane-close
     - 05:08
     - running
     -
   * - index-final
     - 08:15
     - 08:24
     - 9
   * - index-close
     - 08:24
     - running
     -

The synthesis-to-tree steps ran beside CI's run on a clean clone of the same commit (22 of 22 steps
passed in 39.5 minutes), which is why they took 38 and 41 minutes against 20 and 21 in the second
clean build.

Lane
----

.. code-block:: text

   global route      0 overflow; repair at global route on 1,539 setup endpoints, 2 hold buffers
   detailed route    46,203 violations after the first pass, then 11,464, 9,862, 681, 124, 53,
                     49, 49, 0; 2 h 40 min on eight threads, 31.8 GB
   closure repair    extraction -45.5 ps at SS, hold +1.2 ps at FF; 15 cells added (the splits),
                     setup repaired to +10.1 ps; 2 endpoints given delay cells, hold +2.7 ps
                     (close_repair.log); 305 cells resized, 353 pins moved (close_eco.log)

The detailed route's passes are those of :doc:`lti_lane_route_3` violation for violation, and the
closure's repair reads the figures of the lane's closure in :doc:`partition_signoff_1` (-45.5 ps,
+10.1 ps, +2.7 ps), so the flow reproduced the lane's layout at eight threads on the new machine.
The closure's incremental route waited for the index's detailed route on the route lock, and was
routing when this was written.

Index
-----

.. code-block:: text

   detailed route    44,627 violations after the first pass, then 8,035, 6,896, 336, 34, 13, 13, 0
                     2 h 29 min on eight threads, 34.3 GB

The route stage began when the lane's released the lock at 04:59 (global route and its repair,
then the detailed route). Its passes are those of :doc:`lti_index_route_3` violation for
violation. Its closure began at 08:24 and was in its repair when this was written.

Not run yet
-----------

When this record was written, no closure had ended at either partition, so neither the threshold
ECO, the drive ECO, the views, the top's build, any ``signoff run`` of this build, nor flat timing
had run on it.
