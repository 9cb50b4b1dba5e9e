#!/usr/bin/env python3
# =============================================================================
# bump_sources.py : supply bump feed points of the top for the IR run
# =============================================================================
"""Print the power.sources lines of the top's sign-off configuration.

Each rail is fed from bumps 50 um apart in x and y, the VSS rows half a pitch
above the VDD rows. A bump sits on its rail's M9 strap and is modelled by
feed points on every M9 strap of its net under a 16 um pad.
"""

import argparse
import re
import sys

PITCH = 50.0
PAD = 16.0
POINT_STEP = 4.0
ROW_START = {"VDD": 12.5, "VSS": 37.5}


def m9_straps(def_text, net):
    """Return (x centre, y low, y high) of each vertical M9 strap of a net."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    special = def_text[def_text.index("\nSPECIALNETS"):def_text.index("END SPECIALNETS")]
    match = re.search(rf"\n\s*- {net} ", special)
    if not match:
        sys.exit(f"FAIL no special net {net}")
    following = re.search(r"\n\s*- ", special[match.end():])
    block = special[match.start():match.end() + following.start() if following else len(special)]
    straps = []
    for width, x1, y1, x2, y2 in re.findall(
            r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
        if x2 not in ("*", x1):
            continue
        straps.append((int(x1) / units, int(y1) / units, int(y2) / units))
    if not straps:
        sys.exit(f"FAIL no vertical M9 strap on {net}")
    return sorted(set(straps))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    options = parser.parse_args()
    text = open(options.def_file).read()
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width, height = int(die.group(3)) / units, int(die.group(4)) / units

    columns = {"VDD": PITCH / 2, "VSS": PITCH}
    for net in ("VDD", "VSS"):
        straps = m9_straps(text, net)
        points = []
        bumps = 0
        x = columns[net]
        while x < width:
            y = ROW_START[net]
            while y + PAD / 2 <= height:
                # The bump is centred on the strap nearest its column.
                centre = min(straps, key=lambda strap: abs(strap[0] - x))[0]
                under = [strap for strap in straps if abs(strap[0] - centre) <= PAD / 2]
                offset = -PAD / 2
                while offset <= PAD / 2:
                    for strap_x, low, high in under:
                        if low <= y + offset <= high:
                            points.append((strap_x, y + offset))
                    offset += POINT_STEP
                bumps += 1
                y += PITCH
            x += PITCH
        print(f"# {net}: {bumps} bumps, {len(points)} feed points")
        print(f"sources.{net} = [")
        for strap_x, y in points:
            print(f'  ["M9", {strap_x:.3f}, {y:.3f}],')
        print("]")


if __name__ == "__main__":
    main()
