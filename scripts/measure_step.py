#!/usr/bin/env python3
"""Step wall time and memory

Usage: measure_step.py LOG STEP COMMAND [ARGUMENT ...]
"""

import os
import subprocess
import sys
import time

INTERVAL_S = 2.0


def meminfo():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, value = line.split(":", 1)
            values[name] = int(value.split()[0])
    return values


def tree_rss_kb(root):
    """Resident memory of a process and all its descendants"""
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        pid = int(entry)
        children.setdefault(int(fields[1]), []).append(pid)
        rss[pid] = int(fields[21]) * os.sysconf("SC_PAGE_SIZE") // 1024
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    log, step, command = sys.argv[1], sys.argv[2], sys.argv[3:]
    start = time.time()
    process = subprocess.Popen(command)
    peak_tree = peak_used = peak_swap = 0
    while process.poll() is None:
        info = meminfo()
        peak_used = max(peak_used, info["MemTotal"] - info["MemAvailable"])
        peak_swap = max(peak_swap, info["SwapTotal"] - info["SwapFree"])
        peak_tree = max(peak_tree, tree_rss_kb(process.pid))
        time.sleep(INTERVAL_S)
    wall = time.time() - start
    line = (f"{time.strftime('%Y-%m-%d %H:%M:%S', time.localtime(start))}  {step:<24} "
            f"wall {wall:8.0f} s  peak tree {peak_tree / 1048576:5.1f} GB  "
            f"peak in use {peak_used / 1048576:5.1f} GB  swap {peak_swap / 1048576:4.1f} GB  exit {process.returncode}")
    print(f"Step {line}", flush=True)
    os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
    with open(log, "a") as handle:
        handle.write(line + "\n")
    sys.exit(process.returncode)


if __name__ == "__main__":
    main()
