from dataclasses import dataclass

MAX_TOKEN_BYTES = 32

KIND_WORD = 0
KIND_NUMBER = 1
KIND_ISO = 2
KIND_EPOCH = 3

TSFMT_ISO = 1
TSFMT_EPOCH = 2
TSFMT_RESET = 3

DELIMITER_BYTES = bytes(range(0x21)) + b"\x7f" + b"!\"&'(),/:;<=>?[\\]{|}"
DELIM_RESET = sum(1 << value for value in DELIMITER_BYTES)

FRACTION_MAX_DIGITS = 9


# CRC-32C
def _crc_table():
    table = []
    for value in range(256):
        crc = value
        for _ in range(8):
            crc = (crc >> 1) ^ 0x82F63B78 if crc & 1 else crc >> 1
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = CRC_TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


@dataclass(frozen=True)
class Token:
    offset: int
    text: bytes
    split: int
    kind: int

    @property
    def hash(self):
        return crc32c(self.text)

    @property
    def bank(self):
        return self.hash & 7


def _is_digit(byte):
    return 0x30 <= byte <= 0x39


def _digits_at(text, start, count):
    end = start + count
    return end <= len(text) and all(_is_digit(byte) for byte in text[start:end])


def _fraction_ends(text, position):
    ends = [position]
    if position < len(text) and text[position] == ord("."):
        digit = position + 1
        while digit < len(text) and _is_digit(text[digit]) and digit - position <= FRACTION_MAX_DIGITS:
            digit += 1
            ends.append(digit)
    return ends


def _ends_token(text, end, delimiters):
    return end == len(text) or (delimiters >> text[end]) & 1


def iso_length(text, start, delimiters):
    pattern = b"DDDD-DD-DDTDD:DD:DD"
    if start + len(pattern) > len(text):
        return 0
    for index, expected in enumerate(pattern):
        byte = text[start + index]
        if expected == ord("D"):
            if not _is_digit(byte):
                return 0
        elif byte != expected:
            return 0

    # Every fraction and zone form that matches; the longest one followed by a delimiter wins
    candidates = []
    for end in _fraction_ends(text, start + len(pattern)):
        candidates.append(end)
        if end < len(text) and text[end] == ord("Z"):
            candidates.append(end + 1)
        if (end + 6 <= len(text) and text[end] in b"+-" and _digits_at(text, end + 1, 2)
                and text[end + 3] == ord(":") and _digits_at(text, end + 4, 2)):
            candidates.append(end + 6)
    valid = [end for end in candidates if _ends_token(text, end, delimiters)]
    return max(valid) - start if valid else 0


def epoch_length(text, start, delimiters):
    candidates = []
    for digits in (10, 13):
        if _digits_at(text, start, digits):
            candidates.extend(_fraction_ends(text, start + digits))
    valid = [end for end in candidates if _ends_token(text, end, delimiters)]
    return max(valid) - start if valid else 0


def tokenize(text, delimiters=DELIM_RESET, tsfmt=TSFMT_RESET):
    text = bytes(text)
    tokens = []
    position = 0
    while position < len(text):
        if (delimiters >> text[position]) & 1:
            position += 1
            continue

        # Token start
        length = iso_length(text, position, delimiters) if tsfmt & TSFMT_ISO else 0
        kind = KIND_ISO
        if not length and tsfmt & TSFMT_EPOCH:
            length = epoch_length(text, position, delimiters)
            kind = KIND_EPOCH
        if length:
            tokens.append(Token(position, text[position:position + length], 0, kind))
            position += length
            continue

        # Ordinary token and its pieces
        end = position
        while end < len(text) and not (delimiters >> text[end]) & 1:
            end += 1
        split = 1 if end - position > MAX_TOKEN_BYTES else 0
        for piece in range(position, end, MAX_TOKEN_BYTES):
            piece_text = text[piece:min(piece + MAX_TOKEN_BYTES, end)]
            kind = KIND_NUMBER if all(_is_digit(byte) for byte in piece_text) else KIND_WORD
            tokens.append(Token(piece, piece_text, split, kind))
        position = end
    return tokens
