#!/usr/bin/env python3
# =============================================================================
# eco_cells.py : cells added, removed, resized and moved by the ECO
# =============================================================================
import argparse
import re
import sys

# Filler is removed and placed again around every change, so it is not
# counted
FILLER = re.compile(r"^sky130_fd_sc_hd__fill_\d+$")


def read_listing(path):
    cells = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"eco_cells: {path} can't be read: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 6 or not re.fullmatch(r"-?\d+", fields[2]) or not re.fullmatch(r"-?\d+", fields[3]):
            sys.exit(f"eco_cells: {path} line {number} not understood: {line[:80]}")
        name, master, x, y, orient, status = fields
        if name in cells:
            sys.exit(f"eco_cells: {path} line {number}: {name} is listed twice")
        cells[name] = (master, int(x), int(y), orient)
    if not cells:
        sys.exit(f"eco_cells: {path} lists no cell")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Compare the cells of the base and ECO databases")
    parser.add_argument("--base", required=True, help="listing of the base final database")
    parser.add_argument("--eco", required=True, help="listing of the ECO final database")
    parser.add_argument("--limit", type=int, default=300, help="most cells added or moved")
    parser.add_argument("--show", type=int, default=10, help="names printed of each kind")
    args = parser.parse_args()

    base = read_listing(args.base)
    eco = read_listing(args.eco)

    kinds = {"added": [], "removed": [], "resized": [], "moved": []}
    for name, (master, x, y, orient) in eco.items():
        if FILLER.match(master):
            continue
        if name not in base:
            kinds["added"].append(name)
            continue
        base_master, base_x, base_y, base_orient = base[name]
        if base_master != master:
            kinds["resized"].append(name)
        if (base_x, base_y, base_orient) != (x, y, orient):
            kinds["moved"].append(name)
    kinds["removed"] = [name for name, (master, *_) in base.items() if name not in eco and not FILLER.match(master)]

    for kind, names in kinds.items():
        masters = {}
        for name in names:
            master = (eco.get(name) or base[name])[0].replace("sky130_fd_sc_hd__", "")
            masters[master] = masters.get(master, 0) + 1
        summary = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
        print(f"eco_cells: {kind:8s} {len(names):6d}  {summary}")
        for name in sorted(names)[:args.show]:
            print(f"eco_cells:     {name}")

    disturbed = len(kinds["added"]) + len(kinds["moved"])
    if disturbed > args.limit:
        print(f"eco_cells: FAIL {disturbed} cells added or moved, over the limit of {args.limit}")
        sys.exit(1)
    print(f"eco_cells: PASS {disturbed} cells added or moved, limit {args.limit}")


if __name__ == "__main__":
    main()
