#!/usr/bin/env python3
# =============================================================================
# slvt_share.py      SLVT share of cells in the final netlists
# =============================================================================

import argparse
import re
import sys
from collections import Counter

# Taps, fill and decap hold no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
STATEMENT = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(", re.S)

# Spare cells are left out, so that they do not dilute the share
SPARE = re.compile(r"^\\?spare_")


def read_modules(path, problems, spares):
    """{module: Counter of cell or module names} of one netlist; spare cells
    are counted by module in spares."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        cells = Counter()
        # The header up to its first semicolon is the port list
        for statement in body.split(";")[1:]:
            if not statement.strip():
                continue
            found = STATEMENT.match(statement)
            if not found:
                first = statement.split()[0]
                if first not in KEYWORDS:
                    problems.append(f"{path}: unparsed statement '{' '.join(statement.split())[:60]}'")
                continue
            if found.group(1) in KEYWORDS:
                continue
            if SPARE.match(found.group(2)):
                spares[name] += 1
            else:
                cells[found.group(1)] += 1
        modules[name] = cells
    if not modules:
        problems.append(f"{path}: no module")
    return modules


def flatten(name, modules, problems, seen=()):
    """Counter of kit cells under module name, copies of submodules included."""
    total = Counter()
    if name in seen:
        problems.append(f"module {name} instantiates itself")
        return total
    for cell, count in modules[name].items():
        if cell in modules:
            for inner, inner_count in flatten(cell, modules, problems, seen + (name,)).items():
                total[inner] += count * inner_count
        elif PHYSICAL.match(cell):
            continue
        elif KIT_CELL.match(cell):
            total[cell] += count
        else:
            problems.append(f"module {name}: unknown cell {cell}")
    return total


def own(name, modules):
    """Counter of kit cells placed in module name itself."""
    return Counter({cell: count for cell, count in modules[name].items()
                    if cell not in modules and KIT_CELL.match(cell) and not PHYSICAL.match(cell)})


def main():
    parser = argparse.ArgumentParser(description="SLVT share of each level's cells")
    parser.add_argument("--tile", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent")
    args = parser.parse_args()

    problems = []
    spares = Counter()
    modules = read_modules(args.tile, problems, spares)
    modules.update(read_modules(args.block, problems, spares))
    for name in ("attn_tile", "attn_grad"):
        if name not in modules:
            problems.append(f"no module {name}")
    if problems:
        for text in problems[:20]:
            print(f"  {text}")
        print("FAIL slvt-share")
        return 1

    levels = [("tile", flatten("attn_tile", modules, problems)),
              ("top, own cells", own("attn_grad", modules)),
              ("block, flat", flatten("attn_grad", modules, problems))]

    print("Cells counted: every kit cell of the final netlist but taps, fill, decap and spare cells.")
    print(f"Spare cells left out: {spares['attn_tile']} in the tile, {spares['attn_grad']} in the top's own cells.")
    print(f"{'Level':<16} {'Cells':>9} {'RVT':>9} {'LVT':>9} {'SLVT':>9} {'SLVT share':>11}")
    failed = list(problems)
    for level, cells in levels:
        flavours = Counter()
        for cell, count in cells.items():
            flavours[KIT_CELL.match(cell).group(1)] += count
        total = sum(flavours.values())
        if total == 0:
            failed.append(f"{level}: no cells counted")
            continue
        share = 100.0 * flavours["SL"] / total
        print(f"{level:<16} {total:>9} {flavours['R']:>9} {flavours['L']:>9} {flavours['SL']:>9} {share:>10.1f}%")
        if share > args.limit:
            failed.append(f"{level}: SLVT share {share:.1f}% over {args.limit:g}%")
    for text in failed[:20]:
        print(f"  {text}")
    print("FAIL slvt-share" if failed else "PASS slvt-share")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
