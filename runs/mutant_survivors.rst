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
