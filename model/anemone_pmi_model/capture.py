# ----------------------------------------------------------------------
# capture.py -- capture roles, slot map and captured coefficients
# ----------------------------------------------------------------------

from .projection import beam_index, beam_lm, rotate_j

ROLE_OFFSETS = [(0, 0), (4, 0), (0, 4), (8, 0)]


def role_beams(beam):
    l, m = beam_lm(beam)
    return [beam_index(l + dl, m + dm) for dl, dm in ROLE_OFFSETS]


def half_array(beam):
    l, m = beam_lm(beam)
    return l >> 1, m


def slot_map(beam_a, beam_b):
    # Slot of roles A0..A3, B0..B3, and the beam held in each used slot
    roles = role_beams(beam_a) + role_beams(beam_b)
    slots = []
    beams = []
    for beam in roles:
        if beam in beams:
            slots.append(beams.index(beam))
        else:
            slots.append(len(beams))
            beams.append(beam)
    return slots, beams


def full_coefficient(result, beam, rx, pol):
    (h0_re, h0_im), (h1_re, h1_im) = result["half"][(beam, rx, pol)]
    return (h0_re + h1_re) >> 5, (h0_im + h1_im) >> 5


def half_coefficients(result, beam, rx, pol):
    lh, m = half_array(beam)
    source = beam_index(2 * lh, m)
    (h0_re, h0_im), (h1_re, h1_im) = result["half"][(source, rx, pol)]
    h1_re, h1_im = rotate_j(h1_re, h1_im, -lh)
    return (h0_re >> 5, h0_im >> 5), (int(h1_re) >> 5, int(h1_im) >> 5)


def capture_subband(result, beam_a, beam_b):
    # Coefficients by (beta, role, pol) and (beta, half port u), each a list over rx
    full = {}
    half = {}
    for beta, beam in enumerate((beam_a, beam_b)):
        for role, role_beam in enumerate(role_beams(beam)):
            for pol in range(2):
                full[(beta, role, pol)] = [full_coefficient(result, role_beam, rx, pol) for rx in range(4)]
        for pol in range(2):
            pairs = [half_coefficients(result, beam, rx, pol) for rx in range(4)]
            for section in range(2):
                half[(beta, 2 * pol + section)] = [pair[section] for pair in pairs]
    return full, half


def pack_word(values):
    word = 0
    for rx, (re, im) in enumerate(values):
        word |= (re & 0xFFFF) << (32 * rx)
        word |= (im & 0xFFFF) << (32 * rx + 16)
    return word


def capture_words(result, beam_a, beam_b, subband):
    # Capture RAM contents of one subband: {pol: {address: 128-bit word}}
    full, half = capture_subband(result, beam_a, beam_b)
    slots, beams = slot_map(beam_a, beam_b)
    words = {0: {}, 1: {}}
    for index, slot in enumerate(slots):
        beta, role = divmod(index, 4)
        for pol in range(2):
            words[pol][12 * subband + slot] = pack_word(full[(beta, role, pol)])
    for beta in range(2):
        for pol in range(2):
            for section in range(2):
                address = 12 * subband + 8 + 2 * beta + section
                words[pol][address] = pack_word(half[(beta, 2 * pol + section)])
    return words
