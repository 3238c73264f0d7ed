#!/usr/bin/env python3
# ============================================================================
# test_model.py: self-checks of the reference model
# ============================================================================
import sys

import numpy as np

import run_case
import scd
import scenes
from scenes import Descriptor, render

GEOMETRY = 0x34
LINES    = 272
WIDTH    = 960
BW_LOG2  = 4
BH_LOG2  = 3

SCENE    = Descriptor(7, 300, 300, 4096, 0, 0, 0)
BARS     = Descriptor(7, 300, 300, 4096, 0, 20, 64)
BLACK    = Descriptor(0, 0, 0, 4096, 0, 0, 0)
WIDE     = Descriptor(9, 50, 900, 4096, 0, 0, 0)
NARROW   = Descriptor(7, 300, 400, 4096, 0, 0, 0)


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def new_model():
    model = scd.ScdModel()
    model.write_register(scd.REG_GEOMETRY, GEOMETRY)
    return model


def with_gain(desc, gain, offset=0):
    return desc._replace(gain=gain, offset=offset)


def run_frames(model, steps):
    """steps: (cur, prev, me_base); returns the reports."""
    return [model.frame(cur, prev, LINES, me_base=me_base) for cur, prev, me_base in steps]


def names(classes):
    return [scd.CLASS_NAMES[c] for c in classes]


def scenario(text):
    return run_case.run_scenario(run_case.parse_scenario(text, "check.scn"), "check.scn", notes=None)


def frame_record(cur, prev, me_base=100, me_mode=0, kind=0):
    return "F " + " ".join(str(v) for v in (*cur, *prev, me_base, me_mode, kind))


# ============================================================================
# Block fit against hand arithmetic
# ============================================================================
# Block 0: prev 100 | 200, cur 1.5 prev + 10 with one pixel one code high.
# Block 1: prev 100 | 200, cur 400 - 1.5 prev with one pixel one code high.
# Block 2: prev flat 500, cur 480 with one pixel at 479.
HAND_BLOCKS = [
    dict(sx=19200, sy=30081, sxx=3200000, syy=7789121, sxy=4992100,
         cxy=61433600, cxx=40960000, cyy=92140927, flat=False,
         g=6143, t=14998, e=8213, r=8, u=5266176, o=160),
    dict(sx=19200, sy=22401, sxx=3200000, syy=4640501, sxy=2880100,
         cxy=-61446400, cxx=40960000, cyy=92179327, flat=False,
         g=-6144, t=-15002, e=7039, r=6, u=209719296, o=6400),
    dict(sx=64000, sy=61439, sxx=32000000, syy=29490241, sxy=30719500,
         cxy=0, cxx=0, cyy=127, flat=True,
         g=4096, t=0, e=127, r=0, u=-10489856, o=-320),
]

# block 1 record: me 137, r 6, valid, o 0x1900, g 0xE800
HAND_RECORD_1 = 0x0089_0019_1900_E800


def check_fit_by_hand(wrong=False):
    background = render(Descriptor(3, 200, 300, 4096, 0, 0, 0), WIDTH, LINES)
    prev = background.copy()
    cur = background.copy()
    prev[0:8, 0:8] = 100
    prev[0:8, 8:16] = 200
    cur[0:8, 0:8] = 160
    cur[0:8, 8:16] = 310
    cur[0, 0] = 162 if wrong else 161
    prev[0:8, 16:24] = 100
    prev[0:8, 24:32] = 200
    cur[0:8, 16:24] = 250
    cur[0:8, 24:32] = 100
    cur[0, 16] = 251
    prev[0:8, 32:48] = 500
    cur[0:8, 32:48] = 480
    cur[0, 32] = 479

    model = new_model()
    report = model.frame(cur, prev, LINES, me_base=100)
    blocks = report.blocks
    for k, hand in enumerate(HAND_BLOCKS):
        expect(blocks["n"][k] == 128, f"block {k}: N {blocks['n'][k]}")
        for name in ("sx", "sy", "sxx", "syy", "sxy", "g", "o", "r", "flat"):
            expect(blocks[name][k] == hand[name], f"block {k}: {name} {blocks[name][k]} != {hand[name]}")
        terms = scd.fit_block(128, *(int(blocks[name][k]) for name in ("sx", "sy", "sxx", "syy", "sxy")))
        for name in ("cxy", "cxx", "cyy", "t", "e", "u"):
            expect(terms[name] == hand[name], f"block {k}: {name} {terms[name]} != {hand[name]}")
    expect(int(model.records[1]) == HAND_RECORD_1, f"block 1 record {int(model.records[1]):016x}")


def random_block_sums(rng, count):
    """Sums of random blocks of several sizes, extremes included."""
    cases = []
    for size in (128, 3072, 16384):
        for _ in range(count):
            style = rng.integers(4)
            x = rng.integers(0, 1024, size)
            if style == 0:
                y = rng.integers(0, 1024, size)
            elif style == 1:
                y = np.clip((x * rng.integers(-8192, 8192)) // 4096 + rng.integers(-300, 300)
                            + rng.integers(-3, 4, size), 0, 1023)
            elif style == 2:
                x = np.full(size, rng.integers(0, 1024))
                y = rng.integers(0, 1024, size)
            else:
                x = rng.integers(0, 1024) + rng.integers(0, 4, size)
                x = np.clip(x, 0, 1023)
                y = rng.integers(0, 1024, size)
            cases.append((x, y))
        half = np.arange(size) % 2
        cases.append((half * 4, half * 1023))
        cases.append((1019 + half * 4, (1 - half) * 1023))
        cases.append((np.full(size, 1023), np.full(size, 1023)))
        cases.append((np.zeros(size, dtype=np.int64), half * 1023))
    return [(len(x), int(x.sum()), int(y.sum()), int((x * x).sum()), int((y * y).sum()), int((x * y).sum()))
            for x, y in cases]


def check_fit_agreement(wrong=False):
    rng = np.random.default_rng(11)
    sums = random_block_sums(rng, 60)
    arrays = [np.array(column, dtype=np.int64) for column in zip(*sums)]
    g, o, r, flat = scd.fit_blocks(*arrays)
    saturated = 0
    for k, block in enumerate(sums):
        if wrong and k == 5:
            block = (block[0], block[1], block[2] + 1000, *block[3:])
        terms = scd.fit_block(*block)
        saturated += abs(terms["g"]) >= 32767 or terms["r"] == 16383 or abs(terms["o"]) >= 32767
        got = (int(g[k]), int(o[k]), int(r[k]), bool(flat[k]))
        want = (terms["g"], terms["o"], terms["r"], terms["flat"])
        expect(got == want, f"case {k}: array fit {got}, integer fit {want}")
    expect(saturated >= 3, "the cases reach no saturation")


# ============================================================================
# Scene generator against a per-pixel evaluation
# ============================================================================
def scene_pixel(desc, x, y, lines):
    h = (x * 0x9E3779B1 + y * 0x85EBCA77 + desc.seed * 0xC2B2AE3D) % (1 << 32)
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) % (1 << 32)
    h ^= h >> 12
    tex = (h >> 8) & 1023
    if y < desc.lb_rows or y >= lines - desc.lb_rows:
        return desc.lb_level
    base = desc.low + ((tex * desc.span) >> 10)
    return min(1023, max(0, ((base * desc.gain) >> 12) + desc.offset))


def check_scene_generator(wrong=False):
    rng = np.random.default_rng(5)
    descs = [Descriptor(0xFFFFFFFF, 100, 700, 5000, -40, 3, 16), Descriptor(-7, 0, 1023, 4096, 0, 0, 0),
             Descriptor(123456, 512, -300, 2048, 200, 0, 0)]
    for desc in descs:
        image = render(desc, 1920, 300)
        for _ in range(300):
            x, y = int(rng.integers(1920)), int(rng.integers(300))
            want = scene_pixel(desc._replace(seed=desc.seed + 1) if wrong else desc, x, y, 300)
            expect(image[y, x] == want, f"{desc}: pixel ({x}, {y}) {image[y, x]}, expected {want}")
    values = scenes.match_errors(65530, 2045)
    expect(values[:3].tolist() == [65530, 31, 4] and values[2044] == (65530 + 2044 * 37 % 64) % 65536,
           f"match errors {values[:3].tolist()}")


def check_block_sums_direct(wrong=False):
    # 32 x 16 blocks with a five-line last block row
    lines = 33 * 16 + 5
    cur = render(WIDE, 1920, lines)
    prev = render(SCENE, 1920, lines)
    model = scd.ScdModel()
    model.write_register(scd.REG_GEOMETRY, 0x45)
    report = model.frame(cur, prev, lines, me_base=100)
    if wrong:
        cur = cur.copy()
        cur[lines - 1, 1919] ^= 1
    for k in range(scd.BLOCKS):
        row, column = divmod(k, scd.BLOCK_COLUMNS)
        x = prev[row * 16:(row + 1) * 16, column * 32:(column + 1) * 32]
        y = cur[row * 16:(row + 1) * 16, column * 32:(column + 1) * 32]
        direct = tuple(int(v) for v in (x.size, x.sum(), y.sum(), (x * x).sum(), (y * y).sum(), (x * y).sum()))
        got = tuple(int(report.blocks[name][k]) for name in ("n", "sx", "sy", "sxx", "syy", "sxy"))
        expect(got == direct, f"block {k}: sums {got}, direct {direct}")


def check_distance_direct(wrong=False):
    model = new_model()
    reports = run_frames(model, [(NARROW, NARROW, 100), (WIDE, NARROW, 100)])
    first = render(NARROW, WIDTH, LINES)
    second = render(SCENE if wrong else WIDE, WIDTH, LINES)
    region_rows = [(0, 72), (72, 136), (136, 208), (208, 272)]
    total = 0
    for top, bottom in region_rows:
        for column in range(4):
            area = np.s_[top:bottom, column * 240:(column + 1) * 240]
            a = np.bincount(first[area].ravel() >> 4, minlength=64)
            b = np.bincount(second[area].ravel() >> 4, minlength=64)
            total += int(np.abs(a - b).sum())
    expect(reports[1].hd_sum == total, f"distance {reports[1].hd_sum}, direct {total}")
    expect(reports[1].hd == min(65535, total * 32768 // (WIDTH * LINES)), "hd scaling")


# ============================================================================
# Invariants: histogram totals, still scene, flat blocks
# ============================================================================
def check_histogram_totals(wrong=False):
    for bins in (64, 32):
        model = scd.ScdModel(bins)
        model.write_register(scd.REG_GEOMETRY, GEOMETRY)
        for report in run_frames(model, [(BARS, BARS, 100)] * 3 + [(WIDE, BARS, 100)]):
            if wrong and report.index == 3:
                model.hist_mem[2 * report.pair, 5, 1] += 1
            scd.check_histogram_totals(model, report.pair, BW_LOG2, BH_LOG2, LINES)
        expect(report.hd_sum > 0, f"{bins} bins: no distance after a change of scene")


def check_still_distance(wrong=False):
    model = new_model()
    changed = render(BARS, WIDTH, LINES)
    changed[100:108, 480:496] = 1000
    steps = [(BARS, BARS, 100)] * 3 + [(changed if wrong else BARS, BARS, 100)]
    reports = run_frames(model, steps)
    expect([r.ref_valid for r in reports] == [False, True, True, True], "reference flags")
    for report in reports[1:]:
        expect(report.hd == 0 and report.hd_sum == 0, f"frame {report.index}: hd {report.hd} sum {report.hd_sum}")


def check_flat_blocks(wrong=False):
    model = new_model()
    reference = SCENE if wrong else BARS
    reports = run_frames(model, [(BARS, reference, 100), (with_gain(SCENE, 1229), BLACK, 100)])
    for report in reports:
        scd.check_flat_blocks(report)
    bars = int(reports[0].blocks["flat"].sum())
    expect(bars == 240, f"{bars} flat blocks under 20-line bars, expected 240")
    expect(bool(reports[1].blocks["flat"].all()), "a black reference leaves blocks that are not flat")
    expect(all(beat >> 48 & 1 for beat in reports[1].packet[1:]), "a flat region lacks its flat bit")


# ============================================================================
# Detector sequences
# ============================================================================
FADE_GAINS = (4096, 3768, 3467, 3189, 2934)


def fade_steps(fading):
    steps = [(SCENE, SCENE, 100)] * 2
    gains = list(FADE_GAINS[:fading + 1])
    for k in range(1, len(gains)):
        steps.append((with_gain(SCENE, gains[k]), with_gain(SCENE, gains[k - 1]), 100))
    last = with_gain(SCENE, gains[-1])
    return steps + [(last, last, 100)] * 2


def check_fade(wrong=False):
    # default hysteresis: enter after 2 fade frames, leave after 2 others
    model = new_model()
    steps = fade_steps(3)
    if wrong:
        steps[3] = (with_gain(SCENE, FADE_GAINS[1]), with_gain(SCENE, FADE_GAINS[1]), 100)
    reports = run_frames(model, steps)
    got = names(r.cls for r in reports)
    want = ["NORMAL", "NORMAL", "NORMAL", "FADE", "FADE", "FADE", "NORMAL"]
    expect(got == want, f"classes {got}, expected {want}")
    expect([r.fade for r in reports] == [False, False, False, True, True, True, False], "fade bits")
    expect(all(r.packet[0] >> 3 & 1 == r.fade for r in reports), "class beat fade bit")

    # enter after 3, leave after 1
    model = new_model()
    model.write_register(scd.REG_FLASH, 0x02130400)
    reports = run_frames(model, fade_steps(3))
    got = names(r.cls for r in reports)
    want = ["NORMAL", "NORMAL", "NORMAL", "NORMAL", "FADE", "NORMAL", "NORMAL"]
    expect(got == want, f"classes {got}, expected {want} with FADE_ENTER 3, FADE_EXIT 1")


def check_flash(wrong=False):
    model = new_model()
    bright = with_gain(SCENE, 4096, 30 if wrong else 300)
    steps = [(SCENE, SCENE, 100)] * 3 + [(bright, SCENE, 100), (SCENE, bright, 100), (SCENE, SCENE, 100)]
    reports = run_frames(model, steps)
    got = names(r.cls for r in reports)
    want = ["NORMAL", "NORMAL", "NORMAL", "FLASH", "FLASH", "NORMAL"]
    expect(got == want, f"classes {got}, expected {want}")
    expect(reports[3].dm == 4800 and reports[4].dm == -4800, f"steps {reports[3].dm} {reports[4].dm}")


def check_cut(wrong=False):
    model = new_model()
    cut_me = 100 if wrong else 2000
    steps = [(NARROW, NARROW, 100)] * 3 + [(WIDE, NARROW, cut_me), (WIDE, WIDE, 100)]
    reports = run_frames(model, steps)
    got = names(r.cls for r in reports)
    want = ["NORMAL", "NORMAL", "NORMAL", "CUT", "NORMAL"]
    expect(got == want, f"classes {got}, expected {want}")
    expect(reports[3].packet[0] & 3 == scd.CUT and reports[3].me_mean == 2031, "cut class beat")


# ============================================================================
# Match errors, history and output hold through scenario files
# ============================================================================
def check_match_errors(wrong=False):
    modes = [(0, 0), (0 if wrong else 2, 0), (3, 0), (4, 0), (0, 1), (0, 2), (0, 0), (1, 0), (0, 0)]
    text = "W 2 0x34\n" + "\n".join(frame_record(SCENE, SCENE, 100, m, k) for m, k in modes) + "\n"
    model = scenario(text)
    exp = run_case.format_expected(model).splitlines()
    expect(exp[-1] == "C 7 1 1 3080 4095 0", f"counters {exp[-1]}")
    expect(len(exp) == 8 and all(len(line.split()) == 18 for line in exp[:-1]), "packet lines")
    expect(all(len(word) == 16 for line in exp[:-1] for word in line.split()[1:]), "hex words")
    refs = [p[0] >> 2 & 1 for p in model.sent]
    expect(refs == [0, 1, 1, 1, 0, 1, 1], f"reference bits {refs}")
    me_means = [p[0] >> 48 for p in model.sent]
    first_1000 = (sum(100 + (k * 37) % 64 for k in range(1000))) // 1000
    want = [131, first_1000, 131, 131, 131, 65535, 131]
    expect(me_means == want, f"me_mean {me_means}, expected {want}")


def check_timing_dependent(wrong=False):
    # a stray frame sent in the tail of a frame without match errors belongs to that frame
    first_mode = 0 if wrong else 1
    text = ("W 2 0x34\n" + frame_record(SCENE, SCENE, 100, first_mode, 0) + "\n"
            + frame_record(SCENE, SCENE, 100, 4, 0) + "\n")
    try:
        scenario(text)
    except scd.UnsettledCase:
        return
    raise AssertionError("a stray frame in the tail of a frame without match errors was not refused")


def check_open_mark(wrong=False):
    # a frame without match errors, a dropped frame whose match errors are sent, a normal frame
    kind = 0 if wrong else 1
    text = "\n".join(["W 2 0x34", frame_record(SCENE, SCENE, 100, 1, 0),
                      frame_record(SCENE, SCENE, 200, 0, kind), frame_record(SCENE, SCENE, 100, 0, 0)]) + "\n"
    model = scenario(text)
    me_means = [p[0] >> 48 for p in model.sent]
    expect(me_means == [65535, 131], f"me_mean {me_means}, expected [65535, 131]")
    counters = run_case.format_expected(model).splitlines()[-1]
    expect(counters == "C 2 1 0 2040 2040 0", f"counters {counters}")


def check_history_and_hold(wrong=False):
    geometry = "W 2 0x34" if wrong else "W 2 0x35"
    plain = frame_record(SCENE, SCENE)
    text = "\n".join(["W 2 0x34", plain, plain, "S 2", plain, plain, plain,
                      geometry, plain, plain, "W 1 0", plain, "W 1 1", plain, plain]) + "\n"
    model = scenario(text)
    sequence = [p[0] >> 8 & 0xFF for p in model.sent]
    refs = [p[0] >> 2 & 1 for p in model.sent]
    expect(sequence == [0, 1, 2, 4, 5, 6, 7, 8], f"sequence numbers {sequence}")
    expect(refs == [0, 1, 1, 1, 0, 1, 0, 1], f"reference bits {refs}")
    expect(run_case.format_expected(model).splitlines()[-1] == "C 9 0 0 0 2040 1", "counters")

    model = scenario(f"W 2 0x34\n{plain}\n{plain}\nR\nW 2 0x34\n{plain}\n")
    refs = [(p[0] >> 2 & 1, p[0] >> 8 & 0xFF) for p in model.sent]
    expect(refs == [(0, 0), (1, 1), (0, 0)], f"after reset {refs}")


def check_undetermined_counters(wrong=False):
    plain = frame_record(SCENE, SCENE)
    height = "H 272" if wrong else "H 260"
    model = scenario(f"W 2 0x34\n{plain}\n{height}\n{plain}\nH 272\n{plain}\n")
    expect(run_case.format_expected(model).splitlines()[-1] == "C 2 0 1 - - 0", "counters after a short frame")
    model.write_register(scd.REG_CLEAR, 0x18)
    expect(run_case.format_expected(model).splitlines()[-1] == "C 2 0 1 0 0 0", "counters after a clear")


def check_sof_abort(wrong=False):
    # frames aborted on their px_sof beat count no pixel, discard their match errors and clear the history
    kind = scd.KIND_NORMAL if wrong else scd.KIND_SOF_MARKS
    plain = frame_record(SCENE, SCENE)
    text = "\n".join(["W 2 0x34", plain, frame_record(SCENE, SCENE, 100, 1, kind), plain,
                      frame_record(SCENE, SCENE, 100, 0, scd.KIND_SOF_NO_SOL), plain]) + "\n"
    model = scenario(text)
    refs = [p[0] >> 2 & 1 for p in model.sent]
    expect(refs == [0, 0, 0], f"reference bits {refs}")
    counters = run_case.format_expected(model).splitlines()[-1]
    expect(counters == "C 3 0 2 0 2040 0", f"counters {counters}")
    pixels = model.counters[scd.PIXEL_COUNT]
    expect(pixels == 3 * WIDTH * LINES, f"PIXEL_COUNT {pixels}")


CHECKS = [
    check_scene_generator,
    check_fit_by_hand,
    check_fit_agreement,
    check_block_sums_direct,
    check_distance_direct,
    check_histogram_totals,
    check_still_distance,
    check_flat_blocks,
    check_fade,
    check_flash,
    check_cut,
    check_match_errors,
    check_timing_dependent,
    check_open_mark,
    check_history_and_hold,
    check_undetermined_counters,
    check_sof_abort,
]


# ============================================================================
# Runner (plain python3 or pytest)
# ============================================================================
def expect_failure(check):
    try:
        check(wrong=True)
    except AssertionError as exc:
        return str(exc)
    raise AssertionError(f"{check.__name__} passes on a wrong input")


def make_tests(check):
    def test_right():
        check()

    def test_wrong():
        expect_failure(check)
    return test_right, test_wrong


for _check in CHECKS:
    _name = _check.__name__[len("check_"):]
    globals()[f"test_{_name}"], globals()[f"test_{_name}_wrong_input"] = make_tests(_check)


def main():
    failed = 0
    for check in CHECKS:
        try:
            check()
            message = expect_failure(check)
            print(f"PASS {check.__name__:28s} wrong input caught: {message}")
        except (AssertionError, scd.ScenarioError, scd.UnsettledCase) as exc:
            failed += 1
            print(f"FAIL {check.__name__:28s} {exc}")
    print(f"{len(CHECKS) - failed} of {len(CHECKS)} checks pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
