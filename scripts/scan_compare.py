#!/usr/bin/env python3
import re
import sys

CHAINS = 12
LINE = re.compile(r"^chain (\d+) (\d+) ([01xz]+)$")


def read_capture(path):
    chains = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"scan compare: FAIL, {error}")
    for number, line in enumerate(lines, 1):
        match = LINE.match(line)
        if not match:
            sys.exit(f"scan compare: FAIL, {path} line {number} is not a chain: {line[:60]}")
        chain, length, bits = int(match[1]), int(match[2]), match[3]
        if chain != len(chains) or len(bits) != length:
            sys.exit(f"scan compare: FAIL, {path} line {number} holds chain {chain} with {len(bits)} of {length} bits")
        chains.append(bits)
    if len(chains) != CHAINS:
        sys.exit(f"scan compare: FAIL, {path} holds {len(chains)} chains, {CHAINS} expected")
    return chains


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_compare.py REFERENCE CAPTURE")
    reference = read_capture(sys.argv[1])
    capture = read_capture(sys.argv[2])

    failed = 0
    for chain, (expected, seen) in enumerate(zip(reference, capture)):
        if len(expected) != len(seen):
            print(f"scan compare: chain {chain}: {len(seen)} bits, {len(expected)} in the reference")
            failed += 1
            continue
        differ = [index for index, (left, right) in enumerate(zip(expected, seen)) if left != right]
        unknown = sum(bits.count("x") + bits.count("z") for bits in (expected, seen))
        print(f"scan compare: chain {chain}: {len(seen)} bits, {unknown} unknown in either run, {len(differ)} differ")
        for index in differ[:3]:
            print(f"scan compare: chain {chain}: bit {index} is {seen[index]}, {expected[index]} without delays")
        if differ or unknown:
            failed += 1

    if failed:
        print(f"SCAN COMPARE FAIL: {failed} chains differ from {sys.argv[1]} or hold unknown bits")
        sys.exit(1)
    print(f"SCAN COMPARE PASS: {CHAINS} chains equal to {sys.argv[1]}")


if __name__ == "__main__":
    main()
