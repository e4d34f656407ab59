"""Malformed blocks made from compressed log text, written as bench cases outside tests/cases."""
import argparse
import os
import random

import gen_cases
import lz4_block
from lti_model import Block, Config, run_block
from logs import LogWriter

BLOCKS_PER_CASE = 80
RUN_LENGTHS = [1, 16, 17, 18, 40, 63, 64, 65, 130, 300, 1000]


def damaged(rng, writer):
    text = writer.text(rng.randrange(20, 4096))[:4096]
    payload = bytearray(lz4_block.compress(text))
    raw_len = len(text)
    kind = rng.randrange(7)
    if kind == 0:
        for _ in range(rng.randrange(1, 6)):
            payload[rng.randrange(len(payload))] = rng.randrange(256)
    elif kind == 1:
        payload = payload[:rng.randrange(1, len(payload))]
    elif kind == 2:
        at = rng.randrange(len(payload))
        payload[at:at] = b"\xff" * rng.choice(RUN_LENGTHS)
    elif kind == 3:
        raw_len = max(1, min(4096, raw_len + rng.randrange(-20, 21)))
    elif kind == 4:
        for _ in range(rng.randrange(1, 4)):
            payload[rng.randrange(len(payload))] = rng.choice([0xF0, 0x0F, 0xFF, 0x00, 0x1F, 0xF1])
    elif kind == 5:
        # A literal or match length extension of 0xFF bytes after a valid sequence, ended or cut
        literals = bytes(rng.randrange(256) for _ in range(rng.choice([3, 20, 300, 900])))
        lead = lz4_block.encode_sequence(literals, rng.randrange(1, len(literals)), rng.randrange(4, 40))
        if rng.randrange(2):
            run = bytes([0xF0 | rng.randrange(16)]) + b"\xff" * rng.choice(RUN_LENGTHS)
        else:
            run = bytes([0x2F]) + b"ab" + bytes([2, 0]) + b"\xff" * rng.choice(RUN_LENGTHS)
        tail = bytes([rng.randrange(255)]) + bytes(rng.randrange(256) for _ in range(rng.randrange(0, 600)))
        payload = lead + run + tail
        payload = payload[:rng.choice([len(payload), len(lead) + len(run) - rng.randrange(0, 10)])]
        raw_len = 4096
    else:
        payload = bytearray(rng.randrange(256) for _ in range(rng.randrange(1, 600)))
    return bytes(payload[:4128]) or b"\x00", raw_len


def fuzz_case(seed):
    rng = random.Random(seed)
    writer = LogWriter(seed=seed, rare=0.2)
    blocks = []
    codes = {}
    for number in range(BLOCKS_PER_CASE):
        # A damaged block that still decodes must keep every record, as the bench checks strictly
        while True:
            payload, raw_len = damaged(rng, writer)
            block = Block(0x0C000000 + 2 * number, payload, raw_len, pad_seed=number)
            result = run_block(block)
            if result.error or max(result.index.kept) <= gen_cases.SAFE_BANK_RECORDS:
                break
        code = result.error
        codes[code] = codes.get(code, 0) + 1
        blocks.append(block)
        follower = writer.text(rng.randrange(50, 600))
        blocks.append(gen_cases.good_block(0x0C000001 + 2 * number, follower, pad_seed=500 + number))
    return blocks, codes


def spoil(folder):
    """Change the block_id of the first expected summary, which the bench must report."""
    path = os.path.join(folder, "expect.hex")
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        if not line.startswith("//"):
            digit = "1" if line[-1] != "1" else "2"
            lines[index] = line[:-1] + digit
            break
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", type=int, default=20)
    args = parser.parse_args()
    gen_cases.ROOT = os.path.abspath(args.out)
    for seed in range(1, args.seeds + 1):
        blocks, codes = fuzz_case(seed)
        gen_cases.write_case(f"fuzz_{seed}", blocks, Config(), [])
        print(f"FUZZ case fuzz_{seed}: {len(blocks)} blocks, error codes "
              + " ".join(f"{code}:{count}" for code, count in sorted(codes.items())))
    blocks, _ = fuzz_case(1)
    gen_cases.write_case("fuzz_spoiled", blocks, Config(), [])
    spoil(os.path.join(gen_cases.ROOT, "fuzz_spoiled"))
    print("FUZZ case fuzz_spoiled: fuzz_1 with one expected block_id changed, must fail")


if __name__ == "__main__":
    main()
