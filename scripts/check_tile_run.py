#!/usr/bin/env python3
# =============================================================================
# check_tile_run.py : the tile's whole sign-off run matches the tile in use
# =============================================================================
# The top's power and IR-drop checks give each tile the power of the tile's
# own sign-off run, but only while that run read the same GDS; otherwise they
# fall back to Liberty power with no more than a note (plan, section 10). This
# check fails unless the tile's last whole run passed and read the GDS that
# the top's layout holds now. Any missing or unreadable input fails it.

import argparse
import hashlib
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of the tile's sign-off run")
parser.add_argument("--gds", required=True, help="the tile's GDS that the top merges")
parser.add_argument("--key", required=True, help="the GDS path as the tile's configuration names it")
args = parser.parse_args()


def fail(text):
    print(f"tile-run-current: FAIL {text}")
    sys.exit(1)


try:
    with open(args.report) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"cannot read {args.report}: {error}")

try:
    with open(args.gds, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
except OSError as error:
    fail(f"cannot read {args.gds}: {error}")

verdict = report.get("verdict")
inputs = report.get("inputs")
if not isinstance(inputs, dict):
    fail(f"{args.report} lists no inputs")
if args.key not in inputs:
    fail(f"{args.report} names no input {args.key}")
if report.get("not_run"):
    fail(f"the tile's run left checks out: {report['not_run']}")
if verdict != "PASS":
    fail(f"the tile's run says {verdict}, not PASS")
if inputs[args.key] != digest:
    fail(f"{args.gds} ({digest[:12]}) is not the GDS that the tile's run read ({inputs[args.key][:12]})")

print(f"tile GDS {digest[:12]} is the one that the tile's passing run read")
print("tile-run-current: pass")
