#!/usr/bin/env python3
# ============================================================================
# run_case.py: expected results of one bench scenario
# ============================================================================
import argparse
import os
import sys
import time

import scd
import scenes

DEFAULT_LINES = 272

# record tag: number of fields
FIELDS = {"W": 2, "R": 0, "F": 17, "H": 1, "S": 1}

# F record: (lowest, highest) of each field
INT32 = (-(1 << 31), (1 << 32) - 1)
SCENE = (-(1 << 23), (1 << 23) - 1)
DESCRIPTOR_RANGES = [INT32, SCENE, SCENE, SCENE, SCENE, (0, 1 << 13), (0, 1023)]
FRAME_RANGES = DESCRIPTOR_RANGES * 2 + [(0, 65535), (0, 4), (0, 6)]
RANGES = {
    "W": [(0, 255), (0, (1 << 32) - 1)],
    "R": [],
    "F": FRAME_RANGES,
    "H": [(1, 1 << 13)],
    "S": [(1, 1 << 16)],
}


# ============================================================================
# Scenario file
# ============================================================================
def parse_int(token):
    text = token.lower()
    sign = -1 if text.startswith("-") else 1
    digits = text.lstrip("+-")
    if digits.startswith("0x"):
        return sign * int(digits[2:], 16)
    return sign * int(digits, 10)


def parse_scenario(text, name="scenario"):
    """Records as (line number, tag, values)."""
    records = []
    for number, raw in enumerate(text.splitlines(), 1):
        fields = raw.split("#", 1)[0].split()
        if not fields:
            continue
        tag, args = fields[0], fields[1:]
        if tag not in FIELDS:
            raise scd.ScenarioError(f"{name}:{number}: unknown record '{tag}'")
        if len(args) != FIELDS[tag]:
            raise scd.ScenarioError(f"{name}:{number}: {tag} takes {FIELDS[tag]} fields, not {len(args)}")
        try:
            values = [parse_int(arg) for arg in args]
        except ValueError:
            raise scd.ScenarioError(f"{name}:{number}: field is not an integer") from None
        for position, (value, (low, high)) in enumerate(zip(values, RANGES[tag]), 1):
            if not low <= value <= high:
                raise scd.ScenarioError(f"{name}:{number}: field {position} = {value} outside {low} .. {high}")
        records.append((number, tag, values))
    return records


# ============================================================================
# Scenario run
# ============================================================================
def run_scenario(records, name="scenario", hist_bins=64, trace=None, notes=sys.stderr):
    model = scd.ScdModel(hist_bins)
    lines = DEFAULT_LINES
    reset_due = False
    for number, tag, values in records:
        where = f"{name}:{number}"
        if reset_due and tag != "R":
            raise scd.ScenarioError(f"{where}: a frame cut off by reset must be followed by R")
        try:
            if tag == "W":
                model.write_register(values[0], values[1])
            elif tag == "R":
                model.reset()
                reset_due = False
            elif tag == "H":
                lines = values[0]
            elif tag == "S":
                model.hold_output(values[0])
            else:
                report = model.frame(scenes.Descriptor(*values[0:7]), scenes.Descriptor(*values[7:14]),
                                     lines, me_base=values[14], me_mode=values[15], kind=values[16])
                reset_due = values[16] == scd.KIND_RESET
                if trace:
                    print(f"{where}: {report.line()}", file=trace)
                for note in report.notes if notes else ():
                    print(f"{where}: note: {note}", file=notes)
        except (scd.ScenarioError, scd.UnsettledCase, ValueError) as exc:
            raise type(exc)(f"{where}: {exc}") from None
    if reset_due:
        raise scd.ScenarioError(f"{name}: a frame cut off by reset must be followed by R")
    model.finish()
    return model


def format_expected(model):
    lines = ["P " + " ".join(f"{beat:016x}" for beat in packet) for packet in model.sent]
    reported = (scd.FRAME_COUNT, scd.DROP_COUNT, scd.MALFORMED_COUNT,
                scd.ME_MISSING_COUNT, scd.ME_DISCARD_COUNT, scd.PKT_DROP_COUNT)
    counts = ["-" if i in model.undetermined else str(model.counters[i]) for i in reported]
    lines.append("C " + " ".join(counts))
    return "\n".join(lines) + "\n"


# ============================================================================
# Command line
# ============================================================================
def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the expected results of a scenario.")
    parser.add_argument("scenario", help="scenario file (.scn)")
    parser.add_argument("-o", "--output", help="expected results (.exp), default next to the scenario")
    parser.add_argument("--hist-bins", type=int, choices=(32, 64), default=64)
    parser.add_argument("--trace", action="store_true", help="print one line per frame")
    args = parser.parse_args(argv)

    output = args.output or os.path.splitext(args.scenario)[0] + ".exp"
    name = os.path.basename(args.scenario)
    start = time.monotonic()
    try:
        with open(args.scenario) as handle:
            records = parse_scenario(handle.read(), name)
        model = run_scenario(records, name, args.hist_bins, sys.stdout if args.trace else None)
    except (OSError, ValueError, scd.ScenarioError, scd.UnsettledCase) as exc:
        print(f"run_case: {exc}", file=sys.stderr)
        return 1

    text = format_expected(model)
    temporary = output + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, output)
    frames = sum(1 for _, tag, _ in records if tag == "F")
    print(f"{name}: {frames} frames, {len(model.sent)} packets, "
          f"{text.splitlines()[-1]}, {time.monotonic() - start:.2f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
