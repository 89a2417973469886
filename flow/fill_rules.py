"""Metal fill rules for the router's density fill.

Reads the platform's fill rules and writes a copy for this chip, in the build
folder. Metal2 carries the vertical routing between the cell rows and came to
27% with the platform's single 5 x 2 um fill shape (rule M2.j asks for 35%), so
Metal2 also takes 2 x 1 and 1 x 1 um shapes, 0.45 um from each other and from
the wiring. The kit's rules for Metal(n):filler: width 1 to 5 um (MFil.a1,
MFil.a2), 0.42 um to other fill and to metal (MFil.b, MFil.c). Every other
layer keeps the platform's rule.

Usage: python3 flow/fill_rules.py PLATFORM_FILL.json OUT.json
"""

import json
import sys

METAL2 = {
    "width": [5.0, 2.0, 1.0],
    "height": [2.0, 1.0, 1.0],
    "space_to_fill": 0.45,
    "space_to_non_fill": 0.45,
}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        rules = json.load(handle)
    layer = rules.get("layers", {}).get("Metal2", {}).get("non-opc")
    if layer is None:
        sys.exit("fill_rules: no Metal2 fill rule in " + sys.argv[1])
    layer.update(METAL2)
    with open(sys.argv[2], "w") as handle:
        json.dump(rules, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
