#!/usr/bin/env python3
"""Recompute every CRC of crc_vectors.txt with an independent bit-serial CRC-16 and fail on a mismatch."""

import sys
from pathlib import Path

POLY = 0x8BB7


def crc16_message(message):
    crc = 0
    for value in message:
        for shift in range(7, -1, -1):
            feedback = ((crc >> 15) ^ (value >> shift)) & 1
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= POLY
    return crc


def crc16_half(half):
    # bytes 4 to 11 (CRC and FEC fields) are not covered
    return crc16_message(half[:4] + bytes(8) + half[12:])


def main():
    # same settings as CRC-16/T10-DIF, whose check value this is
    assert crc16_message(b"123456789") == 0xD0DB
    path = Path(sys.argv[1] if len(sys.argv) > 1 else Path(__file__).with_name("crc_vectors.txt"))
    checked = 0
    wrong = 0
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("//"):
            continue
        number, crc = line.split()
        half = int(number, 16).to_bytes(128, "little")
        if crc16_half(half) != int(crc, 16):
            print(f"mismatch: vector {checked} has {crc}, expected {crc16_half(half):04x}")
            wrong += 1
        checked += 1
    if checked == 0:
        print("no vectors read")
        return 1
    print(f"{checked - wrong} passed, {wrong} failed")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
