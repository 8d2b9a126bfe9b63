#!/usr/bin/env python3
"""Generates the data columns of the SEC-DED (32,24) H matrix.

This script generated the DATA_COLUMNS table in secded24_encode.sv and
secded24_decode.sv. Every data column has weight 3. We take three rotation
classes of weight-3 patterns over the eight check rows, so each class adds
three ones to every row and all rows end with weight 9.
"""

BASES = [0b00000111, 0b00001011, 0b00010101]


def rotate_left(value, amount):
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def columns():
    return [rotate_left(base, r) for base in BASES for r in range(8)]


def main():
    cols = columns()
    assert len(set(cols)) == 24
    assert all(bin(c).count("1") == 3 for c in cols)
    rows = [sum((c >> r) & 1 for c in cols) for r in range(8)]
    assert rows == [9] * 8, rows
    # A packed concatenation lists data[23] first
    for j in reversed(range(len(cols))):
        comma = "," if j > 0 else " "
        print(f"    8'b{cols[j]:08b}{comma}  // data[{j}]")


if __name__ == "__main__":
    main()
