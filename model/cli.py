import argparse
import os
import sys

from index import physical_bank
from lti_model import Block, Config, run_block
from lz4_block import ERROR_NAMES


def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def read_packets(path):
    """Group s_axis beats into blocks as the dispatcher sees them."""
    packets = []
    current = []
    for word in read_hex(path):
        current.append(word & ((1 << 128) - 1))
        if word >> 128 & 1:
            packets.append(current)
            current = []
    if current:
        print(f"warning: {len(current)} beats after the last tlast are ignored", file=sys.stderr)
    return packets


def packet_block(beats):
    header = beats[0]
    payload = b"".join(beat.to_bytes(16, "little") for beat in beats[1:])
    comp_len = header >> 32 & 0xFFFF
    return Block(header & 0xFFFFFFFF, payload, header >> 48 & 0xFFFF, comp_len=comp_len,
                 payload_beats=len(beats) - 1)


def main():
    parser = argparse.ArgumentParser(description="Decode a blocks.hex into expected index packets.")
    parser.add_argument("blocks", help="blocks.hex, or a case folder holding blocks.hex and config.hex")
    parser.add_argument("--config", help="config.hex with the register writes before traffic")
    parser.add_argument("--tokens", action="store_true", help="list every token")
    parser.add_argument("--write", help="write the expected beats to this file")
    parser.add_argument("--lane", type=int, help="also list the records per physical bank for a block on this lane")
    arguments = parser.parse_args()

    blocks_path = arguments.blocks
    config_path = arguments.config
    if os.path.isdir(blocks_path):
        config_path = config_path or os.path.join(blocks_path, "config.hex")
        blocks_path = os.path.join(blocks_path, "blocks.hex")
    config = Config()
    if config_path and os.path.exists(config_path):
        for word in read_hex(config_path):
            config.apply(word >> 32, word & 0xFFFFFFFF)

    lines = []
    for beats in read_packets(blocks_path):
        block = packet_block(beats)
        result = run_block(block, config)
        line = f"block {block.block_id:08x} R {block.raw_len} C {block.comp_len} error {result.error} ({ERROR_NAMES[result.error]})"
        if result.index:
            line += f" tokens {len(result.index.tokens)} kept {result.index.kept} dropped {result.index.dropped}"
        print(line)
        if arguments.lane is not None and result.index:
            loads = [0] * 8
            for bank, count in enumerate(result.index.kept):
                loads[physical_bank(bank, arguments.lane)] = count
            print(f"  physical banks on lane {arguments.lane}: {loads}")
        if arguments.tokens and result.index:
            for token in result.index.tokens:
                print(f"  {token.offset:4d} bank {token.bank} kind {token.kind} split {token.split} "
                      f"hash {token.hash:08x} {token.text!r}")
        lines += [f"{int(last):01x}{beat:064x}" for beat, last in result.beats(block)]
    if arguments.write:
        with open(arguments.write, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
