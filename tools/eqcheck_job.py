#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser(description="Write the equivalence job of a netlist against its RTL reference.")
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True, help="folder of the job; the reference lies in its in/ folder")
parser.add_argument("--hints", help="hints folder of the synthesis run")
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--scan", action="store_true", help="the netlist has stitched scan chains")
parser.add_argument("--wall", type=int, default=3600, help="time budget in seconds")
args = parser.parse_args()

work = os.path.realpath(args.work)
inputs = os.path.join(work, "in")
reference = os.path.join(inputs, "ref.v")
for path in [reference, reference + ".boxes", args.netlist] + args.lib:
    if not os.path.isfile(path):
        sys.exit(f"eqcheck job: missing input {path}")

# NETLIST COPY
# The layout drives scan_out, which the reference leaves out, so it becomes an inner wire here.
text = open(args.netlist).read()
header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"eqcheck job: no module {args.top} in {args.netlist}")
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port.strip("\\ ") != "scan_out"]
if len(kept) != len(ports):
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    text = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
with open(os.path.join(inputs, "net.v"), "w") as netlist:
    netlist.write(text)

# HINTS
hints = []
if args.hints:
    if not os.path.isdir(args.hints):
        sys.exit(f"eqcheck job: missing hints folder {args.hints}")
    target = os.path.join(inputs, "hints")
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(os.path.realpath(args.hints), target)
    hints = ["in/hints"]

# Keys that the hints ask for, such as how clock gates are read
needed = {}
if hints and os.path.isfile(os.path.join(inputs, "hints", "hints.lec")):
    for line in open(os.path.join(inputs, "hints", "hints.lec")):
        if line.startswith("# the job needs "):
            for pair in line[len("# the job needs "):].split(","):
                key, _, value = pair.partition(":")
                if value.strip():
                    needed[key.strip()] = value.strip()

# REFERENCE FINDINGS
# An x, an undriven net or a case pragma of the RTL may take any value, so the job must say so.
findings = reference + ".findings"
golden_x = "free"
if os.path.isfile(os.path.join(inputs, "ref.findings")):
    findings = os.path.join(inputs, "ref.findings")
if os.path.isfile(findings):
    kinds = {line.split()[0] for line in open(findings) if line.strip() and not line.startswith("#")}
    if kinds & {"x", "undriven", "full_case", "parallel_case", "z"}:
        golden_x = "dont_care"
    if "stop" in kinds:
        sys.exit("eqcheck job: the reference was not written (findings: stop)")

# JOB
def listing(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"

lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {listing(os.path.realpath(lib) for lib in args.lib)}",
    "mode: replace",
    f"golden_x: {golden_x}",
    "coarse_cells: true",
    f"clock: {listing(args.clock)}",
    f"threads: {args.threads}",
    f"budget_wall_s: {args.wall}",
    "report_json: 'report.json'",
    "log_file: 'eqcheck.log'",
]
if hints:
    lines.append(f"hints: {listing(hints)}")
for key, value in needed.items():
    lines.append(f"{key}: {value}")
# The reset bypass is a mux whose select test_mode is static, but the checker would take it for a
# clear that may pulse. The comparison is of functional mode, so test_mode is held, and scan_en
# too once the chains are stitched.
held = {"test_mode": 0}
if args.scan:
    held["scan_en"] = 0
lines.append("constants: {" + ", ".join(f"{port}: {level}" for port, level in held.items()) + "}")
with open(os.path.join(work, "job.yaml"), "w") as job:
    job.write("\n".join(lines) + "\n")
print(f"eqcheck job: {os.path.join(work, 'job.yaml')} (golden_x {golden_x}{', scan held' if args.scan else ''})")
