#!/usr/bin/env python3
import argparse


def listing(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--constant", action="append", default=[])
parser.add_argument("--reset", action="append", default=[])
parser.add_argument("--reset-cycles", type=int, default=4)
parser.add_argument("--hints", action="append", default=[])
parser.add_argument("--findings", required=True)
parser.add_argument("--wall", type=int, required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("output")
options = parser.parse_args()

# an x, an undriven net or a case pragma of the RTL may take any value
loose = {"x", "undriven", "full_case", "parallel_case"}
with open(options.findings) as handle:
    kinds = {line.split()[0] for line in handle if line.strip()}
golden_x = "dont_care" if kinds & loose else "free"

lines = [
    "input_paths:",
    "  - ['in/reference.v', 'in/reference.v.boxes']",
    "  - ['in/netlist.v', 'in/reference.v.boxes']",
    f"verilog_design1_top: '{options.top}'",
    f"verilog_design2_top: '{options.top}'",
    f"liberty_files: {listing(options.lib)}",
    "mode: replace",
    f"golden_x: {golden_x}",
    "coarse_cells: true",
    f"clock: {listing(options.clock)}",
    # several clocks: glitches and crossings are left to the crossing check
    "control_rule: off",
    "report_json: report.json",
    "log_file: eqcheck.log",
    f"budget_wall_s: {options.wall}",
    f"threads: {options.threads}",
]
if options.constant:
    pairs = ", ".join(pair.replace("=", ": ") for pair in options.constant)
    lines.append(f"constants: {{{pairs}}}")
if options.reset:
    pairs = ", ".join(pair.replace("=", ": ") for pair in options.reset)
    lines.append(f"reset: {{{pairs}}}")
    lines.append(f"reset_cycles: {options.reset_cycles}")
if options.hints:
    lines.append(f"hints: {listing(options.hints)}")

with open(options.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
