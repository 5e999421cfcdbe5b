#!/usr/bin/env python3
"""Steps shared by the project's Icarus simulations: the RTL elaborated by the synthesis front
end, and the kit's cell and memory models prepared for Icarus."""
import json
import os
import subprocess
import sys

sys.dont_write_bytecode = True

CHECKS = os.path.dirname(os.path.abspath(__file__))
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


def kit_paths():
    """The kit and flow folders; a missing variable raises KeyError."""
    return os.environ["PDK_ROOT"], os.environ["FLOW_HOME"]


def elaborate(design_path, rtl_dir, build, timeout):
    # Icarus cannot read three constructs of the RTL (array slices, and arrays written both
    # by assign and by always_comb), so the RTL is elaborated by the synthesis front end and
    # only turned into processes. No optimization runs, so every register, reset and mux of
    # the RTL is kept. The kit cells stay black boxes here and get their models in Icarus.
    pdk, flow = kit_paths()
    with open(design_path) as handle:
        design = json.load(handle)
    sources = [os.path.join(rtl_dir, os.path.basename(path)) for path in design["files"]]
    libraries = [os.path.join(flow, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")]
    libraries += [os.path.join(pdk, f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{name}_typ_1p20V_25C.lib") for name in SRAMS]
    output = os.path.join(build, f"{design['top']}_elaborated.v")
    script = [f"read_liberty -lib {path}" for path in libraries]
    script += [f"read_slang --top {design['top']} --ignore-assertions " + " ".join(sources),
               "proc",
               "opt_clean",
               f"write_verilog -noattr {output}"]
    run(["yosys", "-q", "-p", "; ".join(script)], os.path.join(build, "elaborate.log"), timeout)
    return [output]


def kit_models(build):
    """The kit's cell models without their specify blocks, its primitives and its memories."""
    pdk, _ = kit_paths()
    cells = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    srams = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    with open(os.path.join(cells, "sg13g2_stdcell.v")) as handle:
        converted = cell_models.convert(handle.read(), "0.1")
    model = os.path.join(build, "sg13g2_stdcell_sim.v")
    with open(model, "w") as handle:
        handle.write(converted)
    memories = [os.path.join(srams, f"{name}.v") for name in SRAMS]
    memories += [os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                 os.path.join(srams, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    return [model, os.path.join(cells, "sg13g2_udp.v"), *memories]
