# Floorplan check on faulty layouts

import concurrent.futures
import os
import re
import subprocess
import sys
import tempfile
import time
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
FINAL_DEF = os.environ.get("FINAL_DEF", os.path.join(ROOT, "build", "flow", "results", "final.def"))
BANK = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
PLACEMENT = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
WORKERS = min(12, os.cpu_count() or 1)


def read_layout(path):
    layout = {"rows": [], "components": {}}
    with open(path) as text:
        lines = text.readlines()
    layout["lines"] = lines
    section = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("ROW "):
                layout["rows"].append(number)
            elif stripped.startswith(("COMPONENTS ", "NETS ")):
                section = stripped.split()[0]
                layout[section.lower() + "_start"] = number
            continue
        if stripped.startswith("END " + section):
            if section == "NETS":
                layout["nets_end"] = number
            section = None
            continue
        if section == "COMPONENTS":
            if stripped.startswith("- "):
                words = stripped.split()
                name, master, first = words[1], words[2], number
            if stripped.endswith(";"):
                layout["components"][name] = (master, first, number)
    return layout


class Faults:
    """Line edits that put one fault each into the layout"""

    def __init__(self, layout):
        self.layout = layout
        self.lines = layout["lines"]

    def text(self, edits, number):
        return edits.get(number, self.lines[number])

    def placement(self, name):
        if name not in self.layout["components"]:
            raise LookupError(f"{name} is not in the layout")
        _, first, last = self.layout["components"][name]
        for number in range(first, last + 1):
            match = PLACEMENT.search(self.lines[number])
            if match:
                return number, match
        raise LookupError(f"{name} is not placed")

    def delete(self, names):
        edits = {}
        for name in names:
            _, first, last = self.layout["components"][name]
            for number in range(first, last + 1):
                edits[number] = ""
        return edits

    def pad_moved(self):
        number, match = self.placement("pad_rx_data3")
        _, east = self.placement("pad_out_clk")
        moved = f"+ {match.group(1)} ( {east.group(2)} {match.group(3)} ) {east.group(4)}"
        return {number: self.lines[number].replace(match.group(0), moved)}

    def macro_flipped(self):
        for name, (master, _, _) in self.layout["components"].items():
            if master == BANK and "u_buffer0" in name:
                number, match = self.placement(name)
                flipped = match.group(0)[:-len(match.group(4))] + "FS"
                return {number: self.lines[number].replace(match.group(0), flipped)}
        raise LookupError("no 2048x64 macro of buffer 0")

    def spare_groups(self, keep_every):
        names = []
        for name in self.layout["components"]:
            match = re.match(r"^spare_(\d+)_", name)
            if match and (not keep_every or int(match.group(1)) % keep_every):
                names.append(name)
        if not names:
            raise LookupError("no spare cells (spare_<group>_<cell>) in the layout")
        print(f"  deleting {len(names)} spare cells", flush=True)
        return self.delete(names)

    def decap_cells(self, keep_every):
        decap = [name for name, (master, _, _) in self.layout["components"].items()
                 if master.startswith("sg13g2_decap_")]
        if not decap:
            raise LookupError("no decap cells in the layout")
        names = [name for index, name in enumerate(decap) if not keep_every or index % keep_every]
        print(f"  deleting {len(names)} of {len(decap)} decap cells", flush=True)
        return self.delete(names)

    def pin_removed(self, pin):
        # Take a scan flop's pin, since the clock gates have an SCE pin of their own
        number, match = self.find_net_line(rf"\( (\S+) {pin} \)", "sg13g2_sdf")
        print(f"  disconnecting {match.group(0)}", flush=True)
        return {number: self.lines[number].replace(match.group(0), "", 1)}

    def enable_inverted(self):
        # Swap the buffer (or inverter) that drives some scan flops' SCE for the
        # other kind, which inverts scan_en at those flops
        for master, pin, other, other_pin in (("sg13g2_buf", "X", "sg13g2_inv_1", "Y"),
                                              ("sg13g2_inv", "Y", "sg13g2_buf_1", "X")):
            try:
                number, match = self.find_net_line(rf"^\s*- \S+ (\( (?P<instance>\S+) {pin} \))(?=.*\$_\S* SCE \))",
                                                   master)
            except LookupError:
                continue
            driver = match.group("instance")
            first = self.layout["components"][driver][1]
            old_master = self.layout["components"][driver][0]
            print(f"  {driver}: {old_master} becomes {other}", flush=True)
            edits = {first: self.lines[first].replace(f" {old_master} ", f" {other} ", 1)}
            edits[number] = self.text(edits, number).replace(match.group(1), f"( {driver} {other_pin} )", 1)
            return edits
        raise LookupError("no buffer or inverter drives a scan flop's SCE")

    def find_net_line(self, pattern, master=""):
        expression = re.compile(pattern)
        for number in range(self.layout["nets_start"], self.layout["nets_end"]):
            for match in expression.finditer(self.lines[number]):
                instance = match.groupdict().get("instance") or (match.group(1) if match.re.groups else "")
                if not master or self.layout["components"].get(instance, ("",))[0].startswith(master):
                    return number, match
        raise LookupError(f"no net matches {pattern} on {master or 'any cell'}")

    def chains_unstitched(self):
        source, output = self.find_net_line(r"\( pad_scan_out0 c2p \)")
        target, tie = self.find_net_line(r"\( \S+ L_LO \)")
        edits = {source: self.lines[source].replace(output.group(0), "", 1)}
        edits[target] = self.text(edits, target).replace(tie.group(0), f"{tie.group(0)} {output.group(0)}", 1)
        return edits

    def hold_bypassed(self):
        # Move scan_out0 from the test_mode gate's output to its chain input
        source, output = self.find_net_line(r"\( pad_scan_out0 c2p \)")
        target, chain_end = self.find_net_line(r"\( scan_out_hold_0 A \)")
        edits = {source: self.lines[source].replace(output.group(0), "", 1)}
        edits[target] = self.text(edits, target).replace(chain_end.group(0), f"{chain_end.group(0)} {output.group(0)}", 1)
        return edits

    def upper_layer(self):
        number, match = self.find_net_line(r"(\+ ROUTED|NEW) Metal\d ")
        return {number: self.lines[number].replace(match.group(0), f"{match.group(1)} TopMetal1 ", 1)}

    def wide_core(self):
        # Double every row, which doubles the core width that the check derives from the rows
        edits = {}
        for number in self.layout["rows"]:
            words = self.lines[number].split()
            words[7] = str(2 * int(words[7]))
            edits[number] = " ".join(words) + "\n"
        if not edits:
            raise LookupError("no rows in the layout")
        return edits


# Name, fault and the FAIL line that it must raise
CASES = [
    ("pad_moved", "a west pad on the east side", Faults.pad_moved,
     r"pad_rx_data3 on the west side \(found east\)"),
    ("macro_flipped", "a buffer 0 bank mirrored", Faults.macro_flipped,
     r"buffer 0 banks in R0"),
    ("spares_thinned", "nine in ten spare groups deleted", lambda faults: faults.spare_groups(10),
     r"every cell within 250 um of a spare group"),
    ("spares_removed", "every spare group deleted", lambda faults: faults.spare_groups(0),
     r"spare groups placed"),
    # Decap fills the free sites (about 400% of the logic's area), so the
    # thinned layout keeps one decap cell in a thousand
    ("decap_thinned", "999 in 1,000 decap cells deleted", lambda faults: faults.decap_cells(1000),
     r"decap \d+ um2 is \d+\.\d+% of \d+ um2 of standard cells, at least 3%"),
    ("decap_removed", "every decap cell deleted", lambda faults: faults.decap_cells(0),
     r"decap 0 um2 is 0\.00% of"),
    ("chain_cut", "one scan input disconnected", lambda faults: faults.pin_removed("SCD"),
     r"chain \d runs from scan_in\d to scan_out\d"),
    ("chains_unstitched", "scan_out0 tied low", Faults.chains_unstitched,
     r"chain 0 runs from scan_in0 to scan_out0"),
    ("hold_bypassed", "scan_out0 driven from its chain's end, not the test_mode gate", Faults.hold_bypassed,
     r"chain 0 reaches scan_out0 through an AND gate with test_mode"),
    ("scan_enable_cut", "one scan enable disconnected", lambda faults: faults.pin_removed("SCE"),
     r"scan_en reaches \d+ of \d+ scan enables"),
    ("scan_enable_inverted", "one scan enable driver of the other polarity", Faults.enable_inverted,
     r"scan_en reaches every scan enable uninverted \(\d+ of \d+ inverted\)"),
    ("upper_layer", "a signal wire on TopMetal1", Faults.upper_layer,
     r"signal wires only on Metal1 to Metal5 \(.*TopMetal1"),
    ("wide_core", "rows twice as long", Faults.wide_core,
     r"utilization \d+\.\d% within \d+\.\d points of 52\.0%"),
]


def write_copy(lines, edits, path):
    with open(path, "w") as copy:
        start = 0
        for number in sorted(edits):
            copy.writelines(lines[start:number])
            copy.write(edits[number])
            start = number + 1
        copy.writelines(lines[start:])


def run_check(path):
    began = time.time()
    result = subprocess.run([sys.executable, CHECK, path], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, time.time() - began


class CheckFloorplanTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.results = {}
        cls.problems = {}
        if not os.path.isfile(FINAL_DEF):
            return
        began = time.time()
        print(f"\nReading {FINAL_DEF}", flush=True)
        layout = read_layout(FINAL_DEF)
        faults = Faults(layout)
        print(f"  {len(layout['lines'])} lines, {len(layout['components'])} components in {time.time() - began:.0f} s",
              flush=True)

        # Write one copy a fault and check them alongside the unchanged layout
        with tempfile.TemporaryDirectory() as scratch, \
                concurrent.futures.ThreadPoolExecutor(max_workers=WORKERS) as pool:
            jobs = {"unchanged": pool.submit(run_check, FINAL_DEF)}
            for name, description, fault, _ in CASES:
                print(f"Writing {name}: {description}", flush=True)
                try:
                    edits = fault(faults)
                except LookupError as error:
                    cls.problems[name] = str(error)
                    continue
                path = os.path.join(scratch, f"{name}.def")
                write_copy(layout["lines"], edits, path)
                jobs[name] = pool.submit(run_check, path)
            for name, job in jobs.items():
                cls.results[name] = job.result()
                status, output, seconds = cls.results[name]
                print(f"Checked {name}: exit {status} after {seconds:.0f} s", flush=True)
                for line in output.splitlines():
                    if "FAIL  " in line or "Error" in line:
                        print(f"  {line.strip()}", flush=True)
        print(f"All checks done in {time.time() - began:.0f} s", flush=True)

    def result(self, name):
        self.assertTrue(os.path.isfile(FINAL_DEF), f"{FINAL_DEF} is missing, so the check cannot be tested")
        self.assertNotIn(name, self.problems, self.problems.get(name))
        return self.results[name]

    def test_unchanged(self):
        status, output, _ = self.result("unchanged")
        failed = "\n".join(line for line in output.splitlines() if "FAIL" in line or "Error" in line)
        self.assertEqual(status, 0, f"the unchanged layout fails the check:\n{failed}")
        self.assertIn("Floorplan check: passed", output)

    def caught(self, name):
        pattern = next(case[3] for case in CASES if case[0] == name)
        status, output, _ = self.result(name)
        _, unchanged, _ = self.result("unchanged")
        self.assertNotRegex(unchanged, re.compile(rf"^  FAIL  {pattern}", re.MULTILINE),
                            "the unchanged layout fails this check already")
        self.assertNotEqual(status, 0, f"{name} passes the check")
        self.assertRegex(output, re.compile(rf"^  FAIL  {pattern}", re.MULTILINE),
                         f"{name} lacks its FAIL line:\n" +
                         "\n".join(line for line in output.splitlines() if "FAIL" in line or "Error" in line))

    def test_pad_moved(self):
        self.caught("pad_moved")

    def test_macro_flipped(self):
        self.caught("macro_flipped")

    def test_spares_thinned(self):
        self.caught("spares_thinned")

    def test_spares_removed(self):
        self.caught("spares_removed")

    def test_decap_thinned(self):
        self.caught("decap_thinned")

    def test_decap_removed(self):
        self.caught("decap_removed")

    def test_chain_cut(self):
        self.caught("chain_cut")

    def test_chains_unstitched(self):
        self.caught("chains_unstitched")

    def test_hold_bypassed(self):
        self.caught("hold_bypassed")

    def test_scan_enable_cut(self):
        self.caught("scan_enable_cut")

    def test_scan_enable_inverted(self):
        self.caught("scan_enable_inverted")

    def test_upper_layer(self):
        self.caught("upper_layer")

    def test_wide_core(self):
        self.caught("wide_core")


if __name__ == "__main__":
    unittest.main()
