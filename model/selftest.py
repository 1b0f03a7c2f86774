#!/usr/bin/env python3
# Reference model self-test

import argparse
import os
import random
import sys

import bitmaps
import casefile
import cases
import generic
import mq
import packing

CASES_DIRECTORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))

# T.88 Annex H.2 test sequence
H2_CODE = bytes.fromhex(
    "84C73BFCE1A1430402200000410DBB86F4317FFF88FF37471ADB6ADFFFAC")
H2_DATA = bytes.fromhex(
    "00020051000000C00352872AAAAAAAAA82C02000FCD79EF6BF7FED904F46A3BF")


class Failure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise Failure(message)


def bits_of(data):
    return [(byte >> (7 - bit)) & 1 for byte in data for bit in range(8)]


def check_qe_table():
    expect(len(mq.QE_TABLE) == 47, f"{len(mq.QE_TABLE)} entries")
    for index, (qe, nmps, nlps, switch) in enumerate(mq.QE_TABLE):
        expect(0 < qe < 0x8000, f"Qe of {index}")
        expect(0 <= nmps < 47 and 0 <= nlps < 47, f"next indices of {index}")
    expect([index for index in range(47) if mq.SWITCH[index]] == [0, 6, 14], "SWITCH entries")


def check_h2_decode():
    states = mq.ContextStates(1)
    decoder = mq.Decoder(H2_CODE)
    decoded = [decoder.decode(states, 0) for _ in range(256)]
    expect(decoded == bits_of(H2_DATA), "decoded bits differ from T.88 H.2")


def check_h2_encode():
    states = mq.ContextStates(1)
    encoder = mq.Encoder()
    for bit in bits_of(H2_DATA):
        encoder.encode(states, 0, bit)
    code = encoder.flush()
    expect(code == H2_CODE, f"encoded {code.hex()}")


def check_bytein_carry():
    # 3A FF 85 is the code value 3B 00 followed by the bits 0000101
    decoder = mq.Decoder(bytes((0x3A, 0xFF, 0x85)))
    expect(decoder.c == 0x1D7F8000 and decoder.ct == 1, f"INITDEC C {decoder.c:08x}")
    decoder.c <<= 1
    decoder.ct -= 1
    decoder.bytein()
    expect(decoder.c == 0x3B000A00 and decoder.ct == 7, f"C {decoder.c:08x} CT {decoder.ct}")

    # 12 FF 85: CHIGH 0x097F after INITDEC, 0x12FF after one shift, 0x1300 with the carry
    decoder = mq.Decoder(bytes((0x12, 0xFF, 0x85, 0x00)))
    expect(decoder.c >> 16 == 0x097F, f"CHIGH {decoder.c >> 16:04x}")
    decoder.c <<= 1
    decoder.ct -= 1
    expect(decoder.c >> 16 == 0x12FF, f"CHIGH {decoder.c >> 16:04x}")
    decoder.bytein()
    expect(decoder.c >> 16 == 0x1300, f"CHIGH {decoder.c >> 16:04x}")


def check_bytein_marker():
    decoder = mq.Decoder(bytes((0x20, 0xFF, 0x90, 0x11)))
    for _ in range(3):
        decoder.ct = 0
        decoder.bytein()
    expect(decoder.position == 1 and decoder.ct == 8, f"position {decoder.position} after marker")
    for last in (0x8F, 0x90):
        decoder = mq.Decoder(bytes((0xFF, last)))
        expect(decoder.ct == 8 - 7 - (last == 0x8F), f"FF {last:02X}: CT {decoder.ct}")


def check_bytein_end():
    decoder = mq.Decoder(bytes((0x12,)))
    expect(decoder.c == 0x097F8000 and decoder.ct == 1, f"C {decoder.c:08x}")
    decoder.ct = 0
    decoder.bytein()
    expect(decoder.c == 0x097F8000 + 0xFF00 and decoder.position == 0, "past the end")


def check_mq_round_trip():
    carries = 0
    for seed in range(40):
        rng = random.Random(seed)
        contexts = rng.choice((1, 4, 64))
        skew = [rng.choice((0.5, 0.1, 0.02, 0.9)) for _ in range(contexts)]
        symbols = []
        for _ in range(rng.randint(1, 6000)):
            context = rng.randrange(contexts)
            symbols.append((context, 1 if rng.random() < skew[context] else 0))
        states = mq.ContextStates(contexts)
        encoder = mq.Encoder()
        for context, bit in symbols:
            encoder.encode(states, context, bit)
        code = encoder.flush()
        carries += any(code[k] == 0xFF and 0x80 <= code[k + 1] <= 0x8F for k in range(len(code) - 1))
        states = mq.ContextStates(contexts)
        decoder = mq.Decoder(code)
        decoded = [decoder.decode(states, context) for context, _ in symbols]
        expect(decoded == [bit for _, bit in symbols], f"seed {seed}")
    expect(carries > 0, "no stream carried after 0xFF, so the round trips did not cover that rule")


def check_generic_round_trip():
    rng = random.Random(11)
    for template in (1, 2, 3):
        for adaptive in (generic.NOMINAL_ADAPTIVE[template], (-16, -2), (15, -1), (-4, 0), (-16, 0)):
            for width in (1, 2, 7, 33, 100):
                for typical in (0, 1):
                    height = rng.randint(1, 7)
                    rows = bitmaps.noise(rng, width, height, rng.choice((0.1, 0.5)))
                    if height > 2:
                        rows[2] = list(rows[1])
                    settings = generic.Band(template, typical, adaptive, width, height, rows)
                    code, predicted = generic.encode_band(settings)
                    decoded, decoded_predicted = generic.decode_band(settings, code)
                    where = f"template {template} AT {adaptive} width {width} TPGDON {typical}"
                    expect(decoded == rows, where)
                    expect(decoded_predicted == predicted, where + " LTP")
                    if typical and height > 2:
                        expect(predicted[2] == 1, where + " row 2 not predicted")


def check_adaptive_range():
    for adaptive in ((-16, -2), (15, -2), (-16, -1), (15, -1), (-4, 0), (-16, 0)):
        generic.check_settings(1, adaptive, 10, 1)
    for adaptive in ((-17, -1), (16, -1), (-3, 0), (0, 0), (-17, 0), (0, -3), (0, 1)):
        try:
            generic.check_settings(1, adaptive, 10, 1)
        except ValueError:
            continue
        raise Failure(f"adaptive pixel {adaptive} accepted")
    for template, width, height in ((0, 1, 1), (4, 1, 1), (1, 0, 1), (1, 16385, 1), (1, 1, 0), (1, 1, 65536)):
        try:
            generic.check_settings(template, (3, -1), width, height)
        except ValueError:
            continue
        raise Failure(f"template {template} width {width} height {height} accepted")


def check_packing():
    expect(packing.unpack_state(packing.state_byte(46, 1, 1)) == (46, 1, 1), "state byte")
    for template in (1, 2, 3):
        size = 1 << generic.CONTEXT_BITS[template]
        words = 1024 if template == 1 else 128
        select = packing.COPY_A_SELECT_BIT[template]
        places_a = set()
        places_b = set()
        for context in range(size):
            macro, word, lane = packing.copy_a_location(template, context)
            expect(word < words and macro == ("a1" if context >> select & 1 else "a0"), f"copy A of {context}")
            places_a.add((macro, word, lane))
            first = packing.copy_a_location(template, context & ~3)
            expect(first[:2] == (macro, word), "first pixel candidates not in one word")
            macro, word, lane = packing.copy_b_location(template, context)
            expect(word < words, f"copy B of {context}")
            places_b.add((macro, word, lane))
            expect(packing.copy_b_location(template, context & ~7)[1] == word,
                   "second pixel candidates not in one address")
        expect(len(places_a) == size and len(places_b) == size, f"template {template} places collide")


def check_trace_neutral():
    rng = random.Random(5)
    rows = bitmaps.noise(rng, 40, 5, 0.4)
    settings = generic.Band(3, 1, (2, -1), 40, 5, rows)
    code, _ = generic.encode_band(settings)
    log = []
    traced, _ = generic.decode_band(settings, code, log=log)
    expect(traced == rows and len(log) > 200, "decoding with a trace differs")


def check_case_files(flip_pixel):
    for name in cases.CASES:
        path = os.path.join(CASES_DIRECTORY, f"{name}.mem")
        expect(os.path.exists(path), f"{path} missing, run python3 model/cases.py")
        with open(path) as stream:
            first = stream.readline()
        expect(first.startswith("// Generated by model/cases.py"), f"{name}.mem: first line")
        bands = casefile.read_case(path)
        expect(bands, f"{name}.mem has no band")
        if flip_pixel and name == "small":
            bands[0].rows[0][0] ^= 1
        for number, band in enumerate(bands):
            rows, predicted = generic.decode_band(band.settings, band.data)
            expect(rows == band.rows, f"{name}.mem band {number}: rows differ from the model")
            expect(predicted == band.predicted, f"{name}.mem band {number}: row flags differ")


def check_case_files_current():
    for name in cases.CASES:
        path = os.path.join(CASES_DIRECTORY, f"{name}.mem")
        expect(os.path.exists(path), f"{path} missing, run python3 model/cases.py")
        with open(path) as stream:
            stored = stream.read()
        expect(stored == casefile.case_text(cases.CASES[name]()), f"{name}.mem differs from model/cases.py output")


def main():
    parser = argparse.ArgumentParser(description="Check the reference model and the case files.")
    parser.add_argument("--flip-pixel", action="store_true",
                        help="flip one expected pixel of small.mem, so that the case check must fail")
    flip_pixel = parser.parse_args().flip_pixel
    checks = [
        ("Qe table", check_qe_table),
        ("T.88 H.2 decode", check_h2_decode),
        ("T.88 H.2 encode", check_h2_encode),
        ("BYTEIN carry after 0xFF", check_bytein_carry),
        ("BYTEIN marker", check_bytein_marker),
        ("BYTEIN past the end", check_bytein_end),
        ("MQ round trips", check_mq_round_trip),
        ("generic-region round trips", check_generic_round_trip),
        ("adaptive pixel range", check_adaptive_range),
        ("state packing", check_packing),
        ("trace does not change decoding", check_trace_neutral),
        ("case files", lambda: check_case_files(flip_pixel)),
        ("case files match their generator", check_case_files_current),
    ]
    passed = 0
    failed = 0
    for name, check in checks:
        try:
            check()
        except Failure as failure:
            print(f"FAIL {name}: {failure}")
            failed += 1
        except Exception as error:
            print(f"FAIL {name}: {type(error).__name__}: {error}")
            failed += 1
        else:
            print(f"PASS {name}")
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
