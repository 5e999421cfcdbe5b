# Achernar-PFE

Achernar-PFE is the digital front end of an intensity-interferometer readout chip. It reads four
photomultiplier ADC lanes (two 10-bit samples per 140 MHz cycle each, on forwarded lane clocks),
restores the baseline, applies a matched filter, resolves piled-up pulses in two iterations and sends
two 8-bit photon estimates per channel per cycle to the correlator, through programmable delay lines.
It is built in IHP SG13G2 with OpenROAD-flow-scripts and the team's own Tcl, in two levels: the top
`achernar_pfe` and the channel partition `pfe_channel`, hardened once and placed four times.

![routed partition](runs/pfe_channel_final.png)

![routed top](runs/achernar_pfe_final.png)

## Targets and results

Both levels are built on the outline fixed at RTL freeze, routed to GDS, mended by a scripted ECO
on the routed database (`make eco-pfe_channel`, `make eco-achernar_pfe`), and have had a full
`signoff run` with `--record` on the ECO's layout, both in run r13 (partition flow of commit
166580d, top of commit 37a2759, ECO script of commit 1265a1b and its two follow-ups). Both print
SIGNOFF PASS (partition 31 checks, top 32 checks, `frozen` included, both modes, every corner).
Timing is extracted, with 5% derates and 0.21 ns setup uncertainty, in the func and shift modes at
the slow, typical and fast corners. Figures of the project's own checks come from `make checks` and
`make check-integration-figures` on the r13 layouts and on the netlists and parasitics that
sign-off wrote for them.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 140 MHz (7.143 ns) | partition setup +0.026 ns (slow); top +1.305 ns (slow); flat across both levels +0.026 ns | r13 |
| hold | no negative slack | partition met in both modes at every corner (worst +0.036 ns, shift fast); top met in both modes at every corner (worst +0.079 ns, slow); flat met in both modes (worst +0.070 ns, shift fast) | r13 |
| throughput | 2 samples per lane per cycle (8.0 for four lanes) | 8.0, every estimate equal to the model, on RTL and on the final netlists | r13 (bench, gatesim) |
| latency, lane pins to correlator | at most 36 cycles, equal on all channels | 32 on every channel | r13 (bench) |
| outline | frozen at RTL freeze | die 6,008.92 x 1,201.68 um (7.22 mm2, 5.000:1), partition 1,483.20 x 942.68 um | r13 (`make check-layout`) |
| partition utilization | about 52% | 51.9% | r13 (`make check-layout`) |
| channels between partitions | 20 um, at most 40 um | 20.16 um, all three | r13 (`make check-layout`) |
| lane capture slack | 0.4 ns each side of the window | setup at least 2.184 ns, hold at least 1.661 ns against the bare window, every lane at slow and fast | r13 (`make check-lane-slack`) |
| lclk insertion / skew | at most 2.7 ns / 0.5 ns | 1.373 ns / 0.389 ns on every lane | r13 (`make check-clock-tree`) |
| core_clk insertion / skew | 5.1 +/- 0.25 ns mean / 0.6 ns, flat | mean 5.167 ns flat, 5.103 ns over the top's own registers; skew 0.414 ns flat | r13 (`make check-clock-tree`) |
| AXI clock | port skew 0.5 ns, clock slew 150 ps (typical) | axi_clk port skew 0.416 ns (slow), worst clock slew 78.2 ps (typical) | r13 |
| flat timing | no negative slack | setup met in both modes (func +0.026 ns slow, +1.784 ns fast; shift +18.21 ns slow, +25.37 ns fast); hold func +0.079 ns slow, +0.083 ns fast; shift +0.079 ns slow, +0.070 ns fast | r13 (`make check-flat-timing`) |
| antennas, strict deck on the top's GDS | ratio at most 200 | one gate over: 210.5 (203.9 up to Metal3) in the band; the kit's deck passes it (open; r12 had four, one at 254.6 inside the snapshot memory) | r13 (`make check-antenna-strict`) |
| TopMetal2 spacing | lines over 5 um keep 5 um over 50 um | no TopMetal2 line over 5 um, nearest lines 4.23 um apart | r13 (`make check-tm2-spacing`) |
| scan | every register in a chain, 20 chains | 13,561 flops in 20 chains, each shifted on the final netlists | r13 (`make check-scan-shift`) |
| four-state after reset | no unknown control output | 0 unknown samples of 9 outputs, on RTL and on the final netlists | r13 (`make check-four-state`) |
| static IR drop | 2.0% partition, 1.0% top | partition 0.064% (0.77 mV) at 38.97 mW; top 0.098% (1.17 mV) at 192.5 mW | r13 |
| coverage | 90% of lines and branches | partition 100% lines and branches; top 99.8% lines, 99.5% branches | r13 |
| mutants | 85% and 70% (control) | partition 93% and 85%; top 93% and 95% | r13 |
| power | (figure) | partition 38.97 mW; top 192.5 mW with four partitions, each counted by its own run | r13 |
| DRC, LVS | no marker | 0 and clean at both levels | r13 |
| ECO against its start | logic, pins, pin order, outline and clock tree kept | partition: 2 cells added, 84 nets rerouted; top: 4 cells added (and 7 diodes), 210 nets rerouted; `frozen` passes at both levels | r13 |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (31 checks); top SIGNOFF PASS (32 checks, levels included) | r13 |

## Status

The RTL is frozen at commit 6be8b02. Both levels are signed off in run r13, each on its layout
after a scripted ECO, and every target of the project's own checks is met but one: the strict
antenna deck (below). Run r13 changed three things against r12. The partition's timing views are
written without the SDC's driving cell, which had put 0.10 to 0.11 ns into every clock arc and into
the insertion that the top's feeds aim by, and so hidden a fast hold miss from the top. The top's
tree step trims each partition's feed once everything is placed and legalized, measured at the
extracted wire values of the feed's non-default-rule Metal3, pads clock gates that no tree net
brings to their target, and keeps far sinks at their leaf's depth: the partitions' pins now land
within 0.09 ns of each other (0.33 ns in r12), and the flat core_clk skew is 0.414 ns (0.934 ns in
r12). The partition's lane mux leads in shift mode, so that the lane pins' flat shift hold passes.
The last misses of each level's first sign-off were mended by ECO on the routed database (`make
eco-pfe_channel`, `make eco-achernar_pfe`, `flow/scripts/eco.tcl`): two delay cells on shift-only
hold paths in the partition, and in the top a buffer behind an overloaded register bus stage and a
23-load buffer split in three; sign-off's `frozen` check holds each ECO to its start. The top is
placed and routed against the partition's views from before its ECO; sign-off times it with the
views after it, which differ by 0.23 ns on `scan_out[3]`'s arcs and by at most 8 ps elsewhere.
Open: the strict antenna deck, the slow block view's read-back check, and the items in
`signoff/pending`.

## Own checks

`signoff` is the project's sign-off. The scripts under `checks/` measure only what it does not: flat
timing across the hierarchy (each partition copy with its own SDC's exceptions), clock insertion and
skew over both levels (the flat population and the one the port budgets count from), lane capture
slack, layout figures, the TopMetal2 spacing rule, the scan shift simulation and the four-state
simulation, the hand-off SDCs read back on the block's netlist and parasitics, and the figures of
the integration notes. Each has a bad-input test (`make checks-bad`). `make checks` runs them on the
final layouts and on the netlists and parasitics of the last sign-off runs. The partitions' timing
views are func-only, so the top's shift paths into the partitions' lane chains are judged by the
flat timing check in shift mode. The strict antenna deck (`make check-antenna-strict`) reads the
top's GDS with a copy of the kit's antenna deck that counts only diodes as protection, not drivers;
it is not part of `make checks`, and its one open gate is listed in `signoff/pending`.

## Hand-off

`make views-achernar_pfe` writes the block's LEF and its Liberty at the slow and fast corners (one
corner a session, with the AXI4-Lite arcs against `axi_clk_out` and `core_clk` to `axi_clk_out`),
and a manifest of the GDS, netlists and SPEF with their sizes and SHA-256 sums. `make handoff-sdc`
writes one resolved SDC per mode into `handoff/`. The integration notes are `doc/integration.rst`,
the pin orders `doc/pin_order.rst`, and the release notes `doc/release_notes.rst`. The committed
views in `views/` are held to rebuilt ones by sign-off's `rebuilt` check. On the r13 top the slow
Liberty view fails the target's own read-back check on one figure of 433 (`axi_clk_out`'s latency,
7.6 ps over the layout's against 5 ps; the fast view passes), so the target stops before its
manifest and `make signoff` stops there too; it stands in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | vectors generated by `model/gen_cases.py` |
| `flow/` | synthesis, floorplan, power grid, placement, clock tree, routing and constraint scripts of both levels |
| `checks/` | the project's own checks and their bad-input tests |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, pin order of the south and north edges, integration and release notes |
| `handoff/` | the block's resolved SDC per mode (generated by `make handoff-sdc`) |
| `views/` | the block's and the partition's LEF and Liberty (generated by `make views-achernar_pfe`) |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 and the IHP SG13G2
kit in `$PDK_ROOT`, and KLayout's Python module (`$PYTHON_EXE`) for the TopMetal2 check. `.ci/run`
checks for them and installs the Debian packages it needs.

## Test command

    make ci

This runs the model's unit checks and the vector check, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, synthesis and placement of the partition with its
gate (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the floorplan and scan check, the bad-input tests of both checks, `signoff run
--early` on the placed partition and on the top's synthesized netlist. It takes about 22 minutes with
the default 4 threads. `make place` places both levels, and `make bench` runs the bench alone.

`make signoff` builds both levels from the committed files to GDS, runs each level's ECO, runs
`signoff run` on the partition and then on the top, and the own checks. In run r13 the partition
took about 40 minutes from the clock tree to GDS (its placement, about 25 minutes on 4 threads, was
that of r07), 14 minutes of ECO and 13 minutes of sign-off; the top about 45 minutes from the
floorplan to GDS, 18 minutes of ECO and about 25 minutes of sign-off, on 8 threads; `make checks`
about 20 minutes, and the strict antenna deck 30 more. A clean `make signoff` was not run end to end;
it is not part of the landing check.
