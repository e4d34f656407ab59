BANKS = 8
PAGES = 32
PAGE_RECORDS = 16
BANK_RECORDS = PAGES * PAGE_RECORDS
BLOOM_WORDS = 8
BLOOM_BEATS = 16
EMPTY_RECORD = 0xFFFFFFFF
EMPTY_WORD = 0xFFFFFFFFFFFFFFFF


def physical_bank(logical_bank, lane):
    return logical_bank ^ (lane & 3)


def record(token):
    return (token.hash >> 15) << 15 | token.split << 14 | token.kind << 12 | token.offset


def summary_beat(block_id, raw_len, comp_len, error, kept=(0,) * BANKS, dropped=0, posting_beats=0):
    beat = block_id & 0xFFFFFFFF
    beat |= (raw_len & 0xFFFF) << 32
    beat |= (comp_len & 0xFFFF) << 48
    beat |= (error & 0xF) << 64
    beat |= (dropped & 0xFFFF) << 80
    for bank, count in enumerate(kept):
        beat |= (count & 0xFFFF) << (96 + 16 * bank)
    beat |= (posting_beats & 0xFFFF) << 224
    return beat


class BlockIndex:
    """Index of one block that has the page pool to itself."""

    def __init__(self, tokens):
        self.tokens = tokens
        self.records = [[] for _ in range(BANKS)]
        self.dropped = 0
        self.bloom = [[0] * BLOOM_WORDS for _ in range(BANKS)]
        for token in tokens:
            bank = token.hash & 7
            word = (token.hash >> 3) & 7
            for shift in (6, 12, 18, 24):
                self.bloom[bank][word] |= 1 << ((token.hash >> shift) & 63)
            if len(self.records[bank]) < BANK_RECORDS:
                self.records[bank].append(record(token))
            else:
                self.dropped += 1

    @property
    def kept(self):
        return [len(bank_records) for bank_records in self.records]

    def posting_words(self):
        words = []
        for bank_records in self.records:
            for index in range(0, len(bank_records), 2):
                pair = bank_records[index:index + 2] + [EMPTY_RECORD]
                words.append(pair[0] | pair[1] << 32)
        return words

    def bloom_beats(self):
        beats = []
        for index in range(BLOOM_BEATS):
            beat = 0
            for lane_word in range(4):
                beat |= self.bloom[4 * (index % 2) + lane_word][index // 2] << (64 * lane_word)
            beats.append(beat)
        return beats

    def posting_beats(self):
        words = self.posting_words()
        words += [EMPTY_WORD] * (-len(words) % 4)
        beats = []
        for index in range(0, len(words), 4):
            beats.append(sum(word << (64 * slot) for slot, word in enumerate(words[index:index + 4])))
        return beats

