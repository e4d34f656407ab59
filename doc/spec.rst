Sibia-LTI specification
=======================

Sibia-LTI is the ingest engine of the log-management accelerator, and the chip holds two of them.
It takes independent LZ4 blocks of log text on a 128-bit AXI4-Stream, decodes and tokenizes them
in four lanes, and sends one token index per block (a Bloom filter and a posting list) on a
256-bit AXI4-Stream. Everything seen at the ports and registers is defined in the interface
specification. This note covers how the engine is built, and derives its sizes, margins and
budgets.

We build it in ASAP7 with OpenROAD-flow-scripts as three levels. The lane is hardened once and
placed four times, the index is hardened once, and the top holds the dispatcher, the token
crossbar and the register port.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells, estimate
     - Cells, limit
     - Die area goal (um2)
     - Macros
   * - Lane
     - ``lti_lane``
     - ``u_lane0`` to ``u_lane3``
     - 22,000
     - 44,000
     - 26,400
     - 4 x ``fakeregfile_128x64``
   * - Index
     - ``lti_index``
     - ``u_index``
     - 21,000
     - 42,000
     - 41,500
     - 8 x ``fakeram_256x64``, 8 x ``fakeregfile_64x64``
   * - Top
     - ``lti_top``
     -
     - 10,000
     - 20,000
     - 186,000
     - none of its own

The estimates are the requirement's, and the limits are twice the estimates. Sign-off's size check
allows one and a half times the limit in the synthesized netlist, buffers and ties aside: 66,000
cells for the lane, 63,000 for the index and 30,000 for the top. The lane and the index do not fit
yet. The flow's synthesis at commit ``f1941cf`` gives 78,001 cells at the lane (11,815 flops), and
the present RTL gives 81,949 at the index. The top's gives 21,405 with the partitions as black boxes
(5,670 flops), since its crossbar stations were rewritten in the same way
(``runs/top_cell_reduction_1.rst``).

A register that holds its value maps to its flop and two or three gates a bit, because the kit has
no flop with an enable and no mux cell, and its flop has only an inverted output. Most of the
lane's and the index's flops hold. We rewrote the largest units so that a held bit maps to one
gate (``runs/lane_cell_reduction_1.rst``, ``runs/index_cell_reduction_1.rst``), which took 12,700
cells off the lane in the flow's synthesis and 9,300 off the index in a synthesis with ABC's area
mapping. That mapping and the kit's smallest drive strengths took 9,200 more off the lane in trial
synthesis, but they placed it at least 31 ps slower and were not kept
(``runs/synthesis_mapping_1.rst``). Clock gates inserted in
synthesis remove the hold gates of every register behind an enable, and took about 11,000 cells
off each partition in trial synthesis. They are not in the flow, because in a trial of the lane
the tree as the flow builds it put the latest flop at 445.5 ps at SS, against the 350 ps allowed
inside a partition (``runs/lti_lane_clock_gates_1.rst``).

Each level's die area goal is its outline at RTL freeze, rounded up: 128.52 x 204.93 um for the
lane, 540.0 x 76.68 um for the index and 545.4 x 340.2 um for the top. The RTL changes for fewer
cells left the lane's core at 51.4% after placement and the index's at 48.0%, against the 54% and
52% planned, so their outlines are now 128.52 x 194.40 um and 540.0 x 70.20 um, and the top's
crossbar band takes the 17.0 um that they give up (see Floorplan). The port budgets were not
derived again for the smaller outlines. The top's
bands, the lane row and the port budgets are all derived from these outlines, so a level that
outgrows its outline reopens the floorplan of the levels around it. Cells and flops per unit are
listed under Unit sizes. The token buffer size moves the cell count by under 2% (see Token
length).

Every size is a constant of ``lti_pkg``, and the partitions are instantiated without parameter
overrides, so the four lane instances share one netlist and one database.

Data flow
---------

Partition ports are registered on the inside, and top ports are registered in the top.
A boundary path is therefore one flop, one wire and one flop.

* **Dispatcher (top).** A two-entry skid buffer takes ``s_axis``. The header's lengths are
  checked before anything is written. As the port takes a header, the dispatcher gives the packet
  the lowest-numbered lane that was enabled, not busy and held a slot credit in the cycle before,
  when the port's ready was formed, and counts that lane as busy and its slot as taken at once.
  The lane rides with the header through the skid buffer, so a header never waits there for a
  lane, and the port takes a header only while a lane is left for it. The packet is forwarded at
  one beat per cycle on that lane's ``cin`` port against the lane's input credits.
* **Lane fill.** The lane writes the compressed block into its history so that it ends at byte
  4,160, word aligned. The decoder writes output from byte 0 upwards and reads compressed bytes
  ahead of it (LZ4 in-place decoding). A two-beat fill buffer keeps the link at 16 bytes per
  cycle while the decoder runs.
* **Decoder.** It parses one sequence header per cycle, one sequence ahead of the output, and
  produces eight output bytes per cycle through the output aligner. Matches with an offset below
  8 replicate the last output word, and source bytes still in the write pipeline are bypassed.
* **Tokenizer.** It classifies eight bytes per cycle against the 256-bit delimiter map, keeps
  ISO-8601 and epoch timestamps whole with a 36-byte look-ahead, and splits other tokens longer
  than ``MAX_TOKEN_BYTES``. At most two tokens complete per cycle, and a third stalls the decoder
  for one cycle.
* **Token aligner and hash.** Two units per lane align a completed token into a
  ``MAX_TOKEN_BYTES`` buffer and compute its CRC-32C. A timestamp longer than the buffer takes a
  second pass that carries the CRC state and still gives one descriptor.
* **Descriptor buffers.** One small FIFO per logical bank (``hash[2:0]``). The lane sends up to
  two descriptors per cycle on ``dsc0`` and ``dsc1``. Two for one bank in one cycle go on ``dsc0``
  first, so every bank sees a lane's tokens in token order, then the block's end marker.
* **Crossbar (top).** Lane ``l``'s logical bank ``b`` goes to physical bank ``b ^ l`` on the low
  two bits. Consecutive blocks of one log stream repeat the same frequent tokens, and the XOR
  spreads them over four physical banks instead of one. Each pair of lane and physical bank has a
  two-entry staging buffer, and each physical bank has a round-robin arbiter over the four lanes
  that forwards one descriptor per cycle to the index.
* **Index bank.** Eight banks, each with an insert queue of one FIFO per lane, a masked 64x64
  Bloom macro and a 256x64 posting macro. The index holds eight block slots, two per lane, used
  alternately.
* **Emitter.** It streams each finished block as a summary beat, 16 Bloom beats and the posting
  beats, and then returns the lane's slot credit.

Descriptors
~~~~~~~~~~~

A descriptor is 48 bits (``DSC_BITS``). A block's end marker goes to all eight logical banks. One
48-bit word cannot hold every summary field, so the markers to different banks carry different
fields.

.. list-table:: Descriptor format
   :header-rows: 1

   * - Bits
     - Token
     - End marker
   * - 47
     - 0
     - 1
   * - 46:45
     - kind
     - logical bank ``b`` in 46:44
   * - 44
     - split flag
     -
   * - 43:32
     - byte offset
     - bank 1: error code in 35:32, otherwise 0
   * - 31:0
     - CRC-32C hash
     - bank 0: ``block_id``. Bank 1: C in 31:16 and R in 15:0. Other banks: 0.

R and C are carried in 16 bits because a block with a header error reports them as received,
and such values can lie outside 1 to 4,096 and 1 to 4,128. The index recovers the logical bank
of an arriving descriptor as ``p ^ lane``, from the physical bank ``p`` and the lane number that
travels beside the data on ``ins_lane``.

Bits 2:0 of a token are its logical bank, so they repeat what the index already knows. The index
reads them only as marker fields (``block_id`` and R), and those markers are the ones for logical
banks 0 and 1, which every lane sends to physical banks 0 to 3. At physical banks 4 to 7 the
three bits carry a token's ``hash[2:0]`` (1 and the low two bits of ``p ^ lane``) or a marker's
zeros, and the index leaves them unread.

History and in-place margin
---------------------------

The history is 4,096 bytes (``HIST_BYTES``) in four 128x64 1R1W macros, followed by a 64-byte
tail register (``TAIL_BYTES``), 4,160 bytes in all. Word ``w`` of eight bytes sits in macro
``w mod 4`` at row ``w >> 2``, so any two consecutive words are in different macros.

The compressed block is placed so that it ends at ``HIST_END`` = 4,160 on a word boundary, from
``base = 4160 - 8 * ceil(C / 8)``. The largest compressed length is 4,128 bytes (``MAX_COMP_LEN``),
which is the LZ4 bound for a 4,096-byte block (4,096 + 4,096 / 255 + 16). We size the tail as
follows.

* LZ4 in-place decoding needs a margin of ``(C >> 8) + 32`` bytes between the end of the output
  and the end of the compressed input. At C = 4,128 that is 48 bytes.
* Rounding the block to whole words leaves up to 7 unused bytes at the end, so the input ends at
  or above byte 4,153.
* The output ends at byte 4,096 at most, so the gap is at least 57 bytes. The margin takes 48 and
  leaves 9, which covers the one output word (8 bytes) that is in flight between the aligner and
  the macro write.

A block from a conforming compressor therefore never overruns its input. A stream that would
(a malformed block, or one whose output write would reach a compressed byte not yet read) ends
with the overrun error. The check compares the output position rounded up to a word with the
read position, because output is written in whole words.

Each cycle the history can take two reads for a match, two reads for the compressed stream, one
output write and two fill writes. A conflict on one macro port gives priority to the match read
and to the output write. The fill buffer holds two beats (four words) and writes any two of them
whose macros differ from the output word's, so the fill keeps 16 bytes per cycle. With one word
per cycle instead, the link would be held C / 8 cycles per block, and at 3:1 four blocks would
need 683 cycles of link time in every 560.

Output aligner
--------------

The aligner builds exactly eight output bytes per cycle from up to three pieces: the tail of a
match, a literal run and the head of the next match. Consecutive log lines often differ in a
digit or two, so LZ4 gives literal runs of 1 to 4 bytes between two long matches. With two pieces
about 70 of 512 words need a second cycle at a ratio of 3.8:1, which alone gives 582 cycles per
block.

Three pieces need two match sources in one cycle. We read the current match's next source word a
cycle ahead and parse the next sequence one ahead, so the three-piece case needs no extra read
port. A fourth piece would need a complete match inside one word, and LZ4's minimum match is 4
bytes, so it needs a literal run, a match of 4 to 6 bytes and another literal run within 8
bytes. Log text rarely gives that, and such a word takes a second cycle.

Decoder pipeline
----------------

The decoder is a chain of units, each with its own short loops: the parser's position, the
running output count, the planner's head command and the aligner's current word. Sums that do
not need a loop's new value are formed from registers, and a signal that crosses from one unit
to the next either leaves a register or meets only a select before the next register. No path
therefore runs through two units' arithmetic.

.. list-table:: Decoder stages
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - Parse
     - parser
     - one sequence step from a 16-byte window at the stream position
   * - Record
     - checker
     - the parsed record is registered
   * - Check
     - checker
     - running output count, capped lengths, word distance and rotation
   * - Push
     - checker
     - error rules, command into the queue with its literal flags
   * - Plan
     - planner
     - pieces of one output word from the first three commands
   * - Issue
     - planner
     - match reads, bypass sources, read requests to the macros
   * - Lanes
     - aligner
     - lane kinds and replication pointers
   * - Literals
     - aligner
     - literal bytes from the stream buffer, source selects decoded to one-hot (a copy per
       byte), and one one-hot pick per output byte among the previous word, the current word, the
       literals and both match windows
   * - Assemble
     - aligner
     - match windows from landed reads and bypass words, output word in one and-or level from
       the picks, history write
   * - Text
     - aligner
     - text queue written from the current word

The parser keeps every sum that does not need the window in a form that the window only
finishes: the bytes held, the distance to the end of the input, and both halves of the next
position, so that a window byte meets one short add or compare on its way back to the
position.

The stream buffer holds eight words, and the parser reads a word only while it lies within
eight words of the lowest word that the planner still needs. A run of 0xFF extension bytes
issues no command, so the planner frees nothing while the parser walks it. A valid block never
has more than 17 such bytes in one run, since no length passes 4,096, but a malformed block can
have thousands. Once the length of an extension passes 4,096 the block must end with an error:
*input short* for literals, and *length* or *input short* for a match, depending on whether the
run ends before the input does. From then on the parser reads within eight words of its own
position, because the planner's remaining words reach no output of a block that ends with an
error. The command queue holds five commands and shifts toward its head, so the planner
reads its three commands from flops. A new command takes its literal flags from its record, and
these can only read late for a command that ends the block with an error. The planner hands
one-hot command pops to the queue, and the queue picks each entry's two candidates from its
count before the pop arrives.

The stream read arbitration grants macro ports that the match reads leave free. The grant is
registered and added to the parser's word count a cycle later, so the match read enables do not
reach the parser's counter. The fill reports the words it has written a cycle late for the same
reason, which delays a block's first stream read by a cycle.

The decoder reports a block done (``sts_done``) one cycle after its final slice issues, which is
after every error code of the block is known. The dispatcher's round trip then overlaps the
aligner's drain. The lane takes the next header only once the last text word of the block has
left the text queue. The workload run meets 560 cycles per block with this pipeline
(``FIGURE cycles_per_block``, bench run ``workload``, measured under Verification).

Tokenizer, hash and descriptor pipeline
---------------------------------------

The back end of a lane takes one text word of eight bytes per cycle from the decoder and ends in
the descriptor buffers. Every stage from the input skid to the second hash stage holds while the
stall is asserted.

.. list-table:: Back-end stages
   :header-rows: 1

   * - Stage
     - Registers
     - Work
   * - Input skid
     - two words
     - keeps ``text_ready`` on a flop, apart from the stall
   * - Look-ahead
     - seven words, with the byte classes of each
     - bytes classed against the delimiter map. Eight timestamp recognizers look 36 bytes ahead of
       each token start in word 1, and each also encodes the length beyond its word.
   * - Stage 0
     - coverage and run carry
     - opens the timestamp found in the word, and carries an ordinary token's length, split state
       and digits across words
   * - Q
     - the word with its context
     - token ends, lengths, kinds and split pieces at each byte
   * - R
     - the pending ends of two words
     - up to two tokens per cycle, oldest first
   * - A
     - selected end positions
     - each token right-aligned in a ``MAX_TOKEN_BYTES`` buffer
   * - Hash 1
     - four partial sums per unit
     - length mask and partial CRC sums
   * - Hash 2
     - the hashes
     - sum, and the carried state of a long timestamp's head
   * - Push
     - one-entry skid
     - see below
   * - Buffers
     - eight entries of 45 bits per logical bank
     - two reads per cycle from different banks, round robin
   * - Output
     - ``dsc_*``
     - the lane's output flop

A push goes into the buffers when every bank that it writes has room: one free entry for each
write, so two when a bank takes both tokens, or a token and its block's end marker. The bank is
``hash[2:0]``, which leaves the second hash stage, so this decision settles late in the cycle. A
refused push therefore moves into a one-entry skid, and the stall is the skid's full flag. It
holds every stage above from the next cycle on, while the skid offers its push ahead of the hash
stage. A refusal costs the same cycle as when the stall was taken from the decision itself, and no
bench figure got worse (the workload stays at 561 cycles per block). The stall reaches about 3,500
flop enables, and it now starts at a flop. The skid's two selects, one for the valid and bank bits
and one for the data, have flops of their own, so that neither the stall's buffer tree nor the
wide data select loads the bank lookup. A fourth flop holds the stall's complement. The tokenizer's
word stages and the hash-stage fields keep their value under a hold select built from it and load
under a select built from the stall, so synthesis sees two selects where a single enable maps to
a mux of two or three gates per bit.

An entry leaves out the three bits that equal its own bank number, ``hash[2:0]`` of a token and
bits 46:44 of a marker, and they are restored from the bank as the entry is sent. This saves 192
flops. The round robin keeps its start as a mask of the banks at or after it, and both picks are
made side by side from the ready banks above and below the start, so the output flop is not
behind two priority chains in a row.

We tried two cheaper rules and kept neither.

* A ready taken from the fill levels alone, with room for two writes in every bank, gives 564
  cycles per block on the workload instead of 561, because a full bank then holds pushes to the
  others.
* Four entries per bank instead of eight give 574 cycles per block.

Credit loops
------------

Each loop between levels runs on credits, and the credit counts are constants of ``lti_pkg``.
A loop with N credits and a round trip of T cycles carries at most N / T transfers per cycle. The
round trips below follow from the registered boundaries. On an idle bank a descriptor holds its
staging and insert credits for exactly four cycles, so both loops take five.

.. list-table:: Credit loops
   :header-rows: 1

   * - Loop
     - Credits
     - Held by
     - Round trip (cycles)
     - Rate
   * - Input beats, top to lane
     - ``CIN_CREDITS`` = 4 per lane
     - Lane input buffer
     - 4
     - 1 beat per cycle (16 bytes)
   * - Staging, lane to top
     - ``DSC_CREDITS`` = 2 per lane and bank
     - Top staging buffer
     - 5
     - 0.4 descriptors per cycle
   * - Insert queue, top to index
     - ``INS_CREDITS`` = 2 per bank and lane
     - Index insert queue
     - 5
     - 0.4 per lane, 1.6 offered per bank
   * - Block slots, top to index
     - ``SLOT_CREDITS`` = 2 per lane
     - Index block slot
     - one block and its packet
     - one block decoding while one is sent

The input loop has four edges when the lane's buffer drains at once: the top's fill register,
the lane's input flop, the buffer read with its credit flop, and the top's credit counter. Four
credits keep one beat per cycle, which is the link's full rate.

The staging loop runs from the lane's output flop through the staging buffer to the top's output
flop, and back through a credit flop to the lane's counter. A credit is spent when the lane picks
the descriptor and can be spent again five cycles later (lane output flop, staging, grant, station
credit flop, lane credit flop). Two entries give one lane at most 0.4 descriptors per cycle into
one bank. A lane produces about 570 tokens
in 560 cycles, and its busiest bank takes about 26% of them on log text, which is about 0.26 per
cycle. One more entry for all 32 pairs would cost about 1,500 flops of 48-bit staging, so we keep
two.

The insert loop has two entries per pair of bank and lane, so a lane that waits for a page holds
only its own queue and never blocks another lane in that bank. Its round trip is also five
cycles. Four lanes offer up to 1.6 descriptors per cycle to a bank that takes one, so this loop
does not lower the rate below the staging loop's.

A lane needs a slot credit to take a block, and the emitter returns it when the block's last beat
enters the two-beat output buffer in front of ``m_axis``. Output back-pressure therefore reaches
``s_axis_tready``, and no block can start in a slot that still holds an unsent block. Two slots let
a lane decode one block while the other is sent.

Descriptor path
---------------

Without contention a descriptor reaches its posting and Bloom writes six cycles after it leaves
the lane's output flop. The lane's credit buffers are sized on this.

.. list-table:: Uncontended descriptor path
   :header-rows: 1

   * - Edge
     - Stage
     - Level
   * - 0
     - Lane output flop
     - Lane
   * - 1
     - Staging buffer
     - Top
   * - 2
     - Output flop to the index (``ins``)
     - Top
   * - 3
     - Input flop
     - Index
   * - 4
     - Insert queue
     - Index
   * - 5
     - Bank pipeline register (macro address and write data)
     - Index
   * - 6
     - Posting and Bloom macro writes
     - Index

The top's RTL asserts the first two edges and the index's RTL asserts the last three after its
input flop. Contention here means another lane's descriptor for the same bank, a full queue, a
page wait or an emitter read on the posting port.

Index bank
----------

Bloom filter
~~~~~~~~~~~~

Each bank's Bloom macro holds eight 64-bit words per slot at row ``slot * 8 + hash[5:3]``, 4,096
bits per block over the eight banks. A token sets four bits in one word with one masked write. A
valid bit per row clears a slot lazily: the first write to a row after the slot opens writes the
whole word with the other bits zero, and later writes use the four-bit mask.

Posting store
~~~~~~~~~~~~~

Each bank's 256x64 posting macro holds two 32-bit records per word and is shared by the eight
slots as 32 pages (``PAGES``) of eight words (``PAGE_WORDS``), 16 records per page. Pages are taken
from a free list and returned by the emitter after the block's last beat.

Fixed slots of 64 records would not work. A block of 480 tokens puts 60 records in a bank on
average with a spread of about 7, so 98% of blocks would drop records, about 11 each. A shared
pool lets a heavy bank of one block borrow pages that the other blocks do not need.

The single port is shared by inserts and emitter reads. A record is written on arrival with the
empty record in the high half when the port is free, and the word is written again with both
records when the partner arrives. The first record of an open word is kept in a register, so no
read is needed. When an emitter read holds the port, the record waits while its Bloom write goes
ahead, and it is written with its partner in one access. This keeps the six-cycle write in the
normal case and lowers the cost of a record from 1.5 accesses (one write and half a read) to one
under load. The busiest bank on the ``hotbank`` case needs 156 accesses in the 140 cycles that
one block takes at four lanes and 560 cycles per block, which is 104 records and 52 reads. At one
access per record the same load needs 104. It does not hold on hot-bank streams: there a block puts
133 to 167 records in its hot bank on average over the stream, and single blocks up to 276, more
accesses than the 140 cycles even at one access per record, and such streams are listed at up to
650 cycles per block at the headers and at the output (Verification).

The empty record is 0xFFFFFFFF. It decodes as an epoch timestamp (kind 3) at offset 4,095, and an
epoch timestamp needs at least 10 bytes, so no real record can equal it.

Page pool rule
~~~~~~~~~~~~~~

The pool must give every block the pages it needs, must not deadlock across banks, and must not
drop records because the output is held. We use the following rules.

#. A slot is open from its first descriptor in any bank until its packet is sent. Open slots
   have an age order, earlier first and ties by the lower slot number. A slot is finished once all
   eight banks hold its end marker and have written its records.
#. A block's shortfall in a bank is ``max(0, 8 - pages it holds in that bank)`` (``STALL_PAGES``
   = 8). In a bank, a block may take a free page only if the pages left after the take are at
   least the sum of the shortfalls of all older unfinished blocks. A block that holds fewer than
   eight pages there counts the free pages and the pages of finished blocks. A block with eight or
   more counts the free pages alone.
#. A block that needs a page and may not take one waits while it holds fewer than eight pages in
   that bank. With eight or more it waits while any finished block holds pages in that bank or
   while free pages are held back for older blocks. It drops the record and counts it only when
   the bank has no free page and no finished block holds pages there.
#. A waiting record stays at the head of its lane's FIFO in the insert queue, and the bank's
   arbiter passes over that FIFO. Credits are per bank and lane (``ins_credit[4 * bank + lane]``),
   so the wait stalls only that lane in that bank.

Dropping therefore needs more than 128 records of one block in one bank. A block alone can take
all 32 pages and keeps up to 512 records in a bank.

Finished blocks hold their pages until the emitter has sent their last beat, about 100 cycles
after the finish. Four lanes keep up to four blocks open, and their shortfalls can reserve all 32
pages of a bank, so without the finished pages the youngest block could take no page while a
finished block held eight there. A block below eight pages never drops, so a page that it takes
against pages that the emitter will return cannot turn into a drop of its own. Beyond eight pages
the finished pages do not count. A large block that took them while the output was held could
fill the bank, and when the emitter returned them to an older block, the large block would drop
records that it waits for with the output ready. The case of ``make index-held-drop`` is such a
schedule.

The rules cannot deadlock. In one bank let F be the pages held by finished blocks, and for an
unfinished block X let S(X) be the sum of the shortfalls of X and of the unfinished blocks older
than X, and E(X) the sum over the same blocks of ``max(0, held - 8)``. We follow the margin
``m(X) = free + F + E(X) - S(X)``.

* A take by X or by an older block leaves m(X) as it is. Below eight pages it lowers the free
  pages and S(X) together, and at eight or more the free pages and E(X) move together.
* A take by a younger block leaves the free pages plus F at least S(X) in either form of rule 2,
  so m(X) is never negative after it.
* A release moves pages from F to the free pages. The finish of a younger block only adds to F.
* The finish of a block W older than X raises m(X) by exactly eight. F gains W's pages, and E(X)
  and S(X) lose ``max(0, held - 8)`` and ``max(0, 8 - held)`` of W.
* When X opens with k older unfinished blocks, the 32 pages give m(X) = 24 - 8k.

So m(X) is at least the smaller of 0 and 24 - 8k + 8f after f of the k older blocks have
finished. Let B be the oldest unfinished block. When B becomes the oldest, f = k and m(B) is not
negative, which means that B holds eight pages or more, or that the free pages and the pages of
finished blocks cover its shortfall. This covers the step at which a block becomes the oldest.
The block that finishes before it adds its own pages to F, and these and the pages that covered
its shortfall make eight, which is at least the next block's shortfall.

* From then on m(B) stays non-negative, because only younger takes can lower it. The emitter
  releases finished blocks depending on nothing but ``m_axis_tready``, and B's own reserve is
  zero, so below eight pages B takes every free page that it needs and reaches eight pages in
  every bank once the emitter has run.
* Beyond eight pages B either takes a page, waits for a finished block's pages, or drops. Nothing
  is held back for B's sake beyond eight pages, since no block is older. None of these waits on a
  younger block, and a younger block that waits for pages held back waits only on older blocks.
  B's descriptors travel on its lane's credits, and its lane sends the next block's descriptors to
  a bank only after B's marker. So B finishes, and the next block becomes the oldest.

The argument needs only the oldest block's shortfall to be covered. Reserving the sum is stricter,
and it keeps younger blocks from taking the pages that any older block still needs.

Output back-pressure alone never drops a record, because a block with eight pages or more waits
while finished blocks hold pages in that bank. Concurrent large blocks in other banks never make a
block drop either, because pages held back for them make it wait rather than drop. An earlier
form of rule 3 dropped in that case, and the bench's repeat run (blocks of 512 records, one bank
per lane) lost 128 to 384 records a block until the rule was changed. For example, with
``m_axis_tready`` low, four finished blocks holding 24 pages of one bank and a block with 160
records there, the block takes its eighth page, then waits instead of dropping 32 records, and
finishes when the output resumes.

An earlier form of rule 2 let any block take any free page. Two blocks on lanes 0 and 1, each
with 600 copies of one token (lane 0's in physical bank ``p``, lane 1's in ``p ^ 1``), then took
all pages of the bank that the other one needed for its last token, and both waited for ever. The
reservation for older blocks removes this case.

Emitter
~~~~~~~

Blocks leave in the order in which they finish. A good block gives a summary beat, 16 Bloom beats
and P posting beats, and an error block gives its summary beat alone and frees its pages. Each
Bloom beat reads one row from four banks in parallel and puts the words back in logical bank
order, so the filter does not depend on the lane. Each posting beat takes four words from
whichever banks still hold the block's words, so a heavy bank does not set the pace.

In each cycle the emitter reads one word from each of up to 4 - f banks that hold words of the
block, f being the number of words already in the beat. It starts at the bank that held the most
words two cycles earlier (the lower bank on a tie) and goes up from there, wrapping after bank 7.
While four banks hold words, every cycle therefore completes a beat. A bank with more than t words
still holds some after t cycles, whatever order the banks are read in, so with the output ready the
first c4 posting beats leave in consecutive cycles, where c4 is the fourth largest word count of
the block's banks (ceil(kept / 2)). A bank skipped for a waiting record (see Index timing) can
break this. A record waits only when the pending register already holds another record that it
cannot join, so this needs another block in the engine with two records in one bank. Beside a
single block with at most one token per bank, the rule still holds, because that block's record
takes the pending register and its end marker never waits for the port.

The four lanes are one design, and the uncontended descriptor path has the same six cycles for
every lane and bank. A block alone in the engine, with the input at full rate and the output
ready, therefore gives its summary beat the same number of cycles after its header whichever lane
decodes it.

A block of 570 tokens has at most 289 posting words (one per two records, plus one odd word per
bank), so P is about 72 and the packet is about 1 + 16 + 72 = 89 beats. Four blocks use about 360
of the 560 cycles in which four lanes finish them.

A packet starts with a select cycle, in which each bank registers the block's record count and the
index registers the block's end-marker fields, so both reach the emitter from flops. The stream
leaves an output register, and beats that find it taken wait in a five-entry buffer. A beat is
gathered at the buffer's write pointer as its words arrive, and the pointer moves only when the
beat stays there, so ``m_axis_tready`` reaches only the output register's enable and the buffer
pointers. A plan takes one of six credits and its beat frees it when it leaves. The loop is six
cycles long (four cycles of reads and beat assembly, the output register and the credit register),
so six credits keep one beat per cycle without using ``m_axis_tready`` in the same cycle.

Index timing
~~~~~~~~~~~~

The index is 539 um wide, and a path that crosses it once takes about a quarter of the cycle in
wire. No path between units crosses it twice in one cycle, and the signals that reach every bank
leave flops.

* Each bank follows the current slot of every lane at its port, so an arrival's slot is registered
  with the descriptor, as one-hot bits for the slot opening.
* The opening vector is an OR over the arrivals of all eight banks, so it crosses the core and
  every bank takes it only into flops of its own. An arrival that opens a slot in a bank is seen
  there at once from the bank's input flop, and the slot's first permission is formed from the
  total alone. A slot that opened in another bank is seen a cycle later, and the bank then forms
  its reserve from the total and the lower lanes that opened in the same cycle. That value equals
  the reserve that the slot would have held since its opening, and the bank cannot hold a record
  of the slot before then, because its own arrival would have opened it there. A lane opens at
  most one of its two slots in a cycle, because its newer slot gets descriptors in a bank only
  behind the older slot's end marker there, and that marker has opened the older slot. The bank's
  RTL asserts the one opening per lane.
* A slot that opens in a bank in the same cycle as a lower lane's slot in any other bank is
  refused its first page for one cycle, because its first permission does not count the lower
  lane's reserve. The opening vector enters the permission flop only at this last gate. The wait
  is a page wait, so the uncontended descriptor path keeps its six cycles.
* Every value that a page take changes is formed with and without the take, and the take, which
  the lane grant settles late in the cycle, selects between them.
* The pages of finished slots are counted in a register that only a finish and a release change,
  so the grant does not reach it, and a slot's pages count there from the cycle after its finish.
  The permission adds the count to the free count from flops and compares the sum or the free
  count with the reserve, as the slot's pages held a cycle ahead choose. A slot with six pages or
  fewer then counts the finished pages, and a slot with seven takes its eighth page under the
  plain rule, because the take of the seventh is settled too late to choose.
* The reserve mask is registered from the next slot state, so it holds the same value as before and
  leaves a flop.
* The finish of a slot is chosen a cycle before it takes effect, and the index and the banks apply
  it at the same edge. Every bank registers the choice as one-hot bits of its own, so the shortfall
  select in the bank needs no decode from across the core.
* A page taken by a slot that already holds pages is linked behind the slot's old tail a cycle
  later. The link is in the slot's own chain, which is read only after the block has finished.
* A released chain is linked behind the free tail even when a take empties the list in the same
  cycle, so the links do not wait for the grant. The free tail is then the newest page of a slot,
  and its link is written again before any page follows it.
* The bank's grant is formed for a free and for a busy posting port, and the emitter's read
  (``post_read``) selects one at the end. The pending record's slot is held one-hot, so the
  partner test needs no compare.
* The Bloom mask and data are decoded in front of the macro from the registered bit numbers, so
  the decode is off the grant's cycle.
* The output register loads on ``m_axis_tready`` or when it is empty, one gate from the port.
* A bank whose record waits behind an emitter read is skipped by the next posting read. The bank
  reports the waiting record without a flop, and the emitter registers it with its own read, so
  the word selection starts from flops beside it.
* Every bank and the slot logic take the emitter's release through a flop of their own, a cycle
  after it leaves the emitter, and the emitter clears its own slot state at the same edge. The
  slot credit goes back to the lane without this delay, which is safe because a new block's first
  descriptor reaches the index several cycles after the credit. The bank copies of the release
  slot load only with a release and clear with their bank's reset. Synthesis merged plain copies
  into one flop, which then drove all eight banks, and a keep attribute did not prevent it.

None of these adds a cycle to the uncontended descriptor path.

Throughput
----------

.. list-table:: Throughput targets
   :header-rows: 1

   * - Quantity
     - Target
     - Derivation
   * - Cycles per 4 KB block, per lane
     - at most 560
     - 512 cycles at 8 bytes per cycle, 48 left for sequence boundaries, macro conflicts, the first
       fill beats and crossbar back-pressure
   * - Input link
     - 16 bytes per cycle
     - four lanes need 4C / 560 bytes per cycle, so the input keeps up while C is below 2,240 bytes
       (a ratio above 1.83). Log blocks compress 3 to 5 times.
   * - Descriptors offered
     - 3.4 to 4.1 per cycle
     - 480 to 570 tokens per block, to eight banks that take one each
   * - One lane into one bank
     - 0.4 per cycle
     - staging loop, against about 0.26 needed
   * - Posting pages in one bank
     - 32
     - with 26% of the tokens in one logical bank, the four open blocks hold about 22 pages of a
       physical bank (10 of one lane's block and 4 of each other lane's), and finished blocks
       keep theirs for about 100 cycles until sent. The reserve of four open blocks can claim all
       32, so blocks below eight pages count the finished pages as free (Page pool rule).
   * - Output
     - about 360 of 560 cycles
     - 89 beats per block of 570 tokens

The bench reports ``cycles_per_block`` from the sustained workload as cycles x 4 / blocks in
steady state, with the input always valid and the output always ready. The measured figures are
listed under Verification.

Without the XOR mapping, a stream whose frequent tokens share a logical bank (``req``, ``200`` and
``INFO`` have ``hash[2:0]`` = 3) sends 26% of all tokens to one bank, which holds every lane above
580 cycles per block. With it, such streams still miss the first and last rows of the table: with
24% to 29% of the tokens in one logical bank on average over a stream whose blocks come as the
writer gives them, the design is listed at up to 650 cycles per block at the headers and at the
output, on every hot bank, an allowance above the 545 to 624 and 539 to 630 measured on 906 such
streams (Verification). A block then puts 133 to 167 records in its hot bank on average over the
stream, and single blocks up to 276, and on the committed hot stream the emitter's
packets take about 140 cycles each plus a five-cycle gap, not the 89 of the output row, because the
hot bank's posting port is shared with the inserts.

Token length
------------

``MAX_TOKEN_BYTES`` = 32 is the parameter that moves size most. It sets the aligner buffers and
the depth of the CRC tree. Values from 24 to 48 are accepted after trial synthesis, and only the
split point and the second CRC pass change. In the trial synthesis of the lane (run record
``runs/max_token_bytes.rst``) 24 bytes gave 1.6% fewer cells than 32 and 48 bytes gave 3.6% more,
because the token buffers, aligners and CRC units are a small part of the lane. We keep 32, since
24 would split every token of 25 to 32 bytes for a saving that changes neither the outline nor
the timing.

* The timestamp look-ahead is 36 bytes whatever the setting, because the longest ISO form is 35
  bytes.
* A timestamp longer than the buffer (33 to 35 bytes at 32, 25 to 35 bytes at 24) takes the
  second pass and is never split.
* Other tokens are split into pieces of ``MAX_TOKEN_BYTES``. A split token gives one descriptor per
  piece, so longer tokens cost records, not cycles.

Unit sizes
----------

The cells and flops of each unit come from ``make unit-sizes``, which synthesizes every level again
with the flow's own settings but keeps the hierarchy. It reads the RTL with ``read_slang`` as the
flow does, one module per instance, applies the lane's register-array mapping and each level's
``SYNTH_ARGS`` (``-noabc``, and ``-nofsm -nordff`` at the lane), maps flops with ``dfflibmap`` and
logic with ABC's speed script on the LVT, RVT and SLVT libraries, and excludes the flow's dont-use
list. Only the ``-flatten`` of the flow's two ``synth`` calls is left
out. The script fails when an expected unit instance, macro or partition black box is missing. Its run is recorded in
``runs/unit_sizes.rst``.

Flattening lets the flow optimize across unit boundaries, and ABC maps a small module differently
from a whole level, so the totals differ from the flow's own synthesis of the same RTL.

.. list-table:: Hierarchy kept against the flow's flat synthesis
   :header-rows: 1

   * - Level
     - Cells, flat
     - Cells, hierarchy kept
     - Difference
     - Flops, flat
     - Flops, hierarchy kept
   * - Lane
     - 87,452
     - 95,764
     - +9.5%
     - 11,815
     - 11,919
   * - Index
     - 89,342
     - 100,823
     - +12.9%
     - 13,966
     - 14,005
   * - Top
     - 24,121
     - 24,972
     - +3.5%
     - 5,670
     - 5,670

The lane and index figures are from commit ``f1941cf``, and the top's from the RTL with the
crossbar stations' staging rings. All counts here include the buffers of ABC's speed script.

Flops agree within 1% at every level. A flop keeps its register's hierarchical name through
flattening, so the flow's netlist also gives flops per unit (the flat column below). Registers
that synthesis merged across a unit boundary keep one name, which moves up to about 90 flops
between the index's pools and its slot logic. The combinational cells of the flat netlist carry no
unit name, so cells per unit are known only from the hierarchical run, whose level totals lie
3.5% to 11.3% from the flow's.

The count tables below are written by ``make unit-sizes`` (``build/unit_sizes/unit_sizes.rst``),
the lane's and the index's at commit ``f1941cf`` and the top's with the crossbar stations' staging
rings, with the flat flops from the flow's synthesis of the same RTL. The table
after each gives what this specification plans for every unit and why the unit holds what it
does. A planned flop count is the sum of the registers that this specification names for the unit.

Lane
~~~~

.. list-table:: lti_lane, hierarchy kept
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flops
     - Flops, flat
   * - Fill
     - 1
     - 6,736
     - 1,096
     - 1,095
   * - Parser
     - 1
     - 7,757
     - 611
     - 611
   * - Checker
     - 1
     - 5,394
     - 608
     - 613
   * - Planner
     - 1
     - 3,635
     - 228
     - 225
   * - Output aligner
     - 1
     - 14,394
     - 1,861
     - 1,860
   * - Front (history ports)
     - 1
     - 3,283
     - 682
     - 670
   * - Tokenizer
     - 1
     - 17,343
     - 2,595
     - 2,508
   * - Timestamp recognizers
     - 8
     - 1,699
     - 0
     - 0
   * - Token aligners
     - 2
     - 6,246
     - 0
     - 0
   * - CRC units
     - 2
     - 9,541
     - 322
     - 321
   * - Descriptor buffers
     - 1
     - 15,902
     - 3,168
     - 3,168
   * - Lane ports and configuration
     - 1
     - 3,830
     - 748
     - 744
   * - Standard cells
     -
     - 95,760
     - 11,919
     - 11,815
   * - Macros
     -
     - 4
     -
     -
   * - Total as the flow counts
     -
     - 95,764
     -
     -
   * - Flow synthesis, flat
     -
     - 87,452
     -
     -

.. list-table:: Lane units against the plan
   :header-rows: 1

   * - Unit
     - Plan
     - What the cells and flops do
   * - Fill
     - four input beats (``CIN_CREDITS``) of 129 bits and the 64-byte tail, 1,028 flops
     - 67 more flops hold the beat pointers and counts, the compressed length, the base word and
       the count of written words. The cells choose two of the four candidate words whose macros
       differ from the output word's, every cycle, and write the tail by word. Tail words are held
       inverted at their word index from the base word, so each has only two sources.
   * - Parser
     - a 16-byte window at the stream position
     - The window is cut from a 64-byte stream buffer (512 flops) that the history reads land in.
       The other 99 flops keep the position, the bytes held, the next word and the current
       sequence's offset and lengths. The cells cut the window at any byte offset (three words,
       then a byte shift), write landed words into the buffer and decode one sequence header with
       its length extensions.
   * - Checker
     - the five-entry command queue of 79 bits, 395 flops
     - 213 more flops register the parsed record and the running output count, capped lengths,
       word distance and rotation of the check stage. The cells apply the error rules and form
       each queue entry's two candidates before the pop arrives.
   * - Planner
     - no registers named
     - 227 flops register the pieces of the next output word and the match read requests. The
       cells plan one word from the first three commands and the bypass sources.
   * - Output aligner
     - no registers named
     - The text queue holds seven entries of 69 bits (483 flops), and the three stages register the
       one-hot byte picks, the match source words and the current and previous output words, the
       queue's entry strobes and the macro write selects, each with its complement. The cells form
       the one-hot pick of every output byte among five sources, with a copy of each select per
       byte, and assemble the output word from the picks.
   * - Front (history ports)
     - macro addresses and write data leave flops, and every read lands in a flop
     - 512 flops land reads (held inverted) and hold write data for the four macros, 56 hold their
       addresses, and the rest hold the block header fields, the stream landing selects and the
       complements of the landing enables. The cells arbitrate
       the ports (match reads first, the stream on the free ports), select each macro's write
       word and steer landed stream words.
   * - Tokenizer
     - two skid words, seven look-ahead words and two ``MAX_TOKEN_BYTES`` token buffers, 1,088
       flops
     - 512 flops keep eight recent text words, from which the two token windows are cut, and the
       rest hold the byte classes and per-byte ends, lengths, kinds and digit flags of stages 0,
       Q and R. The cells class eight bytes against the 256-bit map and find two token
       ends per cycle.
   * - Timestamp recognizers
     - eight, each 36 bytes ahead of a token start
     - Combinational, about 210 cells each. Their input is the tokenizer's look-ahead window.
   * - Token aligners
     - two
     - Combinational. Each right-aligns one token into the 256-bit buffer that the tokenizer
       registers.
   * - CRC units
     - four partial sums and one hash of 32 bits per unit, 320 flops
     - One more flop per unit marks a pass that continues the other unit's state. The cells are
       the CRC-32C tree over 32 bytes with its length mask, about 4,700 per unit.
   * - Descriptor buffers
     - eight entries of 45 bits per logical bank, 2,880 flops
     - The output flop (``dsc0`` and ``dsc1``, 96 flops) and the thermometer-coded levels, one-hot
       head selects, write pointers and credits make up the other 288. Entries are held inverted
       and each picks its own source, so a write is one gate per bit. Two reads per cycle from any
       of 64 entries, up to two writes per bank, and every write and send outcome prepared ahead
       of the late ready take the cells.
   * - Lane ports and configuration
     - the 256-bit delimiter map
     - The end-marker fields of up to four blocks wait here (268 flops), and the push skid with
       its selects, the stall's complement, the hash-stage token fields and the configuration write
       port take the rest.

The decoder (fill to aligner with its port logic) holds 41,199 cells, 43% of the lane, and the
tokenizer with its recognizers, aligners, CRC units and descriptor buffers 50,731. Each unit's
flops are registers that this specification names or registers of a stage in its pipeline tables,
as listed above.

Index
~~~~~

.. list-table:: lti_index, hierarchy kept
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flops
     - Flops, flat
   * - Insert queues
     - 32
     - 14,784
     - 3,008
     - 3,008
   * - Bank Bloom and posting logic
     - 8
     - 42,953
     - 4,904
     - 4,862
   * - Page pools
     - 8
     - 22,565
     - 2,664
     - 2,584
   * - Emitter
     - 1
     - 13,961
     - 2,013
     - 2,005
   * - Slot logic and ports
     - 1
     - 6,544
     - 1,416
     - 1,507
   * - Standard cells
     -
     - 100,807
     - 14,005
     - 13,966
   * - Macros
     -
     - 16
     -
     -
   * - Total as the flow counts
     -
     - 100,823
     -
     -
   * - Flow synthesis, flat
     -
     - 89,342
     -
     -

.. list-table:: Index units against the plan
   :header-rows: 1

   * - Unit
     - Plan
     - What the cells and flops do
   * - Insert queues
     - two 48-bit entries per bank and lane (``INS_CREDITS``), 3,072 flops
     - An entry keeps 46 bits (marker, slot bit, ``hash[31:3]``, kind, split flag and offset),
       since ``hash[2:0]`` follows from the bank and the queue's lane. With a valid bit per entry that gives 3,008 flops. Each entry
       takes the entry above, the pushed entry or its own value through one-hot selects, and an
       entry left empty clears, so a bit is one gate and the late grant enters only the selects,
       about 290 cells per queue.
   * - Bank Bloom and posting logic
     - a valid bit per Bloom row, the first record of an open word, macro address and write data
       in flops
     - 612 flops per bank: 64 row valid bits, four pending first records of 32 bits, three 64-bit
       pipeline words (pending record, write data and read word), per slot the record count
       within its newest page and the reserve, and the pages of finished slots. The count sent
       to the emitter is formed from the pages that the slot holds. The cells form the page
       permission with and without the take, pair records, decode the Bloom mask and form the
       grant for a free and a busy posting port.
   * - Page pools
     - 32 pages of eight words on a free list
     - 333 flops per pool: a 5-bit link per page, head, tail and page count per slot, the free
       count and the read walker. Every value that a take changes is formed with and without
       it, about 2,200 cells per pool.
   * - Emitter
     - a five-entry beat buffer and the output register, 1,536 flops
     - A beat is gathered word by word in its buffer entry, so it has no register of its own. The
       plan, delay and credit registers and the per-bank counts take the other 477. The cells
       pick up to four bank words per cycle from the bank with the most words, order the Bloom
       words by logical bank and build the summary beat.
   * - Slot logic and ports
     - input flops of the eight ``ins`` ports
     - The data of the eight ports takes 372 flops, and the block summary fields of the eight slots
       (``block_id``, both lengths, the dropped count and the error code) 672. The cells keep the
       slot age order, the opening vector and the finish choice.

Bloom and posting logic with the page pools is 65,518 cells, 65% of the index, because every
bank decides its page takes alone and in one cycle (see Index timing).

Top
~~~

.. list-table:: lti_top, hierarchy kept
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flops
     - Flops, flat
   * - Input skid
     - 1
     - 1,137
     - 269
     - 269
   * - Dispatcher
     - 1
     - 2,437
     - 558
     - 558
   * - Crossbar stations (staging and arbiters)
     - 8
     - 16,102
     - 3,752
     - 3,752
   * - Register port, reg_clk side
     - 1
     - 358
     - 84
     - 84
   * - Registers (CSR), core side
     - 1
     - 2,677
     - 472
     - 472
   * - Output skid
     - 1
     - 2,184
     - 517
     - 517
   * - Synchronizers
     - 5
     - 31
     - 10
     - 10
   * - Top ports and partition wiring
     - 1
     - 41
     - 8
     - 8
   * - Standard cells
     -
     - 24,967
     - 5,670
     - 5,670
   * - Black boxes (partitions)
     -
     - 5
     -
     -
   * - Total as the flow counts
     -
     - 24,972
     -
     -
   * - Flow synthesis, flat
     -
     - 24,121
     -
     -

.. list-table:: Top units against the plan
   :header-rows: 1

   * - Unit
     - Plan
     - What the cells and flops do
   * - Input skid
     - two entries of 133 bits (data, ``tlast`` and the reserved lane), 266 flops
     - Three more flops hold the valid and ready state. The cells select the output entry.
   * - Dispatcher
     - a fill register per lane, 512 data flops
     - The lanes' valid and last bits, input credit counters, slot credit counts, the lanes
       eligible and claimed in the cycle before and the packet state take the other 46. The cells
       check the header and pick the lowest free lane.
   * - Crossbar stations (staging and arbiters)
     - two 48-bit staging entries per lane and bank (``DSC_CREDITS``), 3,072 flops
     - Each station adds its output flop to the index (51 flops), the entry counts, the write and
       read slots of each pair, the insert credit counts, the credit returns to the lanes and the
       last grant, 680 in all. The cells decode the bank of eight descriptors, write up to two
       arrivals per lane into the pair's slots, arbitrate round robin over four lanes and select
       48 bits from the eight slots to the output flop, about 2,000 per station. A slot bit is held
       inverted and maps to two gates.
   * - Register port, reg_clk side
     - request capture, acknowledge synchronizer and read data on ``reg_clk``
     - 84 flops, mostly the 32-bit read and write data and the 14-bit word address.
   * - Registers (CSR), core side
     - the 256-bit delimiter map and four 32-bit counters
     - The read data, the ``cfg`` write bus and the enables take the other 88 flops. The cells
       are the counters' adders and the read select.
   * - Output skid
     - two entries of 257 bits, 514 flops
     - Three more flops hold the valid and ready state.
   * - Synchronizers
     - five two-flop synchronizers
     - As planned, 10 flops.
   * - Top ports and partition wiring
     - registered resets per partition
     - Eight reset flops and their gates.

The staging stations are 64% of the top, as their 32 staging pairs require.

Timing and clocks
-----------------

``core_clk`` runs at 943 ps (1.06 GHz) and clocks all flops outside the register port.
``reg_clk`` runs at 4.0 ns, asynchronous to it, and clocks only the register port's own side. In
shift mode both clocks run at 10 ns with ``scan_en`` = 1.

.. list-table:: Timing budgets
   :header-rows: 1

   * - Item
     - Value
     - Note
   * - Period
     - 943 ps
     - SS, 0.63 V, 100 C. Hold is also signed at FF.
   * - Uncertainty
     - 28 ps setup, 8 ps hold
     - 915 ps left for a setup path
   * - Derates
     - 5% early and late
     - cells and nets
   * - Macro derate
     - 10%
     - the macro views are typical only. 218 ps clock-to-output becomes 240 ps, and 50 ps setup
       and hold become 55 ps.
   * - Insertion delay
     - at most 590 ps
     - top ``core_clk`` port to any flop
   * - Insertion inside a partition
     - at most 350 ps
     - we plan 300 ps
   * - Insertion from the port to the partition clock pins
     - 230 ps planned
     - 530 ps in all, 60 ps under the limit
   * - Skew
     - at most 100 ps
     - across the hierarchy

The logic budget is about 12 to 16 simple gate levels between flops. The design follows these
rules so that it can meet them.

* Every macro read lands in a flop before any logic. The derated clock-to-output alone takes a
  quarter of the cycle.
* Macro addresses and write data leave flops.
* The CRC tree over ``MAX_TOKEN_BYTES`` and the tokenizer's prefix logic are pipelined.
* A crossbar wire from an outer lane to the farthest bank is about 300 um and gets a cycle of its
  own in the staging stations, which sit in the crossbar band.

The top's own flops are balanced to the partitions' flops, so a path between two levels sees the
same latency at both ends. Only the tree above the partition clock pins is shared by such a path,
so the 5% derates cost about 5% of 300 ps on each side, about 30 ps. Macro clock pins hang on the
register tree, not on a separate macro tree, to avoid an early macro clock and the hold buffers
that it brings.

At the top, the tree builder sees the top's own registers only. Each partition clock pin is driven
from the port by a buffer chain of its own, down a lane channel and along the crossbar band, and
delay buffers at the pin hold back a chain that would clock the partition's registers earlier than
the middle of the top's. Left to the tree builder, the partition pins went onto a macro tree balanced
against their views' insertion delay, and the top's registers were reached late. Note that a
lane's clock pin is at its south-west corner, so after mirroring the pins of ``u_lane0`` and
``u_lane3`` lie at the die's outer corners, about 480 um of wire from the port. A repeated M5 wire
costs about 0.6 ps/um at SS, so these two chains alone take about 300 ps.

The tree builder spreads the top's own registers over 160 to 230 ps, so each leaf group that arrives
early gets delay buffers ahead of its leaf buffer. These are SLVT BUFx4 cells, whose delay shrinks from
SS to FF by about the same factor as the tree's SLVT buffers (0.62 against 0.64). A balance made at SS
then holds at FF, which it did not with LVT BUFx2 delays (0.57).

Port budgets for the partitions are derived from this floorplan and are given with the
constraints. They are rebudgeted once from flat timing with extracted parasitics.

Floorplan
---------

The plan sized the outlines at 0.13 um2 per cell and the macro sizes. First synthesis came out
three to four times larger, and the outlines below follow from it. The lane and the index are sized
on their utilization targets, and the top on the partitions and its aspect ratio.

.. list-table:: Outlines
   :header-rows: 1

   * - Level
     - Planned (um)
     - Die (um)
     - Routing
   * - Lane
     - 72 x 103
     - 128.52 x 194.40
     - M1 to M5
   * - Index
     - 320 x 61
     - 540.0 x 70.20
     - M1 to M6
   * - Top
     - 330 x 205
     - 545.4 x 340.2 (1.60:1)
     - M1 to M7, M8 and M9 for power

.. list-table:: Macros
   :header-rows: 1

   * - Wrapper
     - Macro
     - Level
     - Count
     - Size (um)
   * - ``lti_ram_1r1w_128x64``
     - ``fakeregfile_128x64``
     - Lane
     - 16
     - 8.36 x 33.60
   * - ``lti_ram_1rw_256x64``
     - ``fakeram_256x64``
     - Index
     - 8
     - 16.72 x 42.00
   * - ``lti_ram_1r1w_64x64m``
     - ``fakeregfile_64x64``
     - Index
     - 8
     - 8.36 x 28.00

Every macro has its pins on the west edge on M4.

Lane
~~~~

* The four macros stand in two columns of two, flush with the west and east core edges, and take
  the north 70 um (two macros need 67.2 um). The west column is mirrored so that all pins face the
  55 um centre channel.
* The fill, decoder and history port logic sit in the north of the channel, with the tokenizer
  and hash units below them.
* Only the descriptor buffers and the south port registers sit in the south band. The band alone
  is too small for the tokenizer, which would reach about 80% there.
* ``cin`` pins are on the north edge. ``dsc``, credit, ``cfg``, status and scan pins are on the
  south edge.

Index
~~~~~

* Eight bank columns of 40 um each hold a posting macro and a Bloom macro side by side, with pins
  toward the bank logic.
* Each bank's ``ins`` port is on the north edge directly above its column, so the 384 descriptor
  bits do not converge on one spot between the 16 macros.
* The insert queues and bank pipelines are in the north band, and the emitter is in the south
  band with the ``m_axis`` pins centred on the south edge.

Top
~~~

.. list-table:: Top, north to south
   :header-rows: 1

   * - Band
     - Height (um)
     - Contents
   * - North strip
     - 8.10
     - ``s_axis`` pins centred on the north edge, skid buffer, per-lane fill registers
   * - Lanes
     - 194.40
     - ``u_lane0`` and ``u_lane1`` in R0, ``u_lane2`` and ``u_lane3`` in MY, a centred row with
       channels of 8.64 um (4 x 128.52 + 3 x 8.64 = 540.0 um wide); the macro placer puts each
       origin on a 0.048 um step, so the placed channels are 8.616, 8.664 and 8.616 um
   * - Crossbar band
     - 59.13
     - staging stations, register port, reset synchronizers and the configuration registers
   * - Index
     - 70.20
     - ``u_index``
   * - South strip
     - 6.21
     - output skid buffer, ``m_axis`` pins

The index sets the width. It is 540.0 um wide, and with its 1.08 um keep-out on both sides it
needs 542.16 um, so the core is 543.24 um wide and sits 1.08 um inside a 545.4 um die. The lane
row is as wide as the index and is centred, so no lane channel is wider than 10 um. The height
follows from the ratio and the bands: 340.2 um gives 1.60:1 and 1,252 rows of 0.27 um in the core.
What the partitions and strips leave goes to the crossbar band, about twice what its logic needs.

The placer puts the eight crossbar stations in the middle of the band rather than above their index
ports. Each station reads the descriptor ports of all four lanes (384 bits) and drives 48 bits to
its bank, so the middle gives the shorter wires, and the station's output flop has a full cycle for
the run to the bank's port.

Nets across the index
^^^^^^^^^^^^^^^^^^^^^

The index spans the core, so the south strip reaches the rest of the top only over it, where the
index's abstract blocks M1 to M6 and only M7 is free. ``make top-crossings`` lists the nets with pins
on both sides. The seventh pass has 13, in six groups, and each group must cross because its source or
its load stands north of the index in the architecture.

.. list-table:: Nets across the index in the seventh pass
   :header-rows: 1

   * - Group
     - Nets
     - From
     - To
     - Why it crosses
   * - Clock
     - 3 (a leaf net and two buffer nets)
     - ``core_clk`` tree
     - the output skid's 517 flops
     - the tree's root is at the north edge, and the strip's flops are on ``core_clk``
   * - Reset and its bypass
     - 5
     - ``u_core_reset_sync``, ``top_rst``, ``scan_mode``
     - the skid's synchronous resets and load enables
     - one synchronizer resets the whole top, and ``scan_mode`` enters on the west edge in the band
   * - Scan enable
     - 1
     - ``scan_en``
     - the skid's 517 scan flops
     - the pin is on the west edge, north of the index
   * - Scan chain 20
     - 1
     - the skid's last flop on the chain
     - ``u_station5``
     - the top's ``core_clk`` chain takes in the skid's flops and goes on in the band
   * - Status
     - 2
     - the skid's ``held_valid`` and the ``m_axis`` handshake
     - ``u_csr.sent_pulse`` and ``u_csr.idle``
     - the CSR counts sent packets and reports idle from the output handshake
   * - Skid state
     - 1
     - ``u_output_skid.held_valid``
     - the skid's load enables
     - the placer moved the flop into the band, next to the CSR's status flops

The nets would stay off the index only if the output skid moved into the crossbar band, which would
take the index's ``m_axis`` pins to its north edge and the top's ``m_axis`` pins off the south edge. That is a change of the top's architecture and pin plan, which
this release does not make. Holding the skid's three state flops in the south strip for global
placement, as the input handshake is held under its port, made it worse (15 nets, overflow 2,025
against 1,755), because the placer then split the handshake gates and the scan chain across the
index instead (``runs/lti_top_crossings_1.rst``).

The global router puts these nets on M3 and M5 over the index, where it has no capacity, and never
on M7, even with M7's adjustment at zero or every layer below it blocked over the index. So the top's
global route allows the overflow (1,755 gcell edges, all from these nets), and a stage script moves
every guide segment over the index to M7 before detailed routing.

``csr``, ``reg_clk``, reset and scan pins are on the west edge. ``core_clk`` enters at the centre of the
north edge, over the channel between the inner lanes, which carries the partitions' clock chains south.

The ``s_axis`` pins stand at least 0.672 um apart, so the 128 data pins cover about 88 um of the north
edge. Packed at the pin placer's own pitch they filled 12 um, and the skid buffer with its hold buffers
then reached 93% utilization beside them, more than the router could finish.

Mirroring reverses the order of a lane's south pins, and the outer lanes are about one lane width
farther from the far banks than the inner ones. One lane constraint set covers all four
placements with the worst case of both.

The split between lane and top follows from the cut. Keeping the per-bank FIFOs in the lane cuts
2 x 48 descriptor bits per lane instead of 8 x 48 (Gottesbüren et al., "Advanced Flow-Based
Multilevel Hypergraph Partitioning", SEA 2020, frames this choice as a hypergraph cut).

Power
-----

M8 and M9 carry power at the top. The lane's straps end on M5 and the index's on M6, with their
supply pins there, and the top reaches them with straps on the next layer up. M5 straps cross the
macros' M4 supply pins inside the partitions.

Static IR drop is at most 2.5% per rail in all. The drops of the two levels add, so we share the
limit as 0.5% inside each partition and 2.0% in the top's grid. The top is fed at bump positions
on M9.

.. list-table:: Macro power (estimates)
   :header-rows: 1

   * - Macro
     - Each (mW)
     - Count
     - Total (mW)
   * - 128x64 (lane)
     - 2.4
     - 16
     - 38.4
   * - 256x64 (index)
     - 2.0
     - 8
     - 16.0
   * - 64x64 (index)
     - 1.5
     - 8
     - 12.0
   * - All
     -
     - 32
     - 66.4

The macros alone give a lane 9.6 mW on 7,416 um2 (1.3 W/mm2) and the index 28 mW on 19,520 um2
(1.4 W/mm2). The top's grid and bump feed are sized region by region on macro and logic power,
with the lanes as the densest case. Logic power will be measured from the sustained workload's
activity.

SLVT is at most 28% of the cells at each level.

Resets
------

``core_rst_n`` and ``reg_rst_n`` assert asynchronously and are released through synchronizers in
the top (``lti_reset_sync``). The core reset is then registered into one synchronous active-high
``core_rst`` per partition and one for the top's logic. Every other flop resets synchronously or
not at all, because ASAP7 has no scan flop with an asynchronous reset. Only control state is
reset, not data paths.

A second synchronizer gives the register port a ``reg_clk`` copy of the core reset. While a
domain is in reset its ports accept nothing. The effect and minimum length of each reset are
given in the interface specification, and they follow from this structure.

* A core reset must clear the two registered stages to the partitions (four to the units of the
  index) and be seen there for one more ``core_clk`` edge, and it must pass the two ``reg_clk`` flops of the register port's copy
  and be seen for one more ``reg_clk`` edge. The ``reg_clk`` term sets the length in practice
  (4 cycles are 16 ns, against 15.1 ns for 16 ``core_clk`` cycles).
* A register port reset must clear the request synchronizer on the ``core_clk`` side and the
  acknowledge synchronizer on the ``reg_clk`` side, two flops each.

Every partition's ``core_rst`` flop has the same depth as the top's. Inside a lane the port is
registered once more beside its pin and fanned out through one flop per region (decoder front,
tokenizer, descriptor buffers, and the lane's own control), so no reset net crosses the lane in
the cycle in which it enters. Every reset flop of a lane leaves reset in the same cycle, two cycles
after the top's and the index's. No credit is lost or doubled across a core reset, for these reasons.

* While the top is in reset and a lane not yet, the lane's outputs reach only counters and buffers
  that are held in reset. This needs a core reset of three cycles, far below its minimum.
* After the release, a lane's outputs keep their reset values until its units leave reset. The
  top's first beat reaches a lane's input flop on the fourth edge after the release (skid ready
  flop, skid output, fill register, lane input flop), one edge after the lane leaves reset. The
  configuration bus can carry a write only after a register access, which takes longer.

The index's ``core_rst`` still has the top's depth, so each credit counter between the top and
the index and the buffer that it counts are reset in the same cycle.

The index registers its ``core_rst`` port once more beside the pin and then in one flop per unit
(one per bank, one for the slot logic and one for the emitter), because the port alone fed about
3,000 flops across the 539 um core. The index therefore enters and leaves reset two cycles after
the top and the lanes. No credit is lost or doubled by this.

* While the index still runs after the top has entered reset, the credits and slot returns that it
  sends meet counters held in reset.
* While the index is still in reset after the top has left it, its credit and status outputs are
  held low, and no descriptor can reach it. The first descriptor needs a block on ``s_axis`` and
  several registered stages in a lane and in the top.

Register port
-------------

The register port is a four-phase request and acknowledge on ``reg_clk``. The request crosses to
``core_clk`` through a two-flop synchronizer (``lti_sync``), and the requester holds the address
and data until the acknowledge. The acknowledge returns through two ``reg_clk`` flops, and
``csr_ack`` and ``csr_rdata`` leave ``reg_clk`` flops. Read data waits in a core register that
the core reset does not clear.

Configuration registers live in the ``core_clk`` domain and reach the lanes on the ``cfg`` write
bus. The delimiter map and the timestamp forms can be written only while the engine is disabled
and idle, so a configuration write never meets a block in flight.

Across a core reset the port follows two rules.

* The core reset clears the acknowledge synchronizer as it asserts, as the register port reset
  does, so a done from before the reset never raises ``csr_ack``. Its registered ``reg_clk`` copy
  then withdraws the request until the reset has ended, so an unacknowledged request runs once
  after it.
* An acknowledged request keeps ``csr_ack`` high through a core reset until ``csr_req`` falls, and
  it is hidden from the core side until then. Without this, a requester that holds ``csr_req``
  high after ``csr_ack`` would see its write run again after the reset, with whatever data it then
  drives.

A core reset that asserts within a setup time of a ``reg_clk`` edge clears ``done_seen`` while
``csr_ack`` samples it. That flop can then go metastable and settle either way, so in a window of
a few picoseconds the access may still be acknowledged at that edge and its write lost. The
register port reset has the same window. No check covers it, since the crossing check does not
judge reset assertion.

Scan
----

There are 22 chains: four in each lane, four in the index, and two in the top (one per clock
domain). Chains stay within one clock domain, and the synchronizers, whose flops have an
asynchronous reset and no scan twin, stay off them, so no chain ends on a synchronizer's first
stage. No register bank is clock-gated in this release, and ``scan_mode`` holds the synchronized
resets inactive.

Scan is inserted by the flow, not the RTL, which only declares the ports:

* After the floorplan, ``flow/scripts/scan_replace.tcl`` replaces every DFFHQN flop by the SDFH
  of the same drive and threshold and ties its SE pin to ``scan_en``.
* After the first global placement, ``flow/scripts/scan_stitch.tcl`` sorts each clock domain's
  flops by x into one vertical strip per chain and links each strip in a serpentine through
  10.8 um bands of rows. The RTL's tie on ``scan_out`` is removed.
* SDFH has only QN, so every link inverts. A chain of n flops passes its input through
  inverted when n is odd.

The placed lane holds four chains of 2,833 flops (run record ``runs/lti_lane_place_3.rst``). The floorplan
check (``make check-floorplan``) traces every chain from ``scan_out`` back to ``scan_in`` and fails
on a flop that is on no chain or on two, or on a chain that crosses clock nets.

Verification
------------

The reference model (``model/``) and the self-checking testbench (``tb/lti_tb.sv``) are written
from the interface specification. The model gives every case in ``tests/cases`` its expected
packets, and ``make cases`` regenerates them.

Every run makes the following checks.

* Each packet is compared with the model's: every summary field, the 16 Bloom beats, and the
  posting records as a multiset, with padding only in the last beat.
* Output beats hold until taken, no packet comes for a block that a core reset cleared, and each
  block gets exactly one packet.
* ``s_axis_tready`` and ``m_axis_tvalid`` stay low through a core reset, and ``csr_ack`` follows
  the four-phase rules, including the rules across both resets.
* ``STATUS``, ``BLOCKS_IN``, ``BLOCKS_OUT``, ``BLOCK_ERRORS`` and ``DROPPED`` are read at the end.
* A run fails on 30,000 cycles without a beat while blocks are outstanding, and on a watchdog.
* A good packet must send its first c4 posting beats in consecutive cycles (see Emitter) when
  ``m_axis_tready`` is high throughout and no other block is in the engine, or only one good
  block with at most one token in each bank.
* Planned blocks with bit 19 of ``block_id`` set run alone, and those with the same
  ``block_id[7:4]`` carry the same text on different lanes. Each must give its summary beat the
  same number of cycles after its header.
* The RTL's assertions are live from the end of the first reset: the six-cycle descriptor path in
  the top and in the index, the staging bound and the page pool.

Inputs are random before the first reset, which is both resets at their minimum length. The
``registers`` and ``resets`` runs also start from random flop and memory values.

Some cases plan the lane of a block. A block whose ``block_id`` has bit 23 set must be decoded by
lane ``block_id[1:0]``, and the bench enables only that lane for it, or with bit 21 the lanes of
its whole group, which then take the group's blocks in turn. The engine is emptied before each
group (``block_id[15:8]``), so the order in which slots open is known. Bit 22 marks a block that
shares a bank with a block beside it and may keep other records than it would alone. For such a
block the kept and dropped counts must add up to its tokens, and every record must be one of its
own, once.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Stimulus and checks
   * - workload
     - 32 blocks of log text at 3:1 to 5:1, input always valid and output always ready.
       ``cycles_per_block`` and ``dropped_postings`` are reported. Fails above 560 cycles per
       block.
   * - literals
     - 8 blocks of log lines with literal runs of 1 to 4 bytes between matches, then 8 blocks of
       words that each start with a 4-byte match of offset below 8 and end with the head of a
       match that reads the history, then 12 blocks of one-byte literals between 7-byte and
       15-byte matches that read the history, so that a 7-byte match crosses every third word
       boundary between two three-piece words. Fails above 560 cycles per block over the run or
       over any of these three streams alone.
   * - ratio3
     - 16 blocks of log text compressed to 3:1, then 16 blocks at 3:1 whose output runs a word per
       cycle while their packet comes in, four on each lane. Fails when any block holds the link
       more than 140 cycles, so that four blocks pass in 560 cycles.
   * - hotbank
     - 16 blocks whose frequent tokens share logical bank 3. Load per physical bank and cycles per
       block are reported. Fails above 560 cycles per block.
   * - bigbank
     - 600 copies of one token (512 kept and 88 dropped, compared exactly), then two blocks of
       600 copies on lanes 0 and 1 at the same time, each needing a page in the bank that the other
       fills. Fails if the two do not overlap on different lanes. Then eight groups in which every
       lane fills two banks of its own with 520 records each, so each slot drops records in each
       bank (compared exactly). Last, nine such cross-bank pairs sent back to back, the block on
       lane 0 led by 360 to 424 spaces, so its slot opens from 4 cycles before the other's to 4
       after, and in the same cycle at 392. Then one block alone on each lane, with 40 to 64
       records in each of four physical banks, banks 0 and 7 among them, for the posting rate.
       Then nine texts alone on each lane in turn (64 copies of one token for each logical bank,
       and 1 KB of log text), whose summary latencies must agree. Last, 28 pairs of a block of 48
       records in each of four physical banks and, on another lane, a block of one token per bank
       led by 704 to 800 spaces, so that its records reach the index while the first block's
       posting beats leave at the full rate.
   * - backpressure
     - 200 blocks of 64 bytes with ``m_axis_tready`` low 1,500 of every 2,200 cycles, then four
       blocks of 6 pages in each of banks 0 to 3 held with the output stopped for 3,000 cycles
       and a block of 160 records per bank that must wait and drop nothing.
   * - errors
     - each of the 21 malformed blocks, covering all seven error codes, followed by a good block
       on the same lane (one lane enabled per pair). Header errors with C and R above 0x3FFF, a
       match length extension that ends or is cut by the end of the input, and a literal run of
       8,200 bytes. Good blocks at the
       edges: C = 4,114, no token, R = 1, and records equal to zero. Small blocks queued whole
       behind a block of 120 copies of one token, two blocks of back-to-back matches with offsets
       below 8, and blocks that end in a run of one-byte tokens. Two blocks on each lane in
       which a match with an offset below 8 copies byte 0 of its own word into byte 7, where byte 0
       ends a match of offset 8n + 1 or is a literal. Ten blocks whose literal or match length
       extension runs 63 to 599 bytes of 0xFF, longer than the parser's read window, ended by a
       byte or cut by the end of the input (one cut at C = 105, whose last word holds padding),
       each followed by a good block. Last, 56 planned pairs at the full input
       rate, fourteen on each lane: a packet with C = 400 cut by tlast inside a literal length
       extension, then a good block, whose header is taken as a parser that went on after the cut
       would end the extension. Fails unless ``block_id[2:0]`` and R[2:0] have taken both values
       on every lane.
   * - timestamps
     - every ISO and epoch form at every byte offset in a word, at the block end, and cut by the
       block end with the rest opening the next block. Look-alikes, ISO forms with one wrong byte
       in the zone at every offset and fraction length, and tokens of 31, 32, 33, 63,
       64, 65, 96 and 97 bytes at every offset in blocks of about 1 KB. A timestamp longer than
       ``MAX_TOKEN_BYTES`` with three one-byte tokens in the block's last word. Input valid 30% of cycles, so literal runs wait for
       bytes. The blocks go to lanes 0 to 3 in turn and to all four every fifth block. Fails
       unless ``block_id[2:0]`` and R[2:0] have taken both values on every lane.
   * - repeat
     - 8 blocks of 512 copies of one token, the 32 pages of one bank. ``bank_rate_milli`` is
       reported.
   * - registers
     - reset values, address decode, unmapped addresses, W1C, the configuration write rule idle
       and in traffic, a header held while disabled, and lane enables. The enables are tested in
       four steps, each ending with the engine empty: the case's lanes 0, 1 and 3, lane 2 alone,
       lanes 1 and 3, and the case's lanes again. Each step must send a block, and the lanes named
       in its index packets must be exactly the enabled ones. Two 4 KB blocks follow two short ones
       for lanes 1 and 3, so that a header is offered while both lanes decode and lanes 0 and 2 are
       free. The last step ends with epoch forms whose second or third digit is the delimiter 4,
       at every offset of a word, each of which must stay one token. A ``CTRL`` write meets a core
       reset, a register port reset and both together, in 1 ns steps from before the request to
       after its acknowledge, so every cycle of the transfer is hit. An acknowledged write held
       across a core reset is not run again, and a pending one runs once. A write of 0x41 and a
       read of ``CTRL`` are each timed without a reset and then repeated after 29 ``reg_clk``
       cycles, when ``core_clk`` is back within 11 ps of its phase, with a core reset at 8 points
       across the last ``reg_clk`` cycle before the timed acknowledge, each at four ``core_clk``
       phases. A pending write must read back after the reset, and a pending read must return
       the value after it. ``+test=reset_ack`` runs this sweep alone, outside the twelve runs.
       The case's own delimiter map (written from ``DELIM7`` down) holds bytes in every ``DELIM``
       word, 0x85 to 0xF7 among them, and its text uses them. With the output held, lane 0 alone
       takes a block and the one-beat block "ab cd" into its two slots, and the header offered
       behind them must wait for 3,000 cycles. Of 24 header-only packets on all lanes exactly ten
       are taken. A write of 0xF0 to ``CTRL`` meets a header offered 0 to 23 ``core_clk`` cycles
       after ``csr_req`` rises. The header must wait, or its whole packet must be taken with
       ``STATUS`` showing busy, and a ``TSFMT`` write meanwhile is dropped. A ``STATUS`` read that
       shows idle while the engine is disabled fails if a block taken has not been sent.
   * - resets
     - each reset alone and both together at the minimum length in traffic, with a packet leaving
       and with one arriving. After every release a register read is raised in the first
       ``reg_clk`` cycle and a header is offered in the first ``core_clk`` cycle.
   * - pagepool
     - 16 blocks of 113 to 128 records per bank with the output ready 300 of every 1,200 cycles,
       so blocks wait for pages in every bank. No record may be dropped. Then eight groups with the
       output ready: a block of 100 records in every bank opens first, and each other lane follows
       with 520 records in each of two banks of its own, of which it must keep exactly 512. Small
       blocks move lanes to their other slot, so every lane leads in both of its slots. Last, four
       groups in which lanes 3, 0, 1 and 2 open blocks of 200, 420, 20 and 300 records in physical
       bank 4, so the pool runs empty while lane 0's block waits for a page there.

Two more kinds of run stay outside sign-off's bench, which takes at most twelve runs.

* ``make throughput-variants`` runs other streams of the workload and hot-bank generators and the
  hot stream (``hotstream``): 64 blocks of log text, each selected at 3.3:1 to 3.5:1 with 554 to
  575 tokens and 24% to 29% of them in logical bank 4. The hot stream is timed from block 8 to block 56, once at
  their headers and once at their last output beats, as cycles x 4 / 48, and fails above 560 at
  either.
* ``make hot-streams`` times 48 such streams in the same way (``model/hot_streams.py``), in which
  every block was selected into that window: every logical bank is hot in six of them, and half of
  them repeat 72% of their lines whole with a new time. They take 548 to 599 cycles per block at
  the headers and 561 to 616 at the output.
* ``make hot-streams-free`` times streams in which no block is selected
  (``model/hot_streams_free.py``): each is the first 64 blocks of its writer, with 72% of the lines
  repeating a recent line with a new time, and counts only when its averages lie inside 3.3:1 to
  3.5:1, 553 to 575 tokens a block and 24% to 29% of the tokens in one logical bank. Over four runs
  (906 streams, every logical bank hot in 96 or more, some with the writer's event mix drifting
  and some aimed at the window's corner of most hot records) they took 545 to 624 cycles per block
  at the headers and 539 to 630 at the output, the worst on bank 6, with no record dropped. The
  target is missed on every hot bank, and the miss is listed at up to 650 at both, an allowance
  above the largest measured, since the worst stream of a description depends on its writer.
* The index alone is driven on its ports in ``make index-release-drop``, ``make index-held-drop``
  and ``make index-random``. The held-drop case must drop no more records with the output held
  than with it ready. The random case checks every drop against rule 3 and fails on 40,000
  cycles without progress.

The twelve runs took about 12 s of wall time together on an idle machine (at ac78fe0, one after
another), of which bigbank took 3.0 s and pagepool 2.4 s. The lane-symmetry and sparse-neighbour
blocks have since made bigbank 39% longer in core cycles (66,824), and it was not timed again on an
idle machine.

.. list-table:: Measured figures (``signoff run signoff/lti_top.toml --only lock,design,bench`` after the change of page pool rule 2)
   :header-rows: 1

   * - Figure
     - Run
     - Measured
     - Limit
   * - ``cycles_per_block``
     - workload
     - 542
     - 560
   * - ``dropped_postings``
     - workload
     - 0
     - 0
   * - ``literals_cycles_per_block``
     - literals
     - 506 (481 before its third stream)
     - 560
   * - ``ratio3_link_busy_cycles_per_block``
     - ratio3
     - 99
     - 140
   * - ``ratio3_cycles_per_block``
     - ratio3
     - 532
     - reported
   * - ``hotbank_cycles_per_block``
     - hotbank
     - 513
     - 560
   * - ``bank_rate_milli``
     - repeat
     - 298
     - reported, against about 260 needed
   * - ``hotstream_cycles_per_block_header``
     - 906 hot-bank streams, no block selected (``make hot-streams-free``); 48 with every block
       selected (``make hot-streams``)
     - 545 to 624; 548 to 599 with every block selected
     - 560, a miss, listed at up to 650
   * - ``hotstream_cycles_per_block_output``
     - 906 hot-bank streams, no block selected (``make hot-streams-free``); 48 with every block
       selected (``make hot-streams``)
     - 539 to 630; 561 to 616 with every block selected
     - 560, a miss, listed at up to 650

The following are not covered, or only in part.

* ``bank_rate_milli`` has no pass limit.
* The XOR mapping of logical to physical banks is not visible at the ports. The hot-bank loads per
  physical bank are worked out by the bench from the lane field.
* Bits 2:0 of a token descriptor's hash are not visible at the ports. They equal the bank that the
  lane sends the descriptor to, and the index takes the logical bank from the physical bank and
  the lane, so a lane fault in those bits alone passes every run.
* The lead at which both slots of a bigbank pair open in the same cycle was found with a monitor
  on the index's opening vector in a local copy of the bench. A change in the latency of a lane
  or of the top can move it out of the sweep, and no run would then see it.
* Some changes in the index only move packets in time, change the order of posting words or
  change which records a block drops when it overflows a bank beside other blocks, and the bench
  cannot tell them apart. The arbiter's order while the emitter reads a bank is one. A refused
  first page without a lower lane's opening is seen only where it delays the summary of a block
  alone, and a wrong skip of a bank only beside a block with one token per bank.
* The leads of bigbank's last 28 pairs were chosen in a local sweep, so that the second block's
  records reach the index during the first block's posting beats. Like the lead of the same-cycle
  openings, a change in the latency of a lane, the top or the emitter can move them out of that
  window, and the posting rate rule would then pass without testing anything new. The bench does
  not report whether they met.
* A wait for pages that stalls only its own lane (R2-2) is checked only as the absence of a hang
  or a drop, not as a rate.
* Resets meet block traffic at four random points of the ``resets`` run, not at every cycle of a
  packet. The register transfers are swept cycle by cycle.
* The six-cycle path is seen only by the RTL's assertions. With their consequents removed in a
  local copy, both fired within the first 300 ns of the workload run, so the uncontended case is
  reached, but how often is not measured until coverage is collected.
* Scan shift and the four-state check run in their own scripts, outside this bench.
* Mutant survivors and their causes are listed in the run record "Mutant survivors and the bench".

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

The chains are checked on the gate-level netlist with ``make scan-shift LEVEL=lane``. ``NETLIST``
names a database or a Verilog netlist, and the level's placed database is taken by default. For a
database, OpenROAD writes the netlist first. At the top, ``PARTITIONS`` names the lane and index
databases or netlists. ``SCAN_LENGTH`` can give the expected flops per chain.

We trace each chain in the netlist from its ``scan_out`` bit back through QN and SI, passing
buffers, inverters and partition ports, and count its flops and inversions. Every SDFH link
inverts, so a chain without inverters comes out inverted when its length is odd. The trace must end
on ``scan_in`` of the same index, and every scan flop must sit on exactly one chain. The lane and
the index have four chains and the top 22.

The netlist is then simulated in Verilator until every pattern has come out in full.

* The combinational cells use the kit's RVT Verilog models. The cells differ between thresholds only
  in timing, so LVT and SLVT instances are mapped on them.
* Flops use a model of their own with a non-blocking update. Verilator evaluates the kit's UDP
  flops one after another within an edge, so a chain of them moves several flops per clock.
* Macros are empty modules with the ports of their Liberty views. Their outputs float.
* ``scan_en`` (and ``scan_mode`` at the top) is held at 1 and every other input at 0. Every clock
  port runs at 10 ns, and each ``scan_in`` gets its own pseudo-random sequence, 256 bits longer
  than the longest chain.

Each ``scan_out`` must show its sequence after exactly the traced number of cycles, with the
traced polarity. Verilator has two states, so unknown values are found by running twice from
different random start states. The outputs after the shift must agree between the two runs, and
before it they must differ somewhere, or the start state was not random.

The target prints one line per chain and fails on a mismatch, an unknown, a missing or broken
chain, or a length that differs from the trace or from ``SCAN_LENGTH``. It then cuts chain 0 in its
middle, in a copy of the netlist, and requires that run to fail. The simulation has no delays, so
shift-mode hold is left to the timing sign-off.
