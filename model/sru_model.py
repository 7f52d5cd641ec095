"""Bit-exact reference model of the Bohol-SRU scale-and-round unit."""

RESIDUE_BITS = 28
RESIDUE_MASK = (1 << RESIDUE_BITS) - 1
Q_COUNT = 7
P_COUNT = 8
BLOCK = 64
BEATS = 4


def barrett(modulus):
    return (1 << 60) // modulus - (1 << 32)


# Results

def fraction_sum(xq, frac):
    return sum(x * f for x, f in zip(xq, frac, strict=True))


def round_fraction(fraction):
    return (fraction + (1 << 31)) >> 32


def scaled_sum(xq, xp, w, c, rounded, j):
    return sum(xq[i] * w[i][j] for i in range(Q_COUNT)) + xp[j] * c[j] + rounded


def quotient_estimate(s, barrett_value):
    m = (1 << 32) + barrett_value
    return ((s >> 26) * m) >> 34


def reduce(s, modulus, barrett_value):
    assert 0 <= modulus <= RESIDUE_MASK and 0 <= barrett_value < 1 << 32
    r = (s - quotient_estimate(s, barrett_value) * modulus) % (1 << 30)
    if r >= 2 * modulus:
        r -= 2 * modulus
    if r >= modulus:
        r -= modulus
    return r & RESIDUE_MASK


def coefficient_result(xq, xp, w, frac, c, moduli, barretts):
    assert len(xq) == Q_COUNT and len(xp) == P_COUNT
    assert all(0 <= x <= RESIDUE_MASK for x in xq + xp)
    rounded = round_fraction(fraction_sum(xq, frac))
    return [reduce(scaled_sum(xq, xp, w, c, rounded, j), moduli[j], barretts[j])
            for j in range(P_COUNT)]


# Table rows

def pack_row(words, top=0):
    assert len(words) == P_COUNT and all(0 <= x <= RESIDUE_MASK for x in words)
    assert 0 <= top < 1 << 32
    row = top << 224
    for j, word in enumerate(words):
        row |= word << (28 * j)
    return row


def unpack_row(row):
    return [(row >> (28 * j)) & RESIDUE_MASK for j in range(P_COUNT)], row >> 224


def set_rows(w, frac, c, spare=0):
    """Rows 8*set to 8*set+7. The P row's bits 255:224 are unused and take spare."""
    return [pack_row(w[i], frac[i]) for i in range(Q_COUNT)] + [pack_row(c, spare)]


def constants(rows):
    assert len(rows) == Q_COUNT + 1
    fields = [unpack_row(row) for row in rows]
    w = [words for words, _ in fields[:Q_COUNT]]
    frac = [top for _, top in fields[:Q_COUNT]]
    return w, frac, fields[Q_COUNT][0]


# Input beats

def pack_input(xq, xp, spare=0):
    """Beat 3 carries spare in the unused field (bits 83:56)."""
    xq_field = list(xq) + [spare]
    assert all(0 <= x <= RESIDUE_MASK for x in xq_field + list(xp))
    return [xq_field[2 * k] | xp[2 * k] << 28 | xq_field[2 * k + 1] << 56 | xp[2 * k + 1] << 84
            for k in range(BEATS)]


def unpack_input(beats):
    assert len(beats) == BEATS
    xq, xp = [], []
    for beat in beats:
        fields = [(beat >> (28 * n)) & RESIDUE_MASK for n in range(4)]
        xq += [fields[0], fields[2]]
        xp += [fields[1], fields[3]]
    return xq[:Q_COUNT], xp


# Output beats

def pack_output(y):
    assert len(y) == P_COUNT and all(0 <= x <= RESIDUE_MASK for x in y)
    return [y[2 * k] | y[2 * k + 1] << 28 for k in range(BEATS)]


def unpack_output(beats):
    assert len(beats) == BEATS
    return [(beat >> (28 * half)) & RESIDUE_MASK for beat in beats for half in range(2)]


# Block level

def block_outputs(coefficients, rows, moduli, barretts):
    """Coefficients are (xq, xp) pairs, a whole number of blocks. Returns the output beats."""
    assert len(coefficients) % BLOCK == 0
    w, frac, c = constants(rows)
    beats = []
    for xq, xp in coefficients:
        beats += pack_output(coefficient_result(xq, xp, w, frac, c, moduli, barretts))
    return beats


def stream_outputs(in_beats, rows, moduli, barretts):
    assert len(in_beats) % (BLOCK * BEATS) == 0
    coefficients = [unpack_input(in_beats[n:n + BEATS]) for n in range(0, len(in_beats), BEATS)]
    return block_outputs(coefficients, rows, moduli, barretts)
