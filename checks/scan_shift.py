#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan"))
import cell_models  # noqa: E402
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"sg13g2_sdf\w*$")
PLAIN_FLOP = re.compile(r"sg13g2_df\w*$")
LATCH = re.compile(r"sg13g2_dl[hl]\w*$")
BUFFER = re.compile(r"sg13g2_(buf_|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
MARGIN = 16


class Level:
    """One module of the netlist with its nets indexed for tracing."""

    def __init__(self, module, modules, cell_outputs, problems):
        self.module = module
        self.alias = dict(module.assigns)
        self.inputs = {}
        for port in module.ports:
            if module.direction.get(port) == "input":
                for position, bit in enumerate(module.bits(port)):
                    self.inputs[bit] = (port, position)
        self.drivers = {}
        for instance in module.instances:
            if instance.master in modules:
                child = modules[instance.master]
                is_output = lambda pin, child=child: child.direction.get(pin) == "output"
            elif instance.master in cell_outputs:
                is_output = lambda pin, master=instance.master: pin in cell_outputs[master]
            else:
                problems.append(f"no model for cell {instance.master} ({instance.name})")
                continue
            for pin, bits in instance.pins.items():
                if not is_output(pin):
                    continue
                for position, bit in enumerate(bits):
                    if bit in self.drivers:
                        self.drivers[bit] = None
                    else:
                        self.drivers[bit] = (instance, pin, position)

    def resolve(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit


def trace(levels, modules, top, out_bit, limit):
    """Walk back from a scan_out bit over SCD, buffers, inverters and hierarchy."""
    level = levels[top]
    stack = []
    prefix = ""
    bit = out_bit
    flops = []
    latches = 0
    inverted = False
    for _ in range(limit):
        bit = level.resolve(bit)
        if bit.startswith("const:"):
            return None, f"reaches a constant {bit[6:]} after {len(flops)} flops"
        if bit in level.inputs:
            if not stack:
                return (bit, flops, latches, inverted), None
            port, position = level.inputs[bit]
            level, instance, prefix = stack.pop()
            bits = instance.pins.get(port, [])
            if len(bits) != len(modules[instance.master].bits(port)):
                return None, f"pin {port} of {prefix}{instance.name} is not fully connected"
            bit = bits[position]
            continue
        driver = level.drivers.get(bit, "missing")
        if driver == "missing":
            return None, f"net {bit} in {level.module.name} has no driver"
        if driver is None:
            return None, f"net {bit} in {level.module.name} has more than one driver"
        instance, pin, position = driver
        master = instance.master
        if master in modules:
            stack.append((level, instance, prefix))
            prefix = f"{prefix}{instance.name}."
            level = levels[master]
            bit = modules[master].bits(pin)[position]
            continue
        if SCAN_FLOP.match(master):
            flops.append(prefix + instance.name)
            inverted ^= pin == "Q_N"
            next_pin = "SCD"
        elif LATCH.match(master):
            latches += 1
            next_pin = "D"
        elif BUFFER.match(master):
            next_pin = "A"
        elif INVERTER.match(master):
            inverted = not inverted
            next_pin = "A"
        elif master in ("sg13g2_tielo", "sg13g2_tiehi"):
            return None, f"is tied off by {master} {prefix}{instance.name} after {len(flops)} flops"
        else:
            return None, f"passes {master} {prefix}{instance.name} after {len(flops)} flops"
        bits = instance.pins.get(next_pin, [])
        if len(bits) != 1:
            return None, f"pin {next_pin} of {prefix}{instance.name} is unconnected"
        bit = bits[0]
    return None, f"does not reach a scan input within {limit} steps"


def registers(modules, name, prefix=""):
    found = []
    for instance in modules[name].instances:
        if instance.master in modules:
            found += registers(modules, instance.master, f"{prefix}{instance.name}.")
        elif SCAN_FLOP.match(instance.master) or PLAIN_FLOP.match(instance.master):
            found.append((prefix + instance.name, instance.master))
    return found


def spare_flops(modules, levels, name, prefix=""):
    """Spare flops: named spare_* and clocked by a tie-low cell of their own level. They
    stay off the chains by design; any other flop off a chain is a fault."""
    found = set()
    level = levels[name]
    for instance in modules[name].instances:
        if instance.master in modules:
            found |= spare_flops(modules, levels, instance.master, f"{prefix}{instance.name}.")
        elif SCAN_FLOP.match(instance.master) and instance.name.startswith("spare_"):
            clock = instance.pins.get("CLK", [])
            driver = level.drivers.get(level.resolve(clock[0])) if len(clock) == 1 else None
            if driver and driver[0].master == "sg13g2_tielo":
                found.add(prefix + instance.name)
    return found


def port_bits(module, name):
    return len(module.bits(name)) if name in module.direction else 0


def write_bench(folder, module, chains):
    width = port_bits(module, "scan_in")
    lines = [f"localparam int SCAN_WIDTH = {width};", f"localparam int CHAINS = {len(chains)};"]
    # Icarus takes no unpacked array parameters, so the chain table is a set of functions.
    for name, kind, key in (("port", "int", "port"), ("length", "int", "length"), ("invert", "bit", "inverted")):
        lines.append(f"function automatic {kind} chain_{name}(int chain);")
        lines.append("  case (chain)")
        for index, chain in enumerate(chains):
            value = len(chain["flops"]) if key == "length" else int(chain[key])
            lines.append(f"    {index}: return {value};")
        lines.append("    default: return 0;")
        lines.append("  endcase")
        lines.append("endfunction")
    lines.append(f"localparam int MARGIN = {MARGIN};")
    with open(os.path.join(folder, "scan_chains.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Every other input is held low: the lane clocks stop, and the active-low reset pins
    # stay asserted, since shift mode must hold every reset inactive.
    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        width = port_bits(module, port)
        if direction == "output":
            value = "scan_result" if port == "scan_out" else ""
        elif port == "core_clk":
            value = "core_clk"
        elif port in ("scan_mode", "scan_en"):
            value = f"{{{width}{{1'b1}}}}"
        elif port == "scan_in":
            value = "scan_data"
        else:
            value = f"{{{width}{{1'b0}}}}"
        connections.append(f"  .{port} ({value})")
    with open(os.path.join(folder, "scan_dut.svh"), "w") as handle:
        handle.write(f"{module.name} dut (\n" + ",\n".join(connections) + "\n);\n")


def simulate(options, folder, modules):
    pdk = os.environ["PDK_ROOT"]
    cells = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    srams = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    with open(os.path.join(cells, "sg13g2_stdcell.v")) as handle:
        converted = cell_models.convert(handle.read(), options.q_delay)
    model = os.path.join(folder, "sg13g2_stdcell_sim.v")
    with open(model, "w") as handle:
        handle.write(converted)

    masters = {i.master for m in modules.values() for i in m.instances if i.master.startswith("RM_IHPSG13_")}
    sources = [os.path.join(srams, f"{master}.v") for master in sorted(masters)]
    if any("_1P_" in master for master in masters):
        sources.append(os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    if any("_2P_" in master for master in masters):
        sources.append(os.path.join(srams, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan", "scan_shift_tb.sv")
    program = os.path.join(folder, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-I", folder, "-s", "scan_shift_tb", "-o", program,
               bench, *options.netlist, model, os.path.join(cells, "sg13g2_udp.v"), *sources]
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=options.timeout)
    with open(os.path.join(folder, "compile.log"), "w") as handle:
        handle.write(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        raise RuntimeError(f"iverilog failed: {(compiled.stdout + compiled.stderr).strip()[-400:]}")
    run = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, timeout=options.timeout)
    with open(os.path.join(folder, "simulation.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0:
        raise RuntimeError(f"vvp failed: {(run.stdout + run.stderr).strip()[-400:]}")
    return run.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--q-delay", default="0.1")
    parser.add_argument("--timeout", type=int, default=1200)
    options = parser.parse_args()
    os.makedirs(options.build, exist_ok=True)
    problems = []

    # NETLIST AND CHAINS
    try:
        modules = netlist.read(options.netlist)
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
        masters = {i.master for m in modules.values() for i in m.instances if i.master.startswith("RM_IHPSG13_")}
        model_files = [os.path.join(kit, "sg13g2_stdcell/verilog/sg13g2_stdcell.v")]
        model_files += [os.path.join(kit, f"sg13g2_sram/verilog/{master}.v") for master in sorted(masters)]
        cell_outputs = netlist.cell_directions(model_files)
    except (KeyError, OSError, ValueError) as error:
        print(f"SCAN-SHIFT FAIL {options.top}: cannot read the netlist or cell models: {error}")
        return 1
    if options.top not in modules:
        print(f"SCAN-SHIFT FAIL {options.top}: module {options.top} is not in the netlists")
        return 1
    levels = {name: Level(module, modules, cell_outputs, problems) for name, module in modules.items()}
    top = modules[options.top]
    all_registers = registers(modules, options.top)
    plain = [path for path, master in all_registers if PLAIN_FLOP.match(master)]
    if plain:
        problems.append(f"{len(plain)} flops without scan, first {plain[0]}")

    width = port_bits(top, "scan_out")
    if width == 0 or port_bits(top, "scan_in") != width:
        problems.append("scan_in and scan_out are missing or of unequal width")
    chains = []
    owner = {}
    for port in range(width):
        out_bit = f"scan_out[{port}]"
        result, problem = trace(levels, modules, options.top, out_bit, 10 * len(all_registers) + 100)
        if problem:
            problems.append(f"chain {port} {problem}")
            continue
        start, flops, latches, inverted = result
        if start != f"scan_in[{port}]":
            problems.append(f"chain {port} starts at {start}, not at scan_in[{port}]")
        if not flops:
            problems.append(f"chain {port} holds no flop")
        for flop in flops:
            if flop in owner:
                problems.append(f"flop {flop} is on chains {owner[flop]} and {port}")
            owner[flop] = port
        chains.append({"port": port, "flops": list(reversed(flops)), "latches": latches,
                       "inverted": inverted})

    spares = spare_flops(modules, levels, options.top)
    scan_flops = [path for path, master in all_registers if SCAN_FLOP.match(master) and path not in spares]
    off_chain = [path for path in scan_flops if path not in owner]
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops are on no chain, first {off_chain[0]}")
    spares_on_chain = sorted(path for path in spares if path in owner)
    if spares_on_chain:
        problems.append(f"{len(spares_on_chain)} spare flops are on a chain, first {spares_on_chain[0]}")

    print(f"FIGURE scan_chains_{options.top} {len(chains)}")
    for chain in chains:
        print(f"FIGURE scan_chain_{options.top}_{chain['port']}_flops {len(chain['flops'])}")
    print(f"FIGURE scan_flops_{options.top} {len(scan_flops)}")
    print(f"FIGURE scan_flops_off_chain_{options.top} {len(off_chain)}")
    # Spare flops count apart: their clock is tied low until an ECO uses one, so they
    # are on no chain by design.
    print(f"SCAN-SHIFT note: {len(spares)} spare flops are on no chain by design: their clock is tied low until an "
          "ECO uses one, and they hold no function")
    print(f"FIGURE scan_spare_flops_off_chain_{options.top} {len(spares)}")
    with open(os.path.join(options.build, "chains.txt"), "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain['port']}: {len(chain['flops'])} flops, {chain['latches']} lockup latches, "
                         "scan_in first\n")
            handle.write("".join(f"  {flop}\n" for flop in chain["flops"]))

    # SHIFT SIMULATION
    # Chains that traced are shifted even when others failed, so every fault shows at once.
    simulated = 0
    if chains:
        write_bench(options.build, top, chains)
        try:
            output = simulate(options, options.build, modules)
        except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
            problems.append(f"simulation did not run: {error}")
            output = ""
        results = {}
        for line in output.splitlines():
            found = re.match(r"CHAIN (\d+) length (\d+) errors (\d+) first (-?\d+) expected (\S+) got (\S+)", line)
            if found:
                results[int(found.group(1))] = found.groups()
            found = re.match(r"SHIFT CYCLES (\d+)", line)
            if found:
                print(f"FIGURE scan_shift_cycles_{options.top} {found.group(1)}")
        for chain in chains:
            port = chain["port"]
            if output and port not in results:
                problems.append(f"chain {port} has no result in the simulation log")
                continue
            if port not in results:
                continue
            _, length, errors, first, expected, got = results[port]
            if int(errors):
                problems.append(f"chain {port} ({length} flops) gave {errors} wrong bits, the first in "
                                f"cycle {first}: expected {expected}, got {got}")
            else:
                simulated += 1
        print(f"FIGURE scan_chains_shifted_{options.top} {simulated}")

    if problems:
        for problem in problems:
            print(f"SCAN-SHIFT: {problem}")
        print(f"SCAN-SHIFT FAIL {options.top}: {len(problems)} faults, {simulated} of {width} chains shifted")
        return 1
    print(f"SCAN-SHIFT PASS {options.top}: {len(chains)} chains, {len(scan_flops)} flops, every chain shifted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
