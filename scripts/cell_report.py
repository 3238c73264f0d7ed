# ============================================================================
# cell_report.py: Vt mix, SLVT share and utilization
# ============================================================================
# Runs in OpenROAD's Python (openroad -python). Fill and tap cells carry no
# logic and are left out of the counts. The exit status is 1 where the SLVT
# share is over its limit and 2 where the report cannot be made.
import argparse
import re
import sys
from pathlib import Path

import odb

SLVT_LIMIT_PCT = 25.0
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="routed or placed database")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT_PCT, help="limit on the SLVT share, percent")
    args = parser.parse_args()

    if not Path(args.database).is_file():
        print(f"CELL REPORT FAIL: no database {args.database}")
        sys.exit(2)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    scale = block.getDefUnits()

    counts = {"L": 0, "R": 0, "SL": 0}
    cell_area = macro_area = 0.0
    macros = 0
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale**2
        if master.isBlock():
            macros += 1
            macro_area += area
            continue
        if PHYSICAL.match(master.getName()):
            continue
        flavour = FLAVOUR.search(master.getName())
        if not flavour:
            unknown.append(master.getName())
            continue
        counts[flavour[1]] += 1
        cell_area += area

    if unknown:
        print(f"CELL REPORT FAIL: {len(unknown)} cells of no known Vt, such as {sorted(set(unknown))[:3]}")
        sys.exit(2)
    cells = sum(counts.values())
    if cells == 0:
        print("CELL REPORT FAIL: no standard cells")
        sys.exit(2)

    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / scale**2
    die = block.getDieArea()
    slvt = 100 * counts["SL"] / cells

    print(f"database: {args.database}")
    print(f"  {'die':28s} {die.dx() / scale:9.3f} x {die.dy() / scale:.3f} um")
    print(f"  {'core':28s} {core.dx() / scale:9.3f} x {core.dy() / scale:.3f} um")
    print(f"  {'standard cells':28s} {cells:9d}")
    for flavour, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"  {name + ' cells':28s} {counts[flavour]:9d}  {100 * counts[flavour] / cells:5.1f}%")
    print(f"  {'macros':28s} {macros:9d}")
    print(f"  {'cell area':28s} {cell_area:9.0f} um2")
    print(f"  {'macro area':28s} {macro_area:9.0f} um2")
    print(f"  {'utilization':28s} {100 * (cell_area + macro_area) / core_area:9.2f}% of the core")

    if slvt > args.slvt_limit:
        print(f"CELL REPORT FAIL: SLVT share {slvt:.1f}% is over {args.slvt_limit:.0f}%")
        sys.exit(1)
    print(f"CELL REPORT PASS: SLVT share {slvt:.1f}% (limit {args.slvt_limit:.0f}%)")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"CELL REPORT FAIL: the report could not run ({type(error).__name__}: {error})")
        sys.exit(2)
