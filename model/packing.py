# Placement of context states in the state macros

COPY_A_SELECT_BIT = {1: 6, 2: 4, 3: 6}
MACRO_WORDS = 1024


def state_byte(index, mps, tag):
    return index | (mps << 6) | (tag << 7)


def unpack_state(byte):
    return byte & 0x3F, (byte >> 6) & 1, (byte >> 7) & 1


def copy_a_word(template, context):
    if template == 1:
        return ((context >> 7) & 0x3F) << 4 | ((context >> 2) & 0xF)
    if template == 2:
        return ((context >> 5) & 0x1F) << 2 | ((context >> 2) & 0x3)
    return ((context >> 7) & 0x7) << 4 | ((context >> 2) & 0xF)


# (macro, word address, byte lane)
def copy_a_location(template, context):
    select = (context >> COPY_A_SELECT_BIT[template]) & 1
    macro = "a1" if select else "a0"
    return macro, copy_a_word(template, context), context & 3


def copy_b_location(template, context):
    lane = context & 7
    macro = "b1" if lane >= 4 else "b0"
    return macro, context >> 3, lane & 3


# Words of a0, a1, b0 and b1 for a set of states. Unused words are 0 here,
# while the RTL's may hold bytes of another tag, which read as index 0, MPS 0.
def macro_images(template, states, tag):
    images = {name: [0] * MACRO_WORDS for name in ("a0", "a1", "b0", "b1")}
    for context in range(len(states.index)):
        byte = state_byte(states.index[context], states.mps[context], tag)
        for macro, word, lane in (copy_a_location(template, context), copy_b_location(template, context)):
            images[macro][word] |= byte << (8 * lane)
    return images
