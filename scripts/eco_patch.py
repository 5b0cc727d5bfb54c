#!/usr/bin/env python3
"""Functional ECO patch: the logic of a resynthesized netlist that the routed database lacks, applied to the database.

Run with openroad -python. The new netlist comes flattened by Yosys as JSON (names joined with '/', as in the
database). Both netlists are simulated on the same random values of their cut points (input ports, register and
latch outputs, macro outputs), register by register name. An endpoint (register input, macro input, output port)
whose value differs, or that only the new netlist has, is changed. Its cone in the new netlist is copied back to the
first nets whose values equal, or are the complement of, a net of the database; those nets are the patch's inputs.
Registers that only the new netlist has are created as the scan twins of their cells. Cells of the database that the
changed endpoints leave without loads are removed. New cells start at the mean place of the pins they connect.

    openroad -python -no_splash -exit scripts/eco_patch.py --odb START.odb --json NEW.json --lib SLOW.lib \
        --prefix eco12_ --out-tcl PATCH.tcl --out-cells CELLS.txt --report PATCH.txt

The sign-off's equiv check proves the patched netlist equal to the new one; the simulation here only finds the
cut points, with 65,536 random patterns in blocks of different bias.

For a metal-only change, --metal-json writes the change instead of a patch: each changed endpoint either takes a
database net that already carries its new value, or keeps its present net behind one gate on a select net of the
database, found in the endpoint's fan-in (scripts/spare_map.py maps these gates onto spare cells). The database's free
spare flops (--spare-prefix) are left out of the register matching.
"""
import argparse
import fnmatch
import hashlib
import json
import re
import sys
from collections import defaultdict

import numpy as np
import odb

WORDS = 1024
SEED = "bde"
SCAN_TWINS = {"dfxtp": "sdfxtp", "dfrtp": "sdfrbp", "dfstp": "sdfstp", "edfxtp": "sedfxbp"}
SCAN_ONLY_PINS = {"SCD", "SCE"}
# pins whose nets span a unit or the die: they neither place a new cell nor take the nearest copy before it is placed
GLOBAL_PINS = {"CLK", "SCD", "SCE", "RESET_B", "SET_B"}


def fail(message):
    print(f"eco_patch: ERROR {message}")
    sys.exit(1)


# Liberty: each cell's pin directions, output functions and its flip-flop or latch group
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        depth, position = 1, match.end()
        body_start = position
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        cells[name] = parse_cell(text[body_start:position - 1])
    return cells


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "state": None}
    depth = 0
    position = 0
    group_re = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*"?([^;"]*)"?\s*;|\}')
    stack = []
    for match in group_re.finditer(body):
        if match.group(0) == "}":
            stack.pop()
            continue
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            continue
        key, value = match.group(3), match.group(4).strip()
        kinds = [kind for kind, _ in stack]
        if "test_cell" in kinds:
            continue
        if kinds == ["pin"]:
            pin = stack[-1][1]
            if key == "direction":
                if value == "input":
                    cell["inputs"].append(pin)
                elif value == "output":
                    cell["outputs"].setdefault(pin, None)
            elif key == "function":
                cell["outputs"][pin] = value
        elif kinds and kinds[-1] in ("ff", "latch") and len(kinds) == 1:
            state = cell["state"] or {"kind": kinds[-1], "names": stack[-1][1]}
            state[key] = value
            cell["state"] = state
    return cell


# a Liberty function as a Python expression over uint64 words
def compile_function(function, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!&|^*+']|[01]", function)
    out = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_(!01]", token)
        if previous is not None and operand_start and (re.match(r"[A-Za-z_\w)']", previous) or previous in "01"):
            out.append("&")
        if token in ("!",):
            out.append("~")
        elif token in ("&", "*"):
            out.append("&")
        elif token in ("|", "+"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "'":
            out[-1:] = [f"(~{out[-1]})"]
        elif token == "0":
            out.append("ZERO")
        elif token == "1":
            out.append("ONE")
        elif token in "()":
            out.append(token)
        else:
            out.append(f"v['{token}']")
        previous = token
    return compile(" ".join(out), function, "eval")


# Each block of words draws every value with a bias of its own, so that wide compares (an address equal to zero, say)
# come true often enough to tell their nets apart.
BIASES = np.array([0.5, 0.5, 0.1, 0.9, 0.03, 0.97, 0.25, 0.75])
BLOCK_WORDS = 4


def random_words(key):
    seed = int.from_bytes(hashlib.sha256((SEED + key).encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)
    bias = np.repeat(generator.choice(BIASES, WORDS // BLOCK_WORDS), BLOCK_WORDS * 64)
    bits = generator.random(WORDS * 64) < bias
    return np.packbits(bits.reshape(WORDS, 64), axis=1, bitorder="little").view(np.uint64).reshape(WORDS)


ZERO = np.zeros(WORDS, dtype=np.uint64)
ONE = ~ZERO


class Netlist:
    """Cells with pin-to-net maps, drivers of nets, and simulated values of every net."""

    def __init__(self, library):
        self.library = library
        self.cells = {}      # name -> (cell type, {pin: net})
        self.driver = {}     # net -> (cell, pin) or ("port", name)
        self.loads = defaultdict(list)
        self.value = {}
        self.inputs = {}     # port name -> net
        self.outputs = {}    # port name -> net

    def add_cell(self, name, cell_type, pins):
        self.cells[name] = (cell_type, pins)
        lib = self.library.get(cell_type)
        for pin, net in pins.items():
            if net is None:
                continue
            if lib is not None and pin in lib["outputs"]:
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def kind(self, name):
        cell_type = self.cells[name][0]
        lib = self.library.get(cell_type)
        if lib is None:
            return "macro"
        if lib["state"]:
            return "latch" if lib["state"]["kind"] == "latch" else "register"
        return "logic"

    def simulate(self, register_key):
        """Values of every net; register_key maps a register or latch name to the key of its random value."""
        compiled = {}
        for net, (cell, pin) in self.driver.items():
            if cell == "port":
                self.value[net] = random_words(f"port:{pin}")
        pending = []
        for name in self.cells:
            kind = self.kind(name)
            cell_type, pins = self.cells[name]
            if kind == "logic":
                pending.append(name)
                continue
            lib = self.library.get(cell_type)
            for pin, net in pins.items():
                if net is None or net not in self.driver or self.driver[net] != (name, pin):
                    continue
                if kind == "macro":
                    self.value[net] = random_words(f"macro:{name}/{pin}")
                else:
                    state = random_words(f"state:{register_key(name)}")
                    function = lib["outputs"][pin] or ""
                    self.value[net] = ~state if function.endswith("_N") or "!" in function else state
        # combinational cells in topological order
        waiting = {}
        queue = []
        for name in pending:
            cell_type, pins = self.cells[name]
            lib = self.library[cell_type]
            inputs = [pins.get(pin) for pin in lib["inputs"]]
            unknown = {net for net in inputs if net is not None and net not in self.value and net in self.driver}
            waiting[name] = len(unknown)
            if not unknown:
                queue.append(name)
        users = defaultdict(list)
        for name in pending:
            cell_type, pins = self.cells[name]
            nets = {pins.get(pin) for pin in self.library[cell_type]["inputs"]}
            for net in nets:
                if net is not None and net not in self.value and net in self.driver:
                    users[net].append(name)
        done = 0
        while queue:
            name = queue.pop()
            done += 1
            cell_type, pins = self.cells[name]
            lib = self.library[cell_type]
            v = {"ZERO": ZERO, "ONE": ONE}
            for pin in lib["inputs"]:
                net = pins.get(pin)
                v[pin] = self.value.get(net, ZERO) if net is not None else ZERO
            for pin, function in lib["outputs"].items():
                net = pins.get(pin)
                if net is None:
                    continue
                if function is None:
                    self.value[net] = random_words(f"free:{name}/{pin}")
                    for user in users.get(net, []):
                        waiting[user] -= 1
                        if waiting[user] == 0:
                            queue.append(user)
                    continue
                key = (cell_type, pin)
                if key not in compiled:
                    compiled[key] = compile_function(function, lib["inputs"])
                result = eval(compiled[key], {"v": v, "ZERO": ZERO, "ONE": ONE})
                if not isinstance(result, np.ndarray):
                    result = ONE if result else ZERO
                self.value[net] = result
                for user in users.get(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        queue.append(user)
        if done != len(pending):
            stuck = [name for name in pending if waiting[name] > 0][:5]
            print("eco_patch: stuck cells", [(name, self.cells[name]) for name in stuck])
            fail(f"{len(pending) - done} combinational cells are on a loop or undriven")


def signature(words):
    return words.tobytes()


# the new netlist from Yosys JSON, flattened
def read_new(path, library):
    design = json.load(open(path))
    modules = design["modules"]
    top = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    module = modules[top[0] if top else "bde"]
    names = {}
    for name, info in module["netnames"].items():
        for index, bit in enumerate(info["bits"]):
            if isinstance(bit, int):
                label = name if len(info["bits"]) == 1 else f"{name}[{index + info.get('offset', 0)}]"
                if bit not in names or (name.startswith("$") is False and names[bit].startswith("$")):
                    names[bit] = label
    netlist = Netlist(library)
    netlist.names = names

    def net_of(bit):
        if bit in ("0", "x", "z"):
            return "const0"
        if bit == "1":
            return "const1"
        return bit

    for port, info in module["ports"].items():
        for index, bit in enumerate(info["bits"]):
            label = port if len(info["bits"]) == 1 else f"{port}[{index}]"
            if info["direction"] == "input":
                netlist.inputs[label] = net_of(bit)
                netlist.driver[net_of(bit)] = ("port", label)
            else:
                netlist.outputs[label] = net_of(bit)
    for name, cell in module["cells"].items():
        pins = {}
        for pin, bits in cell["connections"].items():
            if len(bits) == 1:
                pins[pin] = net_of(bits[0])
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{index}]"] = net_of(bit)
        netlist.add_cell(name.lstrip("\\"), cell["type"].lstrip("\\"), pins)
    netlist.driver["const0"] = ("const", "0")
    netlist.driver["const1"] = ("const", "1")
    netlist.value["const0"] = ZERO
    netlist.value["const1"] = ONE
    return netlist


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\.", ".").replace("\\$", "$")


# the database as a netlist, nets by name without the database's escapes
def read_database(block, library):
    netlist = Netlist(library)
    netlist.inst_of = {}
    netlist.net_of = {}
    for net in block.getNets():
        netlist.net_of[plain(net.getName())] = net
    for inst in block.getInsts():
        netlist.inst_of[plain(inst.getName())] = inst
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().endswith(("tapvpwrvgnd_1", "decap_3")):
            continue
        pins = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pins[iterm.getMTerm().getName()] = plain(net.getName()) if net is not None else None
        if not master.isBlock() and master.getName() not in library:
            if any(net is not None for net in pins.values()):
                fail(f"{inst.getName()} ({master.getName()}) has no Liberty cell")
            continue
        netlist.add_cell(plain(inst.getName()), master.getName(), pins)
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if bterm.getIoType() == "INPUT":
            netlist.inputs[plain(bterm.getName())] = plain(net.getName())
            netlist.driver[plain(net.getName())] = ("port", plain(bterm.getName()))
        else:
            netlist.outputs[plain(bterm.getName())] = plain(net.getName())
    return netlist


def changed_endpoints(old, new, match, new_state, inserted):
    """Register and macro inputs and output ports whose values differ, or that only the new netlist has."""
    def data_pins(netlist, name):
        cell_type, pins = netlist.cells[name]
        lib = netlist.library.get(cell_type)
        names = lib["inputs"] if lib else [pin for pin in pins if pins[pin] not in netlist.driver
                                                  or netlist.driver[pins[pin]] != (name, pin)]
        return [pin for pin in names if pin not in SCAN_ONLY_PINS and pin != "CLK" and pin != "GATE_N"]

    changed = []
    for name in sorted(new_state) + sorted(n for n in new.cells if new.kind(n) == "macro"):
        old_name = match.get(name, name if new.kind(name) == "macro" else None)
        for pin in data_pins(new, name):
            net = new.cells[name][1].get(pin)
            if net is None:
                continue
            words = new.value.get(net, ZERO)
            if old_name is None:
                changed.append((name, pin, None))
                continue
            old_net = old.cells[old_name][1].get(pin)
            old_words = old.value.get(old_net, ZERO) if old_net else ZERO
            if signature(words) != signature(old_words):
                changed.append((name, pin, old_name))
    for port, net in new.outputs.items():
        old_net = old.outputs.get(port)
        if old_net is None or any(fnmatch.fnmatchcase(port, pattern) for pattern in inserted):
            continue
        if signature(new.value.get(net, ZERO)) != signature(old.value.get(old_net, ZERO)):
            changed.append(("port", port, "port"))
    return changed


def match_registers(old, new, spare_prefix):
    """Registers by name; a register that Yosys named by number matches by the name of its output net. The database's
    free spare flops have no counterpart."""
    old_state = {name for name in old.cells if old.kind(name) in ("register", "latch")}
    new_state = {name for name in new.cells if new.kind(name) in ("register", "latch")}
    match = {name: name for name in new_state if name in old_state}
    old_by_output = {}
    for name in old_state - set(match.values()):
        for pin, net in old.cells[name][1].items():
            if net is not None and old.driver.get(net) == (name, pin):
                old_by_output[net] = name
    for name in new_state - set(match):
        for pin, net in new.cells[name][1].items():
            label = new.names.get(net) if isinstance(net, int) else None
            if label and new.driver.get(net) == (name, pin) and label in old_by_output:
                match[name] = old_by_output[label]
    added = sorted(new_state - set(match))
    removed = sorted(name for name in old_state - set(match.values()) if not name.startswith(spare_prefix))
    return match, added, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--prefix", default="eco12_")
    parser.add_argument("--out-tcl", help="the patch as Tcl commands")
    parser.add_argument("--out-cells", help="names of the cells that the patch adds")
    parser.add_argument("--report", required=True)
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"], help="output ports that scan drives")
    parser.add_argument("--analyse-only", action="store_true")
    parser.add_argument("--metal-json", help="write the change as reconnections and select gates for the spare-cell "
                        "mapping (scripts/spare_map.py) instead of a patch")
    parser.add_argument("--spare-prefix", default="spare_", help="spare cells of the database, left out of the matching")
    parser.add_argument("--select-anywhere", action="store_true",
                        help="with --metal-json, search every database net for a select where the endpoint's fan-in "
                        "holds none")
    parser.add_argument("--replace-gates", action="store_true",
                        help="where a changed endpoint's net comes from a two-input gate and its new value is an AND of "
                        "one of the gate's inputs with the other inverted, replace the gate by an and2b_1 on those nets")
    parser.add_argument("--prefer-nets", action="store_true",
                        help="a changed endpoint whose new value a database net carries takes the nearest such net")
    parser.add_argument("--local-sweep", action="store_true",
                        help="remove only cells that the reconnected endpoints leave without loads, starting from their "
                        "former drivers, and never a cell of --spare-prefix")
    parser.add_argument("--leave-out", nargs="*", default=[],
                        help="changed endpoints (CELL/PIN) to leave unpatched, to see the final check fail")
    args = parser.parse_args()
    if not (args.analyse_only or args.metal_json) and not (args.out_tcl and args.out_cells):
        parser.error("--out-tcl and --out-cells are needed unless --analyse-only or --metal-json is given")

    library = read_liberty(args.lib)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    old = read_database(block, library)
    new = read_new(args.json, library)
    report = open(args.report, "w")

    def say(line):
        print(f"eco_patch: {line}")
        report.write(line + "\n")

    match, added, removed = match_registers(old, new, args.spare_prefix)
    new_state = {name for name in new.cells if new.kind(name) in ("register", "latch")}
    say(f"registers: {len(match)} matched, {len(added)} only in the new netlist, {len(removed)} only in the database")
    if removed:
        fail(f"registers the new netlist lacks: {removed[:5]}")

    old.simulate(lambda name: name)
    new.simulate(lambda name: match.get(name, "new:" + name))

    # database nets by value, for the cut points
    by_value = defaultdict(list)
    for net, words in old.value.items():
        if net in old.driver and old.driver[net][0] != "port" or net in old.inputs.values():
            by_value[signature(words)].append(net)

    changed = changed_endpoints(old, new, match, new_state, args.inserted)
    say(f"changed endpoints: {len(changed)}")
    for name, pin, old_name in changed:
        say(f"  {name}/{pin}" + ("" if old_name else " (new register)"))
    if args.analyse_only:
        return
    if args.metal_json:
        metal_patch(args, old, new, added, changed, by_value, say)
        return

    tcl, cells = apply_patch(args, block, old, new, match, added, changed, by_value, say)

    # The patched database against the new netlist on other random values: no endpoint may differ.
    global SEED
    SEED = "bde-check"
    patched = read_database(block, library)
    new.value = {"const0": ZERO, "const1": ONE}
    patched.simulate(lambda name: name)
    new.simulate(lambda name: match.get(name, name))
    match.update({name: name for name in added})
    left = changed_endpoints(patched, new, match, new_state, args.inserted)
    say(f"check: {len(left)} endpoints of the patched database differ from the new netlist on other random values")
    for name, pin, old_name in left[:20]:
        say(f"  {name}/{pin}")
    report.close()
    if left:
        fail("the patch does not match the new netlist")
    with open(args.out_tcl, "w") as script:
        script.write("# Generated by scripts/eco_patch.py: the functional patch, on the open block\n")
        script.write("set db [ord::get_db]\nset block [ord::get_db_block]\n")
        script.write("\n".join(tcl) + "\n")
    with open(args.out_cells, "w") as listing:
        listing.write("\n".join(cells) + "\n")


def location(inst):
    x, y = inst.getLocation()
    master = inst.getMaster()
    return (x + master.getWidth() // 2, y + master.getHeight() // 2)


def clock_root(netlist, net):
    """The port or clock gate at the root of a clock net, through buffers and inverters."""
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name in ("port", "const"):
            return pin
        cell_type, pins = netlist.cells[name]
        lib = netlist.library.get(cell_type)
        if lib is None or len(lib["inputs"]) != 1 or lib["state"]:
            return name
        net = pins[lib["inputs"][0]]
    return None


def cone(new, bit, depth):
    """Nets of the new netlist within depth cells ahead of bit."""
    nets = []
    frontier = [bit]
    seen = {bit}
    for _ in range(depth):
        following = []
        for net in frontier:
            driver = new.driver.get(net)
            if driver is None or driver[0] in ("port", "const") or new.kind(driver[0]) != "logic":
                continue
            cell_type, pins = new.cells[driver[0]]
            for input_pin in new.library[cell_type]["inputs"]:
                other = pins[input_pin]
                if other not in seen:
                    seen.add(other)
                    nets.append(other)
                    following.append(other)
        frontier = following
    return nets


def rectify(old, new, by_value, added, bit, old_net_name):
    """A select net of the new netlist under which the new value is a constant and outside which it is the old one."""
    new_words = new.value.get(bit, ZERO)
    old_words = old.value.get(old_net_name, ZERO)
    difference = new_words ^ old_words

    def judge(select):
        if (difference & ~select).any():
            return None
        if not (new_words & select).any():
            return 0
        if not (~new_words & select).any():
            return 1
        return None

    # Candidates cost nothing where the database has the net or a new register drives it, one inverter where the
    # database has its complement, and a copied cone otherwise.
    def cost(candidate, polarity):
        words = new.value.get(candidate, ZERO)
        driver = new.driver.get(candidate)
        if signature(words) in by_value or driver and driver[0] in added:
            return 0 if polarity else 1
        if signature(~words) in by_value:
            return 1 if polarity else 0
        return 10

    singles = []
    terms = []
    for candidate in cone(new, bit, 8):
        words = new.value.get(candidate, ZERO)
        for polarity in (True, False):
            select = words if polarity else ~words
            value = judge(select)
            if value is not None:
                singles.append((cost(candidate, polarity), ((candidate, polarity),), value))
            if not (difference & ~select).any():
                terms.append((cost(candidate, polarity), (candidate, polarity), select))
    if singles and min(singles)[0] == 0:
        return min(singles, key=lambda item: item[0])[1:]
    # the select as the AND of two nets, each of which covers every changed value
    pairs = list(singles)
    terms.sort(key=lambda item: item[0])
    for first in range(len(terms)):
        for second in range(first + 1, len(terms)):
            total = 1 + terms[first][0] + terms[second][0]
            if pairs and total >= min(item[0] for item in pairs):
                continue
            value = judge(terms[first][2] & terms[second][2])
            if value is not None:
                pairs.append((total, (terms[first][1], terms[second][1]), value))
    if pairs:
        return min(pairs, key=lambda item: item[0])[1:]
    return None


def database_select(old, new_words, data, depth=4):
    """A net of the database, in the fan-in of the endpoint's present net, under which the new value is a constant
    and outside which it is the present one: (net, constant) or None."""
    old_words = old.value.get(data, ZERO)
    difference = new_words ^ old_words
    frontier, seen = [data], {data}
    for _ in range(depth):
        following = []
        for net in frontier:
            driver = old.driver.get(net)
            if driver is None or driver[0] in ("port", "const") or old.kind(driver[0]) != "logic":
                continue
            cell_type, pins = old.cells[driver[0]]
            for input_pin in old.library[cell_type]["inputs"]:
                other = pins[input_pin]
                if other is not None and other not in seen:
                    seen.add(other)
                    following.append(other)
        for net in sorted(following):
            select = old.value.get(net, ZERO)
            if (difference & ~select).any() or not difference.any():
                continue
            if not (new_words & select).any():
                return net, 0
            if not (~new_words & select).any():
                return net, 1
        frontier = following
    return None


def replacement(old, new_words, net):
    """(gate, select, data) where the net's driver is a two-input gate whose inputs give the new value as data AND NOT
    select, else None."""
    driver = old.driver.get(net)
    if driver is None or driver[0] in ("port", "const") or old.kind(driver[0]) != "logic":
        return None
    cell_type, pins = old.cells[driver[0]]
    inputs = [pins.get(pin) for pin in old.library[cell_type]["inputs"]]
    if len(inputs) != 2 or None in inputs:
        return None
    for select, data in (inputs, inputs[::-1]):
        if signature(old.value.get(data, ZERO) & ~old.value.get(select, ZERO)) == signature(new_words):
            return driver[0], select, data
    return None


def anywhere_select(old, new_words, data, near):
    """A database net anywhere under which the new value is a constant and outside which it is the present one, for
    an endpoint whose fan-in holds none: (net, constant) or None. A net that is exactly the difference comes first,
    then the nearest driver."""
    difference = new_words ^ old.value.get(data, ZERO)
    if not difference.any():
        return None
    exact = signature(difference)
    found = []
    for net, select in old.value.items():
        driver = old.driver.get(net)
        if driver is None or driver[0] in ("port", "const") or old.kind(driver[0]) != "logic":
            continue
        if (difference & ~select).any():
            continue
        if not (new_words & select).any():
            found.append((signature(select) != exact, near(net), net, 0))
        elif not (~new_words & select).any():
            found.append((signature(select) != exact, near(net), net, 1))
    if not found:
        return None
    return min(found)[2:]


def gate_sources(old, new_words, data, select, value):
    """Nets that give the new value behind the gate on the select: the inputs of the present net's two-input driver
    that do (so the driver can be left without loads), then the present net itself."""
    def gives(net):
        words = old.value.get(net, ZERO)
        words = words | old.value[select] if value else words & ~old.value[select]
        return signature(words) == signature(new_words)
    sources = []
    driver = old.driver.get(data)
    if driver is not None and driver[0] not in ("port", "const") and old.kind(driver[0]) == "logic":
        cell_type, pins = old.cells[driver[0]]
        inputs = [pins.get(pin) for pin in old.library[cell_type]["inputs"]]
        if len(inputs) == 2 and None not in inputs:
            sources.extend(net for net in inputs if net != select and gives(net))
    if gives(data):
        sources.append(data)
    return sources


def metal_patch(args, old, new, added, changed, by_value, say):
    """The change as existing nets only: an endpoint either takes a database net that already carries its new value,
    or keeps its net behind one gate on an existing select net, to be built from spare cells. The select is searched
    in the endpoint's fan-in first and, with --select-anywhere, among every net of the database."""
    if added:
        fail(f"new registers need base layers: {added[:5]}")

    def distance_from(inst):
        here = location(inst)

        def distance(name):
            driver = old.driver.get(name)
            if driver and driver[0] in old.inst_of:
                there = location(old.inst_of[driver[0]])
                return abs(there[0] - here[0]) + abs(there[1] - here[1])
            return 0
        return distance

    def copies(net):
        """The net and every other database net of the same value (buffered copies), the net first."""
        same = by_value.get(signature(old.value.get(net, ZERO)), [])
        return [net] + sorted(other for other in same if other != net)

    entries = []
    for name, pin, old_name in changed:
        if old_name in (None, "port"):
            fail(f"{name}/{pin} is no register input of the database")
        inst = old.inst_of[old_name]
        data = plain(inst.findITerm(pin).getNet().getName())
        bit = new.cells[name][1][pin]
        key = signature(new.value.get(bit, ZERO))
        if key in by_value:
            net = min(sorted(by_value[key]), key=distance_from(inst))
            entries.append({"endpoint": f"{old_name}/{pin}", "form": "net", "net": net, "before": data})
            say(f"  {old_name}/{pin}: {data} -> {net} (an existing net)")
            continue
        found = database_select(old, new.value.get(bit, ZERO), data)
        where = "fan-in"
        if found is None and args.select_anywhere:
            found = anywhere_select(old, new.value.get(bit, ZERO), data, distance_from(inst))
            where = "database"
        if found is None:
            fail(f"{old_name}/{pin} needs more than one gate on one existing select net")
        select, value = found
        sources = gate_sources(old, new.value.get(bit, ZERO), data, select, value)
        if not sources:
            fail(f"{old_name}/{pin}: no net gives the new value behind the gate on {select}")
        entry = {"endpoint": f"{old_name}/{pin}", "form": "gate", "data": data, "select": select, "value": value,
                 "found": where, "sources": sources, "select_copies": copies(select)}
        driver = old.driver.get(select)
        if driver is not None and driver[0] in old.cells and re.search(r"__and2_\d+$", old.cells[driver[0]][0]):
            entry["select_inputs"] = [copies(old.cells[driver[0]][1][input_pin]) for input_pin in ("A", "B")]
        entries.append(entry)
        say(f"  {old_name}/{pin}: {'OR' if value else 'AND NOT'} {select} (from the {where}) behind {data}; "
            f"data from {', '.join(sources)}")
    with open(args.metal_json, "w") as output:
        json.dump(entries, output, indent=1)
        output.write("\n")


def apply_patch(args, block, old, new, match, added, changed, by_value, say):
    """Applies the patch to the database in memory and returns it as Tcl commands on an open block."""
    db = block.getDataBase()
    tcl = []

    def connect(iterm, net):
        iterm.connect(net)
        tcl.append(f"[[$block findInst {{{iterm.getInst().getName()}}}] findITerm {iterm.getMTerm().getName()}] connect "
                   f"[$block findNet {{{net.getName()}}}]")

    def disconnect(iterm):
        iterm.disconnect()
        tcl.append(f"[[$block findInst {{{iterm.getInst().getName()}}}] findITerm {iterm.getMTerm().getName()}] disconnect")

    masters = {}
    for library in db.getLibs():
        for master in library.getMasters():
            masters[master.getName()] = master
    prefix = args.prefix
    created_cells = []
    created_nets = []
    realized = {}
    inverters = {}
    new_registers = {}
    wanted = {}

    def driver_place(name):
        driver = old.driver.get(name)
        if driver and driver[0] not in ("port", "const") and driver[0] in old.inst_of:
            return location(old.inst_of[driver[0]])
        return None

    def nearest(candidates, near):
        best, best_distance = None, None
        for name in candidates:
            place = driver_place(name) or near
            distance = abs(place[0] - near[0]) + abs(place[1] - near[1])
            if best is None or distance < best_distance:
                best, best_distance = name, distance
        return old.net_of[best]

    def new_net():
        name = f"{prefix}net{len(created_nets)}"
        net = odb.dbNet_create(block, name)
        tcl.append(f"odb::dbNet_create $block {{{name}}}")
        created_nets.append(net)
        return net

    # New gates take the prefix and a number inside the unit of the endpoint they serve; registers keep their names.
    def create(cell_type, name, unit=""):
        master = masters.get(cell_type)
        if master is None:
            fail(f"no master {cell_type}")
        if unit is not None:
            name = f"{unit.rsplit('/', 1)[0] + '/' if '/' in unit else ''}{prefix}{len(created_cells)}"
        inst = odb.dbInst_create(block, master, escaped(name))
        tcl.append(f"odb::dbInst_create $block [$db findMaster {cell_type}] {{{escaped(name)}}}")
        if inst is None:
            fail(f"cannot create {name}")
        created_cells.append(inst)
        return inst

    def realize(bit, near, unit=""):
        """A database net that carries the new netlist's net bit."""
        if bit in realized:
            return realized[bit]
        words = new.value.get(bit, ZERO)
        key = signature(words)
        if not words.any() or not (~words).any():
            inst = create("sky130_fd_sc_hd__conb_1", None, unit)
            realized[bit] = new_net()
            connect(inst.findITerm("HI" if words.any() else "LO"), realized[bit])
            wanted[inst.getName()] = near
            return realized[bit]
        if key in by_value:
            realized[bit] = nearest(by_value[key], near)
            return realized[bit]
        complement = signature(~words)
        if complement in by_value:
            source = nearest(by_value[complement], near)
            if source.getName() not in inverters:
                inst = create("sky130_fd_sc_hd__inv_1", None, unit)
                output = new_net()
                connect(inst.findITerm("A"), source)
                connect(inst.findITerm("Y"), output)
                inverters[source.getName()] = output
            realized[bit] = inverters[source.getName()]
            return realized[bit]
        driver = new.driver.get(bit)
        if driver is None or driver[0] in ("port", "const"):
            fail(f"new net {new.names.get(bit, bit)} has no counterpart and no cell to copy")
        name, pin = driver
        kind = new.kind(name)
        if kind == "register":
            return make_register(name, near)[1]
        if kind != "logic":
            fail(f"new net {new.names.get(bit, bit)} comes from {name} ({kind})")
        cell_type, pins = new.cells[name]
        inst = create(cell_type, None, name)
        output = new_net()
        connect(inst.findITerm(pin), output)
        realized[bit] = output
        for input_pin in new.library[cell_type]["inputs"]:
            connect(inst.findITerm(input_pin), realize(pins[input_pin], near, name))
        return output

    def make_register(name, near):
        if name in new_registers:
            return new_registers[name]
        cell_type, pins = new.cells[name]
        base = re.match(r"sky130_fd_sc_hd__(\w+?)_(\d+)$", cell_type)
        if not base or base.group(1) not in SCAN_TWINS:
            fail(f"{name} ({cell_type}) has no scan twin")
        twin = f"sky130_fd_sc_hd__{SCAN_TWINS[base.group(1)]}_{base.group(2)}"
        inst = create(twin, name, None)
        output = None
        for pin, bit in pins.items():
            if new.driver.get(bit) == (name, pin):
                net = new_net()
                connect(inst.findITerm(pin), net)
                realized[bit] = net
                if pin == "Q":
                    output = net
        if output is None:
            output = new_net()
            connect(inst.findITerm("Q"), output)
        new_registers[name] = (inst, output)
        for pin in new.library[cell_type]["inputs"]:
            if pin != "CLK":
                connect(inst.findITerm(pin), realize(pins[pin], near, name))
        return new_registers[name]

    selects = {}

    def select_net(terms, near, unit):
        """The select as one net, or as the AND of two: and2, and2b or nor2 by the terms' polarities."""
        key = tuple(sorted(terms, key=str))
        if key in selects:
            return selects[key]
        if len(terms) == 1:
            (candidate, polarity), = terms
            net = realize(candidate, near, unit)
            if not polarity:
                inst = create("sky130_fd_sc_hd__inv_1", None, unit)
                output = new_net()
                connect(inst.findITerm("A"), net)
                connect(inst.findITerm("Y"), output)
                net = output
        else:
            terms = sorted(terms, key=lambda term: not term[1])
            (first, first_polarity), (second, second_polarity) = terms
            cell, pins = {(True, True): ("and2_1", ("A", "B", "X")), (True, False): ("and2b_1", ("B", "A_N", "X")),
                          (False, False): ("nor2_1", ("A", "B", "Y"))}[(first_polarity, second_polarity)]
            inst = create(f"sky130_fd_sc_hd__{cell}", None, unit)
            net = new_net()
            connect(inst.findITerm(pins[0]), realize(first, near, unit))
            connect(inst.findITerm(pins[1]), realize(second, near, unit))
            connect(inst.findITerm(pins[2]), net)
        selects[key] = net
        return net

    # reconnect the changed endpoints of the database: behind an OR or an AND with an inverted input where the change
    # is a constant under one select net, else to a copy of the new cone
    reconnected = []
    rectified = 0
    replaced = []
    for name, pin, old_name in changed:
        if old_name is None or f"{name}/{pin}" in args.leave_out:
            continue
        if old_name == "port":
            fail(f"output port {pin} changed; ports are not patched")
        inst = old.inst_of[old_name]
        iterm = inst.findITerm(pin)
        bit = new.cells[name][1][pin]
        swap = replacement(old, new.value.get(bit, ZERO), plain(iterm.getNet().getName())) if args.replace_gates else None
        existing = args.prefer_nets and signature(new.value.get(bit, ZERO)) in by_value
        found = None if swap or existing else rectify(old, new, by_value, added, bit, plain(iterm.getNet().getName()))
        if swap:
            former, select, data = swap
            gate = create("sky130_fd_sc_hd__and2b_1", None, old_name)
            net = new_net()
            connect(gate.findITerm("X"), net)
            connect(gate.findITerm("A_N"), old.net_of[select])
            connect(gate.findITerm("B"), old.net_of[data])
            wanted[gate.getName()] = location(old.inst_of[former])
            replaced.append((gate.getName(), former))
        elif found:
            terms, value = found
            select = select_net(terms, location(inst), old_name)
            gate = create("sky130_fd_sc_hd__or2_1" if value else "sky130_fd_sc_hd__and2b_1", None, old_name)
            net = new_net()
            connect(gate.findITerm("X"), net)
            connect(gate.findITerm("A" if value else "B"), iterm.getNet())
            connect(gate.findITerm("B" if value else "A_N"), select)
            rectified += 1
        else:
            net = realize(bit, location(inst), old_name)
        before = iterm.getNet()
        disconnect(iterm)
        connect(iterm, net)
        reconnected.append((old_name, pin, plain(before.getName()) if before else None, net.getName()))
    for name in added:
        make_register(name, (0, 0))

    # cells of the database that nothing reads any more: all of them, or with --local-sweep only those behind the
    # reconnected endpoints
    removed = []
    suspects = None
    if args.local_sweep:
        suspects = set()
        for _, _, before, _ in reconnected:
            driver = old.driver.get(before)
            if driver and driver[0] in old.inst_of:
                suspects.add(old.inst_of[driver[0]].getName())
    while True:
        dead = []
        looked_at = block.getInsts() if suspects is None else [block.findInst(name) for name in sorted(suspects)]
        for inst in [inst for inst in looked_at if inst is not None]:
            if suspects is not None and inst.getName().startswith(args.spare_prefix):
                continue
            master = inst.getMaster()
            lib = old.library.get(master.getName())
            if master.isBlock() or lib is None or lib["state"] or not lib["outputs"] or inst in created_cells:
                continue
            used = False
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if iterm.getMTerm().getName() in lib["outputs"] and net is not None:
                    if len(net.getITerms()) > 1 or len(net.getBTerms()):
                        used = True
            if not used:
                dead.append(inst)
        if not dead:
            break
        if suspects is not None:
            gone = {inst.getName() for inst in dead}
            suspects = set()
            for inst in dead:
                for iterm in inst.getITerms():
                    net = iterm.getNet()
                    if iterm.isInputSignal() and net is not None:
                        suspects.update(other.getInst().getName() for other in net.getITerms()
                                        if other.isOutputSignal() and other.getInst().getName() not in gone)
        for inst in dead:
            nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None]
            removed.append((plain(inst.getName()), inst.getMaster().getName()))
            tcl.append(f"odb::dbInst_destroy [$block findInst {{{inst.getName()}}}]")
            odb.dbInst_destroy(inst)
            for net in nets:
                if not net.isSpecial() and len(net.getITerms()) == 0 and len(net.getBTerms()) == 0:
                    tcl.append(f"odb::dbNet_destroy [$block findNet {{{net.getName()}}}]")
                    odb.dbNet_destroy(net)

    # Places: a new cell with database cells on its nets (of up to 40 pins) goes to their median place, so that a
    # crossing's far end does not pull it along; a cell among new cells only goes to the mean of its new neighbours.
    created = set(inst.getName() for inst in created_cells)
    place = {}
    for inst in created_cells:
        xs, ys = [], []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial() or len(net.getITerms()) > 40 or iterm.getMTerm().getName() in GLOBAL_PINS:
                continue
            for other in net.getITerms():
                if other.getInst().getName() not in created:
                    x, y = location(other.getInst())
                    xs.append(x)
                    ys.append(y)
        if any(inst.getName() == name for name, _ in replaced):
            place[inst.getName()] = wanted[inst.getName()]
        elif xs:
            place[inst.getName()] = (sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2])
        elif inst.getName() in wanted:
            place[inst.getName()] = wanted[inst.getName()]
    anchored = set(place)
    register_names = {inst.getName() for inst, _ in new_registers.values()}
    for _ in range(20):
        for inst in created_cells:
            if inst.getName() in anchored:
                continue
            points = []
            # a new register sits beside the new gate that drives its data input
            if inst.getName() in register_names:
                pins = [inst.findITerm("D")] if inst.findITerm("D") is not None else []
            else:
                pins = inst.getITerms()
            for iterm in pins:
                net = iterm.getNet()
                if net is None or net.isSpecial():
                    continue
                for other in net.getITerms():
                    neighbour = other.getInst().getName()
                    if neighbour != inst.getName() and neighbour in place:
                        points.append(place[neighbour])
            if points:
                place[inst.getName()] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    for inst in created_cells:
        if inst.getName() not in place:
            fail(f"no place for {inst.getName()}")
        x, y = place[inst.getName()]
        x, y = int(x - inst.getMaster().getWidth() // 2), int(y - inst.getMaster().getHeight() // 2)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        tcl.append(f"[$block findInst {{{inst.getName()}}}] setLocation {x} {y}")
        tcl.append(f"[$block findInst {{{inst.getName()}}}] setPlacementStatus PLACED")

    # The set and reset nets of new registers: the copy nearest to the register's place.
    for name, (inst, output) in new_registers.items():
        for pin in ("RESET_B", "SET_B"):
            iterm = inst.findITerm(pin)
            bit = new.cells[name][1].get(pin)
            if iterm is None or bit is None:
                continue
            key = signature(new.value.get(bit, ZERO))
            if key in by_value:
                nearest_net = nearest(by_value[key], place[inst.getName()])
                if nearest_net.getName() != iterm.getNet().getName():
                    disconnect(iterm)
                    connect(iterm, nearest_net)

    # New registers: clock and scan from the nearest scan flop on the same clock root, one of the same unit where one
    # lies within 150 um; the new flop goes into the chain just ahead of it.
    scan_flops = []
    for name in old.cells:
        inst = old.inst_of.get(name)
        if inst is not None and inst.findITerm("SCD") is not None and inst.findITerm("SCD").getNet() is not None:
            scan_flops.append((name, clock_root(old, old.cells[name][1].get("CLK"))))
    stitched = []
    for name, (inst, output) in new_registers.items():
        root = clock_root(new, new.cells[name][1]["CLK"])
        here = place[inst.getName()]
        unit = name.rsplit("/", 1)[0] if "/" in name else ""
        candidates = [(abs(location(old.inst_of[other])[0] - here[0]) + abs(location(old.inst_of[other])[1] - here[1])
                       + (0 if other.startswith(unit + "/") else 150000), other)
                      for other, other_root in scan_flops if other_root == root and other not in new_registers]
        if not candidates:
            fail(f"no scan flop of the database on the clock root {root} of {name}")
        distance, neighbour = min(candidates)
        neighbour_inst = old.inst_of[neighbour]
        connect(inst.findITerm("CLK"), neighbour_inst.findITerm("CLK").getNet())
        connect(inst.findITerm("SCE"), neighbour_inst.findITerm("SCE").getNet())
        scan_in = neighbour_inst.findITerm("SCD").getNet()
        disconnect(neighbour_inst.findITerm("SCD"))
        connect(inst.findITerm("SCD"), scan_in)
        connect(neighbour_inst.findITerm("SCD"), output)
        distance = abs(location(neighbour_inst)[0] - here[0]) + abs(location(neighbour_inst)[1] - here[1])
        stitched.append((name, root, neighbour, plain(neighbour_inst.findITerm("CLK").getNet().getName()), distance / 1000))

    say(f"cells added: {len(created_cells)} ({len(new_registers)} registers), cells removed: {len(removed)}, "
        f"endpoints reconnected: {len(reconnected)}, {rectified} of them behind one gate on a select net")
    for name, root, neighbour, clock, distance in stitched:
        say(f"  register {name}: clock {clock} (root {root}), scan in ahead of {neighbour} ({distance:.1f} um away)")
    for old_name, pin, before, after in reconnected:
        say(f"  reconnected {old_name}/{pin}: {before} -> {after}")
    for name, former in replaced:
        say(f"  replaced {former} by {plain(name)}")
    for inst in created_cells:
        x, y = place[inst.getName()]
        say(f"  added {plain(inst.getName())} {inst.getMaster().getName()} near ({x / 1000:.1f}, {y / 1000:.1f}) um")
    for name, master in removed:
        say(f"  removed {name} {master}")
    return tcl, [inst.getName() for inst in created_cells]


if __name__ == "__main__":
    main()
