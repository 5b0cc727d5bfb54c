#!/usr/bin/env python3
"""Splices the wiring of a metal-only change's nets, routed in a scratch session, into the patched DEF."""

import argparse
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF of the patched database, changed nets without wiring")
    parser.add_argument("--scratch", required=True, help="DEF of the scratch session with the changed nets routed")
    parser.add_argument("--base", required=True, help="DEF of the base that the change starts from")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--out", required=True, help="spliced DEF")
    args = parser.parse_args()

    with open(args.nets) as file:
        listed = [line.strip() for line in file if line.strip()]
    if not listed:
        raise SpliceError(f"no nets listed in {args.nets}")

    patched = read_lines(args.patched)
    scratch = read_lines(args.scratch)
    base = read_lines(args.base)
    patched_start, patched_end, patched_nets = nets_section(patched, args.patched)
    _, _, scratch_nets = nets_section(scratch, args.scratch)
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
        if name not in scratch_nets:
            faults.append(f"net {name} is missing from the scratch DEF")
            continue
        patched_header, patched_wiring = split_entry(entry_text(patched, patched_nets, name))
        scratch_header, scratch_wiring = split_entry(entry_text(scratch, scratch_nets, name))
        if patched_wiring:
            faults.append(f"net {name} has wiring in the patched DEF")
        if not scratch_wiring:
            faults.append(f"net {name} has no wiring in the scratch DEF")
        if normalized(patched_header) != normalized(scratch_header):
            faults.append(f"net {name} has other connections in the scratch DEF than in the patched DEF")
        faults.extend(wiring_faults(name, scratch_wiring, vias))

        # Wiring above met3 in the base would be lost with the old wires and change the upper masks.
        if name in base_nets:
            _, base_wiring = split_entry(entry_text(base, base_nets, name))
            faults.extend(f"base {fault}" for fault in wiring_faults(name, base_wiring, vias))
        replaced[name] = scratch[scratch_nets[name][0]:scratch_nets[name][1]]

    # spliced DEF: the patched DEF with the changed nets' entries from the scratch DEF
    spliced = patched[:patched_start + 1]
    for name, (first, last) in patched_nets.items():
        spliced.extend(replaced.get(name, patched[first:last]))
    spliced.extend(patched[patched_end:])
    spliced_start, spliced_end, spliced_nets = nets_section(spliced, args.out)

    # every unlisted net as in the base
    changed = []
    for name in sorted((base_nets.keys() | spliced_nets.keys()) - set(listed)):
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
    for name in listed:
        wiring = split_entry(entry_text(spliced, spliced_nets, name))[1]
        print(f"def_splice: {name}: {len(list(statements(wiring)))} wiring statements spliced")
    print(f"def_splice: {len(listed)} nets spliced; {len(spliced_nets) - len(listed)} unlisted nets and everything "
          f"outside NETS as in the base")


if __name__ == "__main__":
    try:
        main()
    except SpliceError as error:
        print(f"def_splice: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
