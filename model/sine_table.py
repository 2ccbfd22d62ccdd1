#!/usr/bin/env python3
"""Writes the quarter-wave table, one hex word per line, S(i) in [31:16] and C(i) in [15:0]."""

import sys

from penola_model import expected_table


def main():
    text = "".join(f"{word:08x}\n" for word in expected_table())
    if len(sys.argv) > 1:
        with open(sys.argv[1], "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
