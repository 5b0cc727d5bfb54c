#!/usr/bin/env python3
"""Run-time copies of the SRAM views and the KLayout technology that the flow reads (written under build/, never committed)."""

import argparse
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
ANTENNA_GATE_AREA = "0.06"
FILL_LAYERS = (36, 41, 34, 51, 59)


def write_if_changed(path, text):
    # An unchanged view keeps its time, so the flow's stages that read it are not run again.
    if os.path.isfile(path) and open(path).read() == text:
        return
    open(path, "w").write(text)


def kit_folder():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(root, "sky130A", "libs.ref", "sky130_sram_macros")


def liberty_copy(source, target, suffix):
    text = open(source).read()

    # The 0.04 ns limit on addr and wmask stops repair_design at the slow
    # corner, so the copy drops it and the SDC sets a reachable one.
    text, dropped = re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", text)
    if dropped != 3:
        sys.exit(f"kit_views: expected 3 pin limits of 0.04 ns in {source}, found {dropped}")

    # Each corner reads its own copy, so the library names must differ.
    text, renamed = re.subn(r"^library\s*\(\s*(\w+)\s*\)", rf"library (\1_{suffix})", text, count=1, flags=re.M)
    if renamed != 1:
        sys.exit(f"kit_views: no library statement in {source}")
    write_if_changed(target, text)


def lef_copy(source, target):
    lines = open(source).read().split("\n")
    output = []
    inputs = 0
    for line in lines:
        output.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = line[: len(line) - len(line.lstrip())]
            output.append(f"{indent}ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;")
            inputs += 1
    if inputs == 0:
        sys.exit(f"kit_views: no input pin in {source}")
    write_if_changed(target, "\n".join(output))
    return inputs


def technology_copy(source, target):
    text = open(source).read()

    # The stock map has no fill layers, so the metal fill would stream to layers of KLayout's own numbering.
    # The kit draws metal fill at datatype 28 of each metal's mask layer.
    fills = ";".join(f"'met{index}.FILL : {layer}/28'" for index, layer in enumerate(FILL_LAYERS, start=1))
    text, mapped = re.subn(r"(<lefdef>.*?<layer-map>layer_map\()", rf"\g<1>{fills};", text, count=1, flags=re.S)
    if mapped != 1 or text.count("met1.FILL :") != 1:
        sys.exit(f"kit_views: no LEF/DEF layer map without fill layers in {source}")
    write_if_changed(target, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="output folder, under build/")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)

    kit = kit_folder()
    liberty = os.path.join(kit, "lib", f"{MACRO}_TT_1p8V_25C.lib")
    lef = os.path.join(kit, "lef", f"{MACRO}.lef")
    for path in (liberty, lef):
        if not os.path.isfile(path):
            sys.exit(f"kit_views: missing {path}")

    for suffix in ("slow", "typical", "fast"):
        liberty_copy(liberty, os.path.join(arguments.folder, f"{MACRO}_{suffix}.lib"), suffix)
    inputs = lef_copy(lef, os.path.join(arguments.folder, f"{MACRO}.lef"))
    print(f"kit_views: {MACRO} Liberty without the 0.04 ns pin limit, LEF with antenna area on {inputs} inputs")

    technology = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd", "sky130hd.lyt")
    if not os.path.isfile(technology):
        sys.exit(f"kit_views: missing {technology}")
    technology_copy(technology, os.path.join(arguments.folder, "sky130hd.lyt"))
    print("kit_views: KLayout technology with met1.FILL to met5.FILL on datatype 28")


if __name__ == "__main__":
    main()
