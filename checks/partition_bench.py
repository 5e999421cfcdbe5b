#!/usr/bin/env python3
"""Runs the partition's register bus bench (the [[extra_bench]] of the partition's sign-off
configuration, with its plusargs) on the partition's RTL in Icarus. Sign-off runs that bench
only inside its coverage and mutants checks; this run gives it a verdict of its own, which
the planted fault of the configuration must turn into a failure."""
import argparse
import json
import os
import subprocess
import sys
import tomllib

sys.dont_write_bytecode = True

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rtl_sim  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--config", default="signoff/pfe_channel.toml")
    parser.add_argument("--rtl-dir", default="rtl")
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()
    os.makedirs(options.build, exist_ok=True)

    failures = []
    runs = 0
    try:
        with open(options.config, "rb") as handle:
            config = tomllib.load(handle)
        benches = config.get("extra_bench", [])
        if len(benches) != 1:
            raise ValueError(f"{options.config} names {len(benches)} extra benches, not 1")
        bench = benches[0]
        with open(config["design"]) as handle:
            design = json.load(handle)
        period = design["clocks"][0]["period_ns"]
        design_files = rtl_sim.elaborate(config["design"], options.rtl_dir, options.build, options.timeout)
        models = rtl_sim.kit_models(options.build)
        program = os.path.join(options.build, "bench.vvp")
        rtl_sim.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", bench["top"], "-o", program, *bench["files"],
                     *design_files, *models],
                    os.path.join(options.build, "compile.log"), options.timeout)
        for plusargs in bench["plusargs"]:
            name = plusargs.replace("+", "").replace(" ", ",")
            log = os.path.join(options.build, f"run.{name}.log")
            result = subprocess.run(["vvp", "-n", program, *plusargs.split(), f"+period_ns={period}"],
                                    capture_output=True, text=True, timeout=options.timeout)
            text = result.stdout + result.stderr
            with open(log, "w") as handle:
                handle.write(text)
            runs += 1
            lines = [line for line in text.splitlines() if line.startswith("BENCH ")]
            for line in text.splitlines():
                if line.startswith(("BENCH ", "FIGURE ", "CH_INFO")):
                    print(f"PARTITION-BENCH {name}: {line}")
            if not lines or lines[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
                failures.append(f"run {name} did not end in BENCH PASS, see {log}")
    except (KeyError, OSError, RuntimeError, subprocess.TimeoutExpired, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"PARTITION-BENCH FAIL: the bench did not run: {error}")
        return 1

    for failure in failures:
        print(f"PARTITION-BENCH: {failure}")
    if failures or runs == 0:
        print(f"PARTITION-BENCH FAIL: {len(failures)} of {runs} runs failed")
        return 1
    print(f"PARTITION-BENCH PASS: {runs} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
