# Seeded test bitmaps

import math

BAYER_2 = ((0, 2), (3, 1))


def bayer_matrix(size):
    matrix = [list(row) for row in BAYER_2]
    while len(matrix) < size:
        half = len(matrix)
        grown = [[0] * (2 * half) for _ in range(2 * half)]
        for y in range(half):
            for x in range(half):
                value = 4 * matrix[y][x]
                grown[y][x] = value
                grown[y][x + half] = value + 2
                grown[y + half][x] = value + 3
                grown[y + half][x + half] = value + 1
        matrix = grown
    return matrix


BAYER_8 = bayer_matrix(8)


def blank(width, height):
    return [[0] * width for _ in range(height)]


def draw_line(glyph, x0, y0, x1, y1, thickness):
    height = len(glyph)
    width = len(glyph[0])
    steps = max(abs(x1 - x0), abs(y1 - y0), 1)
    for step in range(steps + 1):
        x = round(x0 + (x1 - x0) * step / steps)
        y = round(y0 + (y1 - y0) * step / steps)
        for dy in range(thickness):
            for dx in range(thickness):
                if 0 <= y + dy < height and 0 <= x + dx < width:
                    glyph[y + dy][x + dx] = 1


def draw_bowl(glyph, centre_x, centre_y, radius_x, radius_y, thickness):
    for step in range(48):
        angle = 2 * math.pi * step / 48
        x = round(centre_x + radius_x * math.cos(angle))
        y = round(centre_y + radius_y * math.sin(angle))
        draw_line(glyph, x, y, x, y, thickness)


def make_glyph(rng):
    width = rng.randint(5, 11)
    height = rng.randint(8, 13)
    thickness = rng.choice((1, 1, 2))
    glyph = blank(width, height)
    right = width - thickness
    bottom = height - thickness
    for _ in range(rng.randint(2, 4)):
        shape = rng.randrange(5)
        if shape == 0:
            x = rng.randint(0, right)
            draw_line(glyph, x, rng.randint(0, 2), x, bottom, thickness)
        elif shape == 1:
            y = rng.randint(0, bottom)
            draw_line(glyph, 0, y, right, y, thickness)
        elif shape == 2:
            draw_line(glyph, 0, bottom, right, 0, thickness)
        elif shape == 3:
            draw_line(glyph, 0, 0, right, bottom, thickness)
        else:
            draw_bowl(glyph, width / 2 - 0.5, height * 0.6, width / 2 - 1, height * 0.3, thickness)
    return glyph


# Lines of glyphs with word gaps
def text_page(rng, width, height, glyph_count=48):
    glyphs = [make_glyph(rng) for _ in range(glyph_count)]
    page = blank(width, height)
    pitch = rng.randint(15, 20)
    top = rng.randint(-8, 0)

    while top < height:
        baseline = top + 13
        x = rng.randint(2, 12)
        letters = rng.randint(2, 9)
        while x < width:
            glyph = glyphs[rng.randrange(glyph_count)]
            glyph_top = baseline - len(glyph) + rng.choice((0, 0, 0, 2))
            for gy, glyph_row in enumerate(glyph):
                y = glyph_top + gy
                if not 0 <= y < height:
                    continue
                page_row = page[y]
                for gx, pixel in enumerate(glyph_row):
                    if pixel and x + gx < width:
                        page_row[x + gx] = 1
            x += len(glyph[0]) + rng.randint(1, 2)
            letters -= 1
            if letters == 0:
                x += rng.randint(4, 9)
                letters = rng.randint(2, 9)
        top += pitch

    return page


# Ordered dither of a rippled gradient
def halftone(rng, width, height, texture=0.0, top=0):
    period = rng.uniform(300, 900)
    phase = rng.uniform(0, 2 * math.pi)
    page = blank(width, height)
    for y in range(height):
        row = page[y]
        thresholds = BAYER_8[(y + top) % 8]
        for x in range(width):
            level = 0.1 + 0.8 * x / max(width - 1, 1)
            level += 0.1 * math.sin(2 * math.pi * x / period + phase + 0.05 * (y + top))
            if texture:
                level += rng.uniform(-texture, texture)
            if level * 64 > thresholds[x % 8] + 0.5:
                row[x] = 1
    return page


def noise(rng, width, height, density=0.5):
    return [[1 if rng.random() < density else 0 for _ in range(width)] for _ in range(height)]


def side_by_side(left, right, split):
    return [left_row[:split] + right_row[split:] for left_row, right_row in zip(left, right)]
