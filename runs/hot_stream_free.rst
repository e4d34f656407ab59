Hot-bank streams with no block selected
=======================================

The range of :doc:`hot_stream_range` (548 to 599 cycles per block at the headers, 561 to 616 at
the output) was measured on streams in which every block was selected into 3.3:1 to 3.5:1, 553 to
575 tokens and 24% to 29% of them in the hot bank. Log text does not come in such blocks: in a
stream whose averages lie in that window, single blocks range much wider, and the busy blocks set
the pace. This record measures streams that are described only by their averages.

Streams
-------

``model/hot_streams_free.py`` takes each stream as the first 64 blocks of 4,096 bytes that one
writer gives, none selected. The writer is the workload's, with its access, BSD syslog and
key=value lines and, in some streams, its application lines, and 72% of the lines repeat one of the
last 16 lines whole with a new time. Each frequent word (levels, verbs, statuses, services,
daemons, keys and message words) is drawn from the words whose CRC-32C falls in the stream's
logical bank with a probability that is set by bisection on the stream itself, so that the
stream's hot share comes near a target drawn per seed. A stream counts only when its averages lie
inside 3.3:1 to 3.5:1 (its bytes over the greedy compressor's bytes), 553 to 575 tokens a block and
24% to 29% of its tokens in the hot bank; a candidate outside is passed over whole, with the next
writer setting or seed.

Each stream runs on the bench as the hot stream (``+test=hotstream``, at 0.943 ns): s_axis_tvalid
always high, m_axis_tready always high, cycles x 4 / 48 from block 8 to block 56, at their headers
and at their last output beats. The bench checks every packet of every stream.

Runs, each ``make hot-streams-free`` with the generator of ``9e68474`` and the RTL and bench of
``39e05ac``, beside the sixth clean build's routes (:doc:`clean_build_6`). The first three were
started before the generator gained its last options, whose defaults leave a stream unchanged (the
first stream of bank 4 was written again at ``9e68474`` and matched). The combined table below uses
the table script's several-folder form, added after ``9e68474``.

.. list-table::
   :header-rows: 1

   * - Folder under ``build/``
     - Command line settings
     - Streams
     - Headers
     - Output
     - Most hot records in one block
   * - ``hotfree``
     - (defaults: 32 a bank, seeds from 100, target shares 24.5% to 28.9%)
     - 256
     - 545 to 624
     - 539 to 622
     - 231
   * - ``hotfree_d300``
     - ``HOT_FREE_DRIFT=300`` (the event mix dealt out again every 300 lines on average)
     - 256
     - 549 to 623
     - 543 to 630
     - 250
   * - ``hotfree_d1000``
     - ``HOT_FREE_DRIFT=1000``
     - 256
     - 547 to 620
     - 539 to 621
     - 276
   * - ``hotfree_d300_t0.28_0.289_s300_k565``
     - ``HOT_FREE_DRIFT=300 HOT_FREE_TARGET=0.28:0.289 HOT_FREE_SEED=300 HOT_FREE_TOKENS=565
       HOT_FREE_COUNT=24``: aimed at the window's corner of most hot records a block (28% to 29%
       hot, at least 565 tokens)
     - 138
     - 572 to 622
     - 584 to 628
     - 241

The fourth run was stopped after 45 minutes, with banks 0, 1, 4 and 5 complete at 24 streams, bank 2
at 20, bank 3 at 14, bank 6 at 8 and bank 7 at none: its hot words are long, so a stream with 28% of
them had fewer than 565 tokens a block in every setting and seed tried. Its 138 streams were timed
by the same bench command by hand and tabled by the same script. An earlier run aimed at 28% to 29%
with seeds from 200 was stopped after 73 streams (worst 606 at the headers, 616 at the output) to
make room for the fourth, and is not counted.

Over the 906 streams, the streams' averages span 24.1% to 29.0% hot, 3.3:1 to 3.5:1 and 553 to 575
tokens; their single blocks span 11% to 49% hot, 2.48:1 to 11.51:1 and 472 to 625 tokens.

Figures
-------

The worst stream of each hot bank over all four runs, from ``python3
scripts/hot_streams_free_table.py`` on the four folders:

.. list-table::
   :header-rows: 1

   * - Hot bank
     - Streams
     - Over 599 or 616
     - Worst at the headers
     - Worst at the output
     - Most hot records in a block
   * - 0
     - 120
     - 10
     - 608 (corner/d0s321)
     - 620 (corner/d0s323)
     - 212
   * - 1
     - 120
     - 4
     - 604 (corner/d1s322)
     - 627 (corner/d1s322)
     - 202
   * - 2
     - 116
     - 5
     - 610 (hotfree/f2s108)
     - 619 (corner/d2s311)
     - 241
   * - 3
     - 110
     - 12
     - 621 (hotfree/f3s129)
     - 628 (corner/d3s322)
     - 240
   * - 4
     - 120
     - 12
     - 607 (corner/d4s311)
     - 622 (hotfree/f4s124)
     - 239
   * - 5
     - 120
     - 14
     - 617 (corner/d5s316)
     - 621 (hotfree_d1000/d5s115)
     - 220
   * - 6
     - 104
     - 23
     - 624 (hotfree/f6s112)
     - 630 (hotfree_d300/d6s117)
     - 250
   * - 7
     - 96
     - 0
     - 598 (hotfree_d300/d7s114)
     - 615 (hotfree/f7s121)
     - 276

``corner`` is ``hotfree_d300_t0.28_0.289_s300_k565``. The script's last line:

.. code-block:: text

   906 streams: 545 to 624 cycles per block at the headers, 539 to 630 at the output; 854 above
   560; most hot records in one block 276 (median of the streams' largest 192); no record dropped.

Reading
-------

* Every hot bank misses 560, and 854 of the 906 streams exceed it at the headers or the output.
  The worst streams are on bank 6: ``hotfree/f6s112`` at 624 cycles per block at the headers
  (28.9% hot, single blocks 20% to 39%) and ``hotfree_d300/d6s117`` at 630 at the output (28.8%
  hot, single blocks 19% to 41%). No stream dropped a record, and the bench found no other fault.
* The worst streams stand 25 cycles above the streams whose every block was selected at the
  headers (624 against 599) and 14 above at the output (630 against 616) (:doc:`hot_stream_range`). Drifting event mixes and the window's corner raise
  the output figure more than the header figure.
* A block puts 133 to 167 records in its hot bank on average over such a stream (24% to 29% of 553
  to 575 tokens), and single blocks here put up to 276 (the median of the streams' largest is 192).
* The largest figure that a sample finds grows with the number of streams and depends on the
  writer: across these four runs the worst rose from 624 and 622 (256 streams) to 624 and 630. The
  documents therefore list the miss at up to 650 cycles per block at the headers and at the output,
  about 20 cycles above the largest measured here. The 650 is an allowance, not a measured figure.

The table script exits 1 on a bad input, as seen on copies of the first run's logs: an unparsed
generator line (``ratio:`` for ``ratio``), a bench log without its output figure, and a log that
reports 3 dropped records each stopped it with the stream named. On the runs above it exits 2,
since streams exceed 560.
