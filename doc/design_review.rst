Sibia-LTI design review
=======================

The plan was reviewed from the requirements and the plan alone. Each finding below is a concrete
case worked through the plan step by step, and the plan was fixed before design work began. A
second reading of the fixed plan gave R2-1 to R2-6, and a reading of the page pool change for
throughput gave R3-1 and R3-2. Bench runs are named by their case, and
placement and IR runs are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Consecutive log lines give literal runs of 1 to 4 bytes between two matches, so many output
       words hold a match tail, a literal run and a match head. A two-piece aligner takes a second
       cycle for about 70 of 512 words at 3.8:1, which is 582 cycles per block.
     - Serious
     - The aligner takes three pieces, the next sequence is parsed one ahead and the match's next
       source word is read a cycle ahead.
     - literals (at most 560 cycles per block), workload (``cycles_per_block``)
   * - DR-2
     - With the output write winning every macro conflict, the fill's pair of words locks behind
       the output and writes one word per cycle. At 3:1 four blocks hold the link for 683 cycles
       in every 560.
     - Serious
     - A two-beat fill buffer writes any two words whose macros differ from the output word's, so
       the fill keeps 16 bytes per cycle.
     - ratio3 (each block holds the link at most 140 cycles)
   * - DR-3
     - ``req``, ``200`` and ``INFO`` share logical bank 3. Four lanes on consecutive blocks of one
       stream send 26% of all tokens to that bank, and every lane needs at least 585 cycles per
       block.
     - Serious
     - Physical bank is logical bank XOR lane on the low two bits. The emitter puts Bloom words
       back in logical order.
     - hotbank (at most 560 cycles per block)
   * - DR-4
     - Fixed slots of 64 records overflow on 98% of blocks of 480 tokens, about 11 records each,
       and a skewed block of 567 tokens dropped 168.
     - Serious
     - Each bank's store is a pool of 32 pages of 16 records shared by the open blocks, under the
       page pool rule of the specification. Records leave in any order with per-bank counts.
     - workload (no drops), bigbank, backpressure
   * - DR-5
     - The first record of a pair waited in a register for the next record of its bank and block,
       9 to 45 cycles, and an odd last record waited for the end marker. The six-cycle write bound
       failed.
     - Serious
     - A record is written on arrival with an empty partner, and the word is written again when
       the partner arrives.
     - RTL assertions of the six-cycle path, live in every bench run: ``transit_bound`` in each
       crossbar station (edges 0 to 2) and the write check after the input flop of each index bank
       (edges 3 to 6)
   * - DR-6
     - Small blocks (R = 64, C = 60) every 5 cycles, or ``m_axis_tready`` low for 1,200 cycles,
       let a lane start a block in a slot whose last block was not yet sent. That block was
       corrupted or two banks deadlocked.
     - Serious
     - Two slot credits per lane, returned by the emitter after a block's last beat. A block goes
       only to a lane with a credit.
     - backpressure
   * - DR-7
     - A header with C = 15 and R = 4,096 and one 14-byte literal run used up the input without a
       named error. The lane hung, or wrapped and indexed the previous block's text under the new
       ``block_id``.
     - Serious
     - Errors for input short, leftover input and header lengths. A lane is free after an error,
       and every block sends its end markers.
     - errors
   * - DR-8
     - A 33-byte ISO timestamp with a seven-digit fraction and zone, and a 35-byte nanosecond form,
       were cut at 32 bytes (at 25 bytes with ``MAX_TOKEN_BYTES`` = 24).
     - Serious
     - Forms are bounded at 35 bytes with a 36-byte look-ahead. A recognized timestamp is never
       split, and one longer than the buffer takes a second CRC pass.
     - timestamps
   * - DR-9
     - ``csr_ack`` and ``csr_rdata`` left ``core_clk`` flops but were budgeted on ``reg_clk``, so
       33 outputs were unconstrained. A core reset during an acknowledge gave a pulse shorter than a
       ``reg_clk`` period, and ``csr_ack`` fell under a high ``csr_req``.
     - Serious
     - The acknowledge returns through two ``reg_clk`` flops and both outputs leave ``reg_clk``
       flops. Read data waits in a core register that core reset does not clear. A ``reg_clk`` copy
       of the core reset withholds the acknowledge, and the request runs once after the reset.
     - registers, resets, the top's early sign-off run
   * - DR-10
     - Two stacked 33.6 um macros need 67.2 um, against 51.5 um for the north half of a 103 um
       lane. The logic left for the south half would have been about 80% dense against 54%.
     - Serious
     - The macro columns take the north 70 um, decoder and tokenizer share the 55 um centre
       channel, and only descriptor buffers and port registers sit in the south band.
     - Lane placement run (region density, congestion map)
   * - DR-11
     - The staging credit loop is about four cycles, so two entries let one lane send at most 0.5
       descriptors per cycle into one bank, not one.
     - Minor (serious in one reading)
     - None. A lane's busiest bank needs about 0.26 per cycle, and a third entry for all 32 pairs
       costs about 1,500 flops. The specification states the rate.
     - repeat (``bank_rate_milli``, a figure without a bound), workload (``cycles_per_block``)
   * - DR-12
     - The macro power total was given as 38 mW, while 16 x 2.4 + 8 x 2.0 + 8 x 1.5 = 66.4 mW.
       The macros alone give 1.3 to 1.4 W/mm2 in the partitions.
     - Minor
     - Total corrected. The top's grid and bump feed are sized region by region.
     - IR runs at each level
   * - DR-13
     - An end marker holding a flag, ``block_id``, R, C and an error code needs more than 48 bits.
     - Minor
     - The markers to different banks carry different fields (``block_id`` in bank 0, R, C and the
       error code in bank 1).
     - Summary fields compared on every block of every run, errors
   * - R2-1
     - Lanes 0 and 1 each send 600 copies of token x (physical banks p and p ^ 1), then a token y
       whose logical bank is x's XOR 1. Each block holds every page of the bank that the other
       needs, and both wait for ever.
     - Serious
     - A block may take a page only if the pages left still cover the summed shortfalls of the
       older unfinished blocks, so the oldest block always reaches eight pages. Below eight pages
       the pages of finished blocks count as left (R3-1).
     - bigbank (the pair runs together on lanes 0 and 1), ``make index-random``
   * - R2-2
     - Insert credits without a lane number let a lane that waits for a page hold the bank's
       credits, which stops every other lane in that bank.
     - Serious
     - Credits are per bank and lane (``ins_credit[31:0]``), and a waiting record stalls only its
       own lane's FIFO.
     - pagepool
   * - R2-3
     - With ``m_axis_tready`` low, finished blocks hold 24 pages of a bank, and a block with 160
       records there dropped 32 of them. Back-pressure alone lost data.
     - Serious
     - A block with eight pages or more waits while any finished block holds pages in that bank,
       and drops only from an empty pool.
     - backpressure
   * - R2-4
     - The empty record code was zero, which is also a valid record (a word at offset 0 whose hash
       has its top 17 bits zero). Such a record was taken for padding.
     - Serious
     - The empty record is 0xFFFFFFFF, which is an epoch timestamp at offset 4,095 and cannot
       occur.
     - Model self-check, errors (good block with two records equal to zero), record comparison
       in every bench run
   * - R2-5
     - A core reset after ``csr_ack`` rose, with ``csr_req`` still high, ran the acknowledged
       write again after the reset with the data then on the bus.
     - Serious
     - An acknowledged request keeps ``csr_ack`` high through a core reset until ``csr_req``
       falls, and is not run again.
     - registers
   * - R2-6
     - The busiest posting bank needed 156 accesses (104 record writes and 52 emitter reads) in the
       140 cycles available per block at 560 cycles per block.
     - Serious
     - A record is written at once when the port is free. When an emitter read holds the port it
       waits, its Bloom write goes ahead, and it is written with its partner in one access.
     - hotbank and workload (at most 560 cycles per block)
   * - R3-1
     - Rule 2 counting the pages of finished blocks as free for every block. A finished block
       holds eight pages of a bank while the output is held, an older block opens, and a younger
       block takes every free page beyond eight. When the output resumes the older block takes the
       released pages, the pool is full of open blocks, and the younger block drops records that
       it would have waited for with the output ready.
     - Serious
     - Only a block below eight pages counts the finished pages, and it never drops. Beyond
       eight the free pages alone count.
     - ``make index-held-drop`` (20 records dropped ready, 0 held; 32 held with every block
       counting finished pages)
   * - R3-2
     - The deadlock argument in the specification did not show the step where a block becomes
       the oldest, when the older block's own pages become finished pages.
     - Minor
     - The argument follows a margin per block that each older finish raises by eight pages
       (Page pool rule).
     - ``make index-random`` (no hang in 20 seeds with long output holds), bigbank, pagepool

Test notes
----------

The mutant check (``signoff run signoff/lti_top.toml --only lock,design,bench,mutants``) left 3 of
30 survivors in the draw over all modules and 5 of 20 in control logic at commit 54f5780, and 1 of
30 and 4 of 20 after the bench changes below (commit 663d57a). Each mutant sits in one lane or bank
instance, so a stimulus must reach that instance. The draw has moved with the RTL since, and at
ccac8dc it left two survivors over all modules, both in lane 3's output aligner. At 3cdc8e5 it also
left the emitter's last bank copy in control logic (the last row). At the final RTL the top's draw
leaves only its survivors 29, 96 and 104, and the index's own draw its survivors 8, 15 and 20. Two
equivalences are proven by ``make mutant-proofs``, which also shows a mutant that is not equivalent
failing each proof. Survivor 104 is not equivalent, and ``errors`` has caught it since its planned
pairs were added. On the present RTL the index's draw numbers the last three rows 8, 12 and 17 and
the top's draw leaves 19 and 29, both proven equivalent. The lane's own draw left 5, 18 and 92,
of which 5 is proven equivalent and the other two are now caught. Rows without a draw number come
from earlier draws.

* Small blocks of the ``errors`` and ``timestamps`` runs go to each lane in turn, because the
  dispatcher would give most of them to lane 0.
* The ``timestamps`` input runs at 30% of cycles, below the decoder's rate.
* ``literals`` judges its throughput against 560 cycles over the run and over each of its three
  streams alone, and ``ratio3`` judges each block's link time against 140 cycles.

.. list-table:: Mutant survivors
   :header-rows: 1
   :widths: 30 40 30

   * - Mutant
     - Effect at the ports
     - Fate
   * - Aligner ``text_space``, bit 2 of the partial sum inverted (lane 2)
     - Lane 2's planner stops issuing while two slices are in flight. The workload takes 784
       and literals 613 cycles per block.
     - Killed by the literals throughput check
   * - Tokenizer ``at_most_one`` stuck at 1 in ``mark_now`` (lane 2)
     - The end marker leaves before the last tokens of the block's last word. With a two-pass
       timestamp there, one token is lost and the others land in the next block.
     - Killed by timestamps (long timestamp and three one-byte tokens in the last word)
   * - Planner ``next_ready8`` stuck at 1 (lane 3)
     - A literal run is taken as 8 bytes ready before its bytes arrive, when the input is slower
       than the decoder.
     - Killed by timestamps at 30% input
   * - Parser ``total_words[0]`` stuck at 1 (lane 0)
     - None. The extra stream word lies past the compressed input, and it is never requested,
       because the fill never writes more than ceil(C / 8) words (a late ``tlast`` drains the
       surplus beats).
     - Equivalent as far as we can see (earlier draw), not proven
   * - Insert queue ``valid_q[1]`` stuck at 0 where entry 1 is written (index bank 0, lane 0)
     - None. Entry 1 would be overwritten by a push into a full queue, which the top's two insert
       credits per bank and lane never allow.
     - Equivalent while the insert credits hold, proven over the credit loop (top 96)
   * - Front ``decode_active`` not cleared at the decode end (lane 2)
     - After a length error the parser goes on, and its first command into an empty queue moves
       ``keep_pos``. When that falls in the cycle in which the next header is taken, the parser
       requests a word of the old block, which lands in the next one, and the good block behind
       the cut packet decodes wrong.
     - Killed by errors (top 104), whose last 56 pairs cut a packet inside a literal length
       extension
   * - Planner ``cmd_rep[0]`` stuck at 0 in ``ph_read[0]`` (lane 1)
     - A replicated head match is counted as a history read, so a slice with another reading
       match stops one piece early. Words that start with a match of offset below 8 and end with
       the head of a match that reads the history take two cycles instead of one.
     - Killed by literals (top 94), whose blocks of such words give 581 cycles per block
   * - Fill ``used[macro]`` inverted where word 3 is chosen (lane 1)
     - Word 3 waits until its beat is the head, with the same data. While the decoder writes a
       word every cycle the fill writes one word per cycle, and a block at 3:1 holds the link 149
       cycles instead of 100. The mean over the run only rose from 99 to 108.
     - Killed by ratio3 (top 105), which now bounds each block's link time and ends with 16
       blocks whose output runs a word per cycle
   * - Aligner ``pick_window``, the match 0 test inverted for byte 7, lane 0 and rotation 7 (lane 3)
     - Byte 7 reads as zero where it replicates byte 0 and byte 0 ends a match of offset 8n + 1,
       and takes the first match's window byte 7 on top of its own byte otherwise.
     - Killed by errors (two blocks a lane of such matches)
   * - Aligner ``pick_window``, the match 1 and rotation test stuck at 1 for byte 1, lane 6 and
       rotation 6 (lane 3)
     - None. It acts only while byte 1 points at lane 6 of its own word, and a replicating byte
       points below its own lane.
     - Equivalent, proven from any state after the first edge (top 29)
   * - Emitter posting word selection, ``rank < need`` stuck at 0 for copy 7, the bank below
       ``turn_q``
     - That bank is not read while fewer than ``need`` other banks hold words. Posting words leave
       in another order, which is free, and a packet with four busy banks loses its one beat per
       cycle.
     - Killed by bigbank (the posting rate of four blocks alone, with equal records in four banks
       that include banks 0 and 7)
   * - Index bank 4, slot 0's page permission leaves out the page taken in the same cycle
     - Slot 0 may take a page in the cycle after another block took the last free one. It takes a
       page from the empty pool, and records are duplicated or land in another block.
     - Killed by pagepool (index 10), four blocks that need 59 pages of bank 4
   * - Index bank 6 sees lane 2 opening a slot in every cycle
     - Lane 3's first page in bank 6 waits one more cycle when its slot opens there. The twelve
       runs are unchanged to the cycle. In random groups that share banks 5 and 6, packets moved
       by up to 25 cycles, posting words changed order and one block that overflowed a bank beside
       others dropped one record more. A block alone in the engine whose only hot bank is opened
       this way gives its summary one cycle later on lane 3 than on the other lanes.
     - Killed by bigbank (index 8), where the same text alone on each lane must give its summary
       equally late
   * - Index bank 5's arbiter grants no lane in turn 3 while the emitter reads the bank and lane 0
       is ready
     - The inserts into bank 5 wait until the read ends instead of going into the pending record.
       The twelve runs are unchanged to the cycle. In the random groups packets moved by up to 47
       cycles and overflowing blocks dropped 2 to 5 records more or fewer.
     - Survives (index 15, now 12). It changes only what the specification leaves free.
   * - Index bank 5's skip request takes lane 1's head valid inverted
     - Bank 5 asks the emitter to skip it, or not, for the wrong reason. The twelve runs are
       unchanged to the cycle. In the random groups packets moved by up to 178 cycles, posting
       words changed order and overflowing blocks dropped up to 34 records more or fewer. A
       pending record of another lane alone makes bank 5 skip a read, which breaks the posting rate
       of a packet beside a block of one token per bank.
     - Killed by bigbank (index 17), whose last 28 pairs send such a block while a packet with
       four busy banks leaves
   * - Planner ``cmd_rep[1]`` inverted in the look-ahead of slot 1, phase 2 (lane draw 18)
     - A second command's match cut at the word end is not read ahead, so its tail reads the
       history in the next word and a following match that reads it waits a cycle. A three-piece
       word after such a cut takes two cycles.
     - Killed by literals, whose last 12 blocks cross every third word boundary with such a match
       (588 cycles per block against 560)
   * - Tokenizer ``s0_new_ts[6]`` stuck at 0 in the cover of bytes 6 and 7 (lane draw 92)
     - A timestamp that opens at byte 6 leaves bytes 6 and 7 uncovered. Where its second or third
       byte is a delimiter, they are indexed as an extra token of one or two bytes.
     - Killed by registers, whose delimiter map holds the digit 4 and whose last lane step ends
       with epoch forms that contain it, at every offset
   * - CRC length mask, bit 0 of ``k + length`` inverted for byte 31 (lane draw 5)
     - None. The mask reads only bit 5 of the sum.
     - Equivalent, proven (lane 5)
