#!/usr/bin/env python3
"""Design aid, not a check: names the objects under each marker of the router's DRC report.

For each marker and each net that it names, the net's shapes on the marker's layer are read from the
DEF that the routed stage wrote (segments with their end extensions, via pads, the router's patches)
and each shape that touches the marker is counted by kind. A marker that touches no shape of its nets
sits on something else: a pin, an obstruction or the grid. Prints a table of marker type and layer
against those kinds, and the first markers in full.
"""
import argparse
import collections
import re
import sys

VIA_NAMES = False


def parse_markers(path):
    text = open(path).read()
    markers = []
    for m in re.finditer(r"violation type: (.*?)\n\s*srcs:(.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                         r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text):
        srcs = m.group(2).split()
        markers.append({"type": m.group(1).strip(), "srcs": srcs,
                        "box": tuple(float(m.group(i)) for i in range(3, 7)), "layer": m.group(7)})
    if text.count("violation type:") != len(markers):
        sys.exit(f"{path}: {text.count('violation type:')} markers, {len(markers)} parsed")
    return markers


def parse_vias(lef_paths, def_text):
    vias = {}
    for path in lef_paths:
        name = layer = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["VIA"]:
                name, layer = words[1], None
                vias[name] = []
            elif name and words[:1] == ["LAYER"]:
                layer = words[1]
            elif name and layer and words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (round(float(v) * 1000) for v in words[1:5])
                vias[name].append((layer, (x1, y1, x2, y2)))
            elif words[:1] == ["END"] and name and words[1:2] == [name]:
                name = None
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        m = re.match(r"\s*-\s+(\S+)", entry)
        if not m:
            continue
        rects = re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        vias[m.group(1)] = [(r[0], tuple(int(v) for v in r[1:])) for r in rects]
    return vias


def parse_nets(def_text, names, widths, vias):
    """Shapes of the named nets: (layer, kind, box in dbu)."""
    shapes = collections.defaultdict(list)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", def_text, re.S | re.M).group(1)
    for entry in re.split(r"\n\s*-\s+", section):
        name = entry.split(None, 1)[0] if entry.strip() else ""
        if name.replace("\\", "") not in names and name not in names:
            continue
        key = name.replace("\\", "")
        for line in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            layer = words[0]
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)", " ".join(words))
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", " ".join(words))
            half = widths.get(layer, 18) // 2
            if rect and points:
                x, y = int(points[0][0]), int(points[0][1])
                dx1, dy1, dx2, dy2 = (int(v) for v in rect.groups())
                shapes[key].append((layer, "patch", (x + dx1, y + dy1, x + dx2, y + dy2)))
                continue
            coords = []
            for px, py, ext in points:
                x = coords[-1][0] if px == "*" else int(px)
                y = coords[-1][1] if py == "*" else int(py)
                coords.append((x, y, int(ext) if ext else half))
            for (x1, y1, e1), (x2, y2, e2) in zip(coords, coords[1:]):
                if x1 == x2:
                    lo, hi = sorted([(y1, e1), (y2, e2)])
                    shapes[key].append((layer, "wire", (x1 - half, lo[0], x1 + half, hi[0])))
                    shapes[key].append((layer, "end", (x1 - half, lo[0] - lo[1], x1 + half, lo[0])))
                    shapes[key].append((layer, "end", (x1 - half, hi[0], x1 + half, hi[0] + hi[1])))
                else:
                    lo, hi = sorted([(x1, e1), (x2, e2)])
                    shapes[key].append((layer, "wire", (lo[0], y1 - half, hi[0], y1 + half)))
                    shapes[key].append((layer, "end", (lo[0] - lo[1], y1 - half, lo[0], y1 + half)))
                    shapes[key].append((layer, "end", (hi[0], y1 - half, hi[0] + hi[1], y1 + half)))
            tail = words[-1] if words else ""
            if tail in vias and coords:
                x, y, _ = coords[-1]
                for via_layer, (a, b, c, d) in vias[tail]:
                    shapes[key].append((via_layer, "via " + tail if VIA_NAMES else "via", (x + a, y + b, x + c, y + d)))
    return shapes


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--show", type=int, default=8)
    parser.add_argument("--via-names", action="store_true", help="name each via's definition")
    args = parser.parse_args()
    global VIA_NAMES
    VIA_NAMES = args.via_names
    markers = parse_markers(args.report)
    if not markers:
        sys.exit("no markers in the report")
    widths = {}
    layer = None
    for line in open(args.lef[0]):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif layer and words[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
    def_text = open(args.def_file).read()
    vias = parse_vias(args.lef, def_text)
    names = {s.split(":", 1)[1].replace("\\", "") for m in markers for s in m["srcs"] if s.startswith("net:")}
    shapes = parse_nets(def_text, names, widths, vias)
    missing = names - set(shapes)
    if missing:
        sys.exit(f"{len(missing)} marked nets have no routing in the DEF, e.g. {sorted(missing)[:3]}")
    table = collections.Counter()
    kinds_total = collections.Counter()
    for number, marker in enumerate(markers):
        box = tuple(round(v * 1000) for v in marker["box"])
        kinds = set()
        for src in marker["srcs"]:
            kind, _, name = src.partition(":")
            if kind != "net":
                kinds.add(kind)
                continue
            for shape_layer, shape_kind, shape in shapes[name.replace("\\", "")]:
                if shape_layer == marker["layer"] and touches(box, shape):
                    kinds.add(shape_kind)
        label = "+".join(sorted(kinds)) or "none of its nets' shapes"
        nets = sum(1 for s in marker["srcs"] if s.startswith("net:"))
        table[(marker["type"], marker["layer"], f"{nets} net", label)] += 1
        kinds_total.update(kinds)
        if number < args.show:
            print(f"{marker['type']} {marker['layer']} {marker['box']} {' '.join(marker['srcs'])}: {label}")
    print(f"\n{len(markers)} markers; markers touching each kind: {dict(kinds_total)}")
    print(f"{'count':>5}  type | layer | nets | shapes of the named nets under the marker")
    for key, count in table.most_common():
        print(f"{count:>5}  {' | '.join(key)}")


if __name__ == "__main__":
    main()
