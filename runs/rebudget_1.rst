Partition rebudget from flat timing
===================================

The lane and the index were built and closed to the floorplan's port budgets. With every level
closed, we set the partitions' budgets again from flat timing of the final databases, as the
specification asks once. The method, the new budgets and the margins on both sides are in the
constraint notes (Rebudget from flat timing). This record keeps the runs and what they showed.

Measurement
-----------

``make flat-budget`` now prints, for each port bus of each placement, the top's use and the
partition's room, the largest port delay that the partition's own path through the pin would still
meet. It also prints both figures for every pin. The first run (``build/flat9b``) took the port groups
of the earlier measurement (``cin_``, ``dsc_`` and so on) and showed that one group budget cannot
serve the descriptor and status outputs:

.. code-block:: text

   BUDGET func SS u_lane1 output dsc_ 783.1 ps (u_lane1/dsc_bank[1]) room 696.6 ps (u_lane1/dsc_data[21])
   BUDGET func SS u_lane0 output sts_ 766.4 ps (u_lane0/sts_idle) room 660.5 ps (u_lane0/sts_error)

The top's longest use and the lane's shortest room lie on different buses, so the groups became one
a bus. With buses, ``dsc_bank`` still had no window (``build/flat9c``):

.. code-block:: text

   rebudget: lane output dsc_bank: top use 755.1 ps exceeds partition room 721.2 ps

The use is bit 1 on ``u_lane1`` and the room is bit 2, so ``scripts/rebudget.py`` gives a bus
without a window one budget a bit, each over all four placements, from the pin lines. Every bit has
a window (14.6 to 129.7 ps). The final figures come from two sessions side by side,
``build/flat9d`` for the lane's buses and ``build/flat9e`` for the index's, 44 and 28 minutes, on
the views of the top's seventh pass (runs/lti_top_route_7.rst) and its closed partitions.

::

    make flat-budget FLAT_OUT=build/flat9d FLAT_BUDGET_GROUPS="cin_valid ... core_rst scan_"
    make flat-budget FLAT_OUT=build/flat9e FLAT_BUDGET_GROUPS="ins_valid ... sts_drop"
    make rebudget REBUDGET_LOGS="build/flat9d/budget_slow.log build/flat9e/budget_slow.log"

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Floorplan budgets
     - New budgets
   * - Lane buses where the top used more than its budget
     - 5 of 15 (up to 255.1 ps over, ``dsc_bank[1]``)
     - none (least margin 1.6 ps, ``sts_idle``)
   * - Index buses where the top used more than its budget
     - 3 of 12 (up to 108.0 ps over, ``sts_idle``)
     - none (least margin 62.0 ps, ``sts_idle``)
   * - Lane alone, worst port slack at SS (``make port-slack``)
     - +22.4 ps (``cin_valid``)
     - +1.6 ps (``sts_idle``)
   * - Index alone, worst port slack at SS
     - +37.9 ps (``m_axis_tready``)
     - +76.6 ps (``sts_idle``)
   * - Lane sign-off setup at SS, mission mode
     - +20.8 ps (``lti_lane.strap2``)
     - +1.5 ps, at ``sts_idle`` (``lane_rebudget``)
   * - Index sign-off setup at SS, mission mode
     - +30.6 ps (``lti_index.strap``)
     - +30.6 ps, inside the index (``index_rebudget``)
   * - Flat timing, mission mode at SS
     - +15.9 ps, +18.9 ps across a boundary (``build/flat8``)
     - the same, since no layout changed

The sign-off runs were ``signoff run signoff/lti_lane.toml --only lock,timing`` and the same for the
index, with the new budgets read after the mission SDC. In both, slack, sdc, constrained,
clocks, electrical, exceptions, corners and parasitics passed (8.5 and 18.5 minutes):

.. code-block:: text

   figures: period_ns=0.943 setup_slack_ns=0.001526 hold_slack_ns=0.003572 timed_endpoints=47826 exceptions=2 excepted_endpoints=0
   figures: period_ns=0.943 setup_slack_ns=0.0306 hold_slack_ns=0.001235 timed_endpoints=64410 exceptions=2 excepted_endpoints=0

The lane's worst path is now its ``sts_idle`` output, whose budget the top's use sets, and its
internal paths keep their +20.8 ps. The other checks of both levels were not run again, since the
new budgets change only port delays.

Whole runs of both partitions followed with the new configuration, ``signoff run
signoff/lti_lane.toml -j 4 --out build/signoff/lti_lane.s9`` and the same for the index
(``lti_index.s9``), side by side in 32 and 37 minutes. Both end open on their two listed items only:

.. code-block:: text

   SIGNOFF OPEN lti_lane (not signed off): 26 passed; open: size, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN lti_index (not signed off): 26 passed; open: size, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

These runs also took the bench of the emitter's posting rate (runs/mutant_survivors.rst). The lane's
mutants are caught 29 of 30 and 19 of 20 and the index's 26 of 30 and 20 of 20, with the same
survivors as before.

Not done
--------

* The partitions were not rebuilt here. The flow SDCs took the new budgets later, so this record's
  layouts are the "before" of a partition built to them.
* Hold budgets stay at 0 on both sides, so the rebudget changes setup only.
* The four narrowest buses keep 15 to 21 ps between the top's use and the lane's room. The budget
  sits in the middle, so each side has about half of that.
* The top was not timed again with its own constraints. Its side of each boundary is timed by the
  partitions' views, which the budgets do not change.
