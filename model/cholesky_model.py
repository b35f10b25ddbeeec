#!/usr/bin/env python3
# ------------------------------------------------------------------
# cholesky_model.py : bit-exact reference model of the precoder
# ------------------------------------------------------------------
"""Usage: python3 model/cholesky_model.py tests/cases/NAME [--check] [--slot I]
[--anchor A] [--tone T] [--symbol S] [--beat B]  (see --help)
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_rsqrt_table  # noqa: E402

LAYERS = 8
ANTENNAS = 64
ANCHOR_SPACING = 24
OFFDIAG_ENTRIES = 28
ANCHOR_WORDS = 9
CHAN_BEATS_PER_ANCHOR = 2 * ANTENNAS
SYM_BEATS_PER_TONE = 4
WEIGHT_ONE = 1 << 14
MAX_EXPONENT = 8

SEED = {index: y0 for index, y0, _ in gen_rsqrt_table.table()}
SEED_SQUARED = {index: q for index, _, q in gen_rsqrt_table.table()}


# ------------------------------------------------------------------
# Rounding and saturation
# ------------------------------------------------------------------

def rne(value, shift):
    if shift < 0:
        raise ValueError("negative shift")
    return gen_rsqrt_table.rne(value, shift)


def sat16(value):
    return max(-32768, min(32767, value))


def satu16(value):
    return max(0, min(65535, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def offdiag_index(row, column):
    return row * (row - 1) // 2 + column


# ------------------------------------------------------------------
# Gram matrix
# ------------------------------------------------------------------

def gram(channel, regularization):
    """channel[ant][layer] = (re, im); returns G[i][j] for j <= i, None above."""
    matrix = [[None] * LAYERS for _ in range(LAYERS)]
    for i in range(LAYERS):
        for j in range(i + 1):
            real = 0
            imag = 0
            for row in channel:
                i_re, i_im = row[i]
                j_re, j_im = row[j]
                real += i_re * j_re + i_im * j_im
                imag += i_re * j_im - i_im * j_re
            if i == j:
                real += regularization
            matrix[i][j] = (real, imag)
    return matrix


# ------------------------------------------------------------------
# Normalization
# ------------------------------------------------------------------

def exponent(largest_diagonal):
    e = 0
    while e < MAX_EXPONENT and largest_diagonal >= 1 << (15 + 2 * e):
        e += 1
    return e


def normalize(matrix):
    largest = max(matrix[i][i][0] for i in range(LAYERS))
    e = exponent(largest)
    normalized = [[None] * LAYERS for _ in range(LAYERS)]
    for i in range(LAYERS):
        for j in range(i + 1):
            real, imag = matrix[i][j]
            normalized[i][j] = (sat16(rne(real, 2 * e)), sat16(rne(imag, 2 * e)))
    return normalized, e


# ------------------------------------------------------------------
# Reciprocal square root
# ------------------------------------------------------------------

def rsqrt_detail(d):
    if not 1 <= d <= 32767:
        raise ValueError("rsqrt operand %d out of range" % d)
    h = 0
    m = d
    while m < 1 << 13:
        m <<= 2
        h += 1
    index = m >> 8
    y0 = SEED[index]
    q = SEED_SQUARED[index]
    t = rne(m * q, 15)
    c = 3 * (1 << 14) - t
    y1 = rne(y0 * c, 15)
    result = satu16(rne(y1 << h, 2))
    return {"h": h, "m": m, "index": index, "y0": y0, "q": q,
            "t": t, "c": c, "y1": y1, "r": result}


def rsqrt(d):
    return rsqrt_detail(d)["r"]


# ------------------------------------------------------------------
# Factorization
# ------------------------------------------------------------------

def factor_detail(normalized):
    work = [[normalized[i][j] for j in range(i + 1)] for i in range(LAYERS)]
    column_factor = [[None] * LAYERS for _ in range(LAYERS)]
    recip = [0] * LAYERS
    pivots = []

    for j in range(LAYERS):
        # pivot clamp
        pivot = work[j][j][0]
        clamped = max(pivot, 1)
        pivots.append((pivot, clamped))
        r = rsqrt(clamped)
        recip[j] = r

        # column scaling
        for i in range(j + 1, LAYERS):
            m_re, m_im = work[i][j]
            column_factor[i][j] = (sat16(rne(m_re * r, 12)), sat16(rne(m_im * r, 12)))

        # rank-1 update
        for i in range(j + 1, LAYERS):
            a_re, a_im = column_factor[i][j]
            for k in range(j + 1, i + 1):
                b_re, b_im = column_factor[k][j]
                p_re = a_re * b_re + a_im * b_im
                p_im = a_im * b_re - a_re * b_im
                m_re, m_im = work[i][k]
                work[i][k] = (sat16(m_re - rne(p_re, 15)), sat16(m_im - rne(p_im, 15)))

    offdiag = [None] * OFFDIAG_ENTRIES
    for i in range(1, LAYERS):
        for j in range(i):
            offdiag[offdiag_index(i, j)] = column_factor[i][j]
    return offdiag, recip, pivots


def factor(normalized):
    offdiag, recip, _ = factor_detail(normalized)
    return offdiag, recip


# ------------------------------------------------------------------
# Factor bank words
# ------------------------------------------------------------------

def pack_complex16(value):
    real, imag = value
    return (real & 0xFFFF) | ((imag & 0xFFFF) << 16)


def anchor_words(offdiag, recip, e):
    words = [e & 0xF]
    for w in range(1, 8):
        word = 0
        for q in range(4):
            word |= pack_complex16(offdiag[4 * (w - 1) + q]) << (32 * q)
        words.append(word)
    word = 0
    for j in range(LAYERS):
        word |= (recip[j] & 0xFFFF) << (16 * j)
    words.append(word)
    return words


def unpack_anchor_words(words):
    e = words[0] & 0xF
    offdiag = []
    for w in range(1, 8):
        for q in range(4):
            field = words[w] >> (32 * q)
            offdiag.append((to_signed(field, 16), to_signed(field >> 16, 16)))
    recip = [(words[8] >> (16 * j)) & 0xFFFF for j in range(LAYERS)]
    return offdiag, recip, e


class Anchor:
    """Everything computed for one anchor tone."""

    def __init__(self, channel, regularization):
        self.gram = gram(channel, regularization)
        self.normalized, self.e = normalize(self.gram)
        self.offdiag, self.recip, self.pivots = factor_detail(self.normalized)
        self.words = anchor_words(self.offdiag, self.recip, self.e)

    def stored(self):
        return self.offdiag, self.recip, self.e


# ------------------------------------------------------------------
# Interpolation
# ------------------------------------------------------------------

def weights(k):
    w1 = (2048 * k + 1) // 3
    return WEIGHT_ONE - w1, w1


def enclosing_anchors(tone, anchors):
    a = tone // ANCHOR_SPACING
    k = tone % ANCHOR_SPACING
    if a >= anchors - 1:
        return anchors - 1, None, k
    return a, a + 1, k


def interpolate(anchor_a, anchor_b, k):
    """anchor_a, anchor_b = (offdiag, recip, e); anchor_b None for a lone anchor."""
    offdiag_a, recip_a, e_a = anchor_a
    if anchor_b is None:
        return list(offdiag_a), list(recip_a), e_a

    offdiag_b, recip_b, e_b = anchor_b
    w0, w1 = weights(k)
    top = max(e_a, e_b)
    d_a = top - e_a
    d_b = top - e_b

    shift = 14 + d_a + d_b
    blended = []
    for (a_re, a_im), (b_re, b_im) in zip(offdiag_a, offdiag_b):
        real = sat16(rne(((w0 * a_re) << d_b) + ((w1 * b_re) << d_a), shift))
        imag = sat16(rne(((w0 * a_im) << d_b) + ((w1 * b_im) << d_a), shift))
        blended.append((real, imag))

    recip = [satu16(rne(((w0 * r_a) << d_a) + ((w1 * r_b) << d_b), 14))
             for r_a, r_b in zip(recip_a, recip_b)]
    return blended, recip, top


# ------------------------------------------------------------------
# Substitution
# ------------------------------------------------------------------

def scale_by_recip(acc_re, acc_im, r):
    t_re = sat16(rne(acc_re, 15))
    t_im = sat16(rne(acc_im, 15))
    return (sat16(rne(t_re * r, 12)), sat16(rne(t_im * r, 12)))


def forward(offdiag, recip, symbols):
    y = []
    for i in range(LAYERS):
        acc_re = symbols[i][0] << 15
        acc_im = symbols[i][1] << 15
        for j in range(i):
            l_re, l_im = offdiag[offdiag_index(i, j)]
            y_re, y_im = y[j]
            acc_re -= l_re * y_re - l_im * y_im
            acc_im -= l_re * y_im + l_im * y_re
        y.append(scale_by_recip(acc_re, acc_im, recip[i]))
    return y


def back(offdiag, recip, y):
    x = [None] * LAYERS
    for i in range(LAYERS - 1, -1, -1):
        acc_re = y[i][0] << 15
        acc_im = y[i][1] << 15
        for k in range(i + 1, LAYERS):
            l_re, l_im = offdiag[offdiag_index(k, i)]
            x_re, x_im = x[k]
            acc_re -= l_re * x_re + l_im * x_im
            acc_im -= l_re * x_im - l_im * x_re
        x[i] = scale_by_recip(acc_re, acc_im, recip[i])
    return x


# ------------------------------------------------------------------
# Output scaling
# ------------------------------------------------------------------

def scale_part(value, e, output_shift):
    if output_shift >= 2 * e:
        return sat16(value << (output_shift - 2 * e))
    return rne(value, 2 * e - output_shift)


def output_scale(x_tilde, e, output_shift):
    return [(scale_part(re, e, output_shift), scale_part(im, e, output_shift))
            for re, im in x_tilde]


# ------------------------------------------------------------------
# Stream beats
# ------------------------------------------------------------------

def pack_sample12(value):
    real, imag = value
    if not (-2048 <= real <= 2047 and -2048 <= imag <= 2047):
        raise ValueError("channel sample %r out of range" % (value,))
    return (real & 0xFFF) | ((imag & 0xFFF) << 12)


def unpack_sample12(field):
    return (to_signed(field, 12), to_signed(field >> 12, 12))


def chan_beat_data(antenna_row, half):
    data = 0
    for n in range(4):
        data |= pack_sample12(antenna_row[4 * half + n]) << (24 * n)
    return data


def pack_symbol_pair(low, high):
    for real, imag in (low, high):
        if not (-32768 <= real <= 32767 and -32768 <= imag <= 32767):
            raise ValueError("symbol out of range")
    return pack_complex16(low) | (pack_complex16(high) << 32)


def unpack_symbol_pair(data):
    low = (to_signed(data, 16), to_signed(data >> 16, 16))
    high = (to_signed(data >> 32, 16), to_signed(data >> 48, 16))
    return low, high


def symbol_beats(values):
    return [pack_symbol_pair(values[2 * q], values[2 * q + 1])
            for q in range(SYM_BEATS_PER_TONE)]


# ------------------------------------------------------------------
# Slot
# ------------------------------------------------------------------

class SlotConfig:
    """Register values a slot starts with."""

    def __init__(self, anchors, regularization, tones, symbols, output_shift, slot):
        if not 2 <= anchors <= 36:
            raise ValueError("ANCHORS %d out of range" % anchors)
        if not 0 <= regularization < 1 << 24:
            raise ValueError("REGULARIZATION out of range")
        if not 1 <= tones <= 864:
            raise ValueError("TONES %d out of range" % tones)
        if not 1 <= symbols <= 15:
            raise ValueError("SYMBOLS %d out of range" % symbols)
        if not 0 <= output_shift <= 31:
            raise ValueError("OUTPUT_SHIFT %d out of range" % output_shift)
        if not 0 <= slot <= 3:
            raise ValueError("slot number %d out of range" % slot)
        self.anchors = anchors
        self.regularization = regularization
        self.tones = tones
        self.symbols = symbols
        self.output_shift = output_shift
        self.slot = slot

    def registers(self):
        return [self.anchors, self.regularization, self.tones,
                self.symbols, self.output_shift, self.slot]

    def with_shift(self, output_shift):
        return SlotConfig(self.anchors, self.regularization, self.tones,
                          self.symbols, output_shift, self.slot)


def slot_anchors(config, channel):
    if len(channel) != config.anchors:
        raise ValueError("channel holds %d anchors, ANCHORS is %d"
                         % (len(channel), config.anchors))
    return [Anchor(matrix, config.regularization) for matrix in channel]


def tone_factors(config, anchors):
    """Blended factors of every tone, shared by all symbols of the slot."""
    blended = []
    for tone in range(config.tones):
        a, b, k = enclosing_anchors(tone, config.anchors)
        other = None if b is None else anchors[b].stored()
        blended.append(interpolate(anchors[a].stored(), other, k))
    return blended


def solve_slot(config, anchors, symbols):
    """Returns per tone-symbol (E, y~, x~) in stream order."""
    if len(symbols) != config.symbols or any(len(row) != config.tones for row in symbols):
        raise ValueError("symbol array does not match SYMBOLS x TONES")
    blended = tone_factors(config, anchors)
    solved = []
    for row in symbols:
        for tone, values in enumerate(row):
            offdiag, recip, e = blended[tone]
            y = forward(offdiag, recip, values)
            x_tilde = back(offdiag, recip, y)
            solved.append((e, y, x_tilde))
    return solved


class SlotResult:
    """Stream beats and figures of one slot."""

    def __init__(self, config, anchors, chan_beats, sym_in_beats, sym_out_beats, outputs):
        self.config = config
        self.anchors = anchors
        self.chan_beats = chan_beats
        self.sym_in_beats = sym_in_beats
        self.sym_out_beats = sym_out_beats
        self.outputs = outputs

    def saturated_outputs(self):
        return sum(1 for values in self.outputs for re, im in values
                   if re in (-32768, 32767) or im in (-32768, 32767))

    def exponents(self):
        return [anchor.e for anchor in self.anchors]


def run_slot(config, channel, symbols, anchors=None, solved=None):
    """channel[anchor][ant][layer] and symbols[symbol][tone][layer] hold (re, im)."""
    if anchors is None:
        anchors = slot_anchors(config, channel)
    if solved is None:
        solved = solve_slot(config, anchors, symbols)

    chan_beats = []
    for matrix in channel:
        for row in matrix:
            for half in range(2):
                chan_beats.append((not chan_beats, config.slot, chan_beat_data(row, half)))

    sym_in_beats = []
    for row in symbols:
        for values in row:
            for data in symbol_beats(values):
                sym_in_beats.append((not sym_in_beats, config.slot, data))

    sym_out_beats = []
    outputs = []
    for e, _, x_tilde in solved:
        values = output_scale(x_tilde, e, config.output_shift)
        outputs.append(values)
        for data in symbol_beats(values):
            sym_out_beats.append((not sym_out_beats, data))

    return SlotResult(config, anchors, chan_beats, sym_in_beats, sym_out_beats, outputs)


# ------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_case(directory):
    """Rebuilds (config, channel, symbols) of every slot from a case directory."""
    registers = read_hex(os.path.join(directory, "slots.hex"))
    chan = read_hex(os.path.join(directory, "chan.hex"))
    sym_in = read_hex(os.path.join(directory, "sym_in.hex"))
    if len(registers) % 6:
        raise ValueError("slots.hex does not hold six lines per slot")

    slots = []
    chan_pos = 0
    sym_pos = 0
    for start in range(0, len(registers), 6):
        config = SlotConfig(*registers[start:start + 6])

        channel = []
        for _ in range(config.anchors):
            matrix = []
            for _ in range(ANTENNAS):
                row = []
                for half in range(2):
                    beat = chan[chan_pos]
                    chan_pos += 1
                    row += [unpack_sample12(beat >> (24 * n)) for n in range(4)]
                matrix.append(row)
            channel.append(matrix)

        symbols = []
        for _ in range(config.symbols):
            row = []
            for _ in range(config.tones):
                values = []
                for _ in range(SYM_BEATS_PER_TONE):
                    values += list(unpack_symbol_pair(sym_in[sym_pos]))
                    sym_pos += 1
                row.append(values)
            symbols.append(row)
        slots.append((config, channel, symbols))
    return slots


# ------------------------------------------------------------------
# Debug dump
# ------------------------------------------------------------------

def format_complex(value):
    return "(%d,%d)" % value


def dump_anchor(index, anchor, out):
    out.write("anchor %d  e=%d\n" % (index, anchor.e))
    out.write("  G (lower, row by row)\n")
    for i in range(LAYERS):
        out.write("    %d: %s\n" % (i, " ".join(format_complex(anchor.gram[i][j]) for j in range(i + 1))))
    out.write("  A (lower, row by row)\n")
    for i in range(LAYERS):
        out.write("    %d: %s\n" % (i, " ".join(format_complex(anchor.normalized[i][j]) for j in range(i + 1))))
    out.write("  pivots (raw, clamped): %s\n" % " ".join("(%d,%d)" % p for p in anchor.pivots))
    out.write("  recip: %s\n" % " ".join(str(r) for r in anchor.recip))
    out.write("  offdiag: %s\n" % " ".join(format_complex(v) for v in anchor.offdiag))
    for w, word in enumerate(anchor.words):
        out.write("  word %d: %032x\n" % (w, word))


def dump_tone_symbol(config, anchors, symbol, tone, values, out):
    a, b, k = enclosing_anchors(tone, config.anchors)
    other = None if b is None else anchors[b].stored()
    offdiag, recip, e = interpolate(anchors[a].stored(), other, k)
    y = forward(offdiag, recip, values)
    x_tilde = back(offdiag, recip, y)
    x = output_scale(x_tilde, e, config.output_shift)
    w0, w1 = weights(k) if b is not None else (WEIGHT_ONE, 0)
    out.write("symbol %d tone %d  a=%d b=%s k=%d w0=%d w1=%d E=%d\n"
              % (symbol, tone, a, "-" if b is None else b, k, w0, w1, e))
    out.write("  s: %s\n" % " ".join(format_complex(v) for v in values))
    out.write("  L~: %s\n" % " ".join(format_complex(v) for v in offdiag))
    out.write("  r~: %s\n" % " ".join(str(r) for r in recip))
    out.write("  y~: %s\n" % " ".join(format_complex(v) for v in y))
    out.write("  x~: %s\n" % " ".join(format_complex(v) for v in x_tilde))
    out.write("  x: %s\n" % " ".join(format_complex(v) for v in x))
    for q in range(SYM_BEATS_PER_TONE):
        out.write("  beat %d: %016x\n" % (q, pack_symbol_pair(x[2 * q], x[2 * q + 1])))


def locate_output_beat(slots, beat):
    """Maps a global sym_out beat index to (slot index, symbol, tone, beat in tone)."""
    for index, (config, _, _) in enumerate(slots):
        count = config.symbols * config.tones * SYM_BEATS_PER_TONE
        if beat < count:
            tone_symbol, within = divmod(beat, SYM_BEATS_PER_TONE)
            symbol, tone = divmod(tone_symbol, config.tones)
            return index, symbol, tone, within
        beat -= count
    raise ValueError("beat index beyond the case")


def check_case(directory, slots, out):
    expected = read_hex(os.path.join(directory, "sym_out.hex"))
    position = 0
    for index, (config, channel, symbols) in enumerate(slots):
        result = run_slot(config, channel, symbols)
        for first, data in result.sym_out_beats:
            word = (int(first) << 67) | data
            if position >= len(expected) or expected[position] != word:
                out.write("mismatch at sym_out beat %d (slot %d)\n" % (position, index))
                return False
            position += 1
    if position != len(expected):
        out.write("sym_out.hex holds %d beats, model gives %d\n" % (len(expected), position))
        return False
    out.write("sym_out.hex matches the model (%d beats)\n" % position)
    return True


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of cholesky_precoder.")
    parser.add_argument("case", help="case directory, e.g. tests/cases/slots")
    parser.add_argument("--check", action="store_true", help="recompute sym_out.hex and compare")
    parser.add_argument("--slot", type=int, default=0, help="slot index in the case")
    parser.add_argument("--anchor", type=int, action="append", default=[], help="dump this anchor")
    parser.add_argument("--all-anchors", action="store_true", help="dump every anchor of the slot")
    parser.add_argument("--tone", type=int, action="append", default=[], help="dump this tone")
    parser.add_argument("--symbol", type=int, default=0, help="symbol of the dumped tones")
    parser.add_argument("--beat", type=int, help="dump the tone-symbol of this sym_out beat")
    args = parser.parse_args(argv)
    out = sys.stdout

    slots = read_case(args.case)
    if args.check:
        return 0 if check_case(args.case, slots, out) else 1

    slot_index = args.slot
    symbol = args.symbol
    tones = list(args.tone)
    if args.beat is not None:
        slot_index, symbol, tone, within = locate_output_beat(slots, args.beat)
        out.write("sym_out beat %d is slot %d symbol %d tone %d beat %d\n"
                  % (args.beat, slot_index, symbol, tone, within))
        tones.append(tone)

    config, channel, symbols = slots[slot_index]
    anchors = slot_anchors(config, channel)
    out.write("slot %d: ANCHORS=%d REGULARIZATION=%d TONES=%d SYMBOLS=%d OUTPUT_SHIFT=%d slot=%d\n"
              % tuple([slot_index] + config.registers()))
    out.write("exponents: %s\n" % " ".join(str(anchor.e) for anchor in anchors))

    shown = range(config.anchors) if args.all_anchors else args.anchor
    for tone in tones:
        a, b, _ = enclosing_anchors(tone, config.anchors)
        shown = list(shown) + [n for n in (a, b) if n is not None and n not in shown]
    for index in shown:
        dump_anchor(index, anchors[index], out)
    for tone in tones:
        dump_tone_symbol(config, anchors, symbol, tone, symbols[symbol][tone], out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
