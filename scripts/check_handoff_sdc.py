#!/usr/bin/env python3
"""Times the block with each hand-off SDC and with the project SDC, and compares every port's slack."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def fail(message, status=2):
    print("check_handoff_sdc: FAIL: " + message)
    sys.exit(status)


def need(path):
    if not os.path.isfile(path):
        fail("missing input: " + path)
    return path


# HAND-OFF TEXT
# The file must stand alone, and every port budget must name the register it counts from.
def text_faults(path):
    faults, budgets = [], 0
    with open(path) as stream:
        lines = stream.read().replace("\\\n", " ").splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("source", "read_sdc", "include", "exec", "open", "load", "package") or "/opt/signoff" in line:
            faults.append(f"{path}:{number}: reads something outside the file: {line.strip()[:80]}")
        if words[0] in ("set_input_delay", "set_output_delay") and "-clock" in words:
            budgets += 1
            if "-reference_pin" not in words:
                faults.append(f"{path}:{number}: a budget without a reference pin: {line.strip()[:100]}")
    if budgets == 0:
        faults.append(f"{path}: no port budgets")
    return budgets, faults


# TIMING SESSIONS
def session(args, mode, corner, kind, sdc):
    out = os.path.join(args.work, f"{mode}_{corner}_{kind}.tsv")
    log = out[:-4] + ".log"
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_SDC=os.path.abspath(sdc), CHECK_OUT=out,
                       CHECK_BUILD=os.path.abspath(args.build))
    command = ["sta", "-threads", "1", "-no_init", "-exit", os.path.join(ROOT, "scripts/check_handoff_sdc.tcl")]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT, env=environment,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return None, f"{mode} {corner} {kind}: over {args.timeout} s, see {log}"
    except OSError as error:
        return None, f"sta: {error}"
    with open(log) as stream:
        errors = [line.strip() for line in stream if re.match(r"(Error|\[ERROR)", line)]
    if status != 0 or errors or not os.path.isfile(out):
        return None, f"{mode} {corner} {kind}: the session failed (exit {status}){': ' + errors[0] if errors else ''}, see {log}"
    slacks = {}
    with open(out) as stream:
        header = stream.readline().split()
        if header != ["port", "setup_ns", "hold_ns"]:
            return None, f"{out}: unexpected header {header}"
        for line in stream:
            port, setup, hold = line.split("\t")
            slacks[port] = tuple(None if value.strip() == "-" else float(value) for value in (setup, hold))
    if not slacks:
        return None, f"{out}: no ports"
    return slacks, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="folder of the hand-off SDC files")
    parser.add_argument("--project", default="constraints/nanay_srch", help="folder of the project SDC files")
    parser.add_argument("--build", default="build", help="build folder with the top's netlist, SPEF and the slice views")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--tolerance", type=float, default=0.001, help="ns")
    parser.add_argument("--work", default="build/own/handoff_sdc")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    faults = []
    for mode in args.modes:
        need(os.path.join(args.project, f"{mode}.sdc"))
        budgets, found = text_faults(need(os.path.join(args.sdc, f"{mode}.sdc")))
        faults += found
        print(f"check_handoff_sdc: {mode}: {budgets} port budgets in the hand-off SDC")
    for level, name in (("nanay_srch", "nanay_srch.v"), ("nanay_srch", "nanay_srch_{}.spef"),
                        ("srch_slice", "srch_slice_{}.lib")):
        for corner in args.corners:
            need(os.path.join(args.build, level, name.format(corner)))
    os.makedirs(args.work, exist_ok=True)

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode in args.modes:
            for corner in args.corners:
                for kind, folder in (("project", args.project), ("handoff", args.sdc)):
                    sdc = os.path.join(folder, f"{mode}.sdc")
                    jobs[mode, corner, kind] = pool.submit(session, args, mode, corner, kind, sdc)
    results = {}
    for key, job in jobs.items():
        slacks, error = job.result()
        if error:
            faults.append(error)
        results[key] = slacks

    report = os.path.join(args.work, "handoff_sdc.rpt")
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            project, handoff = results[mode, corner, "project"], results[mode, corner, "handoff"]
            if project is None or handoff is None:
                continue
            if set(project) != set(handoff):
                faults.append(f"{mode} {corner}: ports differ: {sorted(set(project) ^ set(handoff))[:5]}")
            worst = {"setup": (0.0, "-"), "hold": (0.0, "-")}
            for port in sorted(set(project) & set(handoff)):
                for index, check in enumerate(("setup", "hold")):
                    mine, theirs = handoff[port][index], project[port][index]
                    if (mine is None) != (theirs is None):
                        faults.append(f"{mode} {corner}: {port} {check}: "
                                      f"{'no path' if mine is None else f'{mine:.4f} ns'} with the hand-off SDC, "
                                      f"{'no path' if theirs is None else f'{theirs:.4f} ns'} with the project SDC")
                        continue
                    if mine is None:
                        continue
                    difference = mine - theirs
                    if abs(difference) > abs(worst[check][0]):
                        worst[check] = (difference, port)
                    if abs(difference) > args.tolerance:
                        faults.append(f"{mode} {corner}: {port} {check} slack {mine:.4f} ns with the hand-off SDC, "
                                      f"{theirs:.4f} ns with the project SDC")
            rows.append((mode, CORNERS[corner], len(project), worst))

    with open(report, "w") as stream:
        stream.write(f"{'mode':<6} {'corner':<16} {'ports':>5} {'setup_diff_ps':>13} {'at':<18} {'hold_diff_ps':>12} at\n")
        for mode, corner, count, worst in rows:
            stream.write(f"{mode:<6} {corner:<16} {count:>5} {worst['setup'][0] * 1000:>13.3f} {worst['setup'][1]:<18} "
                         f"{worst['hold'][0] * 1000:>12.3f} {worst['hold'][1]}\n")
    with open(report) as stream:
        print(stream.read().rstrip())
    for fault in faults[:20]:
        print("check_handoff_sdc: FAIL: " + fault)
    if faults:
        print(f"check_handoff_sdc: FAIL, {len(faults)} faults, table in {report}")
        return 1
    print(f"check_handoff_sdc: PASS, every port within {args.tolerance * 1000:g} ps, table in {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
