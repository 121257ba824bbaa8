#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys


class Fault(Exception):
    pass


# LEF
def read_lef(path):
    macro = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    name = None
    use = None
    layer = None
    in_port = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            if macro:
                raise Fault(f"{path} holds more than one macro")
            macro = words[1]
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif key == "PIN":
            name, use, layer = words[1], "SIGNAL", None
            pins[name] = {"use": use, "rects": []}
        elif key == "USE" and name:
            pins[name]["use"] = words[1]
        elif key == "PORT":
            in_port = True
        elif key == "END" and len(words) == 1:
            in_port = False
        elif key == "END" and words[1] == name:
            name = None
        elif key == "LAYER" and in_port:
            layer = words[1]
        elif key == "RECT" and in_port:
            if layer is None:
                raise Fault(f"{path}:{number}: a pin rectangle before any layer")
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            pins[name]["rects"].append((layer, (x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])))
        elif key == "POLYGON" and in_port:
            raise Fault(f"{path}:{number}: pin polygons are not read")
    if not macro or not size:
        raise Fault(f"{path} has no macro with a size")
    return macro, size, origin, pins


def read_layer_map(path):
    text = open(path).read()
    found = re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text)
    if not found:
        raise Fault(f"{path} has no layer map")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in found}


def check_abstract(args):
    import klayout.db as db

    macro, size, origin, pins = read_lef(args.lef)
    layers = read_layer_map(args.layer_map)
    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(macro)
    if cell is None:
        raise Fault(f"{args.gds} has no cell {macro}")
    dbu = layout.dbu
    grid = round(0.001 / dbu)
    faults = []
    notes = []

    def shapes(name):
        if name not in layers:
            raise Fault(f"the layer map has no {name}")
        index = layout.find_layer(*layers[name])
        return [] if index is None else list(cell.shapes(index).each())

    # OUTLINE
    boundary = [shape.bbox() for shape in shapes("DIEAREA")]
    if len(boundary) != 1:
        raise Fault(f"{args.gds}: {macro} has {len(boundary)} outline shapes, not one")
    outline = boundary[0]
    expected = db.Box(round(-origin[0] / dbu), round(-origin[1] / dbu),
                      round((size[0] - origin[0]) / dbu), round((size[1] - origin[1]) / dbu))
    if any(abs(a - b) > grid for a, b in zip((outline.left, outline.bottom, outline.right, outline.top),
                                              (expected.left, expected.bottom, expected.right, expected.top))):
        faults.append(f"outline {outline.to_dtype(dbu)} in the GDS, {expected.to_dtype(dbu)} in the LEF")
    extent = cell.bbox()
    if not outline.contains(extent.p1) or not outline.contains(extent.p2):
        overhang = max(outline.left - extent.left, outline.bottom - extent.bottom,
                       extent.right - outline.right, extent.top - outline.top) * dbu
        notes.append(f"note: the GDS reaches {overhang:.3f} um past the outline ({extent.to_dtype(dbu)})")

    # PINS
    # A LEF rectangle must equal a pin shape of its layer, clipped to the
    # outline, and a label of the pin's name must lie on one of its shapes.
    pin_shapes = {}
    labels = {}
    for layer in sorted({layer for pin in pins.values() for layer, _ in pin["rects"]}):
        pin_shapes[layer] = [shape.bbox() & outline for shape in shapes(f"{layer}.PIN")]
        labels[layer] = [(shape.text_string, shape.text_pos) for shape in shapes(f"{layer}.LABEL") if shape.is_text()]

    def same(box, rect):
        return all(abs(a - round(b / dbu)) <= grid for a, b in zip((box.left, box.bottom, box.right, box.top), rect))

    checked = 0
    for name, pin in sorted(pins.items()):
        if not pin["rects"]:
            faults.append(f"{name} has no shape in the LEF")
            continue
        if args.signal_only and pin["use"] != "SIGNAL":
            continue
        found = []
        for layer, rect in pin["rects"]:
            match = [box for box in pin_shapes[layer] if same(box, rect)]
            if not match:
                faults.append(f"{name}: no {layer} pin shape at ({rect[0]:.3f}, {rect[1]:.3f}) ({rect[2]:.3f}, {rect[3]:.3f})")
            found += [(layer, box) for box in match]
        labelled = any(text == name and box.enlarged(grid, grid).contains(position)
                       for layer, box in found for text, position in labels[layer])
        if found and not labelled:
            faults.append(f"{name}: no label of that name on its shapes")
        checked += 1

    lef_names = set(pins)
    stray = sorted({text for layer in labels for text, _ in labels[layer]} - lef_names)
    if stray:
        faults.append(f"{len(stray)} labels in the GDS name no LEF pin, such as {', '.join(stray[:5])}")

    status = "FAIL" if faults else "PASS"
    print(f"{status} abstract {os.path.basename(args.lef)} against {os.path.basename(args.gds)}: "
          f"outline {size[0]:.3f} x {size[1]:.3f} um, {checked} pins, {len(faults)} faults")
    for line in faults[:20] + notes:
        print(f"  {line}")
    return not faults


# LIBERTY
def read_groups(text):
    """Nested (kind, name, attributes, children) of a Liberty file."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = ("root", "", {}, [])
    stack = [root]
    statement = []
    for match in tokens:
        token = match.group(0)
        if token == "{":
            kind = statement[0]
            inner = statement[statement.index("(") + 1:statement.index(")")] if "(" in statement else []
            group = (kind, " ".join(word.strip('"') for word in inner if word != ","), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            statement = []
        elif token == "}":
            stack.pop()
            statement = []
        elif token == ";":
            if len(statement) >= 3 and statement[1] == ":":
                stack[-1][2][statement[0]] = statement[2].strip('"')
            elif len(statement) >= 3 and statement[1] == "(":
                values = [word.strip('"') for word in statement[2:statement.index(")")] if word != ","]
                stack[-1][2].setdefault(statement[0], []).append(values)
            statement = []
        else:
            statement.append(token)
    if len(stack) != 1:
        raise Fault("unbalanced braces")
    return root


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def table_value(table, templates, conditions):
    kind, template, attributes, _ = table
    rows = [numbers(row) for row in attributes["values"][0]]
    if template == "scalar":
        return rows[0][0]
    if template not in templates:
        raise Fault(f"no table template {template}")
    variables, indices = templates[template]
    indices = list(indices)
    for position in (1, 2):
        if f"index_{position}" in attributes:
            indices[position - 1] = numbers(attributes[f"index_{position}"][0][0])
    points = [conditions[variable] for variable in variables]
    if len(variables) == 1:
        return interpolate(indices[0], [value for row in rows for value in row], points[0])
    column = [interpolate(indices[1], row, points[1]) for row in rows]
    return interpolate(indices[0], column, points[0])


def check_liberty(args):
    if not os.path.exists(args.measured):
        raise Fault(f"no timing of the routed level in {args.measured}")
    measured = {}
    for line in open(args.measured):
        words = line.split()
        if len(words) != 5:
            raise Fault(f"{args.measured}: cannot read '{line.strip()}'")
        measured[tuple(words[:3])] = (float(words[3]), words[4])
    wanted = [tuple(path.split(":")) for path in args.paths.split()]
    missing = [":".join(path) for path in wanted if path not in measured]
    if missing:
        raise Fault(f"{args.measured} lacks {', '.join(missing)}")

    root = read_groups(open(args.lib).read())
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise Fault(f"{args.lib} holds {len(libraries)} libraries")
    library = libraries[0]
    templates = {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            attributes = group[2]
            variables = [attributes[f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in attributes]
            indices = [numbers(attributes[f"index_{n}"][0][0]) for n in range(1, len(variables) + 1)]
            templates[group[1]] = (variables, indices)
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise Fault(f"{args.lib} holds {len(cells)} cells")
    pins = {}
    for group in cells[0][3]:
        if group[0] == "pin":
            pins[group[1]] = group
        elif group[0] == "bus":
            pins.update({child[1]: child for child in group[3] if child[0] == "pin"})

    # The routed level is timed from ideal ports with no load beyond its own
    # wires, so every table is read at zero transition and at the pin's own
    # capacitance.
    faults = 0
    lines = []
    for kind, clock, port in wanted:
        value, endpoint = measured[(kind, clock, port)]
        if port not in pins:
            raise Fault(f"{args.lib} has no pin {port}")
        pin = pins[port]
        own = float(pin[2].get("capacitance", 0.0))
        conditions = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                      "input_net_transition": 0.0, "input_transition_time": 0.0,
                      "total_output_net_capacitance": own}
        types = {"setup": ("setup_rising",), "hold": ("hold_rising",), "output": ("rising_edge",)}[kind]
        tables = ("rise_constraint", "fall_constraint") if kind != "output" else ("cell_rise", "cell_fall")
        arcs = [group for group in pin[3] if group[0] == "timing" and group[2].get("related_pin") == clock
                and group[2].get("timing_type") in types]
        found = [table_value(table, templates, conditions) for arc in arcs for table in arc[3] if table[0] in tables]
        if not found:
            lines.append(f"  {kind:6s} {clock:4s} {port:16s} no {'/'.join(types)} arc in the view")
            faults += 1
            continue
        view = max(found)
        limit = max(args.tolerance_ps, abs(value) * args.tolerance_percent / 100)
        verdict = "ok" if abs(view - value) <= limit else "OFF"
        faults += verdict != "ok"
        lines.append(f"  {kind:6s} {clock:4s} {port:16s} view {view:9.2f} ps  routed {value:9.2f} ps  "
                     f"difference {view - value:7.2f} (limit {limit:.2f})  {verdict}  {endpoint}")
    status = "FAIL" if faults else "PASS"
    print(f"{status} timing {os.path.basename(args.lib)} against the routed level: {len(wanted)} paths, {faults} off")
    print("\n".join(lines))
    return not faults


def main():
    parser = argparse.ArgumentParser(description="Check hand-off views against the layout and timing they come from.")
    commands = parser.add_subparsers(dest="command", required=True)
    abstract = commands.add_parser("abstract", help="a LEF abstract against its GDS")
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--gds", required=True)
    abstract.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    abstract.add_argument("--signal-only", action="store_true", help="leave the supply pins out")
    liberty = commands.add_parser("liberty", help="a timing view against the routed level's own timing")
    liberty.add_argument("--lib", required=True)
    liberty.add_argument("--measured", required=True, help="kind, clock, port, ps and endpoint a line")
    liberty.add_argument("--paths", required=True, help="kind:clock:port, separated by spaces")
    liberty.add_argument("--tolerance-ps", type=float, required=True)
    liberty.add_argument("--tolerance-percent", type=float, required=True)
    args = parser.parse_args()

    try:
        passed = check_abstract(args) if args.command == "abstract" else check_liberty(args)
    except (Fault, OSError, ValueError, KeyError, IndexError) as error:
        target = args.lef if args.command == "abstract" else args.lib
        print(f"FAIL {args.command} {os.path.basename(target)}: {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
