#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

# Spread and insertion delay bars of each level, in ns at the slow corner
LIMITS = {"srch_slice": {"spread": 0.5, "insertion": 2.0},
          "nanay_srch": {"spread": 0.75, "insertion": 3.0}}

REPORT = """source flow/common/settings.tcl
source flow/common/libraries.tcl
read_lefs {level}
read_libraries {level} slow
read_def {def_file}
read_constraints {level}
set_propagated_clock [all_clocks]
{parasitics}
puts "CLOCK PROPERTIES"
report_clock_properties
puts "CLOCK SKEW"
report_clock_skew -digits 3
puts "CLOCK LATENCY"
report_clock_latency -include_internal_latency -digits 3
puts "END CLOCKS"
"""


class ReportError(Exception):
    pass


def make_report(args, path):
    if not os.path.isfile(args.def_file):
        raise ReportError(f"missing input: {args.def_file}")
    if args.spef:
        if not os.path.isfile(args.spef):
            raise ReportError(f"missing input: {args.spef}")
        parasitics = f"read_spef {args.spef}"
    else:
        parasitics = "read_wire_values\nestimate_parasitics -placement"
    script = path + ".tcl"
    with open(script, "w") as stream:
        stream.write(REPORT.format(level=args.level, def_file=args.def_file, parasitics=parasitics))
    try:
        result = subprocess.run([args.openroad, "-no_init", "-threads", "4", "-exit", script],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ReportError(f"cannot run {args.openroad}: {error}")
    with open(path, "w") as stream:
        stream.write(result.stdout)
    if result.returncode != 0:
        raise ReportError(f"{args.openroad} exited {result.returncode}, see {path}")


def section(text, name, following):
    match = re.search(rf"^{name}\n(.*?)^{following}$", text, re.S | re.M)
    if not match:
        raise ReportError(f"the report has no {name.lower()} section")
    return match.group(1)


def parse(text):
    clocks = {}
    for line in section(text, "CLOCK PROPERTIES", "CLOCK SKEW").splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] not in ("Clock", "---") and not words[0].startswith("-"):
            try:
                clocks[words[0]] = {"period": float(words[1])}
            except ValueError:
                raise ReportError(f"cannot read clock properties line '{line.strip()}'")
    if not clocks:
        raise ReportError("no clock in the clock properties")

    skew_text = section(text, "CLOCK SKEW", "CLOCK LATENCY")
    for block in re.split(r"^Clock ", skew_text, flags=re.M)[1:]:
        name = block.split()[0]
        skew = re.search(r"^\s*(-?[\d.]+) setup skew", block, re.M)
        if name in clocks and skew:
            clocks[name]["setup_skew"] = float(skew.group(1))

    latency_text = section(text, "CLOCK LATENCY", "END CLOCKS")
    for block in re.split(r"^Clock ", latency_text, flags=re.M)[1:]:
        name = block.split()[0]
        rise = re.search(r"rise -> rise(.*?)(?:\n\s*\n|$)", block, re.S)
        if name not in clocks or not rise:
            continue
        total = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency", rise.group(1), re.M)
        spread = re.search(r"^\s*(-?[\d.]+) skew", rise.group(1), re.M)
        if not total or not spread:
            raise ReportError(f"cannot read the latency of {name}")
        clocks[name].update(latency_min=float(total.group(1)), latency_max=float(total.group(2)),
                            spread=float(spread.group(1)))
    return clocks


def main():
    parser = argparse.ArgumentParser(description="clock skew and insertion delay of a placed or routed level")
    parser.add_argument("--level", default="nanay_srch")
    parser.add_argument("--def", dest="def_file", help="default build/LEVEL/final.def")
    parser.add_argument("--spef", help="extracted parasitics; without them placement estimates are used")
    parser.add_argument("--report", help="an existing report, instead of a new OpenROAD run")
    parser.add_argument("--out", default=None, help="where a new report is written (default build/LEVEL/clocks.rpt)")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD_CMD", "openroad"))
    args = parser.parse_args()
    args.def_file = args.def_file or f"build/{args.level}/final.def"

    if args.report:
        if not os.path.isfile(args.report):
            raise ReportError(f"missing input: {args.report}")
        path = args.report
    else:
        path = args.out or f"build/{args.level}/clocks.rpt"
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        make_report(args, path)
    clocks = parse(open(path).read())

    if args.level not in LIMITS:
        raise ReportError(f"no clock limits for level {args.level}")
    limits = LIMITS[args.level]
    failures = []
    print(f"{'clock':<10} {'period':>7} {'lat_min':>8} {'lat_max':>8} {'spread':>7} {'setup_skew':>10}")
    for name, clock in clocks.items():
        if "latency_min" not in clock or "setup_skew" not in clock:
            failures.append(f"{name}: no latency or skew in the report (no registers on it?)")
            continue
        print(f"{name:<10} {clock['period']:>7.3f} {clock['latency_min']:>8.3f} {clock['latency_max']:>8.3f} "
              f"{clock['spread']:>7.3f} {clock['setup_skew']:>10.3f}")
        if clock["spread"] > limits["spread"]:
            failures.append(f"{name}: spread {clock['spread']:.3f} ns over {limits['spread']} ns")
        if clock["latency_max"] > limits["insertion"]:
            failures.append(f"{name}: insertion delay {clock['latency_max']:.3f} ns over {limits['insertion']} ns")
    print(f"limits: spread {limits['spread']} ns, insertion delay {limits['insertion']} ns; "
          "latencies count the slices' own clock tree at the top")
    if not args.report and not args.spef:
        print("note: placement estimates, not extracted parasitics")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("check_clocks: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReportError, OSError) as error:
        print(f"check_clocks: FAIL: {error}")
        sys.exit(2)
