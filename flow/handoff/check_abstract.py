import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Read the hand-off LEF in KLayout and compare it with the final DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--top", required=True)
    return parser.parse_args()


def read_layout(path, lef_files=()):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_obstructions = True
    config.produce_cell_outlines = True
    config.pin_property_name = "pin"
    config.lef_files = list(lef_files)
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


# {pin: {(layer, box)}} from the shapes on the *.PIN layers
def pins(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if not name.endswith(".PIN"):
            continue
        for shape in cell.shapes(index).each():
            pin = shape.property("pin")
            if pin is None:
                sys.exit(f"error: a shape on {name} carries no pin name")
            found.setdefault(pin, set()).add((name[:-4], str(shape.bbox())))
    return found


def layer_region(layout, cell, name):
    region = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            region.insert(cell.shapes(index))
    return region


def side(box, die):
    touching = []
    if box.left == die.left:
        touching.append("west")
    if box.right == die.right:
        touching.append("east")
    if box.bottom == die.bottom:
        touching.append("south")
    if box.top == die.top:
        touching.append("north")
    return touching[0] if len(touching) == 1 else "inside" if not touching else "corner"


# pin sides and layers as the flow's settings give them
def settings(path):
    text = open(path).read()
    block = re.search(r"set pin_sides \{([^}]*)\}", text)
    horizontal = re.search(r"set pin_layer_horizontal (\S+)", text)
    vertical = re.search(r"set pin_layer_vertical (\S+)", text)
    if not (block and horizontal and vertical):
        sys.exit(f"error: {path} gives no pin sides or pin layers")
    words = block.group(1).split()
    return list(zip(words[0::2], words[1::2])), horizontal.group(1), vertical.group(1)


def main():
    arguments = parse_arguments()
    failures = []

    def result(name, problems, detail):
        print(f"{'FAIL' if problems else 'PASS'} {name}: {problems[0] if problems else detail}"
              + (f" ({len(problems)} in all)" if len(problems) > 1 else ""))
        failures.extend(problems)

    abstract = read_layout(arguments.lef)
    macro = abstract.cell(arguments.top)
    final = read_layout(arguments.def_file, [arguments.tech_lef])
    top = final.cell(arguments.top)
    if macro is None or top is None:
        sys.exit(f"error: no cell {arguments.top} in the LEF or the DEF")

    # outline
    outline = layer_region(abstract, macro, "OUTLINE").bbox()
    die = layer_region(final, top, "OUTLINE").bbox()
    result("outline", [] if outline == die and not die.empty() else [f"LEF size {outline}, DEF die area {die}"],
           f"{die.width() * final.dbu:.3f} x {die.height() * final.dbu:.3f} um in both")

    # the same pins with the same shapes
    lef_pins = pins(abstract, macro)
    def_pins = pins(final, top)
    problems = [f"{pin} only in the DEF" for pin in sorted(set(def_pins) - set(lef_pins))]
    problems += [f"{pin} only in the LEF" for pin in sorted(set(lef_pins) - set(def_pins))]
    problems += [f"{pin}: LEF {sorted(lef_pins[pin])}, DEF {sorted(def_pins[pin])}"
                 for pin in sorted(set(lef_pins) & set(def_pins)) if lef_pins[pin] != def_pins[pin]]
    result("pins", problems, f"{len(def_pins)} pins with equal layers and shapes")

    # each signal pin on its edge and layer
    sides, horizontal, vertical = settings(arguments.settings)
    problems = []
    counts = {}
    for pin, shapes in sorted(lef_pins.items()):
        if pin in ("VDD", "VSS"):
            continue
        expected = next((edge for prefix, edge in sides if pin.startswith(prefix)), None)
        for layer, text in shapes:
            edge = side(db.Box.from_s(text), outline)
            wanted = horizontal if edge in ("west", "east") else vertical
            if edge != expected or layer != wanted:
                problems.append(f"{pin} on the {edge} edge on {layer}, expected {expected} on {wanted}")
            counts[edge] = counts.get(edge, 0) + 1
    result("pin sides", problems, ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items())))

    # supply pins on M9 alone
    problems = []
    for net in ("VDD", "VSS"):
        layers = {layer for layer, _ in lef_pins.get(net, set())}
        if layers != {"M9"}:
            problems.append(f"{net} pins on {sorted(layers) or 'no layer'}")
    result("supply pins", problems,
           f"VDD {len(lef_pins.get('VDD', ()))} and VSS {len(lef_pins.get('VSS', ()))} straps on M9")

    # obstructions over the die on M1 to M7, none on M9
    problems = []
    for number in range(1, 8):
        covered = layer_region(abstract, macro, f"M{number}.OBS")
        if not (db.Region(outline) - covered).is_empty():
            problems.append(f"M{number} obstruction leaves part of the die open")
    if not layer_region(abstract, macro, "M9.OBS").is_empty():
        problems.append("M9 carries an obstruction")
    result("obstructions", problems, "M1 to M7 blocked over the die, M9 free")

    if failures:
        print(f"check_abstract: {len(failures)} problems")
        sys.exit(1)
    print("check_abstract: the abstract matches the final DEF")


if __name__ == "__main__":
    main()
