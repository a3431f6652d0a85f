"""Cut the patched DEF down to the surroundings of the rerouted nets"""

import os
import re
import sys

# Resolution of the active region, the global router's gcell
GCELL = 570
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
ENTRY = re.compile(r"^\s*- (\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def master_sizes(path):
    sizes = {}
    with open(path) as f:
        for line in f:
            name, width, height = line.split()
            sizes[name] = (int(width), int(height))
    return sizes


def line_box(line):
    """Bounding box of the points on one wiring line, '*' taken from the point before"""
    xs, ys = [], []
    last_x = last_y = None
    for x, y in POINT.findall(line.split("RECT")[0]):
        x = last_x if x == "*" else int(x)
        y = last_y if y == "*" else int(y)
        if x is None or y is None:
            continue
        xs.append(x)
        ys.append(y)
        last_x, last_y = x, y
    if not xs:
        return None
    return min(xs), min(ys), max(xs), max(ys)


# Active gcells: the guides of the rerouted nets, grown by the margin
margin = round(float(os.environ.get("ECO_WINDOW_MARGIN", "1.2")) * 1000)
rerouted = set(n for n in open(os.environ["ECO_NETS_FILE"]).read().split() if n)
boxes = []
with open(os.environ["ECO_GUIDE_FILE"]) as f:
    for line in f:
        if line.startswith("{"):
            rest = line[line.index("}") + 1:].split()
        else:
            rest = line.split()[1:]
        x1, y1, x2, y2 = map(int, rest[1:5])
        boxes.append((x1 - margin, y1 - margin, x2 + margin, y2 + margin))

patched_path = os.environ["ECO_PATCHED_DEF"]
with open(patched_path) as f:
    lines = f.readlines()
die = [int(v) for v in re.findall(r"-?\d+", next(l for l in lines if l.startswith("DIEAREA")))]
columns = die[2] // GCELL + 2
rows = die[3] // GCELL + 2
active = [[0] * (rows + 1) for _ in range(columns + 1)]
for x1, y1, x2, y2 in boxes:
    for i in range(max(0, x1 // GCELL), min(columns - 1, x2 // GCELL) + 1):
        column = active[i + 1]
        for j in range(max(0, y1 // GCELL), min(rows - 1, y2 // GCELL) + 1):
            column[j + 1] = 1

# Prefix sums for a constant-time test of a box
for i in range(1, columns + 1):
    for j in range(1, rows + 1):
        active[i][j] += active[i - 1][j] + active[i][j - 1] - active[i - 1][j - 1]
marked = active[columns][rows]


def is_active(box, grow=0):
    x1, y1, x2, y2 = box
    i1 = min(columns - 1, max(0, (x1 - grow) // GCELL))
    j1 = min(rows - 1, max(0, (y1 - grow) // GCELL))
    i2 = min(columns - 1, max(0, (x2 + grow) // GCELL))
    j2 = min(rows - 1, max(0, (y2 + grow) // GCELL))
    return active[i2 + 1][j2 + 1] - active[i1][j2 + 1] - active[i2 + 1][j1] + active[i1][j1] > 0


sizes = master_sizes(os.environ["ECO_MASTER_FILE"])
print(f"eco_window: {marked} of {columns * rows} gcells active, margin {margin / 1000} um")

# Instances on the rerouted nets stay whatever their place
needed = set()
section = None
name = None
for line in lines:
    if line.startswith("NETS "):
        section = "nets"
    elif line.startswith("END NETS"):
        section = None
    elif section == "nets":
        match = ENTRY.match(line)
        if match:
            name = match.group(1)
        if name in rerouted and not line.lstrip().startswith(("+ ROUTED", "NEW")):
            needed.update(instance for instance, _ in PIN.findall(line) if instance != "PIN")

out = []
dropped = set()
kept_components = 0
wires_in = wires_out = 0
section = None
name = None
entry = []


# Patches of the held nets' kept wiring
# The router adds small rectangles to a wire for its minimum area and its line
# ends (DEF "RECT"). The route session holds each net as special wiring from
# its database wire, whose path iterator leaves these out, so they are listed
# here with their absolute boxes for the session to add (run 021: an M4 patch
# of 61 nm beyond a held via met a new wire's line end).
PATCH = re.compile(r"(?:\+ ROUTED|\+ FIXED|NEW)\s+(\S+)[^(]*\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+RECT\s+"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
patches = []


def flush_entry(entry, special):
    """Keep an entry's header and those wiring lines that touch the active gcells"""
    global wires_in, wires_out
    result = []
    routed_open = False
    net = ENTRY.match(entry[0]).group(1)
    for line in entry:
        stripped = line.lstrip()
        is_wire = stripped.startswith(("+ ROUTED", "NEW", "+ FIXED", "+ COVER"))
        if not is_wire:
            if dropped:
                line = PIN.sub(lambda m: "" if m.group(1) in dropped else m.group(0), line)
            result.append(line)
            continue
        wires_in += 1
        box = line_box(line)
        if box is None or not is_active(box, 100):
            continue
        wires_out += 1
        if "RECT" in line and not special:
            match = PATCH.search(line)
            if not match:
                sys.exit(f"eco_window: unparsed patch of {net}: {line.strip()}")
            layer, x, y, dx1, dy1, dx2, dy2 = match.groups()
            x, y = int(x), int(y)
            patches.append(f"{net} {layer} {x + int(dx1)} {y + int(dy1)} {x + int(dx2)} {y + int(dy2)}\n")
        if stripped.startswith("NEW") and not routed_open:
            line = line.replace("NEW", "+ ROUTED", 1)
        routed_open = True
        result.append(line)
    # The entry ends with the line that holds ';'
    if result and not result[-1].rstrip().endswith(";"):
        result[-1] = result[-1].rstrip("\n") + " ;\n"
    return result


for line in lines:
    if section is None:
        if line.startswith("COMPONENTS "):
            section = "components"
            components_at = len(out)
        elif line.startswith("SPECIALNETS "):
            section = "specialnets"
        elif line.startswith("NETS "):
            section = "nets"
        out.append(line)
        continue
    if line.startswith("END "):
        if entry:
            out.extend(flush_entry(entry, section == "specialnets"))
            entry = []
        if section == "components":
            out[components_at] = f"COMPONENTS {kept_components} ;\n"
        section = None
        out.append(line)
        continue
    if section == "components":
        words = line.split()
        instance, master = words[1], words[2]
        place = POINT.search(line)
        x, y = int(place.group(1)), int(place.group(2))
        orient = line.rstrip(" ;\n").split()[-1]
        width, height = sizes.get(master, (0, 0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if instance in needed or is_active((x, y, x + width, y + height)):
            out.append(line)
            kept_components += 1
        else:
            dropped.add(instance)
        continue
    match = ENTRY.match(line)
    if match:
        if entry:
            out.extend(flush_entry(entry, section == "specialnets"))
        entry = [line]
        name = match.group(1)
        if section == "nets" and name in rerouted:
            out.extend(entry)
            entry = []
            name = None
        continue
    if name is None and section == "nets" and not entry:
        out.append(line)
        continue
    entry.append(line)

with open(os.environ["ECO_WINDOW_DEF"], "w") as f:
    f.writelines(out)
with open(os.environ["ECO_PATCH_FILE"], "w") as f:
    f.writelines(patches)
print(f"eco_window: kept {kept_components} components, dropped {len(dropped)}; "
      f"kept {wires_out} of {wires_in} wiring lines, {len(patches)} patches of held nets")
