import random
import unittest

import lz4_block
from index import EMPTY_RECORD, BlockIndex, record, summary_beat
from lti_model import Block, make_block, run_block
from logs import LogWriter
from tokenizer import KIND_EPOCH, KIND_ISO, KIND_NUMBER, KIND_WORD, crc32c, tokenize


class Crc(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(crc32c(b"123456789"), 0xE3069283)


class Lz4(unittest.TestCase):
    def test_round_trip(self):
        rng = random.Random(3)
        samples = [LogWriter(seed).text(4096) for seed in range(4)]
        samples += [bytes(rng.randrange(256) for _ in range(4096)), b"a" * 4096, b"x", b"0123456789abc"]
        for text in samples:
            for options in ({}, {"lazy": True}, {"window": 64, "min_match": 8}):
                comp = lz4_block.compress(text, **options)
                self.assertEqual(lz4_block.decompress(comp), text)
                self.assertEqual(lz4_block.decode_in_place(comp, len(text)), (lz4_block.ERR_NONE, text))

    def test_ratio_target(self):
        text = LogWriter(5, rare=0.05, variety=4).text(4096)
        comp = lz4_block.compress_to_ratio(text, 2.0)
        self.assertLess(abs(len(text) / len(comp) - 2.0), 0.3)
        self.assertEqual(lz4_block.decompress(comp), text)


class Tokens(unittest.TestCase):
    def test_hand_worked_line(self):
        text = b"2024-03-11T08:15:42.5+01:00 GET /a/b?id=42 ts=1710144942123 x" + b"y" * 33 + b" 2024-03-11T08:15:4"
        expected = [
            (0, b"2024-03-11T08:15:42.5+01:00", 0, KIND_ISO),
            (28, b"GET", 0, KIND_WORD),
            (33, b"a", 0, KIND_WORD),
            (35, b"b", 0, KIND_WORD),
            (37, b"id", 0, KIND_WORD),
            (40, b"42", 0, KIND_NUMBER),
            (43, b"ts", 0, KIND_WORD),
            (46, b"1710144942123", 0, KIND_EPOCH),
            (60, b"x" + b"y" * 31, 1, KIND_WORD),
            (92, b"yy", 1, KIND_WORD),
            (95, b"2024-03-11T08", 0, KIND_WORD),
            (109, b"15", 0, KIND_NUMBER),
            (112, b"4", 0, KIND_NUMBER),
        ]
        tokens = [(token.offset, token.text, token.split, token.kind) for token in tokenize(text)]
        self.assertEqual(tokens, expected)

    def test_enables(self):
        text = b"2024-03-11T08:15:42Z 1710144942.25"
        self.assertEqual([token.kind for token in tokenize(text, tsfmt=0)],
                         [KIND_WORD, KIND_NUMBER, KIND_WORD, KIND_WORD])
        self.assertEqual([token.kind for token in tokenize(text, tsfmt=2)],
                         [KIND_WORD, KIND_NUMBER, KIND_WORD, KIND_EPOCH])

    def test_record_and_summary(self):
        token = tokenize(b"  GET")[0]
        self.assertEqual(record(token), (crc32c(b"GET") >> 15) << 15 | 2)
        beat = summary_beat(0x12345678, 4096, 1000, 0, kept=list(range(1, 9)), dropped=3, posting_beats=9)
        self.assertEqual(beat & 0xFFFFFFFFFFFFFFFF, 0x03E8_1000_12345678)
        self.assertEqual(beat >> 80 & 0xFFFF, 3)
        self.assertEqual(beat >> 208 & 0xFFFF, 8)
        self.assertEqual(beat >> 224, 9)

    def test_bloom_and_pairs(self):
        index = BlockIndex(tokenize(b"GET GET"))
        hashed = crc32c(b"GET")
        bank = hashed & 7
        beat = index.bloom_beats()[2 * (hashed >> 3 & 7) + bank // 4]
        word = beat >> (64 * (bank % 4)) & (2 ** 64 - 1)
        self.assertEqual(word, sum({1 << (hashed >> shift & 63) for shift in (6, 12, 18, 24)}))
        self.assertEqual(index.posting_words(), [(record(index.tokens[1]) << 32) | record(index.tokens[0])])
        self.assertEqual(len(index.posting_beats()), 1)

    def test_empty_record_never_made(self):
        rng = random.Random(9)
        texts = [LogWriter(seed).text(4096) for seed in range(8)]
        texts.append(bytes(rng.choice(b"0123456789 .") for _ in range(4096)))
        texts.append(b" " * 4095 + b"9")
        for text in texts:
            records = [record(token) for token in tokenize(text)]
            self.assertNotIn(EMPTY_RECORD, records)

    def test_drop_beyond_bank_pages(self):
        result = run_block(make_block(1, b" ".join([b"alpha"] * 600)))
        self.assertEqual(sorted(result.index.kept)[-1], 512)
        self.assertEqual(result.index.dropped, 88)


class Errors(unittest.TestCase):
    def error_of(self, payload, raw_len, **options):
        return run_block(Block(1, payload, raw_len, **options)).error

    def test_header(self):
        self.assertEqual(self.error_of(b"\x10a", 0), lz4_block.ERR_HEADER)
        self.assertEqual(self.error_of(b"\x10a", 4097), lz4_block.ERR_HEADER)
        self.assertEqual(self.error_of(b"\x10a" * 2065, 1), lz4_block.ERR_HEADER)

    def test_last(self):
        self.assertEqual(self.error_of(b"\x10a", 1, payload_beats=2), lz4_block.ERR_LAST)
        self.assertEqual(self.error_of(b"\x10a", 0, payload_beats=2), lz4_block.ERR_HEADER)

    def test_overrun(self):
        # 8 literals and a match of 4,000 at C = 4,128, so base = 32
        comp = (lz4_block.encode_sequence(b"abcdefgh", 8, 4000) + bytes(4128))[:4128]
        self.assertEqual(self.error_of(comp, 4096), lz4_block.ERR_OVERRUN)

    def test_offset(self):
        self.assertEqual(self.error_of(lz4_block.encode_sequence(b"abcdefgh", 0, 8), 16), lz4_block.ERR_OFFSET)
        self.assertEqual(self.error_of(lz4_block.encode_sequence(b"abcdefgh", 9, 8), 16), lz4_block.ERR_OFFSET)

    def test_length(self):
        self.assertEqual(self.error_of(lz4_block.encode_sequence(b"abcdefgh"), 7), lz4_block.ERR_LENGTH)
        self.assertEqual(self.error_of(lz4_block.encode_sequence(b"abcdefgh", 8, 8), 15), lz4_block.ERR_LENGTH)

    def test_input_short(self):
        self.assertEqual(self.error_of(lz4_block.encode_sequence(b"0123456789abcd"), 4096), lz4_block.ERR_SHORT)
        self.assertEqual(self.error_of(lz4_block.encode_sequence(b"abcdefgh", 8, 8), 64), lz4_block.ERR_SHORT)
        self.assertEqual(self.error_of(b"\xf0", 64), lz4_block.ERR_SHORT)

    def test_leftover(self):
        comp = lz4_block.encode_sequence(b"abcdefgh") + lz4_block.encode_sequence(b"x")
        self.assertEqual(self.error_of(comp, 8), lz4_block.ERR_LEFTOVER)

    def test_error_block_is_summary_alone(self):
        block = Block(5, b"\x10a", 4097)
        beats = run_block(block).beats(block)
        self.assertEqual(len(beats), 1)
        self.assertTrue(beats[0][1])
        self.assertEqual(beats[0][0] >> 64 & 0xF, lz4_block.ERR_HEADER)


if __name__ == "__main__":
    unittest.main()
