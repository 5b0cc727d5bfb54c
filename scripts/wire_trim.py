#!/usr/bin/env python3
"""Cuts the routed wire of a net that lost pins back to the wiring that still serves the pins it keeps.

Run with openroad -python. Rerouting such a net (a used spare group's tie) would move the access vias of the pins
that stay on it, and some of their li1 pads reach past the pin, so li1 would change. Every kept shape stays exactly
as it was, and only the branches to the lost pins go, each cut back to the junction that still serves a kept pin.

    openroad -python -no_splash -exit scripts/wire_trim.py --odb EDITED.odb --nets NETS.txt --out-odb OUT.odb \
        --report TRIM.txt

Module use, after the pins have been disconnected: wire_trim.trim(block, net, say, lost=[iterm, ...]) returns the
net's figures and raises TrimError, leaving the net as it was, when the wiring cannot be trimmed (for example when
the only way between two kept pins ran through the li1 of a lost pin, or kept wiring runs over the access of a lost
pin, where the pin's new net could not reach it). The caller then routes the net again.
"""
import argparse
import collections
import sys

import odb


class TrimError(Exception):
    pass


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def within(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def pin_name(term):
    if isinstance(term, odb.dbBTerm):
        return f"PIN {term.getName()}"
    return f"{term.getInst().getName()}/{term.getMTerm().getName()}"


def iterm_rects(iterm):
    transform = iterm.getInst().getTransform()
    rects = []
    for mpin in iterm.getMTerm().getMPins():
        for geometry in mpin.getGeometry():
            if geometry.getTechLayer() is None:
                continue
            # Points, since this odb's Python binding has no Rect form of dbTransform.apply
            corners = [odb.Point(geometry.xMin(), geometry.yMin()), odb.Point(geometry.xMax(), geometry.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.x() for corner in corners)
            ys = sorted(corner.y() for corner in corners)
            rects.append((geometry.getTechLayer().getName(), (xs[0], ys[0], xs[1], ys[1])))
    return rects


def bterm_rects(bterm):
    return [(shape.getTechLayer().getName(), box(shape)) for bpin in bterm.getBPins() for shape in bpin.getBoxes()
            if shape.getTechLayer() is not None]


# Decoding

def decode(wire, net_name):
    """Statements of a wire, each a head (layer, wire type, rule) and steps in encoder order."""
    names = {getattr(odb.dbWireDecoder, name): name for name in dir(odb.dbWireDecoder) if name.isupper()}
    patches = [index for index in range(wire.length()) if wire.getOpcode(index) & 31 == 14]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    junctions = {}
    statements = []
    steps = None
    layer = None
    position = None
    branch = False
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            break
        if opcode in (decoder.PATH, decoder.JUNCTION):
            layer = decoder.getLayer()
            steps = []
            statements.append({"layer": layer, "type": decoder.getWireType(), "rule": None, "steps": steps})
            position = None
            branch = opcode == decoder.JUNCTION
            if branch:
                junction = decoder.getJunctionValue()
                if junction not in junctions:
                    raise TrimError(f"{net_name}: junction {junction} names no earlier point")
                x, y = junctions[junction]
                steps.append(("point", layer, x, y, None))
                position = (x, y)
            continue
        if steps is None:
            raise TrimError(f"{net_name}: wire opcode {names.get(opcode, opcode)} before the first path")
        if opcode in (decoder.POINT, decoder.POINT_EXT):
            if opcode == decoder.POINT:
                (x, y), ext = decoder.getPoint(), None
            else:
                x, y, ext = decoder.getPoint_ext()
            # The encoder writes a branch's junction point again as its first point.
            if branch and len(steps) == 1 and (x, y) == position:
                steps[0] = ("point", layer, x, y, ext)
                junctions[decoder.getJunctionId()] = (x, y)
                branch = False
                continue
            if position is not None and (x, y) != position and x != position[0] and y != position[1]:
                raise TrimError(f"{net_name}: diagonal segment on {layer.getName()} at ({x} {y})")
            if position is not None and (x, y) == position:
                raise TrimError(f"{net_name}: zero-length segment at ({x} {y}) on {layer.getName()}")
            steps.append(("point", layer, x, y, ext))
            junctions[decoder.getJunctionId()] = (x, y)
            position = (x, y)
        elif opcode in (decoder.VIA, decoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == decoder.TECH_VIA else decoder.getVia()
            bottom, top = (via.getBottomLayer(), via.getTopLayer()) if via is not None else (None, None)
            if bottom is None or top is None:
                raise TrimError(f"{net_name}: via without its layers in the wire")
            if position is None or layer.getName() not in (bottom.getName(), top.getName()):
                raise TrimError(f"{net_name}: via {via.getName()} does not sit on the path's layer")
            other = top if layer.getName() == bottom.getName() else bottom
            steps.append(("via", via, opcode == decoder.TECH_VIA, position[0], position[1], layer, other))
            layer = other
            junctions[decoder.getJunctionId()] = position
        elif opcode == decoder.RECT:
            # The decoder gives no patch offsets to Python, so they are read from the wire's own data.
            if not patches or position is None:
                raise TrimError(f"{net_name}: patch without a point or data")
            index = patches.pop(0)
            offsets = tuple(wire.getData(index + offset) for offset in range(4))
            steps.append(("rect", layer, position[0], position[1], offsets))
        elif opcode == decoder.RULE:
            statements[-1]["rule"] = decoder.getRule()
        elif opcode == decoder.ITERM:
            steps.append(("iterm", decoder.getITerm()))
        elif opcode == decoder.BTERM:
            steps.append(("bterm", decoder.getBTerm()))
        else:
            raise TrimError(f"{net_name}: wire opcode {names.get(opcode, opcode)} is not understood")
    if patches:
        raise TrimError(f"{net_name}: {len(patches)} patches were not decoded")
    return statements


def half_width(statement, layer):
    rule = statement["rule"]
    width = rule.getWidth() if rule is not None else layer.getWidth()
    return width // 2


def segment_rect(start, end, half):
    """Rectangle of a segment between two points (x, y, ext); ext None is half the width."""
    (x0, y0, ext0), (x1, y1, ext1) = start, end
    ext0 = half if ext0 is None else ext0
    ext1 = half if ext1 is None else ext1
    if y0 == y1:
        if x0 > x1:
            (x0, ext0), (x1, ext1) = (x1, ext1), (x0, ext0)
        return (x0 - ext0, y0 - half, x1 + ext1, y0 + half)
    if y0 > y1:
        (y0, ext0), (y1, ext1) = (y1, ext1), (y0, ext0)
    return (x0 - half, y0 - ext0, x0 + half, y1 + ext1)


def via_rects(via, x, y):
    return [(shape.getTechLayer().getName(), (x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax()))
            for shape in via.getBoxes()]


def pieces(statements):
    """Segments, vias and patches of the decoded statements, keyed by (statement, step)."""
    found = {}
    for number, statement in enumerate(statements):
        position = None
        for index, step in enumerate(statement["steps"]):
            kind = step[0]
            if kind == "point":
                _, layer, x, y, ext = step
                if position is not None:
                    found[(number, index)] = {"kind": "segment", "layer": layer.getName(), "start": position,
                                              "end": (x, y, ext), "half": half_width(statement, layer)}
                position = (x, y, ext)
            elif kind == "via":
                _, via, _, x, y, below, above = step
                found[(number, index)] = {"kind": "via", "via": via, "x": x, "y": y, "from": below.getName(),
                                          "to": above.getName()}
                position = (x, y, None)
            elif kind == "rect":
                _, layer, x, y, (dx0, dy0, dx1, dy1) = step
                found[(number, index)] = {"kind": "rect", "layer": layer.getName(), "x": x, "y": y,
                                          "rect": (x + dx0, y + dy0, x + dx1, y + dy1)}
    return found


def database_shapes(wire, statements):
    """Shapes of a wire as the database draws them: ('segment', layer, rect), ('via', name, x, y) and patches."""
    shapes = collections.Counter()
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                shapes[("via", via.getName(), x, y)] += 1
            else:
                shapes[("segment", shape.getTechLayer().getName(), box(shape))] += 1
    for statement in statements:
        for step in statement["steps"]:
            if step[0] == "rect":
                _, layer, x, y, (dx0, dy0, dx1, dy1) = step
                shapes[("rect", layer.getName(), (x + dx0, y + dy0, x + dx1, y + dy1))] += 1
    return shapes


# Graph of the wiring

def build_graph(found):
    """Edges between nodes (layer, x, y): segments split wherever another piece meets them, and vias."""
    nodes = collections.defaultdict(set)
    segments = [key for key, piece in found.items() if piece["kind"] == "segment"]
    for piece in found.values():
        if piece["kind"] == "segment":
            nodes[piece["layer"]].add(piece["start"][:2])
            nodes[piece["layer"]].add(piece["end"][:2])
        elif piece["kind"] == "via":
            nodes[piece["from"]].add((piece["x"], piece["y"]))
            nodes[piece["to"]].add((piece["x"], piece["y"]))
        else:
            nodes[piece["layer"]].add((piece["x"], piece["y"]))

    # crossings of segments on one layer
    for first in range(len(segments)):
        one = found[segments[first]]
        for second in range(first + 1, len(segments)):
            other = found[segments[second]]
            if one["layer"] != other["layer"]:
                continue
            (ax0, ay0, _), (ax1, ay1, _) = one["start"], one["end"]
            (bx0, by0, _), (bx1, by1, _) = other["start"], other["end"]
            if ay0 == ay1 and bx0 == bx1 and min(ax0, ax1) <= bx0 <= max(ax0, ax1) \
                    and min(by0, by1) <= ay0 <= max(by0, by1):
                nodes[one["layer"]].add((bx0, ay0))
            elif ax0 == ax1 and by0 == by1 and min(bx0, bx1) <= ax0 <= max(bx0, bx1) \
                    and min(ay0, ay1) <= by0 <= max(ay0, ay1):
                nodes[one["layer"]].add((ax0, by0))

    edges = {}
    for key, piece in found.items():
        if piece["kind"] == "via":
            edges[(key, 0)] = ((piece["from"], piece["x"], piece["y"]), (piece["to"], piece["x"], piece["y"]))
        elif piece["kind"] == "segment":
            (x0, y0, _), (x1, y1, _) = piece["start"], piece["end"]
            along = sorted((abs(x - x0) + abs(y - y0), (x, y)) for x, y in nodes[piece["layer"]]
                           if min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1))
            piece["points"] = [point for _, point in along]
            for part in range(len(along) - 1):
                edges[(key, part)] = ((piece["layer"],) + along[part][1], (piece["layer"],) + along[part + 1][1])
    return edges


def piece_rects(piece):
    if piece["kind"] == "segment":
        return [(piece["layer"], segment_rect(piece["start"], piece["end"], piece["half"]))]
    if piece["kind"] == "via":
        return via_rects(piece["via"], piece["x"], piece["y"])
    return [(piece["layer"], piece["rect"])]


def contacts(found, pins):
    """Pin contacts of the wiring: (node, pin) where a via pad, a segment end or a patch touches a pin shape."""
    links = set()
    for key, piece in found.items():
        for pin, rects in pins.items():
            for layer, rect in rects:
                if piece["kind"] == "via":
                    for via_layer, via_rect in via_rects(piece["via"], piece["x"], piece["y"]):
                        if via_layer == layer and touches(via_rect, rect) and layer in (piece["from"], piece["to"]):
                            links.add(((layer, piece["x"], piece["y"]), pin))
                elif piece["kind"] == "segment" and piece["layer"] == layer:
                    for x, y, _ in (piece["start"], piece["end"]):
                        if touches((x, y, x, y), rect):
                            links.add(((layer, x, y), pin))
                elif piece["kind"] == "rect" and piece["layer"] == layer and touches(piece["rect"], rect):
                    links.add(((layer, piece["x"], piece["y"]), pin))
    return links


def prune(edges, links, terminals):
    """Edges left after every leaf that is not a kept pin has been removed, again and again."""
    neighbours = collections.defaultdict(lambda: collections.defaultdict(set))
    for edge, (first, second) in edges.items():
        if first == second:
            continue
        neighbours[first][second].add(edge)
        neighbours[second][first].add(edge)
    for node, pin in links:
        neighbours[node][("pin", pin)].add(("contact", node, pin))
        neighbours[("pin", pin)][node].add(("contact", node, pin))
    removed = set()
    queue = [node for node in neighbours if node not in terminals and len(neighbours[node]) <= 1]
    while queue:
        node = queue.pop()
        if node in terminals or len(neighbours[node]) != 1:
            continue
        (other, ids), = neighbours[node].items()
        removed |= ids
        del neighbours[node][other]
        del neighbours[other][node]
        queue.append(other)
    return {edge for edge in edges if edge not in removed}, neighbours


def reached(neighbours, start):
    seen = {start}
    queue = [start]
    while queue:
        node = queue.pop()
        for other in neighbours[node]:
            if other not in seen:
                seen.add(other)
                queue.append(other)
    return seen


# Encoding

def kept_intervals(key, piece, kept_edges):
    """Runs of kept parts of a segment, as point pairs from its start towards its end."""
    points = piece["points"]
    runs = []
    for part in range(len(points) - 1):
        if (key, part) not in kept_edges:
            continue
        if runs and runs[-1][1] == points[part]:
            runs[-1] = (runs[-1][0], points[part + 1])
        else:
            runs.append((points[part], points[part + 1]))
    return runs


def plan(statements, found, kept_edges, kept_nodes, net):
    """Encoder calls of the kept wiring, in the order of the original statements, and the shapes they draw."""
    calls = []
    shapes = collections.Counter()
    on_net = {pin_name(term) for term in list(net.getITerms()) + list(net.getBTerms())}
    for number, statement in enumerate(statements):
        head = (statement["type"], statement["rule"])
        layer = statement["layer"]
        position = None
        drawing = False

        def start(x, y, ext):
            calls.append(("path", layer) + head)
            calls.append(("point", x, y, ext))

        for index, step in enumerate(statement["steps"]):
            kind = step[0]
            key = (number, index)
            if kind == "point":
                _, layer, x, y, ext = step
                if position is None:
                    position = (x, y, ext)
                    continue
                piece = found[key]
                runs = kept_intervals(key, piece, kept_edges)
                for run_start, run_end in runs:
                    start_ext = position[2] if run_start == position[:2] else None
                    end_ext = ext if run_end == (x, y) else None
                    if not (drawing and run_start == position[:2]):
                        start(*run_start, start_ext)
                    calls.append(("point", *run_end, end_ext))
                    shapes[("segment", layer.getName(),
                            segment_rect(run_start + (start_ext,), run_end + (end_ext,), piece["half"]))] += 1
                drawing = bool(runs) and runs[-1][1] == (x, y)
                position = (x, y, ext)
            elif kind == "via":
                _, via, tech, x, y, below, above = step
                if (key, 0) in kept_edges:
                    if not drawing:
                        start(*position)
                    calls.append(("techvia" if tech else "via", via))
                    shapes[("via", via.getName(), x, y)] += 1
                    drawing = True
                else:
                    drawing = False
                layer = above
                position = (x, y, None)
            elif kind == "rect":
                _, rect_layer, x, y, offsets = step
                if (rect_layer.getName(), x, y) in kept_nodes:
                    if not drawing:
                        start(*position)
                        drawing = True
                    calls.append(("rect",) + offsets)
                    shapes[("rect", rect_layer.getName(), found[key]["rect"])] += 1
            else:
                term = step[1]
                if drawing and (layer.getName(),) + position[:2] in kept_nodes and pin_name(term) in on_net:
                    calls.append((kind, term))
    return calls, shapes


def encode(wire, calls):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for call in calls:
        kind = call[0]
        if kind == "path":
            _, layer, wire_type, rule = call
            if rule is None:
                encoder.newPath(layer, wire_type)
            else:
                encoder.newPath(layer, wire_type, rule)
        elif kind == "point":
            _, x, y, ext = call
            if ext is None:
                encoder.addPoint(x, y)
            else:
                encoder.addPoint(x, y, ext)
        elif kind == "techvia":
            encoder.addTechVia(call[1])
        elif kind == "via":
            encoder.addVia(call[1])
        elif kind == "rect":
            encoder.addRect(*call[1:])
        elif kind == "iterm":
            encoder.addITerm(call[1])
        elif kind == "bterm":
            encoder.addBTerm(call[1])
    encoder.end()


def shape_rects(shapes, block):
    """Layer rectangles of shapes as database_shapes names them."""
    tech = block.getTech()
    rects = []
    for shape in shapes.elements():
        if shape[0] == "via":
            via = tech.findVia(shape[1]) or block.findVia(shape[1])
            rects.append(via_rects(via, shape[2], shape[3]))
        else:
            rects.append([(shape[1], shape[2])])
    return rects


def one_piece(shape_groups, pins):
    """Whether the shapes and the pins form one conductor: same-layer rectangles that touch are joined."""
    items = list(shape_groups) + list(pins.values())
    parent = list(range(len(items)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for first in range(len(items)):
        for second in range(first + 1, len(items)):
            if find(first) != find(second) and any(layer == other_layer and touches(rect, other_rect)
                                                   for layer, rect in items[first]
                                                   for other_layer, other_rect in items[second]):
                parent[find(first)] = find(second)
    return len({find(item) for item in range(len(items))}) <= 1


def layer_pieces(rects):
    """Same-layer rectangles grouped into the polygons that they form."""
    parent = list(range(len(rects)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for first in range(len(rects)):
        for second in range(first + 1, len(rects)):
            if touches(rects[first], rects[second]):
                parent[find(first)] = find(second)
    groups = collections.defaultdict(list)
    for item, rect in enumerate(rects):
        groups[find(item)].append(rect)
    return list(groups.values())


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    ys = sorted({y for rect in rects for y in (rect[1], rect[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(rect[0] <= left and right <= rect[2] and rect[1] <= bottom and top <= rect[3] for rect in rects):
                area += (right - left) * (top - bottom)
    return area


def small_pieces(before_groups, after_groups, pins, block):
    """Metal polygons that the trim changed and left under the layer's minimum area, away from any pin."""
    tech = block.getTech()
    units = block.getDbUnitsPerMicron()
    faults = []
    by_layer = collections.defaultdict(lambda: ([], []))
    for side, groups in ((0, before_groups), (1, after_groups)):
        for group in groups:
            for layer, rect in group:
                by_layer[layer][side].append(rect)
    for layer, (before_rects, after_rects) in by_layer.items():
        tech_layer = tech.findLayer(layer)
        if tech_layer.getRoutingLevel() < 2 or not tech_layer.hasArea():
            continue
        unchanged = {tuple(sorted(piece)) for piece in layer_pieces(before_rects)}
        pin_rects = [rect for rects in pins.values() for pin_layer, rect in rects if pin_layer == layer]
        for piece in layer_pieces(after_rects):
            if tuple(sorted(piece)) in unchanged or any(touches(rect, pin) for rect in piece for pin in pin_rects):
                continue
            area = union_area(piece) / units ** 2
            if area < tech_layer.getArea():
                faults.append(f"{layer} {area:.4f} um2 at {piece[0]}")
    return faults


# Trimming

GRID = 20000
placed = {}


def instance_grid(block):
    """Instances with signal pins by grid square, made once for each block, since trimming never moves a cell."""
    # keyed by the block's address: a name or an id would also match the block of another database
    key = int(block.this)
    if key not in placed:
        grid = collections.defaultdict(list)
        for inst in block.getInsts():
            if not any(iterm.getSigType() not in ("POWER", "GROUND") for iterm in inst.getITerms()):
                continue
            x0, y0, x1, y1 = box(inst.getBBox())
            for column in range(x0 // GRID, x1 // GRID + 1):
                for row in range(y0 // GRID, y1 // GRID + 1):
                    grid[(column, row)].append(inst)
        placed[key] = grid
    return placed[key]


def nearby_terms(block, net, bounds):
    """Signal pins of other nets, or of none, whose shapes lie within the bounds."""
    grid = instance_grid(block)
    insts = {}
    for column in range(bounds[0] // GRID, bounds[2] // GRID + 1):
        for row in range(bounds[1] // GRID, bounds[3] // GRID + 1):
            for inst in grid.get((column, row), []):
                insts[inst.getName()] = inst
    found = {}
    for inst in insts.values():
        if not touches(box(inst.getBBox()), bounds):
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.getNet() is not None and iterm.getNet().getName() == net.getName():
                continue
            found[pin_name(iterm)] = iterm_rects(iterm)
    for bterm in block.getBTerms():
        if bterm.getNet() is not None and bterm.getNet().getName() == net.getName():
            continue
        rects = bterm_rects(bterm)
        if any(touches(rect, bounds) for _, rect in rects):
            found[pin_name(bterm)] = rects
    return found


def edge_rects(found, edge):
    """Shapes of one graph edge: a via, or the part of a segment between two of its points."""
    key, part = edge
    piece = found[key]
    if piece["kind"] == "via":
        return via_rects(piece["via"], piece["x"], piece["y"])
    points = piece["points"]
    first, second = points[part], points[part + 1]
    start = (first[0], first[1], piece["start"][2] if first == piece["start"][:2] else 0)
    end = (second[0], second[1], piece["end"][2] if second == piece["end"][:2] else 0)
    return [(piece["layer"], segment_rect(start, end, piece["half"]))]


def trim(block, net, say=None, lost=None, gained=(), apply=True, cut=False):
    """Trims a net that has only lost pins to the wiring of the pins it keeps, and gives its figures to say, line by
    line. lost (dbITerm, dbBTerm or 'inst/pin' names) is checked against the off-net pins that the wiring touches;
    without it those are taken. Pins in gained ('inst/pin' names) joined the net after the base was routed and are
    left to a branch of their own. With apply False the net is only checked, and left as it was. With cut, kept wiring
    that runs within spacing of a lost pin's access is cut away too, and the net may fall into pieces, each holding
    its kept pins' access vias; the figures' pieces list the pins of each, for the route stage to join again."""
    name = net.getName()
    wire = net.getWire()
    if wire is None:
        raise TrimError(f"{name}: no wire to trim")
    statements = decode(wire, name)
    found = pieces(statements)

    # the decoding against the database's own shapes
    before = database_shapes(wire, statements)
    modelled = collections.Counter()
    for piece in found.values():
        if piece["kind"] == "segment":
            modelled[("segment", piece["layer"], segment_rect(piece["start"], piece["end"], piece["half"]))] += 1
        elif piece["kind"] == "via":
            modelled[("via", piece["via"].getName(), piece["x"], piece["y"])] += 1
        else:
            modelled[("rect", piece["layer"], piece["rect"])] += 1
    if modelled != before:
        raise TrimError(f"{name}: the decoded wiring does not draw the database's shapes "
                        f"({sum((modelled - before).values())} extra, {sum((before - modelled).values())} missing)")

    # pins kept, and pins lost as the wiring tells them
    kept_pins = {pin_name(term): iterm_rects(term) for term in net.getITerms() if pin_name(term) not in set(gained)}
    kept_pins.update({pin_name(term): bterm_rects(term) for term in net.getBTerms()})
    wiring = [rect for piece in found.values() for rect in piece_rects(piece)]
    bounds = (min(r[0] for _, r in wiring), min(r[1] for _, r in wiring),
              max(r[2] for _, r in wiring), max(r[3] for _, r in wiring))
    others = nearby_terms(block, net, bounds)
    touched = {pin for pin, rects in others.items()
               if any(layer == wire_layer and touches(rect, wire_rect)
                      for layer, rect in rects for wire_layer, wire_rect in wiring)}
    unreached = sorted(pin for pin, rects in kept_pins.items()
                       if not any(layer == wire_layer and touches(rect, wire_rect)
                                  for layer, rect in rects for wire_layer, wire_rect in wiring))
    if unreached:
        raise TrimError(f"{name}: the wiring reaches no shape of {' '.join(unreached)}, so the net gained pins")
    if lost is not None:
        given = {item if isinstance(item, str) else pin_name(item) for item in lost}
        still = sorted(given & kept_pins.keys())
        if still:
            raise TrimError(f"{name}: pins given as lost are still on the net: {' '.join(still)}")
        if given != touched:
            raise TrimError(f"{name}: the pins given as lost ({' '.join(sorted(given))}) are not the off-net pins that "
                            f"the wiring touches ({' '.join(sorted(touched))})")
    if not touched:
        raise TrimError(f"{name}: the wiring touches no pin that left the net, so there is nothing to trim")

    # leaves cut back to the kept pins
    edges = build_graph(found)
    links = contacts(found, kept_pins)
    terminals = {("pin", pin) for pin in kept_pins}
    # A net that gained pins, or may be cut, keeps the access via of every kept pin whole, since a branch may leave
    # from there.
    if gained or cut:
        for node, pin in links:
            for piece in found.values():
                if piece["kind"] == "via" and (piece["from"], piece["x"], piece["y"]) == node:
                    terminals.add((piece["to"], piece["x"], piece["y"]))
    kept_edges, neighbours = prune(edges, links, terminals)

    # Cut: kept wiring within spacing of the top pad of a lost pin's access via goes, and the leaves after it.
    blocking = set()
    if cut:
        for key, piece in found.items():
            if piece["kind"] != "via" or (key, 0) in kept_edges:
                continue
            if not any(via_layer == piece["from"] and pin_layer == via_layer and touches(via_rect, pin_rect)
                       for via_layer, via_rect in via_rects(piece["via"], piece["x"], piece["y"])
                       for pin in touched for pin_layer, pin_rect in others[pin]):
                continue
            top = piece["to"]
            margin = block.getTech().findLayer(top).getSpacing() - 1
            for via_layer, via_rect in via_rects(piece["via"], piece["x"], piece["y"]):
                if via_layer != top:
                    continue
                grown = (via_rect[0] - margin, via_rect[1] - margin, via_rect[2] + margin, via_rect[3] + margin)
                for edge in kept_edges:
                    if any(layer == top and touches(grown, rect) for layer, rect in edge_rects(found, edge)):
                        blocking.add(edge)
        if blocking:
            kept_edges, neighbours = prune({edge: ends for edge, ends in edges.items() if edge not in blocking},
                                           links, terminals)
    pieces_of = []
    seen = set()
    for pin in sorted(kept_pins):
        node = ("pin", pin)
        if node in seen:
            continue
        joined = reached(neighbours, node) if node in neighbours else {node}
        seen |= joined
        pieces_of.append(sorted(other[1] for other in joined if other[0] == "pin"))
    if len(pieces_of) > 1 and not cut:
        raise TrimError(f"{name}: without the lost pins the wiring no longer reaches {' '.join(pieces_of[1])}")
    loose = {node for edge in kept_edges for node in edges[edge]} - seen
    if loose:
        raise TrimError(f"{name}: the kept wiring holds {len(loose)} nodes that reach no kept pin")
    kept_nodes = {node for edge in kept_edges for node in edges[edge]}

    calls, after = plan(statements, found, kept_edges, kept_nodes, net)

    # A piece under the minimum area, such as the lone access via of a driver that kept no load, takes back the
    # pruned wiring next to it, a part at a time, as long as that stays clear of the lost pins. A net that gained pins
    # keeps at least one segment, since a wire of vias alone does not survive DEF.
    lost_rects = [(layer, rect) for pin in touched for layer, rect in others[pin]]
    for _ in range(8):
        if gained:
            if any(shape[0] == "segment" for shape in after):
                break
        elif len(pieces_of) > 1 or \
                not small_pieces(shape_rects(before, block), shape_rects(after, block), kept_pins, block):
            break
        grown = None
        for edge in sorted(set(edges) - kept_edges - blocking):
            if not set(edges[edge]) & kept_nodes:
                continue
            if any(layer == other_layer and touches(rect, other_rect) for layer, rect in edge_rects(found, edge)
                   for other_layer, other_rect in lost_rects):
                continue
            grown = edge
            break
        if grown is None:
            break
        kept_edges = kept_edges | {grown}
        kept_nodes = kept_nodes | set(edges[grown])
        calls, after = plan(statements, found, kept_edges, kept_nodes, net)

    # kept shapes within the shapes before, pins kept joined and lost ones clear
    for shape in after.elements():
        if shape[0] == "segment":
            if not any(other[0] == "segment" and other[1] == shape[1] and within(shape[2], other[2])
                       for other in before):
                raise TrimError(f"{name}: kept segment {shape[1]} {shape[2]} lies outside the wiring before")
        elif after[shape] > before[shape]:
            raise TrimError(f"{name}: kept {shape[0]} {shape[1:]} is not in the wiring before")
    groups = shape_rects(after, block)
    if len(pieces_of) == 1 and not one_piece(groups, kept_pins):
        raise TrimError(f"{name}: the kept shapes and the kept pins are not one conductor")
    # the branch of a net that gained pins joins its kept pieces, so their area is judged with it
    small = [] if gained or len(pieces_of) > 1 else small_pieces(shape_rects(before, block), groups, kept_pins, block)
    if small:
        raise TrimError(f"{name}: the trim leaves pieces under the minimum area: {'; '.join(small)}")
    shorted = sorted(pin for pin, rects in others.items()
                     if any(layer == shape_layer and touches(rect, shape_rect)
                            for layer, rect in rects for group in groups for shape_layer, shape_rect in group))
    if shorted:
        raise TrimError(f"{name}: the kept wiring still touches {' '.join(shorted)}")

    # The lost pin's new net will most likely reach the pin where the net did. Kept wiring that runs over that via's
    # top pad, or within spacing of it, leaves the new net no clean access, so the trim stops there.
    kept_rects = collections.defaultdict(list)
    for group in groups:
        for layer, rect in group:
            kept_rects[layer].append(rect)
    blocked = []
    for key, piece in found.items():
        if piece["kind"] != "via" or (key, 0) in kept_edges:
            continue
        bottom, top = piece["via"].getBottomLayer().getName(), piece["via"].getTopLayer().getName()
        rects = via_rects(piece["via"], piece["x"], piece["y"])
        for pin in sorted(touched):
            if not any(via_layer == bottom and pin_layer == bottom and touches(via_rect, pin_rect)
                       for via_layer, via_rect in rects for pin_layer, pin_rect in others[pin]):
                continue
            margin = block.getTech().findLayer(top).getSpacing() - 1
            for via_layer, via_rect in rects:
                grown = (via_rect[0] - margin, via_rect[1] - margin, via_rect[2] + margin, via_rect[3] + margin)
                near = [rect for rect in kept_rects[top] if via_layer == top and touches(grown, rect)]
                if near:
                    blocked.append(f"{pin} at ({piece['x']} {piece['y']}) by {top} {near[0]}")
    if blocked:
        raise TrimError(f"{name}: kept wiring runs within spacing of the access of lost pins, which their new nets "
                        f"could not reach clean: {', '.join(sorted(set(blocked)))}")

    # Lost pins whose own via pad reached past the pin: the pin's new net brings its own via, and where it does not
    # take the same place, the layer below changes.
    notes = []
    for key, piece in found.items():
        if piece["kind"] != "via" or (key, 0) in kept_edges:
            continue
        for via_layer, via_rect in via_rects(piece["via"], piece["x"], piece["y"]):
            for pin in touched:
                pin_rects = [rect for layer, rect in others[pin] if layer == via_layer]
                if any(touches(via_rect, rect) for rect in pin_rects) \
                        and not any(within(via_rect, rect) for rect in pin_rects):
                    notes.append(f"the {via_layer} pad of {piece['via'].getName()} at ({piece['x']} {piece['y']}) "
                                 f"on lost pin {pin} reaches past the pin")

    if not apply:
        return {"net": name, "lost": sorted(touched), "kept": sorted(kept_pins), "notes": notes, "pieces": pieces_of}

    # encoded into a wire of its own first, so that a failure leaves the net as it was
    trimmed = odb.dbWire.create(block)
    encode(trimmed, calls)
    drawn = database_shapes(trimmed, decode(trimmed, name))
    if drawn != after:
        odb.dbWire.destroy(trimmed)
        raise TrimError(f"{name}: the encoded wire does not draw the planned shapes")
    odb.dbWire.destroy(wire)
    if calls:
        trimmed.attach(net)
    else:
        odb.dbWire.destroy(trimmed)

    exact = sum(min(count, before[shape]) for shape, count in after.items())
    counts = {kind: (sum(number for shape, number in before.items() if shape[0] == kind),
                     sum(number for shape, number in after.items() if shape[0] == kind))
              for kind in ("segment", "via", "rect")}
    figures = {"net": name, "statements": (len(statements), sum(call[0] == "path" for call in calls)),
               "shapes": (sum(before.values()), sum(after.values())), "counts": counts, "exact": exact,
               "lost": sorted(touched), "kept": sorted(kept_pins), "notes": notes, "pieces": pieces_of,
               "cut": len(blocking)}
    if say is not None:
        for line in describe(figures):
            say(line)
    return figures


def describe(figures):
    counts = figures["counts"]
    lines = [f"{figures['net']}: statements {figures['statements'][0]} -> {figures['statements'][1]}, shapes "
             f"{figures['shapes'][0]} -> {figures['shapes'][1]} (segments {counts['segment'][0]} -> "
             f"{counts['segment'][1]}, vias {counts['via'][0]} -> {counts['via'][1]}, patches {counts['rect'][0]} -> "
             f"{counts['rect'][1]}), {figures['exact']} kept shapes exactly as before, "
             f"{figures['shapes'][1] - figures['exact']} cut back at a junction",
             f"  pins lost {len(figures['lost'])}: {' '.join(figures['lost'])}",
             f"  pins kept {len(figures['kept'])}: {' '.join(figures['kept'])}"]
    if len(figures.get("pieces", [])) > 1:
        lines.append(f"  cut: {figures['cut']} kept parts within spacing of a lost pin's access cut away, "
                     f"{len(figures['pieces'])} pieces to join again")
    lines += [f"  note: {note}" for note in figures["notes"]]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True, help="database with the pins already disconnected")
    parser.add_argument("--nets", required=True, help="nets to trim, one a line")
    parser.add_argument("--out-odb", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.nets) as file:
        names = [line.strip() for line in file if line.strip()]
    if not names:
        raise TrimError(f"no nets listed in {args.nets}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    # every net is tried, so that one run names every net that cannot be trimmed
    lines = []
    faults = []
    for name in names:
        net = block.findNet(name)
        if net is None:
            faults.append(f"no net {name} in {args.odb}")
            continue
        try:
            lines += describe(trim(block, net))
        except TrimError as error:
            faults.append(str(error))
    if faults:
        raise TrimError("\n".join(faults))
    odb.write_db(db, args.out_odb)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"wire_trim: {line}")


if __name__ == "__main__":
    try:
        main()
    except TrimError as error:
        for line in str(error).splitlines():
            print(f"wire_trim: FAIL, {line}", file=sys.stderr)
        sys.exit(1)
