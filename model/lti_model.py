import random
from dataclasses import dataclass, field

import lz4_block
from index import BlockIndex, summary_beat
from tokenizer import tokenize, DELIM_RESET, TSFMT_RESET

REG_CTRL = 0x0004
REG_TSFMT = 0x000C
REG_DELIM0 = 0x0010
CTRL_RESET = 0x000000F1


@dataclass
class Config:
    delimiters: int = DELIM_RESET
    tsfmt: int = TSFMT_RESET
    ctrl: int = CTRL_RESET

    def writes(self):
        """Register writes that set this configuration after CTRL = 0, ending with the CTRL write."""
        writes = []
        # Highest word first, so that a write that also lands on a lower word is not hidden by
        # that word's own write
        if self.delimiters != DELIM_RESET:
            for word in reversed(range(8)):
                writes.append((REG_DELIM0 + 4 * word, (self.delimiters >> (32 * word)) & 0xFFFFFFFF))
        if self.tsfmt != TSFMT_RESET:
            writes.append((REG_TSFMT, self.tsfmt))
        writes.append((REG_CTRL, self.ctrl))
        return writes

    def apply(self, address, data):
        address &= 0xFFFC
        if REG_DELIM0 <= address < REG_DELIM0 + 32:
            shift = 8 * (address - REG_DELIM0)
            self.delimiters = self.delimiters & ~(0xFFFFFFFF << shift) | data << shift
        elif address == REG_TSFMT:
            self.tsfmt = data & 3
        elif address == REG_CTRL:
            self.ctrl = data & 0xF1


@dataclass
class Block:
    """One s_axis packet. Header fields may be set out of range, and payload_beats overrides the beat count."""
    block_id: int
    payload: bytes
    raw_len: int
    comp_len: int = None
    payload_beats: int = None
    header_spare: int = 0
    pad_seed: int = None
    text: bytes = field(default=None, repr=False)

    def __post_init__(self):
        if self.comp_len is None:
            self.comp_len = len(self.payload)
        if self.payload_beats is None:
            self.payload_beats = (self.comp_len + 15) // 16

    def beats(self):
        header = self.block_id | self.comp_len << 32 | self.raw_len << 48 | self.header_spare << 64
        size = 16 * self.payload_beats
        data = bytearray(self.payload[:size])
        pad = random.Random(self.pad_seed) if self.pad_seed is not None else None
        while len(data) < size:
            data.append(pad.randrange(256) if pad else 0)
        beats = [header]
        for index in range(self.payload_beats):
            beats.append(int.from_bytes(data[16 * index:16 * index + 16], "little"))
        return [(beat, index == len(beats) - 1) for index, beat in enumerate(beats)]


def make_block(block_id, text, comp=None, **options):
    if comp is None:
        comp = lz4_block.compress(text)
    return Block(block_id, comp, len(text), text=bytes(text), **options)


@dataclass
class Result:
    error: int
    text: bytes
    index: BlockIndex = None

    def beats(self, block):
        if self.error:
            return [(summary_beat(block.block_id, block.raw_len, block.comp_len, self.error), True)]
        postings = self.index.posting_beats()
        summary = summary_beat(block.block_id, block.raw_len, block.comp_len, 0,
                               self.index.kept, self.index.dropped, len(postings))
        beats = [summary] + self.index.bloom_beats() + postings
        return [(beat, index == len(beats) - 1) for index, beat in enumerate(beats)]


def run_block(block, config=None):
    config = config or Config()
    comp_len = block.comp_len
    if not (1 <= comp_len <= lz4_block.MAX_COMP_LEN and 1 <= block.raw_len <= lz4_block.MAX_RAW_LEN):
        return Result(lz4_block.ERR_HEADER, b"")
    if block.payload_beats != (comp_len + 15) // 16:
        return Result(lz4_block.ERR_LAST, b"")
    error, text = lz4_block.decode_in_place(block.payload[:comp_len], block.raw_len)
    if error:
        return Result(error, text)
    return Result(0, text, BlockIndex(tokenize(text, config.delimiters, config.tsfmt)))

