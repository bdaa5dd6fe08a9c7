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


class CheckError(Exception):
    pass


def run(command, log, env=None):
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        raise CheckError(f"{' '.join(command)} exited {result.returncode}, see {log}")
    return time.time() - started


def layout_env(args, extra):
    env = dict(os.environ)
    env["CHECK_DEF"] = args.def_file
    env["CHECK_SPEF"] = args.spef or ""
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
    parser.add_argument("--spef", default="")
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

        # power of both windows, side by side
        started = time.time()
        jobs = {}
        for name in WINDOWS:
            env = layout_env(args, {"POWER_SCOPE": "power_tb/bench/dut",
                                    "POWER_VCD": os.path.join(args.work, f"{name}.vcd"),
                                    "POWER_JSON": os.path.join(args.work, f"{name}.json")})
            log = open(os.path.join(args.work, f"{name}_power.log"), "w")
            jobs[name] = (subprocess.Popen(layout + ["scripts/power_report.tcl"], stdout=log,
                                           stderr=subprocess.STDOUT, env=env), log)
        for name, (job, log) in jobs.items():
            job.wait()
            log.close()
            if job.returncode != 0:
                raise CheckError(f"power of the {name} window failed, see {args.work}/{name}_power.log")
        times["power"] = time.time() - started

        power = {}
        for name in WINDOWS:
            with open(os.path.join(args.work, f"{name}_power.log")) as handle:
                text = handle.read()
            annotation = re.search(r"^unannotated\s+(\d+)", text, re.M)
            if annotation is None or int(annotation.group(1)) != 0:
                raise CheckError(f"the {name} window leaves pins without activity, see {name}_power.log")
            parasitics = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
            if parasitics is not None and int(parasitics.group(1)) != 0:
                raise CheckError(f"{parasitics.group(1)} drivers without parasitics in {args.spef}")
            power[name] = cell_power(os.path.join(args.work, f"{name}.json"))
        if not args.keep_vcd:
            for name in WINDOWS:
                os.remove(os.path.join(args.work, f"{name}.vcd"))
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"power-ratio: FAIL, {error}")
        return 2

    # report
    ratio = 100.0 * power["idle"][0] / power["load"][0]
    lines = [
        "generated by scripts/power_ratio.py",
        "",
        f"database      {args.def_file}",
        f"parasitics    {args.spef or 'estimated from placement'}",
        "corner        typical, gate-level activity of the workload run",
        "",
        f"{'window':8} {'from ns':>9} {'to ns':>9} {'cells mW':>10} {'clock mW':>10} {'macros mW':>10}",
    ]
    for name, (start, end) in WINDOWS.items():
        groups = power[name][1]
        lines.append(f"{name:8} {figures[start]:9.1f} {figures[end]:9.1f} {power[name][0] * 1e3:10.3f} "
                     f"{groups['Clock']['total'] * 1e3:10.3f} {groups['Macro']['total'] * 1e3:10.3f}")
    lines += ["", f"idle / full load   {ratio:.2f}% (limit {args.limit_pct:.2f}%)", "",
              "run times: " + ", ".join(f"{step} {seconds:.0f} s" for step, seconds in times.items()), ""]
    verdict = 0
    if ratio > args.limit_pct:
        lines.append(f"power-ratio: FAIL, idle power {ratio:.2f}% of full load, above {args.limit_pct:.2f}%")
        verdict = 1
    else:
        lines.append(f"power-ratio: PASS, idle power {ratio:.2f}% of full load")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))
    return verdict


if __name__ == "__main__":
    sys.exit(main())
