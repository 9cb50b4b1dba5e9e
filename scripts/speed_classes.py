#!/usr/bin/env python3
# =============================================================================
# speed_classes.py : worst setup slack of each path class
# =============================================================================

"""Sorts the endpoint list of speed_paths.tcl into the path classes of the
speed plan and prints the worst path of each class. The first rule that
matches a path's start and end names its class; a path that no rule names
stops the script."""

import argparse
import re
import sys

# Rules in order: (class, start pattern, end pattern)
TOP_RULES = [
    ("scan outputs, functional mode", r"", r"^scan_out\["),
    ("scan inputs", r"^scan_in\[", r""),
    ("normalizer divider", r"u_div_", r""),
    ("normalizer divider", r"", r"u_div_"),
    ("seq_keys, seq_start, seq_slot", r"^seq_", r""),
    ("rst_n to the SRAMs' ce_in", r"^rst_n$", r"u_sram\.u_ram/ce_in$"),
    ("rst_n to the reset registers", r"^rst_n$", r""),
    ("query stream", r"^query_", r""),
    ("key_valid, value_valid", r"^(key|value)_valid$", r""),
    ("key and value data inputs", r"^(key|value)_data\[", r""),
    ("out_ready, out stream", r"^out_ready$", r""),
    ("out_ready, out stream", r"", r"^out_(data|valid|last)"),
    ("ready outputs", r"", r"^[a-z]+_ready$"),
    ("ring and its ports", r"^ring_|u_ring\.", r""),
    ("ring and its ports", r"", r"^ring_|u_ring\."),
    ("top-level reset and port registers", r"^[a-z_]+(\[\d+\])?/QN?$", r""),
    ("score across the channel", r"u_tile/score_out\[", r""),
    ("rows into the tiles", r"^u_entry\.", r"u_tile/(key|value)_in\["),
    ("tile-to-tile row hops", r"u_tile/(key|value)_out\[", r""),
    ("p broadcast and its shift", r"", r"u_tile/bcast_in\["),
    ("SRAM read data", r"u_sram\.u_ram/rd_out", r""),
    ("SRAM inputs", r"", r"u_sram\.u_ram/"),
    ("clock gate enables", r"", r"/ENA$"),
    ("running_max loop", r"g_edge\[\d+\]\.u_edge\.", r"u_edge\.running_max"),
    ("running_sum loop", r"g_edge\[\d+\]\.u_edge\.", r"u_edge\.running_sum"),
    ("edge unit, not in the loops", r"u_edge\.", r""),
    ("edge unit, not in the loops", r"", r"u_edge\."),
    ("tile outputs", r"u_tile/", r""),
    ("tile inputs", r"", r"u_tile/"),
    ("normalizer", r"^u_norm\.", r""),
    ("entry", r"^u_entry\.", r""),
    ("p FIFO", r"^u_pfifo\.", r""),
    ("output buffer", r"^u_out_buf\.", r""),
    ("query buffer", r"^u_query_buf\.", r""),
    ("sequencer", r"^u_seq\.", r""),
]

TILE_RULES = [
    ("score_out port", r"", r"^score_out"),
    ("score_in port", r"^score_in\[", r""),
    ("bcast_out port", r"", r"^bcast_out\["),
    ("key_out, value_out ports", r"", r"^(key|value)_out\["),
    ("scan output", r"", r"^scan_out\["),
    ("key_in, value_in, bcast_in, rst_n", r"^(key_in|value_in|bcast_in|rst_n|scan_in)(\[|_valid|$)", r""),
    ("clock gate enables", r"", r"/ENA$"),
    ("accumulator loop", r"", r"accumulator_q"),
    ("row adder", r"", r"row_sum_q|score_q"),
    ("PV multiply", r"", r"pv_q"),
    ("QK multiply", r"", r"product_q"),
    ("register to register, other", r"", r""),
]


def endpoint_name(pin):
    # Synthesis's register suffix ($_DFF_P_ and the like) is dropped
    return re.sub(r"\$[^/]*(/[A-Z]+)$", r"\1", pin)


def classify(rules, start, end):
    for name, start_rule, end_rule in rules:
        if re.search(start_rule, start) and re.search(end_rule, end):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="endpoint list of speed_paths.tcl")
    parser.add_argument("--level", choices=("attn_tile", "attn_array"), required=True)
    args = parser.parse_args()

    rules = TILE_RULES if args.level == "attn_tile" else TOP_RULES
    worst = {}
    counts = {}
    with open(args.table) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["slack_ps", "start", "end"]:
            sys.exit(f"{args.table}: not an endpoint list of speed_paths.tcl")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                sys.exit(f"{args.table}:{number}: unparsed line")
            slack, start, end = float(fields[0]), fields[1], fields[2]
            start, end = endpoint_name(start), endpoint_name(end)
            name = classify(rules, start, end)
            if name is None:
                sys.exit(f"{args.table}:{number}: no class for {start} to {end}")
            counts[name] = counts.get(name, 0) + 1
            if name not in worst or slack < worst[name][0]:
                worst[name] = (slack, start, end)
    if not worst:
        sys.exit(f"{args.table}: no endpoint")

    print("class\tendpoints\tslack_ps\tstart\tend")
    for name, (slack, start, end) in sorted(worst.items(), key=lambda item: item[1][0]):
        print(f"{name}\t{counts[name]}\t{slack:.1f}\t{start}\t{end}")


if __name__ == "__main__":
    main()
