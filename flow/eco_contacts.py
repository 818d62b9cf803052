"""Nets whose kept wiring the ECO's detailed route cannot take over.

The detailed router works in boxes of seven global-route cells, shifted by 0, 2 and 5 cells in its first three
iterations, in which every box is visited. A box takes a pin when a kept wire touches the pin inside it, and then
needs one of the pin's access points inside it too, or it stops with DRT-1231. The first route of a block ends
with wires that touch a pin away from its access point (on the partition, a scan input's M2 wire 80 nm east of
it), so a box edge between that touch and the access point stops the ECO's route. That stopped route-5's ECO on
two scan inputs under the same box edge.

This lists every net with a wire that touches a pin on the far side of such a box edge from the pin's preferred
access point, as the routed database records it, so that the ECO removes those wires before it routes.

usage: openroad -python flow/eco_contacts.py DATABASE OUTPUT
"""

import bisect
import sys

import odb

# the detailed router's box size and the shifts of its first three iterations, in global-route cells
BOX_CELLS = 7
SHIFTS = (0, -2, -5)


def box_edges(grid):
    """Coordinates of the cell lines on which a box of the first three iterations starts."""
    starts = {shift % BOX_CELLS for shift in SHIFTS}
    return [value for index, value in enumerate(grid) if index % BOX_CELLS in starts]


def wire_rects(wire, tech_layers):
    """Rectangles (layer, x0, y0, x1, y1) of a net's wire: segments with the layer's width, and via enclosures."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    rects = []
    layer = None
    previous = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            x, y = point[0], point[1]
            if previous is not None and layer is not None:
                half = tech_layers[layer.getName()]
                x0, x1 = sorted((previous[0], x))
                y0, y1 = sorted((previous[1], y))
                rects.append((layer.getName(), x0 - half, y0 - half, x1 + half, y1 + half))
            previous = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            if previous is not None:
                for box in via.getBoxes():
                    box_layer = box.getTechLayer()
                    if box_layer is None or box_layer.getType() != "ROUTING":
                        continue
                    rects.append((box_layer.getName(), previous[0] + box.xMin(), previous[1] + box.yMin(),
                                  previous[0] + box.xMax(), previous[1] + box.yMax()))
            bottom = via.getBottomLayer().getName()
            top = via.getTopLayer().getName()
            if layer is not None and layer.getName() == bottom:
                layer = via.getTopLayer()
            elif layer is not None and layer.getName() == top:
                layer = via.getBottomLayer()
        opcode = decoder.next()
    return rects


def pin_rects(iterm):
    """The pin's shapes on routing layers, placed."""
    transform = iterm.getInst().getTransform()
    rects = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            # corners one by one: the binding takes a point, not a rectangle
            low = odb.Point(box.xMin(), box.yMin())
            high = odb.Point(box.xMax(), box.yMax())
            transform.apply(low)
            transform.apply(high)
            rects.append((layer.getName(), min(low.x(), high.x()), min(low.y(), high.y()),
                          max(low.x(), high.x()), max(low.y(), high.y())))
    return rects


def access_points(iterm):
    """The pin's preferred access points, placed."""
    transform = iterm.getInst().getTransform()
    points = []
    for access in iterm.getPrefAccessPoints():
        point = access.getPoint()
        placed = odb.Point(point[0], point[1]) if isinstance(point, (list, tuple)) else point
        transform.apply(placed)
        points.append((placed.x(), placed.y()))
    return points


def touches(wire, pins):
    """Parts of the wire that overlap the pin's shapes on the same layer."""
    found = []
    for layer, x0, y0, x1, y1 in wire:
        for pin_layer, px0, py0, px1, py1 in pins:
            if layer != pin_layer or x1 < px0 or x0 > px1 or y1 < py0 or y0 > py1:
                continue
            found.append((max(x0, px0), max(y0, py0), min(x1, px1), min(y1, py1)))
    return found


def split_by_edge(edges, low, high):
    """Box edges strictly inside (low, high)."""
    index = bisect.bisect_right(edges, low)
    found = []
    while index < len(edges) and edges[index] < high:
        found.append(edges[index])
        index += 1
    return found


def far_side(contacts, points, edge, axis):
    """True if a contact reaches a side of the edge on which no access point lies."""
    sides = set()
    for point in points:
        value = point[axis]
        if value <= edge:
            sides.add("low")
        if value >= edge:
            sides.add("high")
    for contact in contacts:
        low, high = (contact[0], contact[2]) if axis == 0 else (contact[1], contact[3])
        if low < edge and "low" not in sides:
            return True
        if high > edge and "high" not in sides:
            return True
    return False


def main():
    database, output = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    grid = block.getGCellGrid()
    if grid is None:
        raise SystemExit("eco contacts: the database has no global-route grid")
    x_edges = box_edges(grid.getGridX())
    y_edges = box_edges(grid.getGridY())
    tech_layers = {layer.getName(): layer.getWidth() // 2 for layer in db.getTech().getLayers()
                   if layer.getType() == "ROUTING"}

    listed = []
    pins_checked = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        rects = None
        for iterm in net.getITerms():
            box = iterm.getBBox()
            x_cuts = split_by_edge(x_edges, box.xMin(), box.xMax())
            y_cuts = split_by_edge(y_edges, box.yMin(), box.yMax())
            if not x_cuts and not y_cuts:
                continue
            points = access_points(iterm)
            pins_checked += 1
            if rects is None:
                rects = wire_rects(wire, tech_layers)
            contacts = touches(rects, pin_rects(iterm))
            if not contacts:
                continue
            # without a recorded access point, any pin cut by a box edge counts
            if (not points
                    or any(far_side(contacts, points, edge, 0) for edge in x_cuts)
                    or any(far_side(contacts, points, edge, 1) for edge in y_cuts)):
                listed.append(net.getName())
                break

    with open(output, "w") as channel:
        for name in listed:
            channel.write(name + "\n")
    print(f"eco contacts: {pins_checked} pins cut by a box edge, {len(listed)} nets whose wire touches a pin "
          f"on the far side of an edge from its access point")


if __name__ == "__main__":
    main()
