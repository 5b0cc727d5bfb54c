"""Spare cells told free or used by their connections, on a database or a netlist."""
import re
from collections import Counter
from dataclasses import dataclass, field

LIBRARY = "sky130_fd_sc_hd__"
KINDS = ("sdfxtp_1", "mux2_1", "a21oi_1", "buf_2", "inv_2", "inv_1", "nand2_1", "nor2_1")
TIE_KIND = "conb_1"
GROUP = re.compile(r"^(g\d+)_")
SCAN_PINS = ("SCD", "SCE")
NETLIST_CLOCK_PINS = ("CLK", "CLK_N", "clk0", "clk1")
POWER_PINS = ("VPWR", "VGND", "VPB", "VNB", "KAPWR", "LOWLVPWR", "VPWRIN")
# cells that the clock tree passes through, input to output
CLOCK_PASS = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf|clkdlyinv)\w*_\d+$")
CLOCK_GATE = re.compile(r"__(sdlclkp|dlclkp)_\d+$")


@dataclass
class Pin:
    owner: str
    pin: str
    drives: bool
    clock: bool = False
    port: bool = False

    def label(self):
        return f"port {self.owner}" if self.port else f"{self.owner}/{self.pin}"


@dataclass
class Cell:
    name: str
    master: str
    sequential: bool
    inputs: dict = field(default_factory=dict)
    outputs: dict = field(default_factory=dict)

    @property
    def kind(self):
        return self.master[len(LIBRARY):] if self.master.startswith(LIBRARY) else self.master


@dataclass
class Report:
    groups: int = 0
    ties: int = 0
    free: dict = field(default_factory=dict)
    used: dict = field(default_factory=dict)
    loads: dict = field(default_factory=dict)
    errors: list = field(default_factory=list)

    def lines(self):
        free = Counter(cell.kind for cell in self.free.values())
        used = Counter(cell.kind for cell in self.used.values())
        kinds = [kind for kind in KINDS if free[kind] or used[kind]]
        kinds += sorted((set(free) | set(used)) - set(kinds))
        text = [f"spare cells: {len(self.free) + len(self.used)} in {self.groups} groups, {self.ties} tie cells apart; "
                f"free {len(self.free)}, used {len(self.used)}",
                "spare cells by kind (free/used): " + (", ".join(f"{kind} {free[kind]}/{used[kind]}" for kind in kinds) or "none")]
        for name in sorted(self.used):
            cell = self.used[name]
            inputs = ", ".join(f"{pin} {net or 'open'}" for pin, net in sorted(cell.inputs.items()))
            outputs = ", ".join(f"{pin} {net or 'open'} to {', '.join(self.loads[name].get(pin, [])) or 'nothing'}"
                                for pin, net in sorted(cell.outputs.items()))
            text.append(f"used {name} ({cell.kind}): {inputs}; {outputs}")
        return text


def group_of(name, prefix):
    match = GROUP.match(name[len(prefix):])
    return match.group(1) if match else None


def classify(view, prefix):
    """Free: every input on its group's tie net and no load on the output. Used: combinational, inputs on driven
    nets and output on loads. Anything else connected to a spare cell is an error."""
    report = Report()
    cells = view.spares()
    ties = {}
    for cell in cells:
        if cell.kind == TIE_KIND:
            group = group_of(cell.name, prefix)
            if group is None or group in ties:
                report.errors.append(f"{cell.name}: tie cell without a group of its own")
                continue
            ties[group] = cell
    report.ties = len(ties)
    report.groups = len(ties)
    tie_nets = {net: group for group, cell in ties.items() for net in cell.outputs.values() if net}
    spare_names = {cell.name for cell in cells}
    clock_nets = view.clock_nets()

    # tie nets reach only inputs of their own group's spare cells
    for net, group in sorted(tie_nets.items()):
        for pin in sorted(view.members(net), key=Pin.label):
            if pin.owner == ties[group].name and not pin.port:
                continue
            if pin.port or pin.drives or pin.owner not in spare_names or group_of(pin.owner, prefix) != group:
                report.errors.append(f"tie net {net} of {group} reaches {pin.label()}")

    for cell in cells:
        if cell.kind == TIE_KIND:
            continue
        group = group_of(cell.name, prefix)
        if group not in ties:
            report.errors.append(f"{cell.name}: no tie cell for its group {group}")
            continue
        if cell.kind not in KINDS:
            report.errors.append(f"{cell.name}: {cell.master} is not a spare kind")
        open_inputs = [pin for pin, net in cell.inputs.items() if not net]
        logic = {pin: net for pin, net in cell.inputs.items() if net and tie_nets.get(net) != group}
        loads = {}
        drivers = {}
        for pin, net in cell.outputs.items():
            if not net:
                continue
            others = [member for member in view.members(net) if member.port or member.owner != cell.name]
            loads[pin] = [member for member in others if not member.drives]
            drivers[pin] = [member for member in others if member.drives]
        driving = any(loads.values()) or any(drivers.values())
        for pin in open_inputs:
            report.errors.append(f"{cell.name}/{pin} is unconnected")
        if not logic and not driving:
            report.free[cell.name] = cell
            continue

        # used: combinational logic between driven nets and loads
        report.used[cell.name] = cell
        report.loads[cell.name] = {pin: [member.label() for member in members] for pin, members in loads.items()}
        if cell.sequential:
            report.errors.append(f"{cell.name}: used spare flop ({', '.join(f'{pin} {net}' for pin, net in sorted(logic.items()))}); "
                                 "its clock and scan connection are not handled")
        if not logic:
            report.errors.append(f"{cell.name}: output drives {describe(loads, drivers)} while every input stays on "
                                 f"the tie of {group}")
        elif not any(loads.values()):
            report.errors.append(f"{cell.name}: half used, {', '.join(f'{pin} on {net}' for pin, net in logic.items())} "
                                 "with no load on its output")
        for pin, net in logic.items():
            if net in tie_nets:
                report.errors.append(f"{cell.name}/{pin} is on the tie net of {tie_nets[net]}")
            elif not any(member.drives for member in view.members(net)):
                report.errors.append(f"{cell.name}/{pin} is on {net}, which nothing drives")
            if net in clock_nets:
                report.errors.append(f"{cell.name}/{pin} is on the clock network ({net})")
        for pin, net in cell.outputs.items():
            if drivers.get(pin):
                report.errors.append(f"{cell.name}/{pin} shares {net} with {', '.join(m.label() for m in drivers[pin][:3])}")
            scan = [member for member in loads.get(pin, []) if member.pin in SCAN_PINS or member.clock]
            if scan:
                report.errors.append(f"{cell.name}/{pin} drives scan or clock pins ({', '.join(m.label() for m in scan[:3])})")
            if net in clock_nets:
                report.errors.append(f"{cell.name}/{pin} is on the clock network ({net})")
    return report


def describe(loads, drivers):
    members = [member for group in (loads, drivers) for pins in group.values() for member in pins]
    return ", ".join(member.label() for member in members[:3]) + (f" and {len(members) - 3} more" if len(members) > 3 else "")


def clock_network(seeds, driver_input):
    """Nets from the clock pins back through buffers, inverters and clock gates to their roots."""
    nets = set()
    pending = list(seeds)
    while pending:
        net = pending.pop()
        if not net or net in nets:
            continue
        nets.add(net)
        upstream = driver_input(net)
        if upstream:
            pending.append(upstream)
    return nets


class OdbView:
    """Connections of an OpenDB block."""

    def __init__(self, block, prefix):
        self.block = block
        self.prefix = prefix
        self.spare_insts = [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]

    def spares(self):
        cells = []
        for inst in self.spare_insts:
            cell = Cell(inst.getName(), inst.getMaster().getName(), bool(inst.getMaster().isSequential()))
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                side = cell.outputs if iterm.isOutputSignal() else cell.inputs
                side[iterm.getMTerm().getName()] = net.getName() if net else None
            cells.append(cell)
        return cells

    def members(self, name):
        net = self.block.findNet(name)
        pins = [Pin(iterm.getInst().getName(), iterm.getMTerm().getName(), bool(iterm.isOutputSignal()),
                    iterm.getSigType() == "CLOCK") for iterm in net.getITerms()]
        pins += [Pin(bterm.getName(), "", bterm.getIoType() == "INPUT", port=True) for bterm in net.getBTerms()]
        return pins

    def clock_nets(self):
        seeds = []
        for inst in self.block.getInsts():
            if inst.getName().startswith(self.prefix) or not inst.getMaster().isSequential():
                continue
            for iterm in inst.getITerms():
                if iterm.getSigType() == "CLOCK" and iterm.isInputSignal() and iterm.getNet() is not None:
                    seeds.append(iterm.getNet().getName())

        def driver_input(name):
            net = self.block.findNet(name)
            for iterm in net.getITerms():
                if not iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                pin = "CLK" if CLOCK_GATE.search(master) else "A" if CLOCK_PASS.search(master) else None
                upstream = inst.findITerm(pin) if pin else None
                if upstream is not None and upstream.getNet() is not None:
                    return upstream.getNet().getName()
            return None

        return clock_network(seeds, driver_input)


def read_models(paths):
    """Signal pin directions of each module in Verilog cell models, the definition with the fewest ports kept."""
    models = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            directions = {}
            for line in match.group(2).splitlines():
                declared = re.match(r"^\s*(input|output|inout)\s+(?:(?:logic|wire|reg|signed)\s+)*(?:\[[^\]]*\]\s*)?"
                                    r"([\w\s,]+?)\s*[;,]?\s*$", line)
                if declared:
                    for name in declared.group(2).split(","):
                        if name.strip() and name.strip() not in POWER_PINS:
                            directions[name.strip()] = declared.group(1)
            name = match.group(1)
            if directions and (name not in models or len(directions) < len(models[name])):
                models[name] = directions
    return models


class NetlistView:
    """Connections of a flat Verilog netlist: instances as (master, name, {pin: [nets]}), buses most significant bit first."""

    def __init__(self, instances, ports, models, prefix):
        self.models = models
        self.prefix = prefix
        self.cells = {}
        self.nets = {}
        self.missing = set()
        for master, name, pins in instances:
            self.cells[name] = (master, pins)
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    self.nets.setdefault(net, []).append((name, bit, pin))
        self.ports = {}
        for direction, name in ports:
            self.ports.setdefault(name, []).append(direction)

    def direction(self, master, pin):
        model = self.models.get(master)
        if model is None or pin not in model:
            self.missing.add(master if model is None else f"{master}/{pin}")
            return "input"
        return model[pin]

    def spares(self):
        cells = []
        for name, (master, pins) in self.cells.items():
            if not name.startswith(self.prefix):
                continue
            cell = Cell(name, master, bool(re.match(LIBRARY + r"(s?e?df|dl)", master)))
            model = self.models.get(master)
            if model is None:
                self.missing.add(master)
                model = {pin: "input" for pin in pins}
            for pin, direction in model.items():
                nets = pins.get(pin, [])
                (cell.outputs if direction == "output" else cell.inputs)[pin] = nets[0] if nets else None
            cells.append(cell)
        return cells

    def members(self, net):
        pins = []
        for name, bit, pin in self.nets.get(net, []):
            pins.append(Pin(name, bit, self.direction(self.cells[name][0], pin) == "output",
                            pin in NETLIST_CLOCK_PINS))
        pins += [Pin(net, "", direction == "input", port=True) for direction in self.ports.get(net, [])]
        return pins

    def clock_nets(self):
        seeds = [net for net, pins in self.nets.items()
                 for name, _, pin in pins if pin in NETLIST_CLOCK_PINS and not name.startswith(self.prefix)
                 and re.match(r"sky130_(sram|fd_sc_hd__(s?e?df|dl|sdlclkp))", self.cells[name][0])]

        def driver_input(net):
            for name, _, pin in self.nets.get(net, []):
                master, pins = self.cells[name]
                if self.direction(master, pin) != "output":
                    continue
                source = "CLK" if CLOCK_GATE.search(master) else "A" if CLOCK_PASS.search(master) else None
                if source and pins.get(source):
                    return pins[source][0]
            return None

        return clock_network(seeds, driver_input)
