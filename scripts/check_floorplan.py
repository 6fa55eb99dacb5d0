#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import subprocess
import sys

TARGETS = {
    "utilization": 0.47,
    "utilization_tolerance": 0.01,
    "aspect": 1.5,
    "aspect_tolerance": 0.005,
    "bank_pitch_um": 32.0,
    "bank_pitch_tolerance": 0.15,
    "orientations": {"N", "FN"},
    "sides": {
        "west": ["evt*", "req*", "clk", "rst_n"],
        "east": ["cpl*"],
        "north": ["h*"],
        "south": ["scan_*", "test_mode"],
    },
    "centre_tolerance": 0.05,
    "min_routing_layer": "M2",
    "max_routing_layer": "M7",
    "supply_layer": "M9",
    "scan_chains": 16,
    "bank_macro": "fakeregfile_64x64",
    "group_macro": "fakeregfile_128x64",
    "scan_flop": "SDFH",
    "kept_flops": ["DFFASRHQN*"],
}

# Geometry comes from DEF integers and LEF decimals, so comparisons allow a rounding error
EPSILON = 1e-6

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(config):
    script = (
        f"source {config}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || $name in {argv argv0 argc env tcl_interactive auto_path}} continue\n"
        "  puts \"$name\\t[set $name]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef(paths):
    """Cell sizes and pin directions, by cell name."""
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, directions


def unescape(name):
    return name.replace("\\", "")


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "specialnets": {}}
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    design["die"] = die
    design["units"] = units
    design["tracks"] = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+) ;", text, re.M):
        design["tracks"][(layer, axis)] = (int(start), int(count), int(step))

    for words in statements(text, "COMPONENTS"):
        name, master = unescape(words[1]), words[2]
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]) / units, int(words[at + 3]) / units, words[at + 5])
        design["components"][name] = {"master": master, "place": place}

    for words in statements(text, "PINS"):
        name = unescape(words[1])
        pin = {"layer": None, "place": None, "use": None, "direction": None}
        if "LAYER" in words:
            at = words.index("LAYER")
            pin["layer"] = words[at + 1]
            pin["rect"] = [int(words[at + i]) / units for i in (3, 4, 7, 8)]
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                pin["place"] = (int(words[at + 2]) / units, int(words[at + 3]) / units, words[at + 5])
        if "USE" in words:
            pin["use"] = words[words.index("USE") + 1]
        if "DIRECTION" in words:
            pin["direction"] = words[words.index("DIRECTION") + 1]
        design["pins"][name] = pin

    for words in statements(text, "NETS"):
        name = unescape(words[1])
        connections = []
        i = 2
        while i < len(words) and words[i] == "(":
            connections.append((unescape(words[i + 1]), words[i + 2]))
            i += 4
        design["nets"][name] = connections

    for words in statements(text, "SPECIALNETS"):
        name = unescape(words[1])
        design["specialnets"][name] = {word for word in words if word in LAYERS}

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count, _, step, _ = match.groups()
        design["rows"].append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))
    return design


class Check:
    def __init__(self):
        self.failures = []
        self.passes = []
        self.scope = "settings"

    def expect(self, condition, message):
        (self.passes if condition else self.failures).append(f"{self.scope}: {message}")
        return condition


def box_of(component, sizes):
    x, y, orient = component["place"]
    width, height = sizes[component["master"]]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return (a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON
            and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON)


def inside(box, area):
    return (area[0] - EPSILON <= box[0] and area[1] - EPSILON <= box[1]
            and box[2] <= area[2] + EPSILON and box[3] <= area[3] + EPSILON)


def check_settings(settings, check):
    utilization = float(settings["core_utilization"])
    check.expect(abs(utilization - TARGETS["utilization"]) < 1e-9,
                 f"setting core_utilization {utilization} is the start target {TARGETS['utilization']}")
    aspect = float(settings["core_aspect"])
    check.expect(abs(aspect - TARGETS["aspect"]) < 1e-9, f"setting core_aspect {aspect} is {TARGETS['aspect']}")
    for side in ("west", "east", "north", "south"):
        patterns = settings[f"pins_{side}"].split()
        check.expect(sorted(patterns) == sorted(TARGETS["sides"][side]),
                     f"setting pins_{side} {patterns} puts the plan's ports on the {side} edge")
    for key in ("min_routing_layer", "max_routing_layer"):
        check.expect(settings[key] == TARGETS[key], f"setting {key} {settings[key]} is {TARGETS[key]}")
    check.expect(settings["supply_pin_layer"] == TARGETS["supply_layer"],
                 f"setting supply_pin_layer {settings['supply_pin_layer']} is {TARGETS['supply_layer']}")
    check.expect(int(settings["scan_chains"]) == TARGETS["scan_chains"],
                 f"setting scan_chains {settings['scan_chains']} is {TARGETS['scan_chains']}")
    for key in ("bank_macro", "group_macro"):
        check.expect(settings[key] == TARGETS[key], f"setting {key} {settings[key]} is {TARGETS[key]}")


def core_of(design, settings):
    margin = float(settings["core_margin"])
    die = design["die"]
    return (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)


def check_start(design, settings, sizes, check):
    core = core_of(design, settings)
    width, height = core[2] - core[0], core[3] - core[1]
    area = sum(sizes[component["master"]][0] * sizes[component["master"]][1]
               for component in design["components"].values())
    utilization = area / (width * height)
    check.expect(abs(utilization - TARGETS["utilization"]) <= TARGETS["utilization_tolerance"],
                 f"start utilization {100 * utilization:.1f}% is {100 * TARGETS['utilization']:.0f}% "
                 f"within {100 * TARGETS['utilization_tolerance']:.0f} point")
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    check.expect(abs(die_width / die_height - TARGETS["aspect"]) <= TARGETS["aspect_tolerance"] * TARGETS["aspect"],
                 f"die {die_width:.2f} x {die_height:.2f} um has aspect {die_width / die_height:.4f}, "
                 f"target {TARGETS['aspect']}")
    halo_x, halo_y = (float(value) for value in settings["macro_halo"].split())
    row_height = 0.27
    crossed = []
    for name, component in design["components"].items():
        if component["master"] not in (TARGETS["bank_macro"], TARGETS["group_macro"]):
            continue
        box = box_of(component, sizes)
        keepout = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        if any(overlaps(keepout, (row[0], row[1], row[2], row[1] + row_height)) for row in design["rows"]):
            crossed.append(name)
    check.expect(bool(design["rows"]) and not crossed,
                 f"no row enters a macro keep-out of {halo_x} by {halo_y} um" + (f" ({', '.join(crossed)})" if crossed else ""))


def check_macros(design, settings, sizes, check):
    core = core_of(design, settings)
    row_height = 0.27
    tiles = int(settings["bank_tiles"])
    tile = (core[2] - core[0]) / tiles
    check.expect(abs(tile - TARGETS["bank_pitch_um"]) <= TARGETS["bank_pitch_tolerance"] * TARGETS["bank_pitch_um"],
                 f"bank pitch {tile:.2f} um is about {TARGETS['bank_pitch_um']} um")
    centre = (core[0] + core[2]) / 2
    banks, groups = {}, []
    for name, component in design["components"].items():
        if component["master"] == TARGETS["bank_macro"]:
            match = re.search(r"bank\D*(\d+)", name)
            if match:
                banks[int(match.group(1))] = (name, component)
        elif component["master"] == TARGETS["group_macro"]:
            groups.append((name, component))
    check.expect(sorted(banks) == list(range(8)), f"bank macros 0 to 7 present (found {sorted(banks)})")
    check.expect(len(groups) == 2, f"two group macros present (found {len(groups)})")

    def flush(box, side):
        gap = {"north": core[3] - box[3], "south": box[1] - core[1], "east": core[2] - box[2], "west": box[0] - core[0]}[side]
        return -EPSILON <= gap < row_height

    for index, (name, component) in sorted(banks.items()):
        box = box_of(component, sizes)
        orient = component["place"][2]
        side = "north" if index < 4 else "south"
        column = index % 4
        check.expect(orient in TARGETS["orientations"], f"bank {index} macro orientation {orient} is N or FN")
        check.expect(flush(box, side), f"bank {index} macro is flush with the {side} edge")
        low, high = core[0] + column * tile, core[0] + (column + 1) * tile
        check.expect(low - EPSILON <= box[0] and box[2] <= high + EPSILON,
                     f"bank {index} macro lies in tile {column} ({low:.2f} to {high:.2f} um)")
        # The LEF pins are on the west edge, so FN turns them east: they must face the centre
        pins_east = orient in ("FN", "S")
        facing = pins_east if (box[0] + box[2]) / 2 < centre else not pins_east
        check.expect(facing, f"bank {index} macro turns its pins toward the centre")

    bank_boxes = {index: box_of(component, sizes) for index, (name, component) in banks.items()}
    for name, component in groups:
        box = box_of(component, sizes)
        side = "north" if (box[1] + box[3]) / 2 > (core[1] + core[3]) / 2 else "south"
        check.expect(component["place"][2] == "N", f"group macro {name} orientation {component['place'][2]} is N")
        check.expect(flush(box, "east") and flush(box, side), f"group macro {name} sits in the {side}-east corner")
        row = range(4) if side == "north" else range(4, 8)
        check.expect(all(bank_boxes[index][2] <= box[0] for index in row if index in bank_boxes),
                     f"group macro {name} closes the {side} row at the east end")
    north = [groups_side for groups_side in groups
             if (box_of(groups_side[1], sizes)[1] + box_of(groups_side[1], sizes)[3]) / 2 > (core[1] + core[3]) / 2]
    check.expect(len(north) == 1, "one group macro in each row")

    names = [name for name, _ in banks.values()] + [name for name, _ in groups]
    clashes = [f"{first} and {second}" for i, first in enumerate(names) for second in names[i + 1:]
               if overlaps(box_of(design["components"][first], sizes), box_of(design["components"][second], sizes))]
    check.expect(not clashes, "no two macros overlap" + (f" ({'; '.join(clashes)})" if clashes else ""))
    outside = [name for name in names if not inside(box_of(design["components"][name], sizes), core)]
    check.expect(not outside, "every macro lies inside the core" + (f" ({', '.join(outside)})" if outside else ""))


def check_keepouts(design, settings, sizes, check):
    halo_x, halo_y = (float(value) for value in settings["macro_halo"].split())
    macros = []
    cells = []
    unplaced = []
    for name, component in design["components"].items():
        if component["place"] is None:
            unplaced.append(name)
            continue
        if component["master"] in (TARGETS["bank_macro"], TARGETS["group_macro"]):
            box = box_of(component, sizes)
            macros.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
        else:
            cells.append((name, box_of(component, sizes)))
    check.expect(not unplaced, "every instance is placed" + (f" ({len(unplaced)} not, e.g. {unplaced[0]})" if unplaced else ""))
    intruders = [f"{name} in {macro}" for macro, keepout in macros for name, box in cells if overlaps(box, keepout)]
    check.expect(bool(macros) and not intruders, f"no cell in a macro keep-out"
                 + (f" ({len(intruders)}, e.g. {intruders[0]})" if intruders else ""))


def side_of(pin, die):
    x, y, _ = pin["place"]
    left, bottom, right, top = pin["rect"]
    if x + left <= die[0]:
        return "west"
    if x + right >= die[2]:
        return "east"
    if y + bottom <= die[1]:
        return "south"
    if y + top >= die[3]:
        return "north"
    return None


def check_pins(design, settings, sizes, check):
    die = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    layer_of_side = {"west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"],
                     "north": settings["pin_layer_vertical"], "south": settings["pin_layer_vertical"]}
    low, high = LAYERS.index(TARGETS["min_routing_layer"]), LAYERS.index(TARGETS["max_routing_layer"])
    misplaced = []
    for name, pin in sorted(signal.items()):
        wanted = [side for side, patterns in TARGETS["sides"].items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if pin["place"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        side = side_of(pin, die)
        if len(wanted) != 1 or side != wanted[0]:
            misplaced.append(f"{name} on the {side} edge, wanted {wanted}")
        elif pin["layer"] != layer_of_side[side] or not low <= LAYERS.index(pin["layer"]) <= high:
            misplaced.append(f"{name} on layer {pin['layer']}")
    check.expect(not misplaced, f"{len(signal)} signal pins on their edges and layers"
                 + (": " + "; ".join(misplaced[:5]) if misplaced else ""))

    # A pin's centre line lies on a track of its layer, across its edge, and its shape inside the die
    units = design["units"]
    off_track, outside = [], []
    for name, pin in sorted(signal.items()):
        if pin["place"] is None or pin["layer"] is None:
            continue
        x, y, _ = pin["place"]
        left, bottom, right, top = pin["rect"]
        if not inside((x + left, y + bottom, x + right, y + top), die):
            outside.append(name)
        side = side_of(pin, die)
        axis = "Y" if side in ("west", "east") else "X"
        centre = round(((y + (bottom + top) / 2) if axis == "Y" else (x + (left + right) / 2)) * units)
        tracks = design["tracks"].get((pin["layer"], axis))
        if tracks is None:
            off_track.append(f"{name} (no {axis} tracks on {pin['layer']})")
            continue
        start, count, step = tracks
        if (centre - start) % step or not 0 <= (centre - start) // step < count:
            off_track.append(f"{name} at {centre / units:.3f}")
    check.expect(not off_track, f"{len(signal)} signal pins on the tracks of their layers"
                 + (": " + "; ".join(off_track[:5]) if off_track else ""))
    check.expect(not outside, f"{len(signal)} signal pins inside the die"
                 + (": " + "; ".join(outside[:5]) if outside else ""))

    width, height = die[2] - die[0], die[3] - die[1]
    tolerance = TARGETS["centre_tolerance"]
    if "clk" in signal and signal["clk"]["place"]:
        check.expect(abs(signal["clk"]["place"][1] - (die[1] + height / 2)) <= tolerance * height,
                     "clk sits at the middle of the west edge")
    if "hclk" in signal and signal["hclk"]["place"]:
        check.expect(abs(signal["hclk"]["place"][0] - (die[0] + width / 2)) <= tolerance * width,
                     "hclk sits at the middle of the north edge")

    # Edge spans taken by macros flush with an edge
    macros = [box_of(component, sizes) for component in design["components"].values()
              if component["master"] in (TARGETS["bank_macro"], TARGETS["group_macro"])]
    core = core_of(design, settings)
    spans = {"north": [(box[0], box[2]) for box in macros if core[3] - box[3] < 0.27],
             "south": [(box[0], box[2]) for box in macros if box[1] - core[1] < 0.27],
             "east": [(box[1], box[3]) for box in macros if core[2] - box[2] < 0.27],
             "west": [(box[1], box[3]) for box in macros if box[0] - core[0] < 0.27]}
    over = []
    for name, pin in signal.items():
        if pin["place"] is None:
            continue
        side = side_of(pin, die)
        along = pin["place"][0] if side in ("north", "south") else pin["place"][1]
        if any(start <= along <= end for start, end in spans.get(side, [])):
            over.append(name)
    check.expect(not over, "no pin stands over a macro" + (f" ({', '.join(over[:5])})" if over else ""))

    # AHB at the north centre and scan at the south centre: no macro between a pin and the middle
    for side, patterns in (("north", TARGETS["sides"]["north"]), ("south", TARGETS["sides"]["south"])):
        middle = die[0] + width / 2
        outside = []
        for name, pin in signal.items():
            if pin["place"] is None or not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                continue
            x = pin["place"][0]
            if any(min(x, middle) < start < max(x, middle) or min(x, middle) < end < max(x, middle)
                   for start, end in spans[side]):
                outside.append(name)
        check.expect(not outside, f"{side} pins stay at the edge centre between the middle macros"
                     + (f" ({', '.join(outside[:5])})" if outside else ""))


def check_supplies(design, check):
    for net in ("VDD", "VSS"):
        pins = [pin for name, pin in design["pins"].items() if name == net or name.startswith(net + ".")]
        layers = {pin["layer"] for pin in pins}
        check.expect(bool(pins) and layers == {TARGETS["supply_layer"]},
                     f"{net} pins are on {TARGETS['supply_layer']} only (found {sorted(filter(None, layers))})")
        routed = design["specialnets"].get(net, set())
        top = max((LAYERS.index(layer) for layer in routed), default=-1)
        check.expect(top >= 0 and LAYERS[top] == TARGETS["supply_layer"],
                     f"{net} grid reaches {TARGETS['supply_layer']} and no higher")


def scan_flops(design):
    return {name for name, component in design["components"].items()
            if component["master"].startswith(TARGETS["scan_flop"])}


def connectivity(design, directions):
    """Driver of each net, net of each pin, the input pins on each net and the output nets of each cell."""
    driver = {}
    pin_net = {}
    loads = {}
    outputs = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    loads.setdefault(net, []).append(("PIN", pin))
                elif pin == net or pin in design["pins"]:
                    driver.setdefault(net, ("PIN", pin))
            else:
                master = design["components"].get(instance, {}).get("master")
                direction = directions.get(master, {}).get(pin)
                if direction == "OUTPUT":
                    driver[net] = (instance, pin)
                    outputs.setdefault(instance, []).append(net)
                elif direction == "INPUT":
                    loads.setdefault(net, []).append((instance, pin))
    return driver, pin_net, loads, outputs


def check_scan(design, settings, directions, check):
    scan_port = settings["scan_enable_port"]
    flops = {name: component["master"] for name, component in design["components"].items()
             if re.match(r"(DFF|SDF|DHL|DLL)", component["master"])}
    scan = scan_flops(design)
    kept = {name: master for name, master in flops.items() if name not in scan}
    stray = {name: master for name, master in kept.items()
             if not any(fnmatch.fnmatchcase(master, pattern) for pattern in TARGETS["kept_flops"])}
    check.expect(bool(scan), f"{len(scan)} scan flops")
    check.expect(not stray, f"every flop is a scan flop except {len(kept) - len(stray)} reset synchronizer flops"
                 + (f" (plain: {', '.join(sorted(stray)[:5])})" if stray else ""))

    driver, pin_net, _, _ = connectivity(design, directions)

    def reaches_port(net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            source = driver.get(net)
            if source is None:
                return False
            instance, pin = source
            if instance == "PIN":
                return pin == scan_port
            if not design["components"][instance]["master"].startswith("BUF"):
                return False
            net = pin_net.get((instance, "A"))
        return False

    cut = [name for name in scan if not reaches_port(pin_net.get((name, "SE")))]
    check.expect(not cut, f"every scan flop's SE is driven from {scan_port} through buffers only"
                 + (f" ({len(cut)} not, e.g. {sorted(cut)[0]})" if cut else ""))


def clock_port(net, driver, pin_net, design):
    """Port that a clock net comes from, through buffers and clock gates."""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        source = driver.get(net)
        if source is None:
            return None
        instance, pin = source
        if instance == "PIN":
            return pin
        master = design["components"][instance]["master"]
        if master.startswith("ICG"):
            net = pin_net.get((instance, "CLK"))
        elif master.startswith(("BUF", "HB")):
            net = pin_net.get((instance, "A"))
        else:
            return None
    return None


def scan_targets(net, loads, pin_net, design):
    """Scan inputs and output ports that a net reaches through buffers."""
    targets = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                targets.append(("PIN", pin))
                continue
            master = design["components"][instance]["master"]
            if pin == "SI" and master.startswith(TARGETS["scan_flop"]):
                targets.append((instance, pin))
            elif master.startswith(("BUF", "HB")):
                pending.append(pin_net.get((instance, "Y")))
    return targets


def feeds_data(flop, target, loads, outputs, pin_net, design):
    """Whether the output of flop reaches the D input of target through at most three gates."""
    nets = {pin_net.get((flop, "QN"))}
    for _ in range(4):
        following = set()
        for net in nets:
            for instance, pin in loads.get(net, []):
                if instance == "PIN":
                    continue
                if instance == target and pin == "D":
                    return True
                master = design["components"][instance]["master"]
                if master.startswith(TARGETS["scan_flop"]) or master in (TARGETS["bank_macro"], TARGETS["group_macro"]):
                    continue
                following.update(outputs.get(instance, []))
        nets = following
    return False


def check_chains(design, settings, directions, check):
    driver, pin_net, loads, outputs = connectivity(design, directions)
    scan = scan_flops(design)
    domains = settings["scan_domains"].split()
    domain_of_chain = []
    for port, count in zip(domains[0::2], domains[1::2]):
        domain_of_chain += [port] * int(count)
    chains = int(settings["scan_chains"])
    check.expect(len(domain_of_chain) == chains,
                 f"scan_domains {settings['scan_domains']} gives {len(domain_of_chain)} chains, scan_chains {chains}")

    # Chains from scan_in to scan_out through SI pins
    scan_in, scan_out = settings["scan_in_port"], settings["scan_out_port"]
    members = {}
    for k in range(chains):
        start = f"{scan_in}[{k}]"
        order = []
        net = pin_net.get(("PIN", start))
        fault = None
        while fault is None:
            targets = scan_targets(net, loads, pin_net, design)
            flops = [instance for instance, pin in targets if pin == "SI"]
            ports = [pin for instance, pin in targets if instance == "PIN" and pin.startswith(f"{scan_out}[")]
            after = order[-1] if order else start
            if len(flops) + len(ports) > 1:
                fault = f"forks after {after} into {', '.join(flops + ports)}"
            elif flops:
                if flops[0] in order:
                    fault = f"loops back to {flops[0]}"
                order.append(flops[0])
                net = pin_net.get((flops[0], "QN"))
            elif ports == [f"{scan_out}[{k}]"]:
                break
            else:
                fault = f"ends after {after} at {ports[0] if ports else 'no scan input or scan output'}"
        members[k] = order
        check.expect(fault is None, f"chain {k} runs from {start} to {scan_out}[{k}] through {len(order)} scan inputs"
                     + (f" (it {fault})" if fault else ""))

    # Full scan
    counted = {}
    for order in members.values():
        for name in order:
            counted[name] = counted.get(name, 0) + 1
    twice = sorted(name for name, times in counted.items() if times > 1)
    missing = sorted(scan - set(counted))
    check.expect(not twice and not missing, f"each of {len(scan)} scan flops is in exactly one chain"
                 + (f" ({len(missing)} in none, e.g. {missing[0]})" if missing else "")
                 + (f" ({len(twice)} in two, e.g. {twice[0]})" if twice else ""))
    foreign = []
    for name in sorted(scan):
        net = pin_net.get((name, "SI"))
        source = driver.get(net)
        while source and source[0] != "PIN" and design["components"][source[0]]["master"].startswith(("BUF", "HB")):
            net = pin_net.get((source[0], "A"))
            source = driver.get(net)
        if source is None:
            foreign.append(f"{name} from nothing")
        elif source[0] == "PIN":
            if not source[1].startswith(f"{scan_in}["):
                foreign.append(f"{name} from port {source[1]}")
        elif source[1] != "QN" or source[0] not in scan:
            foreign.append(f"{name} from {source[0]} ({design['components'][source[0]]['master']}) pin {source[1]}")
    check.expect(not foreign, "every scan input is driven by a scan flop or a scan input port, never by an SRAM or logic"
                 + (f" ({len(foreign)}, e.g. {foreign[0]})" if foreign else ""))

    # Clock domains and balance
    lengths = {}
    for k, order in members.items():
        wanted = domain_of_chain[k] if k < len(domain_of_chain) else None
        ports = {clock_port(pin_net.get((name, "CLK")), driver, pin_net, design) for name in order}
        check.expect(ports == {wanted}, f"chain {k} is clocked from {wanted} alone (found {sorted(map(str, ports))})")
        lengths.setdefault(wanted, []).append(len(order))
    for port, counts in lengths.items():
        check.expect(max(counts) - min(counts) <= 1,
                     f"the {len(counts)} chains on {port} differ in length by one at most ({min(counts)} to {max(counts)})")

    # Synchronizers
    first_stages = 0
    for k, order in members.items():
        for position, name in enumerate(order):
            if not fnmatch.fnmatchcase(name, settings["sync_first_stage"]):
                continue
            first_stages += 1
            following = order[position + 1] if position + 1 < len(order) else None
            check.expect(following is not None and feeds_data(name, following, loads, outputs, pin_net, design),
                         f"synchronizer {name} in chain {k} is followed by its own second stage"
                         + (f" (followed by {following})" if following else " (it ends the chain)"))
    check.expect(first_stages > 0, f"{first_stages} synchronizer first stages found in the chains")


def main():
    parser = argparse.ArgumentParser(description="Hold the floorplan, the placed design and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of a placed stage")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--global-placement", action="store_true",
                        help="the placed DEF is not legalized yet: keep-outs are held by the rows alone")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in settings["vt_flavours"].split()]
    lefs += [os.path.join(platform, f"{settings[key]}.lef") for key in ("bank_macro", "group_macro")]
    sizes, directions = read_lef(lefs)

    check = Check()
    check_settings(settings, check)
    start = read_def(arguments.floorplan)
    check.scope = "floorplan"
    check_start(start, settings, sizes, check)
    check_macros(start, settings, sizes, check)
    check_pins(start, settings, sizes, check)
    placed = read_def(arguments.placed)
    check.scope = "placed"
    check_macros(placed, settings, sizes, check)
    if arguments.global_placement:
        print("note: cells are not legalized after global placement, so keep-outs are held by the floorplan rows only")
    else:
        check_keepouts(placed, settings, sizes, check)
    check_pins(placed, settings, sizes, check)
    check_supplies(placed, check)
    check_scan(placed, settings, directions, check)
    check_chains(placed, settings, directions, check)

    for message in check.passes:
        print(f"pass: {message}")
    for message in check.failures:
        print(f"FAIL: {message}")
    print(f"floorplan: {len(check.passes)} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
