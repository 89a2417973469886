"""Metal fill rules for the router's density fill.

Reads the platform's fill rules and writes a copy for this chip, in the build
folder. With the platform's single 5 x 2 um fill shape, 1.0 um from the wiring
and 1.2 um from other fill, Metal2 came to 27% of the die (rule M2.j asks for
35%), and Metal3 to Metal5 to 16-20% in the 800 um windows over the densest
logic (rule MFil.h asks for 25%), where the wiring leaves no room for so large
a shape. Metal2 to Metal5 therefore also take smaller shapes (2 x 1 and
1 x 1 um, turned like the platform's shape of each layer), 0.45 um from the
wiring. Fill stands 0.45 um from other fill on Metal2, 0.6 um on Metal3 and
Metal4, and keeps the platform's 1.2 um on Metal5: where nothing but fill
stands (the band inside the pad ring, and Metal5 over the macros), the denser
packing would bring the 800 um windows that also hold the pads' own metal
(about 80% on Metal3 to Metal5) near the 75% maximum (MFil.k), and Metal5 near
the 60% maximum for the die (M5.k). The kit's rules for Metal(n):filler: width
1 to 5 um (MFil.a1, MFil.a2), 0.42 um to other fill and to metal (MFil.b,
MFil.c). Metal1, TopMetal1 and TopMetal2 keep the platform's rule.

A first pass puts 5 x 5 um squares, the largest that MFil.a2 allows, on
Metal2 to Metal5 wherever they fit, and the rules above then fill the rest.
The squares stand far enough apart that open ground packs as densely as it
did with the platform's shape alone (about 74% on Metal2, 69% on Metal3 and
Metal4, 51% on Metal5), while the layout carries about a third fewer fill
shapes, which the sign-off decks and the GDS must each read.

Usage: python3 flow/fill_rules.py PLATFORM_FILL.json OUT.json LARGE_OUT.json
"""

import json
import sys

SPACE_TO_WIRING = 0.45
# Layers whose platform shape is wide (5 x 2) and those whose shape is tall (2 x 5)
WIDE = {"width": [5.0, 2.0, 1.0], "height": [2.0, 1.0, 1.0]}
TALL = {"width": [2.0, 1.0, 1.0], "height": [5.0, 2.0, 1.0]}
LAYERS = {"Metal2": WIDE, "Metal3": TALL, "Metal4": WIDE, "Metal5": TALL}
SPACE_TO_FILL = {"Metal2": 0.45, "Metal3": 0.6, "Metal4": 0.6, "Metal5": 1.2}
SQUARE = 5.0
SQUARE_SPACE = {"Metal2": 0.8, "Metal3": 1.0, "Metal4": 1.0, "Metal5": 2.0}


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        rules = json.load(handle)
    large = json.loads(json.dumps(rules))
    for name, shapes in LAYERS.items():
        layer = rules.get("layers", {}).get(name, {}).get("non-opc")
        if layer is None:
            sys.exit("fill_rules: no %s fill rule in %s" % (name, sys.argv[1]))
        platform = (layer["width"][0], layer["height"][0])
        if platform != (shapes["width"][0], shapes["height"][0]):
            sys.exit("fill_rules: the platform's %s shape is %s x %s um, not %s x %s" % (
                name, platform[0], platform[1], shapes["width"][0], shapes["height"][0]))
        layer.update(shapes)
        layer["space_to_fill"] = SPACE_TO_FILL[name]
        layer["space_to_non_fill"] = SPACE_TO_WIRING
    with open(sys.argv[2], "w") as handle:
        json.dump(rules, handle, indent=1)
        handle.write("\n")

    # Write the first pass, squares alone on Metal2 to Metal5
    for name in list(large["layers"]):
        if name not in LAYERS:
            del large["layers"][name]
            continue
        large["layers"][name]["non-opc"].update({"width": [SQUARE], "height": [SQUARE],
                                                 "space_to_fill": SQUARE_SPACE[name],
                                                 "space_to_non_fill": SPACE_TO_WIRING})
    with open(sys.argv[3], "w") as handle:
        json.dump(large, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
