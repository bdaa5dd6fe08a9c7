#!/usr/bin/env python3
"""Idle against full-load standard-cell power, from the workload's gate-level activity."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

WINDOWS = {"idle": ("idle_start_ns", "idle_end_ns"), "load": ("load_start_ns", "load_end_ns")}
# the target is judged at the slow corner, where leakage is the larger share of idle power
CORNERS = {"SS": "slow, 0.63 V, 100 C", "TT": "typical, 0.7 V, 25 C"}
JUDGED = "SS"
ESTIMATED = "estimated from placement, not sign-off figures"


class CheckError(Exception):
    pass


def run(command, log, env=None):
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        raise CheckError(f"{' '.join(command)} exited {result.returncode}, see {log}")
    return time.time() - started


def spef_problem(corner, spef, def_file):
    # whole seconds, as the layout scripts see the dates
    if not spef:
        return f"no {corner} sign-off SPEF given for the database {def_file}"
    if not os.path.isfile(spef):
        return f"sign-off SPEF {spef} is missing, for the database {def_file}"
    if os.path.getsize(spef) == 0:
        return f"sign-off SPEF {spef} is empty, for the database {def_file}"
    if int(os.stat(spef).st_mtime) < int(os.stat(def_file).st_mtime):
        return f"sign-off SPEF {spef} is older than the database {def_file}"
    return ""


def layout_env(args, extra, spef=""):
    env = dict(os.environ)
    env["CHECK_DEF"] = args.def_file
    env["CHECK_SPEF"] = spef
    env["CHECK_PARASITICS"] = args.parasitics
    env["CLOCK_TREE_BUILT"] = "1" if args.clock_tree_built else "0"
    env.update(extra)
    return env


def read_figures(log):
    with open(log) as handle:
        text = handle.read()
    if not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
        raise CheckError(f"the workload run did not pass on the netlist, see {log}")
    figures = {}
    for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M):
        figures[name] = float(value)
    for start, end in WINDOWS.values():
        if start not in figures or end not in figures or figures[end] <= figures[start]:
            raise CheckError(f"no window {start} to {end} in {log}")
    return figures


def cell_power(json_file):
    with open(json_file) as handle:
        groups = json.load(handle)
    # standard cells only: the macros and pads are taken off the total, the clock tree stays in
    total = groups["Total"]["total"]
    return total - groups["Macro"]["total"] - groups["Pad"]["total"], groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--spef-ss", default="", help="slow-corner sign-off SPEF")
    parser.add_argument("--spef-tt", default="", help="typical-corner sign-off SPEF")
    parser.add_argument("--parasitics", default="signoff",
                        help="signoff (the SPEFs, which must be newer than the database) or placement (an estimate)")
    parser.add_argument("--clock-tree-built", type=int, default=1)
    parser.add_argument("--work", default="build/checks/power")
    parser.add_argument("--report", default="build/checks/power_ratio.txt")
    parser.add_argument("--layout", default="openroad -no_init -exit -threads 1",
                        help="command that runs an OpenROAD script")
    parser.add_argument("--simulate", required=True,
                        help="command that runs the workload on a netlist: NETLIST WORKDIR NAME [FROM TO]")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--keep-vcd", action="store_true")
    args = parser.parse_args()

    # parasitics before the simulations, which take minutes
    spefs = {"SS": args.spef_ss, "TT": args.spef_tt}
    problems = []
    if args.parasitics not in ("signoff", "placement"):
        problems.append(f"parasitics '{args.parasitics}' unknown, give signoff or placement")
    elif not os.path.isfile(args.def_file):
        problems.append(f"database {args.def_file} is missing")
    elif args.parasitics == "signoff":
        problems = [spef_problem(corner, spef, args.def_file) for corner, spef in spefs.items()]
    else:
        spefs = dict.fromkeys(CORNERS, "")
    problems = [problem for problem in problems if problem]
    for problem in problems:
        print(f"power-ratio: FAIL, {problem}")
    if problems:
        return 2

    layout = shlex.split(args.layout)
    simulate = shlex.split(args.simulate)
    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.join(args.work, "bmrx.v")
    times = {}
    try:
        # netlist from the database
        times["netlist"] = run(layout + ["scripts/power_netlist.tcl"], os.path.join(args.work, "netlist.log"),
                               layout_env(args, {"POWER_NETLIST": netlist}))

        # the whole workload once, for its figures, then each window with its activity
        times["workload"] = run(simulate + [netlist, args.work, "workload"], os.path.join(args.work, "run.log"))
        figures = read_figures(os.path.join(args.work, "workload.log"))
        for name, (start, end) in WINDOWS.items():
            times[f"{name} window"] = run(
                simulate + [netlist, args.work, name, str(figures[start]), str(figures[end])],
                os.path.join(args.work, f"run_{name}.log"))
            with open(os.path.join(args.work, f"{name}.log")) as handle:
                if "POWER window" not in handle.read():
                    raise CheckError(f"the {name} window was not dumped, see {args.work}/{name}.log")

        # power of both windows at both corners, side by side
        started = time.time()
        jobs = {}
        for corner in CORNERS:
            for name in WINDOWS:
                tag = f"{name}_{corner}"
                env = layout_env(args, {"POWER_SCOPE": "power_tb/bench/dut",
                                        "POWER_CORNER": corner,
                                        "POWER_VCD": os.path.join(args.work, f"{name}.vcd"),
                                        "POWER_JSON": os.path.join(args.work, f"{tag}.json")}, spefs[corner])
                log = open(os.path.join(args.work, f"{tag}_power.log"), "w")
                jobs[tag] = (subprocess.Popen(layout + ["scripts/power_report.tcl"], stdout=log,
                                              stderr=subprocess.STDOUT, env=env), log)
        for tag, (job, log) in jobs.items():
            job.wait()
            log.close()
            if job.returncode != 0:
                raise CheckError(f"power of {tag} failed, see {args.work}/{tag}_power.log")
        times["power"] = time.time() - started

        power = {}
        for tag in jobs:
            with open(os.path.join(args.work, f"{tag}_power.log")) as handle:
                text = handle.read()
            annotation = re.search(r"^unannotated\s+(\d+)", text, re.M)
            if annotation is None or int(annotation.group(1)) != 0:
                raise CheckError(f"{tag} leaves pins without activity, see {tag}_power.log")
            parasitics = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
            if parasitics is not None and int(parasitics.group(1)) != 0:
                raise CheckError(f"{parasitics.group(1)} drivers without parasitics in {tag}_power.log")
            spef = spefs[tag.split("_")[1]]
            expected = f"parasitics extracted, {spef}" if spef else f"parasitics {ESTIMATED}"
            if not re.search(f"^{re.escape(expected)}$", text, re.M):
                raise CheckError(f"{tag}_power.log does not state '{expected}'")
            power[tag] = cell_power(os.path.join(args.work, f"{tag}.json"))
        if not args.keep_vcd:
            for name in WINDOWS:
                os.remove(os.path.join(args.work, f"{name}.vcd"))
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"power-ratio: FAIL, {error}")
        return 2

    # report
    ratios = {corner: 100.0 * power[f"idle_{corner}"][0] / power[f"load_{corner}"][0] for corner in CORNERS}
    lines = [
        "generated by scripts/power_ratio.py",
        "",
        f"database      {args.def_file}",
        "activity      gate-level simulation of the workload run, the same windows at each corner",
    ]
    for corner, label in CORNERS.items():
        lines.append(f"corner {corner}     {label}, parasitics {spefs[corner] or ESTIMATED}")
    lines += ["", f"{'corner':6} {'window':8} {'from ns':>9} {'to ns':>9} {'cells mW':>10} {'leakage mW':>11} "
              f"{'clock mW':>10} {'macros mW':>10}"]
    for corner in CORNERS:
        for name, (start, end) in WINDOWS.items():
            cells, groups = power[f"{name}_{corner}"]
            leakage = groups["Total"]["leakage"] - groups["Macro"]["leakage"] - groups["Pad"]["leakage"]
            lines.append(f"{corner:6} {name:8} {figures[start]:9.1f} {figures[end]:9.1f} {cells * 1e3:10.3f} "
                         f"{leakage * 1e3:11.3f} {groups['Clock']['total'] * 1e3:10.3f} "
                         f"{groups['Macro']['total'] * 1e3:10.3f}")
    lines.append("")
    for corner in CORNERS:
        judged = f"(limit {args.limit_pct:.2f}%)" if corner == JUDGED else "(for comparison)"
        lines.append(f"idle / full load at {corner}   {ratios[corner]:.2f}% {judged}")
    lines += ["", "run times: " + ", ".join(f"{step} {seconds:.0f} s" for step, seconds in times.items()), ""]
    verdict = 0
    estimate = " (estimate from placement, not a sign-off figure)" if args.parasitics == "placement" else ""
    if ratios[JUDGED] > args.limit_pct:
        lines.append(f"power-ratio: FAIL, idle power {ratios[JUDGED]:.2f}% of full load at {JUDGED}, "
                     f"above {args.limit_pct:.2f}%{estimate}")
        verdict = 1
    else:
        lines.append(f"power-ratio: PASS, idle power {ratios[JUDGED]:.2f}% of full load at {JUDGED}{estimate}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))
    return verdict


if __name__ == "__main__":
    sys.exit(main())
