# ============================================================================
# cell_report.py: Vt mix, utilization and cells by unit and kind
# ============================================================================
# Runs in OpenROAD's Python (openroad -python). Fill and tap cells carry no
# logic and are left out of the counts. The exit status is 1 where the SLVT
# share is over its limit and 2 where the report cannot be made, which
# includes a cell that fits no kind below.
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import odb

SLVT_LIMIT_PCT = 25.0
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------
# Kinds by master name, without the Vt suffix
FILL_MASTER = r"FILLER\w*|DECAP\w*"
TAP_MASTER = r"TAPCELL\w*"
TIE_MASTER = r"TIE(HI|LO)x\w+"
ICG_MASTER = r"ICGx\w+"
FLOP_MASTER = r"(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*"
REPEATER_MASTER = r"(BUF|HB\d|INV|CKINVDC)x\w+"
COMBINATIONAL_MASTER = (r"(A2O1A1\w*|O2A1O1I|AND\d|AOI?\d+|OAI?\d+|NAND\d|NOR\d|OR\d|XN?OR2|MAJI?|FA|HA"
                        r"|BUF|HB\d|INV|CKINVDC)x\w+")

# Kinds by the last part of the instance name, each pattern with its source
CLOCK_NAMES = (
    ("clkbuf_root_*", r"clkbuf_root_\w+", "cts.tcl, stages at the clock ports"),
    ("clkbuf_sram_*", r"clkbuf_sram_\d+", "cts.tcl, SRAM clock pins"),
    ("clkbuf_branch_*", r"clkbuf_branch_\d+", "cts.tcl, gated branches"),
    ("clkbuf_trunk_*", r"clkbuf_trunk_\d+", "cts.tcl, register tree trunk"),
    ("clkbuf_sram_delay_*", r"clkbuf_sram_delay_\d+", "cts.tcl, SRAM clock delay"),
    ("clkbuf_sram_trim_*", r"clkbuf_sram_trim_\d+", "route_repair.tcl, SRAM clock trim"),
    ("clkbuf_leaf_*", r"clkbuf_leaf_\d+_.+", "tree leaves"),
    ("clkbuf_regs_*", r"clkbuf_regs_\d+_.+", "register clusters"),
    ("clkbuf_<level>_*", r"clkbuf_\d+_.+", "tree levels"),
    ("clkload*", r"clkload\d+", "dummy loads"),
    ("delaybuf_*", r"delaybuf_\d+_.+", "latency balancing"),
)
HOLD_NAMES = (
    ("hold*", r"hold\d*", "repair_timing -hold"),
    ("hold_mend_*", r"hold_mend_r\d+_\d+", "route_repair.tcl, leftover hold endpoints"),
)
REPAIR_NAMES = (
    ("rebuffer*", r"rebuffer\d*", "repair_timing -setup"),
    ("split*", r"split\d*", "repair_timing -setup"),
    ("clone*", r"clone\d*", "repair_timing -setup, gate copies"),
    ("place*", r"place\d+", "global_placement -timing_driven"),
    ("wire*", r"wire\d+", "repair_design"),
    ("max_length*", r"max_length\d+", "repair_design"),
    ("max_cap*", r"max_cap\d+", "repair_design"),
    ("load_slew*", r"load_slew\d+", "repair_design"),
    ("fanout*", r"fanout\d+", "repair_design"),
    ("input*", r"input\d+", "buffer_ports, port buffers"),
    ("output*", r"output\d+", "buffer_ports, port buffers"),
)
PORT_NAMES = ("input*", "output*")

KINDS = ("logic", "flops", "ICG", "clock", "hold", "repair", "tie")
PHYSICAL_KINDS = ("tap", "fill")

NAME_SPLIT = re.compile(r"(?<!\\)/")


def full(pattern):
    return re.compile(rf"^(?:{pattern})$")


class Rule:
    def __init__(self, kind, label, test, source):
        self.kind, self.label, self.test, self.source = kind, label, test, source


def make_rules():
    rules = []
    for kind, pattern in (("fill", FILL_MASTER), ("tap", TAP_MASTER), ("tie", TIE_MASTER),
                          ("ICG", ICG_MASTER), ("flops", FLOP_MASTER)):
        regex = full(pattern)
        rules.append(Rule(kind, f"master {pattern}", lambda cell, regex=regex: bool(regex.match(cell["master"])), ""))

    repeater = full(REPEATER_MASTER)
    combinational = full(COMBINATIONAL_MASTER)
    for kind, names in (("clock", CLOCK_NAMES), ("hold", HOLD_NAMES), ("repair", REPAIR_NAMES)):
        for label, pattern, source in names:
            regex = full(pattern)
            masters = combinational if label == "clone*" else repeater

            def test(cell, regex=regex, masters=masters):
                return bool(regex.match(cell["leaf"])) and bool(masters.match(cell["master"]))
            rules.append(Rule(kind, label, test, source))

    tool_names = [full(pattern) for _, pattern, _ in CLOCK_NAMES + HOLD_NAMES + REPAIR_NAMES]

    # Synthesized gates carry no tool name and come from the netlist
    def logic(cell):
        return (bool(combinational.match(cell["master"])) and cell["source"] in ("NONE", "NETLIST")
                and not any(regex.match(cell["leaf"]) for regex in tool_names))
    rules.append(Rule("logic", "combinational master, netlist source, no tool name", logic, "synthesis"))
    return rules


# ----------------------------------------------------------------------------
# Net walks
# ----------------------------------------------------------------------------
def is_buffer(inst):
    return re.match(r"(BUF|HB\d)x", inst.getMaster().getName()) is not None


def is_inverter(inst):
    return re.match(r"(INV|CKINVDC)x", inst.getMaster().getName()) is not None


# Input pins and ports at the end of the driven nets, walking on through
# every cell that through() accepts
def end_loads(inst, through):
    loads = []
    seen = set()
    stack = [inst]
    while stack:
        driver = stack.pop()
        for iterm in driver.getITerms():
            net = iterm.getNet()
            if not iterm.isOutputSignal() or net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            loads.extend(("port", bterm) for bterm in net.getBTerms() if bterm.getIoType() != "INPUT")
            for load in net.getITerms():
                if not load.isInputSignal():
                    continue
                if through(load.getInst()):
                    stack.append(load.getInst())
                else:
                    loads.append(("pin", load))
    return loads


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

    breakdown(block, scale, cells, cell_area, macros)

    if slvt > args.slvt_limit:
        print(f"CELL REPORT FAIL: SLVT share {slvt:.1f}% is over {args.slvt_limit:.0f}%")
        sys.exit(1)
    print(f"CELL REPORT PASS: SLVT share {slvt:.1f}% (limit {args.slvt_limit:.0f}%)")


def fail(message):
    print(f"CELL REPORT FAIL: {message}")
    sys.exit(2)


def breakdown(block, scale, cells, cell_area, macros):
    rules = make_rules()
    children = {child.getName() for child in block.getTopModule().getChildren()} if block.getTopModule() else set()

    # ------------------------------------------------------------------------
    # Kind of every instance
    # ------------------------------------------------------------------------
    kind_of = {}
    label_of = {}
    unit_of = {}
    area_of = {}
    unmatched = []
    ambiguous = []
    macro_insts = []
    for inst in block.getInsts():
        master = inst.getMaster()
        parts = NAME_SPLIT.split(inst.getName())
        if len(parts) > 1:
            if children and parts[0] not in children:
                fail(f"{inst.getName()} names no module instance of the top level")
            unit_of[inst.getId()] = parts[0]
        if master.isBlock():
            macro_insts.append(inst)
            continue
        cell = {
            "master": FLAVOUR.sub("", master.getName()),
            "leaf": parts[-1],
            "source": str(inst.getSourceType()),
        }
        hits = [rule for rule in rules if rule.test(cell)]
        if not hits:
            unmatched.append(f"{inst.getName()} ({master.getName()}, {cell['source']})")
            continue
        if len({rule.kind for rule in hits}) > 1:
            ambiguous.append(f"{inst.getName()} ({', '.join(rule.kind for rule in hits)})")
            continue
        kind_of[inst.getId()] = hits[0].kind
        label_of[inst.getId()] = hits[0].label
        area_of[inst.getId()] = master.getWidth() * master.getHeight() / scale**2

    if unmatched:
        fail(f"{len(unmatched)} instances fit no kind, such as {unmatched[:3]}")
    if ambiguous:
        fail(f"{len(ambiguous)} instances fit more than one kind, such as {ambiguous[:3]}")

    # Clock tree names must agree with the clock nets. Only clock gates and
    # tree buffers drive nets of sigType CLOCK in this flow.
    insts = {inst.getId(): inst for inst in block.getInsts()}
    disagree = []
    for key, kind in kind_of.items():
        inst = insts[key]
        drives_clock = any(iterm.isOutputSignal() and iterm.getNet() is not None
                           and iterm.getNet().getSigType() == "CLOCK" for iterm in inst.getITerms())
        if (kind == "clock") != drives_clock and kind != "ICG":
            disagree.append(f"{inst.getName()} ({kind}, {'drives' if drives_clock else 'no'} clock net)")
    if disagree:
        fail(f"{len(disagree)} clock tree names disagree with the clock nets, such as {disagree[:3]}")

    # ------------------------------------------------------------------------
    # Unit of the top-level cells
    # ------------------------------------------------------------------------
    # A cell at the top level takes the unit of the loads that it reaches
    # through further top-level buffers. Loads in more than one unit, or on
    # top-level logic, leave it with "top".
    unit_rule = {}
    for key, kind in kind_of.items():
        if key in unit_of:
            unit_rule[key] = "name"
            continue
        inst = insts[key]
        if kind in PHYSICAL_KINDS:
            unit_of[key], unit_rule[key] = "top", "physical"
            continue
        if label_of[key] in PORT_NAMES:
            unit_of[key], unit_rule[key] = "ports", "port buffer"
            continue
        reached = set()
        for what, load in end_loads(inst, lambda sink: is_buffer(sink) and sink.getId() not in unit_of):
            if what == "port":
                reached.add("ports")
            else:
                reached.add(unit_of.get(load.getInst().getId(), "top"))
        if len(reached) == 1 and "top" not in reached:
            unit_of[key], unit_rule[key] = reached.pop(), "loads"
        else:
            unit_of[key], unit_rule[key] = "top", "mixed loads" if reached else "no loads"

    # ------------------------------------------------------------------------
    # Hold buffers on macro inputs
    # ------------------------------------------------------------------------
    # Macro data and address pins are driven by inverters after the wrapper
    # flops, so the count is also given with inverters walked through.
    def reaches_macro(inst, through):
        return any(what == "pin" and load.getInst().getMaster().isBlock() for what, load in end_loads(inst, through))

    holds = [insts[key] for key, kind in kind_of.items() if kind == "hold"]
    hold_on_macro = sum(reaches_macro(inst, is_buffer) for inst in holds)
    hold_near_macro = sum(reaches_macro(inst, lambda sink: is_buffer(sink) or is_inverter(sink)) for inst in holds)

    # ------------------------------------------------------------------------
    # Sums
    # ------------------------------------------------------------------------
    table = defaultdict(Counter)
    kind_area = Counter()
    unit_area = Counter()
    rule_count = Counter()
    label_count = Counter()
    for key, kind in kind_of.items():
        table[unit_of[key]][kind] += 1
        kind_area[kind] += area_of[key]
        if kind in KINDS:
            unit_area[unit_of[key]] += area_of[key]
        rule_count[(unit_rule[key], kind)] += 1
        label_count[(kind, label_of[key])] += 1

    kind_total = Counter()
    for row in table.values():
        kind_total.update(row)
    standard = sum(kind_total[kind] for kind in KINDS)
    if standard != cells:
        fail(f"kinds sum to {standard} cells, the Vt count to {cells}")
    if abs(sum(kind_area[kind] for kind in KINDS) - cell_area) > 0.5:
        fail("kind areas do not sum to the cell area")
    if len(macro_insts) != macros:
        fail("macro count differs")
    if sum(kind_total.values()) + len(macro_insts) != len(insts):
        fail("not every instance has a kind")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    print()
    print("kind rules, on the master without its Vt suffix or the last part of the instance name")
    for rule in rules:
        count = label_count[(rule.kind, rule.label)]
        print(f"  {rule.kind:8s} {rule.label:56s} {count:8d}  {rule.source}".rstrip())
    print(f"  {'':8s} {'repeater masters for the named kinds, except clone*':56s} {REPEATER_MASTER}")
    print(f"  {'':8s} {'combinational masters':56s} {COMBINATIONAL_MASTER}")

    print()
    print("unit rules")
    rule_text = {
        "name": "hierarchical name, first part",
        "port buffer": "port buffer, to ports",
        "loads": "top level, unit of every load through buffers",
        "mixed loads": "top level, loads in several units or top",
        "no loads": "top level, no loads",
        "physical": "tap or fill, to top",
    }
    order = list(rule_text), KINDS + PHYSICAL_KINDS
    for (rule, kind), count in sorted(rule_count.items(),
                                      key=lambda item: (order[0].index(item[0][0]), order[1].index(item[0][1]))):
        print(f"  {rule_text[rule]:48s} {kind:8s} {count:8d}")

    units = sorted(unit for unit in table if sum(table[unit][kind] for kind in KINDS))
    units = [unit for unit in units if unit not in ("ports", "top")] + [unit for unit in ("ports", "top")
                                                                        if unit in units]
    print()
    print("standard cells by unit and kind")
    header = "".join(f"{kind:>8s}" for kind in KINDS)
    print(f"  {'unit':14s}{header}{'total':>9s}{'area um2':>10s}")
    for unit in units:
        row = "".join(f"{table[unit][kind]:8d}" for kind in KINDS)
        print(f"  {unit:14s}{row}{sum(table[unit][kind] for kind in KINDS):9d}{unit_area[unit]:10.1f}")
    print(f"  {'total':14s}{''.join(f'{kind_total[kind]:8d}' for kind in KINDS)}{standard:9d}"
          f"{sum(unit_area.values()):10.1f}")
    print(f"  {'area um2':14s}{''.join(f'{kind_area[kind]:8.1f}' for kind in KINDS)}"
          f"{sum(kind_area[kind] for kind in KINDS):9.1f}")

    print()
    print("outside the standard cells")
    print(f"  {'tap cells':28s} {kind_total['tap']:9d} {kind_area['tap']:9.1f} um2")
    print(f"  {'fill and decap cells':28s} {kind_total['fill']:9d} {kind_area['fill']:9.1f} um2")
    print(f"  {'macros':28s} {len(macro_insts):9d}")

    print()
    print(f"  {'hold buffers':28s} {kind_total['hold']:9d}")
    print(f"  {'  on macro inputs':28s} {hold_on_macro:9d}  through buffers only")
    print(f"  {'  on macro inputs':28s} {hold_near_macro:9d}  through buffers and inverters")

if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"CELL REPORT FAIL: the report could not run ({type(error).__name__}: {error})")
        sys.exit(2)
