Index cell count, first reduction in the RTL
============================================

With the area mapping of commit ``a94a26e`` the flow's synthesis gives the index 79,145 cells
(macros aside, counted in ``1_2_yosys.v``) and 15,077 flops. The size check allows 63,000. This
record covers six RTL changes that take the index to 69,850 cells and 13,910 flops without a
change at its ports, in cycle counts or in the page pool rules.

Cause
-----

The library's flop (``DFFHQNx1``) has an inverted output only and no enable. A register that holds
its value becomes a select in front of the flop, which ABC maps to about two gates a bit, and a flop
whose true value leaves the unit (a macro pin or a port) needs an inverter as well. The flat netlist
had 4,506 inverters driven straight from a flop, 512 of them in front of the posting macros' write
data.

The unit table of ``make unit-sizes`` keeps the hierarchy and maps each module alone, so it
overstates the small modules. To find the cells in the flat netlist we gave each cell to the units
whose flops and macro pins lie in its fan-out cone (a scratch script, not committed). Cells that
feed several units are shared among them, so these figures are approximate. Units that a change did
not touch moved by up to about 300 cells between runs.

.. code-block:: text

   a94a26e, flat, by fan-out cone   cells   flops
   insert queues (32)              10,897   3,008
   bank logic (8)                  28,301   5,718
   page pools (8)                  14,282   2,584
   emitter                         13,813   2,257
   slot logic and ports            11,851   1,510

The insert queues took about 340 cells a queue for 94 flops. ABC formed the select of each entry
bit again inside the bit, with four to five gates a bit pair. In the emitter the beat was gathered
in a register of its own (256 flops) before it was copied into the five-entry buffer or the output
register, and the buffer was read by a binary pointer. Each bank kept a 10-bit record count per
slot that the page count already implies, and kept both the Bloom and the posting read words with
their select flops before the emitter.

Changes
-------

Each change is a commit of its own, and the figures are the flow's flat synthesis after it.

* Insert queue (``526b182``). Each entry takes the entry above, the pushed entry or its own value
  through three one-hot selects written as an AND-OR. The pop still enters only the selects. 79,145
  to 76,334.
* Index bank (``f1cf7b4``). The record count per slot keeps four bits, its place in the newest
  page. The count for the emitter is formed from the pages held (16 per page, less the newest page
  while it is partly filled), a cycle before the emitter loads it as before. The Bloom word, zero or
  the posting word is chosen beside the macros into one read register, which the emitter reads
  directly. 76,334 to 74,910, with 912 flops fewer.
* Page pool (``1258ea4``). Each page link takes the splice, the pending link or its own value through
  one-hot selects, and the splice wins as before. 74,910 to 73,653.
* Emitter (``b35f1dd``). A beat is gathered in the buffer entry at the write pointer as its words
  arrive. With the buffer empty the read pointer names the same entry, so a beat that goes straight
  to the output register takes its earlier words from the read side. The pointers are one-hot and
  the next output beat is an AND-OR formed without ``m_axis_tready``. 73,653 to 71,808, with 255
  flops fewer.
* Insert queue (``2f848e1``). An entry that is empty after the edge clears instead of taking the
  pushed entry. Its selects are then not complements, and Yosys keeps the AND-OR instead of
  extracting an enable. 71,808 to 70,562.
* Index bank (``525f8a7``). The posting write data is registered inverted, so the macro pins take
  the flops' outputs without 64 inverters a bank. 70,562 to 69,850 (523 when measured alone on the
  emitter commit).

The pool change shows as 264 cells more in the table that keeps the hierarchy, but flat it is a
saving. Synthesis of the final RTL with the former pool gave 70,824 cells, 974 more than with the
new one.

Results
-------

.. list-table:: Flat synthesis of lti_index (flow script, macros aside)
   :header-rows: 1

   * - Commit
     - Cells
     - Flops
   * - ``a94a26e``
     - 79,145
     - 15,077
   * - ``526b182``
     - 76,334
     - 15,077
   * - ``f1cf7b4``
     - 74,910
     - 14,165
   * - ``1258ea4``
     - 73,653
     - 14,165
   * - ``b35f1dd``
     - 71,808
     - 13,910
   * - ``2f848e1``
     - 70,562
     - 13,910
   * - ``525f8a7``
     - 69,850
     - 13,910

.. list-table:: make unit-sizes UNIT_LEVELS=index, hierarchy kept
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Flops before
     - Flops after
   * - Insert queues (32)
     - 15,136
     - 9,248
     - 3,008
     - 3,008
   * - Bank Bloom and posting logic (8)
     - 34,926
     - 32,917
     - 5,760
     - 4,848
   * - Page pools (8)
     - 17,587
     - 17,851
     - 2,664
     - 2,664
   * - Emitter
     - 13,678
     - 11,777
     - 2,268
     - 2,013
   * - Slot logic and ports
     - 5,677
     - 5,677
     - 1,416
     - 1,416
   * - Standard cells
     - 87,004
     - 77,470
     - 15,116
     - 13,949

The flat count is 9,295 cells (11.7%) lower. It is still 6,850 cells over the 63,000 that the size
check allows.

Function and cycles
-------------------

The 12 bench runs pass after every commit with the same figures (``workload`` 559, ``hotbank`` 558,
``literals`` 500, ``ratio3`` 577, no dropped postings). A scratch monitor bound to ``lti_index``
recorded ``ins_credit``, every ``m_axis`` transfer with its data and ``tlast``, ``sts_slot_free`` and
``sts_drop`` in every cycle of the 12 runs. After each commit the record was identical to that of
``a94a26e``, so the index ports move cycle for cycle as before, with the bench's random and held
``m_axis_tready``. The same bench built with assertions on (Verilator ``--assert``) passes without a
failed assertion, which includes the bank's check that an uncontended descriptor is written on the
third edge after the index input flop. ``make index-release-drop`` and ``make fuzz`` pass, and
``make throughput-variants`` gives the same four figures as before (590, 589, 615, 600), a listed
miss.

Timing
------

No change adds logic to a path that ends in the page reserve, the permission or the grant. The
queue's pop and the bank's grant still enter only the selects, and the queue head still leaves its
flops directly. The read word now leaves the bank from a register with no select behind it, which
takes one gate off the path that limited the fourteenth placement (bank Bloom valid bit into the
emitter's output register). The emitter's output path loses the gather select. The new path from a
posting macro's output through one select into the read register starts 218 ps after the clock
(the macro model's access time).

We placed the index of ``a94a26e`` and of ``525f8a7`` on three threads (``make index-place`` and
``make index-report``, 31 and 37 minutes on a loaded machine). Both are far from closing, because
the area mapping of ``a94a26e`` leaves long nets and ripple chains to the placement's repair. The
groups of failing endpoints by unit:

.. code-block:: text

   a94a26e   worst slack max -361.1   tns max -34473.6   worst slack min -14.1   cells 88027
   failing    124   -361.1 ps  u_emitter              from u_emitter.post_wanted_q[0]$_SDFF_PP0_/QN
   failing     87   -229.6 ps                         from g_bank[1].u_bank.drop_slot[1]$_DFF_P_/QN
   failing     11    -71.8 ps  g_bank.u_bank.u_pool   from g_bank[4].u_bank.g_queue[3].u_queue.entry_q[0][44]$_DFFE_PP_/QN
   failing    245    -56.8 ps  g_bank.u_bank          from g_bank[4].u_bank.g_queue[0].u_queue.entry_q[0][44]$_DFFE_PP_/QN

   525f8a7   worst slack max -465.1   tns max -36214.2   worst slack min -16.8   cells 78259
   failing     99   -465.1 ps                         from g_bank[0].u_bank.drop_slot[1]$_DFF_P_/QN
   failing    123   -284.0 ps  u_emitter              from u_emitter.remaining_q[6][3]$_DFFE_PP_/QN
   failing    333    -77.1 ps  g_bank.u_bank          from g_bank[0].u_bank.g_queue[0].u_queue.entry_q[0][44]$_DFF_P_/QN
   failing      8    -32.9 ps  g_bank.u_bank.u_pool   from g_bank[7].u_bank.g_queue[1].u_queue.entry_q[0][44]$_DFF_P_/QN

The emitter and the pool come out better. The bank's worst path is the known one from a queue
head's slot bit through the grant and the take into a reserve (``reserve_q``, -77.1 ps). In the
earlier placement the worst path from that bit ended in the pool's free count (-69.0 ps, counted
in the pool's group), and the bank group's worst was -56.8 ps. The later path passes 21 logic cells
and 2 buffers, the earlier one 17 logic cells and 7 buffers to another endpoint. Both run through
the grant and take logic, and neither passes a changed register.

The worst path of the later placement runs from a bank's ``drop_slot`` across the core into the
slot logic's dropped count (``dropped_q``), through six wire buffers, the count of the slot's drops
and a 16-bit ripple carry. That logic is unchanged, and it was already -229.6 ps in the earlier
placement. One placement of each is not enough to tell a shift of 20 ps on the bank's path from
placement noise, which earlier records put at tens of picoseconds on the head-to-reserve path.

What was not kept
-----------------

* Queue entries held inverted, so that the head leaves the flops without an inverter: 77,682 cells
  against 75,824 for the same selects held true.
* The emitter's buffer and output register held inverted: the 256 inverters at the port went, but
  the emitter's own cells stayed the same (12,938 against 12,887).
* The bank's first records, pending word and write data without enables, each clearing or running
  free while its value is not needed: 276 cells more.

Not checked
-----------

* ``make xcheck`` was run once, on ``525f8a7``, and passed (26 minutes).
* Mutants, coverage, equivalence and the rest of sign-off were not run, nor the lane or the top.
  The placements were not routed, and ``scripts/check_floorplan.py`` was not run on them.
* The dropped-count path above misses by 465 ps in placement. It was not changed here.

With the flow's mapping
-----------------------

The area mapping was reverted after these changes (``runs/synthesis_mapping_1.rst``). With the
flow's mapping the index's RTL at ``f1941cf`` gives 88,122 cells in the flow's synthesis, of which
sign-off's size check counts 79,948 (buffers and ties aside) against 63,000. It placed at -39.2 ps
and -0.35 ns on 21 endpoints (``make index-place FLOW_THREADS=4``, ``make index-report``), all in
the banks, on the path from an insert queue's head entry through the grant into the reserve. The
second clean build placed the index at -4.1 ps and -5.8 ps of TNS (``runs/clean_build.rst``), so
the changes cost about 35 ps at placement. The start flop drives eight loads from a SDFHx1 at 111
ps. After the tree stage and its repair (``make index-cts FLOW_THREADS=4``, ``make index-report
STAGE=4_cts``) the index read -2.3 ps on one endpoint (the emitter's turn register), where the
second clean build read -21.2 ps and -0.17 ns. Routing, closure and sign-off were not run on this
RTL.
