import argparse
import collections
import re
import struct
import zlib

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--side", type=float, default=100.0, help="um beside the channel")
parser.add_argument("--png", help="usage map of the centre")
parser.add_argument("--drc", nargs="*", default=[], help="router violation reports to count in the crossing")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


# CROSSING BOX
partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "deq_port"]
if len(partitions) != 4:
    raise SystemExit(f"expected 4 partitions, found {len(partitions)}")
boxes = [inst.getBBox() for inst in partitions]
west_column = min(box.xMin() for box in boxes)
south_row = min(box.yMin() for box in boxes)
channel_x1 = max(box.xMax() for box in boxes if box.xMin() == west_column)
channel_x2 = min(box.xMin() for box in boxes if box.xMin() != west_column)
strip_y1 = max(box.yMax() for box in boxes if box.yMin() == south_row)
strip_y2 = min(box.yMin() for box in boxes if box.yMin() != south_row)
side = round(args.side * dbu)
x1, x2, y1, y2 = channel_x1 - side, channel_x2 + side, strip_y1, strip_y2
print(f"CHANNEL x {um(channel_x1):.2f}-{um(channel_x2):.2f} um, STRIP y {um(strip_y1):.2f}-{um(strip_y2):.2f} um")
print(f"CROSSING x {um(x1):.2f}-{um(x2):.2f} um, y {um(y1):.2f}-{um(y2):.2f} um")


def inside(bx1, by1, bx2, by2):
    return bx2 > x1 and bx1 < x2 and by2 > y1 and by1 < y2


# ROUTER VIOLATIONS
if args.drc:
    print("\nROUTER VIOLATIONS (report: all, in the crossing)")
for report in args.drc:
    total = 0
    crossing = 0
    with open(report) as stream:
        for line in stream:
            match = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)", line)
            if not match:
                continue
            bx1, by1, bx2, by2 = (round(float(v) * dbu) for v in match.groups())
            total += 1
            crossing += inside(bx1, by1, bx2, by2)
    if total == 0:
        raise SystemExit(f"no violation box read from {report}")
    print(f"{report}: {total} {crossing}")

# GCELL GRID
grid = block.getGCellGrid()
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())
die = block.getDieArea()
grid_x.append(die.xMax())
grid_y.append(die.yMax())
columns = [i for i in range(len(grid_x) - 1) if grid_x[i + 1] > x1 and grid_x[i] < x2]
rows = [j for j in range(len(grid_y) - 1) if grid_y[j + 1] > y1 and grid_y[j] < y2]
print(f"GCELLS {len(columns)} x {len(rows)}, {um(grid_x[1] - grid_x[0]):.2f} um")

layers = [block.getTech().findLayer(name) for name in ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]]

# OBSTRUCTIONS ON EACH LAYER
# Special wires and the layer shapes of their vias, so that each track's free length can be found.
obstructions = collections.defaultdict(list)
via_stacks = collections.Counter()
for net in block.getNets():
    if not net.getSigType() in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not inside(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()):
                continue
            if sbox.isVia():
                via = sbox.getBlockVia() or sbox.getTechVia()
                shapes = via.getBoxes()
                cut = [s for s in shapes if s.getTechLayer().getType() == "CUT"]
                if cut:
                    via_stacks[cut[0].getTechLayer().getName()] += 1
                for shape in shapes:
                    layer = shape.getTechLayer()
                    if layer.getType() != "ROUTING":
                        continue
                    cx, cy = sbox.getViaXY()
                    obstructions[layer.getName()].append(
                        (cx + shape.xMin(), cy + shape.yMin(), cx + shape.xMax(), cy + shape.yMax()))
            else:
                obstructions[sbox.getTechLayer().getName()].append(
                    (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))

def capacity(layer, gx1, gy1, gx2, gy2):
    tracks = block.findTrackGrid(layer)
    horizontal = layer.getDirection() == "HORIZONTAL"
    lines = tracks.getGridY() if horizontal else tracks.getGridX()
    low, high = (gy1, gy2) if horizontal else (gx1, gx2)
    half = layer.getWidth() // 2 + layer.getSpacing()
    free = 0
    for line in lines:
        if line < low or line >= high:
            continue
        blocked = False
        for ox1, oy1, ox2, oy2 in obstructions[layer.getName()]:
            if horizontal:
                if oy1 < line + half and oy2 > line - half and ox2 > gx1 and ox1 < gx2:
                    blocked = True
                    break
            else:
                if ox1 < line + half and ox2 > line - half and oy2 > gy1 and oy1 < gy2:
                    blocked = True
                    break
        if not blocked:
            free += 1
    return free


# GLOBAL-ROUTE USAGE
# One unit for each net whose guide covers the gcell on that layer.
usage = collections.defaultdict(set)
passing = collections.defaultdict(set)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for guide in net.getGuides():
        box = guide.getBox()
        if not inside(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            continue
        passing[net.getName()].add(guide.getLayer().getName())
        for i in columns:
            if grid_x[i + 1] <= box.xMin() or grid_x[i] >= box.xMax():
                continue
            for j in rows:
                if grid_y[j + 1] <= box.yMin() or grid_y[j] >= box.yMax():
                    continue
                usage[(guide.getLayer().getName(), i, j)].add(net.getName())

print("\nLAYER USAGE IN THE CROSSING (nets per gcell against free tracks per gcell)")
print(f"{'layer':10} {'dir':4} {'capacity':>9} {'usage':>7} {'use %':>6} {'max %':>6} {'gcells > 80%':>13} {'gcells > 100%':>14}")
maps = {}
for layer in layers:
    name = layer.getName()
    total_capacity = 0
    total_usage = 0
    worst = 0.0
    over80 = 0
    over100 = 0
    cells = {}
    for i in columns:
        for j in rows:
            cap = capacity(layer, grid_x[i], grid_y[j], grid_x[i + 1], grid_y[j + 1])
            use = len(usage[(name, i, j)])
            total_capacity += cap
            total_usage += use
            ratio = use / cap if cap else (9.99 if use else 0.0)
            cells[(i, j)] = ratio
            worst = max(worst, ratio)
            over80 += ratio > 0.8
            over100 += ratio > 1.0
    maps[name] = cells
    direction = "H" if layer.getDirection() == "HORIZONTAL" else "V"
    print(f"{name:10} {direction:4} {total_capacity:9d} {total_usage:7d} {100 * total_usage / max(total_capacity, 1):6.1f} "
          f"{100 * worst:6.0f} {over80:13d} {over100:14d}")

# CELLS BY UNIT
print("\nCELLS IN THE CROSSING BY UNIT")


def unit_of(inst):
    name = inst.getName()
    master = inst.getMaster().getName()
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        return None
    if master.startswith("sg13g2_antennanp"):
        return "antenna diodes"
    if "hold" in name:
        return "hold buffers"
    if name.startswith("input") or name.startswith("output"):
        return "port buffers"
    if name.startswith("clkbuf") or name.startswith("clkload") or "clknet" in name or "delaybuf" in name:
        return "clock tree"
    match = re.match(r"(u_\w+?)/", name)
    if match:
        return match.group(1)
    if re.match(r"(split|rebuffer|wire|max_length|place)\d+", name):
        return "repair buffers"
    return "other top cells"


count = collections.Counter()
area = collections.Counter()
for inst in block.getInsts():
    if inst.getMaster().getName() == "deq_port":
        continue
    box = inst.getBBox()
    if not inside(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
        continue
    unit = unit_of(inst)
    if unit is None:
        continue
    count[unit] += 1
    area[unit] += inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu
crossing_area = um(x2 - x1) * um(y2 - y1)
for unit, number in count.most_common():
    print(f"{unit:24} {number:6d} cells {area[unit]:10.1f} um2")
print(f"{'all':24} {sum(count.values()):6d} cells {sum(area.values()):10.1f} um2, "
      f"{100 * sum(area.values()) / crossing_area:.1f}% of {crossing_area:.0f} um2")

# PARTITION PINS
print("\nPARTITION PINS IN THE CROSSING")
pins = collections.Counter()
for inst in partitions:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        found, px, py = iterm.getAvgXY()
        if found and x1 <= px <= x2 and y1 - 10 * dbu <= py <= y2 + 10 * dbu:
            pins[(inst.getName(), re.sub(r"\[\d+\]$", "", iterm.getMTerm().getName()))] += 1
for (inst, pin), number in sorted(pins.items()):
    print(f"{inst:8} {pin:22} {number:4d}")
print(f"{'all':31} {sum(pins.values()):4d}")

# NETS THAT PASS


def group_of(name):
    for pattern, label in [
        (r"^bus_in", "bus in"), (r"^bus_out", "bus out"), (r"u_bus_pipe", "bus stages"),
        (r"^ul\d?_|ul_[iq]|ul_valid|ul_sof|ul_carrier", "uplinks"), (r"^rx|rx_data|rx_k", "receive links"),
        (r"hub_", "hub links"), (r"chn_", "chain links"), (r"cfg_", "configuration links"),
        (r"clk|clknet", "clocks"), (r"scan", "scan"), (r"rst", "resets")]:
        if re.search(pattern, name):
            return label
    return "other"


def driver_unit(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if inst.getMaster().getName() == "deq_port":
                return inst.getName() + " output"
            return unit_of(inst) or "other"
    if net.getBTerms():
        return "top input port"
    return "other"


# A net crosses the channel when its guides inside the strip reach both sides of it, and runs
# through the strip when they reach both the north and the south partition edges.
print("\nNETS WITH A GLOBAL ROUTE IN THE CROSSING (by name, else by driver)")
groups = collections.Counter()
across = collections.Counter()
through = collections.Counter()
for net in block.getNets():
    if net.getName() not in passing:
        continue
    group = group_of(net.getName())
    if group == "other":
        group = driver_unit(net)
    groups[group] += 1
    west = east = north = south = False
    for guide in net.getGuides():
        box = guide.getBox()
        if box.yMax() > strip_y1 and box.yMin() < strip_y2:
            west = west or box.xMin() < channel_x1
            east = east or box.xMax() > channel_x2
        if box.xMax() > channel_x1 and box.xMin() < channel_x2:
            north = north or box.yMax() > strip_y2
            south = south or box.yMin() < strip_y1
    if west and east:
        across[group] += 1
    if north or south:
        through[group] += 1
print(f"{'group':26} {'in box':>7} {'across':>7} {'to a leg':>9}")
for group, number in groups.most_common():
    print(f"{group:26} {number:7d} {across[group]:7d} {through[group]:9d}")
print(f"{'all':26} {len(passing):7d} {sum(across.values()):7d} {sum(through.values()):9d}")

# POWER GRID
print("\nPOWER GRID IN THE CROSSING")
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]:
    shapes = [s for s in obstructions[layer]]
    print(f"{layer:10} {len(shapes):6d} shapes")
for cut, number in sorted(via_stacks.items()):
    print(f"via {cut:6} {number:6d}")

# PICTURE
# One block of pixels a gcell, the worst layer's use: green shades up to 80%, yellow to 100%,
# red over capacity. The channel's edges are marked in white.
if args.png:
    scale = 6
    width = len(columns) * scale
    height = len(rows) * scale
    raster = []
    for y in range(height):
        line = bytearray([0])
        j = rows[len(rows) - 1 - y // scale]
        for x in range(width):
            i = columns[x // scale]
            worst = max(maps[layer.getName()][(i, j)] for layer in layers)
            edge = grid_x[i] <= channel_x1 < grid_x[i + 1] or grid_x[i] <= channel_x2 < grid_x[i + 1]
            if edge and x % scale == scale // 2:
                line += bytes((255, 255, 255))
            elif worst <= 0.8:
                line += bytes((0, int(60 + 240 * worst), 0))
            elif worst <= 1.0:
                line += bytes((230, 200, 0))
            else:
                line += bytes((230, 0, 0))
        raster.append(bytes(line))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(args.png, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(b"".join(raster), 9)))
        stream.write(chunk(b"IEND", b""))
    print(f"\nPICTURE {args.png}: {width} x {height} pixels, {scale} a gcell")
