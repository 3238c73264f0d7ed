# ============================================================================
# scd.py: frame-level reference model of the scene-cut detector
# ============================================================================
from dataclasses import dataclass, field
from typing import NamedTuple

import numpy as np

import scenes

# ============================================================================
# Grid, classes and frame kinds
# ============================================================================
BLOCK_COLUMNS = 60
BLOCK_ROWS    = 34
BLOCKS        = BLOCK_COLUMNS * BLOCK_ROWS
REGIONS       = 16
REGION_ROW    = np.array([0] * 9 + [1] * 8 + [2] * 9 + [3] * 8)
REGION_FIRST  = (0, 9, 17, 26)
ME_ABSENT     = 65535
MASK32        = 0xFFFFFFFF

NORMAL, CUT, FADE, FLASH = 0, 1, 2, 3
CLASS_NAMES = ("NORMAL", "CUT", "FADE", "FLASH")

KIND_NORMAL     = 0
KIND_BUSY       = 1
KIND_MALFORMED  = 2
KIND_RESET      = 3
KIND_SOF_MARKS  = 4
KIND_SOF_NO_SOL = 5
KIND_SOF_EOL    = 6

# frames accepted and aborted on their px_sof beat, by the marks of that beat
SOF_ABORTS = {
    KIND_SOF_MARKS:  "px_sof beat with px_sol, px_eol and px_eof",
    KIND_SOF_NO_SOL: "px_sof beat without px_sol",
    KIND_SOF_EOL:    "px_sof beat with px_eol",
}

# beats sent by the estimator for each match-error mode
ME_BEATS = {0: 2040, 1: 0, 2: 1000, 3: 2045, 4: 2040}
ME_STRAY_BEATS = 10

# ============================================================================
# Registers
# ============================================================================
REG_ID        = 0x00
REG_CTRL      = 0x01
REG_GEOMETRY  = 0x02
REG_CUT       = 0x03
REG_FADE      = 0x04
REG_FADE_TOL  = 0x05
REG_FLASH     = 0x06
REG_STATUS    = 0x08
REG_COUNTER   = 0x09
REG_FEATURES  = 0x11
REG_COUNTS    = 0x12
REG_CLEAR     = 0x1F

ID_VALUE = 0x5CD00100

# index: (field mask, reset value)
WRITABLE = {
    REG_CTRL:     (0x00000001, 0x00000001),
    REG_GEOMETRY: (0x00000077, 0x00000066),
    REG_CUT:      (0xFFFFFFFF, 0x01004000),
    REG_FADE:     (0x3FFFFFFF, 0x0040A480),
    REG_FADE_TOL: (0xFFFFFFFF, 0x1000019A),
    REG_FLASH:    (0x07FFFFFF, 0x02220400),
}

# counters at REG_COUNTER + i
FRAME_COUNT      = 0
DROP_COUNT       = 1
MALFORMED_COUNT  = 2
ME_MISSING_COUNT = 3
ME_DISCARD_COUNT = 4
PKT_DROP_COUNT   = 5
PIXEL_COUNT      = 6
ACTIVE_CYCLES    = 7
COUNTERS         = 8


class UnsettledCase(Exception):
    """The result depends on cycle timing that a frame-level model cannot know."""


class ScenarioError(Exception):
    """The scenario breaks a rule of the scenario format."""


class Thresholds(NamedTuple):
    cut_hd: int
    cut_me: int
    fade_frac: int
    gain_min: int
    res_max: int
    gain_tol: int
    me_max: int
    flash_step: int
    fade_enter: int
    fade_exit: int
    filter_k: int


def decode_thresholds(registers):
    cut = registers[REG_CUT]
    fade = registers[REG_FADE]
    tol = registers[REG_FADE_TOL]
    flash = registers[REG_FLASH]
    return Thresholds(
        cut_hd=cut & 0xFFFF,
        cut_me=cut >> 16,
        fade_frac=fade & 0xFF,
        gain_min=(fade >> 8) & 0xFF,
        res_max=(fade >> 16) & 0x3FFF,
        gain_tol=tol & 0xFFFF,
        me_max=tol >> 16,
        flash_step=flash & 0xFFFF,
        fade_enter=(flash >> 16) & 0xF,
        fade_exit=(flash >> 20) & 0xF,
        filter_k=(flash >> 24) & 0x7,
    )


def geometry_legal(geometry):
    bw_log2 = geometry & 7
    bh_log2 = (geometry >> 4) & 7
    return 4 <= bw_log2 <= 7 and 3 <= bh_log2 <= 7 and bw_log2 + bh_log2 >= 7


def lines_legal(bh_log2, lines):
    bh = 1 << bh_log2
    return 33 * bh < lines <= 34 * bh


# ============================================================================
# Integer arithmetic
# ============================================================================
def tdiv(a, b):
    q = abs(a) // abs(b)
    return -q if (a < 0) != (b < 0) else q


def sat_s16(v):
    return max(-32768, min(32767, v))


def tdiv_array(a, b):
    q = np.abs(a) // np.abs(b)
    return np.where((a < 0) != (b < 0), -q, q)


# ============================================================================
# Block sums
# ============================================================================
def block_sums(cur, prev, bw_log2, bh_log2):
    """Per-block N, Sx, Sy, Sxx, Syy, Sxy in raster order (x = prev, y = cur)."""
    bw = 1 << bw_log2
    bh = 1 << bh_log2
    lines, width = cur.shape
    assert width == BLOCK_COLUMNS * bw and prev.shape == cur.shape
    assert lines_legal(bh_log2, lines)

    pad = BLOCK_ROWS * bh - lines
    x = np.asarray(prev, dtype=np.int64)
    y = np.asarray(cur, dtype=np.int64)
    if pad:
        zeros = np.zeros((pad, width), dtype=np.int64)
        x = np.vstack((x, zeros))
        y = np.vstack((y, zeros))

    def total(a):
        return a.reshape(BLOCK_ROWS, bh, BLOCK_COLUMNS, bw).sum(axis=(1, 3)).ravel()

    row_lines = np.full(BLOCK_ROWS, bh, dtype=np.int64)
    row_lines[-1] = lines - (BLOCK_ROWS - 1) * bh
    n = np.repeat(row_lines * bw, BLOCK_COLUMNS)
    return {
        "n": n,
        "sx": total(x),
        "sy": total(y),
        "sxx": total(x * x),
        "syy": total(y * y),
        "sxy": total(x * y),
    }


# ============================================================================
# Block fit
# ============================================================================
def fit_block(n, sx, sy, sxx, syy, sxy):
    """One block in Python integers, with the intermediate terms."""
    cxy = n * sxy - sx * sy
    cxx = n * sxx - sx * sx
    cyy = n * syy - sy * sy
    n2 = n * n
    flat = cxx < 4 * n2
    g = 4096 if flat else sat_s16(tdiv(cxy * 4096, cxx))
    t = cxy >> 12
    e = max(0, cyy - g * t)
    r = min(16383, (e * 16) // n2)
    u = sy * 4096 - g * sx
    o = sat_s16(tdiv(u, n * 256))
    return {"cxy": cxy, "cxx": cxx, "cyy": cyy, "flat": flat,
            "g": g, "t": t, "e": e, "r": r, "u": u, "o": o}


def fit_blocks(n, sx, sy, sxx, syy, sxy):
    """All blocks at once in int64; every term stays below 2^61."""
    cxy = n * sxy - sx * sy
    cxx = n * sxx - sx * sx
    cyy = n * syy - sy * sy
    n2 = n * n
    limit = 1 << 48
    assert np.all(np.abs(cxy) < limit) and np.all((cxx >= 0) & (cxx < limit))
    assert np.all((cyy >= 0) & (cyy < limit))

    flat = cxx < 4 * n2
    divisor = np.where(flat, 1, cxx)
    g = np.where(flat, 4096, np.clip(tdiv_array(cxy * 4096, divisor), -32768, 32767))
    t = cxy >> 12
    e = np.maximum(0, cyy - g * t)
    r = np.minimum(16383, (e * 16) // n2)
    u = sy * 4096 - g * sx
    o = np.clip(tdiv_array(u, n * 256), -32768, 32767)
    return g, o, r, flat


# ============================================================================
# Block records
# ============================================================================
def pack_records(g, o, flat, r, me):
    word = (g.astype(np.int64) & 0xFFFF).astype(np.uint64)
    word |= ((o.astype(np.int64) & 0xFFFF).astype(np.uint64)) << np.uint64(16)
    word |= np.uint64(1) << np.uint64(32)
    word |= flat.astype(np.uint64) << np.uint64(33)
    word |= (r.astype(np.uint64) & np.uint64(0x3FFF)) << np.uint64(34)
    word |= (me.astype(np.uint64) & np.uint64(0xFFFF)) << np.uint64(48)
    return word


def unpack_records(word):
    g = (word & np.uint64(0xFFFF)).astype(np.int64)
    g = np.where(g >= 0x8000, g - 0x10000, g)
    valid = ((word >> np.uint64(32)) & np.uint64(1)).astype(bool)
    flat = ((word >> np.uint64(33)) & np.uint64(1)).astype(bool)
    return g, valid, flat


# ============================================================================
# Histogram memory map
# ============================================================================
def hist_location(hist_bins, pair, region, bin_index):
    """Macro, word address and half (0: bits 31:0, 1: bits 63:32) of one bin."""
    per_macro = hist_bins // 4
    j = bin_index // 2
    macro = 2 * pair + j // per_macro
    address = region * per_macro + j % per_macro
    return macro, address, bin_index % 2


def region_pixel_counts(bw_log2, bh_log2, lines):
    bw = 1 << bw_log2
    bh = 1 << bh_log2
    row_lines = np.full(BLOCK_ROWS, bh)
    row_lines[-1] = lines - (BLOCK_ROWS - 1) * bh
    lines_per_region_row = [int(row_lines[REGION_ROW == rr].sum()) for rr in range(4)]
    return np.array([lines_per_region_row[k // 4] * 15 * bw for k in range(REGIONS)])


# ============================================================================
# Detector state
# ============================================================================
@dataclass
class DetectorState:
    hd_f: int = 0
    me_f: int = 0
    primed: bool = False
    flash_pending: bool = False
    fade: bool = False
    enter: int = 0
    exit: int = 0


def detect(state, ctx, ref_valid, hd, dm, me_mean, fade_event):
    """Class of one frame; updates state in place."""
    if not ref_valid:
        state.__init__()
        return NORMAL

    hd_ref = state.hd_f if state.primed else 0
    me_ref = state.me_f if state.primed else 0
    jump = hd >= hd_ref + ctx.cut_hd

    if state.flash_pending and dm <= -ctx.flash_step:
        cls = FLASH
        state.flash_pending = False
    elif dm >= ctx.flash_step and jump:
        cls = FLASH
        state.flash_pending = True
    elif jump and me_mean >= me_ref + ctx.cut_me:
        cls = CUT
        state.flash_pending = False
        state.fade = False
        state.enter = 0
        state.exit = 0
    else:
        state.flash_pending = False
        if fade_event:
            state.enter = min(15, state.enter + 1)
            state.exit = 0
            if state.enter >= ctx.fade_enter:
                state.fade = True
        else:
            state.enter = 0
            # exit is zero whenever fade is clear, so the exit test sits inside
            if state.fade:
                state.exit = min(15, state.exit + 1)
                if state.exit >= ctx.fade_exit:
                    state.fade = False
                    state.exit = 0
        cls = FADE if state.fade else NORMAL

    # filters
    if cls in (NORMAL, FADE):
        if not state.primed:
            state.hd_f = hd
            state.me_f = me_mean
            state.primed = True
        else:
            state.hd_f += (hd - state.hd_f) >> ctx.filter_k
            state.me_f += (me_mean - state.me_f) >> ctx.filter_k
    return cls


# ============================================================================
# Packet
# ============================================================================
def class_beat(cls, ref_valid, fade, sequence, hd, dm, me_mean):
    return (cls | int(ref_valid) << 2 | int(fade) << 3 | (sequence & 0xFF) << 8
            | hd << 16 | (dm & 0xFFFF) << 32 | me_mean << 48)


def region_beat(gain, offset, nonflat, fade_count):
    return ((gain & 0xFFFF) | (offset & 0xFFFF) << 16 | nonflat << 32
            | fade_count << 40 | int(nonflat == 0) << 48)


# ============================================================================
# Frame report
# ============================================================================
@dataclass
class FrameReport:
    index: int
    kind: int
    me_mode: int
    outcome: str = ""
    ref_valid: bool = False
    cls: int = NORMAL
    fade: bool = False
    hd: int = 0
    dm: int = 0
    me_mean: int = ME_ABSENT
    fc: int = 0
    nf: int = 0
    hd_sum: int = 0
    pair: int = 0
    packet: list = None
    blocks: dict = None
    regions: list = None
    notes: list = field(default_factory=list)

    def line(self):
        if self.outcome != "complete":
            return f"frame {self.index}: {self.outcome}"
        return (f"frame {self.index}: complete ref={int(self.ref_valid)} "
                f"class={CLASS_NAMES[self.cls]} fade={int(self.fade)} hd={self.hd} "
                f"dm={self.dm} me_mean={self.me_mean} fc={self.fc} nf={self.nf}")


@dataclass
class OutputHold:
    remaining: int
    packet: list = None


# ============================================================================
# Model
# ============================================================================
class ScdModel:
    def __init__(self, hist_bins=64):
        assert hist_bins in (32, 64)
        self.hist_bins = hist_bins
        self.bin_shift = 10 - (hist_bins.bit_length() - 1)

        # SRAM contents are unknown after power-up, so start from a fixed pattern
        pattern = np.random.default_rng(0x5CD)
        self.hist_mem = pattern.integers(0, 1 << 32, size=(4, 256, 2), dtype=np.uint32)
        self.records = pattern.integers(0, 1 << 63, size=BLOCKS, dtype=np.uint64)

        bins = np.arange(hist_bins)
        regions = np.arange(REGIONS)
        self.hist_map = hist_location(hist_bins, 0, regions[:, None], bins[None, :])

        self.sent = []
        self.frames = []
        self.reset()

    # ------------------------------------------------------------------------
    # Core reset
    # ------------------------------------------------------------------------
    def reset(self):
        self.registers = {index: reset for index, (_, reset) in WRITABLE.items()}
        self.counters = [0] * COUNTERS
        self.undetermined = set()
        self.hist_valid = False
        self.last_geometry = None
        self.parity = 0
        self.sequence = 0
        self.detector = DetectorState()
        self.mark_open = False
        # a packet waiting in the buffer is lost with the reset
        self.hold = None
        self.last_class = NORMAL
        self.last_hd = 0
        self.last_dm = 0
        self.last_fc = 0
        self.last_nf = 0
        self.last_outcome = "none"
        self.reset_due = False
        self.cleared_since_frame = False
        self.records_current = False
        self.pair_current = [False, False]

    # ------------------------------------------------------------------------
    # Register access
    # ------------------------------------------------------------------------
    def write_register(self, index, data):
        if self.reset_due:
            raise ScenarioError("a frame cut off by reset must be followed by R")
        data &= MASK32
        if index == REG_CLEAR:
            self.cleared_since_frame = True
            for i in range(COUNTERS):
                if data >> i & 1:
                    self.counters[i] = 0
                    self.undetermined.discard(i)
        elif index in WRITABLE:
            self.registers[index] = data & WRITABLE[index][0]

    def read_register(self, index):
        if index == REG_ID:
            return ID_VALUE
        if index in WRITABLE:
            return self.registers[index]
        if index == REG_STATUS:
            pending = self.hold is not None and self.hold.packet is not None
            return (int(self.hist_valid) << 1 | self.last_class << 2
                    | int(self.detector.fade) << 4 | int(pending) << 5)
        if REG_COUNTER <= index < REG_COUNTER + COUNTERS:
            i = index - REG_COUNTER
            if i == ACTIVE_CYCLES or i in self.undetermined:
                raise UnsettledCase(f"counter 0x{index:02X} depends on cycle timing")
            return self.counters[i]
        if index == REG_FEATURES:
            return self.last_hd | (self.last_dm & 0xFFFF) << 16
        if index == REG_COUNTS:
            return self.last_fc | self.last_nf << 16
        return 0

    def count(self, counter, amount=1):
        self.counters[counter] = (self.counters[counter] + amount) & MASK32

    # ------------------------------------------------------------------------
    # Result output held low
    # ------------------------------------------------------------------------
    def hold_output(self, packets):
        """res_ready low until the next `packets` packets have been generated."""
        if packets < 1 or self.hold is not None:
            raise ScenarioError("output hold needs a count of at least 1 and no hold open")
        self.hold = OutputHold(packets)

    def release_output(self):
        if self.hold is not None and self.hold.packet is not None:
            self.sent.append(self.hold.packet)
        self.hold = None

    def offer_packet(self, packet):
        if self.hold is None:
            self.sent.append(packet)
            return
        if self.hold.packet is None:
            self.hold.packet = packet
        else:
            self.count(PKT_DROP_COUNT)
        self.hold.remaining -= 1
        if self.hold.remaining == 0:
            self.release_output()

    def finish(self):
        if self.reset_due:
            raise ScenarioError("a frame cut off by reset must be followed by R")
        self.release_output()

    # ------------------------------------------------------------------------
    # Histograms
    # ------------------------------------------------------------------------
    def hist_read(self, pair):
        macro, address, half = self.hist_map
        return self.hist_mem[macro + 2 * pair, address, half].astype(np.int64)

    def hist_store(self, pair, counts, write):
        macro, address, half = self.hist_map
        if write:
            value = counts
        else:
            value = self.hist_read(pair) + counts
        self.hist_mem[macro + 2 * pair, address, half] = (value & MASK32).astype(np.uint32)

    def hist_frame(self, cur, pair, bw_log2, bh_log2):
        """Region histograms of one frame: the first line of each region row writes, others add."""
        lines, width = cur.shape
        bins = self.hist_bins
        block_row = np.arange(lines) >> bh_log2
        region_row = REGION_ROW[block_row]
        region_col = np.arange(width) // (15 << bw_log2)
        cell = (region_row[:, None] * 4 + region_col[None, :]) * bins + (cur >> self.bin_shift)

        first = np.zeros(lines, dtype=bool)
        first[[rr << bh_log2 for rr in REGION_FIRST]] = True
        first_counts = np.bincount(cell[first].ravel(), minlength=REGIONS * bins)
        rest_counts = np.bincount(cell[~first].ravel(), minlength=REGIONS * bins)
        self.hist_store(pair, first_counts.reshape(REGIONS, bins), write=True)
        self.hist_store(pair, rest_counts.reshape(REGIONS, bins), write=False)

    # ------------------------------------------------------------------------
    # One frame
    # ------------------------------------------------------------------------
    def frame(self, cur, prev, lines, me_base=0, me_mode=0, kind=KIND_NORMAL):
        """Run one frame; cur and prev are Descriptors or lines x width arrays."""
        if self.reset_due:
            raise ScenarioError("a frame cut off by reset must be followed by R")
        if me_mode not in ME_BEATS or not KIND_NORMAL <= kind <= KIND_SOF_EOL:
            raise ScenarioError(f"me_mode {me_mode} or kind {kind} out of range")
        report = FrameReport(index=len(self.frames), kind=kind, me_mode=me_mode)
        self.frames.append(report)
        geometry = self.registers[REG_GEOMETRY]
        bw_log2 = geometry & 7
        bh_log2 = (geometry >> 4) & 7
        enabled = bool(self.registers[REG_CTRL] & 1)
        beats = ME_BEATS[me_mode]
        cleared = self.cleared_since_frame
        self.cleared_since_frame = False

        # stray estimator frame ahead of this one, sent in the last frame's tail
        if me_mode == 4:
            if self.mark_open:
                raise UnsettledCase("stray match errors in the tail of an accepted frame without "
                                    "match errors belong to that frame")
            self.count(ME_DISCARD_COUNT, ME_STRAY_BEATS)
        self.mark_open = False

        # acceptance at px_sof
        if not enabled:
            accepted = False
            report.outcome = "dropped (disabled)"
        elif kind == KIND_BUSY:
            if self.last_outcome != "complete":
                raise ScenarioError("a frame sent while busy must follow a frame that completes")
            if cleared:
                raise UnsettledCase("a counter clear in the previous frame's tail races its counts")
            accepted = False
            self.count(DROP_COUNT)
            report.outcome = "dropped (busy)"
        elif not geometry_legal(geometry):
            accepted = False
            self.count(MALFORMED_COUNT)
            report.outcome = "dropped (illegal geometry)"
        else:
            accepted = True

        # The me_sof beat comes after this px_sof, so it carries this frame's
        # mark. Beats of a dropped frame are discarded.
        attached = accepted and beats > 0
        if beats and not accepted:
            self.count(ME_DISCARD_COUNT, beats)

        if not accepted:
            self.hist_valid = False
            self.last_outcome = "dropped"
            if kind == KIND_RESET:
                self.reset_due = True
            return report

        # frame context
        ctx = decode_thresholds(self.registers)
        ref_valid = self.hist_valid and geometry == self.last_geometry
        if geometry != self.last_geometry:
            self.hist_valid = False
        self.last_geometry = geometry
        pair = self.parity
        self.parity ^= 1
        report.ref_valid = ref_valid
        bw = 1 << bw_log2
        bh = 1 << bh_log2

        if kind == KIND_RESET:
            self.reset_due = True
            self.pair_current[pair] = False
            self.records_current = False
            self.last_outcome = "cut"
            report.outcome = "cut off by reset"
            return report

        if kind == KIND_MALFORMED:
            if lines < 4:
                raise ScenarioError("a frame with a short line 3 needs at least 4 lines")
            # no block row completes before line 3, so no record is written
            self.abort()
            self.pair_current[pair] = False
            if attached:
                self.count(ME_DISCARD_COUNT, beats)
            # lines 0 to 2 and the beats of line 3 ahead of its early px_eol
            self.count(PIXEL_COUNT, 4 * (4 * 15 * bw - 2))
            report.outcome = "aborted (short line 3)"
            return report

        if kind in SOF_ABORTS:
            # the aborting beat is the first, so no beat is counted and nothing is written
            self.abort()
            self.pair_current[pair] = False
            if attached:
                self.count(ME_DISCARD_COUNT, beats)
            report.outcome = f"aborted ({SOF_ABORTS[kind]})"
            return report

        if not lines_legal(bh_log2, lines):
            self.abort()
            self.pair_current[pair] = False
            self.records_current = False
            self.undetermined |= {ME_MISSING_COUNT, ME_DISCARD_COUNT}
            # the aborting beat (px_eof, or the first beat of line 34 bh) is not counted
            beats_taken = 15 * bw * min(lines, 34 * bh) - (lines <= 33 * bh)
            self.count(PIXEL_COUNT, 4 * beats_taken)
            report.outcome = f"aborted (H = {lines} outside {33 * bh + 1} .. {34 * bh})"
            report.notes.append(report.outcome + ": match-error counters become undetermined")
            return report

        self.complete(report, ctx, cur, prev, lines, bw_log2, bh_log2, pair,
                      me_base, beats, attached, ref_valid)

        # without an me_sof the mark stays open until block 2,039 is requested
        self.mark_open = not attached
        return report

    def abort(self):
        self.count(MALFORMED_COUNT)
        self.hist_valid = False
        self.last_outcome = "aborted"

    # ------------------------------------------------------------------------
    # Complete frame: fits, histograms, detector, packet
    # ------------------------------------------------------------------------
    def complete(self, report, ctx, cur, prev, lines, bw_log2, bh_log2, pair,
                 me_base, beats, attached, ref_valid):
        width = BLOCK_COLUMNS << bw_log2
        if isinstance(cur, scenes.Descriptor):
            cur = scenes.render(cur, width, lines)
        if isinstance(prev, scenes.Descriptor):
            prev = scenes.render(prev, width, lines)
        if cur.shape != (lines, width) or prev.shape != (lines, width):
            raise ScenarioError(f"frame arrays must be {lines} x {width}")
        if min(cur.min(), prev.min()) < 0 or max(cur.max(), prev.max()) > 1023:
            raise ScenarioError("luma outside 0 .. 1023")

        # block sums and fits
        sums = block_sums(cur, prev, bw_log2, bh_log2)
        g, o, r, flat = fit_blocks(sums["n"], sums["sx"], sums["sy"],
                                   sums["sxx"], sums["syy"], sums["sxy"])

        # match errors
        me = np.full(BLOCKS, ME_ABSENT, dtype=np.int64)
        present = np.zeros(BLOCKS, dtype=bool)
        if attached:
            used = min(beats, BLOCKS)
            me[:used] = scenes.match_errors(me_base, used)
            present[:used] = True
            self.count(ME_MISSING_COUNT, BLOCKS - used)
            self.count(ME_DISCARD_COUNT, beats - used)
        else:
            self.count(ME_MISSING_COUNT, BLOCKS)

        # record compare and overwrite
        if ref_valid:
            assert self.records_current, "compare against records of an unfinished frame"
            rec_g, rec_valid, rec_flat = unpack_records(self.records)
            fc = (~flat & rec_valid & ~rec_flat & (r <= ctx.res_max)
                  & (np.abs(g - 4096) >= ctx.gain_min) & (np.abs(g - rec_g) <= ctx.gain_tol)
                  & (me <= ctx.me_max))
        else:
            fc = np.zeros(BLOCKS, dtype=bool)
        self.records = pack_records(g, o, flat, r, me)
        self.records_current = True

        # region results
        block_region = (REGION_ROW[:, None] * 4 + np.arange(BLOCK_COLUMNS)[None, :] // 15).ravel()
        nonflat = ~flat
        regions = []
        for k in range(REGIONS):
            inside = block_region == k
            nonflat_count = int(np.count_nonzero(inside & nonflat))
            fade_count = int(np.count_nonzero(inside & fc))
            if nonflat_count:
                gain = tdiv(int(g[inside & nonflat].sum()), nonflat_count)
                offset = tdiv(int(o[inside & nonflat].sum()), nonflat_count)
            else:
                gain = 4096
                offset = tdiv(int(o[inside].sum()), int(np.count_nonzero(inside)))
            regions.append((gain, offset, nonflat_count, fade_count))

        # histograms and distance
        self.hist_frame(cur, pair, bw_log2, bh_log2)
        self.pair_current[pair] = True
        if ref_valid:
            assert self.pair_current[1 - pair], "distance against an unfinished histogram"
            hd_sum = int(np.abs(self.hist_read(pair) - self.hist_read(1 - pair)).sum())
        else:
            hd_sum = 0

        # frame features
        npix = width * lines
        nf = int(np.count_nonzero(nonflat))
        fc_count = int(np.count_nonzero(fc))
        sxf = int(sums["sx"].sum())
        syf = int(sums["sy"].sum())
        me_n = int(np.count_nonzero(present))
        me_sum = int(me[present].sum())
        hd = min(65535, (hd_sum * 32768) // npix) if ref_valid else 0
        dm = sat_s16(tdiv((syf - sxf) * 16, npix))
        me_mean = me_sum // me_n if me_n else ME_ABSENT
        fade_event = ref_valid and fc_count > 0 and fc_count * 256 >= ctx.fade_frac * nf

        cls = detect(self.detector, ctx, ref_valid, hd, dm, me_mean, fade_event)
        fade = self.detector.fade

        # packet
        packet = [class_beat(cls, ref_valid, fade, self.sequence, hd, dm, me_mean)]
        packet += [region_beat(*region) for region in regions]
        self.sequence = (self.sequence + 1) & 0xFF
        self.count(FRAME_COUNT)
        self.count(PIXEL_COUNT, npix)
        self.offer_packet(packet)

        # history and status
        self.hist_valid = True
        self.last_outcome = "complete"
        self.last_class = cls
        self.last_hd = hd
        self.last_dm = dm & 0xFFFF
        self.last_fc = fc_count
        self.last_nf = nf

        report.outcome = "complete"
        report.cls = cls
        report.fade = fade
        report.hd = hd
        report.dm = dm
        report.me_mean = me_mean
        report.fc = fc_count
        report.nf = nf
        report.hd_sum = hd_sum
        report.pair = pair
        report.packet = packet
        report.regions = regions
        report.blocks = dict(sums, g=g, o=o, r=r, flat=flat, me=me, fc=fc)


# ============================================================================
# Invariants
# ============================================================================
def check_histogram_totals(model, pair, bw_log2, bh_log2, lines):
    totals = model.hist_read(pair).sum(axis=1)
    expected = region_pixel_counts(bw_log2, bh_log2, lines)
    if not np.array_equal(totals, expected):
        raise AssertionError(f"histogram totals {totals.tolist()} differ from region pixels {expected.tolist()}")


def check_flat_blocks(report):
    blocks = report.blocks
    n = blocks["n"]
    cxx = n * blocks["sxx"] - blocks["sx"] * blocks["sx"]
    flat = cxx < 4 * n * n
    step = np.clip(tdiv_array((blocks["sy"] - blocks["sx"]) * 16, n), -32768, 32767)
    if not np.array_equal(flat, blocks["flat"]):
        raise AssertionError("flat flags differ from N Sxx - Sx Sx < 4 N^2")
    if not np.all(blocks["g"][flat] == 4096):
        raise AssertionError("a flat block has a gain other than 4096")
    if not np.array_equal(blocks["o"][flat], step[flat]):
        raise AssertionError("a flat block's offset is not its mean luma step")
    for k, (gain, _, nonflat, _) in enumerate(report.regions):
        beat = report.packet[1 + k]
        if nonflat == 0 and (gain != 4096 or not beat >> 48 & 1):
            raise AssertionError(f"flat region {k} lacks gain 4096 or its flat bit")
