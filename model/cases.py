#!/usr/bin/env python3
# Testbench case files in tests/cases/

import argparse
import collections
import os
import random

import bitmaps
import casefile
import generic

CASES_DIRECTORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
NOMINAL = generic.NOMINAL_ADAPTIVE
FULL_WIDTH = generic.MAX_WIDTH


# Expected rows always come from the model's decoder, also for encoder streams.
def checked_band(settings, data, note=""):
    rows, predicted = generic.decode_band(settings, data)
    if settings.rows is not None and rows != settings.rows:
        raise AssertionError(f"model does not decode its own stream ({note})")
    return casefile.CaseBand(settings, data, rows, predicted, note)


def coded_band(template, typical, adaptive, rows, note=""):
    settings = generic.Band(template, typical, adaptive, len(rows[0]), len(rows), rows)
    data, _ = generic.encode_band(settings)
    return checked_band(settings, data, note)


def raw_band(template, typical, adaptive, width, height, data, note=""):
    settings = generic.Band(template, typical, adaptive, width, height)
    return checked_band(settings, data, note)


# No 0xFF, so no marker or stuffed byte by chance
def random_bytes(rng, count):
    return bytes(rng.randrange(0xFF) for _ in range(count))


# Rows until a BYTEIN of one of kinds reaches byte target, plus two. It raises
# rather than let a case claim bytes that the decoder never reads.
def rows_to_reach(template, typical, adaptive, width, data, target, kinds):
    for limit in (64, 4000):
        settings = generic.Band(template, typical, adaptive, width, limit)
        log = []
        generic.decode_band(settings, data, log=log)
        row = 0
        for event in log:
            if event[0] == "row":
                row = event[1]
            elif event[0] == "bytein" and event[1] in kinds and event[2] >= target:
                return row + 2
    raise AssertionError(f"byte {target} of {len(data)} not reached in {limit} rows")


def busiest_rows(page, count):
    totals = [sum(row) for row in page]
    start = max(range(len(page) - count + 1), key=lambda y: sum(totals[y:y + count]))
    return [list(row) for row in page[start:start + count]]


def small_case():
    rng = random.Random(101)
    text = busiest_rows(bitmaps.text_page(rng, 40, 20), 4)
    tone = bitmaps.halftone(rng, 70, 3, texture=0.2)
    grain = bitmaps.noise(rng, 33, 5, 0.3)
    grain[2] = list(grain[1])
    return [
        coded_band(1, 1, NOMINAL[1], text, "text"),
        coded_band(2, 0, (-3, -2), tone, "halftone"),
        coded_band(3, 1, (-4, 0), grain, "noise, row 2 repeats row 1"),
    ]


WIDTHS = (1, 2, 3, 5, 6, 7, 8, 9, 31, 32, 33)


def adaptive_ends(width_number):
    row = -1 - (width_number % 2)
    return [(-16, row), (15, -3 - row), (-4, 0), (-16, 0)]


def narrow_rows(rng, width, height):
    density = rng.choice((0.2, 0.5, 0.8))
    rows = bitmaps.noise(rng, width, height, density)
    if rng.random() < 0.5:
        copy = rng.randrange(1, height)
        rows[copy] = list(rows[copy - 1])
    if rng.random() < 0.3:
        rows[0] = [0] * width
    return rows


def widths_case():
    rng = random.Random(202)
    bands = []
    count = 0
    for template in (1, 2, 3):
        for width_number, width in enumerate(WIDTHS):
            for adaptive in [NOMINAL[template]] + adaptive_ends(width_number):
                height = 4 + count % 3
                typical = count % 2
                rows = narrow_rows(rng, width, height)
                bands.append(coded_band(template, typical, adaptive, rows, "noise"))
                count += 1

    for template in (1, 2, 3):
        text = busiest_rows(bitmaps.text_page(rng, FULL_WIDTH, 20), 2)
        tone = bitmaps.halftone(rng, FULL_WIDTH, 2, texture=0.1)
        rows = bitmaps.side_by_side(text, tone, FULL_WIDTH // 2)
        bands.append(coded_band(template, template % 2, NOMINAL[template], rows, "text and halftone"))
    return bands


def marker_band(template, typical, width, data, target, kinds, note):
    adaptive = NOMINAL[template]
    height = rows_to_reach(template, typical, adaptive, width, data, target, kinds)
    return raw_band(template, typical, adaptive, width, height, data, note)


def markers_case():
    rng = random.Random(303)
    bands = []

    # 0xFF and every following byte up to 0x8F, sixteen to a band
    for group in range(9):
        data = bytearray(random_bytes(rng, 3))
        for value in range(16 * group, 16 * group + 16):
            data += bytes((0xFF, value)) + random_bytes(rng, rng.randint(1, 3))
        template = 1 + group % 3
        note = f"mid-band FF {16 * group:02X} to FF {16 * group + 15:02X}"
        bands.append(marker_band(template, group % 2, 16, bytes(data), len(data) - 1, ("end",), note))

    # The same at band end
    for value in range(0x90):
        data = random_bytes(rng, rng.randint(3, 8)) + bytes((0xFF, value))
        template = 1 + value % 3
        note = f"ends FF {value:02X}"
        bands.append(marker_band(template, value % 2, 8, data, len(data) - 1, ("end",), note))

    # Markers in mid-band, with bytes after them that are never read
    for value in range(0x90, 0x100):
        data = random_bytes(rng, rng.randint(3, 8)) + bytes((0xFF, value)) + bytes(
            rng.randrange(0x100) for _ in range(rng.randint(1, 6)))
        template = 1 + value % 3
        note = f"marker FF {value:02X} mid-band"
        bands.append(marker_band(template, value % 2, 8, data, 0, ("marker",), note))

    # Markers at band end
    for value in range(0x90, 0x100):
        data = random_bytes(rng, rng.randint(3, 8)) + bytes((0xFF, value))
        template = 1 + value % 3
        note = f"marker FF {value:02X} at end"
        bands.append(marker_band(template, value % 2, 8, data, 0, ("marker",), note))

    # A lone 0xFF at the end, and one-byte bands
    data = random_bytes(rng, 6) + b"\xff"
    bands.append(marker_band(1, 0, 8, data, len(data) - 1, ("end",), "ends with a lone FF"))
    bands.append(marker_band(2, 0, 8, b"\xff", 0, ("end",), "one byte FF"))
    bands.append(marker_band(3, 1, 8, b"\x5a", 0, ("end",), "one byte 5A"))
    return bands


def has_carry_after_ff(data):
    return any(data[k] == 0xFF and 0x80 <= data[k + 1] <= 0x8F for k in range(len(data) - 1))


def carry_case():
    rng = random.Random(404)
    bands = []

    # Carry at the first BYTEIN after INITDEC, and a carry right after a plain byte
    for number, template in enumerate((1, 2, 3, 1)):
        data = (bytes((0x12, 0xFF, 0x85)) + random_bytes(rng, rng.randint(8, 20))
                + bytes((0xFF, 0x7F, 0xFF, 0x80)) + random_bytes(rng, rng.randint(8, 20)))
        note = "starts 12 FF 85, contains FF 7F FF 80"
        bands.append(marker_band(template, number % 2, 24, data, len(data) - 1, ("end",), note))

    # Encoder streams whose carries land after 0xFF
    found = 0
    seed = 0
    while found < 4:
        seed += 1
        if seed > 2000:
            raise AssertionError("no encoder stream with a carry after 0xFF in 2000 seeds")
        trial = random.Random(seed)
        template = 1 + found % 3
        rows = bitmaps.noise(trial, 64, 24, trial.choice((0.1, 0.3, 0.5)))
        settings = generic.Band(template, found % 2, NOMINAL[template], 64, 24, rows)
        data, _ = generic.encode_band(settings)
        if has_carry_after_ff(data):
            bands.append(checked_band(settings, data, f"encoder stream, seed {seed}, carry after FF"))
            found += 1
    return bands


# Stream of residue bytes modulo 4
def band_with_length(rng, template, width, height, residue, kind):
    for _ in range(200):
        if kind == "noise":
            rows = bitmaps.noise(rng, width, height, 0.5)
        else:
            rows = busiest_rows(bitmaps.text_page(rng, width, height + 12), height)
        settings = generic.Band(template, 0, NOMINAL[template], width, height, rows)
        data, _ = generic.encode_band(settings)
        if len(data) % 4 == residue:
            return checked_band(settings, data, f"4k+{residue}")
    raise AssertionError(f"no stream of 4k+{residue} bytes found")


def bands_case():
    rng = random.Random(505)
    bands = []

    # Long bands, each well past the input FIFO, back to back
    for residue, template in ((1, 1), (2, 2), (3, 3)):
        bands.append(band_with_length(rng, template, 512, 66, residue, "noise"))

    # Short bands of every length modulo 4
    for residue, template in ((1, 2), (2, 3), (3, 1), (0, 2)):
        bands.append(band_with_length(rng, template, 100, 6, residue, "text"))

    # A stream cut short, so the last rows decode on 1-bits
    rows = bitmaps.side_by_side(bitmaps.text_page(rng, 200, 8), bitmaps.halftone(rng, 200, 8, 0.2), 100)
    settings = generic.Band(1, 1, NOMINAL[1], 200, 8, rows)
    data, _ = generic.encode_band(settings)
    settings.rows = None
    bands.append(checked_band(settings, data[:len(data) * 3 // 5], "stream cut to three fifths"))

    # Bytes left over after the end marker
    rows = bitmaps.halftone(rng, 150, 6, 0.3)
    settings = generic.Band(2, 0, NOMINAL[2], 150, 6, rows)
    data, _ = generic.encode_band(settings)
    extra = bytes(rng.randrange(0x100) for _ in range(301))
    settings.rows = None
    bands.append(checked_band(settings, data + extra, "301 bytes after the end marker"))

    bands.append(band_with_length(rng, 3, 100, 6, 1, "text"))
    return bands


def tags_case():
    rng = random.Random(606)
    width = 1024
    busy = bitmaps.side_by_side(bitmaps.noise(rng, width, 24, 0.5), bitmaps.halftone(rng, width, 24, 0.3), 400)
    busy = bitmaps.side_by_side(busy, bitmaps.text_page(rng, width, 24), 750)
    other = bitmaps.side_by_side(bitmaps.text_page(rng, width, 8), bitmaps.halftone(rng, width, 8, 0.1), 600)
    return [
        coded_band(1, 0, NOMINAL[1], busy, "trains many contexts"),
        coded_band(1, 0, NOMINAL[1], [[1, 0, 0, 1, 1, 0, 1, 0, 1]], "one short row"),
        coded_band(1, 0, NOMINAL[1], other, "same template, other content"),
    ]


def workload_case():
    rng = random.Random(707)
    height = 4

    text = busiest_rows(bitmaps.text_page(rng, FULL_WIDTH, 24), height)
    text[1] = list(text[0])
    bands = [coded_band(1, 1, NOMINAL[1], text, "text, row 1 repeats row 0")]

    for template in (2, 3):
        text = busiest_rows(bitmaps.text_page(rng, FULL_WIDTH, 24), height)
        bands.append(coded_band(template, 1, NOMINAL[template], text, "text"))

    busy = bitmaps.halftone(rng, FULL_WIDTH, height, texture=0.5)
    bands.append(coded_band(1, 1, NOMINAL[1], busy, "busy halftone"))

    text = busiest_rows(bitmaps.text_page(rng, FULL_WIDTH, 24), height)
    tone = bitmaps.halftone(rng, FULL_WIDTH, height, texture=0.1)
    mixed = bitmaps.side_by_side(text, tone, FULL_WIDTH // 2)
    bands.append(coded_band(2, 0, NOMINAL[2], mixed, "text and halftone, TPGDON off"))
    return bands


# A halftone like the workload's busy band, drawn afresh from its seed
def halftone_band(texture, seed):
    rng = random.Random(seed)
    rows = bitmaps.halftone(rng, FULL_WIDTH, 4, texture=texture)
    return coded_band(1, 1, NOMINAL[1], rows, f"busy halftone, texture {texture}, seed {seed}")


# The row-time run over many busy halftone bands, seeds 1 to 48
def halftone_case():
    return [halftone_band(0.5, seed) for seed in range(1, 49)]


# Every adaptive pixel place of each template, on small bands
def adaptive_case():
    rng = random.Random(808)
    places = [(atx, aty) for aty in (-2, -1) for atx in range(-16, 16)] + [(atx, 0) for atx in range(-16, -3)]
    bands = []
    for template in (1, 2, 3):
        for number, adaptive in enumerate(places):
            rows = narrow_rows(rng, 40, 3)
            bands.append(coded_band(template, number % 2, adaptive, rows, "noise"))
    return bands


# Widths above 4,096 pixels that end inside a word, odd and even
def wide_case():
    rng = random.Random(909)
    bands = []
    for template, width in ((1, 16383), (2, 4097), (3, 8194), (1, 6145), (2, 12321), (3, 16383)):
        tone = bitmaps.halftone(rng, width, 2, texture=0.2)
        grain = bitmaps.noise(rng, width, 2, 0.3)
        rows = bitmaps.side_by_side(tone, grain, width - 40)
        bands.append(coded_band(template, template % 2, NOMINAL[template], rows, "halftone, noise at the row end"))
    return bands


# Even pixels set and odd ones random, so that in template 1 every second
# decision of a pair updates b1 in its upper words
def striped_rows(rng, width, height):
    rows = bitmaps.noise(rng, width, height, 0.5)
    for row in rows:
        row[0::2] = [1] * len(row[0::2])
    return rows


# Noise in every second row, over rows of one value, so that both copy A
# updates of most pairs go to one macro (a0 under blank rows, a1 under set ones)
def spaced_rows(rng, width, height, between):
    rows = bitmaps.noise(rng, width, height, 0.5)
    for y in range(1, height, 2):
        rows[y] = [between] * width
    return rows


# Noise under every two set rows. In template 1 a noise pixel there has the
# copy B word 1023, and its x-3 picks b1 for half of them.
def under_set_rows(rng, width, height, start=()):
    rows = bitmaps.noise(rng, width, height, 0.5)
    for y in range(height):
        if y % 3 == 2:
            rows[y][:len(start)] = start
        else:
            rows[y] = [1] * width
    return rows


# From x = 5 on, the first uses of b1's lanes 4, 5 and 6 in word 1023 are
# second pixels (x = 5, 9 and 11), so they read copy B before any update
LANE_FIRST_START = [0, 0, 1, 0, 0, 0, 1, 0, 1, 1, 0]


# Noise rows of template 3 with the adaptive pixel at (-5,0), the one setting
# in which a read of b0 holds four buffered words, those that differ only in
# the two pixels of the pair decided on that edge. In row 1 of this seed's
# band the pairs over a clear pixel in a run of set ones bring two new words
# each while the reads hold the four, so b0 takes two new entries with exactly
# two free. The pipeline model confirms it.
def crowded_band(seed):
    import buffer_stats

    rng = random.Random(seed)
    rows = [bitmaps.noise(rng, 100, 1, rng.choice((0.1, 0.3, 0.5, 0.7, 0.9)))[0] for _ in range(8)]
    band = coded_band(3, 0, (-5, 0), rows, "b0 takes two new entries with two free")
    crowded = collections.Counter()
    buffer_stats.pipeline_simulate(band, buffer_stats.band_rows(band), 8, crowded)
    if crowded["b0"] == 0:
        raise AssertionError(f"seed {seed} no longer gives b0 two new entries with two free")
    return band


# A short band whose updates keep b1's port A busy, so that b1 ends its sweep
# last, between two bands that use b1's upper words under one tag value. Then
# bands that fill the write buffers of a0 and a1.
#
# Then three bands around a sweep that meets the read port on its last word.
# Set rows read word 1023 of b0 and b1 in every pair, and the sweep gets there
# about 2,050 cycles after the start, in row 2 or 3 of the 1600-pixel band. It
# must wait for a free edge there rather than move on, or b1's stale lanes of
# the band before keep their tag, which the band after reads as its own.
def banks_case():
    rng = random.Random(1010)
    trained = striped_rows(rng, 1024, 8)
    short = [bitmaps.noise(rng, 1800, 1, 0.5)[0]] + striped_rows(rng, 1800, 1)
    again = striped_rows(rng, 1024, 8)
    return [
        coded_band(1, 0, NOMINAL[1], trained, "trains b1's upper words"),
        coded_band(1, 0, NOMINAL[1], short, "b1 busy through the sweep"),
        coded_band(1, 0, NOMINAL[1], again, "same tag value as the first"),
        coded_band(1, 0, NOMINAL[1], spaced_rows(rng, 1024, 24, 0), "noise over blank rows"),
        coded_band(1, 0, NOMINAL[1], spaced_rows(rng, 1024, 24, 1), "noise over set rows"),
        coded_band(1, 0, NOMINAL[1], under_set_rows(rng, 256, 6), "trains word 1023 of b1"),
        coded_band(1, 0, NOMINAL[1], [[1] * 1600 for _ in range(4)], "set rows, read on the sweep's last word"),
        coded_band(1, 0, NOMINAL[1], under_set_rows(rng, 256, 6, LANE_FIRST_START), "same tag value as two bands before"),
        crowded_band(6830),
    ]


# More bytes after the end marker than the FIFO holds, so the band ends before
# its TLAST has arrived
def tails_case():
    rng = random.Random(1212)
    tone = bitmaps.halftone(rng, 150, 6, 0.3)
    settings = generic.Band(2, 0, NOMINAL[2], 150, 6, tone)
    data, _ = generic.encode_band(settings)
    extra = bytes(rng.randrange(0x100) for _ in range(2001))
    settings.rows = None
    return [
        checked_band(settings, data + extra, "2001 bytes after the end marker"),
        band_with_length(rng, 1, 100, 6, 3, "text"),
    ]


# Halftone under two blank rows. Clearing the first 32 pixels of row 2 takes
# out the three cycles in which the loop stalled for room, so every row after
# the first must take as long as the blank row 1.
STEADY_BANDS = (
    (38, 0.1, ((2, 0, 32),)),
)


def steady_case():
    bands = []
    for seed, texture, cleared in STEADY_BANDS:
        rng = random.Random(seed)
        rows = bitmaps.blank(2048, 2) + bitmaps.halftone(rng, 2048, 6, texture=texture)
        for y, x, length in cleared:
            rows[y][x:x + length] = [0] * length
        note = f"halftone under two blank rows, no stall, seed {seed}"
        bands.append(coded_band(1, 0, NOMINAL[1], rows, note))
    return bands


CASES = {
    "small": small_case,
    "widths": widths_case,
    "markers": markers_case,
    "carry": carry_case,
    "bands": bands_case,
    "tags": tags_case,
    "workload": workload_case,
    "halftone": halftone_case,
    "adaptive": adaptive_case,
    "wide": wide_case,
    "banks": banks_case,
    "tails": tails_case,
    "steady": steady_case,
}


def main():
    parser = argparse.ArgumentParser(description="Regenerate the case files in tests/cases/.")
    parser.add_argument("names", nargs="*", metavar="NAME",
                        help=f"case to write, of {', '.join(CASES)} (default every case)")
    names = parser.parse_args().names
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}")
    os.makedirs(CASES_DIRECTORY, exist_ok=True)
    total = 0
    for name in names or CASES:
        bands = CASES[name]()
        path = os.path.join(CASES_DIRECTORY, f"{name}.mem")
        size = casefile.write_case(path, bands)
        total += size
        print(f"{name}.mem: {size} bytes, {len(bands)} bands")
    print(f"total {total} bytes")


if __name__ == "__main__":
    main()
