"""Hot-bank log streams with no block selected, written as bench cases.

Each stream is the first 64 blocks of 4,096 bytes that one log writer gives, taken as it gives them.
The writer is the workload's, with its access, BSD syslog and key=value lines and, in some streams, its
application lines (ISO-8601, epoch and BSD times, levels, services, paths, key=value pairs), and 72% of
the lines repeating one of the last 16 lines whole with a new time. Each frequent word
(levels, verbs, statuses, services, daemons, keys and message words) is drawn, with probability RATE,
from the words whose CRC-32C falls in the stream's logical bank, and otherwise from the writer's own
words. RATE is set by bisection on the stream itself so that its share of tokens in the hot bank comes
near a target drawn between 24.5% and 28.9% (or as given); the choices of events and words stay the same at every RATE, only
which words are hot changes.

A stream is counted only when its averages lie inside the description of the hot-bank workload:
3.3:1 to 3.5:1 (its 64 x 4,096 bytes over the bytes of the greedy compressor's blocks), 553 to 575
tokens a block and 24% to 29% of its tokens in the hot bank. A candidate whose averages fall outside
is passed over whole, with the next writer setting or seed; no block is ever selected or dropped.

usage: hot_streams_free.py OUT_FOLDER BANK FIRST_SEED COUNT [DRIFT [LOW:HIGH [TOKENS]]]
Writes OUT_FOLDER/fBANKsSEED/hotstream for COUNT streams of logical bank BANK, trying writer seeds
from FIRST_SEED up, and prints one STREAM line per stream with its figures and those of its blocks.
With DRIFT, the events' frequencies are dealt out again every DRIFT lines on average, and the streams
are named dBANKsSEED. Each seed's target share is drawn between LOW and HIGH (0.245 and 0.289 unless
given). With TOKENS, only streams of at least TOKENS tokens a block on average are counted, so that
a run can aim at the window's corner of most hot records a block.
"""
import os
import random
import sys

import lz4_block
from gen_cases import good_block, write_case
from hot_streams import RepeatingWriter, vocabulary
from index import BlockIndex
from logs import (AGENTS, CLASSES, DAEMONS, HOSTS, KEYS, LEVELS, MESSAGES, PATHS, REGIONS, SERVICES,
                  STATUSES, VERBS)
from lti_model import Config
from tokenizer import tokenize

BLOCKS = 64
REPEAT = 0.72
# Writer settings (line formats, events per format, share of lines with a unique value, hot message
# words), tried in turn for each seed until one gives a stream inside the window. Hot words of some banks
# are long, so a stream with many of them has fewer tokens; the formats without application lines have
# more tokens a block.
FORMATS = {"aabk": ("access", "app", "bsd", "keyvalue"), "abk": ("access", "bsd", "keyvalue")}
SETTINGS = [(formats, variety, rare, messages) for formats in FORMATS for variety in (16, 24, 32, 48)
            for rare in (0.35, 0.5, 0.65, 0.8) for messages in (True, False)]
BASE = dict(levels=LEVELS, verbs=VERBS, statuses=STATUSES, hosts=HOSTS, services=SERVICES, daemons=DAEMONS,
            classes=CLASSES, paths=PATHS, agents=AGENTS, messages=MESSAGES, keys=KEYS, regions=REGIONS)
WINDOW = dict(ratio=(3.3, 3.5), tokens=(553, 575), share=(0.24, 0.29))
# A setting whose first PROBE blocks at half the rate lie outside this wider window is passed over
# unbisected, since the rate moves the ratio and the tokens only a little, and so is one whose first
# PROBE blocks with every frequent word hot lie below the target share or outside the second window
PROBE = 16
NEAR = dict(ratio=(3.2, 3.6), tokens=(545, 583))
FULL = dict(ratio=(3.15, 3.65), tokens=(545, 595))


class MixedWriter(RepeatingWriter):
    """The repeating writer whose frequent words are hot with probability rate. Every pick draws the
    same random numbers whatever the rate, so that streams of one seed and setting differ only in
    which words are hot."""

    def __init__(self, hot, rate, drift=0, **settings):
        self.hot = hot
        self.rate = rate
        super().__init__(REPEAT, **settings)
        self.words = dict(BASE)
        self.drift = drift
        self.left = drift

    def line(self):
        # With drift, the events' frequencies are dealt out again every DRIFT lines on average, as a log's
        # mix of events changes with what its services are doing
        if self.drift:
            self.left -= 1
            if self.left <= 0:
                self.rng.shuffle(self.weights)
                self.left = self.rng.randrange(1, 2 * self.drift)
        return super().line()

    def pick(self, group):
        base = self.rng.choice(BASE[group])
        hot = self.hot.get(group)
        chance = self.rng.random()
        if hot:
            word = self.rng.choice(hot)
            if chance < self.rate:
                return word
        return base


def texts(bank, seed, setting, rate, drift, blocks=BLOCKS):
    formats, variety, rare, messages = setting
    source = MixedWriter(vocabulary(bank, messages), rate, drift, seed=seed, rare=rare, variety=variety,
                         formats=FORMATS[formats])
    return [source.text(4096) for _ in range(blocks)]


def figures(blocks, bank, config):
    """Per block: tokens, hot records, compressed bytes."""
    rows = []
    for text in blocks:
        tokens = tokenize(text, config.delimiters, config.tsfmt)
        rows.append((len(tokens), BlockIndex(tokens).kept[bank], len(lz4_block.compress(text))))
    return rows


def averages(rows):
    tokens = sum(row[0] for row in rows)
    return dict(ratio=len(rows) * 4096 / sum(row[2] for row in rows), tokens=tokens / len(rows),
                share=sum(row[1] for row in rows) / tokens)


def inside(means, window=WINDOW, tokens=None):
    """Whether the averages lie inside the window, with its lowest token count raised to TOKENS if given."""
    window = dict(window, tokens=(max(window["tokens"][0], tokens or 0), window["tokens"][1]))
    return all(low <= means[name] <= high for name, (low, high) in window.items())


def calibrate(bank, seed, setting, drift, target, config):
    """The rate, texts and block figures whose hot share comes nearest the target, by bisection."""
    low, high = 0.0, 1.0
    best = None
    for _ in range(9):
        rate = (low + high) / 2
        blocks = texts(bank, seed, setting, rate, drift)
        rows = figures(blocks, bank, config)
        share = averages(rows)["share"]
        if best is None or abs(share - target) < abs(best[3]["share"] - target):
            best = (rate, blocks, rows, averages(rows))
        if share < target:
            low = rate
        else:
            high = rate
    return best


def streams(bank, first_seed, count, drift, targets, tokens, config):
    seed = first_seed
    found = 0
    while found < count:
        # The target share is drawn per seed, up to the window's top
        target = random.Random(seed * 8 + bank).uniform(*targets)
        for setting in SETTINGS:
            probe = averages(figures(texts(bank, seed, setting, 0.5, drift, PROBE), bank, config))
            if not inside(probe, NEAR, tokens and tokens - 5):
                continue
            full = averages(figures(texts(bank, seed, setting, 1.0, drift, PROBE), bank, config))
            if full["share"] < target or not inside(full, FULL):
                continue
            rate, blocks, rows, means = calibrate(bank, seed, setting, drift, target, config)
            if inside(means, tokens=tokens):
                yield seed, setting, target, rate, blocks, rows, means
                found += 1
                break
        seed += 1


def main(out, bank, first_seed, count, drift=0, targets=(0.245, 0.289), tokens=None):
    config = Config()
    if tokens is not None and tokens <= WINDOW["tokens"][0]:
        tokens = None
    for seed, setting, target, rate, blocks, rows, means in streams(bank, first_seed, count, drift, targets,
                                                                    tokens, config):
        key = f"{'d' if drift else 'f'}{bank}s{seed}"
        cases = [good_block(0x0F000000 | bank << 16 | index, text) for index, text in enumerate(blocks)]
        notes = [f"generated by model/hot_streams_free.py: logical bank {bank}, writer seed {seed}, formats "
                 f"{'/'.join(FORMATS[setting[0]])}, variety {setting[1]}, rare {setting[2]}, hot messages "
                 f"{setting[3]}, repeated lines {REPEAT}, drift {drift}, "
                 f"hot word rate {rate:.4f}; the writer's first {BLOCKS} blocks, none selected"]
        write_case("hotstream", cases, config, notes, os.path.join(out, key))
        shares = [row[1] / row[0] for row in rows]
        ratios = [4096 / row[2] for row in rows]
        counts = [row[0] for row in rows]
        print(f"STREAM {key} bank {bank} seed {seed} setting {setting[0]}/{setting[1]}/{setting[2]}/{int(setting[3])} "
              f"rate {rate:.4f} share {100 * means['share']:.1f} ({100 * min(shares):.0f} to "
              f"{100 * max(shares):.0f}) hot_records_max {max(row[1] for row in rows)} "
              f"ratio {means['ratio']:.2f} ({min(ratios):.2f} to {max(ratios):.2f}) "
              f"tokens {means['tokens']:.0f} ({min(counts)} to {max(counts)})", flush=True)


if __name__ == "__main__":
    if len(sys.argv) not in (5, 6, 7, 8):
        raise SystemExit(__doc__)
    options = {}
    if len(sys.argv) > 5:
        options["drift"] = int(sys.argv[5])
    if len(sys.argv) > 6:
        options["targets"] = tuple(float(value) for value in sys.argv[6].split(":"))
    if len(sys.argv) > 7:
        options["tokens"] = int(sys.argv[7])
    main(sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), int(sys.argv[4]), **options)
