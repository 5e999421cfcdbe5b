#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True

CHECKS = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(CHECKS, "scan"))
import cell_models  # noqa: E402

SRAMS = ("RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist")


def run(command, log, timeout):
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"{command[0]} failed, see {log}: {(result.stdout + result.stderr).strip()[-300:]}")
    return result.stdout


def elaborate(options, pdk, flow):
    # Icarus cannot read three constructs of the RTL (array slices, and arrays written both
    # by assign and by always_comb), so the RTL is elaborated by the synthesis front end and
    # only turned into processes. No optimization runs, so every register, reset and mux of
    # the RTL is kept. The kit cells stay black boxes here and get their models in Icarus.
    with open(options.design) as handle:
        design = json.load(handle)
    sources = [os.path.join(options.rtl_dir, os.path.basename(path)) for path in design["files"]]
    libraries = [os.path.join(flow, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")]
    libraries += [os.path.join(pdk, f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{name}_typ_1p20V_25C.lib") for name in SRAMS]
    output = os.path.join(options.build, "achernar_pfe_elaborated.v")
    script = [f"read_liberty -lib {path}" for path in libraries]
    script += [f"read_slang --top {design['top']} --ignore-assertions " + " ".join(sources),
               "proc",
               "opt_clean",
               f"write_verilog -noattr {output}"]
    run(["yosys", "-q", "-p", "; ".join(script)], os.path.join(options.build, "elaborate.log"), options.timeout)
    return [output]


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
        pdk = os.environ["PDK_ROOT"]
        flow = os.environ["FLOW_HOME"]
        cells = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
        srams = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
        design_files = options.netlist if options.netlist else elaborate(options, pdk, flow)

        with open(os.path.join(cells, "sg13g2_stdcell.v")) as handle:
            converted = cell_models.convert(handle.read(), "0.1")
        model = os.path.join(options.build, "sg13g2_stdcell_sim.v")
        with open(model, "w") as handle:
            handle.write(converted)
        memories = [os.path.join(srams, f"{name}.v") for name in SRAMS]
        memories += [os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                     os.path.join(srams, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]

        program = os.path.join(options.build, "four_state.vvp")
        bench = os.path.join(CHECKS, "four_state", "four_state_tb.sv")
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", program, bench, *design_files,
             model, os.path.join(cells, "sg13g2_udp.v"), *memories],
            os.path.join(options.build, "compile.log"), options.timeout)
        output = run(["vvp", "-n", program], os.path.join(options.build, "simulation.log"), options.timeout)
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
