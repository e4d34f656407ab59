HIST_END = 4160
MAX_COMP_LEN = 4128
MAX_RAW_LEN = 4096

ERR_NONE = 0
ERR_HEADER = 1
ERR_LAST = 2
ERR_OVERRUN = 3
ERR_OFFSET = 4
ERR_LENGTH = 5
ERR_SHORT = 6
ERR_LEFTOVER = 7

ERROR_NAMES = {
    ERR_NONE: "none",
    ERR_HEADER: "header",
    ERR_LAST: "last",
    ERR_OVERRUN: "overrun",
    ERR_OFFSET: "offset",
    ERR_LENGTH: "length",
    ERR_SHORT: "input short",
    ERR_LEFTOVER: "leftover",
}

MIN_MATCH = 4
LAST_LITERALS = 5
MATCH_FINISH = 12


def ceil8(value):
    return (value + 7) & ~7


def in_place_base(comp_len):
    return HIST_END - 8 * ((comp_len + 7) // 8)


# LANE DECODER
def decode_in_place(comp, raw_len):
    """Decode as the lane does and return (error code, bytes produced before any error)."""
    comp_len = len(comp)
    base = in_place_base(comp_len)
    out = bytearray()
    p = 0
    while True:
        if p == comp_len:
            return ERR_SHORT, bytes(out)
        token = comp[p]
        p += 1

        # Literals
        literals = token >> 4
        if literals == 15:
            while True:
                if p == comp_len:
                    return ERR_SHORT, bytes(out)
                extra = comp[p]
                p += 1
                literals += extra
                if extra != 255:
                    break
        n = len(out)
        if p + literals > comp_len:
            return ERR_SHORT, bytes(out)
        if n + literals > raw_len:
            return ERR_LENGTH, bytes(out)
        if ceil8(n + literals) > base + p + literals:
            return ERR_OVERRUN, bytes(out)
        out += comp[p:p + literals]
        p += literals

        # End of block or match
        if p == comp_len:
            return (ERR_NONE if len(out) == raw_len else ERR_SHORT), bytes(out)
        if len(out) == raw_len:
            return ERR_LEFTOVER, bytes(out)
        if p + 2 > comp_len:
            return ERR_SHORT, bytes(out)
        offset = comp[p] | comp[p + 1] << 8
        p += 2
        if offset == 0 or offset > len(out):
            return ERR_OFFSET, bytes(out)
        match = (token & 15) + MIN_MATCH
        if token & 15 == 15:
            while True:
                if p == comp_len:
                    return ERR_SHORT, bytes(out)
                extra = comp[p]
                p += 1
                match += extra
                if extra != 255:
                    break
        n = len(out)
        if n + match > raw_len:
            return ERR_LENGTH, bytes(out)
        if ceil8(n + match) > base + p:
            return ERR_OVERRUN, bytes(out)
        for _ in range(match):
            out.append(out[-offset])


# PLAIN DECOMPRESSOR
def decompress(comp):
    """Standard LZ4 block decompression, used to check the compressor."""
    out = bytearray()
    p = 0
    while True:
        token = comp[p]
        p += 1
        literals = token >> 4
        if literals == 15:
            while True:
                literals += comp[p]
                p += 1
                if comp[p - 1] != 255:
                    break
        out += comp[p:p + literals]
        p += literals
        if p == len(comp):
            return bytes(out)
        offset = comp[p] | comp[p + 1] << 8
        p += 2
        if offset == 0 or offset > len(out):
            raise ValueError("bad offset")
        match = (token & 15) + MIN_MATCH
        if token & 15 == 15:
            while True:
                match += comp[p]
                p += 1
                if comp[p - 1] != 255:
                    break
        for _ in range(match):
            out.append(out[-offset])


# COMPRESSOR
def _length_bytes(value):
    out = bytearray()
    while value >= 255:
        out.append(255)
        value -= 255
    out.append(value)
    return bytes(out)


def encode_sequence(literals, offset=None, match=0):
    """One sequence; offset None gives the literal-only last sequence."""
    literal_code = min(len(literals), 15)
    match_code = min(match - MIN_MATCH, 15) if offset is not None else 0
    out = bytearray([literal_code << 4 | match_code])
    if literal_code == 15:
        out += _length_bytes(len(literals) - 15)
    out += literals
    if offset is not None:
        out += bytes([offset & 0xFF, offset >> 8])
        if match_code == 15:
            out += _length_bytes(match - MIN_MATCH - 15)
    return bytes(out)


def compress(data, window=65535, min_match=MIN_MATCH, chain=64, lazy=False):
    """Greedy hash-chain LZ4 block compressor; a smaller window or a longer minimum match lowers the ratio.

    With lazy set, a match is put off by a byte while the next position holds a longer or nearer one.
    """
    data = bytes(data)
    size = len(data)
    out = bytearray()
    heads = {}
    previous = [-1] * size
    match_limit = size - MATCH_FINISH
    end_limit = size - LAST_LITERALS
    anchor = 0
    position = 0

    def insert(index):
        if index + MIN_MATCH <= size:
            key = data[index:index + MIN_MATCH]
            previous[index] = heads.get(key, -1)
            heads[key] = index

    def find(index):
        best_length = 0
        best_offset = 0
        candidate = heads.get(data[index:index + MIN_MATCH], -1)
        steps = 0
        while candidate >= 0 and index - candidate <= window and steps < chain:
            length = 0
            while index + length < end_limit and data[candidate + length] == data[index + length]:
                length += 1
            if length > best_length:
                best_length = length
                best_offset = index - candidate
            candidate = previous[candidate]
            steps += 1
        return best_length, best_offset

    inserted = 0
    while position <= match_limit:
        while inserted < position:
            insert(inserted)
            inserted += 1
        best_length, best_offset = find(position)
        if lazy and best_length >= min_match and position + 1 <= match_limit:
            insert(position)
            inserted = position + 1
            next_length, next_offset = find(position + 1)
            if next_length > best_length or (next_length == best_length and next_offset < best_offset):
                position += 1
                continue
        if best_length >= max(min_match, MIN_MATCH):
            out += encode_sequence(data[anchor:position], best_offset, best_length)
            position += best_length
            anchor = position
        else:
            position += 1
    out += encode_sequence(data[anchor:])
    return bytes(out)


def compress_to_ratio(data, target):
    """Compress with the setting whose ratio lies closest to the target, weakening the matcher step by step."""
    best = None
    for window in (65535, 1024, 512, 256, 128, 64, 32, 16):
        for min_match in (4, 8, 16):
            comp = compress(data, window=window, min_match=min_match)
            error = abs(len(data) / len(comp) - target)
            if best is None or error < best[0]:
                best = (error, comp)
            if len(data) / len(comp) < target:
                return best[1]
    return best[1]
