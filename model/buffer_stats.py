#!/usr/bin/env python3
# Write-buffer statistics of the state banks

import argparse
import collections
import os
import sys

import casefile
import cases
import generic
import packing

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
DEFAULT_CASE = os.path.join(ROOT, "tests", "cases", "workload.mem")
REPORT = os.path.join(ROOT, "build", "model", "buffer.txt")
DEPTHS = (2, 4, 8)
ROW_OVERHEAD = 12
READ_AHEAD = 2
MACROS = ("a0", "a1", "b0", "b1")

# Pipeline model: cycles from a row's last decision to the next row's first
# read, and the cycles of a typically predicted row
TURN_AROUND = 9
COPY_CYCLES = 515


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


# Pipeline model of the state bank
#
# It follows the bank's own rules rather than the ideal ones above. A read in
# S0 holds every entry that its word can match whatever the late pixels of
# pair n-2 turn out to be, and the word of the pair in S1 is held in both
# macros of its copy. The room register counts every decision of the pair
# decided now and of the next one as an update, without joins, and the second
# pixel's copy B update in both b0 and b1.

class Stage:
    def __init__(self, contexts, updates):
        self.contexts = contexts
        self.updates = updates


def late_masks(template, adaptive):
    first = 0
    second = 0
    for dy, dx, bit in generic.context_taps(template, adaptive):
        if dy == 0 and dx in (-3, -4):
            first |= 1 << bit
        if dy == 0 and dx in (-4, -5):
            second |= 1 << bit
    return packing.copy_a_word(template, first), second >> 3


def stage_words(template, stage):
    return packing.copy_a_word(template, stage.contexts[0]), stage.contexts[-1] >> 3


def reserved(template, stage):
    counts = dict.fromkeys(MACROS, 0)
    for context in stage.contexts:
        counts[packing.copy_a_location(template, context)[0]] += 1
    counts["b1" if stage.contexts[0] & 4 else "b0"] += 1
    if len(stage.contexts) > 1:
        counts["b0"] += 1
        counts["b1"] += 1
    return counts


def stage_queue(band, row):
    queue = []
    if band.settings.typical:
        context = generic.TYPICAL_CONTEXT[band.settings.template]
        queue.append(Stage([context], [context] if row.typical_update is not None else []))
    if not row.predicted:
        queue.extend(Stage(pair.contexts, pair.updates) for pair in row.pairs)
    return queue


# Cycles of each decoded row, stall cycles and the stall cycles in which each
# macro had no room. Cycles in which a macro takes two new entries with exactly
# two free are counted into crowded, when it is given.
def pipeline_simulate(band, rows, depth, crowded=None):
    template = band.settings.template
    late_a, late_b = late_masks(template, band.settings.adaptive)
    entries = {macro: [] for macro in MACROS}
    room = dict.fromkeys(MACROS, True)
    s0 = s1 = s2 = None
    inserts = []
    cycle = 0
    last_row_end = 0
    stalls = 0
    short_of_room = collections.Counter()
    row_cycles = []

    for row in rows:
        queue = stage_queue(band, row)
        taken = 0
        # The typical-prediction decision is read in the last cycle of the turn-around
        wait = TURN_AROUND - (1 if band.settings.typical else 0)
        while True:
            if wait > 0:
                wait -= 1
            elif s0 is None and taken < len(queue):
                s0 = queue[taken]
                taken += 1

            advance = s2 is None or all(room.values())
            if not advance:
                stalls += 1
                short_of_room.update(macro for macro in MACROS if not room[macro])
            decided = s2 if advance else None
            following = s1 if advance else s2

            # Entries that a read on this edge or the S1 word holds
            held = {macro: set() for macro in MACROS}
            if s0 is not None:
                word_a, word_b = stage_words(template, s0)
                read_a = packing.copy_a_location(template, s0.contexts[0])[0]
                for macro in (read_a, "b0", "b1"):
                    word, late = (word_a, late_a) if macro == read_a else (word_b, late_b)
                    held[macro].update(number for number, entry in enumerate(entries[macro])
                                       if (entry ^ word) & ~late == 0)
            if s1 is not None:
                word_a, word_b = stage_words(template, s1)
                for macro in MACROS:
                    word = word_a if macro in ("a0", "a1") else word_b
                    held[macro].update(number for number, entry in enumerate(entries[macro]) if entry == word)

            # Joins, new entries, the drain and the room for the next cycle
            writes = {macro: [] for macro in MACROS}
            for context in inserts:
                for macro, word, _ in writes_of(template, context):
                    writes[macro].append(word)
            for macro in MACROS:
                buffer = entries[macro]
                joined = {buffer.index(word) for word in writes[macro] if word in buffer}
                new = []
                for word in writes[macro]:
                    if word not in buffer and word not in new:
                        new.append(word)
                if len(buffer) + len(new) > depth:
                    raise AssertionError(f"{macro} overflows although its room was set")
                if crowded is not None and len(new) == 2 and len(buffer) == depth - 2:
                    crowded[macro] += 1
                eligible = [number for number in range(len(buffer)) if number not in joined | held[macro]]
                need = sum(reserved(template, stage)[macro] for stage in (decided, following) if stage is not None)
                room[macro] = depth - len(buffer) - len(new) + len(eligible[:1]) >= need
                if eligible:
                    del buffer[eligible[0]]
                buffer.extend(new)

            inserts = list(decided.updates) if decided is not None else []
            if advance:
                s2, s1, s0 = s1, s0, None
            cycle += 1
            if decided is not None and taken == len(queue) and s0 is s1 is s2 is None:
                break

        if row.predicted:
            cycle += COPY_CYCLES
        else:
            row_cycles.append(cycle - last_row_end)
        last_row_end = cycle

    return stalls, short_of_room, row_cycles


def pipeline_report(bands, depths):
    lines = [f"{'band':>4} {'tpl':>3} {'depth':>5} {'stalls':>6} {'a0':>5} {'a1':>5} {'b0':>5} {'b1':>5} "
             f"{'worst row':>9} {'mean row':>9}  rows"]
    for number, band in enumerate(bands):
        rows = band_rows(band)
        for depth in depths:
            stalls, short_of_room, row_cycles = pipeline_simulate(band, rows, depth)
            worst = max(row_cycles) if row_cycles else 0
            mean = sum(row_cycles) / len(row_cycles) if row_cycles else 0
            counts = " ".join(f"{short_of_room[macro]:5d}" for macro in MACROS)
            lines.append(f"{number:4d} {band.settings.template:3d} {depth:5d} {stalls:6d} {counts} "
                         f"{worst:9d} {mean:9.1f}  {' '.join(str(cycles) for cycles in row_cycles)}")
    lines.append("")
    lines.append("Pipeline model: rows are timed from one row's last decision to the next one's. The a0 to b1")
    lines.append("columns count the stall cycles in which that macro's room register was clear.")
    return "\n".join(lines) + "\n"


def report(groups):
    lines = []
    for title, bands in groups:
        lines.append(f"{title}, {len(bands)} bands")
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
    parser.add_argument("--pipeline", action="store_true",
                        help="model the state bank's holds and room register, and report stalls by macro")
    parser.add_argument("--depths", default="8", metavar="LIST",
                        help="entries a macro for --pipeline, comma-separated (default 8)")
    parser.add_argument("--halftone", type=float, metavar="TEXTURE",
                        help="use one 16,384-pixel halftone band of this added noise instead of case files")
    parser.add_argument("--seed", type=int, default=1, help="seed of --halftone (default 1)")
    parser.add_argument("--write-case", metavar="PATH", help="also write the --halftone band as a case file")
    arguments = parser.parse_args()

    if arguments.halftone is not None:
        band = cases.halftone_band(arguments.halftone, arguments.seed)
        if arguments.write_case:
            casefile.write_case(arguments.write_case, [band])
        groups = [(band.note, [band])]
    else:
        paths = arguments.paths or [DEFAULT_CASE]
        for path in paths:
            if not os.path.exists(path):
                sys.exit(f"{path} missing, run python3 model/cases.py")
        groups = [(os.path.basename(path), casefile.read_case(path)) for path in paths]

    if arguments.pipeline:
        depths = [int(depth) for depth in arguments.depths.split(",")]
        for title, bands in groups:
            sys.stdout.write(f"{title}, {len(bands)} bands\n\n" + pipeline_report(bands, depths) + "\n")
        return 0

    text = report(groups)
    sys.stdout.write(text)
    if arguments.halftone is None:
        os.makedirs(os.path.dirname(REPORT), exist_ok=True)
        with open(REPORT, "w") as stream:
            stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
