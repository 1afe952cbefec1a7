#!/usr/bin/env python3
"""Share of SLVT cells in each placed level and in the whole macro.

Fill, decap and tap cells have no function and are left out, as are the SRAMs and the tiles, whose
own cells are counted from the tile's DEF once for every instance in the top.
"""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def count(path):
    """Return (cells, SLVT cells, {macro master: instances}) of a DEF's components."""
    cells = 0
    slvt = 0
    macros = {}
    in_components = False
    declared = None
    seen = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
                declared = int(words[1])
                continue
            if not in_components:
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            if words[0] != "-":
                continue
            seen += 1
            master = words[2]
            if PHYSICAL.match(master):
                continue
            vt = CELL.search(master)
            if vt is None:
                macros[master] = macros.get(master, 0) + 1
                continue
            cells += 1
            slvt += vt.group(1) == "SL"
    if declared is None or seen != declared:
        raise ValueError(f"{path}: {seen} components read, {declared} declared")
    return cells, slvt, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="the tile's placed DEF")
    parser.add_argument("--top", required=True, help="the top's placed DEF")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        tile_cells, tile_slvt, _ = count(args.tile)
        top_cells, top_slvt, macros = count(args.top)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL slvt_share: {error}")
        sys.exit(1)
    tiles = macros.get("mti_tile", 0)
    if tile_cells == 0 or top_cells == 0 or tiles == 0:
        print(f"FAIL slvt_share: nothing to count ({tile_cells} tile cells, {top_cells} top cells, {tiles} tiles)")
        sys.exit(1)

    whole_cells = tiles * tile_cells + top_cells
    whole_slvt = tiles * tile_slvt + top_slvt
    shares = {
        "mti_tile": 100.0 * tile_slvt / tile_cells,
        "mti_top": 100.0 * top_slvt / top_cells,
        "macro": 100.0 * whole_slvt / whole_cells,
    }
    print(f"mti_tile: {tile_slvt} of {tile_cells} cells SLVT ({shares['mti_tile']:.1f}%), {args.tile}")
    print(f"mti_top: {top_slvt} of {top_cells} cells SLVT ({shares['mti_top']:.1f}%), {args.top}")
    print(f"macro: {whole_slvt} of {whole_cells} cells SLVT ({shares['macro']:.1f}%), {tiles} tiles and the top")

    worst = max(shares, key=shares.get)
    figures = ", ".join(f"{name} {share:.1f}%" for name, share in shares.items())
    verdict = "PASS" if shares[worst] <= args.limit else "FAIL"
    print(f"{verdict} slvt_share: {figures} (at most {args.limit:g}%)")
    sys.exit(verdict != "PASS")


if __name__ == "__main__":
    main()
