Throughput on other log streams
===============================

The bench's ``workload`` run measures 559 cycles per block against the limit of 560, and ``hotbank``
558. Both cases come from the model's log generator with one seed each (``workload`` seed 1,
``hotbank`` seed 19 with the frequent words of logical bank 3). Other streams from the same
generators, with nothing else changed, were run in the bench on the RTL at ``e43d6b7`` and later
(the parser fix included), with the input always valid and the output always ready, as in the
committed runs.

.. list-table:: Workload generator, 32 blocks of 4,096 bytes, ratio 3 to 5
   :header-rows: 1

   * - Seed
     - Cycles per block
   * - 1 (committed ``workload``)
     - 559
   * - 2
     - 590, fails
   * - 3
     - 546
   * - 4
     - 556
   * - 5
     - 589, fails
   * - 6
     - 587, fails
   * - 7
     - 542
   * - 8
     - 552
   * - 9
     - 549
   * - 10
     - 550

.. list-table:: Hot-bank generator, seed 19, 16 blocks, frequent words of one logical bank
   :header-rows: 1

   * - Logical bank
     - Cycles per block
   * - 0
     - 564, fails
   * - 1
     - 606, fails
   * - 2
     - 575, fails
   * - 3 (committed ``hotbank``)
     - 558
   * - 4
     - 615, fails
   * - 5
     - 600, fails
   * - 6
     - 612, fails
   * - 7
     - 531

For banks 0, 1, 2, 4, 5 and 6, word groups of the generator with no word of that bank keep their
usual words (``hot_vocabulary``). Three of ten workload streams and six of eight hot-bank streams
miss 560 cycles per block, by up to 30 and 55 cycles. The average over the ten workload seeds is
562. The figure follows the share of a block's records that go to its busiest bank: about 18% gave
556 or less, about 20% gave 558 to 600, and 21 to 22% gave 600 to 615. The specification's credit
loop derivation (Credit loops) expects one lane to reach 0.5 descriptors per cycle into one bank
against a need of about 0.26, so the limit lies elsewhere or the derivation is wrong. The cause,
the page pool's reservation rule, is traced in :doc:`throughput_cause`.

Four of the failing streams are committed as cases under ``tests/cases/variants`` (workload seeds 2
and 5, hot banks 4 and 5; ``VARIANTS`` in ``model/gen_cases.py``). ``make throughput-variants`` runs
them and fails:

.. code-block:: text

   seed2 FIGURE cycles_per_block 590
   BENCH FAIL test=workload t=5115.304 ns: the workload takes 590 cycles per block, against at most 560
   seed5 FIGURE cycles_per_block 589
   BENCH FAIL test=workload t=5091.729 ns: the workload takes 589 cycles per block, against at most 560
   bank4 FIGURE hotbank_cycles_per_block 615
   BENCH FAIL test=hotbank t=2954.891 ns: the hot-bank stream takes 615 cycles per block, more than 560
   bank5 FIGURE hotbank_cycles_per_block 600
   BENCH FAIL test=hotbank t=2911.513 ns: the hot-bank stream takes 600 cycles per block, more than 560

They are not runs of sign-off's bench, which takes at most twelve runs (``design`` check:
``bench/runs: 16 runs (at most 12)`` with them added), and not in CI, which would then fail on a
known miss. The other streams in the tables were generated and run locally and are not committed.
