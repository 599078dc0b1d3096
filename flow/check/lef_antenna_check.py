#!/usr/bin/env python3

import argparse
import os
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--lef", required=True, help="abstract under check")
parser.add_argument("--def", dest="def_file", required=True, help="final routed level")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--cell-lef", action="append", required=True)
parser.add_argument("--block-lef", action="append", default=[], help="abstract of a placed partition")
parser.add_argument("--relative", type=float, default=0.01, help="allowed difference, fraction of the figure")
parser.add_argument("--absolute", type=float, default=0.001, help="allowed difference, um2")
args = parser.parse_args()
start = time.time()
for path in [args.lef, args.def_file, args.tech_lef] + args.cell_lef + args.block_lef:
    if not os.path.isfile(path):
        sys.exit(f"FAIL {args.level}: {path} is missing\nANTENNA VIEW CHECK FAIL: {args.level}")
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {args.level}: {message}")


# ANTENNA LINES OF A VIEW
def pin_figures(path):
    views = {}
    text = open(path).read()
    for macro, body in re.findall(r"\nMACRO (\S+)\n(.*?)\nEND \1", text, re.S):
        kind = re.search(r"\n\s*CLASS ([^;]+);", body)
        for pin, pin_body in re.findall(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1", body, re.S):
            head = re.split(r"\n\s*PORT\b", pin_body)[0]
            figures = {"class": kind.group(1).strip() if kind else "", "metal": {}, "cut": {},
                       "direction": (re.findall(r"DIRECTION (\S+)", head) or [""])[0],
                       "use": (re.findall(r"USE (\S+)", head) or ["SIGNAL"])[0],
                       "gate": [float(value) for value in re.findall(r"ANTENNAGATEAREA ([\d.]+)", head)],
                       "diff": [float(value) for value in re.findall(r"ANTENNADIFFAREA ([\d.]+)", head)],
                       "model": re.findall(r"ANTENNAMODEL (\S+)", head)}
            for key, word in (("metal", "METAL"), ("cut", "CUT")):
                for value, layer in re.findall(rf"ANTENNAPARTIAL{word}AREA ([\d.]+) LAYER (\S+) ;", head):
                    if layer in figures[key]:
                        fail(f"{path}: pin {pin} gives {layer} twice")
                    figures[key][layer] = float(value)
            views[(macro, pin)] = figures
    return views


cells = {}
for path in args.cell_lef + args.block_lef:
    cells.update(pin_figures(path))
blocks = {macro for path in args.block_lef for macro, _ in pin_figures(path)}
abstract = {pin: figures for (macro, pin), figures in pin_figures(args.lef).items() if macro == args.level}
if not abstract:
    sys.exit(f"FAIL {args.level}: no MACRO {args.level} in {args.lef}\nANTENNA VIEW CHECK FAIL")

# CONNECTIONS
def_text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", def_text).group(1))
masters = dict(re.findall(r"\n\s*- (\S+) (\S+)", re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", def_text, re.S).group(1)))
pin_nets = {}
for name, net in re.findall(r"\n\s*- (\S+) \+ NET (\S+)", re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", def_text, re.S).group(1)):
    pin_nets[name] = net
wanted = set(pin_nets.values())
connections = {}
for net, head in re.findall(r"\n\s*- (\S+)((?:\s*\( [^)]* \))*)", re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", def_text, re.S).group(1)):
    if net in wanted:
        connections[net] = re.findall(r"\( (\S+) (\S+)[^)]*\)", head)

# GEOMETRY
options = db.LoadLayoutOptions()
config = options.lefdef_config
# klayout looks for a relative LEF path beside the DEF.
config.lef_files = [os.path.abspath(path) for path in [args.tech_lef] + args.cell_lef + args.block_lef]
config.read_lef_with_def = False
config.produce_net_names = True
config.net_property_name = "NET"
config.produce_cell_outlines = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
scale = layout.dbu * layout.dbu

routing, cuts = {}, {}
for line in open(args.tech_lef).read().split("\nLAYER ")[1:]:
    kind = re.search(r"TYPE\s+(\S+)\s*;", line)
    if kind and kind.group(1) == "ROUTING":
        routing[line.split()[0]] = None
    elif kind and kind.group(1) == "CUT":
        cuts[line.split()[0]] = None
order = list(routing) + list(cuts)
layer_names = {}
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    base, _, purpose = name.partition(".")
    if base in routing and purpose in ("", "PIN"):
        layer_names[index] = base
    elif base in cuts and purpose == "":
        layer_names[index] = base

# Net shapes on the routing and pin layers
net_shapes = {net: [] for net in wanted}
for index, base in layer_names.items():
    for shape in top.shapes(index).each():
        net = shape.property("NET")
        if net in net_shapes:
            net_shapes[net].append((base, shape.polygon))

# Vias carry no net name, so each joins the net whose metal it overlaps, stacked vias through
# their landings.
via_cells = {}
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        via_cells[cell.cell_index()] = [(layer_names[index], shape.polygon)
                                       for index in layer_names for shape in cell.shapes(index).each()]
measured = {}
for net, shapes in net_shapes.items():
    queue = list(shapes)
    joined = set()
    while queue:
        base, polygon = queue.pop()
        if base not in routing:
            continue
        region = db.Region(polygon)
        for instance in top.each_overlapping_inst(polygon.bbox()):
            key = (instance.cell_index, str(instance.trans))
            if instance.cell_index not in via_cells or key in joined:
                continue
            placed = [(layer, polygon_.transformed(instance.trans)) for layer, polygon_ in via_cells[instance.cell_index]]
            if any(layer == base and not (region & db.Region(landing)).is_empty() for layer, landing in placed):
                joined.add(key)
                shapes += placed
                queue += placed
    areas = {}
    for layer in order:
        polygons = [polygon for base, polygon in shapes if base == layer]
        if polygons:
            area = db.Region(polygons).merged().area() * scale
            if area > 0:
                areas[layer] = area
    measured[net] = areas


def differs(expected, given):
    return abs(expected - given) > max(args.absolute, args.relative * expected)


# COMPARISON
counts = {"metal": 0, "cut": 0, "gate": 0, "diff": 0}
largest = {}
checked = 0
notes = []
for pin, net in sorted(pin_nets.items()):
    if pin not in abstract:
        fail(f"pin {pin} of {args.def_file} is not in {args.lef}")
        continue
    view = abstract[pin]
    if view["use"] in ("POWER", "GROUND"):
        continue
    checked += 1
    expected = {"metal": {}, "cut": {}, "gate": 0.0, "diff": 0.0}
    for layer, area in measured[net].items():
        expected["metal" if layer in routing else "cut"][layer] = area
    for instance, terminal in connections.get(net, []):
        if instance == "PIN":
            continue
        cell = cells.get((masters.get(instance), terminal))
        if cell is None:
            fail(f"pin {pin}: {instance} {terminal} ({masters.get(instance)}) has no view")
            continue
        if "ANTENNACELL" in cell["class"] or cell["direction"] == "OUTPUT":
            expected["diff"] += max(cell["diff"], default=0.0)
        elif cell["direction"] == "INPUT":
            expected["gate"] += max(cell["gate"], default=0.0)
        if masters.get(instance) in blocks:
            for key in ("metal", "cut"):
                for layer, area in cell[key].items():
                    expected[key][layer] = expected[key].get(layer, 0.0) + area

    for key, word in (("metal", "partial metal"), ("cut", "partial cut")):
        if not view[key]:
            if key == "metal" or expected[key]:
                fail(f"pin {pin} has no {word} area")
            continue
        counts[key] += 1
        for layer in order:
            want, have = expected[key].get(layer, 0.0), view[key].get(layer)
            if have is None and want >= 0.00005:
                fail(f"pin {pin}: {word} area on {layer} missing, {want:.4f} um2 in the DEF")
            elif have is not None and differs(want, have):
                fail(f"pin {pin}: {word} area on {layer} is {have:.4f} um2, the DEF gives {want:.4f} um2")
        for layer, area in expected["metal"].items():
            if key == "metal" and area > largest.get(layer, ("", 0.0))[1]:
                largest[layer] = (pin, area)
    # A pin whose net reaches no gate or no driver in the DEF has no such figure to give.
    if view["direction"] == "INPUT":
        if not view["gate"] and not expected["gate"]:
            notes.append(pin)
        elif not view["gate"]:
            fail(f"input pin {pin} has no gate area (the DEF gives {expected['gate']:.4f} um2)")
        else:
            counts["gate"] += 1
            if view["model"] != ["OXIDE1"]:
                fail(f"input pin {pin}: antenna model {view['model']}, not OXIDE1")
            if differs(expected["gate"], sum(view["gate"])):
                fail(f"pin {pin}: gate area {sum(view['gate']):.4f} um2, the DEF gives {expected['gate']:.4f} um2")
    if view["direction"] == "OUTPUT":
        if not view["diff"] and not expected["diff"]:
            notes.append(pin)
        elif not view["diff"]:
            fail(f"output pin {pin} has no diffusion area (the DEF gives {expected['diff']:.4f} um2)")
        else:
            counts["diff"] += 1
            if differs(expected["diff"], sum(view["diff"])):
                fail(f"pin {pin}: diffusion area {sum(view['diff']):.4f} um2, the DEF gives {expected['diff']:.4f} um2")

for pin in abstract:
    if pin not in pin_nets:
        fail(f"pin {pin} of {args.lef} is not in {args.def_file}")

print(f"{args.level}: {checked} signal pins, partial metal on {counts['metal']}, partial cut on {counts['cut']}, "
      f"gate area on {counts['gate']}, diffusion area on {counts['diff']}; "
      f"tolerance {args.relative:.0%} or {args.absolute} um2; {time.time() - start:.0f} s")
if notes:
    print(f"{args.level}: {len(notes)} pins reach no gate or driver in the DEF, so carry only partial areas: {' '.join(notes)}")
for layer in routing:
    if layer in largest:
        print(f"{args.level}: largest partial metal on {layer} {largest[layer][1]:.4f} um2 at {largest[layer][0]}")
if failures or checked == 0:
    print(f"ANTENNA VIEW CHECK FAIL: {args.level}, {len(failures)} differences")
    sys.exit(1)
print(f"ANTENNA VIEW CHECK PASS: {args.level}")
