Index, first full pass: clock tree, routing, GDS and a whole sign-off run
=========================================================================

This run took the index of the eighth placement (:doc:`lti_index_place_5`, RTL of commit
``1a44eaa``, 510 x 72 um core, 57.6% utilization with scan flops) through the clock tree, global
and detailed routing, fill and GDS, and then ran ``signoff run signoff/lti_index.toml`` whole from
a checkout of commit ``6c80ff7``, whose index RTL is the routed one. The index on main has moved on
since (:doc:`lti_index_place_7`, a new opening vector and a 538.92 x 75.6 um core), so this is the
index's first full pass, not the index as it stands.

Flow
----

The tree was built as in the lane, with the 24 macro clock pins taken off the clock net before
the tree and hung on the nearest register's leaf net after it. The flow's 20% slew and 10% cap
margins were in force from global routing on, not at placement.

::

    [INFO FLW-0221] 24 macro clock pins taken off the tree
      347.9 source latency g_bank[0].u_bank.word_bloom_q$_DFF_P_/CLK ^
     -247.4 target latency u_emitter.buffer_data_q[4][147]$_DFFE_PP_/CLK ^
    [INFO RSZ-0032] Inserted 9799 hold buffers.          (after the tree, 3.3% of area)
    Total          3887797       1445403           37.18%             0 /  0 /  0
    global route repair ... final | setup -6.5 ps | hold +10.0 ps
    [INFO DRT-0199]   Number of violations = 46343.   (first pass)
    [INFO DRT-0199]   Number of violations = 0.       (sixth pass)
    5_2_route  Elapsed time: 1:19:40, Peak memory: 36019064KB (eight threads)
    [INFO PSM-0040] All shapes on net VDD are connected.

A first detailed route was stopped by the kernel's out-of-memory killer at 36 GB while other runs
shared the machine. The second, which is this one, ran with a swap file in place.

Sign-off
--------

The run fails. The checks that failed on their own figures, and not only on a stale row of
``signoff/pending``, are these:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -56.2 ps at SS (func), 912 of 33,072 endpoints, from ``g_bank[1].u_bank.u_pool.held_q``
       to the posting write data ``post_data_q``; hold -5.3 ps at FF on 37 endpoints, from
       ``ins_data`` inputs to their port flops
   * - clocks
     - clock slew 112.6 ps at TT on 130 of 15,672 pins (at most 60); port skew 54.7 ps at SS
       (at most 47.2) on one of 830 port registers
   * - electrical
     - 25 pins over the 320 ps data slew limit at SS, worst 413 ps
   * - structure
     - 12 unread inputs, ``ins_data`` bits 2:0 of banks 4 to 7 (known, see the open items)
   * - size
     - 90,104 cells, buffers and ties aside, against 63,000
   * - mutants
     - the index-level draw catches 22 of 30 (73.3%, at least 85%) and every control mutant;
       the survivors sit in the bank's page allocation and permission logic and in the
       dispatcher's age order (``mutants/mutants.csv`` of the run)

Everything else passes: bench (through the top), coverage (99.7% of lines, 99.6% of branches),
gatesim, rtl, equiv, crossings,
placement, macros, grid, routing, antenna, power, ir, drc (47,582 markers in 15 rules that stock
blocks break too), lvs, corners, parasitics, sdc, constrained and exceptions. Their rows in
``signoff/pending`` were removed. The rtl check passes here with the default synthesis, unlike
the lane's (:doc:`lane_rtl_check`).

The worst setup path runs from the page pool's ``held_q`` through the slot select (AND3, OR4,
AOI21, OR3, AO32) and a 42-load buffer into the posting write data. The hold misses are input
paths, which the top's budget covers. The clock slew is on leaves of up to 26 sinks spread along
the 510 um core.

The run's figures: mean clock arrival 291 ps at SS and skew 101 ps, power 116.2 mW (70.6 mW
in the macros), IR drop 0.49% (3.5 mV), 0.85 m of wire, 111,482 placed cells at 60.8% of the
core. The top's drop analysis counts the index at 80 mW, an estimate made before this figure.

What was not checked
--------------------

* The index's views were not written from this database, because the top now needs the larger
  index of :doc:`lti_index_place_7`.
