#!/usr/bin/env python3
# Decision trace of one band for RTL debug

import argparse
import os
import sys

import casefile
import generic

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))


def trace_lines(band, count):
    log = []
    generic.decode_band(band.settings, band.data, log=log)
    lines = [
        "# decision: row x context index mps A C CT pixel shifts (state, A, C and CT before the decision)",
        "# bytein: kind position byte C CT (after the BYTEIN, kind eight, seven, marker or end)",
        "# x is -1 for the typical-prediction decision of a row",
    ]
    decisions = 0
    row = 0
    x = 0
    for event in log:
        if event[0] == "pixel":
            _, row, x = event
        elif event[0] == "bytein":
            _, kind, position, byte, c, ct = event
            lines.append(f"bytein {kind:6s} {position:6d} {byte:02x} {c:08x} {ct:2d}")
        elif event[0] == "decision":
            if decisions == count:
                break
            _, context, index, mps, a, c, ct, pixel, shifts = event
            lines.append(f"decision {row:5d} {x:5d} {context:04x} {index:2d} {mps} {a:04x} {c:08x} {ct:2d} "
                         f"{pixel} {shifts:2d}")
            decisions += 1
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write build/model/trace_CASE_bandBAND.txt.")
    parser.add_argument("case", help="case name, such as small")
    parser.add_argument("band", type=int, help="band number in the case file")
    parser.add_argument("--count", type=int, default=1000, help="decisions to trace (default 1000)")
    options = parser.parse_args()
    case = options.case
    band_number = options.band
    count = options.count
    path = os.path.join(ROOT, "tests", "cases", f"{case}.mem")
    if not os.path.exists(path):
        sys.exit(f"{path} missing, run python3 model/cases.py")
    bands = casefile.read_case(path)
    if not 0 <= band_number < len(bands):
        sys.exit(f"{case}.mem has bands 0 to {len(bands) - 1}")
    lines = trace_lines(bands[band_number], count)
    output = os.path.join(ROOT, "build", "model", f"trace_{case}_band{band_number}.txt")
    os.makedirs(os.path.dirname(output), exist_ok=True)
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{output}: {len(lines) - 3} events")
    return 0


if __name__ == "__main__":
    sys.exit(main())
