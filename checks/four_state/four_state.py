#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True

CHECKS = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, CHECKS)
import rtl_sim  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-dir", default="rtl")
    parser.add_argument("--netlist", action="append", help="gate netlists instead of the RTL")
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()
    os.makedirs(options.build, exist_ok=True)
    label = "netlist" if options.netlist else "rtl"

    try:
        if options.netlist:
            design_files = options.netlist
        else:
            design_files = rtl_sim.elaborate(options.design, options.rtl_dir, options.build, options.timeout)
        models = rtl_sim.kit_models(options.build)

        program = os.path.join(options.build, "four_state.vvp")
        bench = os.path.join(CHECKS, "four_state", "four_state_tb.sv")
        rtl_sim.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", program, bench, *design_files,
                     *models],
                    os.path.join(options.build, "compile.log"), options.timeout)
        output = rtl_sim.run(["vvp", "-n", program], os.path.join(options.build, "simulation.log"), options.timeout)
    except (KeyError, OSError, RuntimeError, subprocess.TimeoutExpired, ValueError) as error:
        print(f"FOUR-STATE FAIL ({label}): the simulation did not run: {error}")
        return 1

    verdict = None
    for line in output.splitlines():
        if re.match(r"(FIGURE|UNKNOWN|FOUR-STATE|READ|WRITE) ", line) or line.startswith("FOUR-STATE"):
            if line.startswith("FIGURE "):
                name, value = line.split()[1:3]
                line = f"FIGURE {name}_{label} {value}"
            print(line)
        if line.startswith("FOUR-STATE PASS") or line.startswith("FOUR-STATE FAIL"):
            verdict = line
    if verdict is None:
        print(f"FOUR-STATE FAIL ({label}): the simulation gave no verdict")
        return 1
    return 0 if verdict.startswith("FOUR-STATE PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
