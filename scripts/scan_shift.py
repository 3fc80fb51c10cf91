#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a netlist and check the delay at scan_out."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path


class CheckError(Exception):
    pass


# Liberty reading

TOKEN = re.compile(r'\n|[ \t\r]+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    """Words of a Liberty file; a line end is kept, since some files end an attribute there without a semicolon."""
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word in (" ", "\t") or word[0] in " \t\r" or word.startswith("/*") or word == "\\\n":
            continue
        yield word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    words = list(tokens(Path(path).read_text()))
    position = 0

    def take(lines=False):
        nonlocal position
        while True:
            if position >= len(words):
                raise CheckError(f"{path}: unexpected end of file")
            position += 1
            if lines or words[position - 1] != "\n":
                return words[position - 1]

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            if name == ";":
                continue
            mark = take()
            if mark == ":":
                value = []
                while (word := take(lines=True)) not in (";", "\n") or not value:
                    if word != "\n":
                        value.append(word)
                group.attrs[name] = " ".join(value).strip('"')
            elif mark == "(":
                args = []
                while (word := take()) != ")":
                    if word != ",":
                        args.append(word.strip('"'))
                after = take()
                if after == "{":
                    child = Group(name, args)
                    group.groups.append(child)
                    body(child)
                elif after != ";":
                    position -= 1
            else:
                raise CheckError(f"{path}: cannot parse near '{name} {mark}'")

    if take() != "library":
        raise CheckError(f"{path}: not a Liberty library")
    take()
    while take() != ")":
        pass
    if take() != "{":
        raise CheckError(f"{path}: no library body")
    library = Group("library", [])
    body(library)
    return library


def expression(text, cell):
    """Liberty Boolean function to a Verilog expression."""
    text = text.strip().strip('"')
    if text in ("0", "1"):
        return f"1'b{text}"
    result = text.replace("!", "~").replace("*", "&").replace("+", "|")
    result = re.sub(r"(\w+)'", r"(~\1)", result)
    if not re.fullmatch(r"[\w\s~&|^()]+", result):
        raise CheckError(f"{cell}: cannot read the function '{text}'")
    if re.search(r"\w\s+\w", result):
        raise CheckError(f"{cell}: implicit AND in '{text}' is not read")
    return result


def cell_model(cell, types):
    """Verilog model of one Liberty cell, with a small clock-to-output delay on its state."""
    name = cell.args[0]
    ports = []
    lines = []
    for pin in cell.find("pin") + cell.find("bus"):
        direction = pin.attrs.get("direction", "").strip('"')
        if direction == "internal":
            continue
        width = ""
        if pin.kind == "bus":
            bus = types.get(pin.attrs.get("bus_type"))
            if bus is None:
                raise CheckError(f"{name}: bus {pin.args[0]} has no type")
            width = f"[{bus[0]}:{bus[1]}] "
        ports.append(pin.args[0])
        lines.append(f"    {direction} {width}{pin.args[0]};")

    gating = cell.attrs.get("clock_gating_integrated_cell")
    states = cell.find("ff") + cell.find("latch")
    if gating:
        clock = [p.args[0] for p in cell.find("pin") if p.attrs.get("clock_gate_clock_pin") in ("true", '"true"')]
        enables = [p.args[0] for p in cell.find("pin")
                   if p.attrs.get("clock_gate_enable_pin") in ("true", '"true"')
                   or p.attrs.get("clock_gate_test_pin") in ("true", '"true"')]
        output = [p.args[0] for p in cell.find("pin") if p.attrs.get("clock_gate_out_pin") in ("true", '"true"')]
        if not gating.startswith("latch_posedge") or len(clock) != 1 or len(output) != 1 or not enables:
            raise CheckError(f"{name}: clock gate of kind {gating} is not modelled")
        lines.append("    reg enabled;")
        lines.append(f"    always @* if (!{clock[0]}) enabled = {' | '.join(enables)};")
        lines.append(f"    assign {output[0]} = {clock[0]} & enabled;")
    elif cell.find("statetable"):
        raise CheckError(f"{name}: a state table is not modelled")
    for state in states:
        state_q, state_qn = state.args[0], state.args[1]
        lines.append(f"    reg {state_q};")
        lines.append(f"    wire {state_qn} = ~{state_q};")
        clear = expression(state.attrs["clear"], name) if "clear" in state.attrs else "1'b0"
        preset = expression(state.attrs["preset"], name) if "preset" in state.attrs else "1'b0"
        lines.append(f"    wire state_clear = {clear};")
        lines.append(f"    wire state_preset = {preset};")
        if state.kind == "ff":
            lines.append(f"    wire state_clock = {expression(state.attrs['clocked_on'], name)};")
            lines.append(f"    wire state_next = {expression(state.attrs['next_state'], name)};")
            lines.append("    always @(posedge state_clock or posedge state_clear or posedge state_preset)")
            lines.append(f"        if (state_clear) {state_q} <= #0.01 1'b0;")
            lines.append(f"        else if (state_preset) {state_q} <= #0.01 1'b1;")
            lines.append(f"        else {state_q} <= #0.01 state_next;")
        else:
            lines.append(f"    wire state_open = {expression(state.attrs['enable'], name)};")
            lines.append(f"    wire state_data = {expression(state.attrs['data_in'], name)};")
            lines.append("    always @*")
            lines.append(f"        if (state_clear) {state_q} <= #0.01 1'b0;")
            lines.append(f"        else if (state_preset) {state_q} <= #0.01 1'b1;")
            lines.append(f"        else if (state_open) {state_q} <= #0.01 state_data;")
    for pin in cell.find("pin"):
        function = pin.attrs.get("function")
        if function is None or pin.attrs.get("direction", "").strip('"') != "output":
            continue
        value = expression(function, name)
        if "three_state" in pin.attrs:
            value = f"({expression(pin.attrs['three_state'], name)}) ? 1'bz : ({value})"
        lines.append(f"    assign {pin.args[0]} = {value};")
    return f"module {name} ({', '.join(ports)});\n" + "\n".join(lines) + "\nendmodule\n"


# Netlist reading

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def read_netlist(paths, top):
    text = "\n".join(Path(path).read_text() for path in paths)
    modules = {match.group(1): match.start() for match in re.finditer(r"^\s*module\s+([\w$]+)", text, re.M)}
    cells = {match.group(2).removeprefix("\\"): match.group(1) for match in INSTANCE.finditer(text)
             if match.group(1) not in KEYWORDS and match.group(1) not in modules}
    used = set(cells.values())
    if top is None:
        instantiated = {match.group(1) for match in INSTANCE.finditer(text)}
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise CheckError(f"cannot tell the top module among {sorted(tops)}: give --top")
        top = tops[0]
    if top not in modules:
        raise CheckError(f"no module {top} in the netlist")
    start = modules[top]
    end = text.index("endmodule", start)
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([^;]+);",
                             text[start:end], re.M):
        for name in match.group(3).split(","):
            ports.append((match.group(1), (match.group(2) or "").replace(" ", ""), name.strip()))
    if not ports:
        raise CheckError(f"no ports read from module {top}")
    return top, ports, cells


def read_chains(path):
    chains = {}
    names = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        chains.setdefault(int(fields[0]), []).append(int(fields[1]))
        names[(int(fields[0]), int(fields[1]))] = fields[2]
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            raise CheckError(f"{path}: chain {chain} has gaps or repeats in its positions")
    if not chains:
        raise CheckError(f"{path}: no chains")
    listed = list(names.values())
    if len(set(listed)) != len(listed):
        raise CheckError(f"{path}: an instance is listed twice")
    return {chain: [names[(chain, position)] for position in range(len(positions))]
            for chain, positions in sorted(chains.items())}


def testbench(top, ports, chains, states, patterns, cycles, options):
    clocks = set(options.clock)
    held = dict(item.split("=", 1) for item in options.hold)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "    reg source;", "    integer cycle;"]
    connections = []
    names = {name for _, _, name in ports}
    for missing in sorted((clocks | set(held) | {options.scan_in, options.scan_out}) - names):
        raise CheckError(f"the netlist has no port {missing}")
    for direction, width, name in ports:
        if name in clocks:
            connections.append(f".{name}(source)")
            continue
        if direction == "input":
            value = held.get(name, "0")
            lines.append(f"    reg {width}{name} = {value};")
        else:
            lines.append(f"    wire {width}{name};")
        connections.append(f".{name}({name})")
    for chain in chains:
        bits = "".join(str(bit) for bit in patterns[chain])
        lines.append(f"    localparam [0:{cycles - 1}] pattern_{chain} = {cycles}'b{bits};")
        lines.append(f"    reg [0:{cycles - 1}] seen_{chain};")
    lines.append(f"    {top} dut ({', '.join(connections)});")
    half = options.period / 2
    lines.append("    initial begin")
    lines.append("        source = 1'b0;")
    lines.append(f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for chain in chains:
        lines.append(f"            {options.scan_in}[{chain}] = pattern_{chain}[cycle];")
    lines.append(f"            #{half} source = 1'b1;")
    lines.append(f"            #{half / 2};")
    for chain in chains:
        lines.append(f"            seen_{chain}[cycle] = {options.scan_out}[{chain}];")
    lines.append(f"            #{half / 2} source = 1'b0;")
    lines.append("        end")
    for chain in chains:
        lines.append(f'        $display("SCAN_OUT {chain} %b", seen_{chain});')

    # Unload: every flop's state in chain order, to hold the order against the chain file
    for chain, order in chains.items():
        bits = ", ".join(f"dut.\\{name} .{states[name]}" for name in order)
        lines.append(f'        $display("SCAN_STATE {chain} %b", {{{bits}}});')
    lines.append('        $display("SCAN_DONE");')
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def delay_of(pattern, seen, least):
    """Delays at which scan_out repeats the pattern over every cycle after the chain has filled."""
    found = []
    for delay in range(1, len(seen) - least + 1):
        if all(seen[cycle] == str(pattern[cycle - delay + 1]) for cycle in range(delay - 1, len(seen))):
            found.append(delay)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="stitched netlist (repeatable)")
    parser.add_argument("--chains", required=True, help="chain file: chain position instance clock")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--top", help="top module; default the one that nothing instantiates")
    parser.add_argument("--work", default="build/scan_shift", help="folder for the testbench and the run")
    parser.add_argument("--clock", action="append", default=None, help="clock ports, all from one source")
    parser.add_argument("--hold", action="append", default=None, help="PORT=VALUE held through the shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--chain-count", type=int, help="chains that the file must list")
    parser.add_argument("--period", type=float, default=25.0, help="shift clock period, ns")
    parser.add_argument("--extra", type=int, default=128, help="cycles compared beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", default="iverilog -g2012 -o shift.vvp -s {top} -f {files} && vvp -n shift.vvp",
                        help="command run in the work folder; {files} and {top} are filled in")
    options = parser.parse_args()
    options.clock = options.clock or ["clk", "pclk"]
    options.hold = options.hold or ["test_mode=1", "scan_en=1", "rst_n=1", "presetn=1"]

    try:
        top, ports, cells = read_netlist(options.netlist, options.top)
        chains = read_chains(options.chains)
        lengths = {chain: len(order) for chain, order in chains.items()}
        used = set(cells.values())
        models = {}
        flop_state = {}
        for path in options.liberty:
            library = parse_liberty(path)
            types = {group.args[0]: (int(group.attrs["bit_from"]), int(group.attrs["bit_to"]))
                     for group in library.find("type")}
            for cell in library.find("cell"):
                if cell.args[0] in used and cell.args[0] not in models:
                    models[cell.args[0]] = cell_model(cell, types)
                    if cell.find("ff"):
                        flop_state[cell.args[0]] = cell.find("ff")[0].args[0]
        if missing := sorted(used - set(models)):
            raise CheckError(f"no Liberty model for {', '.join(missing[:5])}")

        # Chains against the netlist: count, balance, and every flip-flop on exactly one chain
        if options.chain_count is not None and len(chains) != options.chain_count:
            raise CheckError(f"{len(chains)} chains in {options.chains}, not {options.chain_count}")
        if max(lengths.values()) - min(lengths.values()) > 1:
            raise CheckError(f"chains of {min(lengths.values())} to {max(lengths.values())} flops are not balanced")
        listed = {name for order in chains.values() for name in order}
        flops = {name for name, cell in cells.items() if cell in flop_state}
        if unknown := sorted(listed - set(cells)):
            raise CheckError(f"{len(unknown)} listed instances are not in the netlist, such as {unknown[0]}")
        if not_flops := sorted(listed - flops):
            raise CheckError(f"{len(not_flops)} listed instances are no flip-flops, such as {not_flops[0]}")
        if unlisted := sorted(flops - listed):
            raise CheckError(f"{len(unlisted)} flip-flops are on no chain, such as {unlisted[0]}")
        states = {name: flop_state[cells[name]] for name in listed}

        random.seed(options.seed)
        cycles = max(lengths.values()) + options.extra
        patterns = {chain: [random.randint(0, 1) for _ in range(cycles)] for chain in chains}
        work = Path(options.work)
        work.mkdir(parents=True, exist_ok=True)
        (work / "scan_shift_tb.v").write_text(testbench(top, ports, chains, states, patterns, cycles, options))
        (work / "cells.v").write_text("`timescale 1ns/1ps\n" + "\n".join(models[name] for name in sorted(models)))
        sources = [str((work / "scan_shift_tb.v").resolve()), str((work / "cells.v").resolve())]
        sources += [str(Path(path).resolve()) for path in options.netlist]
        (work / "files.f").write_text("\n".join(sources) + "\n")

        command = options.simulator.format(files="files.f", top="scan_shift_tb")
        print(f"scan shift: {len(chains)} chains, {cycles} cycles: {command}", flush=True)
        run = subprocess.run(command, shell=True, cwd=work, capture_output=True, text=True)
        (work / "simulation.log").write_text(run.stdout + run.stderr)
        seen = dict(re.findall(r"^SCAN_OUT (\d+) ([01xzXZ]+)$", run.stdout, re.M))
        unloaded = dict(re.findall(r"^SCAN_STATE (\d+) ([01xzXZ]+)$", run.stdout, re.M))
        if run.returncode != 0 or "SCAN_DONE" not in run.stdout:
            raise CheckError(f"the simulation failed (exit {run.returncode}); see {work / 'simulation.log'}")

        failed = 0
        for chain, length in lengths.items():
            bits = seen.get(str(chain), "").lower()
            state = unloaded.get(str(chain), "").lower()
            if len(bits) != cycles or len(state) != length:
                raise CheckError(f"chain {chain}: no complete output in the simulation log")
            delays = delay_of(patterns[chain], bits, options.extra)

            # After the last edge, position p holds the bit shifted in cycles - 1 - p edges before
            wrong = [position for position in range(length)
                     if state[position] != str(patterns[chain][cycles - 1 - position])]
            if delays == [length] and not wrong:
                print(f"chain {chain:2}: {length} flops, pattern out after {length} cycles, order as listed")
                continue
            failed += 1
            unknown = bits[length - 1:].count("x") + bits[length - 1:].count("z")
            where = ", ".join(f"{position} {chains[chain][position]}" for position in wrong[:3])
            print(f"chain {chain:2}: {length} flops, FAIL: pattern out after {delays or 'no delay'}"
                  f" ({unknown} unknown bits after the fill), {len(wrong)} flops out of order"
                  + (f" from position {where}" if wrong else ""))
        if failed:
            print(f"SCAN SHIFT FAIL: {failed} of {len(lengths)} chains")
            return 1
        print(f"SCAN SHIFT PASS: {len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())},"
              f" {sum(lengths.values())} flops")
        return 0
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
