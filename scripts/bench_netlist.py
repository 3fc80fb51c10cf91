#!/usr/bin/env python3
"""Run the testbench's declared runs on a gate-level netlist, with cell models from the kit's Liberty."""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import signal
import subprocess
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckError, cell_model, parse_liberty, read_netlist  # noqa: E402


def bench_runs(design, select, count):
    runs = [words for words in design["bench"]["plusargs"] if re.search(select, words)]
    if not runs or (count is not None and len(runs) != count):
        raise CheckError(f"{len(runs)} bench runs of design.json match '{select}', not {count or 'one or more'}")
    names = []
    for words in runs:
        name = "_".join(re.sub(r"[^\w]+", "_", word.lstrip("+")).strip("_") for word in words.split())
        names.append(name)
    if len(set(names)) != len(names):
        raise CheckError("two selected bench runs have the same name")
    return dict(zip(names, runs))


def macro_models(config_path):
    config = tomllib.loads(Path(config_path).read_text())
    models = {}
    # The configuration's included files add their macros
    included = config.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        models.update(macro_models(path))
    for macro in config.get("macro", []):
        files = macro.get("model", [])
        if not files:
            raise CheckError(f"{config_path}: macro {macro.get('name')} has no model")
        models[macro["name"]] = files
    return models


def write_cells(netlist, liberty_files, skip, path):
    top, _, cells = read_netlist([netlist], None)
    used = set(cells.values()) - set(skip)
    models = {}
    for liberty in liberty_files:
        library = parse_liberty(liberty)
        types = {group.args[0]: (int(group.attrs["bit_from"]), int(group.attrs["bit_to"]))
                 for group in library.find("type")}
        for cell in library.find("cell"):
            if cell.args[0] in used and cell.args[0] not in models:
                models[cell.args[0]] = cell_model(cell, types)
    if missing := sorted(used - set(models)):
        raise CheckError(f"no Liberty model for {', '.join(missing[:5])}")
    path.write_text("`timescale 1ns/1ps\n" + "\n".join(models[name] for name in sorted(models)))
    return top, len(cells), len(models)


def run_one(name, words, command, work, timeout):
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "simulation.log"
    start = time.monotonic()

    # The simulator runs in its own process group, so that a run past its time is ended whole
    with open(log, "w") as output_file:
        process = subprocess.Popen(command.replace("{plusargs}", words), shell=True, cwd=folder,
                                   stdout=output_file, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    output = log.read_text(errors="replace")
    seconds = time.monotonic() - start

    verdicts = re.findall(r"^BENCH (PASS|FAIL.*)$", output, re.M)
    passed_line = re.search(r"^test \S+ passed at cycle (\d+)", output, re.M)
    if status is None:
        result = f"FAIL (timed out after {timeout} s)"
    elif verdicts == ["PASS"] and status == 0 and passed_line:
        result = "PASS"
    elif any(verdict.startswith("FAIL") for verdict in verdicts):
        result = f"FAIL ({verdicts[-1].removeprefix('FAIL').lstrip(': ') or 'the bench failed'})"
    else:
        result = f"FAIL (no verdict, exit {status})"
    cycles = passed_line.group(1) if passed_line else "-"
    return name, words, result, seconds, cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the standard cells")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", default="signoff/rdo.toml", help="sign-off configuration, for the macro models")
    parser.add_argument("--model", action="append", default=[], help="more model files, such as the macros' cores")
    parser.add_argument("--select", default=r"\+test=bist\b", help="pattern on a run's plusargs")
    parser.add_argument("--runs", type=int, help="runs that the selection must find")
    parser.add_argument("--work", default="build/bench_netlist")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds a run may take")
    parser.add_argument("--simulator", required=True,
                        help="command run in the work folder; {files}, {top} and {plusargs} are filled in")
    options = parser.parse_args()

    work = Path(options.work)
    try:
        design = json.loads(Path(options.design).read_text())
        runs = bench_runs(design, options.select, options.runs)
        macros = macro_models(options.config)
        work.mkdir(parents=True, exist_ok=True)

        # Sources: cell models, macro models, the netlist and the bench
        netlist = Path(options.netlist).resolve()
        if not netlist.is_file():
            raise CheckError(f"no netlist {options.netlist}")
        top, instances, models = write_cells(netlist, options.liberty, macros, work / "cells.v")
        if top != design["top"]:
            raise CheckError(f"the netlist's top is {top}, not {design['top']}")
        sources = [str((work / "cells.v").resolve())]
        sources += [str(Path(path).resolve()) for files in macros.values() for path in files]
        sources += [str(Path(path).resolve()) for path in options.model]
        sources.append(str(netlist))
        for pattern in design["bench"]["files"]:
            found = sorted(glob.glob(pattern))
            if not found:
                raise CheckError(f"no bench file {pattern}")
            sources += [str(Path(path).resolve()) for path in found]
        for source in sources:
            if not Path(source).is_file():
                raise CheckError(f"no source {source}")
        (work / "files.f").write_text("\n".join(sources) + "\n")

        print(f"bench on {options.netlist}: {instances} instances, {models} cell models, "
              f"{len(runs)} runs, {options.jobs} at a time", flush=True)
        command = options.simulator.replace("{files}", str((work / "files.f").resolve()))
        command = command.replace("{top}", design["bench"]["top"])
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"BENCH NETLIST FAIL: {error}")
        return 1

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_one, name, words, command, work, options.timeout)
                   for name, words in runs.items()]
        for future in concurrent.futures.as_completed(futures):
            name, words, result, seconds, cycles = future.result()
            print(f"{name}: {result}, {seconds:.0f} s", flush=True)
            results.append((name, words, result, seconds, cycles))

    order = list(runs)
    results.sort(key=lambda item: order.index(item[0]))
    width = max(len(words) for words in runs.values())
    print(f"\n{'run'.ljust(width)}  result  cycles  wall (s)")
    for _, words, result, seconds, cycles in results:
        print(f"{words.ljust(width)}  {result.split()[0]:6}  {cycles:>6}  {seconds:8.0f}")
    failed = [name for name, _, result, _, _ in results if result != "PASS"]
    missing = sorted(set(runs) - {name for name, *_ in results})
    if failed or missing:
        print(f"BENCH NETLIST FAIL: {len(failed) + len(missing)} of {len(runs)} runs failed or missing "
              f"({', '.join(failed + missing)}); logs in {work}")
        return 1
    print(f"BENCH NETLIST PASS: {len(runs)} of {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
