Seventh clean build (in progress)
=================================

One ``make signoff`` at ``9a3db14`` on an empty build folder, started at 12:32 UTC on 2027-01-01,
so every level is built from synthesis. It is the first full build with the top closure's
port-skew step (``aa24a86``, ``2bb1978``) and with the three RTL mends that no signed-off layout
holds yet: the register acknowledge inside a core reset (``fa56e76``), the input's admission of a
header that no lane could start (``dbe0714``, merged at ``fdd397e``), and the record dropped after
a page release (``edac692``, ``b2e7903``). The checkout's RTL, constraints and flow were not
changed while the build ran; the commits made beside it change records and documents only. This
record gives the build as it stood when it was last written (18:27 UTC). The build resumes
from its stamps after a stop, as long as its build folder survives, and a stop in the middle of a
detailed route runs that route again.

Wall times from ``build/flow/wall_times.txt``:

.. list-table::
   :header-rows: 1

   * - Step
     - Lane
     - Index
   * - synthesis to the clock tree
     - 12:32 to 12:48 (16 min)
     - 12:32 to 12:49 (17 min)
   * - route stage (global route, its repair, detailed route)
     - 12:48 to 13:43 (55 min; detailed route 44 min)
     - 12:49 to 14:42 (waited for the lane's until 13:43; detailed route 38 min)
   * - final report
     - 13:43 to 13:48
     - 14:42 to 14:47
   * - closure
     - 13:48 to 15:22 (its route waited for the index's)
     - 14:47 to 15:48 (its route waited for the lane's)
   * - threshold ECO
     - 15:22 to 15:27
     - 15:48 to 15:57
   * - drive ECO
     - 15:27 to 15:53 (its route waited for the index's closure route)
     - 15:57 to 15:59 (no net to mend)
   * - views and hand-off
     - 15:53 to 15:56
     - 15:59 to 16:02

So both partitions were closed and their views written 3 h 30 min after the start, against about
4 h 36 min for the same steps in the fifth build (:doc:`clean_build_5`) on another machine.

Routes
------

Violations after each pass of each detailed route, from the flow's logs (``5_2_route.log`` of each
level's ``base`` and ``close`` variant). The drive ECO routes in the closure's folder, so the lane's
``close`` log is its drive ECO's route, and the closure's own route is not on record there; the
index had no drive edit, so its log is the closure's last attempt:

.. code-block:: text

   lane   base       46,203, 11,464, 9,862, 681, 124, 53, 49, 49, 0   44 min, peak 31.9 GB
          drive ECO  122, 29, 10, 1, 1, 0                             11 min, peak 31.7 GB
   index  base       44,627, 8,035, 6,896, 336, 34, 13, 13, 0         38 min, peak 34.7 GB
          closure    10,680, 1,158, 501, 22, 2, 2, 0                  16 min, peak 34.6 GB

Both base routes repeat the fifth and sixth builds' passes violation for violation. As there, each
closure's first incremental route stopped on DRT-1231 (a pin without access point), and the closure
freed the failing nets and every scan enable net (327 at the lane, 382 at the index) before its
second attempt (``close_unroute_1.log``); the index's second attempt repeats the fifth build's
passes.

Closures and ECOs
-----------------

Figures from the flow's own logs (``close_repair.log``, ``eco_vt.log``, ``eco_drive.log``), not
from sign-off:

.. code-block:: text

   lane   closure repair   15 cells added; 2 hold endpoints with delay cells; 305 cells resized,
                           353 pins moved
          threshold ECO    28 clock pins over 59 ps on 3 nets (worst 65.45 ps), 3 drivers to
                           SLVT, then 1 pin at 59.26 ps
          drive ECO        net12461 (64 loads, 349.5 ps) split in 3 groups, 3 cells added or
                           resized, 1 net rerouted
   index  closure repair   four leaf clock nets split by reach (64.1, 50.0, 54.7 and 53.2 um),
                           net19830 (93 loads) split; 8 cells added; 185 hold endpoints with delay
                           cells; 112 cells resized, 331 pins moved
          threshold ECO    204 clock pins over 59 ps on 29 nets (worst 162.2 ps), 28 drivers to a
                           faster threshold, 1 left, then 154 pins over 59 ps (worst 161.4 ps)
          drive ECO        no signal net over 320 ps

Each line repeats the fifth build's (:doc:`clean_build_5`), so the partitions of this build are
that build's layouts again.

The partitions' sign-off runs
-----------------------------

``make signoff-lane`` and ``make signoff-index`` (``signoff run signoff/lti_LEVEL.toml -j 4
--record --out build/signoff/lti_LEVEL.full``) ran from 16:02 to 16:31 and from 16:31 to 17:05,
beside the top's build, and ``make release-lane`` and ``make release-index`` (``--release``) from
17:05 to 17:35 and from 17:35 to 18:08:

.. code-block:: text

   SIGNOFF OPEN lti_lane (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lti_index (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL lti_lane (not signed off): 28 passed; failed: size; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL lti_index (not signed off): 28 passed; failed: size; not applicable: frozen, antenna, rebuilt, levels, faults

A release run fails an open item, so each partition's release run fails on ``size`` alone: its
``cells`` item, 78,001 and 81,949 cells against 66,000 and 63,000, the rows of
``signoff/pending``. Every other check of both partitions passes. Figures of the record
runs (``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Index
   * - logic cells (``size``, open)
     - 78,001
     - 81,949
   * - setup at SS, hold at FF (mission)
     - +20.3 ps, +5.4 ps
     - +21.7 ps, +2.8 ps
   * - clock skew, port-register skew, clock slew
     - 31.9 ps, 13.2 ps, 23.4 ps
     - 71.4 ps, 41.1 ps, 59.4 ps
   * - static IR drop
     - 0.454%
     - 0.494%

The lane's figures equal the fifth build's record run (:doc:`clean_build_5`).

The top
-------

The top's build started at 16:02 on the partitions' final views:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
   * - synthesis to the clock tree
     - 16:02 to 16:14
   * - global route stage
     - 16:14 to 16:24
   * - route and final report (detailed route 32 min, peak 16.9 GB; violations after each pass
       16,514, 3,447, 2,665, 127, 22, 6, 1, 1, 0)
     - 16:24 to 17:03
   * - closure
     - 17:03 to 17:47
   * - threshold ECO
     - 17:47 to 17:52
   * - drive ECO (its detailed route 19 min, peak 21.0 GB; violations after each pass 271, 25,
       24, 1, 1, 0)
     - 17:52 to 18:19
   * - views, hand-off and package
     - 18:19 to 18:20

The closure's port-skew step (``close_repair.log``) read this routed base, at one corner a session
on its extraction, as failing at FF, the pattern of the failing build of ``8d21f13``:

.. code-block:: text

   [INFO FLW-0267] 534 port registers of core_clk, 5578 registers on 191 leaves, mean and port registers about it at
                   slow 499.5 -26.3/+34.1, typical 387.0 -25.0/+45.0, fast 327.0 -27.2/+54.0 ps
   [INFO FLW-0288] wire10763 (10 leaves) fed from the tree's root through 10 delay buffers and a repeater, 2 cells
                   above it removed (wire10764, clkbuf_4_12_0_core_clk); expected at slow 497.6 -24.4/+1.5,
                   typical 384.5 -22.5/+6.4, fast 323.9 -24.2/+10.0 ps
   [INFO FLW-0267] 11 delay buffers at 11 leaves, port registers expected at slow 498.9 -18.2/+6.9,
                   typical 385.5 -18.5/+5.4, fast 324.8 -19.7/+9.2 ps

It fed the same branch as on the top built on tree-stage views (:doc:`lti_top_port_skew_1`), the
ten leaves of the input skid behind the crossbar band. The rest of the closure: 22 cells added, 395
hold endpoints with delay cells, 114 cells resized, 415 pins moved and 2 cells removed. The
threshold ECO found 33 clock pins over 59 ps on 10 nets (worst 148.3 ps), swapped 1 driver, and
left 9 with no faster twin; the drive ECO found 25 signal nets with a load over 320 ps, most of
them into ``u_lane3``'s configuration pins, and resized 22 drivers, which lowered their worst
loads by 7 to 106 ps, 18 of them by 22 ps or less, so that 20 of the 22 still read over 320 ps in
the flow's estimate (``eco_drive.log``). Sign-off's ``electrical`` check of this top had not run
when this was written; the failing build of ``8d21f13`` failed no item at the top but the port
skew.

Sign-off's ``clocks`` check on the closed top, read on a copy of the closure's ``6_final.odb`` and
GDS taken after the threshold ECO and before the drive ECO, which changes no clock net
(``signoff run`` with a scratch copy of ``signoff/lti_top.toml`` naming the copy, ``--only clocks
-j 4``, in the build folder):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 195 s
   port_skew/func/SS/core_clk pass 0.022273 ns (at most 0.04715), u_input_skid.spare_data[58]$_DFF_P_/CLK at 0.4455, mean 0.4678; 0 of 533 port registers over
   port_skew/func/TT/core_clk pass 0.022307 ns (at most 0.04715), u_input_skid.spare_data[58]$_DFF_P_/CLK at 0.3411, mean 0.3634; 0 of 533 port registers over
   port_skew/func/FF/core_clk pass 0.023273 ns (at most 0.04715), u_input_skid.spare_data[58]$_DFF_P_/CLK at 0.2843, mean 0.3076; 0 of 533 port registers over
   slew/func/TT pass 31.777 ps (at most 60), u_station1.read_slot[4]$_SDFFE_PP1P_/CLK; 0 of 5670 pins over

The same check on the routed base (a second scratch copy of the configuration, naming
``base/6_final.odb`` and its GDS) fails as the build of ``8d21f13`` did, on the same register:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 191 s
   fail port_skew/func/FF/core_clk: 0.048541 ns (at most 0.04715), u_input_skid.out_data[46]$_DFFE_PP_/CLK at 0.3551, mean 0.3065; 11 of 533 port registers over

So on this build the step brought the port registers from 48.5 ps at FF (+54.0 ps in the flow's
reading) to within 22.3, 22.3 and 23.3 ps of the mean at SS, TT and FF in sign-off's, the worst now an
early register of the fed branch, as the traced error of the step predicts
(:doc:`lti_top_port_skew_1`). This is not the build's sign-off: the top's record and release runs,
which judge the final database after the drive ECO, had not run when this was written.

Not run yet
-----------

When this record was written (18:27 UTC), the top's record run had started (18:20) and had not
ended, and the top's release run, the project's own scripts on this build (the floorplan check, scan shift, the four-state simulation, ``make flat-timing`` and ``make
flat-clocks``) and the build's generated record had not run. So no level of this build is signed
off yet: the partitions fail their release runs on the cell-count rows alone, and the top has not
been judged.
