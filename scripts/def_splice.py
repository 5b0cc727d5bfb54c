#!/usr/bin/env python3
"""Splices the wiring of a metal-only change's nets, routed in a scratch session, into the patched DEF."""

import argparse
import collections
import re
import sys

ROUTING_LAYERS = ("met1", "met2", "met3")
VIA_LAYERS = ("li1", "mcon", "met1", "via", "met2", "via2", "met3")
WIRING = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class SpliceError(Exception):
    pass


def read_lines(path):
    try:
        with open(path, "rb") as file:
            return [line.decode("latin-1") for line in file]
    except OSError as error:
        raise SpliceError(f"cannot read {path}: {error.strerror}")


def nets_section(lines, path):
    """Line range of the NETS section and each entry's line range by net name."""
    starts = [index for index, line in enumerate(lines) if line.startswith("NETS ")]
    ends = [index for index, line in enumerate(lines) if line.startswith("END NETS")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise SpliceError(f"{path}: no single NETS section")
    start, end = starts[0], ends[0]
    count = re.fullmatch(r"NETS (\d+) ;", lines[start].strip())
    if not count:
        raise SpliceError(f"{path}:{start + 1}: unparsed NETS line")
    entries = {}
    index = start + 1
    while index < end:
        words = lines[index].split()
        if len(words) < 2 or words[0] != "-":
            raise SpliceError(f"{path}:{index + 1}: unparsed line in NETS")
        last = index
        while not lines[last].rstrip().endswith(";"):
            last += 1
            if last >= end:
                raise SpliceError(f"{path}:{index + 1}: net {words[1]} does not end")
        if words[1] in entries:
            raise SpliceError(f"{path}:{index + 1}: net {words[1]} appears twice")
        entries[words[1]] = (index, last + 1)
        index = last + 1
    if len(entries) != int(count.group(1)):
        raise SpliceError(f"{path}: {len(entries)} nets, the NETS line says {count.group(1)}")
    return start, end, entries


def entry_text(lines, entries, name):
    first, last = entries[name]
    return "".join(lines[first:last])


def split_entry(text):
    """Connections and attributes, and the wiring from the first ROUTED, FIXED, COVER or NOSHIELD on."""
    match = WIRING.search(text)
    if not match:
        return text, ""
    return text[:match.start()], text[match.start():]


def normalized(header):
    return " ".join(header.strip().rstrip(";").split())


def lef_vias(path):
    """Layers of each fixed via in a technology LEF."""
    vias = {}
    name = None
    for line in read_lines(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            vias[name] = set()
        elif name and words[0] == "END" and words[1:2] == [name]:
            name = None
        elif name and words[0] == "LAYER" and len(words) >= 2:
            vias[name].add(words[1])
    return vias


def lef_layers(path):
    """Type and width in microns of each layer in a technology LEF."""
    layers = {}
    name = None
    for line in read_lines(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and words[1] != "LEF58_TYPE" and line.startswith("LAYER"):
            name = words[1]
            layers[name] = {"type": None, "width": None}
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
        elif name and words[:1] == ["TYPE"] and len(words) >= 2:
            layers[name]["type"] = words[1]
        elif name and words[:1] == ["WIDTH"] and len(words) >= 2 and layers[name]["width"] is None:
            layers[name]["width"] = float(words[1])
    return layers


def def_units(lines, path):
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
            return int(words[3])
    raise SpliceError(f"{path}: no UNITS DISTANCE MICRONS line")


def def_vias(lines, path):
    """Layers of each via in the VIAS section of a DEF."""
    vias = {}
    inside = False
    current = None
    for number, line in enumerate(lines, 1):
        if line.startswith("VIAS "):
            inside = True
            continue
        if line.startswith("END VIAS"):
            break
        if not inside:
            continue
        words = line.split()
        if words and words[0] == "-":
            current = words[1]
            vias[current] = set()
        if current is None:
            raise SpliceError(f"{path}:{number}: unparsed line in VIAS")
        for position, word in enumerate(words):
            if word == "LAYERS":
                vias[current].update(words[position + 1:position + 4])
            elif word in ("RECT", "POLYGON") and position > 0 and words[position - 1] == "+":
                vias[current].add(words[position + 1])
    return vias


def statements(wiring):
    """Words of each wiring statement: a layer, then points, vias and patches."""
    words = WIRING.sub(" NEW ", wiring).replace(";", " ").split()
    current = None
    for word in words:
        if word == "NEW":
            if current:
                yield current
            current = []
        elif current is not None:
            current.append(word)
    if current:
        yield current


def wiring_faults(name, wiring, vias):
    """Statements of a net's wiring that leave met1 to met3 and their vias."""
    faults = []
    for words in statements(wiring):
        text = " ".join(words)
        layer = words[0]
        position = 1
        points = 0
        rects = 0
        used = []
        while position < len(words):
            word = words[position]
            if word == "TAPER" or word in ORIENTS:
                position += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                position += 2
            elif word in ("(", "RECT", "VIRTUAL"):
                if ")" not in words[position:]:
                    raise SpliceError(f"net {name}: unparsed wiring ({text})")
                if word == "RECT":
                    rects += 1
                else:
                    points += 1
                position = words.index(")", position) + 1
            else:
                used.append(word)
                position += 1
        shaped = points > 1 or rects > 0
        if shaped and layer not in ROUTING_LAYERS:
            faults.append(f"net {name}: wire on {layer} ({text})")
        elif not shaped and layer not in ROUTING_LAYERS + ("li1",):
            faults.append(f"net {name}: statement on {layer} ({text})")
        for via in used:
            if via not in vias:
                faults.append(f"net {name}: unknown via {via} ({text})")
            elif not vias[via] <= set(VIA_LAYERS):
                layers = " ".join(sorted(vias[via] - set(VIA_LAYERS)))
                faults.append(f"net {name}: via {via} reaches {layers} ({text})")
    return faults


def connections(header):
    """Connections of a net's entry, and the rest of its header from the first attribute on."""
    words = header.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()[2:]
    pins = []
    position = 0
    while position < len(words) and words[position] == "(":
        end = words.index(")", position)
        pins.append(" ".join(words[position + 1:end]))
        position = end + 1
    return pins, " ".join(words[position:])


def wiring_pieces(name, wiring, layers, vias, units):
    """Segments, vias and patches of a net's wiring: ('segment', layer, rect), ('via', name, layer, x, y) and
    ('rect', layer, rect), with rectangles in database units."""
    found = []
    for words in statements(wiring):
        text = " ".join(words)
        layer = words[0]
        if layers.get(layer, {}).get("type") != "ROUTING":
            raise SpliceError(f"net {name}: statement on {layer} is not on a routing layer ({text})")
        previous = None
        position = 1
        while position < len(words):
            word = words[position]
            if word == "(":
                end = words.index(")", position) if ")" in words[position:] else -1
                values = words[position + 1:end]
                if end < 0 or len(values) not in (2, 3):
                    raise SpliceError(f"net {name}: unparsed point in ({text})")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) == 3 else None
                point = (x, y, ext)
                if previous is not None and (x, y) != previous[:2]:
                    if x != previous[0] and y != previous[1]:
                        raise SpliceError(f"net {name}: diagonal segment in ({text})")
                    half = round(layers[layer]["width"] * units) // 2
                    rect = []
                    for axis in (0, 1):
                        low, high = sorted((previous, point), key=lambda item: item[axis])
                        if low[axis] == high[axis]:
                            rect.append((low[axis] - half, high[axis] + half))
                        else:
                            rect.append((low[axis] - (half if low[2] is None else low[2]),
                                         high[axis] + (half if high[2] is None else high[2])))
                    found.append(("segment", layer, (rect[0][0], rect[1][0], rect[0][1], rect[1][1])))
                previous = point
                position = end + 1
            elif word == "RECT" and position + 6 < len(words) and words[position + 1] == "(" \
                    and words[position + 6] == ")" and previous is not None:
                dx0, dy0, dx1, dy1 = (int(value) for value in words[position + 2:position + 6])
                x, y = previous[:2]
                found.append(("rect", layer, (x + dx0, y + dy0, x + dx1, y + dy1)))
                position += 7
            elif word in vias and previous is not None:
                routing = [other for other in vias[word] if layers.get(other, {}).get("type") == "ROUTING"]
                if layer not in routing or len(routing) != 2:
                    raise SpliceError(f"net {name}: via {word} does not leave {layer} ({text})")
                found.append(("via", word, layer, previous[0], previous[1]))
                layer = routing[0] if routing[1] == layer else routing[1]
                previous = (previous[0], previous[1], None)
                position += 1
            else:
                raise SpliceError(f"net {name}: unparsed word {word} in a trimmed net's wiring ({text})")
    return found


def trimmed_faults(name, base_text, patched_text, layers, vias, units, new_pins=()):
    """A net that lost pins: its connections are the base's less some (and, for a net that is extended too, with its
    new pins), and its wiring lies within the base's."""
    base_header, base_wiring = split_entry(base_text)
    patched_header, patched_wiring = split_entry(patched_text)
    base_pins, base_rest = connections(base_header)
    patched_pins, patched_rest = connections(patched_header)
    faults = []
    added = sorted(set(patched_pins) - set(base_pins) - set(new_pins))
    lost = sorted(set(base_pins) - set(patched_pins))
    if added:
        faults.append(f"trimmed net {name} gained pins: {', '.join(added)}")
    if not lost:
        faults.append(f"trimmed net {name} lost no pin")
    if len(set(patched_pins)) != len(patched_pins):
        faults.append(f"trimmed net {name} lists a pin twice")
    if base_rest != patched_rest:
        faults.append(f"trimmed net {name} has other attributes than in the base ({patched_rest[:80]})")

    kinds = set(WIRING.findall(patched_wiring)) - set(WIRING.findall(base_wiring))
    if kinds:
        faults.append(f"trimmed net {name} has {' '.join(sorted(kinds))} wiring, which the base net has not")

    base_pieces = wiring_pieces(name, base_wiring, layers, vias, units)
    patched_pieces = wiring_pieces(name, patched_wiring, layers, vias, units)
    base_segments = [piece for piece in base_pieces if piece[0] == "segment"]
    unused = collections.Counter(piece for piece in base_pieces if piece[0] != "segment")
    for piece in patched_pieces:
        if piece[0] == "segment":
            inside = any(layer == piece[1] and rect[0] <= piece[2][0] and rect[1] <= piece[2][1]
                         and piece[2][2] <= rect[2] and piece[2][3] <= rect[3] for _, layer, rect in base_segments)
            if not inside:
                faults.append(f"trimmed net {name}: {piece[1]} segment {piece[2]} lies outside its base segments")
        elif unused[piece] > 0:
            unused[piece] -= 1
        elif piece[0] == "via":
            faults.append(f"trimmed net {name}: via {piece[1]} from {piece[2]} at ({piece[3]} {piece[4]}) is not a "
                          f"base via")
        else:
            faults.append(f"trimmed net {name}: {piece[1]} patch {piece[2]} is not a base patch")
    summary = (f"{name}: trimmed, {len(base_pieces)} base shapes, {len(patched_pieces)} kept, {len(lost)} of "
               f"{len(base_pins)} pins lost")
    return faults, summary


ACCESS_VIA = re.compile(r"NEW li1 \( (-?\d+) (-?\d+) \) (L1M1\w*)")
ANY_ACCESS_VIA = re.compile(r"\( (-?\d+) (-?\d+) \) (L1M1\w*)")


def snap(name, text, points, reach):
    """Access vias of a routed net within reach of a kept access point, moved onto it: the router may take a point a
    grid step away from the base's on a narrow pin, and the li1 pad would then change."""
    moves = []
    faults = []

    def near(x, y):
        return next(((px, py) for px, py in points if abs(px - x) <= reach and abs(py - y) <= reach), None)

    def move(match):
        x, y = int(match.group(1)), int(match.group(2))
        point = near(x, y)
        if point is None or point == (x, y):
            return match.group(0)
        moves.append(f"{name}: {match.group(3)} at ({x} {y}) moved onto the kept access ({point[0]} {point[1]})")
        return f"NEW li1 ( {point[0]} {point[1]} ) {match.group(3)}"
    result = ACCESS_VIA.sub(move, text)
    standalone = {(int(match.group(1)), int(match.group(2))) for match in ACCESS_VIA.finditer(result)}
    for match in ANY_ACCESS_VIA.finditer(result):
        x, y = int(match.group(1)), int(match.group(2))
        point = near(x, y)
        if point is not None and point != (x, y) and (x, y) not in standalone:
            faults.append(f"net {name}: access via {match.group(3)} at ({x} {y}) ends a path off the kept access "
                          f"({point[0]} {point[1]})")
    return result, moves, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF of the patched database, changed nets without wiring")
    parser.add_argument("--scratch", required=True, help="DEF of the scratch session with the changed nets routed")
    parser.add_argument("--base", required=True, help="DEF of the base that the change starts from")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--out", required=True, help="spliced DEF")
    parser.add_argument("--scratch-branches", help="DEF of the scratch session's first round, with the extended nets' "
                        "branches")
    parser.add_argument("--accesses", help="access points (X Y in database units) that the routed nets must keep; "
                        "an access via within 30 units of one is moved onto it")
    parser.add_argument("--extended", help="listed nets that keep their base wiring, whole or trimmed, and gain the "
                        "scratch session's branch: a net a line with its new pins (new:INSTANCE/PIN) and, for a net "
                        "cut into pieces, one pin of each (anchor:INSTANCE/PIN)")
    parser.add_argument("--trimmed", help="nets that only lost pins and keep part of their base wiring, one a line; "
                        "they stay as in the patched DEF")
    args = parser.parse_args()

    with open(args.nets) as file:
        listed = [line.strip() for line in file if line.strip()]
    if not listed:
        raise SpliceError(f"no nets listed in {args.nets}")
    points = []
    if args.accesses:
        with open(args.accesses) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if len(words) != 2 or not all(re.fullmatch(r"-?\d+", word) for word in words):
                    raise SpliceError(f"{args.accesses}:{number}: unparsed line")
                points.append((int(words[0]), int(words[1])))
    moved = []
    extended = {}
    if args.extended:
        with open(args.extended) as file:
            for line in file:
                words = line.split()
                if words:
                    if any(not word.startswith(("new:", "anchor:")) for word in words[1:]):
                        raise SpliceError(f"{args.extended}: unparsed line: {line.strip()}")
                    extended[words[0]] = {"new": [word[4:] for word in words[1:] if word.startswith("new:")],
                                          "anchor": [word[7:] for word in words[1:] if word.startswith("anchor:")]}
        if not extended:
            raise SpliceError(f"no nets listed in {args.extended}")
    trimmed = []
    if args.trimmed:
        with open(args.trimmed) as file:
            trimmed = [line.strip() for line in file if line.strip()]
        if not trimmed:
            raise SpliceError(f"no nets listed in {args.trimmed}")

    patched = read_lines(args.patched)
    scratch = read_lines(args.scratch)
    base = read_lines(args.base)
    patched_start, patched_end, patched_nets = nets_section(patched, args.patched)
    _, _, scratch_nets = nets_section(scratch, args.scratch)
    if args.scratch_branches:
        branches = read_lines(args.scratch_branches)
        _, _, branch_nets = nets_section(branches, args.scratch_branches)
    base_start, base_end, base_nets = nets_section(base, args.base)

    # The spliced DEF keeps the patched DEF's via definitions, so a changed net may use only those and the LEF's.
    vias = lef_vias(args.lef)
    vias.update(def_vias(patched, args.patched))
    faults = []
    for name in def_vias(scratch, args.scratch).keys() - vias.keys():
        faults.append(f"via {name} is defined in the scratch DEF alone")

    # changed nets
    replaced = {}
    for name in listed:
        if name not in patched_nets:
            faults.append(f"net {name} is missing from the patched DEF")
            continue
        if name not in scratch_nets and not (name in extended and args.scratch_branches):
            faults.append(f"net {name} is missing from the scratch DEF")
            continue
        patched_header, patched_wiring = split_entry(entry_text(patched, patched_nets, name))
        source, source_nets = (branches, branch_nets) if name in extended and args.scratch_branches \
            else (scratch, scratch_nets)
        if name not in source_nets:
            faults.append(f"net {name} is missing from its scratch DEF")
            continue
        scratch_text, moves, snap_faults = snap(name, entry_text(source, source_nets, name), points, 30)
        moved.extend(moves)
        faults.extend(snap_faults)
        scratch_header, scratch_wiring = split_entry(scratch_text)
        if not scratch_wiring:
            faults.append(f"net {name} has no wiring in the scratch DEF")
        faults.extend(wiring_faults(name, scratch_wiring, vias))
        if name in extended:
            # An extended net keeps its base wiring whole and gains the branch that the scratch session routed from
            # one of its pins (the anchor) to its new pins; the scratch session held its other pins apart.
            if name not in trimmed and (name not in base_nets or not patched_wiring
                                        or patched_wiring != split_entry(entry_text(base, base_nets, name))[1]):
                faults.append(f"extended net {name} does not keep its base wiring in the patched DEF")
            patched_pins, patched_rest = connections(patched_header)
            base_pins, base_rest = connections(split_entry(entry_text(base, base_nets, name))[0]) \
                if name in base_nets else ([], "")
            scratch_pins, _ = connections(scratch_header)
            added = sorted(set(patched_pins) - set(base_pins))
            if (set(base_pins) - set(patched_pins) and name not in trimmed) or patched_rest != base_rest:
                faults.append(f"extended net {name} lost pins or changed attributes")
            if sorted(" ".join(pin.rsplit("/", 1)) for pin in extended[name]["new"]) != added:
                faults.append(f"extended net {name} gained other pins ({', '.join(added)}) than listed")
            anchors = len(extended[name]["anchor"]) or 1
            if not set(added) <= set(scratch_pins) or not set(scratch_pins) <= set(patched_pins) \
                    or len(set(scratch_pins) - set(added)) != anchors:
                faults.append(f"extended net {name}: the scratch DEF routes other pins than its new pins and "
                              f"{anchors} anchor{'s' if anchors > 1 else ''}")
            entry = entry_text(patched, patched_nets, name).rstrip()
            if not entry.endswith(";"):
                raise SpliceError(f"extended net {name}: unparsed end of its entry")
            branch = WIRING.sub("NEW", scratch_wiring.strip().rstrip(";").rstrip(), count=1)
            # A via that the branch lays where the kept wiring has the same one is left out: two equal cuts read as
            # a short.
            kept_vias = {" ".join(words) for words in statements(patched_wiring) if len(words) == 6}
            parts = [part.strip() for part in branch.split("NEW") if part.strip()]
            dropped = [part for part in parts if len(part.split()) == 6 and " ".join(part.split()) in kept_vias]
            if dropped:
                moved.extend(f"{name}: the branch's {' '.join(part.split())} is the kept wiring's and is left out"
                             for part in dropped)
                branch = "NEW " + "\n      NEW ".join(part for part in parts if part not in dropped)
            replaced[name] = [entry[:-1].rstrip() + "\n      " + branch + " ;\n"]
            continue
        if patched_wiring:
            faults.append(f"net {name} has wiring in the patched DEF")
        if normalized(patched_header) != normalized(scratch_header):
            faults.append(f"net {name} has other connections in the scratch DEF than in the patched DEF")

        # Wiring above met3 in the base would be lost with the old wires and change the upper masks.
        if name in base_nets:
            _, base_wiring = split_entry(entry_text(base, base_nets, name))
            faults.extend(f"base {fault}" for fault in wiring_faults(name, base_wiring, vias))
        replaced[name] = [scratch_text]

    # spliced DEF: the patched DEF with the changed nets' entries from the scratch DEF
    spliced = patched[:patched_start + 1]
    for name, (first, last) in patched_nets.items():
        spliced.extend(replaced.get(name, patched[first:last]))
    spliced.extend(patched[patched_end:])
    spliced_start, spliced_end, spliced_nets = nets_section(spliced, args.out)

    # Trimmed nets keep the patched DEF's entry, which must be the base's less the lost pins and their branches.
    layers = lef_layers(args.lef) if trimmed else {}
    units = def_units(base, args.base) if trimmed else 0
    trim_lines = []
    for name in trimmed:
        if name in listed and name not in extended:
            faults.append(f"net {name} is both listed and trimmed")
        elif name not in base_nets or name not in spliced_nets or name not in patched_nets:
            faults.append(f"trimmed net {name} is missing from the base or the patched DEF")
        else:
            # a net trimmed and extended: its kept wiring is the patched DEF's, the branch comes on top
            kept = entry_text(patched, patched_nets, name) if name in extended else entry_text(spliced, spliced_nets, name)
            new_pins = [" ".join(pin.rsplit("/", 1)) for pin in extended.get(name, {"new": []})["new"]]
            trim_faults, line = trimmed_faults(name, entry_text(base, base_nets, name), kept, layers, vias, units,
                                               new_pins)
            faults.extend(trim_faults)
            trim_lines.append(line)

    # every other net as in the base
    changed = []
    for name in sorted((base_nets.keys() | spliced_nets.keys()) - set(listed) - set(trimmed)):
        if name not in base_nets or name not in spliced_nets:
            changed.append(name)
        elif entry_text(base, base_nets, name) != entry_text(spliced, spliced_nets, name):
            changed.append(name)
    if changed:
        faults.append(f"{len(changed)} unlisted nets differ from the base: {' '.join(changed[:10])}")

    # everything outside NETS as in the base: cells, pins, special nets and fill
    outside = [(base[:base_start], spliced[:spliced_start]), (base[base_end:], spliced[spliced_end:])]
    for base_part, spliced_part in outside:
        if base_part != spliced_part:
            line = next((a for a, b in zip(base_part, spliced_part) if a != b), "(length)")
            faults.append(f"outside NETS the spliced DEF differs from the base, first at: {line.strip()[:120]}")

    if faults:
        for fault in faults:
            print(f"def_splice: FAIL, {fault}", file=sys.stderr)
        sys.exit(1)

    with open(args.out, "wb") as file:
        file.write("".join(spliced).encode("latin-1"))
    for line in moved:
        print(f"def_splice: {line}")
    for name in listed:
        wiring = split_entry(entry_text(spliced, spliced_nets, name))[1]
        print(f"def_splice: {name}: {len(list(statements(wiring)))} wiring statements spliced")
    for line in trim_lines:
        print(f"def_splice: {line}")
    print(f"def_splice: {len(listed)} nets spliced; {len(trimmed)} trimmed nets within their base wiring; "
          f"{len(spliced_nets) - len(listed) - len(trimmed)} other nets and everything outside NETS as in the base")


if __name__ == "__main__":
    try:
        main()
    except SpliceError as error:
        print(f"def_splice: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
