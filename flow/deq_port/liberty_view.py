import math
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PORT_TIMING = os.path.join(HERE, "port_timing.tcl")

CHECK_TYPES = {"setup_rising": "max", "setup_falling": "max", "recovery_rising": "max", "recovery_falling": "max",
               "hold_rising": "min", "hold_falling": "min", "removal_rising": "min", "removal_falling": "min"}
EDGE_TYPES = ("rising_edge", "falling_edge")


class Arc:
    def __init__(self, pin, related, kind, start):
        self.pin = pin
        self.related = related
        self.kind = kind
        self.start = start
        self.tables = {}  # cell_rise, cell_fall, rise_constraint, fall_constraint: index of the values line


class Liberty:
    """A timing model as written by write_timing_model, kept as lines so that edits leave the rest alone."""

    def __init__(self, path):
        self.path = path
        with open(path) as file:
            self.lines = file.read().split("\n")
        self.pins = {}        # name: direction
        self.pin_lines = {}   # name: index of the pin( line
        self.capacitance = {}
        self.limits = {}      # (pin, max_transition or max_capacitance): value
        self.clocks = set()
        self.buses = {}       # name: (from, to)
        self.arcs = []
        self.cell_line = None
        self.leakage_unit = None
        self._read()

    def _read(self):
        pin = None
        arc = None
        table = None
        depth = 0
        pin_depth = arc_depth = 0
        bus_type = {}
        current_bus = None
        for index, line in enumerate(self.lines):
            text = line.strip()
            match = re.match(r'leakage_power_unit\s*:\s*"?([0-9.]*)\s*(\w+)"?', text)
            if match:
                self.leakage_unit = (float(match.group(1) or 1), match.group(2))
            match = re.match(r'type \("([^"]+)"\)', text)
            if match:
                current_type = match.group(1)
            match = re.match(r'bit_from : (\d+);', text)
            if match:
                bus_type[current_type] = [int(match.group(1)), None]
            match = re.match(r'bit_to : (\d+);', text)
            if match:
                bus_type[current_type][1] = int(match.group(1))
            match = re.match(r'bus\("([^"]+)"\)', text)
            if match:
                self.buses[match.group(1)] = None
                current_bus = match.group(1)
            match = re.match(r'bus_type : (\S+);', text)
            if match:
                self.buses[current_bus] = tuple(bus_type[match.group(1)])
            if re.match(r'cell \("[^"]+"\)', text):
                self.cell_line = index
            match = re.match(r'pin\("([^"]+)"\)', text)
            if match:
                pin = match.group(1)
                pin_depth = depth
                self.pin_lines[pin] = index
            if text.startswith("direction :"):
                self.pins[pin or current_bus] = text.split(":")[1].strip(" ;")
            if pin and text == "clock : true;":
                self.clocks.add(pin)
            if pin and text.startswith("capacitance :") and arc is None:
                self.capacitance[pin] = float(text.split(":")[1].strip(" ;"))
            match = re.match(r'(max_transition|max_capacitance) : ([-0-9.]+);', text)
            if match and pin and arc is None:
                self.limits[(pin, match.group(1))] = float(match.group(2))
            if pin and text.startswith("timing()"):
                arc = Arc(pin, None, None, index)
                arc_depth = depth
            if arc:
                match = re.match(r'related_pin : "([^"]+)";', text)
                if match:
                    arc.related = match.group(1)
                match = re.match(r'timing_type : (\w+);', text)
                if match:
                    arc.kind = match.group(1)
                match = re.match(r'(cell_rise|cell_fall|rise_constraint|fall_constraint)\(', text)
                if match:
                    table = match.group(1)
                if table and text.startswith("values("):
                    arc.tables[table] = index
                    table = None
            depth += line.count("{") - line.count("}")
            if arc and depth <= arc_depth:
                if arc.related and (arc.kind in CHECK_TYPES or arc.kind in EDGE_TYPES):
                    self.arcs.append(arc)
                arc = None
            if pin and depth <= pin_depth:
                pin = None

    def values(self, index):
        return [float(value) for value in re.search(r'values\("([^"]*)"\)', self.lines[index]).group(1).split(",")]

    def shift(self, index, amount):
        numbers = [value + amount for value in self.values(index)]
        self.lines[index] = re.sub(r'values\("[^"]*"\)',
                                   'values("' + ",".join("%.5f" % value for value in numbers) + '")', self.lines[index])

    def add_pin_attribute(self, pin, name, value):
        index = self.pin_lines[pin] + 1
        while "direction :" not in self.lines[index]:
            index += 1
        indent = re.match(r"\s*", self.lines[index]).group(0)
        self.lines.insert(index + 1, "%s%s : %.4f;" % (indent, name, value))
        self._reindex(index + 1)

    def add_cell_attribute(self, name, value):
        index = self.cell_line + 1
        indent = re.match(r"\s*", self.lines[index]).group(0)
        self.lines.insert(index, "%s%s : %.4f;" % (indent, name, value))
        self._reindex(index)

    def _reindex(self, inserted):
        def moved(index):
            return index + 1 if index >= inserted else index
        self.pin_lines = {pin: moved(index) for pin, index in self.pin_lines.items()}
        for arc in self.arcs:
            arc.start = moved(arc.start)
            arc.tables = {table: moved(index) for table, index in arc.tables.items()}

    def write(self, path):
        with open(path, "w") as file:
            file.write("\n".join(self.lines))

    def clocked_pins(self):
        """Pins searched clock by clock: those with arcs to several clocks, and the reset pins, whose
        maximum delay also ends paths at the router's antenna diodes, where no check is made."""
        clocks = {}
        asynchronous = set()
        for arc in self.arcs:
            clocks.setdefault(arc.pin, set()).add(arc.related)
            if arc.kind.startswith(("recovery", "removal")):
                asynchronous.add(arc.pin)
        return sorted("%s:%s" % (pin, clock) for pin, related in clocks.items()
                      if len(related) > 1 or pin in asynchronous for clock in related)

    def signal_ports(self):
        return [pin for pin, direction in self.pins.items()
                if pin not in ("VDD", "VSS") and direction in ("input", "output") and pin not in self.buses]

    def parent(self, path, cell, module):
        """A parent that holds one instance of the model, each port joined to the pin of its name."""
        declarations = []
        ports = []
        for name, (high, low) in sorted(self.buses.items()):
            declarations.append("  %s [%d:%d] %s;" % (self.pins[name], high, low, name))
            ports.append(name)
        for name in sorted(self.signal_ports()):
            if "[" in name:
                continue
            declarations.append("  %s %s;" % (self.pins[name], name))
            ports.append(name)
        connections = ",\n".join("    .%s(%s)" % (name, name) for name in ports)
        with open(path, "w") as file:
            file.write("module %s (%s);\n%s\n  %s u_model (\n%s\n  );\nendmodule\n"
                       % (module, ", ".join(ports), "\n".join(declarations), cell, connections))


def read_timing(path):
    """SLACK, PORT, SINK, DRIVER and LEAKAGE lines of port_timing.tcl."""
    slack = {}
    ports = {}
    sinks = {}
    drivers = {}
    leakage = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "SLACK":
                name, clock, rf, side, value = words[1:]
                slack[(name, clock, rf, side)] = None if value == "none" else float(value)
            elif words[0] == "PORT":
                ports[words[1]] = (words[2], None if words[3] == "none" else float(words[3]))
            elif words[0] == "SINK":
                sinks.setdefault(words[1], []).append((words[2], words[3], None if words[4] == "none" else float(words[4])))
            elif words[0] == "DRIVER":
                drivers[words[1]] = (words[2], words[3])
            elif words[0] == "LEAKAGE":
                leakage = float(words[1])
            else:
                raise ValueError("unparsed line in %s: %s" % (path, line.rstrip()))
    if leakage is None:
        raise ValueError("%s has no LEAKAGE line" % path)
    return {"slack": slack, "ports": ports, "sinks": sinks, "drivers": drivers, "leakage": leakage}


def run_timing(tool, out, log, libs, sdc, clocked, threads, odb=None, spef=None, netlist=None, top=None):
    env = dict(os.environ)
    env.update(PORT_TIMING_LIBS=" ".join(libs), PORT_TIMING_SDC=" ".join(sdc), PORT_TIMING_OUT=out,
               PORT_TIMING_CLOCKED=" ".join(clocked))
    if odb:
        env.update(PORT_TIMING_ODB=odb, PORT_TIMING_SPEF=spef)
    else:
        env.update(PORT_TIMING_NETLIST=netlist, PORT_TIMING_TOP=top)
    for path in list(libs) + list(sdc) + [odb or netlist] + ([spef] if spef else []):
        if not os.path.isfile(path):
            raise FileNotFoundError("%s is missing" % path)
    if os.path.exists(out):
        os.remove(out)
    command = [tool, "-no_init", "-no_splash", "-exit", "-threads", str(threads), PORT_TIMING]
    with open(log, "w") as file:
        status = subprocess.run(command, env=env, stdout=file, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(out):
        with open(log) as file:
            tail = file.read().splitlines()[-5:]
        raise RuntimeError("%s failed (%s):\n%s" % (tool, log, "\n".join(tail)))
    return read_timing(out)


def model_timing(path, work, name, cell_libs, sdc, threads):
    """Slack at each pin of a parent that times the model alone."""
    model = Liberty(path)
    netlist = os.path.join(work, name + "_parent.v")
    model.parent(netlist, cell_name(path), cell_name(path) + "_parent")
    return run_timing("sta", os.path.join(work, name + ".txt"), os.path.join(work, name + ".log"),
                      list(cell_libs) + [path], sdc, model.clocked_pins(), threads,
                      netlist=netlist, top=cell_name(path) + "_parent")


def cell_name(path):
    with open(path) as file:
        for line in file:
            match = re.match(r'\s*cell \("([^"]+)"\)', line)
            if match:
                return match.group(1)
    raise ValueError("%s has no cell" % path)


def arc_keys(arc):
    """(table, slack key side, transition) for each table of an arc."""
    keys = []
    for table, index in sorted(arc.tables.items()):
        rf = "rise" if table in ("cell_rise", "rise_constraint") else "fall"
        if arc.kind in CHECK_TYPES:
            keys.append((table, CHECK_TYPES[arc.kind], rf))
        else:
            keys.append((table, "max", rf))
            keys.append((table, "min", rf))
    return keys


def slack_of(timing, pin, clock, rf, side):
    for key in ((pin, clock, rf, side), (pin, "*", rf, side)):
        if key in timing["slack"]:
            return timing["slack"][key]
    return None


def compare(model, database, layout):
    """Optimism of each arc table: the parent's slack less the database's, in ns."""
    rows = []
    for arc in model.arcs:
        for table, side, rf in arc_keys(arc):
            parent = slack_of(layout, arc.pin, arc.related, rf, side)
            routed = slack_of(database, arc.pin, arc.related, rf, side)
            kind = arc.kind if arc.kind in CHECK_TYPES else ("clock_to_output_late" if side == "max" else "clock_to_output_early")
            rows.append({"pin": arc.pin, "clock": arc.related, "kind": kind, "rf": rf, "side": side, "table": table,
                         "arc": arc, "parent": parent, "database": routed,
                         "optimism": None if parent is None or routed is None else parent - routed})
    return rows


def derates(sdc_paths):
    """The constraints' -cell_delay derates, which a parent applies to the model's delay arcs."""
    late = early = 1.0
    for path in sdc_paths:
        with open(path) as file:
            for line in file:
                if line.startswith("set_timing_derate") and "-cell_delay" in line:
                    match = re.search(r"-late ([0-9.]+)", line)
                    if match:
                        late = float(match.group(1))
                    match = re.search(r"-early ([0-9.]+)", line)
                    if match:
                        early = float(match.group(1))
    return late, early


def pin_limits(paths):
    """{(cell, pin): (max_transition, max_capacitance)} and each library's defaults, from Liberty files."""
    limits = {}
    defaults = {}
    for path in paths:
        cell = pin = None
        default_transition = default_capacitance = None
        with open(path) as file:
            for line in file:
                text = line.strip()
                match = re.match(r'default_max_transition\s*:\s*"?([0-9.]+)', text)
                if match:
                    default_transition = float(match.group(1))
                match = re.match(r'default_max_capacitance\s*:\s*"?([0-9.]+)', text)
                if match:
                    default_capacitance = float(match.group(1))
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match:
                    cell = match.group(1)
                    defaults[cell] = (default_transition, default_capacitance)
                match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match and cell:
                    pin = match.group(1)
                    limits.setdefault((cell, pin), [None, None])
                match = re.match(r'max_transition\s*:\s*"?([0-9.]+)', text)
                if match and pin:
                    limits[(cell, pin)][0] = float(match.group(1))
                match = re.match(r'max_capacitance\s*:\s*"?([0-9.]+)', text)
                if match and pin:
                    limits[(cell, pin)][1] = float(match.group(1))
    result = {}
    for (cell, pin), (transition, capacitance) in limits.items():
        default_transition, default_capacitance = defaults.get(cell, (None, None))
        result[(cell, pin)] = (transition if transition is not None else default_transition,
                               capacitance if capacitance is not None else default_capacitance)
    return result, defaults


def fail(message):
    print("Error: " + message, file=sys.stderr)
    sys.exit(1)
