#!/usr/bin/env python3
# =============================================================================
# hold_correlation.py : flow against sign-off hold, endpoint by endpoint
# =============================================================================

import argparse
import collections
import csv
import re
import statistics
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
CLASSES = ["port_register", "scan_input", "register_to_register", "macro_pin", "output_port", "other"]
BARS = [2, 5, 10, 15, 23]
STREAMS = re.compile(r"^(key|value|query)_")


def clean(name):
    return name.replace("\\", "")


def read_side(path, corner=None):
    """{corner: {endpoint: (slack, class, startpoint)}}"""
    found = collections.defaultdict(dict)
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            key = corner or row["corner"]
            found[key][clean(row["endpoint"])] = (float(row["slack_ps"]), row["class"], clean(row["startpoint"]))
    return found


# Hold buffers
def read_netlist(path):
    """Cells as (master, name, {pin: net}) and the output ports."""
    text = Path(path).read_text()
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for port in match.group(2).split(","):
            outputs.add((port.strip(), bool(match.group(1))))
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body.strip(), re.S):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = clean(bit)
            else:
                pins[pin] = clean(net)
        cells.append((master, name.lstrip("\\"), pins))
    return cells, outputs


def hold_buffers(netlist, macros):
    """Each hold buffer with its master, class as count_hold_buffers.tcl gives it, and the endpoints it feeds."""
    cells, outputs = read_netlist(netlist)
    output_nets = {port for port, _ in outputs}
    output_buses = {port for port, bus in outputs if bus}
    loads = collections.defaultdict(list)
    buffers = {}
    for master, name, pins in cells:
        if name.startswith("hold"):
            buffers[name] = (master, pins.get("Y"))
        for pin, net in pins.items():
            outward = pin in ("Y", "QN", "Q", "CON", "SN") or master in macros and re.match(r"(rd|\w+_out)", pin)
            if not outward:
                loads[net].append((master, name, pin))

    def sinks(net, seen):
        found = []
        for master, name, pin in loads.get(net, []):
            if name in buffers and name not in seen:
                seen.add(name)
                found += sinks(buffers[name][1], seen)
            elif name not in buffers:
                found.append((master, name, pin))
        if net in output_nets or net.split("[")[0] in output_buses:
            found.append(("", net, ""))
        return found

    result = {}
    for name, (master, out) in buffers.items():
        classes = set()
        ends = []
        for sink_master, sink, pin in sinks(out, {name}):
            ends.append(f"{sink}/{pin}" if pin else sink)
            if not pin:
                classes.add("output_port")
            elif sink_master in macros:
                classes.add("scan_enable" if pin.startswith("scan_en") else "scan_in" if pin.startswith("scan_in") else "macro")
            elif sink_master.startswith("SDF"):
                classes.add({"D": "data", "SE": "scan_enable", "SI": "scan_in", "CLK": "clock"}.get(pin, "logic"))
            else:
                classes.add("logic")
        result[name] = (master, "+".join(sorted(classes)) or "unloaded", ends)
    return result


def spread(values):
    if not values:
        return "-"
    return f"{min(values):7.1f} {statistics.median(values):7.1f} {max(values):7.1f}"


def compare(level, mode, flow, signoff):
    for corner in CORNERS:
        if corner not in flow or corner not in signoff:
            continue
        here, there = flow[corner], signoff[corner]
        print(f"\n{level} {mode} {corner}: worst hold flow {min(v[0] for v in here.values()):.1f} ps, "
              f"sign-off {min(v[0] for v in there.values()):.1f} ps; endpoints flow {len(here)}, sign-off {len(there)}, "
              f"joined {len(here.keys() & there.keys())}")
        print(f"  {'class':22} {'count':>6} {'flow-so min  median     max':>25} {'so worst':>8} " + " ".join(f"<{bar:<4}" for bar in BARS)
              + "  flow<10: ends, flow-so max")
        for name in CLASSES:
            ends = [end for end, row in there.items() if row[1] == name]
            if not ends:
                continue
            gaps = [here[end][0] - there[end][0] for end in ends if end in here]
            slacks = [there[end][0] for end in ends]
            under = " ".join(f"{sum(s < bar for s in slacks):5d}" for bar in BARS)
            # Where the flow reads under 10 ps, the repair trusts it: a positive
            # gap there is the flow's optimism on the ends that bind.
            near = [here[end][0] - there[end][0] for end in ends if end in here and here[end][0] < 10]
            tail = f"{len(near):6d} {max(near):+7.2f}" if near else f"{0:6d}       -"
            print(f"  {name:22} {len(ends):6d} {spread(gaps):>25} {min(slacks):8.1f} {under}  {tail}")


def buffer_report(level, netlist, macros, signoff):
    buffers = hold_buffers(netlist, macros)
    print(f"\n{level} hold buffers: {len(buffers)}")
    table = collections.Counter((cls, master) for master, cls, _ in buffers.values())
    for cls in sorted({cls for cls, _ in table}):
        masters = ", ".join(f"{master} {count}" for (c, master), count in sorted(table.items()) if c == cls)
        print(f"  {cls:24} {sum(n for (c, _), n in table.items() if c == cls):6d}  {masters}")
    timing = signoff.get("FF", {})
    if not timing:
        return
    data = [ends for _, cls, ends in buffers.values() if cls == "data"]
    stream = sum(1 for ends in data if any(STREAMS.match(timing.get(end, (0, "", ""))[2]) for end in ends))
    port = sum(1 for ends in data if any(timing.get(end, (0, ""))[1] == "port_register" for end in ends))
    print(f"  data buffers on port registers {port}, of them key/value/query streams {stream}, other registers {len(data) - port}")
    padded = {end for _, _, ends in buffers.values() for end in ends if end in timing}
    slacks = sorted(timing[end][0] for end in padded)
    print(f"  padded endpoints {len(padded)}, FF func sign-off slack min {slacks[0]:.1f} median {statistics.median(slacks):.1f} max {slacks[-1]:.1f} ps")
    edges = [0, 5, 10, 15, 20, 25, 30, 40, 60, 100, 1e9]
    for low, high in zip(edges, edges[1:]):
        print(f"    {low:4.0f} to {high if high < 1e9 else 'up':>4} ps {sum(low <= s < high for s in slacks):6d}")
    chains = collections.Counter()
    for name, (_, _, ends) in buffers.items():
        for end in ends:
            chains[end] += 1
    for bar in (1, 2, 4, 8):
        print(f"    endpoints behind at least {bar} hold buffers: {sum(n >= bar for n in chains.values())}")


def main():
    parser = argparse.ArgumentParser(description="Joins flow and sign-off hold slack.")
    parser.add_argument("--measured", default="/var/cache/attn_meas")
    parser.add_argument("--levels", nargs="+", default=["attn_tile", "attn_array"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--buffers", action="store_true", help="also count hold buffers by class and master")
    args = parser.parse_args()
    measured = Path(args.measured)
    for level in args.levels:
        for mode in args.modes:
            flow = read_side(measured / "flow" / f"{level}.{mode}.tsv")
            signoff = {}
            for corner in CORNERS:
                path = measured / "signoff" / f"{level}.{mode}.{corner}.tsv"
                if path.exists():
                    signoff.update(read_side(path, corner))
            compare(level, mode, flow, signoff)
        if args.buffers:
            signoff = {}
            path = measured / "signoff" / f"{level}.func.FF.tsv"
            if path.exists():
                signoff = read_side(path, "FF")
            buffer_report(level, f"build/{level}/final/{level}.v", {"attn_tile", "fakeram_256x64"}, signoff)


if __name__ == "__main__":
    main()
