#!/usr/bin/env python3
# =============================================================================
# loop_clock_report.py : loop and clock datasheet from flat check logs
# =============================================================================

import argparse
import hashlib
import re
import sys
import textwrap
import tomllib
from pathlib import Path

TILES = 16
ROWS = 4
EDGE_LOOPS = ("running_max", "running_sum")
CLOCKS = ("clk", "ring_clk")
LOOP_CORNERS = ("SS", "FF")
CLOCK_CORNERS = ("SS", "TT", "FF")


class ReportError(Exception):
    pass


# -----------------------------------------------------------------------------
# Log parsing
# -----------------------------------------------------------------------------

def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None


def require(pairs, keys, where):
    absent = [key for key in keys if key not in pairs]
    if absent:
        raise ReportError(f"{where}: no " + ", ".join(absent))


def store(figures, key, value, where):
    if key in figures:
        raise ReportError(f"{where}: second figure for {key}")
    figures[key] = value


def read_log(path, corner, verdict):
    if not path.is_file():
        raise ReportError(f"missing log {path}")
    header = None
    figures = []
    inputs = []
    verdict_seen = None
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        if line.startswith(verdict + " "):
            verdict_seen = line
        if not line.startswith("figure"):
            continue
        words = line.split()
        fields = words[1:]
        if words[0] != "figure" or not fields:
            raise ReportError(f"{where}: unparsed line '{line}'")
        pairs = {}
        for field in fields:
            match = re.fullmatch(r"([a-z_]+)=(\S*)", field)
            if not match or not match.group(2):
                raise ReportError(f"{where}: unparsed field '{field}' in '{line}'")
            if match.group(1) in pairs:
                raise ReportError(f"{where}: '{match.group(1)}' given twice")
            pairs[match.group(1)] = match.group(2)
        if pairs.get("corner") != corner:
            raise ReportError(f"{where}: corner {pairs.get('corner')}, {corner} expected")
        if "input" in pairs:
            inputs.append(pairs["input"])
        elif "parasitics" in pairs:
            require(pairs, ("source",), where)
            if header is not None:
                raise ReportError(f"{where}: second header line")
            header = pairs
        else:
            figures.append((where, pairs))
    if header is None:
        raise ReportError(f"{path}: no header figure line")
    if header["parasitics"] != "extracted":
        raise ReportError(f"{path}: parasitics '{header['parasitics']}', the routed layout is needed")
    if verdict_seen is None:
        raise ReportError(f"{path}: no '{verdict}' verdict line")
    if not inputs:
        raise ReportError(f"{path}: no input files named")
    for name in inputs:
        if not Path(name).is_file():
            raise ReportError(f"{path}: input {name} is gone")
        if Path(name).stat().st_mtime > path.stat().st_mtime:
            raise ReportError(f"{path}: input {name} was written after the check ran")
    header["inputs"] = tuple(inputs)
    return header, figures, verdict_seen


def flat_figures(path, corner):
    header, figures, verdict = read_log(path, corner, "flat timing " + corner + ":")
    accumulator = {}
    edge = {}
    whole = {}
    for where, pairs in figures:
        if pairs.get("loop") == "accumulator":
            require(pairs, ("tile", "slack_ps"), where)
            tile = int(number(pairs["tile"], where))
            store(accumulator, tile, number(pairs["slack_ps"], where), where)
        elif pairs.get("loop") in EDGE_LOOPS:
            require(pairs, ("row", "slack_ps", "bits"), where)
            key = (int(number(pairs["row"], where)), pairs["loop"])
            store(edge, key, (number(pairs["slack_ps"], where), int(number(pairs["bits"], where))), where)
        elif pairs.get("check") in ("setup", "hold"):
            require(pairs, ("wns_ps", "tns_ps", "failing"), where)
            store(whole, pairs["check"], (number(pairs["wns_ps"], where), number(pairs["tns_ps"], where),
                                          int(number(pairs["failing"], where))), where)
        else:
            raise ReportError(f"{where}: unknown figure {pairs}")
    extra = sorted(set(accumulator) - set(range(TILES))) + sorted(set(edge) - {(row, loop) for row in range(ROWS)
                                                                              for loop in EDGE_LOOPS})
    if extra:
        raise ReportError(f"{path}: figures for unknown tiles or rows {extra}")
    missing = [f"accumulator tile {tile}" for tile in range(TILES) if tile not in accumulator]
    missing += [f"{loop} row {row}" for row in range(ROWS) for loop in EDGE_LOOPS if (row, loop) not in edge]
    missing += [check for check in ("setup", "hold") if check not in whole]
    if missing:
        raise ReportError(f"{path}: no figure for " + ", ".join(missing))
    return header, accumulator, edge, whole, verdict


def clock_figures(path, corner):
    header, figures, verdict = read_log(path, corner, "clock tree " + corner + ":")
    clocks = {}
    wanted = ("sinks", "flops", "arrival_min_ps", "arrival_mean_ps", "arrival_max_ps", "flop_mean_ps",
              "insertion_ps", "insertion_limit_ps", "skew_ps", "skew_limit_ps")
    slew_keys = ("spare_clock_slew_ps", "own_clock_slew_ps", "spare_flops")
    slew = {}
    for where, pairs in figures:
        if "spare_clock_slew_ps" in pairs:
            require(pairs, slew_keys, where)
            store(slew, "spare", {key: number(pairs[key], where) for key in slew_keys}, where)
            continue
        clock = pairs.get("clock")
        if clock not in CLOCKS:
            raise ReportError(f"{where}: unknown figure {pairs}")
        require(pairs, wanted, where)
        store(clocks, clock, {key: number(pairs[key], where) for key in wanted}, where)
    missing = [clock for clock in CLOCKS if clock not in clocks]
    if "spare" not in slew:
        missing.append("the spare flops' clock-pin slew")
    if missing:
        raise ReportError(f"{path}: no figure for clock " + ", ".join(missing))
    clocks["spare slew"] = slew["spare"]
    return header, clocks, verdict


# -----------------------------------------------------------------------------
# Limits of the specification
# -----------------------------------------------------------------------------

def clock_limits(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    for clock in limits.get("timing", {}).get("clock", []):
        if clock.get("name") == "clk" and "func" in clock.get("modes", []):
            hold, setup = clock["uncertainty_ns"]
            return clock["period_ns"] * 1000, setup * 1000
    raise ReportError(f"{path}: no functional clk entry")


# -----------------------------------------------------------------------------
# Formatting
# -----------------------------------------------------------------------------

def ps(value):
    return f"{value:+,.1f}" if value < 0 else f"+{value:,.1f}"


def plain(value):
    return f"{value:,.1f}"


def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def para(text):
    return textwrap.fill(" ".join(text.split()), 78)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def tile_place(tile):
    side = "east" if tile // 8 else "west"
    row = "south" if (tile // 4) % 2 else "north"
    return side, row, str(tile % 4 + 1)


# -----------------------------------------------------------------------------
# Datasheet
# -----------------------------------------------------------------------------

def write_sheet(args):
    logs = Path(args.logs)
    period, uncertainty = clock_limits(args.limits)
    if not args.tile_run.strip() or not args.top_run.strip():
        raise ReportError("name the tile's and the top's layout runs (TILE_RUN=, TOP_RUN=)")

    sources = set()
    inputs = set()
    verdicts = []
    flat = {}
    for corner in LOOP_CORNERS:
        header, accumulator, edge, whole, verdict = flat_figures(logs / f"flat-timing-{corner.lower()}.log", corner)
        sources.add(header["source"])
        inputs.add(header["inputs"])
        verdicts.append(verdict)
        flat[corner] = (accumulator, edge, whole)
    clocks = {}
    for corner in CLOCK_CORNERS:
        header, figures, verdict = clock_figures(logs / f"clock-tree-{corner.lower()}.log", corner)
        sources.add(header["source"])
        inputs.add(header["inputs"])
        verdicts.append(verdict)
        clocks[corner] = figures

    if len(sources) != 1:
        raise ReportError("the logs name different commits: " + ", ".join(sorted(sources)))
    source = sources.pop()
    if len(inputs) != 1:
        raise ReportError("the logs read different netlists or parasitics")
    input_rows = []
    for name in inputs.pop():
        digest = hashlib.sha256(Path(name).read_bytes()).hexdigest()
        input_rows.append([f"``{name}``", f"``{digest[:16]}``"])
    if source == "unknown" or source.endswith("+modified"):
        raise ReportError(f"the logs were made from '{source}', not from a clean commit")

    misses = []

    def judge(what, value, limit, below):
        met = value <= limit if below else value >= limit
        if not met:
            misses.append(f"{what}: {value:.1f} ps against {limit:.1f} ps")
        return "met" if met else "missed"

    accumulator_rows = []
    for tile in range(TILES):
        row = [str(tile), *tile_place(tile)]
        results = []
        for corner in LOOP_CORNERS:
            slack = flat[corner][0][tile]
            row.append(ps(slack))
            results.append(judge(f"tile {tile} accumulator loop at {corner}", slack, 0.0, below=False))
        row.append("met" if all(result == "met" for result in results) else "missed")
        accumulator_rows.append(row)

    edge_rows = []
    for row_index in range(ROWS):
        for loop in EDGE_LOOPS:
            bits = flat["SS"][1][(row_index, loop)][1]
            row = [str(row_index), loop.replace("_", " "), str(bits)]
            results = []
            for corner in LOOP_CORNERS:
                slack, _ = flat[corner][1][(row_index, loop)]
                row.append(ps(slack))
                results.append(judge(f"row {row_index} {loop} at {corner}", slack, 0.0, below=False))
            row.append("met" if all(result == "met" for result in results) else "missed")
            edge_rows.append(row)

    whole_rows = []
    for corner in LOOP_CORNERS:
        for check in ("setup", "hold"):
            wns, tns, failing = flat[corner][2][check]
            judge(f"flat {check} at {corner}", wns, 0.0, below=False)
            whole_rows.append([corner, check, ps(wns), plain(tns), str(failing)])

    arrival_rows = []
    limit_rows = []
    insertion_limits = set()
    skew_limits = set()
    for clock in CLOCKS:
        for corner in CLOCK_CORNERS:
            figure = clocks[corner][clock]
            insertion_limits.add(figure["insertion_limit_ps"])
            skew_limits.add(figure["skew_limit_ps"])
            arrival_rows.append([clock, corner, f"{int(figure['sinks']):,}", plain(figure["arrival_min_ps"]),
                                 plain(figure["arrival_mean_ps"]), plain(figure["arrival_max_ps"]),
                                 plain(figure["flop_mean_ps"])])
            insertion = judge(f"{clock} insertion at {corner}", figure["insertion_ps"],
                              figure["insertion_limit_ps"], below=True)
            skew = judge(f"{clock} skew at {corner}", figure["skew_ps"], figure["skew_limit_ps"], below=True)
            limit_rows.append([clock, corner, plain(figure["insertion_ps"]), plain(figure["insertion_limit_ps"]),
                               plain(figure["skew_ps"]), plain(figure["skew_limit_ps"]),
                               "met" if insertion == skew == "met" else "missed"])
    slew_rows = []
    for corner in CLOCK_CORNERS:
        figure = clocks[corner]["spare slew"]
        result = judge(f"spare flop clock-pin slew at {corner}", figure["spare_clock_slew_ps"],
                       figure["own_clock_slew_ps"], below=True)
        slew_rows.append([corner, f"{int(figure['spare_flops']):,}", plain(figure["spare_clock_slew_ps"]),
                          plain(figure["own_clock_slew_ps"]), result])
    if len(insertion_limits) != 1 or len(skew_limits) != 1:
        raise ReportError("the clock logs disagree on the insertion or skew limit")
    insertion_limit = insertion_limits.pop()
    skew_limit = skew_limits.pop()

    worst_ss = min(flat["SS"][0].values())
    worst_ff = min(flat["FF"][0].values())
    for verdict in verdicts:
        if not verdict.endswith(": pass"):
            misses.append(verdict)

    parts = []
    rule = "=" * 75
    parts.append(f".. {rule}\n.. loop_clock.rst : loop slack and clock insertion, generated\n.. {rule}")
    parts.append(".. Generated by scripts/loop_clock_report.py (make loop-clock-report) from the\n"
                 ".. logs of the flat checks. Run it again rather than editing this file.")
    parts.append("=" * 30 + "\nLoop Slack and Clock Insertion\n" + "=" * 30)

    parts.append(heading("1 Measurement", "="))
    parts.append(para(f"""
        The routed top is timed flat with all sixteen instances of the routed tile,
        each with its extracted parasitics, in one session a corner. The layout is
        that of tile run {args.tile_run} with top run {args.top_run}, and the figures
        were made at commit ``{source}`` by the following command."""))
    parts.append(f"::\n\n    {args.command}")
    parts.append("The netlists and parasitics that the checks read are listed in the following table.")
    parts.append(table(["File", "SHA-256 (first 16 digits)"], input_rows))
    parts.append(para(f"""
        Every slack is a setup slack at the core period of {period:,.0f} ps less
        {uncertainty:.0f} ps of uncertainty, with 5% on-chip variation, and the limit
        of every loop is a slack of zero. No multicycle path or retiming crosses a
        loop."""))

    parts.append(heading("2 Accumulator Loops", "="))
    parts.append(para("""
        The worst slack of the accumulator loop (shift, add, hold) over the sixteen
        PEs of each tile instance is given in the following table. Tile t stands on
        side t / 8, in tile row (t / 4) mod 2 and at rank t mod 4 + 1 from the
        spine."""))
    parts.append(table(["Tile", "Side", "Row", "Rank", "SS (ps)", "FF (ps)", "Result"], accumulator_rows))
    parts.append(para(f"The worst instance reads {ps(worst_ss)} ps at SS and {ps(worst_ff)} ps at FF."))

    parts.append(heading("3 Edge Unit Loops", "="))
    parts.append(para("""
        The running maximum and the running sum of the edge unit of each query row
        close in one cycle with the slacks in the following table."""))
    parts.append(table(["Row", "Loop", "Bits", "SS (ps)", "FF (ps)", "Result"], edge_rows))

    parts.append(heading("4 Clock Insertion and Skew", "="))
    parts.append(para("""
        Arrival is measured from the clk pin, or the ring_clk pin, to the clock pin
        of every flip-flop and of both SRAMs, midway between the early and the late
        arrival, where the two derates cancel. The arrivals at each corner are given
        in the following table. The flip-flop mean leaves out the SRAMs, as the
        reference of the port budgets does."""))
    parts.append(table(["Clock", "Corner", "Sinks", "Min (ps)", "Mean (ps)", "Max (ps)", "Flip-flop mean (ps)"],
                       arrival_rows))
    parts.append(para(f"""
        Insertion is the latest arrival with the late derate, and skew the spread of
        the midway arrivals. Both are held to the specification's
        {insertion_limit:.0f} ps and {skew_limit:.0f} ps, as the following table
        shows."""))
    parts.append(table(["Clock", "Corner", "Insertion (ps)", "Limit (ps)", "Skew (ps)", "Limit (ps)", "Result"],
                       limit_rows))
    parts.append(para("""
        The specification sets these limits at SS and FF. The TT rows give the clock
        latency for integration. The arrival at the two SRAM clock pins takes the
        pin load of the SRAM's typical-only model."""))

    parts.append(para("""
        The worst clock-pin slew of the spare flops is held to that of the design's
        own flip-flops at each corner, as the following table gives."""))
    parts.append(table(["Corner", "Spare flops", "Spare worst (ps)", "Own worst (ps)", "Result"], slew_rows))

    parts.append(heading("5 Whole Block", "="))
    parts.append(para("""
        The worst setup and hold slack over every path of the flat block is given in
        the following table."""))
    parts.append(table(["Corner", "Check", "WNS (ps)", "TNS (ps)", "Failing endpoints"], whole_rows))

    parts.append(heading("6 Verdicts", "="))
    parts.append("The checks ended with the following lines.")
    parts.append("::\n\n" + "\n".join("    " + verdict for verdict in verdicts))

    Path(args.out).write_text("\n\n".join(parts) + "\n")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True)
    parser.add_argument("--tile-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        misses = write_sheet(args)
    except (ReportError, KeyError, ValueError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL loop and clock datasheet: {error}")
        return 1
    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        print(f"loop and clock datasheet: FAIL ({len(misses)}), written to {args.out}")
        return 1
    print(f"loop and clock datasheet: pass, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
