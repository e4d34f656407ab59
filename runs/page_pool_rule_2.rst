Page pool rule 2 for throughput
===============================

A block could take a page in a bank only if the free pages left after the take covered the
shortfalls of all older unfinished blocks. With four lanes the three older blocks reserve up to 24
pages, and a finished block keeps its pages for about 100 cycles until the emitter has sent it, so
a finished block with eight pages in a bank shut every younger block out of that bank
(:doc:`throughput_cause`). Counting the finished pages as free for every block removed the waits,
but the reader of :doc:`page_pool_review` found that it drops records under a held output that the
same schedule with the output ready does not drop.

Hot stream
----------

We added a stream that loads one logical bank harder than the committed ``hotbank`` case:
``hotstream`` in ``model/gen_cases.py``, 64 consecutive blocks of the log writer with the frequent
words of logical bank 4 (seed 19), kept when the greedy compressor gives 3.3 to 3.5:1, the block
holds 554 to 575 tokens and 24% to 29% of them fall in bank 4.

.. code-block:: text

   tokens per block   555 to 575, mean 562.6
   share of bank 4    24.0% to 28.8%, mean 25.9%
   ratio              3.30 to 3.50, 3.40 over the stream
   records in bank 4  134 to 162 per block, every block above the no-drop bound of 128

The case takes 552 KB in ``tests/cases/hotstream`` (blocks 168 KB, expected packets 372 KB), and
generating it takes 13 s. The bench times it from block 8 to block 56 as cycles x 4 / 48, once at
the headers and once at the last output beats, and fails above 560 at either. It runs in 2 s and
is part of ``make throughput-variants``, not of sign-off's bench, which takes at most twelve runs.
On the RTL before the change:

.. code-block:: text

   FIGURE hotstream_cycles_per_block_header 627
   FIGURE hotstream_cycles_per_block_output 632
   BENCH FAIL test=hotstream t=10268.799 ns: the hot stream takes 627 cycles per block at the header and 632 at the output, more than 560

Held output against ready output
--------------------------------

``make index-held-drop`` drives the index alone. Lane 3's block puts eight pages in bank 0 and
finishes, lane 1's block opens in bank 1, lane 0's block sends 384 records to bank 0, and lane
1's block sends 160 there once lane 0 has sent 240. The held run opens the output 500 cycles
later. Both blocks pass eight pages, so records may drop, but the held run must not drop more
than the ready run.

.. code-block:: text

   RTL before the change           index-held-drop: 20 records dropped with the output ready, 0 with it held
   finished pages for every block  index-held-drop: 20 records dropped with the output ready, 32 with it held   (fails)
   rule 2 as changed               index-held-drop: 20 records dropped with the output ready, 0 with it held

With every block counting finished pages, lane 0's block takes all 24 free pages while the output
is held. When the output opens, lane 1's older block takes the eight released pages, the bank is
full of open blocks, and lane 0's block drops where the ready run waits. We did not find the
reader's own schedule, which dropped 11 to 13 records held and none ready, from its description.

Attempt 1: finished pages below eight
-------------------------------------

A block that holds fewer than eight pages in a bank counts the free pages and the pages of
finished blocks against the older shortfalls, and still needs a free page for the take. A block
with eight or more counts the free pages alone. A block below eight never drops, so a page taken
against pages that the emitter will return cannot become a drop of its own, and beyond eight the
rule that the review found safe is unchanged. Rule 3 is unchanged.

The bank counts the pages of finished slots in a six-bit register (``finished_pages_q``), which
only a finish (plus the finishing slot's pages, from the one-hot ``finish_q``) and a release (minus
the released slot's pages) change, so the late grant does not reach it. The permission adds it to
the free count from flops. Each slot compares that sum or the free count with its reserve, as its
pages held a cycle ahead choose, once for a take in this cycle and once for none, and ``alloc``
selects as the last gate, as before. A slot with six pages or fewer lends, and one with seven takes
its eighth page under the plain rule. An assertion holds the register to the pages of the slots
that the index marks finished. It is live in the index's unit runs and passed in the twelve bench
runs built with ``--assert``, and it fired at cycle 751 of ``make index-held-drop`` on a copy whose
release did not subtract its pages.

The first form kept the free plus finished pages in one register, changed by a take as the free
count is. Placed, its update took the grant's ``alloc`` into the arithmetic, five gates before the
flop, and missed by 25.3 ps (``g_bank[0].u_bank.avail_q[5]``, from ``pend_valid_q`` through the
grant), so the count moved to a register that the grant does not reach. Both forms give the same
figures on every stream.

The deadlock argument in the specification was written again around a margin per block, free
pages plus finished pages plus pages beyond eight, less the shortfalls of the block and of the
blocks older than it. Takes by older blocks keep it, takes by younger blocks leave it at zero or
more, and each older finish raises it by exactly eight, so it is not negative when the block
becomes the oldest. That is the step that the reader found missing.

.. list-table:: Cycles per block, before the change, attempt 1, and with no reservation at all
   :header-rows: 1

   * - Stream
     - Before
     - Attempt 1
     - No reservation
   * - workload (bench)
     - 559
     - 542
     - 542
   * - literals (bench)
     - 500
     - 481
     - 481
   * - ratio3 (bench)
     - 577
     - 532
     - 532
   * - hotbank (bench)
     - 558
     - 513
     - 513
   * - workload seed 2
     - 590
     - 536
     - 536
   * - workload seed 5
     - 589
     - 539
     - 539
   * - hot bank 4
     - 615
     - 529
     - 529
   * - hot bank 5
     - 600
     - 512
     - 512
   * - hot stream, headers
     - 627
     - 561
     - 561
   * - hot stream, output
     - 632
     - 580
     - 579

The column without reservation lets any block take any free page. It is the bound for every form
of rule 2, and it hangs the bench's ``bigbank`` run (:doc:`throughput_cause`), so it was run on the
throughput streams only.

Attempt 1 passed the twelve bench runs with no dropped posting where the cases expect none,
``make fuzz`` (20 cases and the spoiled case failing), ``make index-release-drop``, ``make
index-held-drop`` and ``make index-random`` with 20 seeds held and ready. ``make
throughput-variants`` fails on the hot stream alone:

.. code-block:: text

   seed2 FIGURE cycles_per_block 536
   seed5 FIGURE cycles_per_block 539
   bank4 FIGURE hotbank_cycles_per_block 529
   bank5 FIGURE hotbank_cycles_per_block 512
   hotstream FIGURE hotstream_cycles_per_block_header 561
   hotstream FIGURE hotstream_cycles_per_block_output 580
   BENCH FAIL test=hotstream t=9347.488 ns: the hot stream takes 561 cycles per block at the header and 580 at the output, more than 560

The remaining miss
------------------

With no reservation the hot stream still gives 561 and 579, so the page pool no longer sets the
figure. We counted each lane's cycles between the headers of blocks 8 and 56 (6,733 cycles, 12
blocks a lane) on the index without reservation:

.. code-block:: text

   lane   text moved   tokenizer stalled   decoder bubble   idle
   0         6,145            125                406            57
   1         6,142            169                422             0
   2         5,975            264                446            48
   3         5,948            152                424           209

A lane moves 512 cycles of text a block, loses about 35 to decoder bubbles, and 10 to 22 to
descriptor credits on its hot bank. The output figure is higher than the header figure because a
lane takes a header only when one of its two slots is free, so the headers of blocks 8 to 56
follow the packets of blocks 0 to 48, and blocks 24 to 27 and 42 to 45 decode more slowly (600 to
632 cycles between one lane's packets there).

Attempts 2 and 3 were not made. Both candidate rules left (a block at eight pages or more that
does not drop while an older open block holds pages in the bank, and a reserve for the oldest
block's shortfall alone) only lend more pages than attempt 1, and attempt 1 already gives the
figures of no reservation, 561 and 579 to 580. The miss is in the lanes' decode and the credit
loops, which this change does not touch.

Cells
-----

Each bank gains six flops (``finished_pages_q``) with their adder, the sum of the free and
finished pages, and a select per slot of the operand that its permission compares with the
reserve. A first form that compared the reserve with both operands took 574 more cells a bank in
the hierarchical synthesis, and selecting the operand first halved that.

.. code-block:: text

                                        before    after
   sign-off size check (flat, buffers
     and ties aside)                    79,948   81,091
   flow synthesis, flat                 88,122   89,342
   hierarchy kept, bank logic (8)       40,201   42,953
   hierarchy kept, page pools (8)       22,600   22,565
   hierarchy kept, index                98,090  100,807

   OPEN  size         1 of 2 items passed, 56 s
           fail cells: 81091 cells (at most 63000), buffers and ties aside; 42000 planned

The index was already over its limit, and ``signoff/pending`` now carries 81,091.

Failed or not checked
---------------------

* The hot stream misses 560: 561 cycles per block at the headers and 580 at the output beats.
* The index was placed with the change (``make index-place FLOW_THREADS=4``, ``make
  index-report``) but not given its tree, routed, checked for equivalence or signed off. Placed
  against the RTL before the change in the same flow, it is about 10 ps and 3 ns worse. The worst
  path is of the same kind in both, from a queue's head side bit through the grant into the
  pending word, and does not pass through the new terms, whose own paths meet timing. The
  permission flops, which the grant selects as before, lose 8 ps.

  .. code-block:: text

                                        before            after
     worst slack, TNS, endpoints        -39.2 ps, -0.35 ns, 21    -49.7 ps, -3.43 ns, 149
     finished_pages_q                   -                 +61.4 ps
     from finished_pages_q to allow_q   -                 +105.3 ps
     allow_q (through the grant)        -20.5 ps          -28.9 ps
     reserve_q                          -39.2 ps          -4.4 ps
     total_q                            +43.4 ps          +12.4 ps

* A record could drop in the cycle in which another slot's finish takes effect, because the bank
  registers which finished slots hold pages a cycle before it uses them. This is now fixed (Drop
  in the cycle of a finish, below).
* ``runs/signoff.csv`` holds the second clean build's bench figures (workload 559, hotbank 558),
  so a record check on the present RTL would find them more than 2% off until a clean build
  records them again.
* The index's mutant draw on the changed RTL caught 27 of 30 and 20 of 20 (survivors 8, 12 and 17,
  an opening seen in every cycle, the arbiter's order and the skip request under an emitter read),
  and coverage reads 99.7% of lines and 99.6% of branches (``signoff run signoff/lti_index.toml
  --only lock,design,bench,coverage,mutants``). The survivors were not traced further. The top's draw
  gave its earlier 29 of 30 and 19 of 20 (survivors 29 and 105) and coverage 99.5% and 99.1%; the
  lane's draw was not run. No exhaustive model of the changed rule was run, and the
  argument in the specification is not machine checked.
* The hot stream was generated for logical bank 4 at seed 19 only.

Drop in the cycle of a finish
-----------------------------

The bank forms ``finished_holds_q`` a cycle ahead from the slots that are finished or finishing,
so in the cycle in which a finish takes effect the flag does not yet include that slot. A record of
a block past eight pages could then drop from an empty pool while the finishing slot held pages in
the bank, which rule 3 does not allow. The drop now also waits while the slot of ``finish_q`` holds
pages (``finishing_holds`` in ``lti_index_bank.sv``, an OR over eight slots from flops).

``make index-random`` counts a slot as finished from the cycle in which its finish takes effect.

.. code-block:: text

                      runs failing   drops that rule 3 does not allow
   bank before fix    40 of 40       269
   bank after fix     0 of 40        0      (200,548 drops in all)

The twelve bench runs, ``make index-held-drop`` and ``make index-release-drop`` pass after the fix.
Its timing was not checked separately; the index is placed again with it.
