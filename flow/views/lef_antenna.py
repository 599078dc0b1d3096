#!/usr/bin/env python3

import argparse
import re
import sys

ORIENTS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


def turn(rect, orient):
    a, b, c, d = ORIENTS[orient]
    x0, y0, x1, y1 = rect
    xs = (a * x0 + b * y0, a * x1 + b * y1)
    ys = (c * x0 + d * y0, c * x1 + d * y1)
    return (min(xs), min(ys), max(xs), max(ys))


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((y0, y1) for x0, y0, x1, y1 in rects if x0 <= left and x1 >= right)
        covered, top = 0, None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        area += covered * (right - left)
    return area


# TECHNOLOGY
def read_tech(path, units):
    text = open(path).read()
    layers, widths, vias = [], {}, {}
    for name, body in re.findall(r"\nLAYER (\S+)\n(.*?)\nEND \1", text, re.S):
        kind = re.search(r"TYPE\s+(\S+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layers.append((name, kind.group(1)))
        width = re.search(r"\n\s*WIDTH\s+([\d.]+)\s*;", body)
        if kind.group(1) == "ROUTING":
            widths[name] = round(float(width.group(1)) * units)
    for name, body in re.findall(r"\n\s*VIA\s+(\S+)[^\n]*\n(.*?)\n\s*END \1", text, re.S | re.I):
        shapes = []
        for layer, rect_text in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", body):
            for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", rect_text):
                shapes.append((layer, tuple(round(float(value) * units) for value in rect)))
        vias[name] = shapes
    return layers, widths, vias


# CELL AND BLOCK VIEWS
def read_macros(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"\nMACRO (\S+)\n(.*?)\nEND \1", text, re.S):
            kind = re.search(r"\n\s*CLASS ([^;]+);", body)
            pins = {}
            for pin, pin_body in re.findall(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1", body, re.S):
                head = re.split(r"\n\s*PORT\b", pin_body)[0]
                direction = re.search(r"DIRECTION (\S+)", head)
                figures = {"direction": direction.group(1) if direction else "", "gate": 0.0, "diff": 0.0,
                           "metal": {}, "cut": {}}
                for value in re.findall(r"ANTENNAGATEAREA ([\d.]+)", head):
                    figures["gate"] = max(figures["gate"], float(value))
                for value in re.findall(r"ANTENNADIFFAREA ([\d.]+)", head):
                    figures["diff"] = max(figures["diff"], float(value))
                for key, word in (("metal", "METAL"), ("cut", "CUT")):
                    for value, layer in re.findall(rf"ANTENNAPARTIAL{word}AREA ([\d.]+) LAYER (\S+)", head):
                        figures[key][layer] = figures[key].get(layer, 0.0) + float(value)
                pins[pin] = figures
            macros[macro] = {"class": kind.group(1).strip() if kind else "", "pins": pins}
    return macros


# DEF
def section(text, name):
    match = re.search(rf"\n{name} \d+ ;\n(.*?)\nEND {name}\n", text, re.S)
    return match.group(1) if match else ""


def statements(body):
    for statement in re.split(r";\s*(?:\n|$)", body):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if tokens and tokens[0] == "-":
            yield tokens


def read_def_vias(text, vias):
    for tokens in statements(section(text, "VIAS")):
        name, options = tokens[1], {}
        shapes = []
        index = 2
        while index < len(tokens):
            if tokens[index] == "+":
                key = tokens[index + 1]
                if key == "RECT":
                    layer = tokens[index + 2]
                    numbers = [int(value) for value in tokens[index + 3:index + 11] if value not in "()"]
                    shapes.append((layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                           max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
                    index += 11
                    continue
                values = []
                index += 2
                while index < len(tokens) and tokens[index] != "+":
                    values.append(tokens[index])
                    index += 1
                options[key] = values
                continue
            index += 1
        if "CUTSIZE" in options:
            cut_width, cut_height = map(int, options["CUTSIZE"])
            bottom, cut, top = options["LAYERS"]
            space_x, space_y = map(int, options["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = map(int, options["ENCLOSURE"])
            rows, columns = map(int, options.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = map(int, options.get("ORIGIN", ["0", "0"]))
            offset = list(map(int, options.get("OFFSET", ["0", "0", "0", "0"])))
            if "PATTERN" in options:
                sys.exit(f"via {name}: cut patterns are not read")
            width = columns * cut_width + (columns - 1) * space_x
            height = rows * cut_height + (rows - 1) * space_y
            x0, y0 = origin_x - width // 2, origin_y - height // 2
            shapes.append((bottom, (x0 - bottom_x + offset[0], y0 - bottom_y + offset[1],
                                    x0 + width + bottom_x + offset[0], y0 + height + bottom_y + offset[1])))
            shapes.append((top, (x0 - top_x + offset[2], y0 - top_y + offset[3],
                                 x0 + width + top_x + offset[2], y0 + height + top_y + offset[3])))
            for row in range(rows):
                for column in range(columns):
                    cx = x0 + column * (cut_width + space_x)
                    cy = y0 + row * (cut_height + space_y)
                    shapes.append((cut, (cx, cy, cx + cut_width, cy + cut_height)))
        if not shapes:
            sys.exit(f"via {name}: no geometry")
        vias[name] = shapes


def read_rules(text):
    rules = {}
    for tokens in statements(section(text, "NONDEFAULTRULES")):
        widths = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index + 2] == "WIDTH":
                widths[tokens[index + 1]] = int(tokens[index + 3])
        rules[tokens[1]] = widths
    return rules


def read_pins(text):
    pins = {}
    for tokens in statements(section(text, "PINS")):
        pin = {"net": None, "direction": "", "use": "SIGNAL", "shapes": []}
        port = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and tokens[index + 1] in ("NET", "DIRECTION", "USE"):
                pin[tokens[index + 1].lower()] = tokens[index + 2]
                index += 3
            elif token == "LAYER":
                layer = tokens[index + 1]
                index += 2
                if tokens[index] == "MASK" or tokens[index] == "SPACING" or tokens[index] == "DESIGNRULEWIDTH":
                    index += 2
                numbers = [int(value) for value in tokens[index:index + 8] if value not in "()"]
                port.append((layer, (numbers[0], numbers[1], numbers[2], numbers[3])))
                index += 8
            elif token in ("FIXED", "PLACED", "COVER"):
                x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                for layer, rect in port:
                    x0, y0, x1, y1 = turn(rect, orient)
                    pin["shapes"].append((layer, (x0 + x, y0 + y, x1 + x, y1 + y)))
                port = []
                index += 6
            else:
                index += 1
        pins[tokens[1]] = pin
    return pins


def read_components(text):
    return {tokens[1]: tokens[2] for tokens in statements(section(text, "COMPONENTS"))}


def read_net(tokens, widths, rules, vias):
    connections, metal, cut = [], {}, {}
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        connections.append((tokens[index + 1], tokens[index + 2]))
        index = tokens.index(")", index) + 1
    rule = {}
    for position, token in enumerate(tokens):
        if token == "NONDEFAULTRULE" and tokens[position - 1] == "+":
            rule = rules[tokens[position + 1]]
    while index < len(tokens):
        if tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = read_route(tokens, index + 2, widths, rule, vias, metal, cut)
        else:
            index += 1
    return connections, metal, cut


def read_route(tokens, index, widths, rule, vias, metal, cut):
    layer, width, last = None, 0, None
    while index < len(tokens) and tokens[index] != "+":
        token = tokens[index]
        if layer is None or token == "NEW":
            if token == "NEW":
                index += 1
            layer, last = tokens[index], None
            width = rule.get(layer, widths.get(layer, 0))
            index += 1
            if tokens[index] == "TAPER":
                width = widths.get(layer, 0)
                index += 1
            elif tokens[index] == "TAPERRULE":
                width = widths.get(layer, 0)
                index += 2
            if tokens[index] == "STYLE":
                sys.exit("routing with STYLE is not read")
            continue
        if token == "MASK":
            index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else width // 2
            if last is not None:
                (x0, y0, e0), (x1, y1, e1) = sorted([(last[0], last[1], last[2]), (x, y, extension)])
                half = width // 2
                if y0 == y1:
                    rect = (x0 - e0, y0 - half, x1 + e1, y0 + half)
                elif x0 == x1:
                    rect = (x0 - half, y0 - e0, x0 + half, y1 + e1)
                else:
                    sys.exit(f"diagonal wire on {layer}")
                metal.setdefault(layer, []).append(rect)
            last = (x, y, extension)
            index = close + 1
            continue
        if token == "RECT":
            values = [int(value) for value in tokens[index + 2:index + 6]]
            metal.setdefault(layer, []).append((last[0] + values[0], last[1] + values[1],
                                                last[0] + values[2], last[1] + values[3]))
            index += 7
            continue
        if token == "VIRTUAL":
            close = tokens.index(")", index)
            values = tokens[index + 2:close]
            last = (last[0] if values[0] == "*" else int(values[0]),
                    last[1] if values[1] == "*" else int(values[1]), width // 2)
            index = close + 1
            continue
        if token in vias:
            orient = "N"
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            other = None
            for via_layer, rect in vias[token]:
                x0, y0, x1, y1 = turn(rect, orient)
                placed = (x0 + last[0], y0 + last[1], x1 + last[0], y1 + last[1])
                if via_layer in widths:
                    metal.setdefault(via_layer, []).append(placed)
                    if via_layer != layer:
                        other = via_layer
                else:
                    cut.setdefault(via_layer, []).append(placed)
            if other is None:
                sys.exit(f"via {token} does not leave {layer}")
            layer = other
            width = rule.get(layer, widths.get(layer, 0))
            last = (last[0], last[1], width // 2)
            continue
        sys.exit(f"unread routing token {token}")
    return index


parser = argparse.ArgumentParser()
parser.add_argument("lef", help="abstract to extend")
parser.add_argument("--def", dest="def_file", required=True, help="final routed level")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--cell-lef", action="append", required=True, help="standard cell and macro views")
parser.add_argument("--block-lef", action="append", default=[], help="abstract of a placed partition")
args = parser.parse_args()

def_text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", def_text).group(1))
layers, widths, vias = read_tech(args.tech_lef, units)
order = [name for name, _ in layers]
read_def_vias(def_text, vias)
rules = read_rules(def_text)
macros = read_macros(args.cell_lef + args.block_lef)
blocks = read_macros(args.block_lef)
components = read_components(def_text)
pins = read_pins(def_text)

signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND") and pin["net"]}
pin_nets = {pin["net"] for pin in signal_pins.values()}

# NET FIGURES
figures = {}
for tokens in statements(section(def_text, "NETS")):
    if tokens[1] not in pin_nets:
        continue
    connections, metal, cut = read_net(tokens, widths, rules, vias)
    for name, pin in signal_pins.items():
        if pin["net"] == tokens[1]:
            for layer, rect in pin["shapes"]:
                metal.setdefault(layer, []).append(rect)
    scale = units * units
    net = {"metal": {layer: union_area(rects) / scale for layer, rects in metal.items()},
           "cut": {layer: union_area(rects) / scale for layer, rects in cut.items()},
           "gate": 0.0, "diff": 0.0}

    # Cells and partitions on the net
    for instance, terminal in connections:
        if instance == "PIN":
            continue
        master = components.get(instance)
        if master not in macros or terminal not in macros[master]["pins"]:
            sys.exit(f"{args.def_file}: {instance} ({master}) pin {terminal} is in no view")
        view = macros[master]["pins"][terminal]
        if "ANTENNACELL" in macros[master]["class"]:
            net["diff"] += view["diff"]
        elif view["direction"] == "OUTPUT":
            net["diff"] += view["diff"]
        elif view["direction"] == "INPUT":
            net["gate"] += view["gate"]
        # A partition's own metal behind its pin joins the net here.
        if master in blocks:
            for key in ("metal", "cut"):
                for layer, area in view[key].items():
                    net[key][layer] = net[key].get(layer, 0.0) + area
    figures[tokens[1]] = net

# ABSTRACT
text = open(args.lef).read()
given = {"metal": 0, "cut": 0, "gate": 0, "diff": 0}
largest = {}
for name, pin in signal_pins.items():
    net = figures.get(pin["net"])
    if net is None:
        sys.exit(f"{args.def_file}: net {pin['net']} of pin {name} is not in NETS")
    match = re.search(rf"\n  PIN {re.escape(name)}\n(.*?)\n  END {re.escape(name)}\n", text, re.S)
    if not match:
        sys.exit(f"{args.lef}: no pin {name}")
    body = [line for line in match.group(1).split("\n") if not line.strip().startswith("ANTENNA")]
    use = next((position for position, line in enumerate(body) if line.strip().startswith("USE ")), None)
    if use is None:
        sys.exit(f"{args.lef}: pin {name} has no USE line")
    lines = []
    for layer in order:
        if net["metal"].get(layer, 0) > 0:
            lines.append(f"    ANTENNAPARTIALMETALAREA {net['metal'][layer]:.4f} LAYER {layer} ;")
            if net["metal"][layer] > largest.get(layer, ("", 0))[1]:
                largest[layer] = (name, net["metal"][layer])
    given["metal"] += bool(lines)
    cuts = [f"    ANTENNAPARTIALCUTAREA {net['cut'][layer]:.4f} LAYER {layer} ;"
            for layer in order if net["cut"].get(layer, 0) > 0]
    given["cut"] += bool(cuts)
    lines += cuts
    if pin["direction"] == "OUTPUT" and net["diff"] > 0:
        lines.append(f"    ANTENNADIFFAREA {net['diff']:.4f} ;")
        given["diff"] += 1
    if pin["direction"] == "INPUT" and net["gate"] > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"    ANTENNAGATEAREA {net['gate']:.4f} ;")
        given["gate"] += 1
    body = body[:use + 1] + lines + body[use + 1:]
    text = text[:match.start(1)] + "\n".join(body) + text[match.end(1):]

open(args.lef, "w").write(text)
print(f"{args.lef}: {len(signal_pins)} signal pins, partial metal on {given['metal']}, partial cut on {given['cut']}, "
      f"gate area on {given['gate']}, diffusion area on {given['diff']}")
for layer in order:
    if layer in largest:
        print(f"  largest partial metal on {layer}: {largest[layer][1]:.4f} um2 at {largest[layer][0]}")
