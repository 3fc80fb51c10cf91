#!/usr/bin/env python3
"""Clock gating tables of a routed block: full-rate registers by group, SRAM port enables, clock power by gate."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cause_table import CauseError, Design, need, read_lefs, table, number, mw  # noqa: E402


def group_of(name):
    """Register group: the instance name without its synthesis suffix and bit index, generate indices folded."""
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\b(g_bank|g_col|g_quad)\[\d+\]", r"\1[*]", name)


def gate_group(name):
    return re.sub(r"\b(g_bank|g_col|g_quad|g_entry|g_input|g_counter|g_queue)\[\d+\]", r"\1[*]", name)


def walk(design):
    """clk network: each buffer's and sink's nearest clock gate above it (None: the port's own tree)."""
    port_net = {pin: net for (inst, pin), net in design.layout.pin_net.items() if inst == "PIN"}
    if "clk" not in port_net:
        raise CauseError(f"{design.files['def']}: no net on the clock port clk")
    buffers, gates, registers, srams = {}, {}, {}, {}
    stack = [(port_net["clk"], None)]
    while stack:
        net, above = stack.pop()
        for load, pin in design.loads.get(net, ()):
            if load == "PIN":
                continue
            role = design.roles[load]
            if role in ("buffer", "inverter"):
                if load in buffers:
                    raise CauseError(f"{load} is reached twice in the clock network")
                buffers[load] = above
                stack.extend((out, above) for out in design.out_nets.get(load, ()))
            elif role == "gate" and pin == "CLK":
                gates[load] = above
                stack.extend((out, load) for out in design.out_nets.get(load, ()))
            elif role == "register" and pin in ("CLK", "GATE", "GATE_N"):
                registers[load] = above
            elif role == "sram" and pin.endswith("CLK"):
                srams[load] = above
    if not registers:
        raise CauseError(f"{design.files['def']}: no register found on clk")
    return buffers, gates, registers, srams


def cycles_per_second(design):
    return 1e9 / design.periods["clk"]


def figures(design):
    buffers, gates, registers, srams = walk(design)
    rate = cycles_per_second(design)
    full = defaultdict(list)
    gated = defaultdict(list)
    for reg, above in registers.items():
        (full if above is None else gated)[group_of(reg)].append((reg, above))
    return {"buffers": buffers, "gates": gates, "registers": registers, "srams": srams, "rate": rate,
            "full": full, "gated": gated}


def watts(design, names):
    return sum(design.power[name][4] for name in names)


def duty(design, inst, pin):
    value = design.activity.get((inst, pin))
    if value is None:
        raise CauseError(f"no activity for {inst}/{pin} in {design.files['activity']}")
    return value[1]


def changes(design, regs, rate):
    """Highest transitions of Q per clock cycle among the group's bits."""
    best = 0.0
    for reg in regs:
        value = design.activity.get((reg, "Q"))
        if value is None:
            raise CauseError(f"no activity for {reg}/Q in {design.files['activity']}")
        best = max(best, value[0] / rate)
    return best


def print_registers(before, after, limit_mw):
    fb = figures(before)
    fa = figures(after) if after else None
    rows = []
    total = Counter()
    for group in sorted(fb["full"], key=lambda name: -watts(before, [r for r, _ in fb["full"][name]])):
        regs = [r for r, _ in fb["full"][group]]
        power = watts(before, regs)
        total["count"] += len(regs)
        total["mw"] += power
        row = [group, number(len(regs)), mw(power), f"{changes(before, regs, fb['rate']):.3f}"]
        if fa:
            still = [r for r, _ in fa["full"].get(group, [])]
            behind = fa["gated"].get(group, [])
            gate_names = sorted({above for _, above in behind})
            duties = [duty(after, g, "GATE") for g in gate_names]
            now = watts(after, still + [r for r, _ in behind])
            total["still"] += len(still)
            total["behind"] += len(behind)
            total["after_mw"] += now
            row += [number(len(still)), number(len(behind)),
                    f"{sum(duties) / len(duties):.3f}" if duties else "-", mw(now)]
        if power * 1e3 >= limit_mw:
            rows.append(row)
        else:
            total["small"] += 1
    headers = ["group", "flip-flops", "mW", "changes/cycle"]
    if fa:
        headers += [f"full rate {after.label}", f"gated {after.label}", "enable duty", f"mW {after.label}"]
    last = ["all groups", number(total["count"]), mw(total["mw"]), ""]
    if fa:
        last += [number(total["still"]), number(total["behind"]), "", mw(total["after_mw"])]
    rows.append(last)
    table(f"7. Registers clocked in every cycle in {before.label}, by group",
          headers, rows,
          note=f"Registers on clk with no clock gate above them in {before.label}, grouped by name (bit index and "
               f"synthesis suffix dropped, generate indices folded). changes/cycle: the highest Q transitions per "
               f"clock cycle among the group's bits in the sustained window. Groups under {limit_mw} mW are counted "
               f"in the last row only ({total['small']} groups)."
               + (f" For {after.label}: the same registers on the free-running tree and behind gates, the mean "
                  f"enable (GATE pin) duty of those gates, and the group's power." if fa else ""))


def print_srams(designs):
    rows = []
    for design in designs:
        rate = cycles_per_second(design)
        kinds = defaultdict(list)
        for name, role in design.roles.items():
            if role == "sram":
                kinds[design.layout.comps[name][0]].append(name)
        for master, names in sorted(kinds.items()):
            for port in ("A", "B"):
                if (names[0], f"{port}_MEN") not in design.activity:
                    continue
                men = sum(duty(design, n, f"{port}_MEN") for n in names) / len(names)
                ren = sum(duty(design, n, f"{port}_REN") for n in names) / len(names)
                wen = sum(duty(design, n, f"{port}_WEN") for n in names) / len(names)
                rows.append([design.label, master.replace("RM_IHPSG13_", ""), port, number(len(names)),
                             f"{men:.3f}", f"{ren:.3f}", f"{wen:.3f}", ""])
        for master, names in sorted(kinds.items()):
            rows.append([design.label, master.replace("RM_IHPSG13_", ""), "both", number(len(names)), "", "", "",
                         mw(watts(design, names))])
    table("8. SRAM port enables in the sustained window",
          ["layout", "macro", "port", "macros", "MEN duty", "REN duty", "WEN duty", "mW"], rows,
          note="Mean over the macros of each kind of the share of time that each enable pin is high (the power "
               "check's activity); the macros' power, both ports, from the power table.")


def print_clock(designs):
    rows = []
    for design in designs:
        f = figures(design)
        per_gate = defaultdict(lambda: Counter())
        below = defaultdict(list)
        for buf, above in f["buffers"].items():
            below[above].append(buf)
        sinks = Counter(above for above in f["registers"].values())
        for gate in f["gates"]:
            key = gate_group(gate)
            c = per_gate[key]
            c["gates"] += 1
            c["registers"] += sinks.get(gate, 0)
            c["buffers"] += len(below.get(gate, []))
            c["buffer_w"] += watts(design, below.get(gate, []))
            c["gate_w"] += watts(design, [gate])
            c["duty"] += duty(design, gate, "GATE")
        root = below.get(None, [])
        rows.append([design.label, "free-running tree (no gate above)", "", number(sinks.get(None, 0)),
                     number(len(root)), mw(watts(design, root)), "", ""])
        ordered = sorted(per_gate.items(), key=lambda item: -(item[1]["buffer_w"] + item[1]["gate_w"]))
        for key, c in ordered:
            rows.append([design.label, key, number(c["gates"]), number(c["registers"]), number(c["buffers"]),
                         mw(c["buffer_w"]), mw(c["gate_w"]), f"{c['duty'] / c['gates']:.3f}"])
        rows.append([design.label, "all gates", number(sum(c["gates"] for c in per_gate.values())),
                     number(sum(c["registers"] for c in per_gate.values())),
                     number(sum(c["buffers"] for c in per_gate.values())),
                     mw(sum(c["buffer_w"] for c in per_gate.values())),
                     mw(sum(c["gate_w"] for c in per_gate.values())), ""])
    table("9. Clock network power below each clock gate and in the free-running tree",
          ["layout", "gate (generate indices folded)", "gates", "registers", "buffers", "buffers mW", "gates mW",
           "enable duty"], rows,
          note="Each clock buffer counts under the nearest clock gate above it; registers are those whose clock "
               "pin the gate's tree reaches without another gate. enable duty: mean share of time that the gates' "
               "GATE pin is high.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--after", nargs=6, metavar=("LABEL", "DEF", "NETLIST", "SDC", "POWER", "ACTIVITY"),
                        help="the layout after the change, in columns beside")
    parser.add_argument("--min-mw", type=float, default=0.1, help="smallest group listed in table 7")
    args = parser.parse_args()
    try:
        inputs = [(args.label, {"def": args.def_path, "netlist": args.netlist, "sdc": args.sdc,
                                "power": args.power, "activity": args.activity})]
        if args.after:
            label, *paths = args.after
            inputs.append((label, dict(zip(("def", "netlist", "sdc", "power", "activity"), paths))))
        for _, files in inputs:
            for path in files.values():
                need(path)
        macros = read_lefs(args.lef)
        designs = [Design(label, files, macros) for label, files in inputs]
        print("Generated by scripts/gating_table.py from:")
        print()
        for design in designs:
            for key in ("def", "netlist", "sdc", "power", "activity"):
                print(f"- {design.label} {key}: ``{design.files[key]}``")
        print()
        print_registers(designs[0], designs[1] if len(designs) > 1 else None, args.min_mw)
        print_srams(designs)
        print_clock(designs)
    except CauseError as error:
        print(f"GATING TABLE FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
