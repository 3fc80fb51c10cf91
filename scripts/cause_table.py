#!/usr/bin/env python3
"""Cause tables of a routed block: the cells and power that layout repair adds, by what they serve."""

import argparse
import math
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


class CauseError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CauseError(f"missing file: {path}")
    return path


def clean(name):
    """A DEF or netlist name without its escapes: g_bank\\[0\\].x -> g_bank[0].x"""
    return name.replace("\\", "")


# ---------------------------------------------------------------------------------------------------------------
# Readers


class Macro:
    __slots__ = ("name", "width", "height", "pins", "block")

    def __init__(self, name):
        self.name, self.width, self.height, self.pins, self.block = name, 0.0, 0.0, {}, False


def read_lefs(paths):
    """Masters: size in um and, per pin, its direction, use and the centre of its first shape."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(need(path)) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) >= 2:
                    macro = macros[words[1]] = Macro(words[1])
                    pin = None
                elif macro is None:
                    continue
                elif key == "CLASS" and len(words) >= 2 and pin is None:
                    macro.block = words[1].rstrip(";") == "BLOCK"
                elif key == "SIZE" and len(words) >= 4:
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif key == "PIN" and len(words) >= 2:
                    pin = [words[1], "INPUT", "SIGNAL", None]
                    macro.pins[words[1]] = pin
                elif pin is not None and key == "DIRECTION":
                    pin[1] = words[1].rstrip(";")
                elif pin is not None and key == "USE":
                    pin[2] = words[1].rstrip(";")
                elif pin is not None and key == "RECT" and pin[3] is None:
                    try:
                        x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    except ValueError:
                        raise CauseError(f"{path}:{number}: cannot parse: {line.strip()}")
                    pin[3] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif key == "END" and len(words) >= 2:
                    if pin is not None and words[1] == pin[0]:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    if not macros:
        raise CauseError(f"no MACRO in the LEF files {' '.join(paths)}")
    return macros


class Net:
    __slots__ = ("name", "conns", "use", "lengths")

    def __init__(self, name):
        self.name, self.conns, self.use, self.lengths = name, [], "SIGNAL", [0, 0, 0, 0, 0]


class Layout:
    """What the DEF holds: components, ports and nets."""

    def __init__(self):
        self.units = 1000.0
        self.comps = {}        # name -> [master, x, y, orient] (x, y in DEF units)
        self.ports = {}        # name -> [direction, x, y]
        self.nets = {}         # name -> Net
        self.pin_net = {}      # (instance, pin) -> net name; ports as ("PIN", port)


def route_length(words, start, where, layer_index, lengths):
    """Wire length of one routing statement (points after the layer name) added to lengths[layer]."""
    previous = None
    index = start
    count = len(words)
    while index < count:
        word = words[index]
        if word == "(":
            if index + 3 < count and words[index + 3] == ")":
                end = index + 3
            elif index + 4 < count and words[index + 4] == ")":
                end = index + 4      # a point with an extension
            else:
                raise CauseError(f"{where}: cannot parse a point")
            x, y = words[index + 1], words[index + 2]
            try:
                if previous is None:
                    if x == "*" or y == "*":
                        raise ValueError
                    point = (int(x), int(y))
                else:
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            except ValueError:
                raise CauseError(f"{where}: cannot parse the point ( {x} {y} )")
            if previous is not None:
                lengths[layer_index] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
            index = end + 1
        elif word == "RECT":
            if index + 6 >= count or words[index + 1] != "(" or words[index + 6] != ")":
                raise CauseError(f"{where}: cannot parse a RECT")
            index += 7
        elif word == "VIRTUAL":
            if index + 4 >= count or words[index + 1] != "(" or words[index + 4] != ")":
                raise CauseError(f"{where}: cannot parse a VIRTUAL point")
            previous = None
            index += 5
        elif word in ("TAPER",):
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == ";":
            return True
        elif word[0].isalpha():
            index += 1       # a via at the last point
        else:
            raise CauseError(f"{where}: cannot parse '{word}'")
    return False


def read_def(path):
    layout = Layout()
    sections_seen = set()
    section = None
    with open(need(path)) as stream:
        statement = []      # the open statement of COMPONENTS or PINS, as words
        start_line = 0
        net = None
        net_state = None    # None between nets, "head" in the connections, "route" in the wires
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            where = f"{path}:{number}"
            head = words[0]
            if section is None:
                if head == "UNITS" and len(words) >= 4:
                    layout.units = float(words[3])
                elif head in ("COMPONENTS", "PINS", "NETS"):
                    section = head
                elif head == "END" and len(words) >= 2 and words[1] == "DESIGN":
                    sections_seen.add("DESIGN")
                continue
            if head == "END" and len(words) >= 2 and words[1] == section:
                if statement or net_state is not None:
                    raise CauseError(f"{where}: END {section} inside an open statement (line {start_line})")
                sections_seen.add(section)
                section = None
                continue
            if section in ("COMPONENTS", "PINS"):
                if head == "-":
                    if statement:
                        raise CauseError(f"{path}:{start_line}: statement not closed by ';'")
                    start_line = number
                elif not statement:
                    raise CauseError(f"{where}: cannot parse: {line.strip()}")
                statement.extend(words)
                if statement[-1] == ";":
                    if section == "COMPONENTS":
                        component(layout, statement, f"{path}:{start_line}")
                    else:
                        port(layout, statement, f"{path}:{start_line}")
                    statement = []
                continue
            # NETS
            if head == "-":
                if net_state is not None:
                    raise CauseError(f"{path}:{start_line}: net {net.name} not closed by ';'")
                if len(words) < 2:
                    raise CauseError(f"{where}: cannot parse: {line.strip()}")
                net = Net(clean(words[1]))
                if net.name in layout.nets:
                    raise CauseError(f"{where}: net {net.name} given twice")
                layout.nets[net.name] = net
                start_line = number
                net_state = "head"
                if net_header(layout, net, words, 2, where):
                    net_state = None
            elif net_state == "head" and head == "(":
                if net_header(layout, net, words, 0, where):
                    net_state = None
            elif net_state is not None and head == "+" and len(words) >= 3 and words[1] in ("ROUTED", "FIXED", "COVER",
                                                                                              "NOSHIELD"):
                net_state = "route"
                layer = words[2]
                if layer not in LAYERS:
                    raise CauseError(f"{where}: routed layer {layer} not in {', '.join(LAYERS)}")
                if route_length(words, 3, where, LAYERS.index(layer), net.lengths):
                    net_state = None
            elif net_state == "route" and head == "NEW" and len(words) >= 2:
                layer = words[1]
                if layer not in LAYERS:
                    raise CauseError(f"{where}: routed layer {layer} not in {', '.join(LAYERS)}")
                if route_length(words, 2, where, LAYERS.index(layer), net.lengths):
                    net_state = None
            elif net_state == "head" and head == "+":
                if net_header(layout, net, words, 0, where):
                    net_state = None
            else:
                raise CauseError(f"{where}: cannot parse: {line.strip()[:120]}")
    if section is not None:
        raise CauseError(f"{path}: the file ends inside its {section} section (truncated?)")
    for needed in ("COMPONENTS", "PINS", "NETS", "DESIGN"):
        if needed not in sections_seen:
            raise CauseError(f"{path}: no {'END DESIGN' if needed == 'DESIGN' else needed + ' section'} (truncated?)")
    return layout


def component(layout, words, where):
    # - name master [+ SOURCE s] [+ PLACED|FIXED|COVER ( x y ) orient] ;
    if len(words) < 4 or words[0] != "-":
        raise CauseError(f"{where}: cannot parse the component: {' '.join(words)[:120]}")
    name, master = clean(words[1]), words[2]
    x = y = None
    orient = "N"
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words) and words[index + 1] == "(":
            try:
                x, y = int(words[index + 2]), int(words[index + 3])
            except ValueError:
                raise CauseError(f"{where}: cannot parse the place of {name}")
            orient = words[index + 5]
    if x is None:
        raise CauseError(f"{where}: component {name} is not placed")
    layout.comps[name] = [master, x, y, orient]


def port(layout, words, where):
    if len(words) < 2 or words[0] != "-":
        raise CauseError(f"{where}: cannot parse the pin: {' '.join(words)[:120]}")
    name = clean(words[1])
    direction, x, y = "INPUT", None, None
    for index, word in enumerate(words):
        if word == "DIRECTION" and index + 1 < len(words):
            direction = words[index + 1]
        elif word in ("PLACED", "FIXED", "COVER") and x is None and index + 3 < len(words) and words[index + 1] == "(":
            try:
                x, y = int(words[index + 2]), int(words[index + 3])
            except ValueError:
                raise CauseError(f"{where}: cannot parse the place of pin {name}")
    layout.ports[name] = [direction, x, y]


def net_header(layout, net, words, index, where):
    """Connections and properties of a net's header; True when the statement ends here."""
    count = len(words)
    while index < count:
        word = words[index]
        if word == "(":
            if index + 3 >= count or words[index + 3] != ")":
                if index + 4 < count and words[index + 3] == "+" and words[index + 4] == "SYNTHESIZED" \
                        and index + 5 < count and words[index + 5] == ")":
                    end = index + 5
                else:
                    raise CauseError(f"{where}: cannot parse a connection of net {net.name}")
            else:
                end = index + 3
            inst, pin = clean(words[index + 1]), words[index + 2]
            if inst == "PIN":
                pin = clean(pin)
            net.conns.append((inst, pin))
            layout.pin_net[(inst, pin)] = net.name
            index = end + 1
        elif word == "+":
            if index + 1 >= count:
                raise CauseError(f"{where}: cannot parse: '+' at the end of the line")
            key = words[index + 1]
            if key == "USE" and index + 2 < count:
                net.use = words[index + 2]
                index += 3
            elif key in ("NONDEFAULTRULE", "WEIGHT", "SOURCE", "PATTERN", "ESTCAP", "SHIELDNET", "FREQUENCY",
                         "ORIGINAL", "PROPERTY") and index + 2 < count:
                index += 3
            elif key in ("FIXEDBUMP",):
                index += 2
            else:
                raise CauseError(f"{where}: cannot parse '+ {key}' in net {net.name}")
        elif word == ";":
            return True
        else:
            raise CauseError(f"{where}: cannot parse '{word}' in net {net.name}")
    return False


INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^\s(){},]*)\s*\)\s*(,|$)")


def read_netlist(path):
    """Instances of the netlist's one module: name -> (master, {pin: net or [nets, MSB first]})."""
    instances = {}
    module_seen = end_seen = False
    with open(need(path)) as stream:
        text = []
        start = 0
        for number, line in enumerate(stream, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("//"):
                continue
            if not text:
                start = number
            if stripped == "endmodule":
                if text:
                    raise CauseError(f"{path}:{start}: statement not closed by ';'")
                end_seen = True
                continue
            text.append(stripped)
            if not stripped.endswith(";"):
                continue
            statement = " ".join(text)[:-1].strip()
            text = []
            keyword = statement.split(None, 1)[0]
            if keyword == "module":
                module_seen = True
            elif keyword in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
                pass
            else:
                match = INSTANCE.match(statement)
                if not match:
                    raise CauseError(f"{path}:{start}: cannot parse: {statement[:120]}")
                master, name, body = match.groups()
                pins = {}
                position = 0
                body = body.strip()
                while position < len(body):
                    found = CONNECTION.match(body, position)
                    if not found:
                        raise CauseError(f"{path}:{start}: cannot parse the connections of {clean(name)}: "
                                         f"{body[position:position + 60]}")
                    pin, value = found.group(1), found.group(2)
                    if value.startswith("{"):
                        pins[pin] = [clean(part.strip()) for part in value[1:-1].split(",")]
                    else:
                        pins[pin] = clean(value)
                    position = found.end()
                    while position < len(body) and body[position] == " ":
                        position += 1
                instances[clean(name)] = (master, pins)
    if text:
        raise CauseError(f"{path}: ends inside a statement begun on line {start} (truncated?)")
    if not module_seen or not end_seen:
        raise CauseError(f"{path}: no module ... endmodule (truncated?)")
    return instances


def read_clock_periods(path):
    periods = {}
    with open(need(path)) as stream:
        for line in stream:
            if line.startswith("create_clock"):
                name = re.search(r"-name\s+(\S+)", line)
                period = re.search(r"-period\s+([\d.]+)", line)
                if not name or not period:
                    raise CauseError(f"{path}: cannot parse: {line.strip()}")
                periods[name.group(1)] = float(period.group(1))
    for clock in ("clk", "pclk"):
        if clock not in periods:
            raise CauseError(f"{path}: no create_clock for {clock}")
    return periods


def read_power(path):
    """instance -> (cell, internal, switching, leakage, total) in W"""
    table = {}
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CauseError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                table[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
            except ValueError:
                raise CauseError(f"{path}:{number}: cannot parse: {line.strip()[:120]}")
    if not table:
        raise CauseError(f"{path}: no instances")
    return table


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """(instance, pin) or ("PIN", port) -> (transitions per second, probability high)"""
    activity = {}
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line:
                continue
            match = ACTIVITY.match(line)
            if not match and line.startswith("foreach {objects setter}"):
                break        # the code that applies the values
            if not match:
                raise CauseError(f"{path}:{number}: cannot parse: {line[:120]}")
            name = clean(match.group(1))
            try:
                value = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise CauseError(f"{path}:{number}: cannot parse: {line[:120]}")
            # hierarchy is joined by '.', and the pin follows the last '.'; a top port has no '.'
            if "." in name:
                inst, _, pin = name.rpartition(".")
                activity[(inst, pin)] = value
            else:
                activity[("PIN", name)] = value
    return activity


# ---------------------------------------------------------------------------------------------------------------
# Classes of cells

# Repair steps by instance name prefix, each followed by the number that the layout tool appends
STEPS = [
    ("load_slew", re.compile(r"^load_slew\d"), "design repair: slew and load"),
    ("fanout", re.compile(r"^fanout\d"), "design repair: fanout"),
    ("max_cap", re.compile(r"^max_cap\d"), "design repair: capacitance"),
    ("rebuffer", re.compile(r"^rebuffer\d"), "setup repair"),
    ("hold", re.compile(r"^hold\d"), "hold repair"),
    ("input", re.compile(r"^input\d"), "input port buffer"),
    ("output", re.compile(r"^output\d"), "output port buffer"),
    ("scan_*_buffer_", re.compile(r"^scan_\w+_buffer_"), "scan port buffer"),
]
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clock_|eco_clock_)")
UNIT_NAME = re.compile(r"^(g_\w+)\[\d+\]\.(\w+)")
SYNTH_TOP = re.compile(r"^_\d+_")
REGISTER_PINS = ("CLK", "GATE", "GATE_N")


def unit_of(name):
    """First level of an instance name, generate indices folded: g_bank[*].u_bank, u_trigger; else top."""
    if name.startswith("g_"):
        match = UNIT_NAME.match(name)
        if match:
            return f"{match.group(1)}[*].{match.group(2)}"
    if name.startswith("u_") and "." in name:
        return name.split(".", 1)[0]
    return "top"


def family(name):
    """The prefix of an unmatched name, up to its first digit, '.' or '['."""
    match = re.match(r"^[A-Za-z_]+(\.[A-Za-z_]+\.)?", name)
    stem = match.group(0) if match else name[:8]
    return stem + "*"


def role_of(master, macros):
    """What a master is, by its name and its LEF pins."""
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "fill"
    if master.startswith("sg13g2_antenna"):
        return "diode"
    if master.startswith("sg13g2_tie"):
        return "tie"
    macro = macros.get(master)
    if macro is None:
        raise CauseError(f"master {master} is in no LEF file given")
    if macro.block:
        return "sram"
    if "GCLK" in macro.pins:
        return "gate"
    if any(pin in macro.pins for pin in REGISTER_PINS):
        return "register"
    if master.startswith("sg13g2_dlygate"):
        return "delay"
    if master.startswith("sg13g2_buf"):
        return "buffer"
    if master.startswith("sg13g2_inv"):
        return "inverter"
    return "logic"


def step_of(name):
    for step, pattern, _ in STEPS:
        if pattern.match(name):
            return step
    return None


def cause_of(name, role):
    """Each placed cell's cause: what added it, from its master and its name."""
    if role in ("fill", "sram", "tie", "register", "gate"):
        return role
    if role == "diode":
        if name.startswith("macro_antenna_"):
            return "diode: macro_antenna_*"
        if name.startswith("ANTENNA_"):
            return "diode: ANTENNA_*"
        return "diode: other " + family(name)
    if CLOCK_NAMES.match(name) and role in ("buffer", "inverter"):
        return "clock network"
    step = step_of(name)
    if step:
        return "repair: " + step
    if unit_of(name) != "top" or SYNTH_TOP.match(name):
        return "synthesis"
    return "other: " + family(name)


# Power classes: cell_classes.py's classes, with registers apart from logic, hold buffers with the delay cells, and
# the inverters of the repair steps with the repair buffers
POWER_CLASSES = ["clock tree", "clock gates", "registers", "SRAMs", "logic", "repair buffers", "hold cells", "ties",
                 "diodes", "fill"]


def power_class(name, role):
    if role == "sram":
        return "SRAMs"
    if role == "fill":
        return "fill"
    if role == "diode":
        return "diodes"
    if role == "tie":
        return "ties"
    if role == "gate":
        return "clock gates"
    if role == "register":
        return "registers"
    if role == "delay":
        return "hold cells"
    if role in ("buffer", "inverter") and CLOCK_NAMES.match(name):
        return "clock tree"
    step = step_of(name)
    if role == "buffer" and step == "hold":
        return "hold cells"
    if role == "buffer" or (role == "inverter" and step):
        return "repair buffers"
    return "logic"


# ---------------------------------------------------------------------------------------------------------------
# One layout, its netlist, clocks, power and activity


class Design:
    def __init__(self, label, files, macros):
        self.label = label
        self.files = files
        self.macros = macros
        self.layout = read_def(files["def"])
        self.netlist = read_netlist(files["netlist"])
        self.periods = read_clock_periods(files["sdc"])
        self.power = read_power(files["power"])
        self.activity = read_activity(files["activity"])
        self.check_inputs()
        self.connect()

    def check_inputs(self):
        comps = self.layout.comps
        roles = {}
        for name, (master, *_rest) in comps.items():
            roles[name] = role_of(master, self.macros)
        self.roles = roles
        # The netlist has every DEF cell but fill and diodes, with the same master and connections
        logical = {name for name, role in roles.items() if role not in ("fill", "diode")}
        missing = logical - set(self.netlist)
        extra = set(self.netlist) - logical
        if missing or extra:
            example = sorted(missing or extra)[0]
            raise CauseError(f"{self.files['netlist']} does not match {self.files['def']}: {len(missing)} DEF cells "
                             f"not in the netlist, {len(extra)} netlist cells not in the DEF (e.g. {example})")
        differ = 0
        for name, (master, pins) in self.netlist.items():
            if comps[name][0] != master:
                raise CauseError(f"{name} is a {master} in the netlist and a {comps[name][0]} in the DEF")
            for pin, value in pins.items():
                bits = [(pin, value)] if not isinstance(value, list) else \
                    [(f"{pin}[{len(value) - 1 - index}]", bit) for index, bit in enumerate(value)]
                for bit_pin, net in bits:
                    if self.layout.pin_net.get((name, bit_pin), "") != net:
                        differ += 1
        if differ:
            raise CauseError(f"{self.files['netlist']} and {self.files['def']} differ on {differ} pin connections")
        self.netlist_cells = len(self.netlist)
        self.netlist = None
        # The power table has every DEF component
        missing = [name for name in comps if name not in self.power]
        extra = [name for name in self.power if name not in comps]
        if missing or extra:
            raise CauseError(f"{self.files['power']} does not match {self.files['def']}: {len(missing)} DEF cells "
                             f"not in it, {len(extra)} not in the DEF (e.g. {(missing or extra)[0]})")

    def direction(self, inst, pin):
        if inst == "PIN":
            # an input port drives its net, an output port is a load
            return "OUTPUT" if self.layout.ports.get(pin, ["INPUT"])[0] == "INPUT" else "INPUT"
        macro = self.macros[self.layout.comps[inst][0]]
        entry = macro.pins.get(pin)
        if entry is None:
            raise CauseError(f"{inst}: pin {pin} is not in the LEF of {macro.name}")
        return entry[1]

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.diodes_on = defaultdict(list)
        self.out_nets = defaultdict(list)
        self.diode_net = {}
        for name, net in self.layout.nets.items():
            for inst, pin in net.conns:
                if inst != "PIN" and self.roles[inst] == "diode":
                    self.diodes_on[name].append(inst)
                    self.diode_net[inst] = name
                    continue
                if inst != "PIN" and self.macros[self.layout.comps[inst][0]].pins.get(pin, [0, 0, "SIGNAL"])[2] in \
                        ("POWER", "GROUND"):
                    continue
                kind = self.direction(inst, pin)
                if kind == "OUTPUT":
                    self.driver[name] = (inst, pin)
                    if inst != "PIN":
                        self.out_nets[inst].append(name)
                else:
                    self.loads[name].append((inst, pin))

    # -- places

    def pin_xy(self, inst, pin):
        """A pin's place in um: a port's, or the centre of the cell pin's first shape."""
        units = self.layout.units
        if inst == "PIN":
            _, x, y = self.layout.ports[pin]
            return (x / units, y / units) if x is not None else (0.0, 0.0)
        master, x, y, orient = self.layout.comps[inst]
        macro = self.macros[master]
        entry = macro.pins.get(pin)
        px, py = entry[3] if entry and entry[3] else (macro.width / 2, macro.height / 2)
        w, h = macro.width, macro.height
        local = {"N": (px, py), "S": (w - px, h - py), "FN": (w - px, py), "FS": (px, h - py),
                 "E": (py, w - px), "W": (h - py, px), "FE": (py, px), "FW": (h - py, w - px)}.get(orient)
        if local is None:
            raise CauseError(f"{inst}: orientation {orient} not known")
        return (x / units + local[0], y / units + local[1])

    def distance(self, a, b):
        (ax, ay), (bx, by) = self.pin_xy(*a), self.pin_xy(*b)
        return abs(ax - bx) + abs(ay - by)

    # -- walks

    def forward(self, inst, through):
        """End loads (inst, pin) reached from a cell's outputs, passing cells for which through(name) is true."""
        ends = []
        seen = {inst}
        stack = [inst]
        while stack:
            cell = stack.pop()
            for net in self.out_nets.get(cell, ()):
                for load, pin in self.loads.get(net, ()):
                    if load != "PIN" and through(load):
                        if load not in seen:
                            seen.add(load)
                            stack.append(load)
                    else:
                        ends.append((load, pin))
        return ends, seen

    def source(self, inst):
        """The port or cell that drives a chain of buffers, inverters and delay cells ending in inst."""
        cell = inst
        for _ in range(1000):
            net = self.layout.pin_net.get((cell, "A"))
            if net is None:
                return None
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver
            if self.roles[driver[0]] in ("buffer", "inverter", "delay") and not CLOCK_NAMES.match(driver[0]):
                cell = driver[0]
                continue
            return driver
        return None

    # -- the tables' figures

    def census(self):
        counts = Counter()
        for name, role in self.roles.items():
            counts[cause_of(name, role)] += 1
        return counts

    def pin_kind(self, inst, pin):
        """What a tied or ending pin is."""
        if inst == "PIN":
            return "output port"
        role = self.roles[inst]
        if role == "register":
            latch = "GATE_N" in self.macros[self.layout.comps[inst][0]].pins or \
                "GATE" in self.macros[self.layout.comps[inst][0]].pins
            return f"{pin} of {'latches' if latch else 'flip-flops'}, {unit_of(inst)}"
        if role == "sram":
            return "SRAM " + re.sub(r"\[\d+\]$", "", pin)
        return f"{role} {pin}"

    def ties(self):
        groups = defaultdict(lambda: {"ties": 0, "pins": 0, "per_tie": [], "distances": []})
        for name, role in self.roles.items():
            if role != "tie":
                continue
            pins = [load for net in self.out_nets.get(name, ()) for load in self.loads.get(net, ())]
            if not pins:
                group = groups["no load"]
                group["ties"] += 1
                group["per_tie"].append(0)
                continue
            kinds = sorted({self.pin_kind(*load) for load in pins})
            if len(kinds) == 1:
                key = kinds[0]
            elif len({kind.split(", ")[0] for kind in kinds}) == 1:
                key = kinds[0].split(", ")[0] + ", several units"
            else:
                key = "mixed: " + " + ".join(sorted({kind.split(", ")[0] for kind in kinds}))
            if not key.startswith(("RESET_B", "SRAM", "mixed")):
                key = "other: " + key
            group = groups[key]
            group["ties"] += 1
            group["pins"] += len(pins)
            group["per_tie"].append(len(pins))
            output = (name, "L_HI" if "L_HI" in self.macros[self.layout.comps[name][0]].pins else "L_LO")
            group["distances"].extend(self.distance(output, load) for load in pins)
        return groups

    def driven_unit(self, inst):
        if not hasattr(self, "_driven"):
            self._driven = {}
        if inst not in self._driven:
            self._driven[inst] = self.find_driven_unit(inst)
        return self._driven[inst]

    def clock_unit(self, inst):
        """The unit of most register and SRAM clock pins below a clock buffer, through buffers and gates."""
        ends, _ = self.forward(inst, lambda name: self.roles[name] in ("buffer", "inverter", "gate"))
        units = Counter(unit_of(load) for load, _ in ends if load != "PIN" and self.roles[load] in ("register", "sram"))
        if not units:
            return "no sink"
        return sorted(units.items(), key=lambda item: (-item[1], item[0]))[0][0]

    def find_driven_unit(self, inst):
        """The unit of the cells that a cell drives: its end loads are reached through repair cells and through the
        combinational cells whose names carry no unit; the unit with most end pins, 'ports' for output ports."""
        def through(name):
            role = self.roles[name]
            if role in ("register", "gate", "sram", "tie", "diode", "fill"):
                return False
            if CLOCK_NAMES.match(name):
                return False
            return step_of(name) is not None or unit_of(name) == "top"
        ends, _ = self.forward(inst, through)
        units = Counter("ports" if load == "PIN" else unit_of(load) for load, _ in ends)
        if not units:
            return "no load but diodes", False
        best = sorted(units.items(), key=lambda item: (-item[1], item[0]))[0][0]
        return best, len(units) > 1

    def repairs(self):
        """Cells of the repair steps and the unmatched names: (cause, role) -> names"""
        cells = defaultdict(list)
        for name, role in self.roles.items():
            cause = cause_of(name, role)
            if cause.startswith(("repair: ", "other: ")):
                cells[(cause, role)].append(name)
        return cells

    def watts(self, names):
        return sum(self.power[name][4] for name in names)

    def hold_groups(self):
        groups = defaultdict(lambda: {"cells": [], "ends": set(), "through": 0})
        self.hold_ports = group_ports = Counter()
        self.hold_mixed = group_mixed = Counter()

        def through(name):
            return self.roles[name] in ("buffer", "inverter", "delay", "logic") and not CLOCK_NAMES.match(name)

        for name, role in self.roles.items():
            if step_of(name) != "hold":
                continue
            source = self.source(name)
            ends, passed = self.forward(name, through)
            logic = any(self.roles[cell] == "logic" for cell in passed)
            if source and source[0] == "PIN" and source[1].startswith("col_"):
                key = "column-bus input paths (col_* ports)"
            elif source and source[0] == "PIN":
                key = "other: paths from other input ports"
                group_ports[re.sub(r"\[\d+\]$", "", source[1])] += 1
            else:
                kinds = set()
                for load, pin in ends:
                    if load == "PIN":
                        kinds.add("output ports")
                    elif self.roles[load] == "register" and pin == "SCD":
                        kinds.add("scan data input (SCD, shift paths)")
                    elif self.roles[load] == "register" and pin == "D":
                        kinds.add("flip-flop D, " + unit_of(load))
                    elif self.roles[load] == "sram":
                        group = re.sub(r"^[AB]_", "", re.sub(r"\[\d+\]$", "", pin))
                        group = "BIST_*" if group.startswith("BIST_") else group if group in ("DIN", "ADDR") else \
                            "BM, MEN, REN, WEN, DLY"
                        kinds.add("SRAM input " + group)
                    else:
                        kinds.add(f"other: {self.roles[load]} {pin}")
                if not kinds:
                    key = "other: no endpoint"
                elif len(kinds) == 1:
                    key = kinds.pop()
                elif all(kind.startswith("SRAM input") for kind in kinds):
                    key = "SRAM input, several pin groups"
                elif all(kind.startswith("flip-flop D") for kind in kinds):
                    key = "flip-flop D, several units"
                else:
                    key = "other: endpoints of several groups"
                    short = sorted({kind.split(",")[0].split(" (")[0].replace("SRAM input ", "SRAM ")
                                    for kind in kinds})
                    group_mixed[" + ".join(short)] += 1
            group = groups[key]
            group["cells"].append(name)
            group["ends"].update(ends)
            group["through"] += logic
        return groups

    def diode_rows(self):
        rows = defaultdict(lambda: {"diodes": 0, "nets": set(), "lengths": [0, 0, 0, 0, 0]})
        sram_inputs_beyond = {}
        for name, role in self.roles.items():
            if role != "diode":
                continue
            net_name = self.diode_net.get(name)
            if net_name is None:
                kind, length = "unconnected", None
            else:
                net = self.layout.nets[net_name]
                if name.startswith("macro_antenna_"):
                    driver = self.driver.get(net_name)
                    if any(inst != "PIN" and self.roles[inst] == "sram" for inst, _ in self.loads.get(net_name, ())):
                        kind = "macro_antenna_*: SRAM input pin"
                    elif driver and driver[0] != "PIN" and self.roles[driver[0]] == "sram":
                        kind = "macro_antenna_*: gate driven by an SRAM output"
                    elif not self.loads.get(net_name):
                        kind = "macro_antenna_*: net with diodes as its only loads"
                    else:
                        if net_name not in sram_inputs_beyond:
                            sram_inputs_beyond[net_name] = self.reaches_sram(net_name)
                        kind = "macro_antenna_*: SRAM input beyond buffers" if sram_inputs_beyond[net_name] else \
                            "macro_antenna_*: other net"
                elif name.startswith("ANTENNA_"):
                    kind = "ANTENNA_* (router's repair)"
                else:
                    kind = "other: " + family(name)
                length = sum(net.lengths) / self.layout.units
            if length is None:
                span = "not routed"
            elif length < 50:
                span = "<50"
            elif length < 200:
                span = "50-200"
            elif length < 500:
                span = "200-500"
            else:
                span = ">500"
            row = rows[(kind, span)]
            row["diodes"] += 1
            if net_name and net_name not in row["nets"]:
                row["nets"].add(net_name)
                for index, value in enumerate(self.layout.nets[net_name].lengths):
                    row["lengths"][index] += value / self.layout.units
        return rows

    def reaches_sram(self, net_name):
        """True when a net reaches an SRAM input through buffers, inverters and delay cells alone."""
        seen = {net_name}
        stack = [net_name]
        while stack:
            for load, _ in self.loads.get(stack.pop(), ()):
                if load == "PIN":
                    continue
                role = self.roles[load]
                if role == "sram":
                    return True
                if role in ("buffer", "inverter", "delay"):
                    for out in self.out_nets.get(load, ()):
                        if out not in seen:
                            seen.add(out)
                            stack.append(out)
        return False

    def clock_tree(self):
        if getattr(self, "_tree", None) is None:
            self._tree = self.walk_clocks()
        return self._tree

    def walk_clocks(self):
        """Walk each clock port's network: buffers and inverters with their stage and whether a gate is above them,
        gates with the stages above them, and sinks (register clock pins, SRAM clock pins) by stage."""
        port_net = {pin: net for (inst, pin), net in self.layout.pin_net.items() if inst == "PIN"}
        tree = {}
        for clock in ("clk", "pclk"):
            buffers, gates, sinks, strays = {}, {}, Counter(), Counter()
            registers = {}
            groups = Counter()      # the loads of each clock gate's tree, and of the port's (None)
            if clock not in port_net:
                raise CauseError(f"{self.files['def']}: no net on the clock port {clock}")
            stack = [(port_net[clock], 0, 0, None)]
            while stack:
                net, stage, gated, above = stack.pop()
                for load, pin in self.loads.get(net, ()):
                    if load == "PIN":
                        strays["output port"] += 1
                        continue
                    role = self.roles[load]
                    if role in ("buffer", "inverter"):
                        if load in buffers:
                            raise CauseError(f"{load} is reached twice in the clock network of {clock}")
                        buffers[load] = (stage + 1, gated)
                        for out in self.out_nets.get(load, ()):
                            stack.append((out, stage + 1, gated, above))
                    elif role == "gate" and pin == "CLK":
                        gates[load] = (stage, gated)
                        groups[above] += 1
                        for out in self.out_nets.get(load, ()):
                            stack.append((out, stage, gated + 1, load))
                    elif role == "register" and pin in REGISTER_PINS:
                        sinks[(stage, "register")] += 1
                        registers[load] = gated
                        groups[above] += 1
                    elif role == "sram" and pin.endswith("CLK"):
                        sinks[(stage, "SRAM")] += 1
                        groups[above] += 1
                    else:
                        strays[f"{role} {pin}"] += 1
            tree[clock] = {"buffers": buffers, "gates": gates, "sinks": sinks, "strays": strays,
                           "registers": registers, "groups": groups}
        return tree

    def fanout(self, inst):
        return sum(len(self.loads.get(net, ())) for net in self.out_nets.get(inst, ()))

    def drives_sink(self, inst):
        for net in self.out_nets.get(inst, ()):
            for load, pin in self.loads.get(net, ()):
                if load != "PIN" and (self.roles[load] in ("register", "sram")):
                    return True
        return False


# ---------------------------------------------------------------------------------------------------------------
# Output


def table(title, headers, rows, note=None):
    """A reStructuredText simple table; the first column left, the others right."""
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(str(header)), *(len(row[index]) for row in cells)) if cells else len(str(header))
              for index, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) if index == 0 else value.rjust(width)
                         for index, (value, width) in enumerate(zip(values, widths))).rstrip()
    out = [title, "-" * len(title), ""]
    if note:
        out += [note, ""]
    out += [rule, line([str(header) for header in headers]), rule]
    out += [line(row) for row in cells]
    out += [rule, ""]
    print("\n".join(out))


def number(value):
    return f"{value:,d}"


def mw(watts):
    return f"{watts * 1e3:.2f}"


def um(value):
    return f"{value:,.0f}"


def percentile(values, fraction):
    if not values:
        return 0.0
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(math.ceil(fraction * len(ordered))) - 1)]


def heads(designs, header):
    """The base layout's column header"""
    return [f"{header} {designs[1].label}"] if len(designs) > 1 else []


def base_value(designs, value):
    return [value(designs[1])] if len(designs) > 1 else []


def print_census(designs):
    counts = [design.census() for design in designs]
    order = ["sram", "register", "gate", "clock network", "tie", "synthesis"] + \
        ["repair: " + step for step, _, _ in STEPS]
    keys = order + sorted({key for count in counts for key in count if key not in order and key != "fill"})
    names = {"sram": "SRAMs", "register": "registers (flip-flops, latches)", "gate": "clock gates", "tie": "ties"}
    rows = [[names.get(key, key)] + [number(count.get(key, 0)) for count in counts] for key in keys]
    rows.append(["placed cells, fill excluded"] +
                [number(sum(value for key, value in count.items() if key != "fill")) for count in counts])
    table("0. Placed cells by cause", ["cause"] + [f"cells {design.label}" for design in designs], rows,
          "Cause by master (SRAMs, registers, clock gates, ties, diodes) and else by instance name: the clock network "
          "and repair prefixes, 'synthesis' for names inside a unit or the top module's own (_NNN_), 'other' for the "
          "rest, by the name's prefix.")


def print_ties(designs):
    groups = [design.ties() for design in designs]

    def order(key):
        if key.startswith("RESET_B of flip-flops"):
            return (0, key.endswith("several units"), key)
        if key.startswith("RESET_B"):
            return (1, False, key)
        if key.startswith("SRAM"):
            return (2, False, key)
        if key == "no load":
            return (5, False, key)
        if key.startswith("mixed"):
            return (4, False, key)
        return (3, False, key)
    keys = sorted({key for group in groups for key in group}, key=order)
    rows = []
    for key in keys:
        group = groups[0].get(key)
        if group and group["ties"]:
            per = group["per_tie"]
            distances = group["distances"]
            main = [number(group["ties"]), number(group["pins"]), f"{group['pins'] / group['ties']:.1f}",
                    number(max(per)), f"{statistics.median(distances):.1f}" if distances else "-",
                    f"{percentile(distances, 0.9):.1f}" if distances else "-",
                    f"{max(distances):.1f}" if distances else "-"]
        else:
            main = ["0", "0", "-", "-", "-", "-", "-"]
        other = []
        if len(groups) > 1:
            base = groups[1].get(key)
            other = [number(base["ties"]) if base else "0", number(base["pins"]) if base else "0"]
        rows.append([key] + main + other)
    total = [sum(group["ties"] for group in groups[0].values()), sum(group["pins"] for group in groups[0].values())]
    all_per = [value for group in groups[0].values() for value in group["per_tie"] if value]
    all_distances = [value for group in groups[0].values() for value in group["distances"]]
    row = ["all ties", number(total[0]), number(total[1]), f"{total[1] / max(1, len(all_per)):.1f}",
           number(max(all_per)), f"{statistics.median(all_distances):.1f}",
           f"{percentile(all_distances, 0.9):.1f}", f"{max(all_distances):.1f}"]
    if len(groups) > 1:
        row += [number(sum(group["ties"] for group in groups[1].values())),
                number(sum(group["pins"] for group in groups[1].values()))]
    rows.append(row)
    table("1. Tie cells by the pins they drive",
          ["pins driven", "ties", "pins", "pins/tie", "max", "median um", "p90 um", "max um"] +
          heads(designs, "ties") + heads(designs, "pins"), rows,
          "Each tie (sg13g2_tiehi, sg13g2_tielo) falls in the group of the pins on its output net; a tie whose pins "
          "fall in several groups is 'mixed'. Units are the first level of the pin's cell name. Pins per tie count "
          "ties with a load; distances run from the tie's output pin to each tied pin (Manhattan, pin shape "
          "centres from the LEF).")


def print_repairs(designs):
    cells = [design.repairs() for design in designs]
    reasons = {step: reason for step, _, reason in STEPS}
    kinds = {"buffer": "buffers", "inverter": "inverters", "delay": "delay cells", "tie": "ties", "logic": "logic",
             "register": "registers"}

    def order(key):
        cause, role = key
        if cause.startswith("repair: "):
            return (0, [step for step, _, _ in STEPS].index(cause[8:]), role)
        return (1, cause, role)
    keys = sorted({key for cell in cells for key in cell}, key=order)
    rows = []
    for key in keys:
        cause, role = key
        names = cells[0].get(key, [])
        step = cause.split(": ", 1)[1]
        reason = reasons.get(step, "not a listed prefix")
        rows.append([f"{step} {kinds.get(role, role)}", reason, number(len(names)), mw(designs[0].watts(names))] +
                    base_value(designs, lambda design: number(len(cells[1].get(key, [])))))
    rows.append(["all", "", number(sum(len(names) for names in cells[0].values())),
                 mw(sum(designs[0].watts(names) for names in cells[0].values()))] +
                base_value(designs, lambda design: number(sum(len(names) for names in cells[1].values()))))
    table("2. Repair cells by step and reason", ["step and kind", "reason", "cells", "mW"] +
          heads(designs, "cells"), rows,
          "Step by instance name prefix (followed by a digit); kind by master. Rows 'not a listed prefix' hold the "
          "names that match none of the repair, clock, antenna or synthesis names. mW from the power table.")

    # by the unit of the cells that they drive
    design = designs[0]
    steps = [step for step, _, _ in STEPS] + ["other"]
    matrix = defaultdict(Counter)
    mixed = Counter()
    for (cause, role), names in cells[0].items():
        step = cause[8:] if cause.startswith("repair: ") else "other"
        for name in names:
            unit, several = design.driven_unit(name)
            matrix[unit][step] += 1
            mixed[unit] += several
    units = sorted(matrix, key=lambda unit: (unit in ("ports", "no load but diodes", "top"), unit))
    rows = [[unit] + [number(matrix[unit][step]) for step in steps] + [number(sum(matrix[unit].values())),
                                                                          number(mixed[unit])] for unit in units]
    rows.append(["all"] + [number(sum(matrix[unit][step] for unit in units)) for step in steps] +
                [number(sum(sum(matrix[unit].values()) for unit in units)), number(sum(mixed.values()))])
    table(f"2b. Repair cells of {design.label} by the unit that they drive", ["unit driven"] + steps +
          ["all", "of which >1 unit"], rows,
          "Rule: from each cell's outputs forward, through repair cells and through combinational cells whose names "
          "carry no unit (remap*, eco.*, top-level _NNN_), to the first other pins; the cell counts under the unit "
          "that holds most of those pins ('ports' for output ports, ties broken by name order). The last column "
          "counts the cells whose pins lie in more than one unit.")


def print_holds(designs):
    groups = [design.hold_groups() for design in designs]

    def order(key):
        for rank, start in enumerate(("scan data", "flip-flop D", "SRAM input DIN", "SRAM input ADDR", "SRAM input BIST",
                                      "SRAM", "output ports", "column-bus", "other")):
            if key.startswith(start):
                return (rank, key)
        return (9, key)
    keys = sorted({key for group in groups for key in group}, key=order)
    rows = []
    design = designs[0]
    for key in keys:
        group = groups[0].get(key, {"cells": [], "ends": set(), "through": 0})
        names = group["cells"]
        delays = sum(1 for name in names if design.roles[name] == "delay")
        rows.append([key, number(len(names)), number(len(names) - delays), number(delays), number(len(group["ends"])),
                     number(group["through"]), mw(design.watts(names))] +
                    base_value(designs, lambda other: number(len(groups[1].get(key, {"cells": []})["cells"]))))
    all_names = [name for group in groups[0].values() for name in group["cells"]]
    delays = sum(1 for name in all_names if design.roles[name] == "delay")
    rows.append(["all hold cells", number(len(all_names)), number(len(all_names) - delays), number(delays),
                 number(len(set().union(*(group["ends"] for group in groups[0].values())))),
                 number(sum(group["through"] for group in groups[0].values())), mw(design.watts(all_names))] +
                base_value(designs, lambda other: number(sum(len(group["cells"]) for group in groups[1].values()))))
    table("3. Hold cells by endpoint group", ["endpoint group", "cells", "buffers", "delay cells", "endpoint pins",
                                              "via logic", "mW"] + heads(designs, "cells"), rows,
          "Each hold* cell is followed forward through buffers, inverters, delay cells and combinational logic to "
          "the pins of registers, clock gates, SRAMs and output ports that it reaches. A cell whose chain starts "
          "(back through buffers and delay cells) at an input port counts under that port: col_* ports as "
          "column-bus input paths. 'via logic' counts the cells that reach their endpoints through a logic gate; "
          "endpoint pins are the distinct pins reached.")
    print(f"* {design.label}, paths from other input ports: " +
          (", ".join(f"{port} {count}" for port, count in sorted(design.hold_ports.items(), key=lambda item: -item[1]))
           or "none"))
    print(f"* {design.label}, endpoints of several groups: " +
          (", ".join(f"{kinds} {count}" for kinds, count in sorted(design.hold_mixed.items(),
                                                                    key=lambda item: (-item[1], item[0]))) or "none"))
    print()


BINS = ["<50", "50-200", "200-500", ">500", "not routed"]


def print_diodes(designs):
    rows_by = [design.diode_rows() for design in designs]
    kinds = sorted({kind for rows in rows_by for kind, _ in rows},
                   key=lambda kind: (not kind.startswith("macro"), kind))
    rows = []
    for kind in kinds:
        for span in BINS:
            if not any((kind, span) in found for found in rows_by):
                continue
            row = rows_by[0].get((kind, span))
            if row and row["nets"]:
                count = len(row["nets"])
                lengths = [value / count for value in row["lengths"]]
                main = [number(row["diodes"]), number(count)] + [um(value) for value in lengths] + [um(sum(lengths))]
            else:
                main = [number(row["diodes"]) if row else "0", "0"] + ["-"] * 6
            rows.append([kind, span] + main + base_value(
                designs, lambda other: number(rows_by[1].get((kind, span), {"diodes": 0})["diodes"])))
    total = sum(row["diodes"] for row in rows_by[0].values())
    rows.append(["all diodes", "", number(total), number(len(set().union(*(row["nets"] for row in
                                                                           rows_by[0].values()))))] + [""] * 6 +
                base_value(designs, lambda other: number(sum(row["diodes"] for row in rows_by[1].values()))))
    table("4. Antenna diodes by the net they protect", ["diode kind", "net um", "diodes", "nets"] +
          [f"{layer} um" for layer in LAYERS] + ["total um"] + heads(designs, "diodes"), rows,
          "Routed length from the DEF's NETS section (wire segments, vias and patches not counted), mean per net of "
          "the row, binned by the net's total. macro_antenna_* diodes sit on the net of an SRAM input pin, on a net "
          "driven by an SRAM output, where repair later split the net, on a net that reaches an SRAM input "
          "through buffers alone, or on a net whose only loads are diodes. Metal1 carries vias and patches here but "
          "no wire.")


def least_tree(loads, fanout=8):
    """Buffers (all, leaf) that a driver of the given fanout needs to reach this many loads through a tree of
    buffers of the same fanout."""
    total, leaves, level = 0, 0, loads
    while level > fanout:
        level = math.ceil(level / fanout)
        total += level
        leaves = leaves or level
    return total, leaves


FANOUT_BINS = [("1", 1, 1), ("2-4", 2, 4), ("5-7", 5, 7), ("8", 8, 8), (">8", 9, 10 ** 9)]


def print_clock(designs):
    trees = [design.clock_tree() for design in designs]
    design = designs[0]
    rows = []
    for clock in ("clk", "pclk"):
        tree = trees[0][clock]
        stages = sorted({stage for stage, _ in tree["buffers"].values()} | {stage for stage, _ in tree["sinks"]} |
                        {stage for stage, _ in tree["gates"].values()})
        for stage in stages:
            plain = sum(1 for value in tree["buffers"].values() if value == (stage, 0))
            gated = sum(1 for value in tree["buffers"].values() if value[0] == stage and value[1])
            gates = sum(1 for value in tree["gates"].values() if value[0] == stage)
            other = []
            if len(trees) > 1:
                base = trees[1][clock]
                other = [number(sum(1 for value in base["buffers"].values() if value[0] == stage)),
                         number(base["sinks"].get((stage, "register"), 0) + base["sinks"].get((stage, "SRAM"), 0))]
            watts = design.watts([name for name, value in tree["buffers"].items() if value[0] == stage])
            rows.append([f"{clock} {stage}", number(plain), number(gated), mw(watts), number(gates),
                         number(tree["sinks"].get((stage, "register"), 0)), number(tree["sinks"].get((stage, "SRAM"), 0))]
                        + other)
        other = []
        if len(trees) > 1:
            base = trees[1][clock]
            other = [number(len(base["buffers"])), number(sum(base["sinks"].values()))]
        rows.append([f"{clock} all", number(sum(1 for value in tree["buffers"].values() if not value[1])),
                     number(sum(1 for value in tree["buffers"].values() if value[1])),
                     mw(design.watts(tree["buffers"])), number(len(tree["gates"])),
                     number(sum(value for (stage, kind), value in tree["sinks"].items() if kind == "register")),
                     number(sum(value for (stage, kind), value in tree["sinks"].items() if kind == "SRAM"))] + other)
    table("5. Clock network by level", ["clock, stage", "buffers", "behind gate", "mW", "clock gates", "register sinks",
                                        "SRAM clock pins"] + heads(designs, "buffers") + heads(designs, "sinks"),
          rows,
          "Stage: buffers and inverters from the clock port to the cell, itself included (a gate adds none); a clock "
          "gate counts at the stage of the buffer that drives it, a sink at the stage of its driver. 'behind gate' "
          "counts the buffers below a clock gate (sg13g2_slgcp_1, sg13g2_lgcp_1), mW the power of the stage's "
          "buffers and inverters. Register sinks are the CLK or "
          "GATE pins of flip-flops and latches, SRAM clock pins the macro pins whose names end in CLK (A_CLK, "
          "B_CLK and the "
          "BIST clocks).")

    rows = []
    for label, low, high in FANOUT_BINS:
        values = []
        for tree in (trees[0]["clk"], trees[0]["pclk"]):
            buffers = [name for name in tree["buffers"] if low <= design.fanout(name) <= high]
            values += [len(buffers), sum(1 for name in buffers if design.drives_sink(name)),
                       sum(1 for name in tree["buffers"] if low <= design.fanout(name) <= high and
                           tree["buffers"][name][1])]
        gates = sum(1 for tree in trees[0].values() for name in tree["gates"] if low <= design.fanout(name) <= high)
        other = []
        if len(trees) > 1:
            other = [number(sum(1 for tree in trees[1].values() for name in tree["buffers"]
                                if low <= designs[1].fanout(name) <= high))]
        rows.append([label, number(values[0]), number(values[1]), number(values[2]), number(values[3]),
                     number(gates)] + other)
    table("5b. Clock network by fanout", ["fanout", "clk buffers", "driving sinks", "behind gate", "pclk buffers",
                                          "clock gates"] + heads(designs, "buffers"), rows,
          "Fanout: the input pins on the cell's output net, antenna diodes not counted. 'driving sinks': buffers "
          "with a register or SRAM clock pin among their loads.")

    for index, tree_set in enumerate(trees):
        label = designs[index].label
        tree = tree_set["clk"]
        sinks = sum(tree["sinks"].values())
        leaves = sum(1 for name in tree["buffers"] if designs[index].drives_sink(name))
        least, level = 0, sinks
        while level > 1:
            level = math.ceil(level / 8)
            least += level
        kept = [least_tree(loads) for loads in tree["groups"].values()]
        strays = ", ".join(f"{key} {value}" for key, value in sorted(tree["strays"].items())) or "none"
        not_named = sum(1 for name in tree["buffers"] if not CLOCK_NAMES.match(name))
        reached = set(tree["buffers"]) | set(tree_set["pclk"]["buffers"])
        unreached = sum(1 for name, role in designs[index].roles.items()
                        if role in ("buffer", "inverter") and CLOCK_NAMES.match(name) and name not in reached)
        print(f"* {label}: clk has {number(sinks)} sinks; a fanout-8 tree needs at least {number(math.ceil(sinks / 8))} "
              f"leaf buffers and {number(least)} buffers in all; it has {number(leaves)} buffers that drive sinks "
              f"and {number(len(tree['buffers']))} buffers in all ({number(len(tree['gates']))} clock gates apart). "
              f"With its clock gates kept, each driving its own registers and the port driving the rest and the "
              f"gates, a fanout-8 tree needs at least {number(sum(leaf for _, leaf in kept))} leaf buffers and "
              f"{number(sum(total for total, _ in kept))} in all. "
              f"Other loads on the clock network: {strays}. Buffers in it without a clock name: {number(not_named)}; "
              f"clock-named buffers outside both networks: {number(unreached)}.")
    print()


def print_power(designs):
    classes = []
    for design in designs:
        counts, watts = Counter(), Counter()
        for name, role in design.roles.items():
            key = power_class(name, role)
            counts[key] += 1
            watts[key] += design.power[name][4]
        classes.append((counts, watts))
    total = [sum(watts.values()) for _, watts in classes]
    rows = []
    for key in POWER_CLASSES:
        counts, watts = classes[0]
        rows.append([key, number(counts[key]), mw(watts[key]), f"{100 * watts[key] / total[0]:.1f}"] +
                    (
                        [number(classes[1][0][key]), mw(classes[1][1][key])] if len(classes) > 1 else []))
    rows.append(["total", number(sum(classes[0][0].values())), mw(total[0]), "100.0"] +
                ([number(sum(classes[1][0].values())), mw(total[1])] if len(classes) > 1 else []))
    table("6. Power by class", ["class", "cells", "mW", "%"] + heads(designs, "cells") + heads(designs, "mW"), rows,
          "Sign-off's power table at the typical corner (total_w), every DEF component once. Classes follow "
          "scripts/cell_classes.py with registers (flip-flops, latches) apart from logic, the hold* buffers with the "
          "delay cells as hold cells, and the inverters of the repair steps with the repair buffers.")

    # by unit
    design = designs[0]
    units = defaultdict(Counter)
    unit_counts = Counter()
    for name, role in design.roles.items():
        unit = unit_of(name)
        units[unit][power_class(name, role)] += design.power[name][4]
        unit_counts[unit] += 1
    base_units = Counter()
    if len(designs) > 1:
        for name in designs[1].roles:
            base_units[unit_of(name)] += designs[1].power[name][4]
    shown = [key for key in POWER_CLASSES if any(units[unit][key] for unit in units)]
    order = sorted(units, key=lambda unit: (unit == "top", unit))
    rows = [[unit, number(unit_counts[unit]), mw(sum(units[unit].values()))] +
            [mw(units[unit][key]) for key in shown] + ([mw(base_units[unit])] if len(designs) > 1 else [])
            for unit in order]
    rows.append(["total", number(sum(unit_counts.values())), mw(sum(sum(value.values()) for value in units.values()))]
                + [mw(sum(units[unit][key] for unit in units)) for key in shown] +
                ([mw(sum(base_units.values()))] if len(designs) > 1 else []))
    table(f"6b. Power of {design.label} by unit, mW", ["unit", "cells", "mW"] + shown + heads(designs, "mW"),
          rows, "Unit as in table 1, by the cell's own name: the repair, clock and diode cells, whose names carry "
          "no unit, count under top.")

    # the cells named at top by the unit that they serve
    charged = defaultdict(Counter)
    for name, role in design.roles.items():
        key = power_class(name, role)
        if key not in ("clock tree", "repair buffers", "hold cells") or unit_of(name) != "top":
            continue
        unit = design.clock_unit(name) if key == "clock tree" else design.driven_unit(name)[0]
        charged[unit][key] += design.power[name][4]
        charged[unit]["cells"] += 1
    keys = ["clock tree", "repair buffers", "hold cells"]
    inside = sum(1 for name, role in design.roles.items()
                 if power_class(name, role) in keys and unit_of(name) != "top")
    order = sorted(charged, key=lambda unit: (unit in ("ports", "no load but diodes", "no sink", "top"), unit))
    rows = [[unit, number(charged[unit]["cells"])] + [mw(charged[unit][key]) for key in keys] +
            [mw(sum(charged[unit][key] for key in keys))] for unit in order]
    rows.append(["all", number(sum(charged[unit]["cells"] for unit in order))] +
                [mw(sum(charged[unit][key] for unit in order)) for key in keys] +
                [mw(sum(charged[unit][key] for unit in order for key in keys))])
    table(f"6c. Power of {design.label}'s top-named clock, repair and hold cells by the unit that they serve, mW",
          ["unit served", "cells", "clock tree", "repair buffers", "hold cells", "all"], rows,
          "Clock buffers and inverters count under the unit of most register and SRAM clock pins below them "
          "(through buffers and gates); repair and hold cells under the unit that they drive, by table 2b's rule "
          f"(the class's {inside} buffers named inside a unit stay under that unit in 6b and are not counted here).")

    # registers by their clock
    full = 2.0 / (design.periods["clk"] * 1e-9)
    tree = design.clock_tree()
    groups = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    disagree = 0
    for name, role in design.roles.items():
        if role != "register":
            continue
        macro = design.macros[design.layout.comps[name][0]]
        pin = next(pin for pin in REGISTER_PINS if pin in macro.pins)
        rate = design.activity.get((name, pin), (None, None))[0]
        if rate is None:
            group = "no activity"
        elif abs(rate - full) <= 0.02 * full:
            group = "full rate"
        else:
            group = "lower rate"
        if name in tree["clk"]["registers"]:
            where = "behind a gate" if tree["clk"]["registers"][name] else "ungated"
        elif name in tree["pclk"]["registers"]:
            where = "pclk"
        else:
            where = "other clock"
        if (group == "full rate") != (where == "ungated"):
            disagree += 1
        key = "full rate" if group == "full rate" else f"{group}, {where}"
        cell = groups[unit_of(name)][key]
        cell[0] += 1
        cell[1] += design.power[name][4]
    keys = sorted({key for unit in groups.values() for key in unit}, key=lambda key: (key != "full rate", key))
    order = sorted(groups, key=lambda unit: (unit == "top", unit))
    rows = []
    for unit in order:
        row = [unit]
        for key in keys:
            count, watts = groups[unit].get(key, [0, 0.0])
            row += [number(count), mw(watts)]
        rows.append(row)
    row = ["all"]
    for key in keys:
        row += [number(sum(groups[unit].get(key, [0, 0.0])[0] for unit in groups)),
                mw(sum(groups[unit].get(key, [0, 0.0])[1] for unit in groups))]
    rows.append(row)
    headers = ["unit"]
    for key in keys:
        headers += [key, "mW"]
    table(f"6d. Registers of {design.label} by the rate of their clock pin", headers, rows,
          f"Full rate: the clock pin's activity within 2% of two transitions a period of clk "
          f"({full:.4g} a second, from the SDC's {design.periods['clk']} ns). Lower rates are split by the clock "
          f"network's walk (table 5): behind a clock gate, or on pclk. Registers whose rate and place in the "
          f"network disagree (full rate behind a gate, or lower rate ungated): {disagree}.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="standard cell and SRAM LEF files")
    parser.add_argument("--label", default="current")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    parser.add_argument("--sdc", required=True, help="final SDC, for the clock periods")
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    parser.add_argument("--base", nargs=6, metavar=("LABEL", "DEF", "NETLIST", "SDC", "POWER", "ACTIVITY"),
                        help="a second layout, shown in a column beside the first")
    args = parser.parse_args()
    try:
        inputs = [(args.label, {"def": args.def_path, "netlist": args.netlist, "sdc": args.sdc, "power": args.power,
                                "activity": args.activity})]
        if args.base:
            label, *paths = args.base
            inputs.append((label, dict(zip(("def", "netlist", "sdc", "power", "activity"), paths))))
        for _, files in inputs:
            for path in files.values():
                need(path)
        for path in args.lef:
            need(path)
        macros = read_lefs(args.lef)
        designs = [Design(label, files, macros) for label, files in inputs]
    except CauseError as error:
        print(f"CAUSE TABLE FAIL: {error}", file=sys.stderr)
        return 1

    print("Generated by scripts/cause_table.py from:")
    print()
    for design in designs:
        for key in ("def", "netlist", "sdc", "power", "activity"):
            print(f"- {design.label} {key}: ``{design.files[key]}``")
    print(f"- LEF: {', '.join('``' + os.path.basename(path) + '``' for path in args.lef)}")
    print()
    for design in designs:
        print(f"{design.label}: {number(design.netlist_cells)} netlist cells, each in the DEF with the same master "
              f"and connections; {number(len(design.layout.comps))} DEF components, each in the power table.")
    print()
    try:
        print_census(designs)
        print_ties(designs)
        print_repairs(designs)
        print_holds(designs)
        print_diodes(designs)
        print_clock(designs)
        print_power(designs)
    except CauseError as error:
        print(f"CAUSE TABLE FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
