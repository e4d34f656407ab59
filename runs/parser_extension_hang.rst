Parser hang on long length extensions
=====================================

A lane hung on a malformed block whose literal length extension ran 63 or more bytes of 0xFF.
The block had a good header and the right number of beats. It was found while the top's mutant
survivor 104 was worked on (:doc:`mutant_survivors`), in a local case of blocks that start with
``0xF0`` and ``n`` bytes of 0xFF: at ``n`` = 62 the block ended with its error, at 63 and 70 the
bench stopped on a hang after 30,000 cycles.

Cause
-----

The parser reads a stream word only while it lies within eight words of ``keep_word``, the lowest
word that the planner still needs, since the stream buffer holds eight words. The planner moves
``keep_pos`` only while it holds a command, and an extension run issues no command until it
ends. At the start of a block ``keep_pos`` is 0, so the parser could walk 61 extension bytes and
then waited for a word that the planner would never free. The same holds for a match length
extension once the planner has emptied its queue. A valid block never has more than 17 bytes of
0xFF in one run, because no length passes 4,096, so only malformed input reached it.

Fix
---

In the extension states the length is 15 (literals) or 19 (match) plus a multiple of 255, so bit 12
or 13 set means at least 4,099, beyond any raw length. From then on the block must end with an
error: *input short* for literals (the run passes C in any case), and *length* or *input short*
for a match, depending on whether the run ends before the input. The planner's remaining words
reach no output of a block with an error, which is sent as its summary alone. So while such a run
lasts, the parser's read window follows its own position instead of ``keep_word``
(``rtl/lti_lz4_parser.sv``, ``doomed`` and ``read_floor``). The window still ends short of the
parser's own word: the first form of the fix, which dropped the bound altogether, overwrote the
word under the parser and read a padding byte of the last word as the end of the run (a match
run of 100 bytes cut at C = 105 gave *length* instead of *input short*).

Tests
-----

``errors`` (``model/gen_cases.py``) gains ten blocks ahead of its planned pairs, each followed by a
good block. Codes are the model's.

.. list-table::
   :header-rows: 1

   * - Block
     - Extension
     - C
     - Code
   * - 07000800
     - literals, 63 bytes, ended
     - 600
     - 6
   * - 07000802
     - literals, 200 bytes, ended
     - 900
     - 6
   * - 07000804
     - literals, 599 bytes, cut by the input end
     - 600
     - 6
   * - 07000806
     - literals after one sequence, 120 bytes, ended
     - 700
     - 6
   * - 07000808
     - literals after one sequence, 150 bytes, cut
     - 150
     - 6
   * - 0700080a
     - match, 63 bytes, ended
     - 600
     - 5
   * - 0700080c
     - match, 300 bytes, ended
     - 1,000
     - 5
   * - 0700080e
     - match, 500 bytes, cut
     - 400
     - 6
   * - 07000810
     - match, 100 bytes, cut, padding in the last word
     - 105
     - 6
   * - 07000812
     - match after one sequence, 90 bytes, ended
     - 700
     - 5

On the RTL before the fix (a Verilator build of the bench with the previous parser):

.. code-block:: text

   BENCH FAIL test=errors t=35214.921 ns: hang: no beat moved for 30000 cycles, 1 blocks outstanding: 70 (id 07000800, header taken at cycle 7178); next block to send 71, s_axis_tready 0, m_axis_tvalid 0
   BENCH FAIL test=errors: stopped at a hang

With the fix all twelve bench runs pass, with the same core cycles as before in every run but
``errors`` (20,848 core cycles for 202 packets, 17,921 for 182 before). The workload still takes
5,675 core cycles, and ``make xcheck`` passes.

Outside the committed cases, 23 local seeds of 60 malformed blocks each (a random prefix
sequence, then a literal or match extension of 17 to 1,000 bytes of 0xFF, ended or cut at a
random point, each followed by a good block) passed with the fix, 1,380 blocks in all. The RTL
before the fix hung on the first seed's first block. A wider local probe followed: 40 seeds of 80
blocks made from compressed log text of 20 to 4,096 bytes by byte flips, truncation, inserted 0xFF
runs of 1 to 300 bytes, a raw length moved by up to 20, rewritten token bytes or random payloads
(codes 0, 4, 5, 6 and 7 in the model; none gave *overrun*), each followed by a good block. All
3,200 matched the model. These cases were not committed. The probe is now ``make fuzz``
(``model/fuzz_cases.py``, 20 cases of 80 malformed blocks, each followed by a good block, in CI),
which passes with the fix in 28 s. The RTL before the fix hangs on its first case (``BENCH FAIL
test=fuzz_1 ... hang: no beat moved for 30000 cycles``), and its spoiled case, with one expected
``block_id`` changed, fails as it must.

Not run here
------------

The lane's sign-off with the changed parser (equivalence, timing, layout) comes from the third
clean build, which started from this commit. The lane's mutant draw on it (``signoff run signoff/lti_lane.toml
--only lock,design,bench,mutants -j 4 --out build/signoff/lane_mut_fix``) caught 29 of 30 and 19 of
20, with the same survivors 5 and 92 as before (:doc:`mutant_survivors`). Gate-level simulation and coverage were not run for this change.
