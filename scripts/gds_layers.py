#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_layers.py : layer-by-layer comparison of two GDS files
# -----------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import os
import re
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Kit names of the metal stack, e.g. "M1 drawing", "V0 drawing", "M4.PIN"
METAL_STACK = re.compile(r"([MV]\d+)\b")

ROUTING = "routing"
SHARED_METAL = "metal drawn by cells and the router"
BASE = "base"
UNCLASSIFIED = "unclassified"

# Placement blockage and region of the DEF reader
PROBE_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layer_probe ;
UNITS DISTANCE MICRONS {units} ;
DIEAREA ( 0 0 ) ( 1000 1000 ) ;
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 0 0 ) ( 100 100 ) ;
END BLOCKAGES
REGIONS 1 ;
    - probe_region ( 0 0 ) ( 200 200 ) ;
END REGIONS
END DESIGN
"""

EXAMPLES = 20

# Outlines grow by 1 dbu to absorb rounding of LEF microns to the database
# unit. The kit draws every base shape on a 2 dbu (0.5 nm) grid, so no real
# edge outside an outline can hide in that margin.
OUTLINE_MARGIN = 1

Row = collections.namedtuple("Row", "key name layer_class shapes_a shapes_b area geometric texts differs")


class CheckError(Exception):
    pass


def layer_text(key):
    return f"{key[0]}/{key[1]}"


# =============================================================================
# Kit layer names
# =============================================================================

def kit_layer_names(tech_path, lef_paths):
    """(layer, datatype) to name from the kit's KLayout technology."""
    try:
        tech_root = ElementTree.parse(tech_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read {tech_path}: {error}")
    properties_file = tech_root.findtext("layer-properties_file")
    if not properties_file:
        raise CheckError(f"{tech_path} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(tech_path), properties_file.strip())
    try:
        properties_root = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read {properties_path}: {error}")

    # Layer properties: "19/0@1" named "19 / 0 M1 drawing"
    names = {}
    for entry in properties_root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and name:
            names.setdefault((int(source[1]), int(source[2])), name)

    # LEF/DEF reader map of the technology: "M1 : 19/0"
    technology = db.Technology()
    technology.load(tech_path)
    options = technology.load_layout_options
    for line in options.lefdef_config.layer_map.to_string().splitlines():
        entry = re.fullmatch(r"\s*([^:]+?)\s*:\s*(\d+)/(\d+)\s*", line)
        if entry:
            names.setdefault((int(entry[2]), int(entry[3])), entry[1])

    # The DEF reader gives its placement blockage and region layers the next
    # free numbers, which depend on the LEFs read and only a read shows, so a
    # small DEF with both is read with the options and LEFs of flow/gds.py.
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_paths]
    config.read_lef_with_def = False
    options.lefdef_config = config
    with tempfile.TemporaryDirectory() as folder:
        probe_path = os.path.join(folder, "layer_probe.def")
        with open(probe_path, "w") as probe_file:
            probe_file.write(PROBE_DEF.format(units=round(1 / options.lefdef_config.dbu)))
        probe = db.Layout()
        probe.read(probe_path, options)
    for index in probe.layer_indexes():
        info = probe.get_info(index)
        if info.name:
            names.setdefault((info.layer, info.datatype), info.name)
    return names


# =============================================================================
# Cell outlines
# =============================================================================

def macro_outlines(lef_paths, dbu):
    """Placement box of each LEF macro in database units, origin at 0 0."""
    outlines = {}
    offsets = {}
    for path in lef_paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        macro = None
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ").split()
            try:
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro is None or not words:
                    continue
                elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                    outlines[macro] = db.Box(0, 0, round(float(words[1]) / dbu), round(float(words[3]) / dbu))
                elif words[0] == "ORIGIN" and len(words) == 3 and (float(words[1]), float(words[2])) != (0, 0):
                    offsets[macro] = line.strip()
                elif words[0] == "FOREIGN" and len(words) >= 4 and (float(words[2]), float(words[3])) != (0, 0):
                    offsets[macro] = line.strip()
                elif words == ["END", macro]:
                    macro = None
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read {line.strip()!r}")
    return outlines, offsets


class Outlines:
    def __init__(self, lef_paths, dbu, boundary_keys):
        self.boxes, self.offsets = macro_outlines(lef_paths, dbu)
        self.boundary_keys = boundary_keys
        self.checked = set()

    def of(self, side, instance):
        """Placement box of one instance in the top's coordinates."""
        master = instance.cell.name
        if master in self.offsets:
            raise CheckError(f"the LEF of {master} gives an offset origin: {self.offsets[master]}")
        if master not in self.boxes:
            raise CheckError(f"no LEF read gives the size of {master}")
        if instance.size() != 1:
            raise CheckError(f"{side.path} places {master} as an array")
        box = self.boxes[master]

        # The LEF outline is taken to sit at the GDS cell's origin, which a
        # boundary drawn by the cell must confirm
        if (side.label, master) not in self.checked:
            for key in self.boundary_keys:
                drawn = instance.cell.bbox_per_layer(side.index[key]) if key in side.index else db.Box()
                if not drawn.empty() and drawn != box:
                    raise CheckError(f"{master} in {side.path} draws its boundary at {drawn.to_dtype(side.dbu)} um "
                                     f"but its LEF outline is {box.to_dtype(side.dbu)} um")
            self.checked.add((side.label, master))
        return box.transformed(instance.cplx_trans)


# =============================================================================
# One GDS file
# =============================================================================

class Side:
    def __init__(self, label, path, top_name):
        self.label = label
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CheckError(f"cannot read {path}: {str(error).strip()}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise CheckError(f"{path} has no cell {top_name}")
        self.dbu = self.layout.dbu
        self.other_tops = [cell.name for cell in self.layout.top_cells()
                           if cell.cell_index() != self.top.cell_index()]
        self.index = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.index[(info.layer, info.datatype)] = index

    def survey(self, is_metal):
        """Flat counts, drawn layers of each cell and the top's instances."""
        layout = self.layout
        top_index = self.top.cell_index()
        called = set(self.top.called_cells()) | {top_index}

        # Layers drawn by each cell, its own shapes and those of its children
        drawn = {}
        texts = {}
        for cell_index in layout.each_cell_bottom_up():
            if cell_index not in called:
                continue
            cell = layout.cell(cell_index)
            own = {key for key, index in self.index.items() if not cell.shapes(index).is_empty()}
            texts[cell_index] = {key for key in own
                                 if any(True for _ in cell.shapes(self.index[key]).each(db.Shapes.STexts))}
            for child in cell.each_child_cell():
                own |= drawn[child]
            drawn[cell_index] = own

        # Via cells draw the metal stack alone. Every other cell, empty black
        # boxes included, is a placed cell whose instances are compared.
        self.routing_cells = {index for index in called
                              if index != top_index and drawn[index] and all(is_metal(key) for key in drawn[index])}
        self.cell_layers = set()
        for index in called - self.routing_cells - {top_index}:
            self.cell_layers |= drawn[index]
        self.text_layers = set()
        for keys in texts.values():
            self.text_layers |= keys

        # Flat placements of each cell
        placements = collections.Counter({top_index: 1})
        for cell_index in layout.each_cell_top_down():
            if placements[cell_index] == 0:
                continue
            for instance in layout.cell(cell_index).each_inst():
                placements[instance.cell_index] += placements[cell_index] * instance.size()

        self.shapes = collections.Counter()
        for cell_index, count in placements.items():
            cell = layout.cell(cell_index)
            for key, index in self.index.items():
                self.shapes[key] += count * cell.shapes(index).size()

        # Instances of placed cells in the top, by instance name
        empty_cells = {index for index in called if layout.cell(index).bbox().empty()}
        self.instances = {}
        self.placed = {}
        self.black_boxes = []
        self.unnamed = collections.Counter()
        for instance in self.top.each_inst():
            if instance.cell_index in self.routing_cells:
                continue
            if instance.cell_index in empty_cells:
                self.black_boxes.append(instance)
            placement = str(instance.dcplx_trans)
            if instance.is_regular_array():
                placement += f" array {instance.na}x{instance.nb} {instance.da} {instance.db}"
            name = instance.property(1)
            if name is None:
                self.unnamed[(instance.cell.name, placement)] += 1
                continue
            name = str(name)
            if name in self.instances:
                raise CheckError(f"{self.path} places instance {name} twice")
            self.instances[name] = (instance.cell.name, placement)
            self.placed[name] = instance

    def region_input(self, key):
        if key not in self.index:
            return db.Region()
        return self.top.begin_shapes_rec(self.index[key])

    def flat_texts(self, key, instance=None):
        """Texts of the top cell, or of one instance in it, in top coordinates."""
        texts = collections.Counter()
        if key not in self.index:
            return texts
        cell = self.top if instance is None else instance.cell
        iterator = cell.begin_shapes_rec(self.index[key])
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            if instance is not None:
                text = text.transformed(instance.cplx_trans)
            texts[(text.string, text.x, text.y)] += 1
            iterator.next()
        return texts


# =============================================================================
# Comparison
# =============================================================================

def geometric_xor(first, second, keys, threads, tile_size):
    """XOR region of each layer over the flattened top cells, tile by tile."""
    frame = (first.top.bbox() + second.top.bbox()).to_dtype(first.dbu)
    processor = db.TilingProcessor()
    processor.dbu = first.dbu
    processor.threads = threads
    processor.tile_size(tile_size, tile_size)
    processor.frame = frame

    # Inputs stay referenced until execute has run
    inputs = []
    results = {}
    for number, key in enumerate(keys):
        inputs.append((first.region_input(key), second.region_input(key)))
        processor.input(f"a{number}", inputs[-1][0])
        processor.input(f"b{number}", inputs[-1][1])
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("gds_layers xor")
    return results


def compare_instances(first, second):
    added = sorted(set(second.instances) - set(first.instances))
    removed = sorted(set(first.instances) - set(second.instances))
    moved = []
    changed = []
    for name in sorted(set(first.instances) & set(second.instances)):
        master_a, placement_a = first.instances[name]
        master_b, placement_b = second.instances[name]
        if master_a != master_b:
            changed.append(f"{name} {master_a} -> {master_b}")
        elif placement_a != placement_b:
            moved.append(f"{name} {master_a} {placement_a} -> {placement_b}")
    unnamed = [f"{master} {placement} x{count}" for (master, placement), count
               in ((first.unnamed - second.unnamed) + (second.unnamed - first.unnamed)).items()]
    return {
        "added": [f"{name} {second.instances[name][0]} {second.instances[name][1]}" for name in added],
        "removed": [f"{name} {first.instances[name][0]} {first.instances[name][1]}" for name in removed],
        "moved": moved,
        "changed master": changed,
        "unnamed differing": unnamed,
    }


def mask_names(selected):
    """Base masks in layer order, then the metal stack."""
    base = [row.name.split()[0] for row in sorted(selected, key=lambda row: row.key) if row.layer_class == BASE]
    metal = {METAL_STACK.match(row.name)[1] for row in selected if row.layer_class != BASE}
    masks = list(dict.fromkeys(base)) + sorted(metal, key=lambda mask: (mask[0], int(mask[1:])))
    return " ".join(masks) if masks else "none"


def placement_eco(args, first, second, rows, xor, text_changes, names, unnamed, say):
    """Failures of a placement ECO and its verdict if there are none."""
    def matches(name, patterns):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)

    def examples(items):
        for item in items[:EXAMPLES]:
            say(f"      {item}")
        if len(items) > EXAMPLES:
            say(f"      ... {len(items) - EXAMPLES} more")

    def listing(selected):
        return ", ".join(f"{row.name} ({layer_text(row.key)})" for row in selected)

    # Instance differences by kind
    added = []
    fillers = collections.defaultdict(list)
    refused = collections.defaultdict(list)
    for name in sorted(set(first.instances) | set(second.instances)):
        in_a = first.instances.get(name)
        in_b = second.instances.get(name)
        if in_a == in_b:
            continue
        if in_a is None:
            kind = "added"
        elif in_b is None:
            kind = "removed"
        else:
            kind = "changed master" if in_a[0] != in_b[0] else "moved"
        if matches(name, args.fill):
            fillers[kind].append(name)
        elif kind == "added" and matches(name, args.added):
            added.append(name)
        else:
            refused[kind].append(f"{name} {(in_a or in_b)[0]}")
    if unnamed:
        refused["unnamed differing"] = unnamed
    filler_names = sorted(set().union(*fillers.values()))

    say(f"Placement ECO: added cells match {' '.join(args.added) or '(none)'}, "
        f"fillers match {' '.join(args.fill) or '(none)'}")
    say(f"  added cells: {len(added)}")
    kinds = ("added", "removed", "moved", "changed master")
    say(f"  filler instances: {len(filler_names)} "
        f"({', '.join(f'{len(fillers[kind])} {kind}' for kind in kinds if fillers[kind]) or 'none differ'})")
    if refused:
        say("  instance differences the ECO does not allow:")
        for kind, items in refused.items():
            say(f"    {kind}: {len(items)}")
            examples(items)
    else:
        say("  instance differences the ECO does not allow: none")

    # Outlines of the changed cells
    changed = {first: [name for name in filler_names if name in first.placed],
               second: added + [name for name in filler_names if name in second.placed]}
    boundary = sorted(key for key, name in names.items() if name.split()[0] == "BOUNDARY")
    outlines = Outlines(args.lef, first.dbu, boundary)
    boxes = db.Region()
    for side, selected in changed.items():
        for name in selected:
            boxes.insert(outlines.of(side, side.placed[name]))
    boxes.merge()
    allowed = boxes.sized(OUTLINE_MARGIN)
    say(f"  changed cells: {len(changed[first])} outlines in A and {len(changed[second])} in B, "
        f"{boxes.area() * first.dbu ** 2:.6f} um2 merged")
    say(f"  outlines: LEF SIZE at the instance placement, checked against "
        f"{listing(row for row in rows if row.key in boundary) or 'no boundary layer'} where a cell draws it, "
        f"grown by {OUTLINE_MARGIN} dbu")

    # A changed cell standing on another cell would change the other's base
    # layers under its own outline, so overlaps in B are refused.
    overlaps = []
    for name in changed[second]:
        instance = second.placed[name]
        box = outlines.of(second, instance)
        for other in list(second.top.each_overlapping_inst(box)) + second.black_boxes:
            if other.cell_index in second.routing_cells or other == instance:
                continue
            if box.overlaps(outlines.of(second, other)):
                overlaps.append(f"{name} {instance.cell.name} on {other.property(1)} {other.cell.name}")
    say(f"  changed cells in B that overlap other placed cells: {len(overlaps) or 'none'}")
    examples(overlaps)
    say()

    # Layers that differ
    texts_drawn = {}
    for side, selected in changed.items():
        drawn = collections.defaultdict(collections.Counter)
        for key in side.text_layers:
            for name in selected:
                drawn[key] += side.flat_texts(key, side.placed[name])
        texts_drawn[side] = drawn

    outside = {}
    stray_texts = {}
    say("Layers that differ, the masks to recut being those with an XOR area (outside: beyond the changed cells):")
    say()
    header = f"{'layer':<8} {'name':<18} {'class':<35} {'XOR um2':>12} {'outside um2':>12} " \
             f"{'texts XOR':>10} {'outside':>8}"
    say(header)
    say("-" * len(header))
    for row in rows:
        if not row.differs:
            continue
        area = texts = "-"
        if row.layer_class == BASE:
            outside[row.key] = xor[row.key] - allowed
            area = f"{outside[row.key].area() * first.dbu ** 2:.6f}"
            changes_a, changes_b = text_changes.get(row.key, (collections.Counter(), collections.Counter()))
            stray_texts[row.key] = sum(((changes_a - texts_drawn[first][row.key])
                                        + (changes_b - texts_drawn[second][row.key])).values())
            texts = stray_texts[row.key]
        say(f"{layer_text(row.key):<8} {row.name:<18} {row.layer_class:<35} {row.area:>12.6f} {area:>12} "
            f"{'-' if row.texts is None else row.texts:>10} {texts:>8}")
    beyond = [(key, region) for key, region in outside.items() if not region.is_empty()]
    if beyond:
        say()
    for key, region in beyond:
        say(f"{layer_text(key)} {names.get(key, '-')}: {region.count()} XOR polygons beyond the changed cells "
            f"within {region.bbox().to_dtype(first.dbu)} um")

    # Failures
    base_outside = [row for row in rows if row.key in outside and not outside[row.key].is_empty()]
    base_texts = [row for row in rows if stray_texts.get(row.key)]
    base_bare = [row for row in rows if row.layer_class == BASE and row.differs and not row.geometric
                 and not row.texts]
    unclassified = [row for row in rows if row.layer_class == UNCLASSIFIED]
    failures = []
    if refused:
        failures.append(f"instances differ beyond the ECO: "
                        f"{', '.join(f'{len(items)} {kind}' for kind, items in refused.items())}")
    if base_outside:
        failures.append("base layers change outside the changed cells: " + ", ".join(
            f"{row.name} ({layer_text(row.key)}) {outside[row.key].area() * first.dbu ** 2:.6f} um2"
            for row in base_outside))
    if base_texts:
        failures.append("base layer texts change outside the changed cells: " + ", ".join(
            f"{row.name} ({layer_text(row.key)}) {stray_texts[row.key]}" for row in base_texts))
    if base_bare:
        failures.append(f"base layers differ in zero-area shapes: {listing(base_bare)}")
    if overlaps:
        failures.append(f"changed cells overlap other placed cells: {len(overlaps)}")
    if unclassified:
        failures.append(f"unclassified layers: {', '.join(layer_text(row.key) for row in unclassified)}")
    if failures:
        return f"FAIL gds_layers: placement ECO, {'; '.join(failures)}"
    masks = mask_names([row for row in rows if row.geometric])
    return (f"PASS gds_layers: placement ECO, masks to recut {masks}, "
            f"base layers change only under {len(added)} added cells and {len(filler_names)} filler cells")


def run(args, lines):
    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    started = time.time()
    names = kit_layer_names(os.path.abspath(args.tech), args.lef)

    def is_metal(key):
        return key in names and METAL_STACK.match(names[key]) is not None

    first = Side("A", args.first, args.top)
    second = Side("B", args.second, args.top)
    if first.dbu != second.dbu:
        raise CheckError(f"database units differ: {first.dbu} um in A, {second.dbu} um in B")
    first.survey(is_metal)
    second.survey(is_metal)
    read_time = time.time() - started

    say(f"A: {args.first}")
    say(f"B: {args.second}")
    say(f"top cell {args.top}, dbu {first.dbu} um, tiles {args.tile} um, {args.threads} threads")
    for side in (first, second):
        if side.other_tops:
            say(f"{side.label} has other top cells, not compared: {' '.join(side.other_tops)}")
    say()

    # Layers of either file that the top cell draws
    keys = sorted(key for key in set(first.index) | set(second.index)
                  if first.shapes[key] or second.shapes[key])
    cell_layers = first.cell_layers | second.cell_layers

    def classify(key):
        if key not in names:
            return UNCLASSIFIED
        if is_metal(key):
            return SHARED_METAL if key in cell_layers else ROUTING
        return BASE

    started = time.time()
    xor = geometric_xor(first, second, keys, args.threads, args.tile)
    xor_time = time.time() - started

    started = time.time()
    text_differences = {}
    text_changes = {}
    for key in sorted(first.text_layers | second.text_layers):
        texts_a = first.flat_texts(key)
        texts_b = second.flat_texts(key)
        text_changes[key] = (texts_a - texts_b, texts_b - texts_a)
        text_differences[key] = sum((text_changes[key][0] + text_changes[key][1]).values())
    text_time = time.time() - started

    # Table
    rows = []
    for key in keys:
        presence = (first.shapes[key] > 0) != (second.shapes[key] > 0)
        geometric = not xor[key].is_empty()
        texts = text_differences.get(key)
        rows.append(Row(key, names.get(key, "-"), classify(key), first.shapes[key], second.shapes[key],
                        xor[key].area() * first.dbu ** 2, geometric, texts, geometric or bool(texts) or presence))

    say("Classes: a layer that the kit names M<n> or V<n> is metal. Metal that a placed cell draws in either")
    say("file is metal drawn by cells and the router, other metal is routing, and every other named layer is base.")
    say()
    say("Layers over the flattened top cell (shapes are flat counts, texts compared apart from the XOR):")
    say()
    header = f"{'layer':<8} {'name':<18} {'class':<35} {'shapes A':>10} {'shapes B':>10} " \
             f"{'XOR um2':>12} {'texts XOR':>10}  differs"
    say(header)
    say("-" * len(header))
    for row in rows:
        say(f"{layer_text(row.key):<8} {row.name:<18} {row.layer_class:<35} {row.shapes_a:>10} {row.shapes_b:>10} "
            f"{row.area:>12.6f} {'-' if row.texts is None else row.texts:>10}  {'yes' if row.differs else 'no'}")
    say()

    for row in rows:
        if row.geometric:
            box = xor[row.key].bbox().to_dtype(first.dbu)
            say(f"{layer_text(row.key)} {row.name}: {xor[row.key].count()} XOR polygons within {box} um")
        elif row.shapes_a != row.shapes_b and not row.differs:
            say(f"{layer_text(row.key)} {row.name}: shape counts differ over the same geometry")

    # Instances
    instance_differences = compare_instances(first, second)
    say(f"Placed-cell instances in the top: {len(first.instances) + sum(first.unnamed.values())} in A, "
        f"{len(second.instances) + sum(second.unnamed.values())} in B "
        f"(via cells, {len(first.routing_cells)} in A and {len(second.routing_cells)} in B, are compared as layers)")
    for kind, items in instance_differences.items():
        if items:
            say(f"  {kind}: {len(items)}")
            for item in items[:EXAMPLES]:
                say(f"    {item}")
            if len(items) > EXAMPLES:
                say(f"    ... {len(items) - EXAMPLES} more")
    say()

    if args.added or args.fill:
        started = time.time()
        verdict = placement_eco(args, first, second, rows, xor, text_changes, names,
                                instance_differences["unnamed differing"], say)
        say()
        say(f"run time: read and survey {read_time:.1f} s, XOR {xor_time:.1f} s, texts {text_time:.1f} s, "
            f"placement ECO {time.time() - started:.1f} s")
        say()
        say(verdict)
        return 0 if verdict.startswith("PASS") else 1

    say(f"run time: read and survey {read_time:.1f} s, XOR {xor_time:.1f} s, texts {text_time:.1f} s")
    say()

    # Verdict
    def listing(selected):
        return ", ".join(f"{row.name} ({layer_text(row.key)})" for row in selected)

    unclassified = [row for row in rows if row.layer_class == UNCLASSIFIED]
    base_changed = [row for row in rows if row.layer_class == BASE and row.differs]
    instance_summary = ", ".join(f"{len(items)} {kind}" for kind, items in instance_differences.items() if items)
    failures = []
    if base_changed:
        failures.append(f"base layers differ: {listing(base_changed)}")
    if instance_summary:
        failures.append(f"instances differ: {instance_summary}")
    if unclassified:
        failures.append(f"unclassified layers: {', '.join(layer_text(row.key) for row in unclassified)}")
    if failures:
        say(f"FAIL gds_layers: {'; '.join(failures)}")
        return 1

    # A metal layer whose XOR is empty changed in texts or zero-area shapes alone
    changed = [row for row in rows if row.differs and row.geometric]
    marked = [row for row in rows if row.differs and not row.geometric]
    if not changed and not marked:
        say("PASS gds_layers: no layer differs, no mask to recut")
        return 0
    masks = sorted({METAL_STACK.match(row.name)[1] for row in changed}, key=lambda mask: (mask[0], int(mask[1:])))
    verdict = f"PASS gds_layers: masks to recut {' '.join(masks) if masks else 'none'}"
    if changed:
        verdict += f", changed layers {listing(changed)}"
    if marked:
        verdict += f", texts or zero-area shapes alone changed on {listing(marked)}"
    say(verdict)
    return 0


# =============================================================================
# Variants for the check's own test
# =============================================================================

def make_variant(args):
    names = kit_layer_names(os.path.abspath(args.tech), args.lef)
    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    if top is None:
        raise CheckError(f"{args.source} has no cell {args.top}")

    if args.add_box:
        keys = [key for key, name in names.items() if name == args.add_box]
        if len(keys) != 1:
            raise CheckError(f"the kit names {len(keys)} layers {args.add_box!r}")
        # A box in the die's margin, clear of every row
        box = db.DBox(0.5, 0.5, 0.52, 0.608)
        top.shapes(layout.layer(*keys[0])).insert(box)
        print(f"variant: box {box} on {args.add_box} ({layer_text(keys[0])}) in {args.top}")

    if args.move_cell:
        candidates = sorted((str(instance.property(1)), instance) for instance in top.each_inst()
                            if instance.property(1) is not None and not instance.cell.is_empty()
                            and not instance.cell.name.startswith(("VIA", "FILLER", "TAPCELL", "DECAP")))
        if not candidates:
            raise CheckError(f"{args.source} has no named standard cell instance")
        name, instance = candidates[0]
        before = instance.dcplx_trans
        instance.transform(db.DTrans(args.move_cell, 0))
        print(f"variant: {name} ({instance.cell.name}) moved by {args.move_cell} um from {before} to "
              f"{instance.dcplx_trans}")

    if args.swap_fillers:
        outlines, _ = macro_outlines(args.lef, layout.dbu)

        # Two abutting fillers of one master, unrotated
        fillers = {}
        for instance in top.each_inst():
            master = instance.cell.name
            if instance.property(1) is None or not master.startswith("FILLER") or master not in outlines \
                    or instance.trans.rot != 0:
                continue
            box = outlines[master].transformed(instance.trans)
            fillers[(master, box.left, box.bottom)] = (str(instance.property(1)), box, instance.trans)
        pairs = sorted((left, fillers[(master, left[1].right, bottom)])
                       for (master, _, bottom), left in fillers.items()
                       if (master, left[1].right, bottom) in fillers)
        if not pairs:
            raise CheckError(f"{args.source} has no two abutting fillers of one master")
        (left_name, left_box, trans), (right_name, right_box, _) = pairs[0]

        # A placed cell of their joint width
        used = {instance.cell_index for instance in top.each_inst()}
        width = left_box.width() + right_box.width()
        masters = sorted(layout.cell(index).name for index in used
                         if not layout.cell(index).name.startswith(("VIA", "FILLER", "TAPCELL", "DECAP"))
                         and layout.cell(index).name in outlines
                         and outlines[layout.cell(index).name].width() == width
                         and outlines[layout.cell(index).name].height() == left_box.height())
        if not masters:
            raise CheckError(f"{args.source} places no cell {width * layout.dbu} um wide")

        for name in (left_name, right_name):
            instance = next(instance for instance in top.each_inst() if str(instance.property(1)) == name)
            top.erase(instance)
        instance = top.insert(db.CellInstArray(layout.cell(masters[0]).cell_index(), trans))
        instance.set_property(1, args.swap_fillers)
        print(f"variant: {left_name} and {right_name} replaced by {args.swap_fillers} ({masters[0]}) "
              f"at {trans.to_dtype(layout.dbu)}")

    layout.write(args.out)


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    compare = commands.add_parser("compare")
    compare.add_argument("first", help="GDS A, the reference")
    compare.add_argument("second", help="GDS B")
    compare.add_argument("--top", required=True)
    compare.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    compare.add_argument("--lef", action="append", default=[], help="LEF that flow/gds.py reads")
    compare.add_argument("--report", required=True)
    compare.add_argument("--threads", type=int, default=4)
    compare.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    compare.add_argument("--added", action="append", default=[], metavar="PATTERN",
                         help="placement ECO: glob of instance names that B may add")
    compare.add_argument("--fill", action="append", default=[], metavar="PATTERN",
                         help="placement ECO: glob of filler instance names that may differ in any way")

    variant = commands.add_parser("variant")
    variant.add_argument("source")
    variant.add_argument("out")
    variant.add_argument("--top", required=True)
    variant.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    variant.add_argument("--lef", action="append", default=[], help="LEF that flow/gds.py reads")
    variant.add_argument("--add-box", metavar="LAYER_NAME", help="kit name of the layer, e.g. 'Gate drawing'")
    variant.add_argument("--move-cell", type=float, metavar="UM", help="move one standard cell by this much in x")
    variant.add_argument("--swap-fillers", metavar="NAME", help="replace two abutting fillers by one cell named NAME")
    args = parser.parse_args()

    if args.command == "variant":
        try:
            make_variant(args)
        except (CheckError, RuntimeError) as error:
            sys.exit(f"variant: {error}")
        return

    # Every error becomes a FAIL line in the report
    lines = []
    try:
        status = run(args, lines)
    except (CheckError, RuntimeError, MemoryError) as error:
        message = f"FAIL gds_layers: {str(error).strip()}"
        print(message, flush=True)
        lines.append(message)
        status = 1
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
