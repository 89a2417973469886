# Activ, GatPoly, Metal1 and Metal2 fill for the final GDS.
#
# The router's database carries the metal fill of the core; the device layers
# are filled here, in the GDS alone, as shapes of the design's top cell. Fill stands only
# where no cell does: every instance of the top cell (standard cells, fillers,
# macros, pads, bond pads and vias) keeps it out by the widest spacing that the
# kit's filler rules ask of device shapes (1.5 um, AFil.i), and it stays inside
# the seal ring. What is left is the band between the core and the pad ring,
# the band between the pads and the seal ring, and the macros' halos.
#
# A fill tile holds one Activ:filler square and one GatPoly:filler bar beside
# it, 1.0 um apart, so that no poly fill crosses active fill: 8.0 x 5.0 um
# tiles first, then 5.0 x 3.0 um tiles in what is left. Each shape keeps
# 0.5 um inside its tile, so shapes of two tiles stand 1.0 um apart. Rule
# values are read from the kit's rule file at run time, and each tile is held
# to AFil.a, AFil.a1, AFil.b, GFil.a, GFil.b and GFil.c before it is used.
#
# Metal1 and Metal2 fill goes into the same bands, where the router put none:
# the pads hold 0-6% Metal2 over their 200 um depth, so that the 800 um
# windows along the pad rows came to 19-26% Metal2 (MFil.h: at least 25%).
# A metal square keeps 1.0 um from every instance of the top cell and 0.6 um
# from any metal of its layer, fill included (MFil.c: 0.42 um): 4.0 um squares
# on a 5.0 um pitch first, then 2.0 um squares on a 3.0 um pitch, held to the
# rule file's MFil.a1 (2.0 um), MFil.a2 and MFil.b (0.6 um). Metal3 to Metal5 are left to the router's fill, since the pads
# already hold about 80% of them.
#
# Usage: klayout -zz -r flow/fill_devices.py -rd input=IN.gds -rd output=OUT.gds
#        [-rd report=FILL.rpt]
# Exits 1 without a seal ring, without a single top cell, or when nothing fits.

import json
import os
import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
NOFILL = [(1, 23), (5, 23)]
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (26, 0), (31, 0),
                 (32, 0), (46, 21), (28, 0)]

# (width, height, Activ box, GatPoly box), in um
TILES = [
    (8.0, 5.0, (0.5, 0.5, 4.5, 4.5), (5.5, 0.5, 7.5, 4.5)),
    (5.0, 3.0, (0.5, 0.5, 2.5, 2.5), (3.5, 0.5, 4.5, 2.5)),
]
SHAPE_SPACE = 1.0
SEAL_CLEARANCE = 2.0

# Metal fill: (name, drawn layer, filler layer), and (pitch, square) in um
METALS = [("Metal1", (8, 0), (8, 22)), ("Metal2", (10, 0), (10, 22))]
METAL_EXTRA = [2, 25]  # pin and text datatypes, also kept clear
METAL_TILES = [(5.0, 4.0), (3.0, 2.0)]
METAL_INSTANCE_CLEARANCE = 1.0
METAL_CLEARANCE = 0.6


def fail(message):
    print("fill_devices: FAIL: " + message)
    sys.exit(1)


def rules():
    path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech",
                        "klayout", "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
    with open(path) as handle:
        data = json.load(handle)
    for key in ("drc_rules", "rules"):
        if key in data:
            return data[key]
    return data


def check_tile(r, tile):
    """A tile must keep the kit's filler widths and spaces."""
    width, height, a, g = tile
    eps = 1e-6
    inside = all(0.5 - eps <= v for v in (a[0], a[1], g[0], g[1])) and \
        a[2] <= width - 0.5 + eps and g[2] <= width - 0.5 + eps and \
        a[3] <= height - 0.5 + eps and g[3] <= height - 0.5 + eps
    checks = [
        ("a 0.5 um margin inside the tile", inside),
        ("AFil.a max width", max(a[2] - a[0], a[3] - a[1]) <= r["AFil_a"] + eps),
        ("AFil.a1 min width", min(a[2] - a[0], a[3] - a[1]) >= r["AFil_a1"] - eps),
        ("AFil.b space", SHAPE_SPACE >= r["AFil_b"] - eps),
        ("GFil.a max width", max(g[2] - g[0], g[3] - g[1]) <= r["GFil_a"] + eps),
        ("GFil.b min width", min(g[2] - g[0], g[3] - g[1]) >= r["GFil_b"] - eps),
        ("GFil.c space", SHAPE_SPACE >= r["GFil_c"] - eps),
        ("poly fill beside active fill", g[0] - a[2] >= SHAPE_SPACE - eps),
    ]
    for name, ok in checks:
        if not ok:
            fail("fill tile %.1f x %.1f breaks %s" % (width, height, name))


def check_metal_tiles(r):
    """A metal square must keep the kit's filler widths and spaces."""
    eps = 1e-6
    for pitch, square in METAL_TILES:
        checks = [
            ("MFil.a1 min width", square >= r["MFil_a1"] - eps),
            ("MFil.a2 max width", square <= r["MFil_a2"] + eps),
            ("MFil.b space", pitch - square >= r["MFil_b"] - eps),
            ("MFil.c space", METAL_CLEARANCE >= r["MFil_c"] - eps),
        ]
        for name, ok in checks:
            if not ok:
                fail("metal fill square %.1f um on %.1f um breaks %s" % (square, pitch, name))


def main():
    source = globals().get("input")
    target = globals().get("output")
    report = globals().get("report")
    if not source or not target:
        fail("give -rd input=... -rd output=...")
    r = rules()
    for tile in TILES:
        check_tile(r, tile)
    keep = max(float(r["AFil_i"]), float(r["AFil_c"]), float(r["GFil_d"]),
               float(r["GFil_e"]), float(r["AFil_d"]))

    layout = db.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("expected one top cell, found %d" % len(tops))
    top = tops[0]
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    def layer(pair):
        return layout.layer(pair[0], pair[1])

    seal = db.Region(top.begin_shapes_rec(layer(EDGE_SEAL))).merged()
    if seal.is_empty():
        fail("no seal ring (EdgeSeal) in " + source)
    inner = db.Region()
    for polygon in seal.each():
        for hole in range(polygon.holes()):
            inner.insert(db.Polygon(list(polygon.each_point_hole(hole))))
    if inner.is_empty():
        fail("the seal ring encloses nothing")
    inner = inner.merged().sized(-um(SEAL_CLEARANCE))
    die = top.bbox()

    # Every instance keeps fill out, apart from the seal ring (fill stays
    # inside it), the router's metal fill and the vias, which are no cells of
    # the database; the last two may hold no device layer
    device_indexes = [layer(pair) for pair in DEVICE_LAYERS]

    def has_devices(cell):
        return any(not cell.begin_shapes_rec(index).at_end() for index in device_indexes)

    keepout = db.Region()
    skipped = {}
    count = 0
    for inst in top.each_inst():
        child = layout.cell(inst.cell_index)
        box = inst.bbox()
        if box == die or child.name.endswith("_DEF_FILL") or child.name.startswith("VIA_"):
            if child.name not in skipped:
                if box != die and has_devices(child):
                    fail("%s holds a device layer" % child.name)
                skipped[child.name] = 0
            skipped[child.name] += 1
            continue
        keepout.insert(box)
        count += 1
    if count == 0:
        fail("no instances in " + top.name)
    instance_boxes = keepout.merged()
    for pair in DEVICE_LAYERS:
        keepout.insert(top.shapes(layer(pair)))
    for pair in NOFILL:
        keepout.insert(db.Region(top.begin_shapes_rec(layer(pair))))
    keepout = keepout.merged().sized(um(keep))

    region = (inner - keepout).merged()

    # Tiles on a grid from the die's origin, the larger first
    activ_shapes = top.shapes(layer(ACTIV_FILL))
    poly_shapes = top.shapes(layer(GATPOLY_FILL))
    placed = []
    activ_area = 0.0
    poly_area = 0.0
    left = region
    for width, height, a, g in TILES:
        tile = layout.create_cell("sumo_topaz_device_fill_tile")
        holder = layout.create_cell("sumo_topaz_device_fill_holder")
        footprint = db.Box(0, 0, um(width), um(height))
        remaining = db.Region()
        holder.fill_region(left, tile.cell_index(), footprint, db.Point(0, 0), remaining,
                           db.Vector(0, 0), None)
        count_tiles = 0
        # Shapes go into the top cell itself, not under a cell of their own
        for inst in holder.each_inst():
            for t in inst.cell_inst.each_trans():
                activ_shapes.insert(db.Box(*[um(v) for v in a]).transformed(t))
                poly_shapes.insert(db.Box(*[um(v) for v in g]).transformed(t))
                count_tiles += 1
        layout.delete_cell(holder.cell_index())
        layout.delete_cell(tile.cell_index())
        placed.append((width, height, count_tiles))
        activ_area += count_tiles * (a[2] - a[0]) * (a[3] - a[1])
        poly_area += count_tiles * (g[2] - g[0]) * (g[3] - g[1])
        left = remaining
    if sum(n for _, _, n in placed) == 0:
        fail("no fill tile fits")

    # Metal squares, layer by layer, clear of every instance and of the
    # layer's own shapes in the band (wires, vias, the router's fill and the
    # seal ring), as the recursive search over the band delivers them
    check_metal_tiles(r)
    zone = (inner - instance_boxes.sized(um(METAL_INSTANCE_CLEARANCE))).merged()
    metal_lines = []
    for name, drawn, filler in METALS:
        blockers = db.Region()
        for datatype in [drawn[1], filler[1]] + METAL_EXTRA:
            index = layout.find_layer(drawn[0], datatype)
            if index is None:
                continue
            blockers.insert(db.RecursiveShapeIterator(layout, top, index, zone, False))
        free = (zone - blockers.merged().sized(um(METAL_CLEARANCE))).merged()
        shapes = top.shapes(layer(filler))
        left = free
        area = 0.0
        counts = []
        for pitch, square in METAL_TILES:
            tile = layout.create_cell("sumo_topaz_metal_fill_tile")
            holder = layout.create_cell("sumo_topaz_metal_fill_holder")
            footprint = db.Box(0, 0, um(pitch), um(pitch))
            margin = (pitch - square) / 2.0
            remaining = db.Region()
            holder.fill_region(left, tile.cell_index(), footprint, db.Point(0, 0), remaining,
                               db.Vector(0, 0), None)
            placed_squares = 0
            for inst in holder.each_inst():
                for t in inst.cell_inst.each_trans():
                    shapes.insert(db.Box(um(margin), um(margin), um(margin + square),
                                         um(margin + square)).transformed(t))
                    placed_squares += 1
            layout.delete_cell(holder.cell_index())
            layout.delete_cell(tile.cell_index())
            counts.append((pitch, square, placed_squares))
            area += placed_squares * square * square
            left = remaining
        if sum(n for _, _, n in counts) == 0:
            fail("no %s fill square fits" % name)
        metal_lines.append("%s:filler added: %.4f mm2 in %.4f mm2 of free band (%s)" % (
            name, area / 1e6, free.area() * dbu * dbu / 1e6,
            ", ".join("%d of %.1f um" % (n, sq) for _, sq, n in counts)))

    die_area = die.width() * die.height() * dbu * dbu
    lines = [
        "top cell %s, die %.1f x %.1f um" % (top.name, die.width() * dbu, die.height() * dbu),
        "instances kept out: %d (margin %.2f um); not counted: %d vias, %s" % (
            count, keep, sum(n for name, n in skipped.items() if name.startswith("VIA_")),
            ", ".join(name for name in skipped if not name.startswith("VIA_"))),
        "fill region: %.4f mm2" % (region.area() * dbu * dbu / 1e6),
        "tiles: " + ", ".join("%d of %.1f x %.1f um" % (n, w, h) for w, h, n in placed),
        "Activ:filler added: %.4f mm2 (%.2f%% of the die)" % (activ_area / 1e6, 100 * activ_area / die_area),
        "GatPoly:filler added: %.4f mm2 (%.2f%% of the die)" % (poly_area / 1e6, 100 * poly_area / die_area),
    ] + metal_lines
    for line in lines:
        print("fill_devices: " + line)
    if report:
        with open(report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(target, options)


main()
