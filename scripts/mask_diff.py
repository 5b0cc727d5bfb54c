# Layer-by-layer mask comparison of two GDS files, for metal-only changes
# (klayout -b -r scripts/mask_diff.py -rd a=A.gds -rd b=B.gds [-rd report=FILE] [-rd allow=LAYERS] [-rd threads=N],
# or python3 scripts/mask_diff.py A.gds B.gds [--report FILE] [--allow LAYERS] [--threads N])

import argparse
import collections
import os
import pickle
import sys
import time
import traceback

try:
    import pya
except ImportError:
    import klayout.db as pya

# sky130 GDS layers
LAYER_NAMES = {
    (64, 20): "nwell",
    (64, 16): "nwell.pin",
    (64, 5): "nwell.label",
    (64, 18): "dnwell",
    (64, 44): "pwell",
    (64, 59): "pwell.label",
    (122, 16): "pwell.pin",
    (65, 20): "diff",
    (65, 16): "diff.pin",
    (65, 6): "diff.label",
    (65, 44): "tap",
    (65, 48): "tap.pin",
    (65, 5): "tap.label",
    (93, 44): "nsdm",
    (94, 20): "psdm",
    (78, 44): "hvtp",
    (18, 20): "hvtr",
    (125, 44): "lvtn",
    (75, 20): "hvi",
    (95, 20): "npc",
    (66, 20): "poly",
    (66, 16): "poly.pin",
    (66, 5): "poly.label",
    (66, 15): "poly.short",
    (66, 83): "poly.model",
    (66, 44): "licon1",
    (66, 58): "licon1.pin",
    (67, 20): "li1",
    (67, 16): "li1.pin",
    (67, 5): "li1.label",
    (67, 44): "mcon",
    (67, 48): "mcon.pin",
    (68, 20): "met1",
    (68, 16): "met1.pin",
    (68, 5): "met1.label",
    (68, 44): "via",
    (68, 58): "via.pin",
    (69, 20): "met2",
    (69, 16): "met2.pin",
    (69, 5): "met2.label",
    (69, 44): "via2",
    (69, 58): "via2.pin",
    (70, 20): "met3",
    (70, 16): "met3.pin",
    (70, 5): "met3.label",
    (70, 44): "via3",
    (70, 48): "via3.pin",
    (71, 20): "met4",
    (71, 16): "met4.pin",
    (71, 5): "met4.label",
    (71, 44): "via4",
    (71, 48): "via4.pin",
    (72, 20): "met5",
    (72, 16): "met5.pin",
    (72, 5): "met5.label",
    (36, 28): "met1.fill",
    (41, 28): "met2.fill",
    (34, 28): "met3.fill",
    (51, 28): "met4.fill",
    (59, 28): "met5.fill",
    (28, 28): "poly.fill",
    (23, 28): "diff.fill",
    (56, 28): "li1.fill",
    (22, 21): "cfom.maskAdd",
    (22, 22): "cfom.maskDrop",
    (33, 42): "cp1m.maskDrop",
    (33, 43): "cp1m.maskAdd",
    (76, 20): "pad",
    (89, 44): "capm",
    (81, 2): "areaid.core",
    (81, 4): "areaid.standardc",
    (81, 23): "areaid.diode",
    (83, 44): "text",
    (235, 4): "prBoundary",
    (235, 0): "boundary",
    (236, 0): "boundary",
}

# Routing masks from mcon to met3 and their density fill. The fill shares the mask of its metal and is cut back
# around every new wire, so a reroute on a metal also changes that metal's fill.
DEFAULT_ALLOWED = "67/44,68/20,68/44,69/20,69/44,70/20,36/28,41/28,34/28"

# Wires, vias and fill from li1 up. A cell drawn only on these (a via or the fill cell) is routing, so a change of
# its instances is judged by the layer comparison alone.
WIRING_LAYERS = {
    (67, 20), (67, 44), (68, 20), (68, 44), (69, 20), (69, 44), (70, 20), (70, 44), (71, 20), (71, 44), (72, 20),
    (56, 28), (36, 28), (41, 28), (34, 28), (51, 28), (59, 28),
}

LISTED_CHANGES = 20


class MaskError(Exception):
    pass


def layer_label(key):
    return f"{LAYER_NAMES.get(key, 'unknown')} {key[0]}/{key[1]}"


def parse_layers(text):
    by_name = {name: key for key, name in LAYER_NAMES.items()}
    layers = set()
    for item in text.replace(" ", ",").split(","):
        if not item:
            continue
        if item in by_name:
            layers.add(by_name[item])
            continue
        parts = item.split("/")
        if len(parts) != 2 or not all(part.isdigit() for part in parts):
            raise MaskError(f"cannot read layer '{item}' in --allow")
        layers.add((int(parts[0]), int(parts[1])))
    if not layers:
        raise MaskError("--allow names no layer")
    return layers


def instance_key(names, instance):
    array = ()
    if instance.is_regular_array():
        array = (instance.na, instance.nb, str(instance.a), str(instance.b))
    return (names[instance.cell_index], str(instance.cplx_trans), array)


def text_key(text):
    return (text.string, text.x, text.y)


class Side:
    def __init__(self, path, top_name):
        self.layout = pya.Layout()
        try:
            self.layout.read(path)
        except Exception as error:
            raise MaskError(f"cannot read {path}: {error}")
        if top_name:
            self.top = self.layout.cell(top_name)
            if self.top is None:
                raise MaskError(f"{path} has no cell {top_name}")
        else:
            tops = self.layout.top_cells()
            if len(tops) != 1:
                raise MaskError(f"{path} has {len(tops)} top cells, name one with --top")
            self.top = tops[0]
        if self.top.is_empty():
            raise MaskError(f"top cell {self.top.name} of {path} is empty")

        self.indexes = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            key = (info.layer, info.datatype)
            if key in self.indexes:
                raise MaskError(f"{path} has layer {key[0]}/{key[1]} twice in its layer table")
            self.indexes[key] = index
        if not self.indexes:
            raise MaskError(f"{path} has no layers")

        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.used = {self.names[index]: index for index in self.top.called_cells()}
        self.cells = [self.top.cell_index()] + list(self.used.values())

        # flat occurrences of each cell, arrays included
        self.weights = collections.Counter({self.top.cell_index(): 1})
        for cell_index in self.layout.each_cell_top_down():
            weight = self.weights[cell_index]
            if weight:
                for instance in self.layout.cell(cell_index).each_inst():
                    self.weights[instance.cell_index] += weight * instance.cell_inst.size()

        # own shape and text counts, and the layers drawn in each subtree
        self.own_shapes = {}
        self.own_text_counts = {}
        for cell_index in self.cells:
            cell = self.layout.cell(cell_index)
            shapes = {}
            texts = {}
            for key, index in self.indexes.items():
                own = cell.shapes(index)
                if not own.is_empty():
                    shapes[key] = own.size()
                    texts[key] = sum(1 for _ in own.each(pya.Shapes.STexts))
            self.own_shapes[cell_index] = shapes
            self.own_text_counts[cell_index] = texts
        self.layers = {}
        self.text_layers = {}
        for cell_index in self.layout.each_cell_bottom_up():
            if cell_index not in self.own_shapes:
                continue
            layers = set(self.own_shapes[cell_index])
            text_layers = {key for key, count in self.own_text_counts[cell_index].items() if count}
            for child in self.layout.cell(cell_index).each_child_cell():
                layers |= self.layers[child]
                text_layers |= self.text_layers[child]
            self.layers[cell_index] = layers
            self.text_layers[cell_index] = text_layers

        self.instances, self.instance_names = self.instance_list(self.top.cell_index())

    def instance_list(self, cell_index):
        keys = collections.Counter()
        labels = {}
        for instance in self.layout.cell(cell_index).each_inst():
            key = instance_key(self.names, instance)
            keys[key] += 1
            if instance.has_prop_id():
                labels[key] = " ".join(str(value) for value in instance.properties().values())
        return keys, labels

    def flat_count(self, key, texts=False):
        if key not in self.indexes:
            return 0
        counts = self.own_text_counts if texts else self.own_shapes
        return sum(counts[cell_index].get(key, 0) * self.weights[cell_index] for cell_index in self.cells)

    def region(self, key, store):
        if key not in self.indexes:
            return pya.Region()
        return pya.Region(self.top.begin_shapes_rec(self.indexes[key]), store)

    def own_texts(self, cell_index, key):
        if key not in self.indexes:
            return collections.Counter()
        shapes = self.layout.cell(cell_index).shapes(self.indexes[key])
        return collections.Counter(text_key(shape.text) for shape in shapes.each(pya.Shapes.STexts))

    def subtree_texts(self, cell_index, key, transform, texts):
        iterator = self.layout.cell(cell_index).begin_shapes_rec(self.indexes[key])
        iterator.shape_flags = pya.Shapes.STexts
        while not iterator.at_end():
            texts[text_key(iterator.shape().text.transformed(transform * iterator.trans()))] += 1
            iterator.next()

    def flat_texts(self, key):
        texts = collections.Counter()
        if key in self.indexes:
            self.subtree_texts(self.top.cell_index(), key, pya.ICplxTrans(), texts)
        return texts

    # Top instances of the given keys, found in one pass
    def locate(self, wanted):
        self.located = collections.defaultdict(list)
        if not wanted:
            return
        for instance in self.top.each_inst():
            instance_id = instance_key(self.names, instance)
            if instance_id in wanted:
                self.located[instance_id].append(instance)

    # Flat texts of the given top instances, each key taken as often as it is counted
    def instance_texts(self, wanted, key):
        texts = collections.Counter()
        if key not in self.indexes:
            return texts
        for instance_id, count in wanted.items():
            for instance in self.located[instance_id][:count]:
                for member in instance.cell_inst.each_cplx_trans():
                    self.subtree_texts(instance.cell_index, key, member, texts)
        return texts

    def is_wiring(self, name):
        return self.layers[self.used[name]] <= WIRING_LAYERS


# Own shapes, texts and child instances of one cell in both files
def cell_changes(side_a, index_a, side_b, index_b):
    cell_a = side_a.layout.cell(index_a)
    cell_b = side_b.layout.cell(index_b)
    layers = set()
    for key in set(side_a.own_shapes[index_a]) | set(side_b.own_shapes[index_b]):
        region_a = pya.Region(cell_a.shapes(side_a.indexes[key])) if key in side_a.own_shapes[index_a] else pya.Region()
        region_b = pya.Region(cell_b.shapes(side_b.indexes[key])) if key in side_b.own_shapes[index_b] else pya.Region()
        if not (region_a ^ region_b).is_empty() or side_a.own_texts(index_a, key) != side_b.own_texts(index_b, key):
            layers.add(key)
    instances_changed = side_a.instance_list(index_a)[0] != side_b.instance_list(index_b)[0]
    return layers, instances_changed


def placement(trans, dbu):
    parts = trans.split()
    if len(parts) != 3 or parts[1] != "*1":
        return trans + " (database units)"
    x, y = parts[2].split(",")
    return f"{parts[0]} ({int(x) * dbu:.3f}, {int(y) * dbu:.3f})"


def describe(key, names, dbu):
    cell, trans, array = key
    text = f"{cell} {names[key]}" if key in names else cell
    text += f" at {placement(trans, dbu)}"
    if array:
        text += f" (array {array[0]}x{array[1]})"
    return text


def compare_cells(side_a, side_b, lines, failures):
    if side_a.top.name != side_b.top.name:
        lines.append(f"top cell: {side_a.top.name} in A, {side_b.top.name} in B")
        failures.append("top cell renamed")

    # definitions of the cells below the top
    changed = set()
    for name in sorted(set(side_a.used) | set(side_b.used)):
        if name not in side_b.used or name not in side_a.used:
            side = side_a if name in side_a.used else side_b
            changed.add(name)
            lines.append(f"cell {name}: only in {'A' if side is side_a else 'B'}")
            if not side.is_wiring(name):
                failures.append(f"cell {name} {'removed' if side is side_a else 'added'}")
            continue
        layers, instances_changed = cell_changes(side_a, side_a.used[name], side_b, side_b.used[name])
        if not layers and not instances_changed:
            continue
        changed.add(name)
        what = [layer_label(key) for key in sorted(layers)] + (["child instances"] if instances_changed else [])
        lines.append(f"cell {name}: changed on {', '.join(what)}")
        if not (side_a.is_wiring(name) and side_b.is_wiring(name)):
            failures.append(f"cell {name} changed")

    # top instances, with moves and swaps paired up
    removed = side_a.instances - side_b.instances
    added = side_b.instances - side_a.instances
    side_a.locate(removed)
    side_b.locate(added)
    lines.append(f"top instances: {sum(side_a.instances.values())} in A, {sum(side_b.instances.values())} in B, "
                 f"{sum(removed.values())} only in A, {sum(added.values())} only in B")
    wiring = sum(count for key, count in removed.items() if side_a.is_wiring(key[0]))
    wiring += sum(count for key, count in added.items() if side_b.is_wiring(key[0]))
    if wiring:
        lines.append(f"  {wiring} of them are vias or fill, judged by the layer table")
    dbu = side_a.layout.dbu
    gone = [key for key in removed.elements() if not side_a.is_wiring(key[0])]
    new = [key for key in added.elements() if not side_b.is_wiring(key[0])]
    new_by_cell = collections.defaultdict(list)
    new_by_place = collections.defaultdict(list)
    for number, key in enumerate(new):
        new_by_cell[key[0]].append(number)
        new_by_place[key[1]].append(number)
    gone_per_cell = collections.Counter(key[0] for key in gone)
    taken = set()
    events = []
    for key in gone:
        same_cell = []
        if gone_per_cell[key[0]] == 1:
            same_cell = [number for number in new_by_cell[key[0]] if number not in taken]
        same_place = [number for number in new_by_place[key[1]] if number not in taken]
        if len(same_cell) == 1 and gone_per_cell[key[0]] == 1:
            taken.add(same_cell[0])
            target = placement(new[same_cell[0]][1], dbu)
            events.append(f"moved: {describe(key, side_a.instance_names, dbu)} to {target}")
        elif same_place:
            taken.add(same_place[0])
            events.append(f"swapped: {describe(key, side_a.instance_names, dbu)} for {new[same_place[0]][0]}")
        else:
            events.append(f"removed: {describe(key, side_a.instance_names, dbu)}")
    for number, key in enumerate(new):
        if number not in taken:
            events.append(f"added: {describe(key, side_b.instance_names, dbu)}")
    lines.extend("  " + event for event in events[:LISTED_CHANGES])
    if len(events) > LISTED_CHANGES:
        lines.append(f"  ... and {len(events) - LISTED_CHANGES} more")
    if events:
        failures.append(f"cell instances changed: {len(events)}, {events[0]}{', ...' if len(events) > 1 else ''}")
    return changed, removed, added


# Labels compared as flat multisets of (string, x, y). When every cell that carries labels on the layer is unchanged,
# the common instances cancel, so only the top's own labels and the differing instances are flattened.
def text_changes(side_a, side_b, key, changed, removed, added):
    carriers = set()
    for side in (side_a, side_b):
        carriers |= {name for name, index in side.used.items() if key in side.text_layers[index]}
    if carriers & changed:
        texts_a = side_a.flat_texts(key)
        texts_b = side_b.flat_texts(key)
    else:
        texts_a = side_a.own_texts(side_a.top.cell_index(), key)
        texts_b = side_b.own_texts(side_b.top.cell_index(), key)
        texts_a += side_a.instance_texts({k: n for k, n in removed.items() if k[0] in carriers}, key)
        texts_b += side_b.instance_texts({k: n for k, n in added.items() if k[0] in carriers}, key)
    return sum((texts_a - texts_b).values()), sum((texts_b - texts_a).values())


def measure_layer(side_a, side_b, key, store, changed, removed, added):
    polygons = 0
    area = 0.0
    difference = side_a.region(key, store) ^ side_b.region(key, store)
    if not difference.is_empty():
        difference.flatten()
        difference.merge()
        polygons = difference.count()
        area = difference.area() * side_a.layout.dbu ** 2

    only_a = only_b = 0
    if side_a.flat_count(key, texts=True) or side_b.flat_count(key, texts=True):
        only_a, only_b = text_changes(side_a, side_b, key, changed, removed, added)
    return polygons, area, only_a, only_b


# Each worker is a forked copy that takes every n-th layer with one thread of its own. The deep operations of klayout
# 0.30 ran on one core here whatever the thread setting, so the layers are spread over processes instead.
def measure_layers(side_a, side_b, keys, workers, changed, removed, added):
    children = []
    for worker in range(workers):
        share = keys[worker::workers]
        read_end, write_end = os.pipe()
        pid = os.fork()
        if pid == 0:
            # the copy must never return into the caller, whatever happens here
            code = 1
            try:
                os.close(read_end)
                try:
                    store = pya.DeepShapeStore()
                    store.threads = 1
                    store.wants_all_cells = True
                    result = {key: measure_layer(side_a, side_b, key, store, changed, removed, added) for key in share}
                except Exception as error:
                    result = f"{type(error).__name__}: {error}"
                with os.fdopen(write_end, "wb") as pipe:
                    pickle.dump(result, pipe)
                code = 0
            finally:
                os._exit(code)
        os.close(write_end)
        children.append((pid, read_end))

    measured = {}
    errors = []
    for pid, read_end in children:
        with os.fdopen(read_end, "rb") as pipe:
            data = pipe.read()
        _, status = os.waitpid(pid, 0)
        if not data or not os.WIFEXITED(status) or os.WEXITSTATUS(status) != 0:
            errors.append(f"layer worker {pid} ended without a result")
            continue
        result = pickle.loads(data)
        if isinstance(result, str):
            errors.append(result)
        else:
            measured.update(result)
    if errors or set(measured) != set(keys):
        raise MaskError("; ".join(errors) or "layers missing from the workers' results")
    return measured


def compare_layers(side_a, side_b, allowed, threads, changed, removed, added, rows, failures):
    keys = sorted(set(side_a.indexes) | set(side_b.indexes))
    # largest layers first, so that the workers get similar loads
    order = sorted(keys, key=lambda key: -(side_a.flat_count(key) + side_b.flat_count(key)))
    measured = measure_layers(side_a, side_b, order, threads, changed, removed, added)

    changed_layers = []
    for key in keys:
        polygons, area, only_a, only_b = measured[key]
        labels = ""
        texts_a = side_a.flat_count(key, texts=True)
        texts_b = side_b.flat_count(key, texts=True)
        if texts_a or texts_b:
            labels = f"{texts_a} / {texts_b}"
            if only_a or only_b:
                labels += f", {only_a} only in A, {only_b} only in B"
        if not polygons and not only_a and not only_b:
            status = "same"
        elif key in allowed:
            status = "changed, allowed"
        else:
            status = "CHANGED"
            changed_layers.append(layer_label(key))
        rows.append((layer_label(key), str(side_a.flat_count(key)), str(side_b.flat_count(key)), status,
                     str(polygons) if polygons else "-", f"{area:.4f}" if polygons else "-", labels))
    if changed_layers:
        failures.append("changed: " + ", ".join(changed_layers))


def table(rows):
    header = ("layer", "shapes A", "shapes B", "status", "xor polygons", "xor area um2", "texts A / B")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]


def run(options, lines):
    start = time.time()
    failures = []
    allowed = parse_layers(options.allow)
    lines.append(f"A: {options.a}")
    lines.append(f"B: {options.b}")
    lines.append("allowed to change: " + ", ".join(layer_label(key) for key in sorted(allowed)))

    side_a = Side(options.a, options.top)
    side_b = Side(options.b, options.top)
    if side_a.layout.dbu != side_b.layout.dbu:
        raise MaskError(f"database units differ: {side_a.layout.dbu} and {side_b.layout.dbu}")
    read_time = time.time() - start

    changed, removed, added = compare_cells(side_a, side_b, lines, failures)
    cell_time = time.time() - start - read_time

    rows = []
    compare_layers(side_a, side_b, allowed, options.threads, changed, removed, added, rows, failures)
    layer_time = time.time() - start - read_time - cell_time

    lines.append("")
    lines.extend(table(rows))
    lines.append("")
    lines.append("Shapes are flat counts of stored boxes, polygons, paths and texts (each cell's own count times its "
                 "flat occurrences). The xor is taken on the merged flat geometry, texts as (string, x, y).")
    lines.append(f"run time {time.time() - start:.1f} s (read {read_time:.1f} s, cells {cell_time:.1f} s, "
                 f"layers {layer_time:.1f} s in {options.threads} single-thread workers)")
    if failures:
        lines.append(f"masks: FAIL ({'; '.join(failures)})")
        return False
    lines.append("masks: PASS")
    return True


def arguments():
    parser = argparse.ArgumentParser(prog="mask_diff.py")
    parser.add_argument("a", help="reference GDS")
    parser.add_argument("b", help="changed GDS")
    parser.add_argument("--report", help="file that receives a copy of the output")
    parser.add_argument("--allow", default=DEFAULT_ALLOWED, help="layers allowed to change, by name or layer/datatype")
    parser.add_argument("--top", help="top cell, where a file has more than one")
    parser.add_argument("--threads", type=int, default=4)

    # klayout -b -r hands its settings over as -rd variables
    settings = globals()
    if "a" in settings and "b" in settings:
        argv = [str(settings["a"]), str(settings["b"])]
        for name in ("report", "allow", "top", "threads"):
            if name in settings:
                argv += [f"--{name}", str(settings[name])]
    else:
        argv = sys.argv[1:]
    options = parser.parse_args(argv)
    if not 1 <= options.threads <= 4:
        parser.error("--threads must be 1 to 4")
    return options


def main():
    # a usage error ends in the verdict line as well
    try:
        options = arguments()
    except SystemExit:
        print("masks: FAIL (bad arguments)")
        return 1
    lines = []
    try:
        passed = run(options, lines)
    except Exception as error:
        if not isinstance(error, MaskError):
            traceback.print_exc()
        lines.append(f"masks: FAIL ({error})")
        passed = False
    text = "\n".join(lines) + "\n"
    if options.report:
        try:
            with open(options.report, "w") as report:
                report.write(text)
        except OSError as error:
            lines[-1] = f"masks: FAIL (cannot write {options.report}: {error})"
            text = "\n".join(lines) + "\n"
            passed = False
    sys.stdout.write(text)
    sys.stdout.flush()
    return 0 if passed else 1


sys.exit(main())
