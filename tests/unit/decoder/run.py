#!/usr/bin/env python3
# Decoder unit tests

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
RTL = os.path.join(ROOT, "rtl")
BUILD = os.path.join(ROOT, "build", "dec")

GF = ["gf_mul.sv", "gf_scale.sv", "gf_inv.sv"]
PIPELINE = ["decode_ctrl.sv", "syndrome_lanes.sv", "erasure_gen.sv", "kes.sv", "chien_forney.sv",
            "writeback.sv", "bis_decoder.sv", "clock_gate.sv"] + GF
UNITS = {
    "kes": ["kes.sv", "gf_mul.sv"],
    "chien_forney": ["chien_forney.sv"] + GF,
    "syndrome_lanes": ["syndrome_lanes.sv", "erasure_gen.sv"] + GF,
    "writeback": ["writeback.sv"],
    "bis_decoder": ["bis_decoder.sv"],
    "decode_ctrl": PIPELINE,
}
CLUSTERS = ["mixed", "erasures"]
LANES_UNITS = ["chien_forney", "syndrome_lanes", "decode_ctrl"]


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=BUILD).returncode


def simulate(unit, objects, arguments, log):
    status = run([os.path.join(BUILD, objects, f"Vtb_{unit}")] + arguments, log)
    with open(log) as handle:
        summary = [line.strip() for line in handle if "passed" in line or "error" in line or "failed:" in line]
    for line in summary[:12]:
        print(f"  {line}", flush=True)
    return status == 0 and any(" 0 failed" in line for line in summary)


def test(unit, lanes, seed, corrupt):
    runs = []
    if unit != "kes" and unit != "chien_forney":
        runs = [(scenario, [f"+prefix={scenario}"]) for scenario in CLUSTERS]
    else:
        print(f"{unit}: generating vectors (seed {seed})", flush=True)
        vectors = os.path.join(BUILD, f"{unit}_vectors.hex")
        command = [sys.executable, os.path.join(HERE, "vectors.py"), unit, vectors, "--seed", str(seed)]
        if corrupt:
            command.append("--corrupt")
        subprocess.run(command, check=True)
        with open(vectors) as handle:
            count = sum(1 for line in handle if line.strip())
        runs.append((f"{count} vectors", [f"+count={count}"]))

    # Units without lanes run once
    tag = f"{unit} at LANES = {lanes}" if unit in LANES_UNITS else unit
    objects = f"{unit}_lanes{lanes}_obj" if unit in LANES_UNITS else f"{unit}_obj"
    print(f"{tag}: building the testbench", flush=True)
    sources = [os.path.join(HERE, f"tb_{unit}.sv")] + [os.path.join(RTL, name) for name in UNITS[unit]]
    if runs[0][0] in CLUSTERS:
        sources.append(os.path.join(HERE, "buffer_model.sv"))
    if unit == "decode_ctrl":
        sources.append(os.path.join(HERE, "sg13g2_slgcp_1.sv"))
    build = [
        "verilator", "--binary", "--timing", "-Wall", "-Wno-fatal", "-j", "2",
        "--top-module", f"tb_{unit}", "-Mdir", objects,
    ] + sources
    if unit in LANES_UNITS:
        build.append(f"-GLANES={lanes}")
    build_log = os.path.join(BUILD, f"{objects[:-4]}_build.log")
    if run(build, build_log) != 0:
        print(f"{tag}: build failed, see {build_log}", flush=True)
        return False

    result = True
    for name, arguments in runs:
        print(f"{tag}: simulating {name}", flush=True)
        log = os.path.join(BUILD, f"{objects[:-4]}_{name.split()[0]}_sim.log")
        result = simulate(unit, objects, arguments, log) and result
    return result


def main():
    global BUILD
    parser = argparse.ArgumentParser()
    parser.add_argument("units", nargs="*", default=list(UNITS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected value")
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 4], choices=[2, 4, 8])
    parser.add_argument("--build", default=BUILD, help="folder for the images, objects and logs")
    args = parser.parse_args()
    BUILD = os.path.abspath(args.build)
    os.makedirs(BUILD, exist_ok=True)
    if any(unit not in ("kes", "chien_forney") for unit in args.units):
        for scenario in CLUSTERS:
            print(f"building the {scenario} cluster (seed {args.seed})", flush=True)
            command = [sys.executable, os.path.join(HERE, "cluster.py"), scenario,
                       os.path.join(BUILD, scenario), "--seed", str(args.seed)]
            if args.corrupt:
                command.append("--corrupt")
            subprocess.run(command, check=True)
    passed = 0
    failed = 0
    for unit in args.units:
        for lanes in (args.lanes if unit in LANES_UNITS else args.lanes[:1]):
            if test(unit, lanes, args.seed, args.corrupt):
                passed += 1
            else:
                failed += 1
                print(f"{unit} at LANES = {lanes}: FAILED" if unit in LANES_UNITS else f"{unit}: FAILED", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
