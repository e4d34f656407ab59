Hot-bank streams: the range of the miss
=======================================

The throughput target is at most 560 cycles per 4 KB block on the sustained log workload. One
64-block hot stream (``tests/cases/hotstream``, logical bank 4) took 561 cycles per block at the
headers and 580 at the last output beats (:doc:`hot_stream_attempts`). This record gives the figure
over many streams of the same kind, with every logical bank hot.

Streams
-------

``model/hot_streams.py`` writes 48 streams of 64 blocks of 4,096 bytes of log text from the
workload's writer. In each, the frequent words (levels, verbs, statuses, services, daemons, keys
and, in some, message words) are drawn from those whose CRC-32C falls in one logical bank. A block
is kept when the greedy compressor gives 3.3:1 to 3.5:1, it holds 553 to 575 tokens, and 24% to 29%
of them fall in the hot bank. Each stream picks the writer setting (events per format, share of
lines with a unique value, hot message words) that gives most blocks of that kind over its first
150, so that every bank reaches the share.

* ``bBsS``: logical bank B hot, writer seed S (19, 23, 31).
* ``rBsS``: the same, with 72% of the lines repeating one of the last 16 lines whole with a new
  time in the same format.

Each stream runs on the bench as the hot stream (``+test=hotstream``): s_axis_tvalid always high,
m_axis_tready always high, cycles x 4 / 48 from block 8 to block 56, once at their headers and once
at their last output beats. The table is ``build/hotstreams/table.rst`` of ``make hot-streams``
(``scripts/hot_streams_table.py``), run at commit ``add44a9``, whose RTL is that of ``7989201``, with
the bench at 0.943 ns. The bench checked every packet of every stream; only the throughput check
failed.

.. code-block:: text

   ====== ======== ==== ============== ========= ================= ===== ====== ======= ====== =======
   Stream Hot bank Seed Repeated lines Share (%) Largest share (%) Ratio Tokens Headers Output Dropped
   ====== ======== ==== ============== ========= ================= ===== ====== ======= ====== =======
   b0s19  0        19   -              26.3      28.9              3.38  557    550     570    0
   b0s23  0        23   -              25.9      28.9              3.41  560    552     568    0
   b0s31  0        31   -              26.5      28.7              3.39  564    561     575    0
   b1s19  1        19   -              24.8      27.5              3.40  566    552     561    0
   b1s23  1        23   -              27.7      28.9              3.40  568    588     598    0
   b1s31  1        31   -              28.3      29.0              3.40  561    560     582    0
   b2s19  2        19   -              24.8      26.8              3.39  562    551     572    0
   b2s23  2        23   -              27.7      29.0              3.39  561    562     583    0
   b2s31  2        31   -              26.5      28.9              3.40  560    555     567    0
   b3s19  3        19   -              25.0      28.5              3.38  564    551     573    0
   b3s23  3        23   -              27.9      28.9              3.40  560    590     603    0
   b3s31  3        31   -              27.0      29.0              3.41  557    572     590    0
   b4s19  4        19   -              26.8      28.8              3.40  561    568     589    0
   b4s23  4        23   -              27.2      28.9              3.38  558    569     585    0
   b4s31  4        31   -              26.2      28.8              3.38  563    561     581    0
   b5s19  5        19   -              25.3      28.6              3.41  559    567     577    0
   b5s23  5        23   -              26.9      29.0              3.40  566    574     591    0
   b5s31  5        31   -              26.4      28.6              3.40  559    594     613    0
   b6s19  6        19   -              26.6      29.0              3.41  557    585     602    0
   b6s23  6        23   -              26.1      29.0              3.39  564    570     590    0
   b6s31  6        31   -              27.3      29.0              3.38  568    599     616    0
   b7s19  7        19   -              26.1      29.0              3.38  564    587     606    0
   b7s23  7        23   -              25.8      28.8              3.39  560    564     584    0
   b7s31  7        31   -              25.5      28.8              3.40  556    569     588    0
   r0s19  0        19   72%            27.5      28.9              3.41  561    565     586    0
   r0s23  0        23   72%            27.4      28.9              3.41  561    567     580    0
   r0s31  0        31   72%            26.3      28.8              3.42  561    563     573    0
   r1s19  1        19   72%            27.7      28.9              3.40  561    567     583    0
   r1s23  1        23   72%            26.0      28.9              3.40  563    559     584    0
   r1s31  1        31   72%            25.3      28.0              3.42  564    565     586    0
   r2s19  2        19   72%            26.8      29.0              3.41  560    571     581    0
   r2s23  2        23   72%            25.3      28.7              3.40  561    548     564    0
   r2s31  2        31   72%            26.3      29.0              3.44  560    554     571    0
   r3s19  3        19   72%            26.5      28.8              3.39  560    584     592    0
   r3s23  3        23   72%            27.2      28.9              3.41  560    586     599    0
   r3s31  3        31   72%            27.0      28.9              3.40  560    592     604    0
   r4s19  4        19   72%            26.2      28.9              3.42  559    557     573    0
   r4s23  4        23   72%            26.1      28.9              3.41  560    551     567    0
   r4s31  4        31   72%            25.9      28.8              3.41  560    552     569    0
   r5s19  5        19   72%            26.4      29.0              3.41  560    589     598    0
   r5s23  5        23   72%            26.0      28.5              3.41  565    553     572    0
   r5s31  5        31   72%            25.0      26.8              3.39  563    550     563    0
   r6s19  6        19   72%            26.6      28.7              3.41  561    571     593    0
   r6s23  6        23   72%            26.4      28.7              3.40  559    581     588    0
   r6s31  6        31   72%            26.6      28.9              3.40  563    585     602    0
   r7s19  7        19   72%            25.3      28.7              3.41  561    578     586    0
   r7s23  7        23   72%            26.1      28.9              3.42  559    587     593    0
   r7s31  7        31   72%            27.1      29.0              3.40  559    599     611    0
   ====== ======== ==== ============== ========= ================= ===== ====== ======= ====== =======

   48 streams: 548 to 599 cycles per block at the headers, 561 to 616 at the output; worst b6s31 (bank 6) at 599 and 616; 48 above 560.

Reading
-------

* Every one of the 48 streams misses 560 at the output, and 33 miss it at the headers. The worst
  is ``b6s31`` (bank 6, 27.3% of the tokens) at 599 at the headers and 616 at the output. No
  stream dropped a record.
* Every bank misses: the worst output figure per hot bank is 586 (bank 0), 598 (1), 583 (2), 604
  (3), 589 (4), 613 (5), 616 (6) and 611 (7).
* Repeated lines change little: 548 to 599 and 563 to 611 with them, 550 to 599 and 561 to 616
  without.
* In these streams a block puts 148 records on average, and up to 166, in its hot bank, against
  the 104 of the busiest bank of the ``hotbank`` case on which the index's posting port was sized.
* The stream of ``tests/cases/hotstream`` (561 and 580) is at the low end of this range. The range
  is that of these 48 streams; streams of the same description from another generator, for
  example with ratios nearer 3.3:1, may take longer.
