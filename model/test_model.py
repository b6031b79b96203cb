#!/usr/bin/env python3
import os
import random
import sys
import tempfile
import traceback

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rze_model as model
from rze_model import Beat, Config, ONE, PIX_MAX


def random_image(width, height, seed):
    rng = random.Random(seed)
    return [[rng.randrange(PIX_MAX + 1) for _ in range(width)] for _ in range(height)]


def widest(cfg):
    while True:
        cfg.out_width += 2
        if not model.geometry_ok(cfg):
            cfg.out_width -= 2
            return cfg


# ISSUES PER LINE

def test_four_sites_zoom_one_integer_start():
    for x_start in (0, ONE, 7 * ONE):
        cfg = widest(Config(2048, 20, 2, 1, 0x10000, x_start, 0))
        assert cfg.out_width >= 2040
        assert model.line_issues(cfg, 4) == cfg.out_width // 2
        assert model.line_issues(cfg, 6) == cfg.out_width // 2


def test_four_sites_zoom_one_fractional_start():
    cfg = widest(Config(2048, 20, 2, 1, 0x10000, 0x4000, 0))
    assert model.line_issues(cfg, 4) == cfg.out_width


def test_four_sites_zoom_137():
    cfg = widest(Config(2048, 20, 2, 1, 47836, 0x3A71, 0))
    issues = model.line_issues(cfg, 4)
    pixels_per_issue = cfg.out_width / issues
    assert pixels_per_issue < 2
    assert 1.1 < pixels_per_issue < 1.25
    assert model.line_issues(cfg, 6) == cfg.out_width // 2


def test_four_sites_zoom_two():
    cfg = widest(Config(2048, 20, 2, 1, 0x8000, 0x2345, 0))
    assert model.line_issues(cfg, 4) == cfg.out_width // 2


# GEOMETRY CHECK

def test_geometry_accepts():
    accepted = [
        Config(2048, 20, 2048, 16, 0x10000, 0, 2 * ONE),
        Config(16, 8, 2, 1, 0x08000, 0, 0),
        Config(2048, 16383, 4094, 32765, 0x08000, 0, 0),
        Config(64, 8, 40, 8, 0x10000, 3 * ONE, 0, left=False, right=False),
    ]
    for cfg in accepted:
        assert model.geometry_ok(cfg), (cfg, model.geometry_faults(cfg))


def test_geometry_refuses_ranges():
    good = dict(in_width=64, in_height=8, out_width=8, out_height=2, step=0x10000,
                x_start=0, y_start=0)
    for name, value in [("in_width", 63), ("in_width", 14), ("in_width", 2050),
                        ("in_height", 7), ("in_height", 16384), ("out_width", 0),
                        ("out_width", 7), ("out_width", 4098), ("out_height", 0),
                        ("step", 0x7FFF), ("step", 0x10001)]:
        cfg = Config(**dict(good, **{name: value}))
        assert not model.geometry_ok(cfg), (name, value)


def test_geometry_last_column_and_line():
    assert model.geometry_ok(Config(64, 8, 64, 8, 0x10000, 0, 0))
    assert not model.geometry_ok(Config(64, 8, 66, 8, 0x10000, 0, 0))
    assert model.geometry_ok(Config(64, 8, 64, 8, 0x10000, ONE - 1, ONE - 1))
    assert not model.geometry_ok(Config(64, 8, 64, 8, 0x10000, ONE, 0))
    assert not model.geometry_ok(Config(64, 8, 64, 9, 0x10000, 0, 0))
    assert not model.geometry_ok(Config(64, 8, 64, 8, 0x10000, 0, ONE))


def test_geometry_stripe_edges():
    left_ok = Config(64, 8, 8, 1, 0x10000, 3 * ONE, 0, left=False)
    left_bad = Config(64, 8, 8, 1, 0x10000, 3 * ONE - 1, 0, left=False)
    assert model.geometry_ok(left_ok)
    assert not model.geometry_ok(left_bad)
    assert model.geometry_ok(Config(64, 8, 8, 1, 0x10000, 0, 0, left=True))

    # last pair at b = 58 needs column 63
    right_ok = Config(64, 8, 60, 1, 0x10000, 0, 0, right=False)
    right_bad = Config(64, 8, 60, 1, 0x10000, ONE, 0, right=False)
    assert model.geometry_ok(right_ok)
    assert not model.geometry_ok(right_bad)
    right_bad.right = True
    assert model.geometry_ok(right_bad)


def test_register_bytes_round_trip():
    cfg = Config(2046, 12345, 4094, 32767, 0x10000, 0xABCDEF1, 0x2BCDEF12,
                 left=False, right=True, in_cfa=2, out_cfa=1, last=True)
    data = cfg.register_bytes()
    assert len(data) == 20
    assert data[0x13] == 0b1_01_10_10
    assert data[0x0A] == 1 and data[0x0E] == 0x0A and data[0x12] == 0x2B
    assert Config.from_bytes(data) == cfg


# BORDER MAP

def test_short_stripe_row_map():
    height = 12
    short = {0: 0, 4: 4, 5: 3, 6: 4, 7: 3, 8: 4, 11: 3, 14: 4, -1: 1, -2: 2}
    for row, stored in short.items():
        assert model.map_row(row, height, 4) == stored, (row, stored)
    for row in (-2, -1, 0, 1, 5, 13):
        assert model.map_row(row, height, 0) == 0
    assert model.map_row(-2, height, 1) == 0
    complete = {0: 0, 11: 11, 12: 10, 13: 9, 14: 8, -1: 1, -2: 2}
    for row, stored in complete.items():
        assert model.map_row(row, height, height - 1) == stored


def test_column_map():
    assert [model.map_column(c, 16) for c in (-3, -2, -1, 0, 15, 16, 17, 18)] == \
        [3, 2, 1, 0, 15, 14, 13, 12]


def test_short_stripe_output_reads_row_map():
    cfg = Config(32, 12, 32, 11, 0x10000, 0, 0, last=True)
    stored = random_image(32, 5, seed=3)
    beats = model.image_beats(stored, last=True)
    output, errors = model.run_stream([cfg], beats)
    assert errors == [{model.SHORT_STRIPE}]
    assert len(output) == 16 * 11
    filled = [stored[model.map_row(q, 12, 4)] for q in range(12)]
    assert output == model.image_output(cfg, filled)



# BUFFER RELEASE

def test_rows_held_short_stripe():
    cfg = Config(256, 12, 510, 23, 0x8000, 0, 0)
    held = [model.rows_held(cfg, 4, line) for line in range(-1, 23)]
    assert held == [5] * 6 + [4, 4, 3, 3] + [2] * 13 + [0], held


def test_rows_held_complete_stripe():
    cfg = Config(64, 12, 64, 12, 0x10000, 0, 0)
    assert [model.lowest_row(cfg, 11, line) for line in range(12)] == \
        [0, 0, 0, 1, 2, 3, 4, 5, 6, 7, 8, 8]
    assert model.rows_held(cfg, 11, 9) == 4 and model.rows_held(cfg, 11, 10) == 4
    assert model.rows_held(cfg, 11, 11) == 0


# STRIPE WRITER

def test_writer_short_and_long_lines():
    cfg = Config(16, 8, 16, 8, 0x10000, 0, 0)
    image = random_image(16, 8, seed=5)
    beats = []
    for r, row in enumerate(image):
        line = model.image_beats([row], last=False)
        if r == 2:
            line = line[:3]
        if r == 5:
            line = line[:-1] + [Beat(line[-1].data)] + [Beat(0x1234567), Beat(0x7654321, eol=True)]
        line[-1].eol = True
        line[-1].eos = r == 7
        beats += line
    stripe, index = model.receive_stripe(cfg, beats)
    assert index == len(beats)
    assert stripe.errors == {model.SHORT_LINE, model.LONG_LINE}
    assert stripe.rows[2] == image[2][:6] + [0] * 10
    assert stripe.rows[5] == image[5]
    assert stripe.rows[7] == image[7]


def test_writer_long_stripe_and_frame_marker():
    cfg = Config(16, 8, 16, 8, 0x10000, 0, 0, last=False)
    image = random_image(16, 10, seed=6)
    stripe, _ = model.receive_stripe(cfg, model.image_beats(image, last=True))
    assert stripe.errors == {model.LONG_STRIPE, model.FRAME_MARKER}
    assert stripe.rows == image[:8]

    cfg.last = True
    stripe, _ = model.receive_stripe(cfg, model.image_beats(image[:8], last=False))
    assert stripe.errors == {model.FRAME_MARKER}
    stripe, _ = model.receive_stripe(cfg, model.image_beats(image[:8], last=True))
    assert stripe.errors == set()

    beats = model.image_beats(image[:8], last=True)
    beats[20].eof = True
    stripe, _ = model.receive_stripe(cfg, beats)
    assert stripe.errors == {model.FRAME_MARKER}
    assert stripe.rows == image[:8]


def test_writer_eos_ends_line():
    cfg = Config(16, 8, 16, 8, 0x10000, 0, 0)
    image = random_image(16, 3, seed=7)
    beats = model.image_beats(image, last=False)
    beats[-1].eol = False
    follower = model.image_beats(random_image(16, 8, seed=8), last=False)
    stripe, index = model.receive_stripe(cfg, beats + follower)
    assert index == len(beats)
    assert stripe.rows == image
    assert stripe.errors == {model.SHORT_STRIPE}


def test_malformed_stream_keeps_framing():
    rng = random.Random(16)
    good_cfg = Config(16, 8, 20, 9, 0xCCCD, 0x1000, 0x2000, last=True)
    good_image = random_image(16, 8, seed=17)
    for _ in range(40):
        cfg = Config(16, 8, 16, 8, 0x10000, 0, 0)
        beats = []
        for _ in range(rng.randrange(1, 12)):
            count = rng.choice((1, 3, 8, 8, 8, 11))
            beats += [Beat(rng.randrange(1 << 28)) for _ in range(count)]
            beats[-1].eol = rng.randrange(4) != 0
        beats[-1].eos = True
        beats[-1].eof = rng.randrange(2) == 0
        output, errors = model.run_stream([cfg, good_cfg],
                                          beats + model.image_beats(good_image, last=True))
        assert len(output) == 8 * 8 + 10 * 9
        assert sum(beat.eol for beat in output) == 8 + 9
        assert [index for index, beat in enumerate(output) if beat.eos] == [63, len(output) - 1]
        assert output[64:] == model.image_output(good_cfg, good_image)
        assert errors[1] == set()


def test_core_reset_alone():
    image = random_image(16, 8, seed=14)
    broken = model.image_beats(image, last=False)[37:]
    following = model.image_beats(random_image(16, 8, seed=15), last=True)
    assert model.resync_drop(broken + following) == len(broken)
    assert model.closing_beat(True).word() == 0xE0000000
    assert model.closing_beat(False).word() == 0x60000000


# OUTPUT

def test_output_framing():
    for last in (False, True):
        cfg = Config(32, 8, 24, 5, 0xC000, 0x1000, 0x2000, last=last)
        output = model.image_output(cfg, random_image(32, 8, seed=9))
        assert len(output) == 12 * 5
        for index, beat in enumerate(output):
            assert beat.eol == (index % 12 == 11)
            assert beat.eos == (index == len(output) - 1)
            assert beat.eof == (last and beat.eos)


def test_flat_image():
    cfg = Config(32, 8, 40, 10, 0xCCCD, 0x3000, 0x5000)
    output = model.image_output(cfg, [[4321] * 32 for _ in range(8)])
    assert all(beat.pixels == (4321, 4321) for beat in output)


def test_vertical_ramp():
    # rows of equal value: class H, w = 8, no high-pass, every plane equals the row
    cfg = Config(32, 12, 32, 4, 0x10000, 0, 3 * ONE + (21 << 10))
    image = [[1000 + 300 * r] * 32 for r in range(12)]
    output = model.image_output(cfg, image)
    fy = 21
    top, bottom = 1000 + 300 * 3, 1000 + 300 * 4
    expected = (64 * (top * (64 - fy) + bottom * fy) + 2048) >> 12
    assert output[0].pixels == (expected, expected)

    snap = next(model.stripe_snapshots(model.Stripe(cfg, image)))
    stages = model.pair_stages(snap)
    assert stages["w"] == [[8] * 3] * 2
    assert stages["g"] == [[1900] * 3, [2200] * 3]


def test_horizontal_ramp():
    cfg = Config(32, 12, 16, 4, 0x10000, 5 * ONE + (40 << 10), 3 * ONE)
    image = [[500 + 200 * c for c in range(32)] for _ in range(12)]
    snap = next(model.stripe_snapshots(model.Stripe(cfg, image)))
    stages = model.pair_stages(snap)
    assert stages["w"] == [[0] * 3] * 2
    assert stages["g"] == [[1500, 1700, 1900]] * 2
    expected = (64 * (1500 * 24 + 1700 * 40) + 2048) >> 12
    assert stages["out"][0] == expected


def test_weight_table():
    w0 = model.balance_weight
    assert w0(0, 0) == 4
    assert w0(0, 1000) == 8
    assert w0(1000, 0) == 0
    assert w0(500, 500) == 4
    assert w0(13, 0) == 1
    assert w0(14, 0) == 0
    assert w0(0, 14) == 7
    assert w0(0, 15) == 8
    assert model.direction_class(10, 30) == model.CLASS_NONE
    assert model.direction_class(10, 31) == model.CLASS_H
    assert model.direction_class(31, 10) == model.CLASS_V
    assert model.edge_weight(4095, 0) == 0
    assert model.edge_weight(0, 8192) == 2
    assert model.edge_weight(131064, 0) == 4


def test_adjusted_estimates():
    # DV one above 3 DH turns the estimate at (r0-1, b-1) to class H and leaves the others
    cfg = Config(32, 12, 32, 4, 0x10000, 0, 3 * ONE + (21 << 10))
    image = [[1000 + 300 * (r % 2) + 50 * (c % 3) for c in range(32)] for r in range(12)]
    snap = next(model.stripe_snapshots(model.Stripe(cfg, image)))
    stages = model.pair_stages(snap)
    assert model.pair_stages(snap, lambda r, c, dh, dv: (dh, dv)) == stages

    def rise(r, c, dh, dv):
        return dh, (3 * dh + 1 if r == -1 and c == -1 else dv)

    raised = model.pair_stages(snap, rise)
    assert raised["cls"][0][0] == model.CLASS_H
    assert [row[1:] for row in raised["cls"]] == [row[1:] for row in stages["cls"]]


def test_t_site_plane_is_sample():
    rng = random.Random(10)
    for _ in range(300):
        snap = model.random_snapshot(rng)
        stages = model.pair_stages(snap)
        colour_t = model.BLUE if snap.t_blue else model.RED
        cfa = snap.row_phase << 1 | snap.col_phase
        for r in range(2):
            for c in range(3):
                if model.cfa_colour(cfa, r, c) == colour_t:
                    assert stages["plane_t"][r][c] == snap.pix[r + 2][c + 3]
                if model.cfa_colour(cfa, r, c) == model.GREEN:
                    assert stages["g"][r][c] == snap.pix[r + 2][c + 3]


def test_zero_phase_picks_site():
    rng = random.Random(11)
    for _ in range(200):
        snap = model.random_snapshot(rng)
        snap.fx0 = 0
        snap.fy = 0
        stages = model.pair_stages(snap)
        plane = stages["plane_t"] if snap.out0_t else stages["plane_green"]
        assert stages["out"][0] == plane[0][0]


# REFERENCE IN FRAME COORDINATES

class PositionReference:
    """Output pixels computed from absolute positions, without snapshots."""

    def __init__(self, cfg, image):
        self.cfg = cfg
        self.image = image

    def pixel(self, q, c):
        return self.image[model.map_row(q, self.cfg.in_height, len(self.image) - 1)][
            model.map_column(c, self.cfg.in_width)]

    def colour(self, q, c):
        return model.cfa_colour(self.cfg.in_cfa, q, c)

    def gradients(self, q, c, r0):
        P = self.pixel
        gh1 = abs(P(q, c - 1) - P(q, c + 1)) + abs(P(q + 1, c - 1) - P(q + 1, c + 1))
        gv1 = abs(P(q - 1, c) - P(q + 1, c)) + abs(P(q - 1, c + 1) - P(q + 1, c + 1))
        if q in (r0 - 1, r0 + 2):
            return 4 * gh1, 4 * gv1
        gh2 = sum(abs(P(row, c - 2) + P(row, c - 1) - P(row, c + 1) - P(row, c + 2))
                  for row in (q, q + 1))
        gv2 = sum(abs(P(q - 2, col) + P(q - 1, col) - P(q + 1, col) - P(q + 2, col))
                  for col in (c, c + 1))
        return 2 * gh1 + gh2, 2 * gv1 + gv2

    def green(self, q, c, r0):
        P = self.pixel
        if self.colour(q, c) == model.GREEN:
            return P(q, c)
        dh, dv = self.gradients(q, c, r0)
        horizontal = vertical = 0
        for row in (q - 1, q, q + 1):
            for col in (c - 1, c, c + 1):
                h, v = self.gradients(row, col, r0)
                horizontal += 3 * h < v
                vertical += 3 * v < h
        if horizontal >= 5:
            w = 8
        elif vertical >= 5:
            w = 0
        else:
            w = len([k for k in range(1, 9) if (2 * k - 1) * (dh + dv + 2) < 16 * (dv + 1)])
        q_weight = min(4, max(dh, dv) >> 12)
        low = w * (P(q, c - 1) + P(q, c + 1)) + (8 - w) * (P(q - 1, c) + P(q + 1, c))
        high = (w * (2 * P(q, c) - P(q, c - 2) - P(q, c + 2))
                + (8 - w) * (2 * P(q, c) - P(q - 2, c) - P(q + 2, c)))
        return model.clamp14((8 * low + q_weight * high + 64) // 128)

    def low_difference(self, q, c):
        P = self.pixel
        low = (P(q, c - 1) + P(q, c + 1) + P(q - 1, c) + P(q + 1, c) + 2) // 4
        return P(q, c) - low

    def difference(self, q, c, r0, colour_t):
        colour = self.colour(q, c)
        if colour == colour_t:
            return self.pixel(q, c) - self.green(q, c, r0)
        if colour == model.GREEN:
            if self.colour(q, c - 1) == colour_t:
                pair = [(q, c - 1), (q, c + 1)]
            else:
                pair = [(q - 1, c), (q + 1, c)]
            return (sum(self.low_difference(*n) for n in pair) + 1) // 2
        corners = [(q + i, c + k) for i in (-1, 1) for k in (-1, 1)]
        return (sum(self.low_difference(*n) for n in corners) + 2) // 4

    def output(self, line, i):
        cfg = self.cfg
        y = cfg.y_start + line * cfg.step
        x = cfg.x_start + i * cfg.step
        r0, c0 = y >> 16, x >> 16
        fy, fx = (y >> 10) % 64, (x >> 10) % 64
        colour_t = model.BLUE if (line + (cfg.out_cfa >> 1)) % 2 else model.RED
        is_t = model.cfa_colour(cfg.out_cfa, line, i) != model.GREEN

        def value(q, c):
            g = self.green(q, c, r0)
            return model.clamp14(g + self.difference(q, c, r0, colour_t)) if is_t else g

        top = value(r0, c0) * (64 - fx) + value(r0, c0 + 1) * fx
        bottom = value(r0 + 1, c0) * (64 - fx) + value(r0 + 1, c0 + 1) * fx
        return model.clamp14((top * (64 - fy) + bottom * fy + 2048) // 4096)


def check_against_reference(cfg, image):
    output = model.image_output(cfg, image)
    reference = PositionReference(cfg, image)
    per_line = cfg.out_width // 2
    for line in range(cfg.out_height):
        for pair in range(per_line):
            expected = (reference.output(line, 2 * pair), reference.output(line, 2 * pair + 1))
            assert output[line * per_line + pair].pixels == expected, (cfg, line, pair)


def test_position_reference_random():
    for seed, cfa in enumerate(range(4)):
        cfg = widest(Config(24, 8, 2, 9, 0xAAAB, 0x1800, 0x3000, in_cfa=cfa, out_cfa=3 - cfa))
        check_against_reference(cfg, random_image(24, 8, seed=20 + seed))


def test_position_reference_edges():
    rng = random.Random(30)
    image = [[PIX_MAX if (c // 5 + r // 3) % 2 else rng.randrange(800) for c in range(32)]
             for r in range(10)]
    for step, x_start, cfa in [(0x10000, 0, 0), (0xBADC, 0x3A71, 1), (0x8000, 0xC000, 2),
                               (0xCCCD, 0x2400, 3)]:
        cfg = widest(Config(32, 10, 2, 1, step, x_start, 0x5000, in_cfa=cfa, out_cfa=cfa ^ 1))
        cfg.out_height = 6
        check_against_reference(cfg, image)


def test_position_reference_short_stripe():
    cfg = widest(Config(20, 12, 2, 14, 0xC000, 0x0800, 0x1000, in_cfa=2, out_cfa=1))
    image = random_image(20, 4, seed=31)
    check_against_reference(cfg, image)


# STRIPES AND FRAME

def frame_and_stripes(frame_cfg, image, n1, seam_left=False):
    def column(i):
        return (frame_cfg.x_start + i * frame_cfg.step) >> 16

    width1 = max(column(n1 - 2) + 6, column(n1 - 1) + 1)
    width1 += width1 % 2
    if seam_left:
        start2 = column(n1) & ~1
    else:
        start2 = (column(n1) - 3) & ~1
    common = dict(in_height=frame_cfg.in_height, out_height=frame_cfg.out_height,
                  step=frame_cfg.step, y_start=frame_cfg.y_start,
                  in_cfa=frame_cfg.in_cfa, out_cfa=frame_cfg.out_cfa)
    first = Config(in_width=width1, out_width=n1, x_start=frame_cfg.x_start,
                   left=True, right=False, **common)
    second = Config(in_width=frame_cfg.in_width - start2,
                    out_width=frame_cfg.out_width - n1,
                    x_start=frame_cfg.x_start + n1 * frame_cfg.step - start2 * ONE,
                    left=seam_left, right=True, **common)
    if not seam_left:
        assert model.geometry_ok(first) and model.geometry_ok(second)
    whole = model.image_output(frame_cfg, image)
    part1 = model.image_output(first, [row[:width1] for row in image])
    part2 = model.image_output(second, [row[start2:] for row in image])
    joined = []
    line1 = n1 // 2
    line2 = second.out_width // 2
    for j in range(frame_cfg.out_height):
        joined += part1[j * line1:(j + 1) * line1] + part2[j * line2:(j + 1) * line2]
    return [b.data for b in whole], [b.data for b in joined]


def test_stripes_equal_frame():
    frame_cfg = widest(Config(200, 10, 2, 8, 50412, 0x6000, 0x4000, in_cfa=1, out_cfa=2))
    image = random_image(200, 10, seed=12)
    whole, joined = frame_and_stripes(frame_cfg, image, 120)
    assert whole == joined


def test_mirrored_seam_differs_from_frame():
    frame_cfg = widest(Config(200, 10, 2, 8, 50412, 0x6000, 0x4000))
    image = random_image(200, 10, seed=13)
    whole, joined = frame_and_stripes(frame_cfg, image, 120, seam_left=True)
    assert whole != joined


# COMMITTED CASES

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().splitlines()
                if line and not line.startswith("//")]


def test_committed_small_cases():
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    for name in ("small", "small2", "outer", "malformed", "frameend"):
        data = read_hex(os.path.join(folder, f"{name}.cfg.hex"))
        assert data[-1] == 0x100 and len(data) % 20 == 1
        configs = [Config.from_bytes(data[i:i + 20]) for i in range(0, len(data) - 1, 20)]
        assert all(model.geometry_ok(cfg) for cfg in configs)
        words = read_hex(os.path.join(folder, f"{name}.in.hex"))
        expected = read_hex(os.path.join(folder, f"{name}.out.hex"))
        assert words[-1] == expected[-1] == 0x10000000
        output, _ = model.run_stream(configs, [Beat.from_word(word) for word in words[:-1]])
        assert [beat.word() for beat in output] == expected[:-1], name


# WHITE LEVEL

def highlight_image(width, height, seed):
    """Random pixels with saturated and black blocks."""
    rng = random.Random(seed)
    image = random_image(width, height, seed)
    for _ in range(width * height // 40):
        top = rng.randrange(height)
        left = rng.randrange(width)
        level = rng.choice((0, PIX_MAX))
        for r in range(top, min(height, top + 3)):
            for c in range(left, min(width, left + 4)):
                image[r][c] = level
    return image


def highlight_stripe(level, seed):
    cfg = widest(Config(40, 10, 2, 11, 0xCCCD, 0x1800, 0x4000, in_cfa=2, out_cfa=1,
                        white_level=level))
    return cfg, highlight_image(40, 10, seed)


def release_pixels(cfg, image):
    """Output pixels of a stripe with the clip off."""
    plain = Config(**dict(vars(cfg), white_level=0))
    return [pixel for beat in model.image_output(plain, image) for pixel in beat.pixels]


def clipped_pixels(cfg, image):
    return [pixel for beat in model.image_output(cfg, image) for pixel in beat.pixels]


def test_white_level_zero_after_clipped_stripe():
    clipped, image = highlight_stripe(0x2000, seed=40)
    plain = Config(**dict(vars(clipped), white_level=0))
    beats = model.image_beats(image, last=False)
    output, errors = model.run_stream([clipped, plain], beats + beats)
    assert errors == [set(), set()]
    half = len(output) // 2
    release = model.image_output(plain, image)
    assert output[half:] == release
    assert output[:half] != release
    assert [beat.pixels for beat in output[:half]] == \
        [tuple(min(pixel, 0x2000) for pixel in beat.pixels) for beat in release]


def test_white_level_one():
    cfg, image = highlight_stripe(1, seed=41)
    release = release_pixels(cfg, image)
    output = clipped_pixels(cfg, image)
    assert 0 in release and max(release) > 1
    assert output == [min(pixel, 1) for pixel in release]
    assert set(output) == {0, 1}


def test_white_level_full_scale():
    cfg, image = highlight_stripe(PIX_MAX, seed=42)
    release = release_pixels(cfg, image)
    assert release.count(PIX_MAX) > 0
    assert clipped_pixels(cfg, image) == release
    cfg.white_level = PIX_MAX - 1
    output = clipped_pixels(cfg, image)
    assert output.count(PIX_MAX) == 0
    assert output.count(PIX_MAX - 1) == release.count(PIX_MAX) + release.count(PIX_MAX - 1)


def test_white_level_mid_value():
    cfg, image = highlight_stripe(0, seed=43)
    release_beats = model.image_output(cfg, image)
    release = [pixel for beat in release_beats for pixel in beat.pixels]
    present = set(release)
    level = min((value for value in present if value + 1 in present and value > 0x1800),
                key=lambda value: abs(value - 0x2AAA))
    cfg.white_level = level
    beats = model.image_output(cfg, image)
    assert len(beats) == len(release_beats)
    assert [(b.eol, b.eos, b.eof) for b in beats] == [(b.eol, b.eos, b.eof) for b in release_beats]
    for beat, plain in zip(beats, release_beats):
        assert beat.pixels == tuple(level if pixel > level else pixel for pixel in plain.pixels)
    assert any(min(beat.pixels) > level for beat in release_beats)
    assert any((beat.pixels[0] > level) != (beat.pixels[1] > level) for beat in release_beats)
    assert [pixel for beat in beats for pixel in beat.pixels].count(level) == \
        sum(1 for pixel in release if pixel >= level)


def test_white_over():
    assert not model.white_over(PIX_MAX, 0)
    assert not model.white_over(0x1234, 0x1234)
    assert model.white_over(0x1235, 0x1234)
    assert not model.white_over(PIX_MAX, PIX_MAX)


def test_clipped_level_zero_and_full_scale():
    cfg, image = highlight_stripe(0, seed=44)
    beats = model.image_beats(image, last=False)
    assert PIX_MAX in release_pixels(cfg, image)
    assert not model.run_clipped([cfg], beats)
    cfg.white_level = PIX_MAX
    assert not model.run_clipped([cfg], beats)
    cfg.white_level = PIX_MAX - 1
    assert model.run_clipped([cfg], beats)


def test_clipped_beats_follow_the_clip():
    cfg, image = highlight_stripe(0, seed=45)
    release_beats = model.image_output(cfg, image)
    largest = sorted(max(beat.pixels) for beat in release_beats)
    level = largest[len(largest) // 2]
    cfg.white_level = level
    flags = model.clipped_beats(model.Stripe(cfg, [list(row) for row in image]))
    output = model.image_output(cfg, image)
    assert flags == [max(beat.pixels) > level for beat in release_beats]
    assert flags == [beat != plain for beat, plain in zip(output, release_beats)]
    assert any(flags) and not all(flags)
    assert any(max(beat.pixels) == level and not flag for beat, flag in zip(release_beats, flags))


def test_clipped_stream():
    clipped, image = highlight_stripe(0x2000, seed=40)
    plain = Config(**dict(vars(clipped), white_level=0))
    beats = model.image_beats(image, last=False)
    assert model.run_clipped([clipped, plain], beats + beats)
    assert model.run_clipped([plain, clipped], beats + beats)
    assert not model.run_clipped([plain, plain], beats + beats)


def test_committed_level_cases():
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    for name in ("highlight", "levelswitch", "levelsmall"):
        data = read_hex(os.path.join(folder, f"{name}.cfg.hex"))
        levels = read_hex(os.path.join(folder, f"{name}.level.hex"))
        assert data[-1] == 0x100 and len(data) % 20 == 1
        assert levels[-1] == 0x10000 and len(levels) == len(data) // 20 + 1
        configs = [Config.from_bytes(data[i:i + 20]) for i in range(0, len(data) - 1, 20)]
        for cfg, level in zip(configs, levels):
            cfg.white_level = level
        assert any(cfg.white_level for cfg in configs)
        words = read_hex(os.path.join(folder, f"{name}.in.hex"))
        expected = read_hex(os.path.join(folder, f"{name}.out.hex"))
        output, _ = model.run_stream(configs, [Beat.from_word(word) for word in words[:-1]])
        assert [beat.word() for beat in output] == expected[:-1], name


# VECTORS

def test_vectors_file():
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "vectors.txt")
        model.write_vectors(50, path, seed=3)
        with open(path) as handle:
            lines = handle.read().splitlines()
    assert len(lines) == 50
    fields = lines[7].split()
    assert len(fields) == 64
    pixels = [int(value, 16) for value in fields[:54]]
    snap = model.Snapshot(pix=[pixels[i * 9:(i + 1) * 9] for i in range(6)],
                          k1=int(fields[54], 16), fx0=int(fields[55], 16),
                          fx1=int(fields[56], 16), fy=int(fields[57], 16),
                          row_phase=int(fields[58], 16), col_phase=int(fields[59], 16),
                          t_blue=int(fields[60], 16), out0_t=int(fields[61], 16))
    assert model.pair_from_snapshot(snap) == (int(fields[62], 16), int(fields[63], 16))


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} of {len(tests)} tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
