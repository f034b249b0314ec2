# =============================================================================
# layer_check.py : base layers of a metal revision against its base
# =============================================================================

# Run as: python3 layer_check.py --properties sky130A.lyp [--threads 4]
#         BASE.gds REVISION.gds TOP
# Exits 1 on a difference and 2 on anything that it cannot read or do.

import argparse
import collections
import hashlib
import os
import re
import sys
import time

import klayout.db as db

# Layers that a metal revision may change, and all that can make up a via
# cell of the router, by their names in the kit's layer properties
REVISION_LAYERS = {"mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4"}
ROUTING_LAYERS = REVISION_LAYERS | {"li1", "via4", "met5"}


class CheckError(Exception):
    pass


def layer_names(path):
    if not os.path.isfile(path):
        raise CheckError(f"no layer properties file {path}")
    with open(path) as stream:
        found = re.findall(r"<name>\s*(\w+)\.(\w+)\s*-\s*(\d+)/(\d+)\s*</name>", stream.read())
    names = {(int(layer), int(datatype)): (name, purpose) for name, purpose, layer, datatype in found}
    missing = REVISION_LAYERS - {name for name, purpose in names.values()}
    if missing:
        raise CheckError(f"{path} names no layer {' '.join(sorted(missing))}")
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"no GDS file {path}")
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(top_name):
        raise CheckError(f"{path} holds no cell {top_name}")
    return layout


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


# -----------------------------------------------------------------------------
# Cell classes
# -----------------------------------------------------------------------------

# Per cell name: the layers that its subtree holds shapes on, and how many
# times it is placed under the top, arrays counted in full
def cell_summary(layout, top):
    own = {}
    for cell in layout.each_cell():
        own[cell.cell_index()] = {layer_key(layout, index) for index in layout.layer_indexes()
                                  if not cell.shapes(index).is_empty()}
    subtree = {}
    for index in layout.each_cell_bottom_up():
        layers = set(own[index])
        for child in layout.cell(index).each_child_cell():
            layers |= subtree[child]
        subtree[index] = layers

    placed = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if not placed[index]:
            continue
        for instance in layout.cell(index).each_inst():
            placed[instance.cell_index] += placed[index] * instance.size()

    return {layout.cell(index).name: (subtree[index], placed[index]) for index in subtree}


# Shapes per layer under the top, as if flattened
def flat_counts(layout, cells):
    counts = collections.Counter()
    for cell in layout.each_cell():
        placed = cells[cell.name][1]
        if placed:
            for index in layout.layer_indexes():
                counts[layer_key(layout, index)] += placed * cell.shapes(index).size()
    return {key: count for key, count in counts.items() if count}


def cell_class(name, layers, top_name, names):
    def named(key):
        return names.get(key, ("", ""))[0]
    if name == top_name:
        return "top"
    if all(named(key) in REVISION_LAYERS for key in layers):
        return "revision"
    if all(named(key) in ROUTING_LAYERS for key in layers):
        return "via"
    return "library"


# Shapes on every layer and the instances of its children, as a digest
def cell_digest(layout, cell):
    digest = hashlib.sha256()
    for index in sorted(layout.layer_indexes(), key=lambda index: layer_key(layout, index)):
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            digest.update(repr((layer_key(layout, index), shapes)).encode())
    instances = sorted(instance_key(layout.cell(instance.cell_index).name, instance)
                       for instance in cell.each_inst())
    digest.update(repr(instances).encode())
    return digest.hexdigest()


def instance_key(name, instance):
    key = (name, str(instance.cplx_trans))
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


def top_instances(layout, top, library):
    names = {}
    counts = collections.Counter()
    for instance in top.each_inst():
        index = instance.cell_index
        if index not in names:
            names[index] = layout.cell(index).name
        if names[index] in library:
            counts[instance_key(names[index], instance)] += 1
    return counts


def top_texts(layout, top, revision_keys):
    texts = collections.Counter()
    for index in layout.layer_indexes():
        key = layer_key(layout, index)
        if key in revision_keys:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            texts[(key, text.string, str(text.trans))] += 1
    return texts


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def check(arguments):
    start = time.time()
    names = layer_names(arguments.properties)
    base = read_layout(arguments.base, arguments.top)
    revision = read_layout(arguments.revision, arguments.top)
    print(f"layer check: base {arguments.base}")
    print(f"layer check: revision {arguments.revision}, top {arguments.top}, {arguments.threads} threads")
    failures = []
    if abs(base.dbu - revision.dbu) > 1e-12:
        raise CheckError(f"database units differ, {base.dbu} against {revision.dbu}")

    base_top = base.cell(arguments.top)
    revision_top = revision.cell(arguments.top)
    base_cells = cell_summary(base, base_top)
    revision_cells = cell_summary(revision, revision_top)

    base_counts = flat_counts(base, base_cells)
    revision_counts = flat_counts(revision, revision_cells)
    revision_keys = {key for key in set(base_counts) | set(revision_counts)
                     if names.get(key, ("", ""))[0] in REVISION_LAYERS}

    # Layers, each non-revision layer by XOR of the flat layouts. Deep mode
    # keeps the cells, so that the XOR of the full block takes about a
    # minute; its result is the same as a flat one.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    layer_failures = 0
    for key in sorted(set(base_counts) | set(revision_counts)):
        name = ".".join(names[key]) if key in names else "unnamed"
        label = f"{key[0]}/{key[1]}"
        counts = f"base {base_counts.get(key, 0):9d}  revision {revision_counts.get(key, 0):9d}"
        if key not in base_counts or key not in revision_counts:
            print(f"FAIL  {label:7s} {name:19s} {counts}  on one side only")
            layer_failures += 1
            continue
        if key in revision_keys:
            print(f"REV   {label:7s} {name:19s} {counts}  revision layer")
            continue
        base_region = db.Region(base_top.begin_shapes_rec(base.layer(*key)), store)
        revision_region = db.Region(revision_top.begin_shapes_rec(revision.layer(*key)), store)
        difference = base_region ^ revision_region
        count = difference.count()
        where = ""
        if count:
            where = f" within {difference.bbox().to_dtype(base.dbu)}"
            layer_failures += 1
        print(f"{'FAIL' if count else 'PASS'}  {label:7s} {name:19s} {counts}  xor {count}{where}")
    if layer_failures:
        failures.append(f"{layer_failures} layers differ")

    # Cells that hold base-layer shapes must be the same on both sides
    classes = {}
    for side, cells in (("base", base_cells), ("revision", revision_cells)):
        for name, (layers, placed) in cells.items():
            classes.setdefault(name, {})[side] = cell_class(name, layers, arguments.top, names)
    library = {name for name, sides in classes.items() if "library" in sides.values()}
    fixed = {name for name, sides in classes.items() if set(sides.values()) & {"library", "via"}}
    one_side = sorted(name for name in fixed if len(classes[name]) == 1)
    edited = []
    for name in sorted(fixed - set(one_side)):
        if classes[name]["base"] != classes[name]["revision"] or \
           cell_digest(base, base.cell(name)) != cell_digest(revision, revision.cell(name)):
            edited.append(name)
    free = sorted(name for name, sides in classes.items() if set(sides.values()) == {"revision"})
    free_changed = sum(1 for name in free if len(classes[name]) == 1)
    cell_fail = bool(one_side or edited)
    print(f"{'FAIL' if cell_fail else 'PASS'}  cells   {len(library)} library cells and "
          f"{len(fixed - library)} via cells on base layers, {len(one_side)} on one side only, "
          f"{len(edited)} edited; {len(free)} revision-layer cells, {free_changed} on one side only")
    for name in one_side:
        side = "base" if "base" in classes[name] else "revision"
        print(f"        {name} only in the {side}")
    for name in edited[:10]:
        print(f"        {name} edited")
    if cell_fail:
        failures.append(f"{len(one_side) + len(edited)} cells with base-layer shapes differ")

    # Placement of library cells in the top
    base_instances = top_instances(base, base_top, library)
    revision_instances = top_instances(revision, revision_top, library)
    removed = base_instances - revision_instances
    added = revision_instances - base_instances
    moved = sum(removed.values()) + sum(added.values())
    print(f"{'FAIL' if moved else 'PASS'}  places  {sum(base_instances.values())} library cell instances "
          f"in {arguments.top}, {sum(removed.values())} gone from the base, {sum(added.values())} new "
          f"in the revision")
    for side, instances in (("base only", removed), ("revision only", added)):
        for key in list(instances)[:5]:
            print(f"        {side}: {' '.join(str(field) for field in key)}")
    if moved:
        failures.append(f"{moved} library cell instances differ")

    # Texts of the top on non-revision layers
    base_texts = top_texts(base, base_top, revision_keys)
    revision_texts = top_texts(revision, revision_top, revision_keys)
    text_changes = sum(((base_texts - revision_texts) + (revision_texts - base_texts)).values())
    print(f"{'FAIL' if text_changes else 'PASS'}  texts   {sum(base_texts.values())} texts of {arguments.top} "
          f"on base layers, {text_changes} differ")
    if text_changes:
        failures.append(f"{text_changes} texts differ")

    seconds = time.time() - start
    if failures:
        print(f"layer check FAILED in {seconds:.0f} s: {', '.join(failures)}")
        return 1
    print(f"layer check PASSED in {seconds:.0f} s")
    return 0


def main():
    parser = argparse.ArgumentParser(description="base layers of a metal revision against its base")
    parser.add_argument("--properties", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("top")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except Exception as error:
        print(f"layer check FAILED: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
