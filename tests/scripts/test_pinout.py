# Pinout check on faulty layouts

import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "pinout.py")
FINAL_DEF = os.environ.get("FINAL_DEF", os.path.join(ROOT, "build", "flow", "results", "final.def"))
PLACEMENT = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")


def read_head(path):
    """Lines up to the end of the PINS section, and the byte offset of the rest"""
    lines, offset = [], 0
    with open(path, "rb") as layout:
        for raw in layout:
            lines.append(raw.decode())
            offset += len(raw)
            if raw.startswith(b"END PINS"):
                return lines, offset
    raise LookupError(f"{path} has no PINS section")


class Faults:
    """Edits of the DEF's head that put one fault each into the layout"""

    def __init__(self, lines):
        self.lines = lines

    def component(self, name):
        for number, line in enumerate(self.lines):
            words = line.split()
            if len(words) > 2 and words[0] == "-" and words[1] == name:
                return number, PLACEMENT.search(line)
        raise LookupError(f"{name} is not in the layout")

    def pin_placement(self, name):
        start = next((number for number, line in enumerate(self.lines)
                      if line.split()[:3] == ["-", name, "+"]), None)
        if start is None:
            raise LookupError(f"port {name} is not in the layout")
        for number in range(start, len(self.lines)):
            match = PLACEMENT.search(self.lines[number])
            if match:
                return number, match
        raise LookupError(f"port {name} is not placed")

    def count_changed(self, section, change):
        number = next(number for number, line in enumerate(self.lines) if line.startswith(section + " "))
        total = int(self.lines[number].split()[1])
        return {number: f"{section} {total + change} ;\n"}

    def moved(self, number, match, beside):
        moved = f"+ {match.group(1)} ( {beside.group(2)} {match.group(3)} ) {beside.group(4)}"
        return {number: self.lines[number].replace(match.group(0), moved, 1)}

    def pad_moved(self):
        # Move rx_data[3], its bond pad and its port across to the east pads' column
        edits = {}
        for name, east in (("pad_rx_data3", "pad_out_clk"), ("IO_BOND_pad_rx_data3", "IO_BOND_pad_out_clk")):
            edits.update(self.moved(*self.component(name), self.component(east)[1]))
        edits.update(self.moved(*self.pin_placement("rx_data[3]"), self.pin_placement("out_clk")[1]))
        return edits

    def pad_deleted(self):
        edits = {self.component(name)[0]: "" for name in ("pad_rx_data3", "IO_BOND_pad_rx_data3")}
        edits.update(self.count_changed("COMPONENTS", -2))
        return edits

    def supply_swapped(self):
        number, _ = self.component("pad_vss_e")
        return {number: self.lines[number].replace(" sg13g2_IOPadVss ", " sg13g2_IOPadVdd ", 1)}

    def pad_added(self):
        # Copy test_mode's pad, bond pad and port 100 um further east as spare_in
        edits = {}
        added = []
        for name in ("pad_test_mode", "IO_BOND_pad_test_mode"):
            number, match = self.component(name)
            shifted = f"+ {match.group(1)} ( {int(match.group(2)) + 100000} {match.group(3)} ) {match.group(4)}"
            added.append(self.lines[number].replace(match.group(0), shifted).replace("test_mode", "spare_in"))
        first, _ = self.component("pad_test_mode")
        edits[first] = self.lines[first] + "".join(added)
        edits.update(self.count_changed("COMPONENTS", 2))

        start = next(number for number, line in enumerate(self.lines) if line.split()[:3] == ["-", "test_mode", "+"])
        end = next(number for number in range(start, len(self.lines)) if self.lines[number].rstrip().endswith(";"))
        pin = "".join(self.lines[start:end + 1]).replace("test_mode", "spare_in")
        match = PLACEMENT.search(pin)
        pin = pin.replace(match.group(0), f"+ {match.group(1)} ( {int(match.group(2)) + 100000} {match.group(3)} ) "
                                          f"{match.group(4)}")
        edits[end] = self.lines[end] + pin
        edits.update(self.count_changed("PINS", 1))
        return edits


# Name, fault and the FAIL lines that it must raise
CASES = [
    ("pad_moved", "rx_data[3] on the east side", Faults.pad_moved,
     [r"rx_data\[3\] on the east side, the port table puts it on the west"]),
    ("pad_deleted", "rx_data[3]'s pad and bond pad deleted", Faults.pad_deleted,
     [r"rx_data\[3\] has no pad", r"64 of 65 pads"]),
    ("supply_swapped", "an east VSS pad made a VDD pad", Faults.supply_swapped,
     [r"6 VDD pads, 5 in the port table", r"4 VSS pads, 5 in the port table",
      r"pad_vss_e \(sg13g2_IOPadVdd\) carries VSS, not VDD"]),
    ("pad_added", "an input pad spare_in beside test_mode", Faults.pad_added,
     [r"extra pad pad_spare_in for spare_in, which the port table lacks", r"66 of 65 pads"]),
]


def write_copy(lines, edits, offset, source, path):
    with open(path, "w") as copy:
        copy.writelines(edits.get(number, line) for number, line in enumerate(lines))
    with open(source, "rb") as rest, open(path, "ab") as copy:
        rest.seek(offset)
        shutil.copyfileobj(rest, copy, 1 << 22)


def run_check(path):
    result = subprocess.run([sys.executable, SCRIPT, path], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class PinoutTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.results = {}
        cls.problems = {}
        if not os.path.isfile(FINAL_DEF):
            return
        began = time.time()
        print(f"\nReading {FINAL_DEF}", flush=True)
        lines, offset = read_head(FINAL_DEF)
        faults = Faults(lines)
        cls.results["unchanged"] = run_check(FINAL_DEF)
        print(f"Checked unchanged: exit {cls.results['unchanged'][0]}", flush=True)

        # Write one copy a fault and check each
        with tempfile.TemporaryDirectory() as scratch:
            for name, description, fault, _ in CASES:
                print(f"Writing {name}: {description}", flush=True)
                try:
                    edits = fault(faults)
                except LookupError as error:
                    cls.problems[name] = str(error)
                    continue
                path = os.path.join(scratch, f"{name}.def")
                write_copy(lines, edits, offset, FINAL_DEF, path)
                cls.results[name] = run_check(path)
                os.remove(path)
                status, output = cls.results[name]
                print(f"Checked {name}: exit {status}", flush=True)
                for line in output.splitlines():
                    if "FAIL  " in line or "Error" in line:
                        print(f"  {line.strip()}", flush=True)
        print(f"All checks done in {time.time() - began:.0f} s", flush=True)

    def result(self, name):
        self.assertTrue(os.path.isfile(FINAL_DEF), f"{FINAL_DEF} is missing, so the pinout check cannot be tested")
        self.assertNotIn(name, self.problems, self.problems.get(name))
        return self.results[name]

    def test_unchanged(self):
        status, output = self.result("unchanged")
        failed = "\n".join(line for line in output.splitlines() if "FAIL" in line or "Error" in line)
        self.assertEqual(status, 0, f"the unchanged layout fails the pinout check:\n{failed}")
        self.assertIn("Pinout check: passed", output)
        self.assertIn("ok    65 of 65 pads", output)

    def caught(self, name):
        patterns = next(case[3] for case in CASES if case[0] == name)
        status, output = self.result(name)
        self.assertNotEqual(status, 0, f"{name} passes the pinout check")
        self.assertIn("Pinout check: ", output)
        for pattern in patterns:
            self.assertRegex(output, re.compile(rf"^  FAIL  {pattern}$", re.MULTILINE),
                             f"{name} lacks its FAIL line:\n" +
                             "\n".join(line for line in output.splitlines() if "FAIL" in line or "Error" in line))

    def test_pad_moved(self):
        self.caught("pad_moved")

    def test_pad_deleted(self):
        self.caught("pad_deleted")

    def test_supply_swapped(self):
        self.caught("supply_swapped")

    def test_pad_added(self):
        self.caught("pad_added")


if __name__ == "__main__":
    unittest.main()
