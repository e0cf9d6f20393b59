import argparse
import sys

import klayout.db as db

# stream numbers of the kit's metal layers
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
LABEL = 2


def parse_arguments():
    parser = argparse.ArgumentParser(description="Read the hand-off GDS in KLayout and find the abstract's pins in it.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    failures = []

    def result(name, problems, detail):
        print(f"{'FAIL' if problems else 'PASS'} {name}: {problems[0] if problems else detail}"
              + (f" ({len(problems)} in all)" if len(problems) > 1 else ""))
        failures.extend(problems)

    stream = db.Layout()
    stream.read(arguments.gds)
    options = db.LoadLayoutOptions()
    options.lefdef_config.pin_property_name = "pin"
    abstract = db.Layout()
    abstract.read(arguments.lef, options)
    macro = abstract.cell(arguments.top)
    if macro is None:
        sys.exit(f"error: {arguments.lef} has no macro {arguments.top}")

    # one top cell, the block, over the abstract's outline
    tops = [cell.name for cell in stream.top_cells()]
    result("top cell", [] if tops == [arguments.top] else [f"top cells {tops}"], f"{arguments.top} alone")
    box = stream.cell(arguments.top).dbbox() if arguments.top in tops else db.DBox()
    outline = macro.dbbox()
    result("outline", [] if box == outline else [f"GDS {box}, LEF {outline}"], f"{box.width():.3f} x {box.height():.3f} um")

    # every pin of the abstract labelled in its own shape on its own layer
    labels = {}
    for layer, number in METALS.items():
        index = stream.find_layer(number, LABEL)
        if index is None or arguments.top not in tops:
            continue
        for shape in stream.cell(arguments.top).shapes(index).each(db.Shapes.STexts):
            labels.setdefault(shape.text_string, []).append((layer, shape.dtext.position()))
    pins = {}
    for index in abstract.layer_indexes():
        name = abstract.get_info(index).name
        if name.endswith(".PIN"):
            for shape in macro.shapes(index).each():
                pins.setdefault(shape.property("pin"), []).append((name[:-4], shape.dbbox()))
    problems = []
    for pin, shapes in sorted(pins.items()):
        found = labels.get(pin, [])
        if not any(layer == label_layer and box.contains(point) for layer, box in shapes for label_layer, point in found):
            problems.append(f"{pin} has no label in its LEF shape")
    problems += [f"label {label} names no pin of the abstract" for label in sorted(set(labels) - set(pins))]
    result("pin labels", problems, f"{len(pins)} pins of the abstract labelled on their layers")

    if failures:
        print(f"check_gds: {len(failures)} problems")
        sys.exit(1)
    print("check_gds: the GDS carries the abstract's outline and pins")


if __name__ == "__main__":
    main()
