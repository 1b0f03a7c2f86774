# Generic-region decoding of T.88 6.2.5 with MMR = 0, templates 1 to 3

import mq

# Fixed pixels (dx, dy, bit) and the adaptive pixel's bit
TEMPLATE_PIXELS = {
    1: (
        (-1, 0, 0), (-2, 0, 1), (-3, 0, 2),
        (2, -1, 4), (1, -1, 5), (0, -1, 6), (-1, -1, 7), (-2, -1, 8),
        (2, -2, 9), (1, -2, 10), (0, -2, 11), (-1, -2, 12),
    ),
    2: (
        (-1, 0, 0), (-2, 0, 1),
        (1, -1, 3), (0, -1, 4), (-1, -1, 5), (-2, -1, 6),
        (1, -2, 7), (0, -2, 8), (-1, -2, 9),
    ),
    3: (
        (-1, 0, 0), (-2, 0, 1), (-3, 0, 2), (-4, 0, 3),
        (1, -1, 5), (0, -1, 6), (-1, -1, 7), (-2, -1, 8), (-3, -1, 9),
    ),
}
ADAPTIVE_BIT = {1: 3, 2: 2, 3: 4}
CONTEXT_BITS = {1: 13, 2: 10, 3: 10}
TYPICAL_CONTEXT = {1: 0x0795, 2: 0x00E5, 3: 0x0195}
NOMINAL_ADAPTIVE = {1: (3, -1), 2: (2, -1), 3: (2, -1)}

MAX_WIDTH = 16384
MAX_HEIGHT = 65535

# Zero margin on both sides of a row, wider than any template reach
MARGIN = 16


class Band:
    def __init__(self, template, typical, adaptive, width, height, rows=None):
        self.template = template
        self.typical = typical
        self.adaptive = adaptive
        self.width = width
        self.height = height
        self.rows = rows


# Settings that the block refuses at start
def check_settings(template, adaptive, width, height):
    if template not in (1, 2, 3):
        raise ValueError(f"template {template} is not 1, 2 or 3")
    if not 1 <= width <= MAX_WIDTH:
        raise ValueError(f"width {width} out of range")
    if not 1 <= height <= MAX_HEIGHT:
        raise ValueError(f"height {height} out of range")
    atx, aty = adaptive
    if aty in (-2, -1):
        if not -16 <= atx <= 15:
            raise ValueError(f"adaptive pixel ({atx},{aty}) out of range")
    elif aty == 0:
        if not -16 <= atx <= -4:
            raise ValueError(f"adaptive pixel ({atx},{aty}) out of range")
    else:
        raise ValueError(f"adaptive pixel ({atx},{aty}) out of range")


def padded(row):
    return [0] * MARGIN + list(row) + [0] * MARGIN


def context_taps(template, adaptive):
    taps = [(dy, dx, bit) for dx, dy, bit in TEMPLATE_PIXELS[template]]
    atx, aty = adaptive
    taps.append((aty, atx, ADAPTIVE_BIT[template]))
    return taps


def row_contexts_source(taps, current, above, above_two):
    lines = {0: current, -1: above, -2: above_two}
    return [(lines[dy], MARGIN + dx, bit) for dy, dx, bit in taps]


def context_at(sources, x):
    context = 0
    for line, offset, bit in sources:
        context |= line[x + offset] << bit
    return context


def decode_band(settings, data, log=None, decisions=None):
    # Rows and their LTP flags. Each decision goes to decisions as
    # (y, x, context, pixel, shifts), with x = -1 for the typical-prediction one.
    template = settings.template
    width = settings.width
    check_settings(template, settings.adaptive, width, settings.height)
    taps = context_taps(template, settings.adaptive)
    states = mq.ContextStates(1 << CONTEXT_BITS[template])
    decoder = mq.Decoder(data, log)
    zero = [0] * (width + 2 * MARGIN)
    above = zero
    above_two = zero
    rows = []
    predicted = []
    ltp = 0

    for y in range(settings.height):
        if log is not None:
            log.append(("row", y))

        if settings.typical:
            context = TYPICAL_CONTEXT[template]
            if log is not None:
                log.append(("pixel", y, -1))
            sltp = decoder.decode(states, context)
            if decisions is not None:
                decisions.append((y, -1, context, sltp, decoder.shifts))
            ltp ^= sltp
        predicted.append(ltp)

        if ltp:
            current = list(above)
        else:
            current = list(zero)
            sources = row_contexts_source(taps, current, above, above_two)
            for x in range(width):
                context = context_at(sources, x)
                if log is not None:
                    log.append(("pixel", y, x))
                pixel = decoder.decode(states, context)
                if decisions is not None:
                    decisions.append((y, x, context, pixel, decoder.shifts))
                current[MARGIN + x] = pixel

        rows.append(current[MARGIN:MARGIN + width])
        above_two = above
        above = current

    return rows, predicted


def encode_band(settings):
    template = settings.template
    width = settings.width
    check_settings(template, settings.adaptive, width, settings.height)
    taps = context_taps(template, settings.adaptive)
    states = mq.ContextStates(1 << CONTEXT_BITS[template])
    encoder = mq.Encoder()
    zero = [0] * (width + 2 * MARGIN)
    above = zero
    above_two = zero
    predicted = []
    ltp = 0

    for y in range(settings.height):
        current = padded(settings.rows[y])

        if settings.typical:
            same = 1 if current == above else 0
            encoder.encode(states, TYPICAL_CONTEXT[template], same ^ ltp)
            ltp = same
        predicted.append(ltp)

        if not ltp:
            sources = row_contexts_source(taps, current, above, above_two)
            for x in range(width):
                context = context_at(sources, x)
                encoder.encode(states, context, current[MARGIN + x])

        above_two = above
        above = current

    return encoder.flush(), predicted
