"""Outline, macro places and pin places of bde from the synthesized database (run as openroad -python)."""

import argparse
import io
import math
import os
import sys
import tomllib

import odb

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
TAP_DISTANCE = 14.0
TAP_MASTER = "sky130_fd_sc_hd__tapvpwrvgnd_1"
MET2_PITCH, MET2_OFFSET = 0.46, 0.23
MET3_PITCH, MET3_OFFSET = 0.68, 0.34
SIDE_PIN_OFFSET = 0.19


def snap(value, step, offset=0.0):
    return round((value - offset) / step) * step + offset


def floor_to(value, step, offset=0.0):
    return math.floor((value - offset) / step + 1e-9) * step + offset


def ceil_to(value, step, offset=0.0):
    return math.ceil((value - offset) / step - 1e-9) * step + offset


def side_pin_grid(target, low, high):
    """The macro origin nearest target in [low, high] that puts the side pins (0.19 um off the 0.68 um grid) on met3 tracks."""
    origin = MET3_OFFSET - SIDE_PIN_OFFSET
    best = None
    value = ceil_to(low, MET3_PITCH, origin)
    while value <= high + 1e-9:
        if best is None or abs(value - target) < abs(best - target):
            best = value
        value += MET3_PITCH
    if best is None:
        sys.exit(f"floorplan: no met3-aligned macro origin in [{low:.3f}, {high:.3f}]")
    return best


def scan_twin(name):
    prefix = "sky130_fd_sc_hd__"
    if not name.startswith(prefix):
        return None
    cell = name[len(prefix):]
    if cell.startswith("df"):
        return prefix + "s" + cell
    if cell.startswith("edf"):
        return prefix + "s" + cell
    return None


def design_areas(block, db, macro_name):
    """Standard-cell area with scan flops in place of plain ones, macro area, and counts."""
    dbu = block.getDbUnitsPerMicron()
    cells = 0.0
    scan_extra = 0.0
    macros = 0.0
    counts = {"cells": 0, "flops": 0, "macros": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            if master.getName() != macro_name:
                sys.exit(f"floorplan: unexpected macro {master.getName()}")
            macros += area
            counts["macros"] += 1
            continue
        cells += area
        counts["cells"] += 1
        twin = scan_twin(master.getName())
        if twin:
            twin_master = db.findMaster(twin)
            if twin_master is None:
                sys.exit(f"floorplan: no scan twin {twin} for {master.getName()}")
            scan_extra += (twin_master.getWidth() * twin_master.getHeight() / dbu / dbu) - area
            counts["flops"] += 1
    return cells, scan_extra, macros, counts


def write_if_changed(path, text):
    # An unchanged file keeps its time, so make does not redo the floorplan.
    if os.path.isfile(path) and open(path).read() == text:
        return
    open(path, "w").write(text)


def read_order(path):
    names = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            names.append(line)
    return names


def tap_area(core_width, core_height, blocked):
    """Taps of a checkerboard at TAP_DISTANCE over the free rows, with one at each end of every row segment."""
    rows = int(core_height / ROW_HEIGHT)
    tap_master_area = SITE_WIDTH * ROW_HEIGHT
    taps = 0
    for row in range(rows):
        y = row * ROW_HEIGHT
        segments = [(0.0, core_width)]
        for (x0, y0, x1, y1) in blocked:
            if y + ROW_HEIGHT <= y0 or y >= y1:
                continue
            cut = []
            for (a, b) in segments:
                if b <= x0 or a >= x1:
                    cut.append((a, b))
                    continue
                if a < x0:
                    cut.append((a, x0))
                if b > x1:
                    cut.append((x1, b))
            segments = cut
        for (a, b) in segments:
            taps += int((b - a) / (2 * TAP_DISTANCE)) + 2
    return taps * tap_master_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="synthesized database")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True, help="run folder for floorplan.mk and floorplan.tcl")
    parser.add_argument("--cell-area", type=float, help="standard-cell area in um2, for a scratch netlist only")
    arguments = parser.parse_args()

    plan = tomllib.load(open(arguments.plan, "rb"))
    outline = plan["outline"]
    macro_plan = plan["macros"]
    pin_plan = plan["pins"]

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    macro_master = db.findMaster(macro_plan["master"])
    dbu = block.getDbUnitsPerMicron()
    macro_width = macro_master.getWidth() / dbu
    macro_height = macro_master.getHeight() / dbu

    cells, scan_extra, macros, counts = design_areas(block, db, macro_plan["master"])
    if arguments.cell_area is not None:
        cells, scan_extra = arguments.cell_area, 0.0
    if counts["macros"] != 8:
        sys.exit(f"floorplan: expected 8 macros, found {counts['macros']}")

    # outline frozen at RTL freeze; taps counted over the rows that the macros leave
    core_width = outline["core_width_um"]
    core_height = outline["core_height_um"]
    if abs(snap(core_width, SITE_WIDTH) - core_width) > 1e-6 or abs(snap(core_height, ROW_HEIGHT) - core_height) > 1e-6:
        sys.exit(f"floorplan: core {core_width} x {core_height} um is off the site and row grid")
    halo = macro_plan["halo_um"]
    spine = snap(macro_plan["spine_um"], SITE_WIDTH)
    gap = snap(macro_plan["pair_gap_um"], SITE_WIDTH)
    field_width = 4 * macro_width + 2 * spine + gap
    field_left = floor_to((core_width - field_width) / 2, SITE_WIDTH)
    strip = macro_plan["tie_rows"] * ROW_HEIGHT
    blocked = [
        (field_left - halo, strip - halo, field_left + field_width + halo, strip + macro_height + halo),
        (field_left - halo, core_height - strip - macro_height - halo, field_left + field_width + halo, core_height - strip + halo),
    ]
    taps = tap_area(core_width, core_height, blocked)

    margin = snap(outline["core_margin_um"], SITE_WIDTH)
    margin_y = snap(outline["core_margin_um"], ROW_HEIGHT)
    die_width = core_width + 2 * margin
    die_height = core_height + 2 * margin_y
    if abs(die_width - outline["die_width_um"]) > 1e-6 or abs(die_height - outline["die_height_um"]) > 1e-6:
        sys.exit(f"floorplan: core and margins give a die of {die_width:.2f} x {die_height:.2f} um, not the plan's")
    core_x0, core_y0 = margin, margin_y
    core_x1, core_y1 = margin + core_width, margin_y + core_height

    # macro rows: the pin edge of each row sits just inside a global routing cell, on the met3 grid of the side pins
    gcell = macro_plan["gcell_um"]
    inset = macro_plan["pin_edge_inset_um"]
    south_edge = ceil_to(core_y0 + strip + macro_height, gcell, inset)
    south_bottom = side_pin_grid(south_edge - macro_height, south_edge - macro_height - 0.2, south_edge - macro_height + 0.48)
    south_top = south_bottom + macro_height
    north_edge = floor_to(core_y1 - strip - macro_height, gcell, gcell - inset)
    north_bottom = side_pin_grid(north_edge, north_edge - 0.48, north_edge + 0.2)
    north_top = north_bottom + macro_height
    channel = north_bottom - south_top
    if channel < 0.5 * core_height - macro_height:
        sys.exit(f"floorplan: channel of {channel:.1f} um is too low")

    columns = []
    x = core_x0 + field_left
    for column in range(4):
        columns.append(x)
        x += macro_width + (gap if column == 1 else spine)
    west_spine = (columns[0] + macro_width, columns[1])
    east_spine = (columns[2] + macro_width, columns[3])
    pair_gap = (columns[1] + macro_width, columns[2])

    utilization = (cells + scan_extra + taps + macros) / (core_width * core_height)
    aspect = core_width / core_height
    print(f"floorplan: {counts['cells']} cells ({counts['flops']} flops), cell area {cells:.0f} um2, scan {scan_extra:.0f} um2, "
          f"taps {taps:.0f} um2, macros {macros:.0f} um2")
    print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um, die {die_width:.2f} x {die_height:.2f} um")
    print(f"floorplan: utilization {100 * utilization:.1f}% (cells, scan, taps and macros over the core), aspect {aspect:.3f}")
    print(f"floorplan: macro field {field_width:.2f} um from x {columns[0]:.2f}, channel {channel:.2f} um, "
          f"strips {south_bottom - core_y0:.2f} / {core_y1 - north_top:.2f} um")

    # pins on the south edge, across the width of each spine
    def spine_pins(names, span):
        count = len(names)
        pitch = floor_to((span[1] - span[0] - 4.0) / count, MET2_PITCH)
        if pitch < 2 * MET2_PITCH:
            sys.exit(f"floorplan: {count} pins do not fit a spine of {span[1] - span[0]:.1f} um")
        start = snap((span[0] + span[1]) / 2 - pitch * (count - 1) / 2, MET2_PITCH, MET2_OFFSET)
        return [(name, start + index * pitch) for index, name in enumerate(names)]

    vin = spine_pins(read_order(pin_plan["vin_order"]), west_spine)
    vout = spine_pins(read_order(pin_plan["vout_order"]), east_spine)

    # pins on the west edge, centred on the channel mouth
    west_names = read_order(pin_plan["west_order"])
    pitch = pin_plan["side_pitch_um"]
    if pitch * len(west_names) > channel:
        sys.exit("floorplan: west pins do not fit the channel mouth")
    top = snap((south_top + north_bottom) / 2 + pitch * (len(west_names) - 1) / 2, MET3_PITCH, MET3_OFFSET)
    west = [(name, top - index * pitch) for index, name in enumerate(west_names)]

    os.makedirs(arguments.out, exist_ok=True)
    settings = ["# generated by scripts/floorplan.py",
                f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}",
                f"export CORE_AREA = {core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}", ""]
    write_if_changed(os.path.join(arguments.out, "floorplan.mk"), "\n".join(settings))

    with io.StringIO() as fragment:
        fragment.write("# generated by scripts/floorplan.py\n")
        fragment.write(f"set ::floorplan(macro_master) {macro_plan['master']}\n")
        fragment.write(f"set ::floorplan(halo) {halo}\n")
        fragment.write(f"set ::floorplan(gcell) {gcell}\n")
        fragment.write(f"set ::floorplan(columns) {{{' '.join(f'{x:.3f}' for x in columns)}}}\n")
        fragment.write(f"set ::floorplan(north_y) {north_bottom:.3f}\n")
        fragment.write(f"set ::floorplan(south_y) {south_bottom:.3f}\n")
        fragment.write(f"set ::floorplan(north_orient) {{{' '.join(macro_plan['north'])}}}\n")
        fragment.write(f"set ::floorplan(south_orient) {{{' '.join(macro_plan['south'])}}}\n")
        fragment.write(f"set ::floorplan(channel) {{{south_top:.3f} {north_bottom:.3f}}}\n")
        fragment.write(f"set ::floorplan(west_spine) {{{west_spine[0]:.3f} {west_spine[1]:.3f}}}\n")
        fragment.write(f"set ::floorplan(east_spine) {{{east_spine[0]:.3f} {east_spine[1]:.3f}}}\n")
        fragment.write(f"set ::floorplan(pair_gap) {{{pair_gap[0]:.3f} {pair_gap[1]:.3f}}}\n")
        fragment.write(f"set ::floorplan(video_layer) {pin_plan['video_layer']}\n")
        fragment.write(f"set ::floorplan(side_layer) {pin_plan['side_layer']}\n")
        for key, pins in (("vin", vin), ("vout", vout), ("west", west)):
            fragment.write(f"set ::floorplan({key}_pins) {{\n")
            for name, position in pins:
                fragment.write(f"  {{{name}}} {position:.3f}\n")
            fragment.write("}\n")
        write_if_changed(os.path.join(arguments.out, "floorplan.tcl"), fragment.getvalue())
    print(f"floorplan: wrote {arguments.out}/floorplan.mk and floorplan.tcl")


if __name__ == "__main__":
    main()
