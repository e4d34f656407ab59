Hot stream, attempts 2 and 3
============================

The 64-block hot stream (``hotstream``, about 26% of the tokens in logical bank 4) took 561 cycles
per block at the headers and 580 at the last output beats on the RTL after attempt 1
(:doc:`page_pool_rule_2`), against the specification's 560. We traced where the cycles go, made
two changes on the lane and crossbar side, each on its own commit, and measured both. Neither
mends the stream. The trace shows that the output figure is set by the emitter, whose packets
leave back to back, and not by the lanes.

Attempt 2 is commit ``f1fafc2`` and attempt 3 is ``4159264`` with its fix ``0a0afbc``, both on top
of ``07d5391``. Their RTL was taken back at ``9af6e5e``, so the present RTL is that of
``7989201``. ``git diff 07d5391 f1fafc2 -- rtl`` gives attempt 2, and ``git diff f1fafc2 0a0afbc
-- rtl`` attempt 3, which touches other files.

Trace
-----

``make hot-probe`` builds the bench with ``tb/probe/lti_hot_probe.sv`` bound into it and runs the
hot stream with ``+probe``. Every cycle of every lane is charged to one cause, and the planner's
state is classed in the same cycle. A lane block runs from one header take to the next on the same
lane, and ``scripts/hot_probe_sum.py`` averages blocks 8 to 55, twelve a lane. ``+probe_trace=ID``
prints the first 24 cycles of block ``ID`` on lane 0, and the probe lists each block's header, first
and last output cycle at the end. On the RTL of ``7989201``:

.. code-block:: text

   blocks 48, mean per lane and block
     cycles              568.7
     moved               512.0     text word taken by the tokenizer
     bubble               34.3     block open, no text word
     tokenizer             5.9     tokenizer input full, no descriptor stall
     buffer                5.9     descriptor FIFO of a bank full, a staging credit at hand
     stage_flight          1.2     FIFO full, staging credits in flight
     ins_page              1.0     staging full behind an insert queue that waits for a page or the port
     ins_arb               1.0     the same, another lane granted in the bank
     ins_flight            0.5     staging full, insert credits in flight
     xbar_arb              0.2     station arbiter granted another lane
     idle                  6.6     no block in the lane

Decoder bubbles. Half of the 34.3 cycles come at the start of each block. The first text word
leaves 17 cycles after the header take, as the trace of block ``0d000014`` shows: the first fill
write in cycle 1, the written count a cycle late in 2, the first stream read in 3, the words landed
in 6, the first record in 8, the command in the queue and the first slice in 11, and the text word
at the head of the queue in 17. The lane took the header only after the previous block's last text
word had left, six cycles after its final slice, and the dispatcher's round trip from ``sts_done``
took as long, so the header arrived in the cycle in which the lane could take it. The other half is
spread over the block, by the planner's reason for a slice that does not complete its word:

.. code-block:: text

   p_no_command    13.6   head command not queued (about 10 of them at the block start)
   p_cut_queue      7.6   word cut, next command not yet queued
   p_cut_literal    2.8   second literal run in the word
   p_cut_read       2.1   second match that reads the history
   p_cut_end        1.0   block end
   p_cut_pieces     0.6   three pieces
   p_cut_matches    0.4   third match

Apart from the start, the commonest bubble is the parser's one sequence per cycle. The planner
takes up to three commands a slice, so a run of short sequences empties the five-entry queue.

Credit stalls. The descriptor path costs 9.8 cycles a block, all on the hot logical bank. Most of
it (5.9) is the bank's FIFO full while a staging credit has just returned. The staging loop lets one
lane send 0.4 descriptors a cycle into a bank, and a burst of hot tokens fills the eight entries
faster. Bursts are short: 1 to 6 cycles on most blocks, with single bursts of 28 to 43 cycles when a
page wait holds the insert queue. The tokenizer's class holds its own waits (a third token in a
cycle, a timestamp's second pass) and the cycles in which its input skid drains after a descriptor
stall, so it moves with the credit stalls.

Idle. A lane that ends its block while the input link carries another lane's packet (about 75
cycles at 3.4:1) waits for the link. Blocks 10, 27, 35 and 43 lost 29 to 60 cycles this way.

The output. The output port is busy in 98.4% of the cycles between the last beats of blocks 8 and
56. Packets leave back to back, five cycles apart, and one takes 139.8 cycles on average (118 to
168) for 88 beats. The output figure is exactly four times their sum:

.. code-block:: text

   emit mean 139.8 min 118 max 168
   gap  mean 5.0 min 5 max 5
   out busy share 0.984
   header to first beat: block 8 656, block 56 877, mean 822
   header figure 561.1 output figure 580.3
   4 x (emit + gap) 580.3

A packet is long because its hot physical bank holds about 73 posting words, read at most one a
cycle through the bank's single port, which the lanes' inserts also use. The emitter skips a bank
whose record waited behind its read, so the record goes in. Emission time follows the hot bank's
words (correlation 0.64): blocks 24 and 25 keep 79 and 78 words there and take 168 and 154 cycles.
Blocks 24 to 27 and 42 to 45 therefore leave 594 to 634 cycles after the same lane's previous
packet, while they took 548 to 592 cycles from header to header. The header figure is below the output figure
because the lanes run ahead of the emitter on their two slots, and the time from a header to its
first output beat grows from 656 to 877 cycles across the window. Later in the stream the slot
credits run out and the headers follow the output: timed from block 32 to block 60 the headers
take 573.7 cycles per block on main and 567.9 with both attempts. The output figure of such late
windows (562.1 and 559.1) is lowered by the stream's end, where the last packets take 88 to 98
cycles because no lane inserts beside them any more.

Attempt 2, third staging credit
-------------------------------

``DSC_CREDITS`` = 3. Each station keeps a three-entry ring per lane, with one-hot write and read
slots, and the lane's per-bank credit counter has three steps. The staging loop then carries 0.6
descriptors a cycle. The insert loop still carries 0.4, so the third entry mostly absorbs bursts.
The ring written for any ``DSC_CREDITS`` gives main's figures on all twelve bench runs and on the
hot stream when set to two.

Files: ``rtl/lti_pkg.sv``, ``rtl/lti_xbar_station.sv``. The lane's ``rtl/lti_dsc_buffer.sv`` is
unchanged as text, but its counter follows ``DSC_CREDITS``, so the lane needs a new layout.

The credit stalls fall from 9.8 to 8.3 cycles a block and the tokenizer's from 5.9 to 4.1. With a
third insert entry as well (``INS_CREDITS`` = 3, index change) the FIFO stalls fall to 2.5, but the
hot bank's port and page waits rise from 2.0 to 7.6, and the stream gives 560 and 573.

Attempt 3, block hand-off
-------------------------

The lane takes its next header two cycles after the final slice issues, instead of after the last
text word leaves, and asks for the next packet six words before the block's last word, so that the
header is there when the block ends. The changes:

* ``sts_done`` is asserted once per block, when the planner's slice reaches the header's length
  less six words, or at the end of decoding for a block that ends short or with an error. The
  dispatcher frees the lane on it as before.
* ``sts_error`` is a pulse of its own, registered at the end of decoding, and the top counts it
  without ``sts_done``.
* The block summary enters the lane's four-entry queue at the end of decoding, and the front takes
  a header only while an entry is free (a registered ``held_room``), instead of holding the text
  while the queue is full.
* The fill returns to idle at the end of decoding. The front counts blocks whose last text word
  has not left, for ``front_idle``.

The fill's first history write comes three cycles after the final slice issues at the earliest.
Only the final word's output write can fall in the same cycle, and it takes the macro port first. An
assertion (``block_gap``) holds the two cycles between the final slice's issue and the header take.

Files: ``rtl/lti_lane.sv``, ``rtl/lti_lane_front.sv``, ``rtl/lti_lane_fill.sv`` (port renamed),
``rtl/lti_top.sv`` (error count). The lane needs a new layout, and its ports keep their names.

The start of a block now overlaps the drain of the one before, and the bubbles fall by 2.9 cycles
a block. On the hot stream the gain goes into the descriptor path: with no gap between blocks the
hot bank's FIFO does not drain, and the credit stalls rise from 9.8 to 14.1 cycles.

Results
-------

Cycles per block, from the bench's figures. Each build ran the twelve bench runs, the five streams
of ``make throughput-variants`` and ``make fuzz``, and all of them passed but the hot stream. At
``0a0afbc`` the same ran through the Makefile (``make build/bench/obj/Vlti_tb THREADS=4``, ``make
throughput-variants``, ``make fuzz``, ``make xcheck``), and ``+test=reset_ack`` passed as well.

.. list-table::
   :header-rows: 1

   * - Stream
     - Main (``7989201``)
     - Attempt 2
     - Attempt 3 alone
     - Both (``4159264``)
   * - hot stream, headers
     - 561
     - 558
     - 564
     - 558
   * - hot stream, output
     - 580
     - 577
     - 579
     - 577
   * - workload
     - 542
     - 541
     - 536
     - 534
   * - literals
     - 481
     - 481
     - 478
     - 478
   * - ratio3
     - 542
     - 540
     - 535
     - 538
   * - ratio3 link, mean and largest
     - 99, 106
     - 99, 106
     - 102, 109
     - 102, 109
   * - hotbank
     - 513
     - 512
     - 510
     - 509
   * - workload seed 2
     - 536
     - 535
     - 533
     - 531
   * - workload seed 5
     - 539
     - 540
     - 534
     - 535
   * - hot bank 4
     - 529
     - 527
     - 524
     - 524
   * - hot bank 5
     - 512
     - 510
     - 504
     - 508
   * - ``bank_rate_milli`` (repeat)
     - 298
     - 298
     - 297
     - 297

.. list-table:: Hot stream, mean cycles per lane block by cause
   :header-rows: 1

   * - Cause
     - Main
     - Attempt 2
     - Attempt 3 alone
     - Both
   * - header to header
     - 568.7
     - 564.9
     - 572.1
     - 566.1
   * - text moved
     - 512.0
     - 512.0
     - 512.0
     - 511.9
   * - decoder bubbles
     - 34.3
     - 34.3
     - 31.4
     - 32.0
   * - tokenizer
     - 5.9
     - 4.1
     - 7.7
     - 5.5
   * - descriptor credits
     - 9.8
     - 8.3
     - 14.1
     - 12.3
   * - idle
     - 6.6
     - 6.2
     - 6.7
     - 4.4
   * - emission per packet
     - 139.8
     -
     -
     - 139.1

The output stays within three cycles of main in every build, because the emitter sets it.

Cost
----

Sizes come from the flow's synthesis (``make print-top-synth`` and ``make lane-synth``) and
sign-off's size check (``signoff run signoff/lti_top.toml --only size`` and the same for
``lti_lane``), on both attempts and on a copy of ``7989201`` in the same build folder:

.. code-block:: text

   both   PASS  size  cells: 27455 cells (at most 30000), buffers and ties aside; 20000 planned
   both   OPEN  size  fail cells: 77924 cells (at most 66000), buffers and ties aside; 44000 planned

.. list-table:: Cells and flops, buffers and ties aside
   :header-rows: 1

   * - Level
     - Main, cells
     - Both, cells
     - Main, flops
     - Both, flops
   * - Top (partitions as black boxes)
     - 21,275
     - 27,455
     - 5,670
     - 7,302
   * - Lane
     - 78,001
     - 77,924
     - 11,815
     - 11,834

The third staging entry costs 6,180 cells and 1,632 flops in the top, 29% of it, and the top's
margin to sign-off's limit falls from 8,725 to 2,545 cells, about one of ABC's larger swings on
small RTL changes (:doc:`top_cell_reduction_1`). In the lane both attempts add 19 flops, eight of
them credit steps, and the cell count moves within ABC's noise. The lane stays over its limit, as
on main.

Timing. Neither change adds a stage, and both keep the boundary registers where they were.

* Attempt 2. In the station the slot load keeps its four levels from the lane's bank bits to the
  slot's D input (bank compare, write select, load enable, and-or), but each lane's two load enables
  now drive three entries of 48 bits instead of two, which will take one more buffer level. That path
  crosses the top from a lane's ``dsc_valid`` and was the worst flat path from a lane into the top in
  an earlier flat run (-25.6 ps at SS, :doc:`flat_timing_2`), so it is the likely new critical path. The
  output word becomes an and-or of twelve slots instead of eight, one more OR level behind the
  grant. The top's flops grow by 29%, which loads its clock tree and its insertion delay.
* Attempt 3. ``sts_done`` is a compare of two 10-bit flops behind ``slice_valid``, about six gates
  into a flop, and ``sts_error`` now leaves a flop where it was decoded from three. The header take
  reads ``block_open`` and ``held_room`` from flops where it read ``block_busy``, so its depth is the
  same, although ``header_take`` reaches the synchronous clears of the parser, checker and planner,
  whose arithmetic holds the lane's worst paths (:doc:`lti_lane_place_4`). ``text_ready`` loses an
  AND. No new path passes through that arithmetic.

The emitter bound
-----------------

Three index experiments, not committed, bound what the lanes and the crossbar can do:

* Without the emitter's skip (``post_wanted_q`` held at zero, on the RTL of both attempts) a
  packet takes 93.8 cycles, close to the hot bank's words plus the Bloom beats. The lanes' inserts
  into that bank then wait behind the reads, the lanes stall for 29.7 cycles a block on the port,
  and the stream gives 614 and 620. The output is busy in 61.8% of the window.
* With the skip taken only after a record has waited behind two reads in a row, a packet takes
  111.4 cycles and the output is busy in 78.9% of the window, but the lanes wait longer for their
  insert credits and the stream gives 571 and 576.
* With ``INS_CREDITS`` = 3 as well (above), 560 and 573.

The hot physical bank of a block is also the hot bank of the same lane's next block, so the
emitter's 73 reads meet that lane's hot records and three lanes' other records, about 0.58 records
a cycle. The single posting port is the shared resource: whatever share of it the emitter gains, the lanes
lose, and no change in the lanes or the stations lowers its load.

Failed or not checked
---------------------

* The hot stream misses 560 with both attempts: 558 cycles per block at the headers and 577 at the
  output beats.
* No layout was made, so the timing above is argued from logic depth. The station's new fanout is on
  a path that was already near zero in flat timing.
* The specification (Credit loops, Top unit sizes, Decoder pipeline) and the integration notes on
  ``sts_done`` and ``sts_error`` are not updated on this branch.
* The bigbank run's lead sweep, whose same-cycle opening was found with a monitor on the index's
  opening vector, was not checked again after attempt 3 moved the lanes' header timing.
* Mutants, coverage, equivalence and sign-off's own bench were not run. The twelve runs, the five
  streams and ``make fuzz`` were run on every build. A build of both attempts with ``--assert``
  passed the twelve runs and the five streams with every assertion live, ``staging_bound`` on the
  three-entry rings among them. On a copy whose fill left its done state a cycle early and whose
  front took a header in the cycle of ``block_end``, ``block_gap`` fired in the workload run::

     [759000] %Error: lti_lane_front.sv:383: Assertion failed in lti_tb.dut.u_lane0.u_front.block_gap: 'assert' failed.
* ``make xcheck`` failed to elaborate the lane of ``4159264``, because Yosys read the next-packet
  request before the planner's declarations and did not take the assertion's implication. The
  flow's synthesis reads the RTL in VCS compatibility with assertions ignored, so the sizes above
  were not affected. ``0a0afbc`` moves the block and writes the assertion as a plain property, and
  ``make xcheck`` passes (four-state run from an unknown start, 16 minutes).
* The index was not changed, so its drop and random tests were not run. The three index
  experiments above ran the hot stream only.

Recommendation
--------------

We do not recommend either change for the hot stream. Attempt 2 costs 29% of the top for three
cycles at the headers and none that matter at the output. Attempt 3 is cheap (eleven flops in the
lane) and lowers every other stream by 3 to 8 cycles, which is margin on ``workload``, but it
needs a new lane layout and changes the meaning of two lane ports, so it should wait for the next
lane build.

The miss stands with its figure, 561 at the headers and 580 at the output on main, after three
attempts, and should be listed in ``signoff/pending`` under a key of the project's own with that
figure and its cause. The cause is the emitter on the hot bank's shared posting port: four packets
of about 140 cycles and their five-cycle gaps take 580 cycles. A fourth attempt belongs in the
index. Two steps look worth a trial:

* Plan the next packet's select, load and total while the current packet's last beats are planned,
  which removes the five-cycle gap. If the packets kept their length, this stream would give about
  560 at the output, with no margin.
* Keep a block's hot records out of the bank that its lane's next block fills, for example with a
  bank map that also depends on the slot, so that the emitter's reads of the hot bank meet only
  other blocks' ordinary records. This touches the lanes' credits, the stations and the index, and
  its gain was not estimated.

The header figure of the bench's window is not a steady rate, since the time from a header to
its first beat grows across the window. A longer hot stream, or a window that starts later, would
judge the lanes and the emitter together.
