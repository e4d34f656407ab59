Sibia-LTI interface
===================

Sibia-LTI takes independent LZ4 blocks on a 128-bit AXI4-Stream and returns one index packet per
block on a 256-bit AXI4-Stream. A register port on its own clock sets the delimiters, the
timestamp forms and the enables. This note gives everything that is visible at the ports and
registers, so that a testbench can be written from it alone. Every size below is a constant in
``lti_pkg``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Engine clock, 0.943 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Engine reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 4.0 ns, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``
     - in, out, in
     - 1
     - core
     - Block input handshake
   * - ``s_axis_tdata``
     - in
     - 128
     - core
     - Block input data
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - out, in, out
     - 1
     - core
     - Index output handshake
   * - ``m_axis_tdata``
     - out
     - 256
     - core
     - Index output data
   * - ``csr_req``, ``csr_we``
     - in
     - 1
     - reg
     - Request and write flag
   * - ``csr_addr``
     - in
     - 16
     - reg
     - Byte address
   * - ``csr_wdata``
     - in
     - 32
     - reg
     - Write data
   * - ``csr_ack``
     - out
     - 1
     - reg
     - Acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - reg
     - Read data, valid while ``csr_ack`` is high after a read
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - Shift enable and test mode, both 0 in mission mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 22
     -
     - Scan chains

Both streams follow AXI4-Stream: a beat moves in a cycle where ``tvalid`` and ``tready`` are
both high, and ``tvalid`` never waits for ``tready``. Bytes are little endian, so byte ``k`` of a
beat is ``tdata[8k+7:8k]``.

Block input
-----------

Each packet on ``s_axis`` carries one block. The first beat is a header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Valid range
   * - 31:0
     - ``block_id``
     - any
   * - 47:32
     - compressed length C, bytes
     - 1 to 4,128
   * - 63:48
     - raw length R, bytes
     - 1 to 4,096
   * - 127:64
     - ignored
     -

The header is followed by ceil(C / 16) payload beats holding the LZ4 block, byte ``k`` of the block
in beat ``k / 16`` at byte position ``k mod 16``. Unused bytes of the last beat are ignored.
``tlast`` marks the last beat of the packet. The LZ4 block format is the standard one (a token
byte with literal and match length nibbles, extension bytes of 255, literals, a two-byte little
endian offset). The last sequence has literals only.

Each block is handed to the lowest-numbered lane that was enabled, free and held an index slot in
the cycle before the port took its header. A lane is free once it has decoded its previous block
(``STATUS[7:4]``). Each lane has ``SLOT_CREDITS`` (2) index slots. A slot is returned when its
block's last beat enters the two-beat output buffer in front of ``m_axis``, so with
``m_axis_tready`` low the engine can take up to two blocks more than its eight slots when one-beat
packets wait in that buffer. With all lanes enabled and ``m_axis_tready`` held low from an empty
engine, the port therefore takes exactly ten header-only packets (C = 0, each sent back as a
one-beat index packet with a header error). It takes no header while the held slots leave no lane
that could start it.

The engine keeps taking blocks as long as some lane can accept one, so ``s_axis_tready`` falls
between packets when every lane is busy, when output back-pressure holds all index slots, and while
the engine is disabled. Within a packet, ``s_axis_tready`` can also fall for a few cycles when the
lane's input buffer is full, and until the lane has passed the text of its previous block to its
tokenizer, which lasts as long as the index holds that block's tokens back for a busy bank, for
pages or for the output.

Decoding and errors
-------------------

A lane decodes a block in place. The compressed block is written into the lane's 4,160-byte
history so that it starts at ``base = 4160 - 8 * ceil(C / 8)``, and output bytes are written from
byte 0 upwards. The decoder checks the following, in this order, while it walks the sequences.
``p`` is the number of compressed bytes consumed and ``n`` the number of output bytes produced.

#. The token needs a byte: if ``p = C`` the error is *input short*.
#. Each literal-length extension byte needs a byte: if ``p = C``, *input short*.
#. ``p + literals > C``: *input short*. ``n + literals > R``: *length*.
   ``ceil8(n + literals) > base + p + literals``: *overrun*, where ``ceil8`` rounds up to a
   multiple of 8.
#. After the literals, if ``p = C`` the block ends. It is good if ``n = R`` and *input short*
   otherwise.
#. If ``n = R`` with input left, the error is *leftover*.
#. The offset needs two bytes: if ``p + 2 > C``, *input short*. An offset of 0 or above ``n`` is
   an *offset* error.
#. Each match-length extension byte needs a byte: if ``p = C``, *input short*.
#. ``n + match > R``: *length*. ``ceil8(n + match) > base + p``: *overrun*.

The decoder stops at its first error. The block's error code is taken by priority: a header error
first, then a packet length error, then the decoder's error.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0
     - none
     - Good block
   * - 1
     - header
     - C outside 1 to 4,128 or R outside 1 to 4,096. Nothing is decoded.
   * - 2
     - last
     - ``tlast`` is not on beat ceil(C / 16) of the payload. The packet is taken up to ``tlast``.
   * - 3
     - overrun
     - An output write would reach a compressed byte not yet read
   * - 4
     - offset
     - A match offset of 0 or beyond the start of the output
   * - 5
     - length
     - A literal run or match would pass R
   * - 6
     - input short
     - The input ends before R bytes are produced
   * - 7
     - leftover
     - Input remains after R bytes are produced

Every block, good or not, ends with one index packet. A block with an error is sent as its summary
beat alone, with all counts zero, whatever tokens it produced before the error.

Tokens
------

The lane splits the decoded text of a good block into tokens.

* A byte is a delimiter when its bit is set in the 256-bit delimiter map (bit ``b`` for byte value
  ``b``). A token is a maximal run of non-delimiter bytes.
* A *token start* is the first byte of a token: a non-delimiter byte that is byte 0 of the block
  or follows a delimiter.
* An ISO-8601 timestamp is ``DDDD-DD-DDTDD:DD:DD``, then optionally ``.`` and 1 to 9 digits, then
  optionally ``Z`` or a sign (``+`` or ``-``) with ``DD:DD``. ``D`` is any ASCII digit, and no
  field is range checked. The longest form is 35 bytes.
* An epoch timestamp is exactly 10 or 13 digits, then optionally ``.`` and 1 to 9 digits.
* At a token start, the longest ISO form that matches there and is followed by a delimiter or the
  end of the block is taken. Otherwise the longest epoch form that matches there and is followed by
  a delimiter or the end of the block is taken. A recognized timestamp is one token, whatever
  delimiters it contains, and is never split. Each form is recognized only while its enable in
  ``TSFMT`` is set.
* Any other token longer than ``MAX_TOKEN_BYTES`` (32) is split into pieces of 32 bytes from its
  start, the last piece holding the rest. Each piece is hashed over its own bytes and recorded as a
  token of its own, at the offset of its own first byte. Every piece of a split token has the split
  flag set.
* The kind of an ordinary token or piece is *number* when all its bytes are ASCII digits and
  *word* otherwise.
* The hash is CRC-32C (polynomial 0x1EDC6F41 reflected, initial value and final XOR 0xFFFFFFFF)
  over the token's bytes. The logical bank is ``hash[2:0]``.

.. list-table:: Token kinds
   :header-rows: 1

   * - Code
     - Kind
   * - 0
     - word
   * - 1
     - number
   * - 2
     - ISO timestamp
   * - 3
     - epoch timestamp

Index packet
------------

A good block gives a summary beat, 16 Bloom beats and P posting beats, with ``tlast`` on the last
one. Packets leave in the order in which their blocks finish, which is free among blocks.

.. list-table:: Summary beat
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - ``block_id``
   * - 47:32
     - R, as in the header
   * - 63:48
     - C, as in the header
   * - 67:64
     - error code
   * - 69:68
     - lane that decoded the block
   * - 79:70
     - zero
   * - 95:80
     - records dropped, all banks
   * - 16b+111:16b+96
     - records kept in logical bank ``b``, for ``b`` = 0 to 7
   * - 239:224
     - P, the number of posting beats
   * - 255:240
     - zero

**Bloom beats.** Each logical bank keeps a Bloom filter of eight 64-bit words for the block, so a
block has 4,096 Bloom bits. A token sets four bits, ``hash[11:6]``, ``hash[17:12]``,
``hash[23:18]`` and ``hash[29:24]``, in word ``hash[5:3]`` of logical bank ``hash[2:0]``. Bloom
beat ``i`` (0 to 15) holds word ``i / 2`` of logical banks ``4 * (i mod 2) + j`` at
``tdata[64j+63:64j]``, for ``j`` = 0 to 3.

**Posting beats.** Each token gives one 32-bit record:

.. list-table:: Record
   :header-rows: 1

   * - Bits
     - Field
   * - 31:15
     - ``hash[31:15]``
   * - 14
     - split flag
   * - 13:12
     - kind
   * - 11:0
     - byte offset of the token's first byte in the block

A bank pairs its records two to a 64-bit word in arrival order (low half first). A bank with an
odd count fills the high half of its last word with the empty record 0xFFFFFFFF. Each posting beat
carries four words at ``tdata[64j+63:64j]``, taken from any banks. The order of words in a block is
free, and the last beat is padded with words of two empty records. So
P = ceil(W / 4), where W is the sum over the banks of ceil(kept / 2). The empty record can never be
a real one, because it has kind 3 at offset 4,095, and an epoch timestamp needs at least 10 bytes.

**Dropped records.** Each bank stores a block's records in pages of 16 records, from a pool of 32
pages that the live blocks share. A record that finds no page it may take is dropped and counted
only when its block already holds eight pages in that bank, the bank has no free page and no
finished block holds pages there. Otherwise its block waits. Dropping needs more than 128 records of one block in one bank,
and output back-pressure alone never causes it.

Descriptors between the lanes and the index
-------------------------------------------

Inside the engine each lane sends its tokens and end markers as 48-bit descriptors on ``dsc_data``
(two a cycle, with the logical bank of each on ``dsc_bank``), and the top's crossbar hands the index
one descriptor a cycle for each physical bank ``p`` on ``ins_data[48p+47:48p]``, with the lane on
``ins_lane[2p+1:2p]``. Lane ``l`` sends logical bank ``b`` to physical bank ``b ^ l`` (low two bits),
so the index recovers the logical bank as ``p ^ lane``. The descriptor format is given in the
specification (Descriptors). The index reads the bits as follows.

.. list-table:: Descriptor bits read by the index
   :header-rows: 1

   * - Bits
     - Token
     - End marker
     - Physical banks that read them
   * - 47
     - 0
     - 1
     - all
   * - 46:44
     - kind, split flag
     - logical bank
     - all for a token; 0 to 3 for a marker
   * - 43:36
     - offset bits 11:4
     - zero, unread
     - all for a token
   * - 35:32
     - offset bits 3:0
     - error code (logical bank 1)
     - all for a token; 0 to 3 for a marker
   * - 31:3
     - ``hash[31:3]``
     - ``block_id`` (logical bank 0), C and R (logical bank 1)
     - all for a token; 0 to 3 for a marker
   * - 2:0
     - ``hash[2:0]``, unread
     - ``block_id[2:0]`` (logical bank 0), R[2:0] (logical bank 1)
     - 0 to 3, markers only

A token's bits 2:0 are its logical bank, which the index already has from ``p ^ lane``, so they
are never read, at any bank. The summary fields come from the markers of logical banks 0 and 1,
and lane ``l`` sends those to physical banks ``l`` and ``l ^ 1``, which always lie in 0 to 3. The
markers that reach banks 4 to 7 are those of logical banks 4 to 7, whose bits 43:0 are zero. So
banks 0 to 3 read bits 2:0 of a marker, and at banks 4 to 7 the three bits have no reader at all:
``ins_data`` bits 194:192, 242:240, 290:288 and 338:336 are unused inputs of the index, and a
wrong value on them changes no packet. The same holds for bits 2:0 of a token at banks 0 to 3,
although those pins are used by the markers. A lane that sends a wrong copy of a token's bank bits
on ``dsc_data`` is therefore not visible at the ports.

Every other bit that the index reads ends up in a packet: the token fields in the record
(``hash[31:15]``, split flag, kind and offset) and in the Bloom word and bits (``hash[29:3]``), and
the marker fields in the summary beat. The testbench compares both in every run. The ``errors``
and ``timestamps`` runs also fail unless ``block_id[2:0]`` and R[2:0] have taken both values on
every lane, so that a wrong value on bits 2:0 of banks 0 to 3 always changes a summary beat.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The requester drives ``csr_addr``,
``csr_we`` and ``csr_wdata`` and raises ``csr_req``. They must hold until ``csr_ack`` rises. The
engine performs the access in the ``core_clk`` domain and raises ``csr_ack``, with ``csr_rdata``
valid for a read. The requester then lowers ``csr_req``, and the engine lowers ``csr_ack``. A new
request may start once ``csr_ack`` is low. Addresses are byte addresses of 32-bit registers, and
the low two address bits are ignored. Reads of unmapped addresses return 0, and writes to them or
to read-only registers have no effect. Registers are reset by ``core_rst_n``.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4C544901
     - Identification
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x000000F1
     - [0] engine enable, [7:4] lane enables
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - 0x00000001
     - [0] idle, [1] configuration error (sticky, write 1 to clear), [7:4] lane busy: the lane has
       been given a block and has not finished decoding it. A decoded block that waits for the
       index or the output does not count.
   * - 0x000C
     - ``TSFMT``
     - RW
     - 0x00000003
     - [0] ISO-8601 recognition, [1] epoch recognition
   * - 0x0010 to 0x002C
     - ``DELIM0`` to ``DELIM7``
     - RW
     - see below
     - Delimiter map, bit ``b`` in ``DELIM(b / 32)`` bit ``b mod 32``
   * - 0x0030
     - ``BLOCKS_IN``
     - RO
     - 0
     - Blocks taken from ``s_axis``, counted as the header is passed to a lane
   * - 0x0034
     - ``BLOCKS_OUT``
     - RO
     - 0
     - Index packets sent on ``m_axis``, counted as the last beat of the packet is taken
   * - 0x0038
     - ``BLOCK_ERRORS``
     - RO
     - 0
     - Blocks that ended with an error, counted as the lane ends the block
   * - 0x003C
     - ``DROPPED``
     - RO
     - 0
     - Posting records dropped, counted as each is dropped, including records of blocks that then
       end with an error

Bits outside the named fields read 0, and writes to them are ignored. The delimiter map resets to
bytes 0x00 to 0x20, 0x7F and ``! " & ' ( ) , / : ; < = > ? [ \ ] { | }``. The counters wrap at 32
bits.

**Enables.** Clearing ``CTRL[0]`` stops the dispatcher from starting another block. A packet in
progress is taken to its end, and blocks already taken are finished and sent. A header that the
port takes is always started, so a packet whose header meets the write either waits at its header
or is taken whole. A lane whose enable is clear gets no new block. ``STATUS[0]`` is 1 when no
block is held anywhere in the engine.

**Configuration writes.** ``TSFMT`` and ``DELIM0`` to ``DELIM7`` can be written only while
``CTRL[0]`` is 0 and ``STATUS[0]`` is 1. A write to them at any other time is dropped and sets
``STATUS[1]``. So a configuration write can never meet a block in flight.

Resets
------

``core_rst_n`` and ``reg_rst_n`` assert asynchronously and are released through synchronizers. No
port accepts a transfer while the logic behind it is in reset: ``s_axis_tready`` and
``m_axis_tvalid`` are low during a core reset, and ``csr_ack`` is withheld until the core side is
out of reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 4 ``reg_clk`` cycles
     - Clears every block in flight, the lanes, the index, the counters and the registers. A
       register access pending on the register port is performed once after the reset ends.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles and 4 ``core_clk`` cycles
     - Clears the register port's request and acknowledge state. ``csr_ack`` is low from the second
       ``reg_clk`` edge of the reset. Before that edge it can fall as in the handshake but cannot
       rise, and at power-up it is unknown. Blocks and
       registers are kept.

Register access across a core reset:

* A request that has not yet been acknowledged when a core reset starts stays pending. It is
  performed once after the reset ends, and then acknowledged. A write that was performed before the
  reset therefore takes effect again after it.
* A request that has been acknowledged keeps ``csr_ack`` high through a core reset until
  ``csr_req`` falls, and is not performed again.
* A request that meets a register port reset is lost, and ``csr_ack`` stays low until ``csr_req``
  has been seen low. A write already passed to the core side may have taken effect.

The minimum lengths follow from the synchronizers. A core reset must reach the register port's
copy through two ``reg_clk`` flops and be seen there for at least one more edge. On the core
side the synchronized reset takes two ``core_clk`` edges to reach the partitions, and two more
inside each of them (a flop beside its port and one per unit), so the lanes and the index leave
reset two edges after the top's own logic. Sixteen cycles cover these six edges with room for the
pipelines that a reset must empty.

Scan
----

In mission mode ``scan_en`` and ``scan_mode`` are 0. With ``scan_mode`` at 1 the synchronized
resets are held inactive, and with ``scan_en`` at 1 every chain shifts by one bit a ``core_clk`` or
``reg_clk`` edge, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 15 are in the lanes (four each),
16 to 19 in the index, 20 in the top's ``core_clk`` domain and 21 in its ``reg_clk`` domain.
