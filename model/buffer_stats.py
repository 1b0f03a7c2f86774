#!/usr/bin/env python3
# Write-buffer statistics of the state banks

import argparse
import os
import sys

import casefile
import generic
import packing

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
DEFAULT_CASE = os.path.join(ROOT, "tests", "cases", "workload.mem")
REPORT = os.path.join(ROOT, "build", "model", "buffer.txt")
DEPTHS = (2, 4, 8)
ROW_OVERHEAD = 12
READ_AHEAD = 2
MACROS = ("a0", "a1", "b0", "b1")


class Row:
    def __init__(self, predicted):
        self.predicted = predicted
        self.typical_update = None
        self.pairs = []


class Pair:
    def __init__(self):
        self.contexts = []
        self.updates = []


# Pairs with their contexts and updates
def band_rows(band):
    decisions = []
    generic.decode_band(band.settings, band.data, decisions=decisions)
    rows = [Row(flag) for flag in band.predicted]
    for y, x, context, _, shifts in decisions:
        row = rows[y]
        if x < 0:
            if shifts:
                row.typical_update = context
            continue
        if x % 2 == 0:
            row.pairs.append(Pair())
        pair = row.pairs[-1]
        pair.contexts.append(context)
        if shifts:
            pair.updates.append(context)
    return rows


# One byte write in each copy
def writes_of(template, context):
    return [packing.copy_a_location(template, context), packing.copy_b_location(template, context)]


# Word read by each read port
def reads_of(template, pair):
    reads = {}
    macro, word, _ = packing.copy_a_location(template, pair.contexts[0])
    reads[macro] = word
    if len(pair.contexts) > 1:
        _, word, _ = packing.copy_b_location(template, pair.contexts[1])
        reads["b0"] = word
        reads["b1"] = word
    return reads


class WriteBuffers:
    def __init__(self, depth):
        self.depth = depth
        self.entries = {macro: [] for macro in MACROS}
        self.pending = []
        self.max_occupancy = 0

    def drain(self, reads):
        # Oldest entry first, never the word the read port reads on this edge
        for macro in MACROS:
            entries = self.entries[macro]
            for position, (word, _) in enumerate(entries):
                if reads.get(macro) != word:
                    del entries[position]
                    break

    def insert(self, writes):
        self.pending.extend(writes)
        left = []
        for macro, word, lane in self.pending:
            entries = self.entries[macro]
            for entry in entries:
                if entry[0] == word:
                    entry[1] |= 1 << lane
                    break
            else:
                if len(entries) < self.depth:
                    entries.append([word, 1 << lane])
                else:
                    left.append((macro, word, lane))
        self.pending = left
        occupancy = max(len(entries) for entries in self.entries.values())
        self.max_occupancy = max(self.max_occupancy, occupancy)

    # One loop cycle and the stalls after it
    def cycle(self, reads, writes):
        self.drain(reads)
        self.insert(writes)
        stalls = 0
        while self.pending:
            # State reads are off during a stall
            self.drain({})
            self.insert([])
            stalls += 1
        return stalls


# Max occupancy, stall cycles and cycles of each decoded row
def simulate(template, rows, depth):
    buffers = WriteBuffers(depth)
    stalls_total = 0
    row_cycles = []

    for row in rows:
        stalls = 0
        pairs = row.pairs

        # Row overhead, the typical-prediction decision in its first cycle and
        # the reads of pairs 0 and 1 in its last two
        for cycle in range(ROW_OVERHEAD):
            reads = {}
            ahead = cycle - (ROW_OVERHEAD - READ_AHEAD)
            if 0 <= ahead < len(pairs):
                reads = reads_of(template, pairs[ahead])
            writes = []
            if cycle == 0 and row.typical_update is not None:
                writes = writes_of(template, row.typical_update)
            stalls += buffers.cycle(reads, writes)

        for number, pair in enumerate(pairs):
            reads = {}
            if number + READ_AHEAD < len(pairs):
                reads = reads_of(template, pairs[number + READ_AHEAD])
            writes = []
            for context in pair.updates:
                writes.extend(writes_of(template, context))
            stalls += buffers.cycle(reads, writes)

        stalls_total += stalls
        if not row.predicted:
            row_cycles.append(len(pairs) + stalls + ROW_OVERHEAD)

    return buffers.max_occupancy, stalls_total, row_cycles


def update_counts(template, rows):
    counts = [0, 0, 0]
    same_macro = 0
    for row in rows:
        for pair in row.pairs:
            counts[len(pair.updates)] += 1
            if len(pair.updates) == 2:
                first, second = (packing.copy_a_location(template, context) for context in pair.updates)
                same_macro += first[0] == second[0] and first[1] != second[1]
    return counts, same_macro


def report(paths):
    lines = []
    for path in paths:
        bands = casefile.read_case(path)
        lines.append(f"{os.path.basename(path)}, {len(bands)} bands")
        lines.append("")
        lines.append(f"{'band':>4} {'tpl':>3} {'width':>5} {'rows':>4} {'pairs':>7} {'0 upd':>7} {'1 upd':>7} "
                     f"{'2 upd':>7} {'2 in one A':>10} {'depth':>5} {'max occ':>7} {'stalls':>6} "
                     f"{'worst row':>9} {'first row':>9} {'mean row':>9}")
        for number, band in enumerate(bands):
            template = band.settings.template
            rows = band_rows(band)
            counts, same_macro = update_counts(template, rows)
            pairs = sum(counts)
            for depth in DEPTHS:
                occupancy, stalls, row_cycles = simulate(template, rows, depth)
                if row_cycles:
                    worst = f"{max(row_cycles):9d}"
                    first = f"{row_cycles[0]:9d}" if not band.predicted[0] else f"{'-':>9}"
                    mean = f"{sum(row_cycles) / len(row_cycles):9.1f}"
                else:
                    worst = first = mean = f"{'-':>9}"
                lines.append(f"{number:4d} {template:3d} {band.settings.width:5d} {band.settings.height:4d} "
                             f"{pairs:7d} {counts[0]:7d} {counts[1]:7d} {counts[2]:7d} {same_macro:10d} "
                             f"{depth:5d} {occupancy:7d} {stalls:6d} {worst} {first} {mean}")
        lines.append("")
    lines.append("Row cycles are pairs + stalls + 12 for each decoded row. Predicted rows are left out of them,")
    lines.append("and the model gives them 12 cycles, far fewer than the copy takes, so it understates their drain.")
    lines.append("'2 in one A' counts double-update pairs whose two copy A writes hit different words of one macro.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Update counts and write-buffer cycle model per band.")
    parser.add_argument("paths", nargs="*", metavar="CASE", help="case file (default tests/cases/workload.mem)")
    paths = parser.parse_args().paths or [DEFAULT_CASE]
    for path in paths:
        if not os.path.exists(path):
            sys.exit(f"{path} missing, run python3 model/cases.py")
    text = report(paths)
    sys.stdout.write(text)
    os.makedirs(os.path.dirname(REPORT), exist_ok=True)
    with open(REPORT, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
