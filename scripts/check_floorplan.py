#!/usr/bin/env python3
"""Holds a placed level to its floorplan and scan targets."""

import argparse
import fnmatch
import math
import os
import re
import sys
import tomllib

UTILIZATION_TOLERANCE = 3.0
FLUSH_TOLERANCE = 0.1
MAXIMUM_CHANNEL = 12.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
# DEF orientations of the LEF/OpenROAD names
ORIENTATIONS = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}


# settings: the plain subset of Tcl that flow/settings uses

def tcl_words(text):
    words, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth, start = 1, index + 1
            index += 1
            while depth:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            words.append(text[start:index - 1])
        elif text[index] == "[":
            depth, start = 1, index
            index += 1
            while depth:
                if text[index] == "[":
                    depth += 1
                elif text[index] == "]":
                    depth -= 1
                index += 1
            words.append(text[start:index])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 2 if text[index] == "\\" else 1
            words.append(text[start:index].replace("\\", ""))
    return words


def tcl_value(word):
    match = re.fullmatch(r"\[expr \{([-+*/(). 0-9]+)\}\]", word.strip())
    if match:
        return str(eval(match.group(1), {"__builtins__": {}}))
    return word


def read_settings(path):
    settings, pending = {}, ""
    for line in open(path):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        pending += line
        if pending.count("{") != pending.count("}") or pending.count("[") != pending.count("]"):
            continue
        words = tcl_words(pending)
        pending = ""
        if len(words) == 3 and words[0] == "set":
            settings[words[1]] = tcl_value(words[2])
    return settings


# LEF: sizes, pins and directions

def read_lef(path, macros):
    name = pin = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = {"size": (0.0, 0.0), "pins": {}, "block": False, "obstructions": []}
            obstruction = False
        elif name is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            macros[name]["block"] = words[1] == "BLOCK"
        elif words[0] == "SIZE":
            macros[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "OBS":
            obstruction = True
        elif obstruction and words[0] == "LAYER":
            layer = words[1]
        elif obstruction and words[0] == "RECT":
            macros[name]["obstructions"].append((layer, tuple(float(value) for value in words[1:5])))
        elif obstruction and words[0] == "END" and len(words) == 1:
            obstruction = False
        elif words[0] == "PIN":
            pin = words[1]
            macros[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
        elif pin and words[0] == "DIRECTION":
            macros[name]["pins"][pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            macros[name]["pins"][pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            macros[name]["pins"][pin]["rects"].append((layer, box))
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == name:
                name = None
    return macros


# DEF: the parts that the checks read

def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "special": []}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count, rows, step, _ = match.groups()
        design["rows"].append((float(x) / units, float(y) / units, float(x) / units + int(count) * float(step) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            design["components"][name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orientation)
        elif re.search(r"-\s+(\S+)\s+(\S+)", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            design["components"][name.replace("\\", "")] = (master, None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        design["pins"][match.group(1).replace("\\", "")] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "use": use.group(1) if use else "SIGNAL",
            "location": (float(placed.group(1)) / units, float(placed.group(2)) / units) if placed else None,
        }

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"(?:ROUTED|NEW|FIXED)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(\S+)\s+(\S+)[^)]*\)\s+\(\s*(\S+)\s+(\S+)", section.group(1)):
            layer, width, x0, y0, x1, y1 = match.groups()
            width = float(width) / units
            x0, y0 = float(x0) / units, float(y0) / units
            x1 = x0 if x1 == "*" else float(x1) / units
            y1 = y0 if y1 == "*" else float(y1) / units
            design["special"].append((layer, min(x0, x1) - width / 2, min(y0, y1) - width / 2, max(x0, x1) + width / 2, max(y0, y1) + width / 2))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match:
                continue
            head = entry.split("+ ROUTED")[0]
            connections = [(component.replace("\\", ""), pin) for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            wires = re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\s", entry)
            design["nets"][match.group(1).replace("\\", "")] = {"connections": connections, "layers": set(wires)}
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def oriented_box(macro, x, y, orientation):
    width, height = macro["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge(macro, orientation):
    """The edge of the placed macro on which its signal pins lie."""
    width, height = macro["size"]
    points = []
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, (x0, y0, x1, y1) in pin["rects"]:
            points.append(((x0 + x1) / 2, (y0 + y1) / 2))
    if not points:
        return None
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    if orientation in ("FN", "S"):
        x = width - x
    if orientation in ("FS", "S"):
        y = height - y
    distances = {"left": x, "right": width - x, "bottom": y, "top": height - y}
    return min(distances, key=distances.get)


def signal_pin_count(macro):
    return sum(1 for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND"))


def glob_escape(name):
    return name.replace("[", "[[]")


def name_glob(pattern):
    """A settings pattern, whose brackets are those of the names, as a glob."""
    return re.sub(r"[\[\]]", lambda match: f"[{match.group(0)}]", pattern)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def source_port(design, macros, pin_nets, net, depth=0):
    """The port at the root of a net, through buffers, inverters and clock gates."""
    if depth > 256 or net not in design["nets"]:
        return None
    for component, pin in design["nets"][net]["connections"]:
        if component == "PIN":
            return pin
    for component, pin in design["nets"][net]["connections"]:
        master = design["components"].get(component, (None,))[0]
        if master in macros and macros[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
            for input_pin in ("CLK", "A"):
                if (component, input_pin) in pin_nets:
                    return source_port(design, macros, pin_nets, pin_nets[(component, input_pin)], depth + 1)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the level")
    parser.add_argument("--settings", required=True, help="flow settings of the level (flow/settings/LEVEL.tcl)")
    parser.add_argument("--limits", required=True, help="locked limits of the level (signoff/LEVEL.limits.toml)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files of the cells, memories and partitions")
    parser.add_argument("--abstract", help="the level's own abstract LEF, whose free bands must stay open")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    limits = tomllib.load(open(arguments.limits, "rb"))
    macros = {}
    for path in arguments.lef:
        read_lef(os.path.expandvars(path), macros)
    design = read_def(arguments.def_file)
    checker = Checker()

    die = design["die"]
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    middle = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)

    missing = sorted({master for master, *_ in design["components"].values() if master not in macros})
    checker.check("views", not missing, f"{len(macros)} LEF macros read" + (f", no LEF for {missing[:5]}" if missing else ""))

    # utilization: cells, taps and macros over the core
    used = sum(macros[master]["size"][0] * macros[master]["size"][1] for master, *_ in design["components"].values() if master in macros)
    utilization = 100 * used / core_area
    if "core_utilization" in settings:
        target = 100 * float(settings["core_utilization"])
        checker.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                      f"{utilization:.1f} % of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core, target {target:.0f} +- {UTILIZATION_TOLERANCE:.0f}")
    else:
        print(f"NOTE utilization: {utilization:.1f} % of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core")
    unplaced = [name for name, (_, x, *_) in design["components"].items() if x is None]
    checker.check("placed", not unplaced, f"{len(design['components'])} instances, {len(unplaced)} unplaced")

    # macros: orientation, flush with the core edges, pins facing the middle
    placed_macros = {name: entry for name, entry in design["components"].items() if entry[0] in macros and macros[entry[0]]["block"]}
    keepouts = []
    if "memory_columns" in settings:
        columns = tcl_words(settings["memory_columns"])
        for side, orientation, names in zip(columns[0::3], columns[1::3], columns[2::3]):
            expected_top = core[3]
            for name in tcl_words(names):
                if name not in placed_macros:
                    checker.check(f"macro {name}", False, "not in the layout")
                    continue
                master, x, y, placed_orientation = placed_macros[name]
                box = oriented_box(macros[master], x, y, placed_orientation)
                edge = box[0] - core[0] if side == "west" else core[2] - box[2]
                facing = pin_edge(macros[master], placed_orientation)
                wanted = "right" if side == "west" else "left"
                checker.check(f"macro {name}", placed_orientation == ORIENTATIONS[orientation] and abs(edge) <= FLUSH_TOLERANCE
                              and abs(box[3] - expected_top) <= FLUSH_TOLERANCE and box[1] >= core[1] - 1e-6 and facing == wanted,
                              f"{placed_orientation} at ({box[0]:.3f}, {box[1]:.3f}), {edge:.3f} um from the {side} core edge, "
                              f"top {box[3]:.3f} against {expected_top:.3f}, pins on its {facing} edge (want {wanted})")
                expected_top = box[1] - float(settings.get("memory_stack_gap", "0"))
                channel = math.ceil(signal_pin_count(macros[master]) / (1 / 0.036 + 1 / 0.048) / 0.5 / 0.054) * 0.054
                halo = float(settings["macro_halo_y"])
                keepouts.append((name, (box[0] - (channel if facing == "left" else halo), box[1] - halo,
                                        box[2] + (channel if facing == "right" else halo), box[3] + halo)))
    partition_boxes = {}
    if "partition_rows" in settings:
        rows = tcl_words(settings["partition_rows"])
        halo = float(settings["partition_halo"])
        for row, orientation, names in zip(rows[0::3], rows[1::3], rows[2::3]):
            boxes = []
            for name in tcl_words(names):
                if name not in placed_macros:
                    checker.check(f"partition {name}", False, "not in the layout")
                    continue
                master, x, y, placed_orientation = placed_macros[name]
                box = oriented_box(macros[master], x, y, placed_orientation)
                facing = pin_edge(macros[master], placed_orientation)
                wanted = "bottom" if row == "north" else "top"
                edge = core[3] - box[3] if row == "north" else box[1] - core[1]
                checker.check(f"partition {name}", placed_orientation == ORIENTATIONS[orientation] and facing == wanted and abs(edge) <= FLUSH_TOLERANCE + 0.1,
                              f"{placed_orientation} at ({box[0]:.3f}, {box[1]:.3f}), {edge:.3f} um from the {row} core edge, pins on its {facing} edge (want {wanted}, facing the spine)")
                boxes.append(box)
                partition_boxes[name] = (box, wanted)
                keepouts.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
            boxes.sort()
            channels = [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
            checker.check(f"channels {row}", all(0 < channel <= MAXIMUM_CHANNEL for channel in channels),
                          "between partitions " + ", ".join(f"{channel:.2f}" for channel in channels) + f" um, at most {MAXIMUM_CHANNEL:.0f}")
        name = settings.get("history_memory")
        if name:
            master, x, y, placed_orientation = placed_macros[name]
            box = oriented_box(macros[master], x, y, placed_orientation)
            partition_boxes = [oriented_box(macros[entry[0]], *entry[1:4]) for other, entry in placed_macros.items() if other != name and entry[0] not in settings.get("memory_masters", "")]
            clear = not any(overlaps(box, other) for other in partition_boxes if other != box)
            checker.check(f"macro {name}", clear and core[1] < box[1] and box[3] < core[3], f"{placed_orientation} at ({box[0]:.3f}, {box[1]:.3f}) in the spine")
            channel = math.ceil(signal_pin_count(macros[master]) / (1 / 0.036 + 1 / 0.048) / 0.5 / 0.054) * 0.054
            facing = pin_edge(macros[master], placed_orientation)
            halo = float(settings["macro_halo_y"])
            keepouts.append((name, (box[0] - (channel if facing == "left" else halo), box[1] - halo,
                                    box[2] + (channel if facing == "right" else halo), box[3] + halo)))

    # keep-outs: no standard cell and no row inside
    intruders = []
    for name, (master, x, y, orientation) in design["components"].items():
        if master not in macros or macros[master]["block"] or x is None:
            continue
        box = oriented_box(macros[master], x, y, orientation)
        for owner, keepout in keepouts:
            if overlaps(box, keepout):
                intruders.append(f"{name} in {owner}")
    checker.check("keep-outs", bool(keepouts) and not intruders, f"{len(keepouts)} keep-outs, {len(intruders)} cells inside" + (f": {intruders[:3]}" if intruders else ""))

    # stream stage: one copy of each per-slice control flop, placed on the spine side of its own partition
    if "slice_control_copies" in settings:
        distance = float(settings["slice_distance"])
        templates = tcl_words(settings["slice_control_copies"])
        faults = []
        for name, (box, facing) in sorted(partition_boxes.items()):
            index = re.search(r"(\d+)$", name).group(1)
            if facing == "bottom":
                beside = (box[0] - distance, box[1] - distance, box[2] + distance, box[1])
            else:
                beside = (box[0] - distance, box[3], box[2] + distance, box[3] + distance)
            for template in templates:
                pattern = name_glob(template.replace("%d", index))
                copies = [(component, entry) for component, entry in design["components"].items() if fnmatch.fnmatchcase(component, pattern)]
                if len(copies) != 1:
                    faults.append(f"{len(copies)} of {template.replace('%d', index)}")
                    continue
                component, (master, x, y, orientation) = copies[0]
                if x is None or not overlaps(oriented_box(macros[master], x, y, orientation), beside):
                    faults.append(f"{component} not within {distance:.0f} um of {name}'s pin edge")
        # copies whose input comes from the west port stay at the source, one for each slice
        for template in tcl_words(settings.get("slice_source_copies", "")):
            for name in sorted(partition_boxes):
                index = re.search(r"(\d+)$", name).group(1)
                pattern = name_glob(template.replace("%d", index))
                count = sum(1 for component in design["components"] if fnmatch.fnmatchcase(component, pattern))
                if count != 1:
                    faults.append(f"{count} of {template.replace('%d', index)}")
        checker.check("slice copies", bool(partition_boxes) and bool(templates) and not faults,
                      f"{len(templates)} control flops for each of {len(partition_boxes)} slices" + (f", {len(faults)} faults: {faults[:4]}" if faults else ", one copy each beside its partition"))

    # pins: every port on the edge its group is given
    wanted_edges = {}
    regions = tcl_words(settings["pin_regions"])
    for edge, start, end, patterns in zip(regions[0::4], regions[1::4], regions[2::4], regions[3::4]):
        for pattern in tcl_words(patterns):
            bus = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", pattern)
            names = [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(2)), int(bus.group(3)) + 1)] if bus else [pattern]
            for name in names:
                wanted_edges.setdefault(glob_escape(name) if bus else name, set()).add(edge)
    clock_edge = tcl_words(settings["clock_pin"])[0]
    wrong = []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        counted += 1
        if pin["location"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["location"]
        distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        edge = min(distances, key=distances.get)
        allowed = {clock_edge} if name == "clk" else set().union(*[edges for pattern, edges in wanted_edges.items() if fnmatch.fnmatchcase(name, pattern)] or [set()])
        if edge not in allowed:
            wrong.append(f"{name} on the {edge} edge, not {'/'.join(sorted(allowed)) or 'any'}")
    checker.check("pin sides", counted > 0 and not wrong, f"{counted} signal ports" + (f", {len(wrong)} misplaced: {wrong[:4]}" if wrong else " on their edges"))
    if "clk" in design["pins"] and design["pins"]["clk"]["location"]:
        x, y = design["pins"]["clk"]["location"]
        position = float(tcl_words(settings["clock_pin"])[1])
        along = (x - die[0]) / (die[2] - die[0]) if clock_edge in ("bottom", "top") else (y - die[1]) / (die[3] - die[1])
        checker.check("clock pin", abs(along - position) < 0.01, f"clk at {100 * along:.1f} % of the {clock_edge} edge, target {100 * position:.0f} %")

    # routing layers: the settings match the locked limit, and no pin or signal wire lies above it
    top_layer = limits.get("routing", {}).get("top_layer")
    checker.check("routing layer setting", settings.get("top_routing_layer") == top_layer,
                  f"flow top layer {settings.get('top_routing_layer')}, limit {top_layer}")
    highest = LAYERS.index(top_layer) if top_layer in LAYERS else len(LAYERS)
    above = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND") and pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) > highest]
    above += [name for name, net in design["nets"].items() if any(LAYERS.index(layer) > highest for layer in net["layers"])]
    checker.check("routing layers", not above, f"no signal pin or wire above {top_layer}" if not above else f"{len(above)} above {top_layer}: {above[:4]}")

    # free bands of the top's fabric wires
    if "free_band_count" in settings:
        count = int(settings["free_band_count"])
        share = float(settings["free_band_share"])
        layer = settings["free_band_layer"]
        height = core[3] - core[1]
        bands = []
        for i in range(count):
            centre = core[1] + (i + 0.5) * height / count
            bands.append((centre - height * share / count / 2, centre + height * share / count / 2))
        blocked = [shape for shape in design["special"] if shape[0] == layer and any(shape[2] < high and shape[4] > low for low, high in bands)]
        straps = [shape for shape in design["special"] if shape[0] == layer]
        signal = [name for name, net in design["nets"].items() if layer in net["layers"]]
        checker.check("free bands", share >= 1 / 3 - 1e-6 and straps and not blocked,
                      f"{count} bands of {height * share / count:.2f} um on {layer} ({100 * share:.0f} % of its tracks), "
                      f"{len(straps)} {layer} supply shapes, {len(blocked)} inside the bands, {len(signal)} signal nets on {layer} to route clear of them")
        if arguments.abstract:
            abstract = read_lef(arguments.abstract, {})
            shapes = []
            for macro in abstract.values():
                shapes += [box for shape_layer, box in macro["obstructions"] if shape_layer == layer]
                shapes += [box for pin in macro["pins"].values() for shape_layer, box in pin["rects"] if shape_layer == layer]
            closed = [box for box in shapes if any(box[1] < high and box[3] > low for low, high in bands)]
            checker.check("abstract bands", bool(shapes) and not closed,
                          f"{len(shapes)} {layer} shapes in the abstract, {len(closed)} inside the bands")

    # scan: no DFFHQN flop left outside the excluded clocks' domains
    pin_nets = {connection: net for net, entry in design["nets"].items() for connection in entry["connections"]}
    excluded = set(tcl_words(settings.get("scan_exclude_clocks", "")))
    plain = [name for name, (master, *_) in design["components"].items() if master.startswith("DFFHQN")]
    plain_in_scan = [name for name in plain if source_port(design, macros, pin_nets, pin_nets.get((name, "CLK"))) not in excluded]
    scan = [name for name, (master, *_) in design["components"].items() if master.startswith("SDFH")]
    enable = settings.get("scan_enable_port", "scan_en")
    not_enabled = [name for name in scan if source_port(design, macros, pin_nets, pin_nets.get((name, "SE"))) != enable]
    stitched = [name for name in scan if (name, "SI") in pin_nets]
    checker.check("scan flops", bool(scan) and not plain_in_scan and not not_enabled,
                  f"{len(scan)} SDFH flops, {len(plain_in_scan)} DFFHQN flops outside {sorted(excluded) or 'no excluded clock'}, "
                  f"{len(not_enabled)} whose SE is not driven from {enable}")
    chains = int(settings.get("scan_chains", 0))
    def through_buffers(net, forward, depth=0):
        """The pins beyond the buffers on a net: its sinks going forward, its driver going back."""
        found = []
        for component, pin in design["nets"].get(net, {"connections": []})["connections"]:
            master = design["components"].get(component, ("",))[0]
            direction = macros.get(master, {"pins": {}})["pins"].get(pin, {}).get("direction")
            if component == "PIN" or direction != ("INPUT" if forward else "OUTPUT"):
                continue
            if master.startswith("BUF") and depth < 64:
                found += through_buffers(pin_nets.get((component, "Y" if forward else "A")), forward, depth + 1)
            else:
                found.append((component, pin))
        return found

    heads = sum(1 for name, pin in design["pins"].items() if name.startswith("scan_in[")
                and any(found[1] == "SI" for found in through_buffers(pin["net"], True)))
    tails = sum(1 for name, pin in design["pins"].items() if name.startswith("scan_out[")
                and any(found[1] == "QN" or found[1].startswith("scan_out[") for found in through_buffers(pin["net"], False)))
    summary = f"{len(stitched)} of {len(scan)} scan inputs stitched, {heads} chains from scan_in, {tails} into scan_out"
    if chains:
        checker.check("scan chains", len(stitched) == len(scan) and heads == chains and tails == chains, f"{summary}, {chains} wanted")
    else:
        print(f"NOTE scan chains: {summary}, none wanted yet")

    print(f"{checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
