Input admission of headers that no lane can start
=================================================

The block input took the header of a packet that no lane could start, and then held the rest of
the packet at ``s_axis``. We saw it on two inputs.

* Slots. With ``CTRL`` = 0x11 and ``m_axis_tready`` low, lane 0 takes a good block and then the
  one-beat block "ab cd" into its second slot. The next block, offered right behind it, had its
  header and first payload beat taken, and the rest of the packet waited at ``s_axis`` while the
  output was held. Of header-only packets (C = 0) sent back to back with the output held, 12 were
  taken, where the eight slots and the two-beat output buffer allow ten.
* Disable. With blocks streaming on all lanes, a write of 0xF0 to ``CTRL`` met a header offered
  in a cycle near the write. The header and the first payload beat were taken, the rest of the
  packet waited while the engine stayed disabled, and ``STATUS`` read 0x00000001 (idle). That
  also opens ``TSFMT`` and ``DELIM0`` to ``DELIM7`` to writes while the block is held.

Cause
-----

The dispatcher counted a lane's busy bit and slot only when a header left the two-entry input
skid buffer, and the port's ready flop was formed a cycle ahead from ``lane_eligible``, which
knew nothing of a header still in the skid. A header waiting there reserved nothing, so the next
header was admitted behind it whenever the lane was still eligible in that cycle. The dispatcher
also started a header only while ``engine_enable`` was 1, so a header that reached the skid in the
cycle in which the enable fell stayed there, and ``engine_idle`` (``STATUS[0]``) left the skid out.

Fix
---

A header now claims its lane as the port takes it (``rtl/lti_dispatcher.sv``).

* The lane comes from ``eligible_held``, the lanes that were eligible when the port's ready was
  formed a cycle earlier, less the one claimed in that cycle. A lane whose enable is cleared in
  between can still be claimed, so a header that the port takes always has a lane.
* The claim is held for one cycle in ``reserve_held`` and then taken into ``lane_busy`` and the
  slot count. ``lane_eligible`` counts ``reserve_held`` as busy, and the port's allow excludes the
  lane claimed in the same cycle, so a header-only packet cannot be followed by a header that
  has no lane left.
* The lane rides with every beat through the input skid (133 bits instead of 129), and the
  dispatcher sends a header to that lane whatever the enables are by then. A packet whose header
  meets a ``CTRL`` write either waits at its header or is taken whole.
* ``engine_idle`` includes the skid's ``head_valid`` (``rtl/lti_top.sv``).
* The port's allow is formed for both outcomes of the cycle's handshake and selected by it,
  because ``s_axis_tvalid`` arrives 380 ps into the cycle. ``s_axis_tready`` still comes from the
  skid's ready flop.

The same pattern was looked for elsewhere. The output skid's ``in_allow`` is tied high and admits
nothing on a forecast, and the lanes' input buffers, the crossbar's staging and the index's insert
queues run on credits that are counted when a beat is sent. The input skid was the only place.

Tests
-----

Three checks join the ``registers`` run, with blocks of their own in its case
(``model/gen_cases.py``, block IDs 0a1?xxxx).

* Lane 0 alone, output held: a block of 415 bytes and "ab cd" (R = 5, one payload beat) fill both
  slots, and the block of 942 bytes offered right behind must not be taken within 3,000 cycles.
* All lanes, output held from an empty engine: of 24 header-only packets exactly
  ``LANES * SLOT_CREDITS + 2`` = 10 are taken.
* All lanes: a write of 0xF0 to ``CTRL`` is raised and the next header offered 0 to 23 ``core_clk``
  cycles after ``csr_req`` rises, one step per block pair. A header that is taken must be followed
  by its whole packet within 400 cycles, ``STATUS`` must read busy and a ``TSFMT`` write must be
  dropped with ``STATUS[1]`` set while its packet is held. A header that is not taken must stay
  so for 400 cycles.

In a build of the bench that also printed ``engine_enable``, the core performed the write 10.8 to
11.6 ns after ``csr_req`` rose, in every step. Headers offered at offsets 0 to 12 were taken whole,
the last of them at the very edge at which the enable fell, and those at 13 to 23 waited.

``wait_idle`` also fails now when ``STATUS[0]`` reads 1 while the engine is disabled and a block
that was taken has not been sent.

On the RTL before the fix (a Verilator build of the new bench with the previous ``rtl/``):

.. code-block:: text

   BENCH FAIL test=registers t=25963.148 ns: block 9: header taken at cycle 24592 while both slots of lane 0 hold unsent blocks, 2 of its 37 beats taken
   BENCH FAIL test=registers t=28136.763 ns: 12 header-only packets taken with the output held, expected 10 (8 slots and 2 output buffer beats)
   BENCH FAIL test=registers t=32799.898 ns: block 55: header taken at cycle 34365 as CTRL[0] was cleared, then the packet was held after 2 of 35 beats (sweep offset 10)
   BENCH FAIL test=registers t=33023.417 ns: STATUS reads 00000001 (idle) while disabled, with 1 blocks taken and not sent and 2 beats of block 55 taken (disable sweep offset 10)
   BENCH FAIL test=registers t=33516.578 ns: block 57: header taken at cycle 35125 as CTRL[0] was cleared, then the packet was held after 2 of 33 beats (sweep offset 11)
   BENCH FAIL test=registers t=33771.417 ns: STATUS reads 00000001 (idle) while disabled, with 1 blocks taken and not sent and 2 beats of block 57 taken (disable sweep offset 11)
   BENCH FAIL test=registers: 6 errors

The other eleven runs pass on that RTL. With the fix all twelve pass (``registers``: 82 packets
checked in 42,672 core cycles). ``make fuzz`` passes its 20 cases and fails its spoiled one as it
must, ``make xcheck`` prints ``XCHECK PASS``, and ``signoff run signoff/lti_top.toml --only
lock,design,bench`` gives ``PASS design 14 of 14 items`` and ``PASS bench 16 of 16 items``, with
the lock not applicable in this checkout (there is no ``../shared/lock``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``cycles_per_block`` (workload)
     - 559
     - 559
   * - ``hotbank_cycles_per_block``
     - 558
     - 558
   * - ``literals_cycles_per_block``
     - 500
     - 500
   * - ``ratio3_link_busy_cycles_per_block``, ``ratio3_cycles_per_block``
     - 99, 577
     - 99, 577
   * - ``bank_rate_milli``, ``dropped_postings``
     - 298, 0
     - 298, 0
   * - ``errors`` run, core cycles
     - 20,848
     - 20,903
   * - ``registers`` run, core cycles (7 blocks before, 82 after)
     - 24,945
     - 42,672
   * - Twelve runs, wall time on a loaded machine (one after another)
     - 26.8 s
     - 30.1 s
   * - Top synthesis (``make print-top-synth``), cells without buffers and ties
     - 29,459
     - 28,476
   * - Top synthesis, flops
     - 5,558
     - 5,574
   * - Logic from ``s_axis_tvalid`` to its worst flop, synthesized netlist, SS, no wires
     - 141.6 ps (``ready_flop``)
     - 189.7 ps (``ready_flop``)

Every ``FIGURE`` line of the twelve runs is the same before and after. The throughput variants
(``make throughput-variants``) also give the same figures as before (590, 589, 615 and 600).

The top's synthesized count is not a stable figure. ABC maps the flattened top as one network,
and small changes move the mapping of the whole crossbar. Adding only the ``head_valid`` term to
the previous RTL gave 30,511 cells, and nine forms of this fix, which differ in how the claimed
lane is chosen and held and in where the idle term sits, gave 28,445 to 31,456. The committed form
gives 28,476. The hierarchical count of ``make unit-sizes`` stays within 54 cells (31,760 before,
31,706 and 31,723 for two of the forms). The 30,000 limit therefore holds with a margin that a
later, unrelated change can take away.

The timing figure is an OpenSTA run on the synthesized netlist with the partitions removed, the
SS libraries, 380 ps of input delay and 28 ps of uncertainty, and no wire load. The worst paths
from ``s_axis_tvalid`` in the first form of the fix, which chose the lane for the next cycle
from the handshake, reached 233.6 ps (into that lane register and the slot counts). That form was
replaced by the one above for this reason.

The top's mutant draw (``--only lock,design,bench,mutants -j 4``) passes its bars with 28 of 30
and 19 of 20. Its new survivor, mutant 19 in the dispatcher's slot count, changes no output, as
:doc:`mutant_survivors` explains. Coverage (``--only lock,design,bench,coverage -j 4``) reaches
2,730 of 2,743 lines and 893 of 901 branches, with no uncovered line in the dispatcher or the skid
buffer.

Not run
-------

* The top was not placed or routed with this RTL. The handshake path from ``s_axis_tvalid`` was
  the top's worst placed path before (:doc:`lti_top_place_1`, :doc:`lti_top_route_2`), and it is
  about 48 ps longer in synthesis now. The state flops that ``lti_top_handshake_fix.tcl`` holds
  under the port now include ``reserve_held`` and ``eligible_held``, because the script selects
  every dispatcher flop but the fill registers.
* Gate-level simulation was not run for this change, and survivor 19 was not proven equivalent
  by a tool.
* The ``registers`` run's step for lanes 1 and 3 sends no block, because the case's seven
  traffic blocks are all sent by then. This was so before the change and is left as it is.
