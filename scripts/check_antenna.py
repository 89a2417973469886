#!/usr/bin/env python3
"""Antenna check of a GDS

Usage: check_antenna.py GDS TOPCELL WORKDIR [THREADS]
"""

import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# The kit's deck counts a net as protected when a diode is anywhere on it,
# even where only a higher metal joins the diode to the gate. The stricter
# form drops the diode flag and sets a layer's ratio to zero only where the
# diode is joined through that layer or below, so that every step of the
# metal stack is judged as it is made.
DIODE_FLAG = (r"area\(d\) > 0\.16 \? 1 : 0", "0")

# Each via's ratio is taken in the same net extraction as the metal below
# it, which halves the extractions on the whole chip. The nets are the same,
# because a via joins nothing more until the next metal is connected.
RATIO_LOOP = r"(?ms)^layers\.each do \|layer, ratio_name, var\|\n.*?^end\n"
RATIO_PAIRS = """layers.each_slice(2) do |pair|
  logger.info("Evaluating #{pair.map(&:first).join(' and ')} ratios")
  inputs = { 'd' => diode }
  puts_script = pair.map do |layer, ratio_name, var|
    connect(eval(previous.to_s), eval(layer.to_s))
    previous = layer
    inputs[var] = eval(layer.to_s)
    "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)"
  end
  antenna_ratios[pair.first[1]] = evaluate_nets(gate, inputs, puts_script.join('; '))
end
"""


def strict_deck(kit_decks):
    with open(os.path.join(kit_decks, "antenna.drc")) as handle:
        text = handle.read()
    for pattern, replacement in (DIODE_FLAG, (RATIO_LOOP, lambda match: RATIO_PAIRS)):
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            sys.exit(f"FAIL the kit's antenna deck has {count} places for /{pattern}/, not one")
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{kit_decks}'", text)
    if count != 1:
        sys.exit(f"FAIL the kit's antenna deck sets script_dir {count} times, not once")
    return text


def markers(report):
    """Marker count of each rule in a KLayout report database"""
    root = ElementTree.parse(report).getroot()
    counts = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            counts.setdefault(name.strip("'"), 0)
    items = root.find("items")
    if items is None:
        raise ValueError(f"{report} holds no item list")
    for item in items.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        counts[name] = counts.get(name, 0) + 1
    return counts


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    gds, top, work = sys.argv[1:4]
    threads = sys.argv[4] if len(sys.argv) == 5 else "4"
    if not os.path.isfile(gds) or not os.path.getsize(gds):
        sys.exit(f"FAIL {gds} is missing or empty")
    kit_decks = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), DECKS)
    os.makedirs(work, exist_ok=True)
    deck = os.path.join(work, "antenna_strict.drc")
    report = os.path.join(work, "antenna.lyrdb")
    log = os.path.join(work, "antenna.log")
    with open(deck, "w") as handle:
        handle.write(strict_deck(kit_decks))
    if os.path.exists(report):
        os.remove(report)

    # Run the stricter deck
    print(f"Antenna check of {gds} ({top}), {threads} threads", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}",
                                 "-rd", f"topcell={top}", "-rd", f"report={os.path.abspath(report)}",
                                 "-rd", f"threads={threads}"], stdout=handle, stderr=subprocess.STDOUT)
    print(f"  deck ran {time.time() - start:.0f} s, exit {result.returncode}, log {log}", flush=True)
    if result.returncode or not os.path.isfile(report):
        sys.exit(f"FAIL the antenna deck ended with exit {result.returncode} and {'a' if os.path.isfile(report) else 'no'} report")

    # Judge the markers
    try:
        counts = markers(report)
    except (ElementTree.ParseError, ValueError) as error:
        sys.exit(f"FAIL unreadable report: {error}")
    rules = sorted(counts)
    if not any(name.startswith("Ant.b") for name in rules):
        sys.exit(f"FAIL the report names no Ant.b rule ({', '.join(rules) or 'none'})")
    failed = {name: count for name, count in counts.items() if count}
    for name in sorted(failed):
        print(f"  FAIL {name}: {failed[name]} markers", flush=True)
    total = sum(failed.values())
    print(f"Antenna check: {'PASS' if not total else 'FAIL'}, {total} markers over {len(rules)} rules", flush=True)
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
