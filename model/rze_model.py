#!/usr/bin/env python3
import random
import sys
from dataclasses import dataclass, field

PIX_W = 14
PIX_MAX = (1 << PIX_W) - 1
FRAC_BITS = 16
ONE = 1 << FRAC_BITS
STEP_MIN = 0x08000
STEP_MAX = 0x10000
WIN_ROWS = 6
WIN_COLS = 9
BUFFERS = 7

# INPUT AND OUTPUT COLOURS
RED = 0
GREEN = 1
BLUE = 2

# DIRECTION CLASSES
CLASS_NONE = 0
CLASS_H = 1
CLASS_V = 2

# CORE_ERRORS BITS
SHORT_LINE = 0
LONG_LINE = 1
SHORT_STRIPE = 2
LONG_STRIPE = 3
FRAME_MARKER = 4
RESYNC = 5
ABORTED = 6


def clamp14(value):
    return min(max(value, 0), PIX_MAX)


def cfa_colour(cfa, row, column):
    """Colour of a position for a 2-bit {cy, cx} phase."""
    py = (row + (cfa >> 1)) & 1
    px = (column + (cfa & 1)) & 1
    if py != px:
        return GREEN
    return RED if py == 0 else BLUE


# CONFIGURATION

@dataclass
class Config:
    in_width: int
    in_height: int
    out_width: int
    out_height: int
    step: int
    x_start: int
    y_start: int
    left: bool = True
    right: bool = True
    in_cfa: int = 0
    out_cfa: int = 0
    last: bool = False
    white_level: int = 0

    def flags(self):
        return (int(self.left)
                | int(self.right) << 1
                | (self.in_cfa & 3) << 2
                | (self.out_cfa & 3) << 4
                | int(self.last) << 6)

    def register_bytes(self):
        """Register bytes 0x00 to 0x13 as written on the ring."""
        fields = [
            (self.in_width, 12, 2),
            (self.in_height, 14, 2),
            (self.out_width, 13, 2),
            (self.out_height, 15, 2),
            (self.step, 17, 3),
            (self.x_start, 28, 4),
            (self.y_start, 30, 4),
            (self.flags(), 7, 1),
        ]
        result = []
        for value, bits, count in fields:
            value &= (1 << bits) - 1
            result += [(value >> (8 * i)) & 0xFF for i in range(count)]
        return result

    def level_bytes(self):
        """WHITE_LEVEL bytes 0x16 and 0x17 as written on the ring."""
        return [self.white_level & 0xFF, (self.white_level >> 8) & 0x3F]

    @classmethod
    def from_bytes(cls, data):
        def field_at(address, count, bits):
            value = sum(data[address + i] << (8 * i) for i in range(count))
            return value & ((1 << bits) - 1)

        flags = data[0x13] & 0x7F
        return cls(in_width=field_at(0x00, 2, 12),
                   in_height=field_at(0x02, 2, 14),
                   out_width=field_at(0x04, 2, 13),
                   out_height=field_at(0x06, 2, 15),
                   step=field_at(0x08, 3, 17),
                   x_start=field_at(0x0B, 4, 28),
                   y_start=field_at(0x0F, 4, 30),
                   left=bool(flags & 1),
                   right=bool(flags & 2),
                   in_cfa=(flags >> 2) & 3,
                   out_cfa=(flags >> 4) & 3,
                   last=bool(flags & 0x40))


# COMMIT GEOMETRY CHECK

def geometry_faults(cfg):
    """Rules of the commit that the configuration breaks, empty if accepted."""
    faults = []
    if cfg.in_width % 2 or not 16 <= cfg.in_width <= 2048:
        faults.append("IN_WIDTH range")
    if not 8 <= cfg.in_height <= 16383:
        faults.append("IN_HEIGHT range")
    if cfg.out_width % 2 or not 2 <= cfg.out_width <= 4096:
        faults.append("OUT_WIDTH range")
    if not 1 <= cfg.out_height <= 32767:
        faults.append("OUT_HEIGHT range")
    if not STEP_MIN <= cfg.step <= STEP_MAX:
        faults.append("STEP range")
    if faults:
        return faults

    last_x = (cfg.x_start + (cfg.out_width - 1) * cfg.step) >> FRAC_BITS
    last_y = (cfg.y_start + (cfg.out_height - 1) * cfg.step) >> FRAC_BITS
    if last_x > cfg.in_width - 1:
        faults.append("last column beyond IN_WIDTH")
    if last_y > cfg.in_height - 1:
        faults.append("last line beyond IN_HEIGHT")
    if not cfg.left and (cfg.x_start >> FRAC_BITS) < 3:
        faults.append("left support outside the stripe")
    if not cfg.right:
        last_pair = (cfg.x_start + (cfg.out_width - 2) * cfg.step) >> FRAC_BITS
        if last_pair + 5 > cfg.in_width - 1:
            faults.append("right support outside the stripe")
    return faults


def geometry_ok(cfg):
    return not geometry_faults(cfg)


# BORDER MAP

def map_column(column, width):
    if column < 0:
        return -column
    if column > width - 1:
        return 2 * (width - 1) - column
    return column


def map_row(row, height, last_row):
    """Stored row read for window row `row`. last_row is the last stored row h."""
    row = abs(row)
    if row <= last_row:
        return row
    if last_row == height - 1:
        return 2 * (height - 1) - row
    if last_row == 0:
        return 0
    return last_row - ((row - last_row) % 2)


# STREAM BEATS

@dataclass
class Beat:
    data: int
    eol: bool = False
    eos: bool = False
    eof: bool = False

    def word(self):
        return (int(self.eof) << 31 | int(self.eos) << 30 | int(self.eol) << 29
                | (self.data & 0xFFFFFFF))

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xFFFFFFF, bool(word >> 29 & 1), bool(word >> 30 & 1),
                   bool(word >> 31 & 1))

    @property
    def pixels(self):
        return (self.data & PIX_MAX, (self.data >> PIX_W) & PIX_MAX)


def pack_pixels(pixel0, pixel1):
    return (pixel1 & PIX_MAX) << PIX_W | (pixel0 & PIX_MAX)


def image_beats(image, last):
    """Beats of a well-formed stripe holding `image` (a list of rows)."""
    beats = []
    for row_index, row in enumerate(image):
        for k in range(0, len(row), 2):
            end_of_line = k == len(row) - 2
            end_of_stripe = end_of_line and row_index == len(image) - 1
            beats.append(Beat(pack_pixels(row[k], row[k + 1]), end_of_line,
                              end_of_stripe, end_of_stripe and last))
    return beats


# STRIPE WRITER

@dataclass
class Stripe:
    cfg: Config
    rows: list
    errors: set = field(default_factory=set)

    @property
    def last_row(self):
        return len(self.rows) - 1

    def row_for(self, row):
        return self.rows[map_row(row, self.cfg.in_height, self.last_row)]


def receive_stripe(cfg, beats, start=0):
    """Take the beats of one stripe from beats[start:] through its in_eos.

    Returns the stored stripe and the index of the next beat.
    """
    beats_per_line = cfg.in_width // 2
    rows = []
    errors = set()
    line = []
    line_beats = 0
    index = start
    while True:
        if index >= len(beats):
            raise ValueError("input ends inside a stripe")
        beat = beats[index]
        index += 1

        if beat.eof != (beat.eos and cfg.last):
            errors.add(FRAME_MARKER)

        if line_beats < beats_per_line:
            line.extend(beat.pixels)
        else:
            errors.add(LONG_LINE)
        line_beats += 1

        if beat.eol or beat.eos:
            if line_beats < beats_per_line:
                errors.add(SHORT_LINE)
                line.extend([0] * (cfg.in_width - len(line)))
            if len(rows) < cfg.in_height:
                rows.append(line)
            else:
                errors.add(LONG_STRIPE)
            line = []
            line_beats = 0

        if beat.eos:
            break

    if len(rows) < cfg.in_height:
        errors.add(SHORT_STRIPE)
    return Stripe(cfg, rows, errors), index


# CORE RESET ALONE

def resync_drop(beats, start=0):
    """Index of the next stripe start when a core reset ended with the input stripe open."""
    index = start
    while not beats[index].eos:
        index += 1
    return index + 1


def closing_beat(open_stripe_last):
    """First output beat after a core reset that ended with the output stripe open."""
    return Beat(0, eol=True, eos=True, eof=open_stripe_last)


# WEIGHTS

def direction_class(dh, dv):
    if 3 * dh < dv:
        return CLASS_H
    if 3 * dv < dh:
        return CLASS_V
    return CLASS_NONE


def balance_weight(dh, dv):
    """w0 in eighths: 0 takes green from Vl alone, 8 from Hl alone."""
    return sum(1 for k in range(1, 9) if (2 * k - 1) * (dh + dv + 2) < 16 * (dv + 1))


def edge_weight(dh, dv):
    return min(4, max(dh, dv) >> 12)


# SNAPSHOT

@dataclass
class Snapshot:
    pix: list                 # 6 x 9, rows r0-2..r0+3, columns b-3..b+5
    k1: int
    fx0: int
    fx1: int
    fy: int
    row_phase: int            # input CFA row phase of r0
    col_phase: int            # input CFA column phase of b
    t_blue: int               # colour T of the line is blue
    out0_t: int               # output 0 of the pair has colour T
    eol: bool = False
    eos: bool = False
    eof: bool = False


@dataclass
class LineSetup:
    r0: int
    fy: int
    row_phase: int
    t_blue: int
    out0_t: int


def line_setup(cfg, line):
    y = cfg.y_start + line * cfg.step
    r0 = y >> FRAC_BITS
    out_row_phase = (line + (cfg.out_cfa >> 1)) & 1
    return LineSetup(r0=r0,
                     fy=(y >> 10) & 63,
                     row_phase=(r0 + (cfg.in_cfa >> 1)) & 1,
                     t_blue=out_row_phase,
                     out0_t=int(cfa_colour(cfg.out_cfa, line, 0) != GREEN))


def pair_position(cfg, pair):
    """Returns (b, k1, fx0, fx1) of output pair `pair` of a line."""
    x0 = cfg.x_start + 2 * pair * cfg.step
    x1 = x0 + cfg.step
    b = x0 >> FRAC_BITS
    return b, (x1 >> FRAC_BITS) - b, (x0 >> 10) & 63, (x1 >> 10) & 63


def stripe_snapshots(stripe):
    """Every snapshot of a stripe in issue order (SITES 6), with markers."""
    cfg = stripe.cfg
    width = cfg.in_width
    pairs = cfg.out_width // 2
    for line in range(cfg.out_height):
        setup = line_setup(cfg, line)
        rows = [stripe.row_for(setup.r0 - 2 + i) for i in range(WIN_ROWS)]
        for pair in range(pairs):
            b, k1, fx0, fx1 = pair_position(cfg, pair)
            columns = [map_column(c, width) for c in range(b - 3, b + 6)]
            end_of_line = pair == pairs - 1
            end_of_stripe = end_of_line and line == cfg.out_height - 1
            yield Snapshot(pix=[[row[c] for c in columns] for row in rows],
                           k1=k1, fx0=fx0, fx1=fx1, fy=setup.fy,
                           row_phase=setup.row_phase,
                           col_phase=(b + (cfg.in_cfa & 1)) & 1,
                           t_blue=setup.t_blue, out0_t=setup.out0_t,
                           eol=end_of_line, eos=end_of_stripe,
                           eof=end_of_stripe and cfg.last)



# BUFFER RELEASE

def lowest_row(cfg, last_row, line):
    """Lowest stored row that output line `line` reads through the row map."""
    r0 = line_setup(cfg, line).r0
    return min(map_row(r0 - 2 + i, cfg.in_height, last_row) for i in range(WIN_ROWS))


def rows_held(cfg, last_row, line):
    """Buffers a received stripe still holds once output line `line` is read.

    Line -1 stands for the time before the first line. Every buffer is free
    after the last line.
    """
    if line >= cfg.out_height - 1:
        return 0
    return last_row + 1 - lowest_row(cfg, last_row, line + 1)


# DATAPATH

def pair_stages(snap, adjust=None):
    """Intermediate values of one pair, in the order of the pipeline.

    Coordinates are relative to (r0, b). Grids of the 4 x 5 direction
    estimates are indexed [r+1][c+1] for r in -1..2 and c in -1..3, and the six
    sites [r][c] for r in 0..1 and c in 0..2.

    adjust(r, c, dh, dv), if given, returns the DH and DV that the estimate at
    (r, c) takes instead of its own, so that a test can find the estimates that
    sit at a threshold.
    """
    pix = snap.pix
    colour_t = BLUE if snap.t_blue else RED
    cfa = snap.row_phase << 1 | snap.col_phase

    def R(r, c):
        return pix[r + 2][c + 3]

    def colour(r, c):
        return cfa_colour(cfa, r, c)

    def hl(r, c):
        return R(r, c - 1) + R(r, c + 1)

    def vl(r, c):
        return R(r - 1, c) + R(r + 1, c)

    def hh(r, c):
        return 2 * R(r, c) - R(r, c - 2) - R(r, c + 2)

    def vh(r, c):
        return 2 * R(r, c) - R(r - 2, c) - R(r + 2, c)

    # gradients and classes on the 4 x 5 grid
    dh = [[0] * 5 for _ in range(4)]
    dv = [[0] * 5 for _ in range(4)]
    cls = [[CLASS_NONE] * 5 for _ in range(4)]
    for r in range(-1, 3):
        for c in range(-1, 4):
            gh1 = abs(R(r, c - 1) - R(r, c + 1)) + abs(R(r + 1, c - 1) - R(r + 1, c + 1))
            gv1 = abs(R(r - 1, c) - R(r + 1, c)) + abs(R(r - 1, c + 1) - R(r + 1, c + 1))
            if r in (0, 1):
                gh2 = (abs(R(r, c - 2) + R(r, c - 1) - R(r, c + 1) - R(r, c + 2))
                       + abs(R(r + 1, c - 2) + R(r + 1, c - 1) - R(r + 1, c + 1) - R(r + 1, c + 2)))
                gv2 = (abs(R(r - 2, c) + R(r - 1, c) - R(r + 1, c) - R(r + 2, c))
                       + abs(R(r - 2, c + 1) + R(r - 1, c + 1) - R(r + 1, c + 1) - R(r + 2, c + 1)))
                dh_value = 2 * gh1 + gh2
                dv_value = 2 * gv1 + gv2
            else:
                # outer rows of the vote use the first scale only
                dh_value = 4 * gh1
                dv_value = 4 * gv1
            if adjust is not None:
                dh_value, dv_value = adjust(r, c, dh_value, dv_value)
            dh[r + 1][c + 1] = dh_value
            dv[r + 1][c + 1] = dv_value
            cls[r + 1][c + 1] = direction_class(dh_value, dv_value)

    # weights and green at the six sites
    sites = [(r, c) for r in range(2) for c in range(3)]
    w0 = [[0] * 3 for _ in range(2)]
    w = [[0] * 3 for _ in range(2)]
    q = [[0] * 3 for _ in range(2)]
    g = [[0] * 3 for _ in range(2)]
    filters = [[None] * 3 for _ in range(2)]
    for r, c in sites:
        dh_site = dh[r + 1][c + 1]
        dv_site = dv[r + 1][c + 1]
        w0[r][c] = balance_weight(dh_site, dv_site)
        votes = [cls[r + 1 + i][c + 1 + j] for i in (-1, 0, 1) for j in (-1, 0, 1)]
        if votes.count(CLASS_H) >= 5:
            w[r][c] = 8
        elif votes.count(CLASS_V) >= 5:
            w[r][c] = 0
        else:
            w[r][c] = w0[r][c]
        q[r][c] = edge_weight(dh_site, dv_site)
        filters[r][c] = (hl(r, c), vl(r, c), hh(r, c), vh(r, c))
        if colour(r, c) == GREEN:
            g[r][c] = R(r, c)
        else:
            site_hl, site_vl, site_hh, site_vh = filters[r][c]
            weight = w[r][c]
            blend = (8 * (weight * site_hl + (8 - weight) * site_vl)
                     + q[r][c] * (weight * site_hh + (8 - weight) * site_vh))
            g[r][c] = clamp14((blend + 64) >> 7)

    # low-pass differences at the T sites of the grid
    dl = [[None] * 5 for _ in range(4)]
    for r in range(-1, 3):
        for c in range(-1, 4):
            if colour(r, c) == colour_t:
                dl[r + 1][c + 1] = R(r, c) - ((hl(r, c) + vl(r, c) + 2) >> 2)

    def DL(r, c):
        return dl[r + 1][c + 1]

    # colour differences
    d = [[0] * 3 for _ in range(2)]
    for r, c in sites:
        site_colour = colour(r, c)
        if site_colour == colour_t:
            d[r][c] = R(r, c) - g[r][c]
        elif site_colour == GREEN and colour(r, c + 1) == colour_t:
            d[r][c] = (DL(r, c - 1) + DL(r, c + 1) + 1) >> 1
        elif site_colour == GREEN:
            d[r][c] = (DL(r - 1, c) + DL(r + 1, c) + 1) >> 1
        else:
            d[r][c] = (DL(r - 1, c - 1) + DL(r - 1, c + 1)
                       + DL(r + 1, c - 1) + DL(r + 1, c + 1) + 2) >> 2

    # plane values
    plane_green = [row[:] for row in g]
    plane_t = [[clamp14(g[r][c] + d[r][c]) for c in range(3)] for r in range(2)]

    # bilinear interpolation of both outputs
    top = [0, 0]
    bot = [0, 0]
    out = [0, 0]
    neighbours = [None, None]
    for k in range(2):
        is_t = snap.out0_t if k == 0 else 1 - snap.out0_t
        plane = plane_t if is_t else plane_green
        column = snap.k1 if k == 1 else 0
        fx = snap.fx1 if k == 1 else snap.fx0
        neighbours[k] = (plane[0][column], plane[0][column + 1],
                         plane[1][column], plane[1][column + 1])
        top[k] = plane[0][column] * (64 - fx) + plane[0][column + 1] * fx
        bot[k] = plane[1][column] * (64 - fx) + plane[1][column + 1] * fx
        out[k] = clamp14((top[k] * (64 - snap.fy) + bot[k] * snap.fy + 2048) >> 12)

    return {
        "dh": dh, "dv": dv, "cls": cls,
        "filters": filters, "w0": w0, "w": w, "q": q, "g": g,
        "dl": dl, "d": d,
        "plane_green": plane_green, "plane_t": plane_t,
        "neighbours": neighbours, "top": top, "bot": bot,
        "out": tuple(out),
    }


def pair_from_snapshot(snap):
    """The two output pixels (pixel 0, pixel 1) of one snapshot."""
    return pair_stages(snap)["out"]


# ISSUE COUNT

def pair_fits_four(cfg, pair):
    """True when every neighbour of the pair with non-zero weight lies in b, b+1."""
    _, k1, _, fx1 = pair_position(cfg, pair)
    return k1 == 0 or fx1 == 0


def line_issues(cfg, sites):
    """Issues for one output line. A pair that does not fit four sites is two issues."""
    if sites not in (4, 6):
        raise ValueError("SITES must be 4 or 6")
    pairs = cfg.out_width // 2
    if sites == 6:
        return pairs
    return sum(1 if pair_fits_four(cfg, pair) else 2 for pair in range(pairs))


# WHITE LEVEL

def white_over(value, level):
    """True when the clip changes a rounded output pixel. Level zero turns the clip off."""
    level &= PIX_MAX
    return bool(level) and value > level


def white_clip(value, level):
    """An output pixel after the clip of its stripe."""
    if white_over(value, level):
        return level & PIX_MAX
    return value


def clipped_beats(stripe):
    """For each output beat of a stored stripe, whether the clip changed one of its pixels."""
    level = stripe.cfg.white_level
    return [any(white_over(pixel, level) for pixel in pair_from_snapshot(snap))
            for snap in stripe_snapshots(stripe)]


# STRIPE AND STREAM

def stripe_output(stripe):
    """Output beats of one stored stripe."""
    level = stripe.cfg.white_level
    beats = []
    for snap in stripe_snapshots(stripe):
        pixel0, pixel1 = pair_from_snapshot(snap)
        pixel0 = white_clip(pixel0, level)
        pixel1 = white_clip(pixel1, level)
        beats.append(Beat(pack_pixels(pixel0, pixel1), snap.eol, snap.eos, snap.eof))
    return beats


def run_stream(configs, beats):
    """Expected output beats and per-stripe errors for a sequence of stripes."""
    output = []
    errors = []
    index = 0
    for cfg in configs:
        stripe, index = receive_stripe(cfg, beats, index)
        output += stripe_output(stripe)
        errors.append(stripe.errors)
    if index != len(beats):
        raise ValueError("beats left after the last stripe")
    return output, errors


def run_clipped(configs, beats):
    """STATUS.CLIPPED after a sequence of stripes that follows a CLEAR or a core reset."""
    clipped = False
    index = 0
    for cfg in configs:
        stripe, index = receive_stripe(cfg, beats, index)
        clipped = clipped or any(clipped_beats(stripe))
    return clipped


def image_output(cfg, image):
    """Output beats of a complete stripe given as an image."""
    return stripe_output(Stripe(cfg, [list(row) for row in image]))


# RANDOM SNAPSHOT VECTORS

def random_window(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return [[rng.randrange(PIX_MAX + 1) for _ in range(WIN_COLS)] for _ in range(WIN_ROWS)]
    if kind == 1:
        return [[rng.choice((0, PIX_MAX)) for _ in range(WIN_COLS)] for _ in range(WIN_ROWS)]
    if kind == 2:
        level = rng.randrange(PIX_MAX + 1)
        return [[level] * WIN_COLS for _ in range(WIN_ROWS)]
    if kind == 3:
        base = rng.randrange(2000, 14000)
        slope_row = rng.randrange(-300, 301)
        slope_column = rng.randrange(-300, 301)
        return [[clamp14(base + slope_row * i + slope_column * j + rng.randrange(-64, 65))
                 for j in range(WIN_COLS)] for i in range(WIN_ROWS)]
    if kind == 4:
        # straight edge at a random angle between two levels
        low = rng.randrange(PIX_MAX + 1)
        high = rng.randrange(PIX_MAX + 1)
        a = rng.randrange(-4, 5)
        c = rng.randrange(-4, 5)
        offset = rng.randrange(-20, 21)
        return [[high if a * i + c * j + offset > 0 else low
                 for j in range(WIN_COLS)] for i in range(WIN_ROWS)]
    # saturated colour on a mosaic: each CFA channel at its own level
    levels = [rng.choice((0, PIX_MAX, rng.randrange(PIX_MAX + 1))) for _ in range(4)]
    return [[levels[(i & 1) * 2 + (j & 1)] for j in range(WIN_COLS)] for i in range(WIN_ROWS)]


def random_snapshot(rng):
    if rng.randrange(10) == 0:
        k1 = rng.randrange(2)
        fx0 = rng.randrange(64)
        fx1 = rng.randrange(64)
    else:
        step = rng.choice((STEP_MIN, STEP_MAX, rng.randrange(STEP_MIN, STEP_MAX + 1)))
        x0 = rng.choice((0, ONE - (1 << 10), rng.randrange(ONE), rng.randrange(ONE)))
        x1 = x0 + step
        k1 = x1 >> FRAC_BITS
        fx0 = (x0 >> 10) & 63
        fx1 = (x1 >> 10) & 63
    return Snapshot(pix=random_window(rng), k1=k1, fx0=fx0, fx1=fx1,
                    fy=rng.choice((0, 63) + tuple(rng.randrange(64) for _ in range(4))),
                    row_phase=rng.randrange(2), col_phase=rng.randrange(2),
                    t_blue=rng.randrange(2), out0_t=rng.randrange(2))


def vector_line(snap):
    pixel0, pixel1 = pair_from_snapshot(snap)
    fields = [f"{value:04x}" for row in snap.pix for value in row]
    fields += [f"{snap.k1:x}", f"{snap.fx0:02x}", f"{snap.fx1:02x}", f"{snap.fy:02x}",
               f"{snap.row_phase:x}", f"{snap.col_phase:x}", f"{snap.t_blue:x}",
               f"{snap.out0_t:x}", f"{pixel0:04x}", f"{pixel1:04x}"]
    return " ".join(fields)


def write_vectors(count, path, seed=1):
    """Write `count` random snapshots with their expected pair to `path`.

    One vector per line, 64 fields in lower-case hex separated by single spaces:

    ======  ======  ====================================================
    field   digits  value
    ======  ======  ====================================================
    0-53    4       snap_pix, row r0-2 first, column b-3 first in a row
    54      1       snap_k1
    55      2       snap_fx0
    56      2       snap_fx1
    57      2       snap_fy
    58      1       snap_row_phase
    59      1       snap_col_phase
    60      1       snap_t_blue
    61      1       snap_out0_t
    62      4       expected pair_pix0
    63      4       expected pair_pix1
    ======  ======  ====================================================

    Field 13 is thus window row r0-2, column b+4. The same seed gives the same
    file.
    """
    rng = random.Random(seed)
    with open(path, "w") as handle:
        for _ in range(count):
            handle.write(vector_line(random_snapshot(rng)) + "\n")


def main(argv):
    if len(argv) in (4, 5) and argv[1] == "vectors":
        seed = int(argv[4], 0) if len(argv) == 5 else 1
        write_vectors(int(argv[2], 0), argv[3], seed)
        return 0
    print("usage: rze_model.py vectors N OUT [SEED]", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
