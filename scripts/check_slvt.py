#!/usr/bin/env python3
import os
import re
import sys

LIMIT_PCT = 28.0
TOP = "beckum_wcb"
PARTITION = "wcb_partition"
MACROS = {"fakeram_256x128", "fakeram7_256x32", "fakeregfile_32x46"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


class CannotRun(Exception):
    pass


def module_cells(path, module):
    """The cell name of every instance in one module of a netlist."""
    if not os.path.isfile(path):
        raise CannotRun(f"cannot read {path}")
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf"^\s*module\s+{module}\b(.*?)^\s*endmodule\b", text, re.M | re.S)
    if not match:
        raise CannotRun(f"{path} has no module {module}")
    return [cell for cell, _ in INSTANCE.findall(match.group(1)) if cell not in KEYWORDS]


def count(cells, level):
    """Standard cells (no taps, fill or decap), SLVT cells and partition placements."""
    standard = slvt = placements = 0
    for cell in cells:
        flavour = STANDARD_CELL.search(cell)
        if flavour:
            if cell.startswith(PHYSICAL):
                continue
            standard += 1
            slvt += flavour.group(1) == "SL"
        elif cell == PARTITION and level == TOP:
            placements += 1
        elif cell not in MACROS:
            raise CannotRun(f"the {level} netlist uses {cell}, which is neither a kit cell nor a known macro")
    return standard, slvt, placements


def main():
    try:
        partition = count(module_cells(os.environ["PARTITION_NETLIST"], PARTITION), PARTITION)
        top = count(module_cells(os.environ["TOP_NETLIST"], TOP), TOP)
    except (CannotRun, KeyError) as reason:
        print(f"FAIL slvt: {reason}")
        return 1
    if top[2] != 8:
        print(f"FAIL slvt: the top netlist places {top[2]} partitions, not 8")
        return 1

    copies = top[2]
    rows = [
        ("partition", partition[0], partition[1]),
        ("top's own", top[0], top[1]),
        (f"block ({copies} x partition + top)", copies * partition[0] + top[0], copies * partition[1] + top[1]),
    ]
    print(f"{'level':<32} {'cells':>9} {'SLVT':>9} {'share':>8}")
    failures = 0
    for level, cells, slvt in rows:
        share = 100.0 * slvt / cells if cells else 100.0
        print(f"{level:<32} {cells:9d} {slvt:9d} {share:7.2f}%")
        if share > LIMIT_PCT:
            print(f"FAIL slvt {level}: {share:.2f}% of cells are SLVT, over {LIMIT_PCT:.0f}%")
            failures += 1
    if failures:
        return 1
    print(f"PASS slvt: every level and the block at most {LIMIT_PCT:.0f}% SLVT")
    return 0


if __name__ == "__main__":
    sys.exit(main())
