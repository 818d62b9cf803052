"""Cover the lower routing layers of a partition's abstract LEF.

The top routes over a partition only in the free bands of the band layer and above it (requirements,
floorplan), and on the layers below only in a strip along the partition's pin edge. OpenROAD's abstract
draws every wire and cell shape of the partition as an obstruction, about 2.6 million rectangles for
opu_part, which the top's router then loads eight times over. This rewrites the OBS section:

- each layer below the band layer is covered by one rectangle over the whole macro except the pin strip,
  and keeps, as drawn, only the shapes that reach into the strip;
- the band layer keeps every shape as drawn, so that its free bands stay open;
- layers that no router uses (threshold-voltage implants) are left out;
- a kept shape that overlaps a signal pin's shape on the same layer and runs on the same track (the pin's own
  wire, which OpenROAD's abstract draws as an obstruction) joins the pin's shape instead. As an obstruction it
  stood beside the end of every top wire that reached the pin: top-4's detailed route kept 1,132 M5
  end-of-line keep-out violations through its fourth to seventh iterations. Only the part of the wire
  inside the pin strip joins the pin; the rest stays an obstruction (covered below the band layer). Joined
  whole, wires that run on into the partition made pins up to 6.4 um deep, and top-5's global router
  reached such pins (82 reach beyond the strip) in the top's blocked area (473 overflows at zero capacity).

Pins, size and class are copied unchanged. Usage:

    cover_abstract.py IN.lef OUT.lef --strip 1.0 --band-layer M6 --routing-layers M1 M2 M3 M4 M5 M6 M7
"""

import argparse
import re
import sys


def pin_edge(pin_rects, width, height):
    """The one edge of the macro that every signal pin touches."""
    edges = set()
    for x0, y0, x1, y1 in pin_rects:
        touching = [name for name, hit in (("south", y0 <= 0.0), ("north", y1 >= height),
                                          ("west", x0 <= 0.0), ("east", x1 >= width)) if hit]
        if len(touching) != 1:
            raise SystemExit(f"cover_abstract: a pin shape {x0} {y0} {x1} {y1} touches {touching or 'no edge'}")
        edges.add(touching[0])
    if len(edges) != 1:
        raise SystemExit(f"cover_abstract: signal pins on {sorted(edges) or 'no edge'}, expected one edge")
    return edges.pop()


def strip_box(edge, strip, width, height):
    return {"south": (0.0, 0.0, width, strip), "north": (0.0, height - strip, width, height),
            "west": (0.0, 0.0, strip, height), "east": (width - strip, 0.0, width, height)}[edge]


def cover_boxes(edge, strip, width, height):
    return {"south": (0.0, strip, width, height), "north": (0.0, 0.0, width, height - strip),
            "west": (strip, 0.0, width, height), "east": (0.0, 0.0, width - strip, height)}[edge]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(box, area):
    """The part of box inside area, or None."""
    part = (max(box[0], area[0]), max(box[1], area[1]), min(box[2], area[2]), min(box[3], area[3]))
    return part if part[0] < part[2] and part[1] < part[3] else None


def beyond(box, strip, edge):
    """The part of box past the inner side of the pin strip, or None."""
    inner = {"south": (box[0], strip[3], box[2], box[3]), "north": (box[0], box[1], box[2], strip[1]),
             "west": (strip[2], box[1], box[2], box[3]), "east": (box[0], box[1], strip[0], box[3])}[edge]
    return clip(box, inner)


def join_pin(layer, box, pin_shapes, edge):
    """Join an obstruction shape (its part inside the pin strip) to the signal pin shape that it overlaps on
    the same layer and track."""
    along = (0, 2) if edge in ("south", "north") else (1, 3)
    for shape in pin_shapes:
        pin_layer, pin = shape[0], shape[1]
        if pin_layer != layer or not overlaps(box, pin):
            continue
        if abs(box[along[0]] - pin[along[0]]) > 1e-6 or abs(box[along[1]] - pin[along[1]]) > 1e-6:
            continue
        shape[1] = (min(box[0], pin[0]), min(box[1], pin[1]), max(box[2], pin[2]), max(box[3], pin[3]))
        return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--strip", type=float, required=True)
    parser.add_argument("--band-layer", required=True)
    parser.add_argument("--routing-layers", nargs="+", required=True)
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")
    size = [line for line in lines if line.strip().startswith("SIZE ")]
    if len(size) != 1:
        raise SystemExit(f"cover_abstract: {len(size)} SIZE lines in {args.source}, expected one macro")
    match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", size[0])
    width, height = float(match.group(1)), float(match.group(2))
    if args.band_layer not in args.routing_layers:
        raise SystemExit(f"cover_abstract: band layer {args.band_layer} is not a routing layer")
    lower = args.routing_layers[:args.routing_layers.index(args.band_layer)]

    # signal pin shapes, for the pin edge, with their layer and line
    pin_rects = []
    pin_shapes = []
    in_pin = False
    signal = False
    pin_layer = None
    for index, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            in_pin, signal = True, False
        elif in_pin and words[:1] == ["USE"]:
            signal = words[1] in ("SIGNAL", "CLOCK")
        elif in_pin and words[:1] == ["END"] and len(words) == 2:
            in_pin = False
        elif in_pin and words[:1] == ["LAYER"]:
            pin_layer = words[1]
        elif in_pin and signal and words[:1] == ["RECT"]:
            box = tuple(float(value) for value in words[1:5])
            pin_rects.append(box)
            pin_shapes.append([pin_layer, box, index, box])
    edge = pin_edge(pin_rects, width, height)
    strip = strip_box(edge, args.strip, width, height)
    cover = cover_boxes(edge, args.strip, width, height)

    start = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    if len(start) != 1:
        raise SystemExit(f"cover_abstract: {len(start)} OBS sections in {args.source}, expected one")
    end = start[0] + 1
    while lines[end].strip() != "END":
        end += 1

    kept = {layer: [] for layer in args.routing_layers}
    counts = {"read": 0, "dropped layers": 0, "covered": 0, "joined to pins": 0}
    layer = None
    for line in lines[start[0] + 1:end]:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            counts["read"] += 1
            box = tuple(float(value) for value in words[1:5])
            if layer not in kept:
                counts["dropped layers"] += 1
            elif layer in lower and not overlaps(box, strip):
                counts["covered"] += 1
            elif clip(box, strip) and join_pin(layer, clip(box, strip), pin_shapes, edge):
                counts["joined to pins"] += 1
                rest = beyond(box, strip, edge)
                if rest and layer not in lower:
                    kept[layer].append("RECT  %.3f %.3f %.3f %.3f ;" % rest)
            else:
                kept[layer].append(line.strip())
        else:
            raise SystemExit(f"cover_abstract: unread line in OBS: {line.strip()}")
    for pin_layer, box, index, drawn in pin_shapes:
        if box == drawn:
            continue
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = indent + "RECT  %.3f %.3f %.3f %.3f ;" % box

    section = ["  OBS"]
    for name in args.routing_layers:
        shapes = list(kept[name])
        if name in lower:
            shapes.insert(0, "RECT  %.3f %.3f %.3f %.3f ;" % cover)
        if shapes:
            section.append(f"      LAYER {name} ;")
            section.extend(f"        {shape}" for shape in shapes)
    section.append("  END")
    with open(args.target, "w") as out:
        out.write("\n".join(lines[:start[0]] + section + lines[end + 1:]))
    written = sum(len(shapes) for shapes in kept.values()) + len(lower)
    print(f"cover_abstract: pins on the {edge} edge, {args.strip} um strip; {counts['read']} obstruction shapes "
          f"read, {counts['covered']} covered on {' '.join(lower)}, {counts['dropped layers']} on non-routing "
          f"layers left out, {counts['joined to pins']} joined to pin shapes, {written} written")


if __name__ == "__main__":
    sys.exit(main())
