Top, fourth pass: the third pass's misses worked into the flow
==============================================================

The fourth pass ran the top from synthesis to GDS in a build folder of its own: a worktree of commit
``d7f0b82`` with the top's configuration and tree script as they stand at commit ``4db2a5b`` (15 ps
hold margin, partition pins aimed 30 ps lower). Its results were then copied into the main build,
so the top's final database and hand-off are this pass's.

Changes against the third pass: the scan inputs timed in one period in the flow SDC, a hold
margin of 15 ps (30 ps ran the tree stage's hold repair out of buffers: RSZ-0060 after 8,162),
slew and capacitance margins of 20% and 10%, ``scan_mode``'s net freed for the global-route repair
only, leaves balanced to 10 ps under the latest group, and each partition clock pin aimed 30 ps
under its placement estimate.

Flow
----

::

    [INFO FLW-0238] top leaves: 726 delay buffers, its registers from 496.4 to 566.4 ps
    [INFO FLW-0234] u_lane2/core_clk: 7 chain and 2 delay buffers, pin at 282.8 ps (target 279.3), registers inside at 482.8 to 526.9 ps
    [INFO FLW-0234] u_index/core_clk: 6 chain and 2 delay buffers, pin at 244.4 ps (target 236.1), registers inside at 472.1 to 547.3 ps
    [INFO RSZ-0032] Inserted 2848 hold buffers.
    [INFO RSZ-0038] Inserted 74 buffers in 81 nets.
    worst slack max -85.1
    worst slack min 14.8
    tns max -217.6

At global route five endpoints miss, all scan inputs into ``u_lane3`` and the index, which the
repair could not bring within one period: the partition's view counts the scan input's own path
to its first flop. The overflow was 1,757. Detailed routing took 44.6 minutes on eight threads and
ended its twelve passes with 175 markers (16,761, 2,077, 1,527, 223, 199 ... 178, 175): the 140 at
the lanes' south pins as before, 23 M6 shorts and 8 V6 cut-spacing markers where three nets
(``net7449``, ``net7472``, ``net9191``) cross the index at x = 218 to 222 um and drop to M6 onto
the index's supply straps, and 4 M7 at strap ends.

``make check-floorplan FLOORPLAN_LEVELS=top FLOORPLAN_STAGE=6_final`` passes (SLVT 7,286 of 37,093
cells, 19.6%).

Sign-off
--------

``signoff run signoff/lti_top.toml -j 8 --only`` every check but drc and mutants (the third pass's
whole run took 6,095 s for drc alone; mutants pass unchanged), from the worktree, which has no
``../shared`` beside it, so lock read N/A there. ``SIGNOFF FAIL``, 15 checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass (whole run)
     - Fourth pass
   * - setup at SS (func)
     - -123.8 ps, 53 endpoints, scan inputs into ``u_lane3``
     - -36.1 ps, 23 endpoints (TNS -0.16 ns), scan inputs into ``u_lane3``; shift passes (+2.8 ps)
   * - hold at FF
     - -28.7 ps, 172 endpoints
     - -15.6 ps, 8 endpoints (``u_station2.lane_credit[2]`` into ``u_lane2/dsc_credit[0]``)
   * - slew at SS
     - 280 pins, worst 931 ps (``scan_mode``)
     - 176 pins, worst 497 ps
   * - port skew
     - 56.4 ps at SS (47.2 allowed)
     - passes at SS and TT; 50.7 ps at FF, 25 of 525 port registers
   * - structure, crossings, power
     - open (configuration)
     - pass (their pending rows are removed)
   * - cells (top only, buffers and ties aside), utilization
     - within 30,000
     - 29,459; 37,093 placed
   * - power (workload, TT, partitions at their own figures)
     - not run
     - 385.4 mW
   * - IR drop
     - not run
     - VDD 79.3% at ``clkload7`` (336.744, 85.05), VSS 9.75% at ``u_index``
   * - routing
     - 140 M5, 4 M7 markers
     - 140 M5, 9 M7, 23 M6 shorts, 8 V6; LVS finds the shorts (VDD to VSS to ``net7449`` to ``net7472``)

The drop at VDD is new information, since the third pass's drop run stopped on configuration:
``clkload7`` stands in the first row above the index's halo (y = 85.05 um). With the halo of 1.08
um the core grid's VDD strap starts at y = 85.567 um, above that row's VDD rail, so the rail
reaches VDD only along its own length. The same grid was in the third pass. The fix belongs in
the grid (the straps must reach the first row's rails beside every halo) and was not made.

Flat clocks (``make flat-clocks`` on this pass's hand-off with the closed partitions):

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
     - Limit
   * - insertion, top's registers
     - 508.8
     - 409.0
     - 357.8
     - 590
   * - insertion, lanes (largest) / index
     - 565.9 / 585.2
     - 442.7 / 460.3
     - 377.6 / 393.0
     - 590
   * - skew over all registers
     - 133.2
     - 111.5
     - 108.0
     - 100

Insertion now passes at every corner; skew is 108 to 133 ps (third pass 119 to 151).

Flat timing (``make flat-timing`` with ``FLAT_MODES=func FLAT_CORNERS="slow fast"`` on this pass's
hand-off; TT and shift mode were not run on it):

.. list-table::
   :header-rows: 1

   * - Path group (ps)
     - func SS setup
     - func FF hold
   * - whole
     - -159.7 (``scan_in[14]`` into ``u_lane3``)
     - -19.9 (``u_station5.lane_credit[2]`` into ``u_lane2``)
   * - top -> u_lane0 / 1 / 2 / 3
     - 59.6 / 29.6 / -72.6 / -159.7
     - 13.5 / -2.9 / -19.9 / 23.5
   * - u_lane0 / 1 / 2 / 3 -> top
     - 2.5 / 9.5 / 14.9 / -3.4
     - 92.1 / 47.1 / 87.2 / 125.6
   * - top -> u_index, u_index -> top
     - 20.1, 110.6
     - -11.3, 77.7
   * - inside the top
     - -56.4
     - -1.2

Against :doc:`flat_timing_2` (third pass) the functional boundary paths out of the lanes moved from
-25.6 to -3.4 ps at worst, the scan inputs into the partitions from -405.4 to -159.7 ps, and
hold at FF from -35.0 to -19.9 ps.

All 22 scan chains of this pass's top shift with the closed partitions (``make scan-shift
LEVEL=top``, 67,597 flops).

Not run
-------

* drc and mutants on this database (the third pass's drc found two M7.S.1 markers at strap ends
  over the index in the 385 windows it drew).
* The port budgets were measured on the third pass (``make flat-budget``), not on this one.
