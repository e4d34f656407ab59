"""Hot-bank log streams over every logical bank and several seeds, written as bench cases.

Each stream is 64 blocks of 4,096 bytes of log text from the workload's writer whose frequent words
(levels, verbs, statuses, services, daemons and keys) are drawn from those whose CRC-32C falls in one
logical bank. A block is kept when the greedy compressor gives 3.3:1 to 3.5:1, it holds 553 to 575
tokens and 24% to 29% of them fall in the hot bank, as in the hot stream of tests/cases/hotstream.

usage: hot_streams.py OUT_FOLDER [KEY ...]
Writes OUT_FOLDER/KEY/hotstream for each stream (all of STREAMS when no key is given) and prints one
line per stream with its bank, mean share, ratio and tokens. `make hot-streams` runs the bench on them.
"""
import os
import sys

import lz4_block
from gen_cases import HOT_CANDIDATES, good_block, write_case
from index import BlockIndex
from logs import LogWriter
from lti_model import Config
from tokenizer import crc32c, tokenize

BLOCKS = 64
TRIES = 20000
PROBE = 150
# Writer settings (events per format, share of lines with a unique value, hot message words) that
# calibrate() chooses from, for the one that best gives blocks of the stream's kind. Streams with
# repeated lines need more events and more unique values to stay near 3.4:1.
SETTINGS = [(variety, rare, messages) for variety in (4, 5, 6, 8) for rare in (0.05, 0.1, 0.2)
            for messages in (False, True)]
REPEAT_SETTINGS = [(variety, rare, messages) for variety in (6, 8, 12, 16, 24) for rare in (0.2, 0.35, 0.5)
                   for messages in (False, True)]

# Further candidates, so that every logical bank has hot words in most groups
EXTRA = dict(
    keys=["user", "shard", "tenant", "pool", "region", "zone", "node", "pod", "job", "task", "queue", "topic",
          "partition", "offset", "batch", "session", "request", "trace", "span", "client", "server", "port",
          "method", "code", "latency", "bytes", "size", "count", "retries", "attempt", "worker", "thread",
          "cache", "db", "table", "bucket", "object", "file", "route", "version", "build", "env", "cluster",
          "namespace", "container", "image", "action", "result", "reason", "source", "target", "owner"],
    services=["ingest", "auth", "billing", "search", "gateway", "scheduler", "mailer", "payments", "catalog",
              "profile", "export", "indexer", "notifier", "archive", "ledger", "router", "checkout", "inventory",
              "pricing", "shipping", "reports", "audit", "session", "media", "uploader", "metrics", "alerts",
              "orders", "accounts", "frontend", "backend", "worker", "cache", "storage", "registry", "config"],
)

# Message words; a hot message is two hot words
MESSAGE_WORDS = ["cache", "miss", "request", "done", "retry", "scheduled", "connection", "reset", "flush", "complete",
                 "lease", "renewed", "slow", "query", "queue", "drained", "timeout", "expired", "started", "stopped",
                 "failed", "accepted", "rejected", "opened", "closed", "written", "loaded", "evicted", "committed",
                 "aborted", "merged", "split", "compacted", "synced", "throttled", "paused", "resumed", "healthy",
                 "degraded", "ready", "pending", "blocked", "granted", "denied", "refreshed", "rotated", "uploaded",
                 "deleted", "created", "updated", "skipped", "dropped", "queued", "sent", "received", "parsed",
                 "invalid", "stale", "missing", "found", "empty", "full", "busy", "idle", "lost", "restored",
                 "snapshot", "checkpoint", "segment", "index", "token", "record", "message", "event", "packet",
                 "frame", "chunk", "block", "page", "lock", "leader", "replica", "follower", "election", "heartbeat"]

# Every logical bank hot in three streams of different seeds from the workload's writer (b), and in
# three whose lines repeat a recent line whole, with a new time, at a rate of 72% (r)
STREAMS = {f"b{bank}s{seed}": (bank, seed, 0) for bank in range(8) for seed in (19, 23, 31)}
STREAMS.update({f"r{bank}s{seed}": (bank, seed, 0.72) for bank in range(8) for seed in (19, 23, 31)})


def vocabulary(bank, messages):
    groups = dict(HOT_CANDIDATES)
    for group, words in EXTRA.items():
        groups[group] = sorted(set(groups.get(group, [])) | set(words))
    if messages:
        words = [word for word in MESSAGE_WORDS if crc32c(word.encode()) & 7 == bank]
        groups["messages"] = [f"{first} {second}" for first in words for second in words if first != second]
    found = {}
    for group, words in groups.items():
        hot = [word for word in words if all(crc32c(part.encode()) & 7 == bank for part in word.split())]
        if hot:
            found[group] = hot
    return found


def keep(text, bank, config):
    """The block's hot share, ratio and tokens when it is of the stream's kind, else None."""
    tokens = tokenize(text, config.delimiters, config.tsfmt)
    share = BlockIndex(tokens).kept[bank] / len(tokens)
    ratio = len(text) / len(lz4_block.compress(text))
    if 553 <= len(tokens) <= 575 and 3.3 <= ratio <= 3.5 and 0.24 <= share <= 0.29:
        return share, ratio, len(tokens)
    return None


class RepeatingWriter(LogWriter):
    """The workload's writer, except that a share of the lines repeat one of the last RECENT lines whole
    with a new time in the same format."""

    RECENT = 16

    def __init__(self, repeat, **settings):
        super().__init__(**settings)
        self.repeat = repeat
        self.recent = []
        self.stamp = None
        for name in ("iso", "epoch", "bsd"):
            setattr(self.clock, name, self.recorder(name, getattr(self.clock, name)))

    def recorder(self, name, method):
        def call(*args):
            text = method(*args)
            self.stamp = (name, args, text)
            return text
        return call

    def line(self):
        if self.recent and self.rng.random() < self.repeat:
            self.clock.tick()
            name, args, old, text = self.rng.choice(self.recent)
            return text.replace(old, getattr(self.clock, name)(*args), 1)
        self.stamp = None
        text = super().line()
        if self.stamp:
            self.recent = (self.recent + [self.stamp + (text,)])[-self.RECENT:]
        return text


def writer(bank, seed, setting, repeat):
    variety, rare, messages = setting
    settings = dict(seed=seed, rare=rare, variety=variety, vocabulary=vocabulary(bank, messages))
    return RepeatingWriter(repeat, **settings) if repeat else LogWriter(**settings)


def calibrate(bank, seed, repeat, config):
    """The writer setting whose first PROBE blocks are most often of the stream's kind."""
    best = None
    for setting in REPEAT_SETTINGS if repeat else SETTINGS:
        source = writer(bank, seed, setting, repeat)
        hits = sum(keep(source.text(4096), bank, config) is not None for _ in range(PROBE))
        if best is None or hits > best[0]:
            best = (hits, setting)
    return best[1]


def stream(bank, seed, repeat):
    config = Config()
    setting = calibrate(bank, seed, repeat, config)
    source = writer(bank, seed, setting, repeat)
    texts, found = [], []
    for _ in range(TRIES):
        text = source.text(4096)
        figures = keep(text, bank, config)
        if figures:
            texts.append(text)
            found.append(figures)
            if len(texts) == BLOCKS:
                break
    else:
        raise SystemExit(f"bank {bank} seed {seed}: only {len(texts)} of {BLOCKS} blocks in {TRIES} tries")
    shares, ratios, counts = zip(*found)
    blocks = [good_block(0x0E000000 | bank << 16 | index, text) for index, text in enumerate(texts)]
    notes = [f"generated by model/hot_streams.py: frequent words of logical bank {bank}, writer seed {seed}, "
             f"variety {setting[0]}, rare {setting[1]}, hot messages {setting[2]}, repeated lines {repeat}"]
    summary = (f"bank {bank} seed {seed} repeat {repeat} setting {setting[0]}/{setting[1]}/{int(setting[2])} "
               f"share {100 * sum(shares) / BLOCKS:.1f}% (max {100 * max(shares):.1f}%) "
               f"ratio {sum(ratios) / BLOCKS:.2f} tokens {sum(counts) / BLOCKS:.0f}")
    return blocks, config, notes, summary


def main(out, keys):
    for key in keys or STREAMS:
        bank, seed, repeat = STREAMS[key]
        blocks, config, notes, summary = stream(bank, seed, repeat)
        write_case("hotstream", blocks, config, notes, os.path.join(out, key))
        print(f"STREAM {key} {summary}", flush=True)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2:])
