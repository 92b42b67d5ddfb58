# ============================================================================
# stream.py : GDS stream of a DEF, with cell and via checks
# ============================================================================
# Usage: python3 flow/stream.py --def DEF --top NAME --out GDS --work DIR
#          --lef TECH_LEF CELL_LEF... --gds CELL_GDS... [--empty REGEX]

import argparse
import collections
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", default="")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Technology file
# ----------------------------------------------------------------------------
# The LEF paths go into the .lyt as absolute paths. KLayout resolves relative
# ones from the folder of the DEF, and a DEF read from another folder than
# the one the .lyt was made for loses every via of the LEF without a warning.
def write_technology(template, lefs, path):
    with open(template) as source:
        text = source.read()
    entries = "".join(f"<lef-files>{os.path.abspath(lef)}</lef-files>" for lef in lefs)
    text, count = re.subn(r"<lef-files>.*?</lef-files>", entries, text, flags=re.S)
    if count != 1:
        raise SystemExit(f"error: {template} holds {count} lef-files entries, expected 1")

    # Placement blockages and regions are no layout. KLayout would stream
    # them to a free layer number (31/0), so they are left out.
    for option in ("produce-placement-blockages", "produce-regions"):
        text, count = re.subn(f"<{option}>true</{option}>", f"<{option}>false</{option}>", text)
        if count != 1:
            raise SystemExit(f"error: {template} holds {count} {option} entries, expected 1")
    with open(path, "w") as target:
        target.write(text)
    return text


def layer_map(technology_text):
    block = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", technology_text, re.S).group(1)
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", block)}


def display_layers(lyp):
    with open(lyp) as source:
        return {(int(layer), int(datatype))
                for layer, datatype in re.findall(r"<source>(\d+)/(\d+)@\d+</source>", source.read())}


# ----------------------------------------------------------------------------
# LEF and DEF contents
# ----------------------------------------------------------------------------
def lef_layers(lef):
    layers = {}
    with open(lef) as source:
        for name, kind in re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(\S+)\s*;", source.read(), re.M):
            layers[name] = kind
    return layers


# Cut layer and number of cuts of every VIA in the technology LEF
def lef_vias(lef, cut_layers):
    vias = {}
    with open(lef) as source:
        text = source.read()
    for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, re.M | re.S):
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer in cut_layers:
                vias.setdefault(name, [layer, 0])[1] += 1
    return vias


def def_sections(def_file):
    sections = collections.defaultdict(list)
    current = None
    with open(def_file) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") and current is None:
                current = words[0]
                continue
            if words[0] == "END" and words[1:2] == [current]:
                current = None
                continue
            if current:
                sections[current].append(line)
    return sections


# Cut layer and number of cuts of every via in the DEF's VIAS section
def def_vias(lines, cut_layers):
    vias = {}
    for statement in " ".join(lines).split(";"):
        words = statement.split()
        if words[:1] != ["-"]:
            continue
        name = words[1]
        if "VIARULE" in words:
            layer = words[words.index("LAYERS") + 2]
            rows, columns = 1, 1
            if "ROWCOL" in words:
                position = words.index("ROWCOL")
                rows, columns = int(words[position + 1]), int(words[position + 2])
            if "PATTERN" in words:
                raise SystemExit(f"error: via {name} has a cut PATTERN, which the via count does not read")
            vias[name] = [layer, rows * columns]
        else:
            for position, word in enumerate(words):
                if word == "RECT" and words[position + 1] in cut_layers:
                    vias.setdefault(name, [words[position + 1], 0])[1] += 1
    return vias


def used_layers(lines, names):
    used = set()
    for line in lines:
        used.update(word for word in line.split() if word in names)
    return used


def component_masters(lines):
    masters = collections.Counter()
    for line in lines:
        words = line.split()
        if words[:1] == ["-"]:
            masters[words[2]] += 1
    return masters


# Cut shapes that the routing of NETS and SPECIALNETS asks for, by cut layer
def expected_cuts(lines, vias):
    cuts = collections.Counter()
    for line in lines:
        words = line.split()
        for position, word in enumerate(words):
            if word not in vias or (position and words[position - 1] == "-"):
                continue
            repeat = 1
            if words[position + 1:position + 2] == ["DO"]:
                repeat = int(words[position + 2]) * int(words[position + 4])
            layer, count = vias[word]
            cuts[layer] += count * repeat
    return cuts


# ----------------------------------------------------------------------------
# Checks of the written GDS
# ----------------------------------------------------------------------------
# The kit's map puts the die outline on 235/0, which its .lyp does not list
# (it shows 235/5), so that one layer is let through.
def check_layers(layout, mapping, shown, used):
    failures = []
    for name in sorted(used):
        if name not in mapping:
            failures.append(f"layer {name} of the DEF has no entry in the layer map")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        number = (info.layer, info.datatype)
        if number not in shown and number != mapping.get("DIEAREA"):
            failures.append(f"GDS layer {info} is not a layer of the kit's .lyp")
    return failures


def check_cells(layout, top_name, masters, empty):
    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        return [f"top cells are {tops}, expected only {top_name}"], collections.Counter()
    top = layout.cell(top_name)
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    for master, count in sorted(masters.items()):
        cell = layout.cell(master)
        if cell is None:
            failures.append(f"cell {master} is missing ({count} instances in the DEF)")
            continue
        if placed[master] != count:
            failures.append(f"cell {master} has {placed[master]} instances in the GDS, {count} in the DEF")
        if cell.is_empty() != bool(empty and re.fullmatch(empty, master)):
            state = "empty" if cell.is_empty() else "not empty"
            failures.append(f"cell {master} is {state}")
    return failures, placed


# Library cells hold V1 shapes of their own, so only the top cell and its
# via cells are counted.
def check_vias(layout, top_name, masters, mapping, expected):
    failures = []
    counted = {}
    top = layout.cell(top_name)
    library_cells = [layout.cell(master).cell_index() for master in masters if layout.cell(master)]
    for layer in sorted(expected):
        if layer not in mapping:
            failures.append(f"cut layer {layer} has no entry in the layer map")
            continue
        number = mapping[layer]
        index = layout.find_layer(*number)
        found = 0
        if index is not None:
            shapes = layout.begin_shapes(top, index)
            shapes.unselect_cells(library_cells)
            while not shapes.at_end():
                found += 1
                shapes.next()
        counted[layer] = found
        if found != expected[layer]:
            failures.append(f"{layer} ({number[0]}/{number[1]}) holds {found} cut shapes, the DEF routing {expected[layer]}")
    if not expected:
        failures.append("the DEF routes no via, so the via check has nothing to compare")
    return failures, counted


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.work, exist_ok=True)
    platform = os.path.join(arguments.flow_home, "platforms", "asap7")
    technology = os.path.join(arguments.work, "stream.lyt")
    technology_text = write_technology(os.path.join(platform, "KLayout", "asap7.lyt"), arguments.lef, technology)

    # Merge with the flow's own def2stream
    sys.path.insert(0, os.path.join(arguments.flow_home, "util"))
    import def2stream

    root, extension = os.path.splitext(arguments.out)
    partial = f"{root}.partial{extension}"
    for stale in (arguments.out, partial):
        if os.path.exists(stale):
            os.remove(stale)
    errors = def2stream.merge_gds(
        pya_mod=db,
        tech_file=technology,
        layer_map="",
        in_def=arguments.def_file,
        design_name=arguments.top,
        in_files=" ".join(arguments.gds),
        seal_file="",
        out_file=partial,
        allow_empty=arguments.empty,
    )
    failures = [f"def2stream reported {errors} errors"] if errors else []

    # Expected contents from the LEF and DEF
    layer_kinds = lef_layers(arguments.lef[0])
    cut_layers = {name for name, kind in layer_kinds.items() if kind == "CUT"}
    sections = def_sections(arguments.def_file)
    vias = lef_vias(arguments.lef[0], cut_layers)
    vias.update(def_vias(sections["VIAS"], cut_layers))
    masters = component_masters(sections["COMPONENTS"])
    expected = expected_cuts(sections["SPECIALNETS"] + sections["NETS"], vias)

    # Checks on the GDS as written
    layout = db.Layout()
    layout.read(partial)
    mapping = layer_map(technology_text)
    routed = sections["VIAS"] + sections["PINS"] + sections["SPECIALNETS"] + sections["NETS"]
    used = used_layers(routed, {name for name, kind in layer_kinds.items() if kind in ("ROUTING", "CUT")})
    failures += check_layers(layout, mapping, display_layers(os.path.join(platform, "KLayout", "asap7.lyp")), used)
    cell_failures, placed = check_cells(layout, arguments.top, masters, arguments.empty)
    failures += cell_failures
    via_failures, counted = check_vias(layout, arguments.top, masters, mapping, expected)
    failures += via_failures

    print(f"stream: {sum(placed[master] for master in masters)} instances of {len(masters)} masters in {arguments.top},"
          f" DEF {sum(masters.values())}")
    for layer in sorted(counted):
        print(f"stream: {layer:3} {counted[layer]:9} cut shapes, DEF {expected[layer]}")
    if failures:
        for failure in failures:
            print(f"stream: FAIL {failure}")
        print(f"stream: {len(failures)} failures, {partial} kept for inspection")
        return 1
    os.replace(partial, arguments.out)
    print(f"stream: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
