#!/usr/bin/env python3
"""Output ports of every bench run on two RTL sets, compared edge by edge."""

import argparse
import json
import os
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# traced bits, most significant first, as scripts/port_trace.sv packs them
CLK_PORTS = [("col_credit", 16), ("tag_valid", 1), ("tag_id", 6), ("trg_refused", 1), ("ro_valid", 1),
             ("ro_data", 32), ("scan_out", 16)]
PCLK_PORTS = [("apb_prdata", 32), ("apb_pready", 1), ("apb_pslverr", 1)]


def bits(value, width):
    text = ""
    for digit in value:
        text += format(int(digit, 16), "04b") if digit in "0123456789abcdef" else digit * 4
    return text[-width:]


def ports_of(clock, value):
    ports = CLK_PORTS if clock == "clk" else PCLK_PORTS
    width = sum(size for _, size in ports)
    text = bits(value, width)
    fields = {}
    start = 0
    for name, size in ports:
        fields[name] = text[start:start + size]
        start += size
    return fields


def read_trace(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no trace {path}")
    events = []
    ended = None
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            words = line.split()
            if len(words) == 2 and words[0] == "end":
                ended = int(words[1])
            elif len(words) == 3 and words[0] in ("clk", "pclk"):
                events.append((words[0], int(words[1]), words[2].lower()))
            else:
                raise RuntimeError(f"{path}:{number}: unread line: {line.rstrip()}")
    if ended is None:
        raise RuntimeError(f"{path}: no end line, the run was cut short")
    return events, ended


def first_difference(base, new):
    base_events, base_end = base
    new_events, new_end = new
    base_at = {(time, clock): value for clock, time, value in base_events}
    new_at = {(time, clock): value for clock, time, value in new_events}
    base_now = {}
    new_now = {}
    for time, clock in sorted(set(base_at) | set(new_at)):
        base_now[clock] = base_at.get((time, clock), base_now.get(clock))
        new_now[clock] = new_at.get((time, clock), new_now.get(clock))
        if base_now[clock] != new_now[clock]:
            if base_now[clock] is None or new_now[clock] is None:
                return f"{clock} edge at {time} ps: traced in one run only"
            old_ports = ports_of(clock, base_now[clock])
            new_ports = ports_of(clock, new_now[clock])
            names = [name for name in new_ports if new_ports[name] != old_ports[name]]
            return f"{clock} edge at {time} ps: " + ", ".join(
                f"{name} {old_ports[name]} -> {new_ports[name]}" for name in names)
    if base_end != new_end:
        return f"the base ended at {base_end} ps, this run at {new_end} ps"
    return None


def simulate(template, folder, files, plusargs, label):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "files.f"), "w") as listing:
        listing.write("\n".join(os.path.abspath(name) for name in files) + "\n")
    trace = os.path.abspath(os.path.join(folder, "trace.txt"))
    if os.path.exists(trace):
        os.remove(trace)
    words = " ".join(plusargs + [f"+port_trace={trace}"])
    command = template.format(files="files.f", plusargs=words)
    with open(os.path.join(folder, "sim.log"), "w") as log:
        log.write(command + "\n")
        log.flush()
        status = subprocess.run(shlex.split(command), cwd=folder, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(os.path.join(folder, "sim.log")) as log:
        text = log.read()
    verdict = "BENCH PASS" if "BENCH PASS" in text else ("BENCH FAIL" if "BENCH FAIL" in text else "no verdict")
    return label, status, verdict, trace


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--base-rtl", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--common", nargs="+", required=True, help="the bench, the trace module and the models")
    parser.add_argument("--simulator", required=True, help="command with {files} and {plusargs}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    with open(args.design) as design:
        runs = design_runs(json.load(design))

    jobs = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for index, plusargs in enumerate(runs):
            for side, rtl in (("base", args.base_rtl), ("new", args.rtl)):
                folder = os.path.join(args.work, f"run{index:02d}_{side}")
                jobs.append(pool.submit(simulate, args.simulator, folder, rtl + args.common, plusargs,
                                        (index, side)))
    results = {job.result()[0]: job.result()[1:] for job in jobs}

    failed = 0
    print(f"{'run':<48} {'base':<12} {'new':<12} {'changes':>8}  ports")
    for index, plusargs in enumerate(runs):
        name = " ".join(plusargs)
        base_status, base_verdict, base_trace = results[(index, "base")]
        new_status, new_verdict, new_trace = results[(index, "new")]
        try:
            base = read_trace(base_trace)
            new = read_trace(new_trace)
            difference = first_difference(base, new)
            changes = len(new[0])
        except RuntimeError as error:
            difference = str(error)
            changes = 0
        if base_status != 0 or new_status != 0:
            difference = difference or (f"simulator exit {base_status} (base), {new_status} (new): an assertion "
                                        f"or check failed, see sim.log")
        outcome = "same" if difference is None else "DIFFERENT: " + difference
        failed += difference is not None
        print(f"{name:<48} {base_verdict:<12} {new_verdict:<12} {changes:>8}  {outcome}")
    if failed:
        print(f"PORT COMPARE FAIL: {failed} of {len(runs)} runs differ at an output port or fail a check")
        return 1
    print(f"PORT COMPARE PASS: {len(runs)} runs, every output port the same at every clock edge, no check failed")
    return 0


def design_runs(design):
    runs = []
    for line in design["bench"]["plusargs"]:
        runs.append(line.split())
    if not runs:
        raise SystemExit("design.json lists no bench run")
    return runs


if __name__ == "__main__":
    sys.exit(main())
