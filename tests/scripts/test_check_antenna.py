"""Antenna check on small layouts"""

import os
import subprocess
import sys
import tempfile
import unittest

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_antenna.py")
CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)
# Input pins on Metal1, from the cells' LEF (um)
INVERTER_PIN = (0.31, 1.52, 0.625, 1.85)
DIODE_PIN = (0.38, 1.13, 0.63, 2.68)
WIRE_LENGTH = 300.0


def build(path, diode_layer):
    """An inverter whose input takes a long Metal2 wire, with a diode joined on the given layer or none"""
    layout = db.Layout()
    layout.read(CELLS)
    top = layout.create_cell("antenna_case")
    layer = {name: layout.layer(*name) for name in (METAL1, VIA1, METAL2, VIA2, METAL3)}

    def box(name, x1, y1, x2, y2):
        top.shapes(layer[name]).insert(db.DBox(x1, y1, x2, y2))

    def via1_on(pin, x):
        x1, y1, x2, y2 = pin
        cx, cy = x + (x1 + x2) / 2, (y1 + y2) / 2
        box(VIA1, cx - 0.095, cy - 0.095, cx + 0.095, cy + 0.095)
        box(METAL2, cx - 0.3, cy - 0.3, cx + 0.3, cy + 0.3)
        return cx, cy

    # Place the inverter and run the wire from its input
    top.insert(db.DCellInstArray(layout.cell("sg13g2_inv_1").cell_index(), db.DTrans(0, 0)))
    cx, cy = via1_on(INVERTER_PIN, 0.0)
    box(METAL2, cx - 0.2, cy, cx + 0.2, cy + WIRE_LENGTH)

    # Join a diode beside the inverter, on Metal2 or only through Metal3
    if diode_layer:
        x = 5.0
        top.insert(db.DCellInstArray(layout.cell("sg13g2_antennanp").cell_index(), db.DTrans(x, 0)))
        dx, dy = via1_on(DIODE_PIN, x)
        if diode_layer == "Metal2":
            box(METAL2, cx - 0.2, dy - 0.2, dx + 0.2, dy + 0.2)
        else:
            for px, py in ((cx, cy + 10.0), (dx, dy)):
                box(VIA2, px - 0.095, py - 0.095, px + 0.095, py + 0.095)
                box(METAL3, px - 0.3, py - 0.3, px + 0.3, py + 0.3)
            box(METAL2, dx - 0.2, dy - 0.2, dx + 0.2, dy + 0.2)
            box(METAL3, cx - 0.2, cy + 9.8, cx + 0.2, dy + 0.2)
            box(METAL3, cx - 0.2, dy - 0.2, dx + 0.2, dy + 0.2)
    layout.write(path)


class AntennaCheck(unittest.TestCase):
    def run_case(self, diode_layer):
        with tempfile.TemporaryDirectory() as work:
            gds = os.path.join(work, "case.gds")
            build(gds, diode_layer)
            print(f"\nCase with {'no diode' if not diode_layer else 'a diode on ' + diode_layer}", flush=True)
            result = subprocess.run([sys.executable, CHECK, gds, "antenna_case", work, "2"],
                                    capture_output=True, text=True)
            print(result.stdout + result.stderr, flush=True)
            return result

    def test_long_wire_without_diode(self):
        result = self.run_case(None)
        self.assertEqual(result.returncode, 1)
        self.assertRegex(result.stdout, r"FAIL Ant\.b_Metal2: \d+ markers")

    def test_diode_joined_only_above(self):
        result = self.run_case("Metal3")
        self.assertEqual(result.returncode, 1)
        self.assertRegex(result.stdout, r"FAIL Ant\.b_Metal2: \d+ markers")

    def test_diode_on_the_wire_layer(self):
        result = self.run_case("Metal2")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("Antenna check: PASS", result.stdout)


if __name__ == "__main__":
    unittest.main()
