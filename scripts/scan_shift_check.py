#!/usr/bin/env python3
# Scan shift stream check

import argparse
import sys

APB_CHAIN = 20
WINDOW = 128


def read_streams(path):
    streams = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "chain":
                streams[(int(fields[1]), fields[2])] = fields[3]
    return streams


def measure(sent, received):
    # Every delay at which the output repeats the input over at least WINDOW bits
    count = len(sent)
    return [delay for delay in range(1, count - WINDOW + 1) if received[delay:] == sent[:count - delay]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("expected", help="lines of chain, clock, length")
    parser.add_argument("runs", nargs="+", help="STREAMS=FIRST-LAST,... chains checked from each run")
    arguments = parser.parse_args()

    expected = {}
    with open(arguments.expected) as file:
        for line in file:
            if line.strip():
                chain, clock, length = line.split()
                expected[int(chain)] = (clock, int(length))
    if not expected:
        print(f"scan_shift: {arguments.level} FAIL no chain found")
        return 1

    # Map each chain to the run that drove it
    source = {}
    for run in arguments.runs:
        path, spans = run.split("=")
        for span in spans.split(","):
            first, _, last = span.partition("-")
            for chain in range(int(first), int(last or first) + 1):
                source[chain] = path

    passed = 0
    failed = 0
    cache = {}
    for chain in sorted(expected):
        clock, length = expected[chain]
        label = f"scan_shift: {arguments.level} chain {chain:2d} {clock:<8} report {length:5d}"
        wanted = "apb_clk" if chain == APB_CHAIN else "core_clk"
        if clock != wanted:
            print(f"{label}  FAIL the testbench shifts this port on {wanted}")
            failed += 1
            continue
        if chain not in source:
            print(f"{label}  FAIL not simulated")
            failed += 1
            continue
        path = source[chain]
        if path not in cache:
            cache[path] = read_streams(path)
        streams = cache[path]
        if (chain, "in") not in streams or (chain, "out") not in streams:
            print(f"{label}  FAIL no streams in {path}")
            failed += 1
            continue
        sent = streams[(chain, "in")]
        received = streams[(chain, "out")]
        delays = measure(sent, received)
        if delays == [length]:
            print(f"{label}  measured {length:5d}  PASS ({len(sent) - length} bits compared)")
            passed += 1
            continue
        if delays:
            print(f"{label}  measured {','.join(map(str, delays))}  FAIL length differs from the report")
        else:
            window = len(sent) - length
            if window <= 0:
                print(f"{label}  measured none  FAIL only {len(sent)} cycles shifted")
            else:
                wrong = [bit for bit in range(window) if received[length + bit] != sent[bit]]
                unknown = received[length:].count("x") + received[length:].count("z")
                print(f"{label}  measured none  FAIL at {length} cycles {len(wrong)} of {window} bits differ,"
                      f" first at input bit {wrong[0]}, {unknown} unknown")
        failed += 1

    print(f"scan_shift: {arguments.level} {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
