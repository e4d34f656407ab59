Mutant survivors and the bench
==============================

The mutant check drew 30 mutants over all modules and 20 in control logic. Each mutant sits in one
instance (one lane, or one bank of the index), and most of the survivors were in lanes that the
bench's small blocks seldom reached, because the dispatcher gives a block to the lowest free lane.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1174 s
           note: survivor 0 (all): rtl/lti_lz4_aligner.sv:330: bit 2 of ... inverted, in the logic of u_lane2.u_front.u_aligner.text_space
           note: survivor 2 (all): rtl/lti_tokenizer.sv:537: u_lane2.u_tokenizer.at_most_one stuck at 1 ...
           note: survivor 102 (control): rtl/lti_lz4_planner.sv:425: ... stuck at 1 ..., in the logic of u_lane3.u_front.u_planner.next_ready8

We rebuilt the signoff's mutant bench with the changed testbench and ran every drawn mutant over
the twelve runs before each sign-off run. The bench changes were these.

* The ``errors`` and ``timestamps`` runs enable one lane at a time, so their small blocks reach
  every lane.
* The ``timestamps`` input is valid in 30% of cycles, below the decoder's rate.
* The timestamp case ends some blocks with a two-pass timestamp and three one-byte tokens in the
  last word, and puts its long tokens in blocks of about 1 KB.
* ``literals`` fails above 560 cycles per block and ``ratio3`` above 140 link cycles per block.

The first form of the lane rotation lost the catch of a token aligner mutant (``span[21]`` stuck
at 1 in lane 1), which needs a token of 30 to 32 bytes with an upper-case letter in that lane.
Shorter blocks of long tokens brought it back.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Survivors, all modules
     - Survivors, control logic
   * - ``--out build/signoff/m``
     - 54f5780
     - 3 of 30
     - 5 of 20
   * - ``--out build/signoff/m2``
     - 2713d2c
     - 2 of 30
     - 4 of 20
   * - ``--out build/signoff/m3``
     - 663d57a
     - 1 of 30
     - 4 of 20

All three runs were ``signoff run signoff/lti_top.toml --only lock,design,bench,mutants -j 4``.
The bars are 26 of 30 and 14 of 20 caught. Of the five left, three change nothing at the ports and
two only the cycle counts, within every stated limit. The design review's test notes give each
one's cause. Coverage and gate-level simulation were not run.

Lane-level draw
---------------

The lane's own draw (``signoff/lti_lane.toml``) takes its mutants from the lane's RTL alone. The
mutated lane replaces all four lane instances, and the top-level bench runs against it. At commit
99419af it caught 24 of 30 and 13 of 20, below the bars of 26 and 14.

.. code-block:: text

   OPEN  mutants      0 of 2 items passed, 609 s
           fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent)
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

Most survivors needed a stimulus that the cases never gave, and four of them only cost cycles. We
changed only the bench and the cases, as listed below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change in the lane
     - Answer
   * - 32
     - C bit 14 of the held summary stuck at 0
     - two header errors with C and R above 0x3FFF, whose summaries return both as sent
   * - 15
     - a zone digit of the ISO recognizer taken as valid
     - ISO forms with one wrong zone byte, every fraction length at every word offset
   * - 17, 95, 100, 101
     - planner look-ahead and fill word selection; text stays correct
     - the workload run now fails above 560 cycles per block (565, 567, 567 and 563 with the
       mutants, 559 without)
   * - 108
     - match extension's end-of-input test off by one
     - a match whose last extension byte ends the input, and one cut after a 255 byte
   * - 91
     - fill state stays in payload when two last beats leave together
     - small blocks queued whole behind a block of 120 copies of one token on the same lane
   * - 23, 33
     - lane pointers of two replicating matches in one word
     - two blocks of back-to-back matches with offsets below 8
   * - 96
     - the second token slot's busy flag follows stage Q between shifts
     - blocks that end in a run of one-byte tokens, so the last word waits in the second slot
       while the word before still owes tokens
   * - 5
     - bit 0 of ``k + length`` inverted in the CRC length mask
     - equivalent, see below
   * - 92
     - a timestamp opening at byte 6 no longer covers bytes 6 and 7
     - equivalent, see below

The bound of 560 cycles per block on the workload is the specification's throughput limit. The
bench only reported the figure while the design missed it, and it now passes at 559. The new
blocks sit at the ends of the ``errors`` and ``timestamps`` cases. We ran every mutant that
these two runs caught in ``lm3`` again on the final cases, and each still fails them.

Two survivors cannot change an output, although the draw's proof did not finish within its time.

* Mutant 5. The mask keeps byte ``k`` when ``k + length >= 32``. Inverting bit 0 of the sum moves
  it between 2m and 2m + 1, and both lie on the same side of 32, so the mask never changes.
* Mutant 92. A timestamp found at byte 6 is at least 10 bytes long, so bytes 6 and 7 are digits,
  the next word is valid and its byte 0 is a digit. Bytes 6 and 7 then count as an ordinary run
  that does not end in the word, and the run carried into the next word is dropped at its byte 0,
  which the timestamp covers. No token completes from it and the carry state is cleared one word
  later.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Caught, all modules
     - Caught, control logic
   * - ``--out build/signoff/lm0``
     - 99419af
     - 24 of 30 (80%)
     - 13 of 20 (65%)
   * - ``--out build/signoff/lm1``
     - 4991654
     - 27 of 30 (90%)
     - 17 of 20 (85%)
   * - ``--out build/signoff/lm2``
     - 53bf6c1
     - 29 of 30 (97%)
     - 18 of 20 (90%)
   * - ``--out build/signoff/lm3``
     - dd6e318
     - 29 of 30 (97%)
     - 19 of 20 (95%)
   * - ``--out build/signoff/lm4``
     - 6359de7
     - 29 of 30 (97%)
     - 19 of 20 (95%)

Every run was ``signoff run signoff/lti_lane.toml --only lock,design,bench,mutants -j 3``. The
twelve runs take 6.2 s together in ``lm4``, and the whole bench passes at the top
(``signoff run signoff/lti_top.toml --only lock,design,bench --out build/signoff/q2`` at 6359de7).
Both items of the check pass from ``lm1`` on. The check itself still fails, because its open row
``lti_lane:mutants`` in ``signoff/pending`` no longer covers a failure and has to be removed.

The top-level draw still passes at dd6e318 with 29 of 30 and 16 of 20 (``signoff run
signoff/lti_top.toml --only lock,design,bench,mutants -j 3 --out build/signoff/qm``), the same
counts as before.

Second draw
~~~~~~~~~~~

To see how much the answers depend on the draw, we ran the lane with ``--seed 2``. At dd6e318 it
caught 26 of 30 and 16 of 20 (``lms2``), just above the bars. Two of its survivors were then
answered in the cases, and at 6359de7 it catches 28 of 30 and 16 of 20 (``lms2b``).

.. list-table::
   :header-rows: 1

   * - Mutant (seed 2)
     - Change in the lane
     - Answer or cause
   * - 5
     - bit 13 of the literal length lost in the checker
     - a literal run of 8,200 bytes in a 42-byte block must end input short (``errors``)
   * - 10
     - ``DELIM4`` or ``DELIM5`` never written
     - delimiters 0x85, 0xA7, 0xD7 and 0xF7 in the ``registers`` case, whose text uses them. The
       words are now written from ``DELIM7`` down, so a write that also lands two words up shows.
   * - 93
     - ``any_long`` held at 0
     - equivalent as far as we can see: a timestamp past 32 bytes covers the whole word before its
       last one, so it is always issued from the newer slot and never waits in the older one
   * - 98
     - the checker's short-match flag taken without ``in_valid``
     - equivalent: the record register only changes with a new record, so the flag only differs
       in cycles whose check result is not used
   * - 25
     - bit 12 inverted in the parser's literal-sum overflow test
     - equivalent: the sum is only wrong once the length before an extension byte reaches
       4,096, which means a run of at least 4,350 bytes. That exceeds the largest C, and the
       block ends input short either way.
   * - 92
     - the aligner's previous word written in idle cycles
     - survivor. It needs an idle cycle after a complete word that replicates from the word before,
       then a match that reads that word. Blocks of back-to-back short-offset matches at 30% input
       did not give it.
   * - 11, 103
     - a byte of the head piece of a long token, and the planner's started flag
     - not analysed

Only the default draw and seed 2 were run. Coverage and gate-level simulation were not.

Index-level draw
----------------

The index's own draw (``signoff/lti_index.toml``) mutates the index RTL alone, and the top-level
bench runs with the mutated index in place. At c81d2bd it caught 22 of 30, below the bar of 26.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 548 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
           note: survivor 0 (all): rtl/lti_index_bank.sv:292: '!head_marker[l] && head_store[l]' stuck at 1 ...
           note: survivor 19 (all): rtl/lti_index.sv:325: bit 0 of a constant inverted in 'drops + 4'd1' ...

Every survivor sits in one unrolled copy of a loop, so we traced each one in the draw's
``mutants/mutated.v`` to its bank, lane and slot. Four of them needed a stimulus that no case gave:
a pool that runs empty in every bank, drops in every slot, and blocks of other lanes that open
behind an older block and need its pages. We added these from the page pool rules and changed
neither the design nor the draw.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change in the index
     - Answer
   * - 0
     - bank 3 takes a page for an end marker or a dropped record whenever the slot's next record
       would start a page
     - bigbank: in each of eight groups every lane fills two banks of its own with 520 records, so
       bank 3's pool runs empty, its free list breaks and later blocks lose records
   * - 19
     - slot 3's drops in bank 5 are left out of the summary's dropped count
     - the same groups drop records in every slot and every bank, compared exactly
   * - 2
     - slot 2 counts as older than slot 6 after slot 6 has opened first
     - pagepool: in each of eight groups a block of 100 records a bank opens first and the other
       lanes follow, each lane in both of its slots. Slot 6's reserve wraps below zero when slot 2
       takes a page, and the run hangs.
   * - 28
     - a page take by slot 2 in bank 4 lowers slot 1's reserve only if slot 3 counts against it
     - the followers in these groups hold 520 records in each of two banks shared with the first
       block. Slot 1 keeps the pages that slot 2 took after it opened, stops at 28 pages, and the
       run hangs.
   * - 8
     - bank 6 sees lane 2 opening a slot in every cycle
     - survivor. Lane 3's first page in that bank waits one more cycle.
   * - 10
     - bank 4's permission for slot 0 leaves out the page taken in the same cycle
     - survivor. It shows only when a younger block takes a page in the cycle before slot 0
       reaches the edge of its reserve.
   * - 15
     - bank 5's arbiter grants no lane in one turn while the emitter reads the bank
     - survivor. The inserts wait until the read ends.
   * - 20
     - bank 5's skip request takes lane 1's head valid inverted
     - survivor. It changes only which bank the emitter reads next.

The planned blocks carry their lane and group in ``block_id``, and the bench enables the lanes for
each block and empties the engine between groups, so the order in which slots open is known. The
blocks of 520 records are compared exactly, because every block that shares their banks is older.
Both new bench checks were seen to fail once in a local case, with the lanes of a planned pair
swapped and with an unplanned block after a planned one.

Slots of two lanes opening in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No run had opened two lanes' slots in the same cycle, so the rank of a bank's reserve among lanes
that open together was not reached. The end of bigbank now sends nine cross-bank pairs back to
back on lanes 0 and 1, with the first block led by 360 to 424 spaces. A monitor on the index's
opening vector, in a local copy of the bench, gave these cycles between the two openings:

.. list-table::
   :header-rows: 1

   * - Lead (bytes)
     - 360
     - 368
     - 376
     - 384
     - 392
     - 400
     - 408
     - 416
     - 424
   * - Lane 1 opens after lane 0 by
     - 4
     - 3
     - 2
     - 2
     - 0
     - -1
     - -1
     - -3
     - -4

With the rank term taken out of ``opened_reserve`` in a local copy of the RTL, the pair at 392
deadlocked (``hang: no beat moved for 30000 cycles, 2 blocks outstanding``) and every other pair
passed. A lead of 120 bytes or less did not move the first opening at all, since the decoder
runs ahead of the tokenizer at the start of a block.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Caught, all modules
     - Caught, control logic
   * - ``--out build/signoff/index_mut``
     - c81d2bd
     - 22 of 30 (73%)
     - 20 of 20
   * - ``--out build/signoff/index_mut2``
     - 0fc4f92
     - 26 of 30 (87%)
     - 20 of 20

Both were ``signoff run signoff/lti_index.toml --only lock,design,bench,mutants -j 3``. In the
second, both items of the check pass, and the check fails only because the open row
``lti_index:mutants`` no longer covers a failure. The twelve runs take about 14 s together, 5.4 s
more than before, for bigbank (3.9 s) and pagepool (2.0 s).

The other two draws still pass at 0fc4f92. The lane's catches 29 of 30 and 19 of 20 (``signoff
run signoff/lti_lane.toml --only lock,design,bench,mutants -j 3 --out build/signoff/lane_mut``),
as before, with the same survivors 5 and 92. The top's catches 28 of 30 and 16 of 20 (``--out
build/signoff/top_mut``). Its two survivors over all modules, both in lane 3's output aligner
(``pick_window``), also pass all twelve runs of the bench of c81d2bd against the same mutated
netlist, so the new cases lost no catch. The top's draw has moved since dd6e318 with the RTL, and
it was not run whole on the bench of c81d2bd.

Top-level draw, lane 3's output aligner
---------------------------------------

At ccac8dc the top's draw caught 28 of 30 and 16 of 20. Both survivors over all modules sit in
lane 3's byte picks, each in one unrolled copy of the loops over output byte, lane and rotation.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 670 s
           note: survivor 1 (all): rtl/lti_lz4_aligner.sv:242: 's2_kind[j] == LANE_MATCH0' inverted, in the logic of u_lane3.u_front.u_aligner.pick_window
           note: survivor 29 (all): rtl/lti_lz4_aligner.sv:245: 's2_match_rot[1] == 3'(r) && s2_kind[j] == LANE_MATCH1' stuck at 1, in the logic of u_lane3.u_front.u_aligner.pick_window

We found each copy in the draw's ``mutants/mutated.v`` from the constants that its terms compare
against. The ``s2_index`` registers were told apart by their defaults, 8 + b for byte b.

* Mutant 1 is the copy for output byte 7, lane 0 and rotation 7. Byte 7 points at lane 0 of its own
  word only in a match with an offset of 7 or 1 whose pointer ends there. If byte 0 is then the
  last byte of a first match of offset 8n + 1 (rotation 7), byte 7 loses its only pick and reads as
  zero. Otherwise it takes the first match's window byte 7 on top of its own byte. No case gave
  lane 3 such a word. The two blocks of back-to-back short-offset matches in ``errors`` run on
  lane 2, and a monitor in a local copy of the bench counted, in lane 3 over the ``errors`` run,
  one word of the second kind and none of the first.
* Mutant 29 is the copy for output byte 1, lane 6 and rotation 6. It only acts while
  ``s2_index[1]`` is 14, which cannot happen (see below).

The ``errors`` case now ends with eight blocks of about 1.2 KB, two on each lane. In three
quarters of the places, a match of offset 9, 17, 25 or 33 ends on byte 0 of a word and a match of
offset 7 follows after up to three literals, or one of offset 1 with none, so that byte 7 copies
byte 0 within the slice. In the rest, a literal on byte 0 is followed by a match of offset 1. With
these blocks the monitor counts 80 to 88 words of the first kind on each lane and 21 to 45 of the
second. Blocks 07000400 and 07000401 run on lane 3, and mutant 1 fails both:

.. code-block:: text

   BENCH FAIL test=errors t=6070.563 ns: block 62 id 07000400: tlast on beat 36, expected on beat 28
   BENCH FAIL test=errors t=6201.640 ns: block 63 id 07000401: tlast on beat 31, expected on beat 25

Mutant 29 cannot change an output. Byte 1 points at its own lane (index 9) unless it is a
replicating byte, and a replicating byte points below its own lane, into the previous word or at
lane 0 (index 1 to 8). Lane 6 of the same word (index 14) is never chosen, whatever the stage 1
registers hold, and ``s2_index`` is loaded in every cycle. A SAT run on the aligner alone agrees.
With the registers free in the first step, it finds no model for 14 in byte 1's field in the second
step (bits 27 to 24 as Yosys packs the array), and finds one for 1, 2, 8 and 9.

.. code-block:: text

   yosys -p 'read_slang --top lti_lz4_aligner --single-unit --ignore-timing --ignore-assertions
             -Irtl rtl/lti_pkg.sv rtl/lti_lz4_aligner.sv; proc; flatten; memory; opt;
             sat -seq 2 -set-at 2 s2_index[27:24] 14'
   SAT solving finished - no model found.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Caught, all modules
     - Caught, control logic
   * - ``--out build/signoff/mut0``
     - ccac8dc
     - 28 of 30 (93%)
     - 16 of 20 (80%)
   * - ``--out build/signoff/mut1``
     - 0a927bb
     - 29 of 30 (97%)
     - 16 of 20 (80%)

Both were ``signoff run signoff/lti_top.toml --only lock,design,bench,mutants -j 3`` and drew the
same mutants. The control survivors (94, 96, 104 and 108) are unchanged, and the first three are
in the design review's test notes. In ``mut1`` every run of the bench passes, and the workload
still gives 559 cycles per block against the bound of 560. The ``errors`` run takes 7,809 core
cycles instead of 6,706, and 0.42 s instead of 0.36 s (the fastest of five runs of each case on one
bench build). That is about 0.5% of the twelve runs together, which took 12.0 s in ``mut0`` and
9.7 s in ``mut1`` on a loaded machine. Coverage and gate-level simulation were not run.

Top-level draw, the emitter's last bank
---------------------------------------

At 3cdc8e5 the top's draw caught 29 of 30 and 16 of 20 (``build/signoff/lti_top.p8b``). One of
the four control survivors sits in the emitter's posting word selection.

.. code-block:: text

   108,control,survived,,"rtl/lti_emitter.sv:200: 'rank < need' stuck at 0 in 'holding[k] && rank < need', in the logic of u_index.u_emitter.taken"

The selection looks at the eight banks in turn from ``turn_q``, the bank that held the most words
two cycles earlier, and reads copy ``k`` when that bank holds words and fewer than ``need``
(4 minus the words already in the beat) of the banks before it do. In the draw's
``mutants/mutated.v`` the mutated compare takes the sum of seven holding terms on its left, and
its own holding term reads ``remaining_q`` at ``turn_q + 7``, so it is copy 7, the bank just below
``turn_q``:

.. code-block:: text

   assign _060532_ = _062192_ + 3'h7;
   assign _060531_ = \u_index.u_emitter.remaining_q [_060532_];
   assign _060471_ = 3'h4 - _062164_;
   assign _060600_ = _060598_ < _060471_;
   assign _080431_ = _060600_ & ~(_080477_[108]);
   assign _060601_ = _060539_ && _080431_;

With the mutant, bank ``turn_q - 1`` is never read in a cycle in which fewer than ``need`` other
banks hold words, which is exactly when the RTL reads it. The same ``chosen[7]`` drives ``take``, ``taken`` and the word positions, so the
counts stay consistent and the word is read a few cycles later, once the heaviest bank has moved.
No word is lost and P does not change. What changes at the ports is the order of posting words,
which the interface leaves free, and the number of cycles that a packet takes. The mutant cannot
hang the emitter, because a bank that alone holds words becomes the heaviest two cycles later. On
log text all eight banks hold words until the tail of a packet, so the mutant seldom acts there.
The draw's netlist, built with the bench, gave 560 cycles per block on the workload instead of
559, which is still within the bound.

No check covered the emitter's rate, so we wrote down the rule that its read scheme gives (see
the Emitter section of the specification) and made the bench check it.

* While four banks hold words of the block, every cycle reads four words and completes a beat. A
  bank with more than t words still holds some after t cycles, whatever the read order, so the
  first c4 posting beats leave back to back, c4 being the fourth largest word count.
* The bench applies this to every good packet whose block is the only one in the engine, with
  ``m_axis_tready`` high for the whole packet. In the twelve runs that is one packet in each of six
  other runs and the new bigbank blocks below.
* ``bigbank`` now ends with one block alone on each lane, with 40, 48, 56 or 64 records in each
  of four physical banks, banks 0 and 7 among them. On equal counts the heaviest bank is the
  lowest, bank 0, so bank 7 is copy 7.

The mutant fails all four blocks, each at its second posting beat:

.. code-block:: text

   BENCH FAIL test=bigbank t=44079.121 ns: block 54 id 05801100 posting beat 1 left 2 cycles after the one before, but the first 24 posting beats must be back to back
   BENCH FAIL test=bigbank t=44362.021 ns: block 55 id 05801201 posting beat 1 left 2 cycles after the one before, but the first 28 posting beats must be back to back
   BENCH FAIL test=bigbank t=44673.211 ns: block 56 id 05801302 posting beat 1 left 2 cycles after the one before, but the first 32 posting beats must be back to back
   BENCH FAIL test=bigbank t=44899.531 ns: block 57 id 05801403 posting beat 1 left 2 cycles after the one before, but the first 20 posting beats must be back to back

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Caught, all modules
     - Caught, control logic
   * - ``build/signoff/lti_top.p8b``
     - 3cdc8e5
     - 29 of 30 (97%)
     - 16 of 20 (80%)
   * - ``--out build/signoff/mut108``
     - 7197589
     - 29 of 30 (97%)
     - 17 of 20 (85%)

Both were ``signoff run signoff/lti_top.toml --only lock,design,bench,mutants -j 3`` and drew the
same mutants. The survivors left are 29 over all modules and 94, 96 and 104 in control logic, as
before. Every run of the bench passes on the RTL, and the workload still gives 559 cycles per
block. bigbank takes 48,059 core cycles instead of 46,926, and about 2.8 s of wall time either way.
The mutant took 25 cycles more than the RTL over the four new blocks. Coverage is unchanged at
2,643 of 2,660 lines and 922 of 933 branches (``signoff run signoff/lti_top.toml --only
lock,design,bench,coverage -j 3 --out build/signoff/cov108``), and ``make model-test`` passes.
Gate-level simulation was not run.

Survivors at the final RTL
--------------------------

At the final RTL the index's own draw left four survivors over all modules (``build/signoff/lti_index.s9``,
26 of 30 and 20 of 20) and the top's draw three in control logic and one over all modules (29 of 30
and 17 of 20). We answered each with a case, a proof, or the reason why neither is possible. The RTL
is unchanged.

Proofs
~~~~~~

``make mutant-proofs`` (``scripts/mutant_proofs.py``) writes each mutant as a copy of its module
with the drawn copy of the loop changed, proves it against the RTL, and does the same for a mutant
that the bench catches, which must fail. Its output on the final RTL:

.. code-block:: text

   PASS top29: equivalent (must be equivalent), lane 3 aligner, pick of window byte 12 for output byte 1 (lane 6, rotation 6) stuck at 1
   PASS top1: not proven (must be not proven equivalent), lane 3 aligner, match 0 test inverted for output byte 7 (lane 0, rotation 7), caught by errors
   PASS top96: equivalent (must be equivalent), insert queue entry 1 loads on a push whatever valid_q[1] holds (bank 0, lane 0)
   PASS queue_head: counterexample (must be not proven equivalent), insert queue entry 0 loads on a push whatever valid_q[0] holds

* Top 29. Yosys matches the registers of the aligner and its mutant by name and proves every
  match by induction over two cycles (``equiv_simple -seq 2``, ``equiv_induct -seq 2``, 3,782
  cells). The mutated pick acts only while ``s2_index[1]`` is 14, and that register is loaded in
  every cycle with a value that is never 14, so the proof holds from any state after the first
  edge. For top 1 the same script leaves one cell unproven.
* Top 96. The mutant is equivalent only while no push meets a full queue. That is a property of the
  insert credit loop, so the proof (SymbiYosys, k-induction of depth 24 with Yices) covers the loop:
  a crossbar station from the RTL with free lane inputs, the index's input flops and reset tree
  copied from ``lti_index``, the four queues of one bank beside their mutants, any pop of a valid
  head, and the pop returned as the credit from a flop (``tb/proofs/lti_queue_credit_proof.sv``).
  It holds from three cycles of reset without a later one. A later core reset lasts 16 cycles and
  clears both ends of the loop. With entry 0 changed instead, the base case fails at step 8.

New cases
~~~~~~~~~

* Top 104 (lane 2's ``decode_active`` set instead of cleared at the decode end and at a length
  error). It is not equivalent, so it gets a case and no proof. After a length error
  (``last_error``) the planner stops taking commands, but the checker has not stopped, and the
  mutant's parser goes on parsing and pushing commands. If the queue was empty, the first push
  moves the planner's ``keep_pos``, and with it the parser's read limit of eight stream words
  past that position. When this happens in the cycle in which the next header is taken, with no
  stream read in flight (``header_ready`` needs ``stream_pending`` at 0), the parser requests a
  word of the old block. The word lands three cycles later in the new block, whose parser
  counters were reset by the header, so the good block behind the cut one decodes wrong. On the
  RTL the parser requests nothing from the cycle after the decode end or the length error, and
  ``decode_active`` is always 0 when a header is taken.

  ``errors`` now ends with 56 planned pairs, fourteen on each lane, at the full input rate. The
  bench now sends planned blocks at the full rate, and ``send_by_lane`` leaves them to
  ``send_planned``, so the cycle of each header is fixed. Each pair is a packet with C = 400
  whose tlast comes after 9 to 16 of its 25 payload beats, inside a literal length extension of 6
  to 13 bytes of 0xFF (after one sequence in six of the fourteen), and then a good block of about
  300 bytes. We chose the pairs in a local sweep of 720 of them on lane 2, with 1 to 30 bytes of
  extension and 5 to 16 beats, and a monitor in a local copy of the bench. The stale request
  came in 14 of them: without the sequence where the extension is 3 bytes shorter than the beats
  sent, and with it at 7, 8, 9, 11, 12 and 13 bytes for 11 to 16 beats. The case holds exactly
  these. The mutant fails the first six pairs on lane 2, and the bench stops after 12 errors:

  .. code-block:: text

     BENCH FAIL test=errors t=7366.245 ns: block 75 id 07800212: tlast on beat 0, expected on beat 22
     BENCH FAIL test=errors t=7366.245 ns: block 75 id 07800212 beat 0 field error code: got summary 000000000000000000000000000000000000000000000024012a012c07800212, expected 000000060002000300080009000400050007000600000000012a012c07800212

  The monitor's copy of the bench, without the stop, saw the stale request in all fourteen pairs
  on lane 2 and 28 errors.

  .. list-table::
     :header-rows: 1

     * - ``errors``
       - Blocks
       - Core cycles
       - RTL
       - Mutant 104
     * - before
       - 70
       - 7,809
       - BENCH PASS
       - BENCH PASS
     * - after
       - 182
       - 17,921
       - BENCH PASS
       - BENCH FAIL, good blocks on lane 2 end as errors

  The mutant was a local copy of the RTL in which ``u_lane2`` alone holds the changed front, built
  with the committed bench, and both rows come from the same two builds. We built no mutant of the other lanes, so their pairs are only known
  to pass on the RTL. All twelve runs pass on the RTL with the same figures as before (559 cycles
  per block on the workload, 500 on literals, 99 link cycles on ratio3), and took 15.6 s together
  on a loaded machine, ``errors`` 1.8 s of it. Sign-off's own mutant check at a782980 catches 104
  with ``errors`` (see Runs below).

  Two more effects of the mutant were found by reading the RTL and were not simulated. Its parser
  goes on reading up to eight words past ``keep_pos`` after the decode end, which can hold
  ``stream_pending`` and delay the next header by a few cycles. And a decoder error that it finds
  after a length error shows on the lane's ``sts_error`` once ``last_error`` falls, between
  blocks. The top ignores it there, because it reads ``sts_error`` only with ``sts_done``.
* Top 94 (lane 1's planner counts a replicated head match as a history read). ``literals`` now
  ends with eight blocks whose words each start with a 4-byte match of offset 1 to 7 and end with
  the first 4 bytes of a 12-byte match of offset 16 to 64, so the slice holds one replicating and
  one reading match. The decoder keeps 8 bytes a cycle on them. The run gives 500 cycles per
  block on the RTL and 581 with the mutant, against the bound of 560.
* Index 10 (bank 4's permission for slot 0 leaves out the page taken in the same cycle). With no
  older block short of pages, a take that leaves one free page lets slot 0 take a page in the
  next cycle from an empty pool. ``pagepool`` now ends with four groups in which lanes 3, 0, 1 and
  2 open blocks of 200, 420, 20 and 300 records in physical bank 4 (59 pages against 32), with lane
  0's block led by 0, 80, 160 or 240 spaces, so its slot alternates. The group was first found in
  a random search of such groups, and every lead triggers it. The mutant fails on the relaxed
  checks:

.. code-block:: text

   BENCH FAIL test=pagepool t=29635.190 ns: block 56 id 0cc00832 posting record 097c86a8 (hash[31:15] 012f9 split 0 kind 0 offset 1704) appears twice
   BENCH FAIL test=pagepool t=29858.681 ns: block 54 id 0cc00810 carries 462 records, its kept counts sum to 461
   BENCH FAIL test=pagepool t=29858.681 ns: block 54 id 0cc00810 posting record 101e8178 (hash[31:15] 0203d split 0 kind 0 offset 376) is not a token of the block

The pagepool run takes 2.3 s instead of 2.0 s.

Survivors left
~~~~~~~~~~~~~~

Index survivors 8, 15 and 20 change the index's timing only. We built the draw's mutated netlist
with a local copy of the bench that prints every output beat and compared each mutant with the
RTL, beat by beat and cycle by cycle.

* In the ten traffic runs at 02cb177, before the new cases, every beat of all three mutants leaves
  with the same data in the same cycle, although a monitor in a local copy of the bench saw the conditions of mutant 15 in 17
  cycles of four runs.
* In 30 random planned cases of eight groups, with 4 to 240 records a block in physical banks 5
  and 6, mutant 8 changed 25 cases, 15 changed 14 and 20 changed all 30. Packets moved by up to 25,
  47 and 178 cycles, and posting words changed order. Summaries, Bloom beats and the set of records
  changed only in blocks that overflowed a bank beside other blocks, whose dropped counts moved by 1
  to 34 records. The bench passed every case with every mutant.

Order of posting words, timing within the stated limits, and the records that a block drops when
it shares an overflowing bank with others are all left free by the specification. No check written
from it can fail these mutants, and a proof cannot show them equivalent, so they stay as survivors.

A second reading of the three at 3fb5262 (the index's draw there again 27 of 30 and 20 of 20, the
same survivors; local mutated copies of the RTL and a monitor in a local copy of the bench over the
twelve runs, all passing) corrects that claim for mutant 8.

* Mutant 8 is bank 6 with lane 2's opening term held at 1 in ``lane_opening``. It refuses a first
  page that the rules allow, 12 times over the twelve runs, nine of them a lane 3 token that found
  bank 6's queues empty with no record pending. That token then waits one cycle more, although no
  lower lane opens a slot in that cycle, so the uncontended descriptor path takes seven cycles. The
  specification (Index timing) allows that refusal only when a lower lane opens in the same cycle,
  so the mutant breaks a stated rule. No check sees it: the ports give no latency for
  ``ins_credit``, and the bank's own six-cycle assertion counts ``page_hold`` as a page wait and
  excuses this wait too. It cannot drop a record, hang or change a summary, since it only takes
  away a permission and the slot's next permission comes from unchanged logic. A check that would
  catch it (the six-cycle assertion without the ``page_hold`` excuse for a refused first page) was
  not written.
* Mutant 15 (bank 5, turn 3, lane 0's ``grant_busy`` held at 0) acts in 18 cycles over the twelve
  runs. While the emitter reads bank 5 it makes inserts wait for the end of the read run instead of
  taking the pending register with the Bloom write going ahead. No rule at the ports bounds that
  wait. Drops follow the same test, a lane waiting for a page never meets the condition (R2-2), and
  a read run is at most one block's words in the bank, so it cannot hang.
* Mutant 20 (bank 5, lane 1's ``head_valid`` inverted in ``post_waiting``) changes only whether the
  emitter skips bank 5, in hundreds of cycles (in ``workload`` 138 extra skips and 64 missed ones).
  An extra skip needs a record stored during a read, so another block in the engine, where the
  specification already exempts skips from the posting-rate rule. A missed skip lets lane 1 wait out
  the read run, against the Index timing sentence that such a bank is skipped by the next posting
  read, but nothing at the ports bounds it.

The same probe found the throughput miss on other log streams (:doc:`throughput_variants`).

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Scratch copies of the RTL or bench, built with the committed bench, were used once to see each new
or named check fail:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``hotbank`` at most 560 cycles per block
     - one staging entry per lane and bank (``DSC_CREDITS`` = 1)
     - 634 cycles per block, fails (558 on the RTL)
   * - ``errors`` and ``timestamps``: both values of ``block_id[2:0]`` and R[2:0] on every lane
     - the check applied to ``bigbank``, whose planned ids fix the low bits
     - fails on all four lanes
   * - crossbar ``transit_bound`` (edges 0 to 2 of the descriptor path)
     - a station that requests one cycle after a descriptor enters
     - assertion fails in ``literals``
   * - index bank write check (edges 3 to 6)
     - the Bloom write enable one cycle late
     - assertion fails in ``literals``
   * - summary comparison on ``ins_data`` bits 2:0
     - bit 1 of physical bank 2 held at 0
     - ``errors``, ``timestamps`` and ``workload`` fail on R and ``block_id``

Two more scratch copies of the top inverted ``ins_data`` bits 2:0 at physical banks 4 to 7, and
bits 2:0 of every token at all eight banks. Both passed all twelve runs, as the interface notes
predict for unread bits.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Caught, all modules
     - Caught, control logic
     - Survivors
   * - ``--out build/signoff/top_mut_t1``
     - d366a75
     - 29 of 30 (97%)
     - 18 of 20 (90%)
     - 29, 96, 104
   * - ``--out build/signoff/index_mut_t2``
     - 6cc8538
     - 27 of 30 (90%)
     - 20 of 20
     - 8, 15, 20 (18 proved equivalent by the draw)
   * - ``--out build/signoff/top_mut_t3``
     - ac78fe0
     - 29 of 30 (97%)
     - 18 of 20 (90%)
     - 29, 96, 104
   * - ``--out build/signoff/lane_mut_t3``
     - ac78fe0
     - 29 of 30 (97%)
     - 19 of 20 (95%)
     - 5, 92 as before
   * - ``--out build/signoff/index_mut_t3``
     - ac78fe0
     - 27 of 30 (90%)
     - 20 of 20
     - 8, 15, 20
   * - ``--out build/signoff/top_mut_104b``
     - a782980
     - 29 of 30 (97%)
     - 19 of 20 (95%)
     - 29, 96 (104 caught by errors)
   * - ``--out build/signoff/lane_mut_104``
     - a782980
     - 29 of 30 (97%)
     - 19 of 20 (95%)
     - 5, 92 as before
   * - ``--out build/signoff/lane_mut_fix``
     - 65beddf
     - 29 of 30 (97%)
     - 19 of 20 (95%)
     - 5, 92 as before

Every run was ``signoff run signoff/NAME.toml --only lock,design,bench,mutants -j 3`` or ``-j 4``,
and all items of each passed. Mutant 94 is caught by literals and mutant 10 by pagepool. An index
draw started at 02cb177 was stopped when the literals case changed under it. The twelve runs pass
on the RTL, the workload still gives 559 cycles per block, and they take about 12 s together.
Coverage at the top is unchanged at 2,643 of 2,660 lines and 922 of 933 branches (``signoff run
signoff/lti_top.toml --only lock,design,bench,coverage -j 4 --out build/signoff/top_cov_t3`` at
27733ed). Gate-level simulation, the lane's and the index's coverage and the other sign-off checks
were not run. At a782980 the top's draw was run again (``-j 4``), with the same mutants as in the
release run of the second clean build, where 104 survived. Its bench took 44 s with the Verilator
build and its mutants 529 s. The lane's draw there is unchanged, and the lane's and the index's
bench checks pass (``build/signoff/lti_lane_bench_104``, ``build/signoff/lti_index_bench_104``).
Coverage, gate-level simulation and the index's draw were not run at a782980.
At 65beddf, with the parser's fix for long length extensions (:doc:`parser_extension_hang`), the
lane's draw (``-j 4``) again caught 29 of 30 and 19 of 20, survivors 5 and 92; its bench and
mutants took 297 s. The top's draw ran in CI on a clean clone of b1a1fb7, which has the same RTL and cases
(``--only lock,design,bench,mutants,coverage -j 6``, ``build/signoff/lti_top.ci``): 29 of 30 and 19
of 20, survivors 29 and 96, with 2,648 of 2,661 lines and 927 of 935 branches covered. The
index's draw was not run on that commit here.

Draws on the RTL with fewer cells
---------------------------------

The lane's and the index's RTL changes for fewer cells (:doc:`lane_cell_reduction_1`,
:doc:`index_cell_reduction_1`) give the draws other netlists, so other mutants. At ``f1941cf``
(``signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage -j 4``):

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All modules
     - Control logic
     - Survivors
   * - ``--out build/signoff/lti_lane.func``
     - f1941cf
     - 28 of 30 (93%)
     - 19 of 20 (95%)
     - 5, 20, 92
   * - ``--out build/signoff/lti_index.func``
     - f1941cf
     - 27 of 30 (90%)
     - 20 of 20
     - 8, 13, 18
   * - ``--out build/signoff/lti_lane.mut2``
     - f1941cf, registers case changed
     - 29 of 30 (97%)
     - 19 of 20 (95%)
     - 5, 92 as before

Lane mutant 20 holds column 4 of one row of the tokenizer's new delimiter map lookup at zero, so
one byte value whose low nibble is 4 is never a delimiter. No case set such a byte as a delimiter.
The ``registers`` case now adds every byte 0x?4 to its delimiters and ends its last block with
each of them at every offset of an eight-byte word, and it catches mutant 20. The case passes on
the RTL before the change too.

Index mutants 13 and 18 are new draws in the bank. Mutant 13 holds one ``!ahead_busy`` term of bank
5's round robin at zero, so while the emitter reads the posting port one lane can be granted in a
turn where a lane ahead of it is also ready. Mutant 18 inverts queue 1's ``head_valid`` in bank 5's
request to the emitter to skip its next read. From the RTL, both change only which lane a bank
serves first and when the emitter reads a bank, which the specification leaves free, like the
earlier survivors 15 and 20. This was read from the RTL and not proven. Mutant 8 is the survivor
described above. Coverage at f1941cf: lane 99.5% of lines and 98.9% of branches, index 99.7% and
99.5%.

The top's draw on the same RTL ran in CI on a clean clone of ``41a752c`` (``--only
lock,design,bench,mutants,coverage -j 6``, ``build/signoff/lti_top.ci``): 29 of 30 and 19 of 20,
survivors 29 and 105. Mutant 29 is the one that ``make mutant-proofs`` proves equivalent, and the
proofs all pass on this RTL, top96 included. Mutant 96 is caught in this draw. Mutant 105 is new:
``used[macro]`` inverted in one copy of the logic that forms lane 1's fill ``chosen`` bits
(``rtl/lti_lane_fill.sv`` line 161). It is traced below, and ``ratio3`` now catches it.

Top survivor 105, the fill's fourth word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the draw's ``mutants/mutated.v`` the select bit 105 is XORed into the ``used`` bit that lane 1's
fill looks up for word 3, the high word of the second beat (``next_beat[127:64]``). The lookup index
is bits 1:0 of ``base_word + 2 * beat_index + 3``, and the inverted bit feeds the one term that sets
both ``chosen[3]`` and ``done_next[3]``. Words 0 to 2 keep their own, unchanged terms.

.. code-block:: text

   assign _009994_ = _009993_ + 2'h3;                        // word 3's address
   assign _000137_ = _009994_[1] ? _000136_[1] : _000136_[0]; // used[macro]
   assign _097271_ = _010040_ ^ _097321_[105];               // _010040_ = _000137_
   assign _010043_ = ! _097271_;
   assign _010044_ = _010038_ && _010043_;                   // writes != 2
   assign _010048_ = _010044_ && _010047_;                   // not the output word's macro

The four candidate words have consecutive addresses, so they always lie in four different macros,
and ``used`` never holds word 3's macro when word 3 is tested. The term is always true in the RTL
and always false in the mutant, which therefore never writes word 3 from the second beat. The word
waits until its beat becomes the head and is written there as word 1, with the same row and data.
No word is skipped or written twice, no macro takes two words in a cycle, and the history holds the
same bytes when the decoder reads them. Only the cycle of the write moves, so the mutant is not
equivalent, but it shows only in the timing of ``s_axis_tready``.

The timing is the fault of DR-2 in the design review. While the decoder writes an output word in
every cycle, that write holds one macro, and without word 3 the fill writes one word per cycle
instead of two. The lane returns input credits at half rate, and ``s_axis_tready`` falls in every
other cycle of the packet. In ``ratio3`` lane 1's four blocks held the link 129 to 148 cycles
instead of 91 to 106, but the check took the average over all 16 blocks, which rose only from 99
to 108 against the bound of 140.

No case alone can catch the mutant under that check. A fill at half rate at most doubles the link
time of one lane's blocks, and one lane's blocks move the run's average by a quarter of their
change. We therefore changed both the check and the case.

* ``ratio3`` fails when any block holds the link more than 140 cycles, and it reports the longest
  (``FIGURE ratio3_link_busy_cycles_max``). All four lanes are one design, so a lane that needs
  longer for a block at 3:1 needs it in every instance, and four blocks then no longer pass in 560
  cycles.
* ``ratio3`` ends with 16 blocks at 3.05:1 (C = 1,345, 86 link beats) in which nothing holds the
  decoder's output, so that it writes a word in nearly every cycle of the packet. After a lead of
  eight words, each sequence is one new 8-byte word and a 31-byte match at a multiple of 8 bytes.
  The dispatcher gives four of them to each lane.

We simulated the draw's mutated netlist with the draw's bench arguments (``+verilator+seed+1
+verilator+rand+reset+1 +test=ratio3 +period_ns=0.943 +signoff_mutant=N``), in a bench built with
the draw's Verilator command and the changed testbench.

.. code-block:: text

   FIGURE ratio3_link_busy_cycles_per_block 110
   FIGURE ratio3_link_busy_cycles_max 149
   BENCH FAIL test=ratio3 t=4866.352 ns: block 17 id 03000101 on lane 1 holds the link 149 cycles at 3:1, more than 140

.. list-table::
   :header-rows: 1

   * - ``ratio3``
     - Netlist
     - Mean link cycles
     - Longest
     - New blocks, lane 1
     - Result
   * - before
     - unmutated (``N`` = 150)
     - 99
     - 106
     -
     - BENCH PASS
   * - before
     - mutant 105
     - 108
     - 148
     -
     - BENCH PASS (BENCH FAIL with the new check)
   * - after
     - unmutated (``N`` = 150)
     - 99
     - 106
     - 100
     - BENCH PASS
   * - after
     - mutant 105
     - 110
     - 149
     - 149
     - BENCH FAIL

The "before" rows are the committed case, and the new check alone already fails the mutant on its
block 9 (148 cycles). The new blocks give each lane four blocks that fail it, all at 149 cycles
on lane 1. To reach the other lanes, a local copy of the RTL inverted the same term in one lane's
fill at a time, chosen at run time, and was built with the changed bench. ``ratio3`` fails with
it in each lane, and passes with no lane changed.

.. list-table::
   :header-rows: 1

   * - Changed lane
     - Mean link cycles
     - Longest block
     - Result
   * - none
     - 99
     - 106
     - BENCH PASS
   * - 0
     - 110
     - 149 (block 4)
     - BENCH FAIL
   * - 1
     - 110
     - 149 (block 17)
     - BENCH FAIL
   * - 2
     - 110
     - 152 (block 14)
     - BENCH FAIL
   * - 3
     - 110
     - 149 (block 23)
     - BENCH FAIL

All twelve runs pass on the RTL (``make build/bench/obj/Vlti_tb THREADS=4``, each run with
``+period_ns=0.943``). The workload still gives 559 cycles per block, literals 500, hotbank 558 and
repeat 298. ``ratio3`` gives a mean of 99 and a longest block of 106 link cycles, and its cycles per
block fell from 577 to 554 because the new blocks decode faster than the log text. The run takes
0.9 s instead of 0.5 s.

The RTL's own fill does not keep 16 bytes per cycle either. From about the 21st beat of a packet,
when the decoder's output starts, the link stalls for one cycle after every four or five beats in
every ``ratio3`` block (a monitor in a local copy of the bench printed each stalled beat), so a
block of 86 link beats holds the link about 100 cycles. That is within the bound, but below the
rate that the specification gives for the two-beat fill buffer. A cycle model of the word selection
with four input credits shows the same rate, with the buffer often holding a single beat when one
of its two words meets the output write. This was not traced in the RTL.

Sign-off's check on the changed bench and case draws the same 30 and 20 mutants, and catches 29
of 30 and 20 of 20, mutant 105 with ``ratio3``. Survivor 29 is the one that ``make mutant-proofs``
proves equivalent. Coverage is 2,722 of 2,735 lines and 889 of 897 branches.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 190 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  mutants      2 of 2 items passed, 760 s
           note: survivor 29 (all): rtl/lti_lz4_aligner.sv:255: ... in the logic of u_lane3.u_front.u_aligner.pick_window

The run was ``signoff run signoff/lti_top.toml --only lock,design,bench,mutants,coverage -j 4
--out build/signoff/top_mut105``. The lane's and the index's draws, gate-level simulation and the
other sign-off checks were not run on this change, and ``make mutant-proofs`` was not run again.

Draw with the lane claimed at the input port
--------------------------------------------

With the input admission fix (:doc:`input_admission`) the dispatcher's text changed, and so did
its draw (``signoff run signoff/lti_top.toml --only lock,design,bench,mutants -j 4 --out
build/signoff/top_mut``, 760 s for the mutants): 28 of 30 and 19 of 20, survivors 19, 29 and 105.
Mutant 29 is the one above, and 105 survived because that branch of the work did not yet have
the changed ``ratio3`` case that catches it. Mutant 19 is new. It inverts bit 1 of lane 1's next slot
count whenever the count changes (``rtl/lti_dispatcher.sv`` line 173). Counting from reset, the
changes alternate in parity with the count, so the mutant's count is 3 where the true one is 1
and equal to it otherwise. The count is only read as nonzero, so no output changes. This was read
from the netlist of the draw and the RTL, and not proven. A version that inverts the bit on lane
3's decrement alone does change the outputs, and ``registers`` and ``timestamps`` catch it.
