#!/usr/bin/env python3
"""Broken copies of the routed netlist, on which the gate-level checks must fail."""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, plain_name  # noqa: E402


def reconnect(text, instance, pin, net):
    """Connect one pin of one instance to another net, in the netlist text."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", instance):
        head = r"(?<=\s)" + re.escape(instance) + r"\s+\("
    else:
        head = re.escape("\\" + instance) + r"\s+\("
    match = re.search(head, text)
    if match is None:
        raise SystemExit(f"instance {instance} not found")
    end = text.index(");", match.end())
    body = text[match.end():end]
    # An escaped name ends at white space
    if net.startswith("\\"):
        net += " "
    body, count = re.subn(r"\.%s\([^()]*\)" % re.escape(pin), lambda _: f".{pin}({net})", body)
    if count != 1:
        raise SystemExit(f"pin {pin} of {instance} not found")
    return text[:match.end()] + body + text[end:]


def chain_elements(path, chain, kinds=("flop",)):
    elements = []
    for line in open(path):
        fields = line.split()
        if fields and not fields[0].startswith("#") and int(fields[0]) == chain and fields[3] in kinds:
            elements.append(plain_name(fields[2]))
    if not elements:
        raise SystemExit(f"chain {chain} not found in {path}")
    return elements


def cut_chain(netlist, args):
    elements = chain_elements(args.chains, args.chain)
    flop = elements[len(elements) // 2]
    own_output = netlist.pins[flop]["Q"]
    print(f"Cut chain {args.chain} at flop {len(elements) // 2} of {len(elements)}: "
          f"{flop} takes its own output as scan input")
    return reconnect(netlist.text, flop, "SCD", own_output)


def swap_inputs(netlist, args):
    first, second = (netlist.pad_of_port(f"scan_in[{index}]") for index in args.inputs)
    first_net = netlist.pins[first]["p2c"]
    second_net = netlist.pins[second]["p2c"]
    print(f"Swap scan_in[{args.inputs[0]}] and scan_in[{args.inputs[1]}] behind pads {first} and {second}")
    text = reconnect(netlist.text, first, "p2c", second_net)
    return reconnect(text, second, "p2c", first_net)


def free_reset(netlist, args):
    pad = netlist.pad_of_port(args.port)
    flop = netlist.source_of(netlist.pins[pad]["c2p"])
    if flop is None or "RESET_B" not in netlist.pins[flop]:
        raise SystemExit(f"{args.port} is not driven by a flop with a reset ({flop})")
    print(f"Tie the reset of {flop}, which drives {args.port}, inactive")
    return reconnect(netlist.text, flop, "RESET_B", "1'b1")


def shift_only(netlist, args):
    flops = chain_elements(args.chains, args.chain)
    chosen = flops[args.every // 2::args.every]
    print(f"Tie SCE high on {len(chosen)} of the {len(flops)} flops of chain {args.chain}, "
          f"every {args.every}th from {args.every // 2}, so that they shift at capture")
    text = netlist.text
    for flop in chosen:
        text = reconnect(text, flop, "SCE", "1'b1")
    return text


def tie_input(netlist, args):
    flops = [name for name in netlist.cells if name.split("$")[0] == args.register]
    if len(flops) != 1 or args.pin not in netlist.pins[flops[0]]:
        raise SystemExit(f"register {args.register} with pin {args.pin} not found ({flops})")
    print(f"Tie {args.pin} of {flops[0]} to {args.value}")
    return reconnect(netlist.text, flops[0], args.pin, args.value)


def ungate_scan_out(netlist, args):
    text = netlist.text
    for chain in range(4):
        last = chain_elements(args.chains, chain, ("flop", "lockup"))[-1]
        pad = netlist.pad_of_port(f"scan_out[{chain}]")
        print(f"Drive scan_out[{chain}] from {last}, the end of chain {chain}, without a gate")
        text = reconnect(text, pad, "c2p", netlist.pins[last]["Q"])
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    faults = parser.add_subparsers(dest="fault", required=True)
    cut = faults.add_parser("cut", help="feed one flop of a chain its own output")
    cut.add_argument("chains")
    cut.add_argument("chain", type=int)
    swap = faults.add_parser("swap", help="swap two scan inputs behind their pads")
    swap.add_argument("inputs", type=int, nargs=2)
    reset = faults.add_parser("free-reset", help="tie the reset of an output's flop inactive")
    reset.add_argument("port")
    shift = faults.add_parser("shift-only", help="hold scan enable high on some flops of a chain")
    shift.add_argument("chains")
    shift.add_argument("chain", type=int)
    shift.add_argument("every", type=int)
    tie = faults.add_parser("tie", help="tie one input of a register to a constant")
    tie.add_argument("register")
    tie.add_argument("pin")
    tie.add_argument("value", choices=["1'b0", "1'b1"])
    ungate = faults.add_parser("ungate-scan-out", help="drive each scan output from its chain end")
    ungate.add_argument("chains")
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        raise SystemExit(f"{args.netlist} is missing")
    netlist = Netlist(args.netlist)
    edit = {"cut": cut_chain, "swap": swap_inputs, "free-reset": free_reset, "shift-only": shift_only,
            "tie": tie_input, "ungate-scan-out": ungate_scan_out}[args.fault]
    Path(args.output).write_text(edit(netlist, args))
    print(f"Broken netlist written to {args.output}")


if __name__ == "__main__":
    main()
