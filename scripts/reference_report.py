#!/usr/bin/env python3
# =============================================================================
# reference_report.py : the port budgets' reference registers, stage by stage
# =============================================================================
#
# Each layout stage writes the register that each scene's port budgets count
# from (reports/STAGE_reference.rpt); sign-off names its own in the
# constraints that it timed (timing/MODE/CORNER/effective.sdc). This report
# sets them side by side for each level, mode, corner and clock. It judges
# nothing: a missing or unparsed file stops it.

import argparse
import re
import sys
from pathlib import Path

STAGES = ["7_cts", "8_route", "8_hold", "9_finish"]
CORNERS = ["SS", "TT", "FF"]
REFERENCE = re.compile(r"-clock \[get_clocks \{?(\w+)\}?\].*-reference_pin \[get_pins \{([^}]+)\}\]")


def flow_choices(path):
    """{(mode, corner, clock): pin} from one stage's report"""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["scene", "clock", "reference_pin"]:
        sys.exit(f"unparsed header in {path}")
    found = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"unparsed line in {path}: {line}")
        scene, clock, pin = fields
        corner, _, mode = scene.partition("_")
        found[(mode or "func", corner.upper(), clock)] = pin
    return found


def signoff_choices(path, mode, corner):
    found = {}
    for line in Path(path).read_text().splitlines():
        if "-reference_pin" not in line:
            continue
        match = REFERENCE.search(line)
        if not match:
            sys.exit(f"unparsed reference in {path}: {line}")
        clock, pin = match.groups()
        if found.get((mode, corner, clock), pin) != pin:
            sys.exit(f"two reference pins for {clock} in {path}")
        found[(mode, corner, clock)] = pin
    if not found:
        sys.exit(f"no reference pin in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--levels", nargs="+", default=["attn_tile", "attn_array"])
    args = parser.parse_args()
    build = Path(args.build)
    for level in args.levels:
        stages = {}
        for stage in STAGES:
            path = build / level / "reports" / f"{stage}_reference.rpt"
            if not path.exists():
                sys.exit(f"missing {path}")
            stages[stage] = flow_choices(path)
        signoff = {}
        for mode in ("func", "shift"):
            for corner in CORNERS:
                path = build / "signoff" / level / "timing" / mode / corner / "effective.sdc"
                if not path.exists():
                    sys.exit(f"missing {path}")
                signoff.update(signoff_choices(path, mode, corner))
        print(f"{level}")
        same = 0
        for key in sorted(signoff):
            mode, corner, clock = key
            final = stages["9_finish"].get(key)
            verdict = "same" if final == signoff[key] else "differs"
            same += verdict == "same"
            print(f"  {mode:5} {corner} {clock:8} sign-off {signoff[key]}")
            for stage in STAGES:
                pin = stages[stage].get(key)
                if pin is None:
                    continue
                note = "" if pin == signoff[key] else "  (not sign-off's)"
                print(f"  {'':5} {'':2} {'':8} {stage:8} {pin}{note}")
            print(f"  {'':5} {'':2} {'':8} finish against sign-off: {verdict}")
        print(f"  {same} of {len(signoff)} finish choices are sign-off's")


if __name__ == "__main__":
    main()
