#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True

CHECKS = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, CHECKS)
import scan_shift  # noqa: E402
from scan_shift import netlist  # noqa: E402


def chains_of(path, top):
    pdk = os.environ["PDK_ROOT"]
    cell_outputs = netlist.cell_directions([os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")])
    modules = netlist.read([path])
    problems = []
    levels = {name: scan_shift.Level(module, modules, cell_outputs, problems) for name, module in modules.items()}
    chains = {}
    for port in range(3):
        result, problem = scan_shift.trace(levels, modules, top, f"scan_out[{port}]", 1000000)
        if problem:
            sys.exit(f"break_chain: chain {port} of the good netlist {problem}")
        chains[port] = list(reversed(result[1]))
    return chains


def statement(text, name):
    found = re.search(r"\n\s*sg13g2_sdf\w+\s+" + re.escape(name) + r"\s*\(", text)
    if not found:
        sys.exit(f"break_chain: instance {name} not found")
    return found.start(), text.index(";", found.end())


def pin_net(text, name, pin):
    start, end = statement(text, name)
    found = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    return found.group(1).strip()


def set_pin(text, name, pin, net):
    start, end = statement(text, name)
    # An escaped name ends at white space, so one is kept before the closing parenthesis.
    spelled = f"{net} " if net.startswith("\\") else net
    body = re.sub(r"\." + pin + r"\([^()]*\)", lambda match: f".{pin}({spelled})", text[start:end], count=1)
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    chains = chains_of(options.netlist, options.top)
    with open(options.netlist) as handle:
        text = handle.read()

    # Chains 0 and 1 swap their scan data at their middle flops, and the middle flop of
    # chain 2 loses its scan enable, which only the shift itself can show.
    first = chains[0][len(chains[0]) // 2]
    second = chains[1][len(chains[1]) // 2]
    first_net = pin_net(text, first, "SCD")
    second_net = pin_net(text, second, "SCD")
    text = set_pin(text, first, "SCD", second_net)
    text = set_pin(text, second, "SCD", first_net)
    disabled = chains[2][len(chains[2]) // 2]
    text = set_pin(text, disabled, "SCE", "1'b0")
    # A spare flop clocked by core_clk is a functional flop off the chains.
    text = set_pin(text, "spare_template_flop", "CLK", "core_clk")

    with open(options.output, "w") as handle:
        handle.write(text)
    print(f"break_chain: swapped SCD of {first} and {second}, tied SCE of {disabled} low, "
          "clocked spare_template_flop by core_clk")


if __name__ == "__main__":
    main()
