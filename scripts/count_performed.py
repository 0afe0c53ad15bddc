#!/usr/bin/env python3
"""Count the performed register writes that tests/probes/perform_probe.sv printed into a bench log.

Fails unless every value from --first to --first + --count - 1, written to --address, was performed
exactly once. The core reset sweep writes 0x300 + i to register 015 (A) and 0x500 + i to register 056 (C)
for its 96 sequences i.
"""
import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--address", required=True, help="register address in hex, as the probe prints it")
    parser.add_argument("--first", required=True, help="first value in hex")
    parser.add_argument("--count", type=int, required=True)
    args = parser.parse_args()

    address = int(args.address, 16)
    first = int(args.first, 16)
    if args.count < 1:
        sys.exit("count_performed: FAIL: --count must be at least 1")
    pattern = re.compile(r"^PROBE write ([0-9a-fA-F]{3}) ([0-9a-fA-F]{8}) at \d+$")
    counts = collections.Counter()
    probe_lines = 0
    try:
        handle = open(args.log)
    except OSError as error:
        sys.exit(f"count_performed: FAIL: {error}")
    with handle:
        for line in handle:
            if not line.startswith("PROBE"):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                sys.exit(f"count_performed: FAIL: unparsed probe line: {line.rstrip()}")
            probe_lines += 1
            if int(match.group(1), 16) == address:
                counts[int(match.group(2), 16)] += 1
    if probe_lines == 0:
        sys.exit("count_performed: FAIL: no probe line in the log; was the bench built with the probe?")

    values = range(first, first + args.count)
    once = sum(1 for value in values if counts[value] == 1)
    never = [value for value in values if counts[value] == 0]
    twice = [value for value in values if counts[value] > 1]
    print(f"count_performed: register {address:03x}, values {first:x} to {first + args.count - 1:x}: "
          f"{once} performed once, {len(never)} never, {len(twice)} more than once")
    for value in twice:
        print(f"count_performed: {value:08x} performed {counts[value]} times")
    if once != args.count:
        print("count_performed: FAIL")
        sys.exit(1)
    print("count_performed: PASS")


if __name__ == "__main__":
    main()
