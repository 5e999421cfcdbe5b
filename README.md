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

Both levels are built on the outline fixed at RTL freeze and routed to GDS, and each has had a full
`signoff run`: the partition in run r07 (commit 1df612e records it) and the top in run r08 (the flow
of commit 66a28b3). Neither is signed off; every open item stands in `signoff/pending` with its
figure and cause. Timing is extracted, with 5% derates and 0.21 ns setup uncertainty, in the func
and shift modes at the slow, typical and fast corners.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 140 MHz (7.143 ns) | partition setup +0.027 ns (slow), top +0.209 ns (slow); flat across both levels +0.027 ns | r07, r08 |
| hold | no negative slack | partition met in both modes at every corner (worst +0.038 ns, shift fast); top -0.130 ns func (AXI registers into the rate counters), -0.965 ns shift (AXI inputs) | r07, r08 |
| throughput | 2 samples per lane per cycle (8.0 for four lanes) | 8.0, every estimate equal to the model, on RTL and on the final netlists | r07 (bench, gatesim) |
| latency, lane pins to correlator | at most 36 cycles, equal on all channels | 32 on every channel | r07, r08 (bench) |
| outline | frozen at RTL freeze | die 6,008.92 x 1,201.68 um (7.22 mm2, 5.000:1), partition 1,483.20 x 942.68 um | r07, r08 (`make check-layout`) |
| partition utilization | about 52% | 51.8% (545,460 um2 of cells and 167,117 um2 of memories over the core) | r07 (`make check-layout`) |
| channels between partitions | 20 um, at most 40 um | 20.16 um, all three | r08 (`make check-layout`) |
| lane capture slack | 0.4 ns each side of the window | setup at least 2.18 ns, hold at least 1.65 ns against the bare window, every lane at slow and fast | r08 (`make check-lane-slack`, `make check-integration-figures`) |
| lclk insertion / skew | at most 2.7 ns / 0.5 ns | 1.37 to 1.38 ns / 0.392 ns on every lane | r08 (`make check-clock-tree`) |
| core_clk insertion / skew | 5.1 +/- 0.25 ns mean / 0.6 ns, flat | 6.446 ns / 1.427 ns flat, 7.138 ns over the top's own registers (open) | r08 (`make check-clock-tree`) |
| flat timing | no negative slack | setup met in both modes (func +0.027 ns slow, +1.780 ns fast); hold func -0.130 ns slow, -0.137 ns fast, shift -1.626 ns slow, -0.592 ns fast (open) | r08 (`make check-flat-timing`) |
| antennas, strict deck on the top's GDS | ratio at most 200 | two gates over: 200.9 in the band, 254.6 inside partition 0 (the kit's deck passes both) | r08 (`make check-antenna-strict`) |
| TopMetal2 spacing | lines over 5 um keep 5 um over 50 um | no TopMetal2 line over 5 um, nearest lines 4.23 um apart | r08 (`make check-tm2-spacing`) |
| scan | every register in a chain, 20 chains | 13,561 flops in 20 chains, each shifted on the final netlists | r08 (`make check-scan-shift`) |
| four-state after reset | no unknown control output | 0 unknown samples of 9 outputs, on RTL and on the final netlists | r08 (`make check-four-state`) |
| static IR drop | 2.0% partition, 1.0% top | partition 0.059% (VDD) and 0.068% (VSS) at 38.97 mW; top 0.087% and 0.089% at 193.8 mW | r07, r08 |
| coverage | 90% of lines and branches | partition 100% lines and branches; top 99.8% lines, 99.5% branches | r07, r08 |
| mutants | 85% and 70% (control) | partition 93% and 85%; top 93% and 95% | r07, r08 |
| power | (figure) | partition 38.97 mW; top 193.8 mW with four partitions, each counted by its own run | r07, r08 |
| DRC, LVS | no marker | 0 and clean at both levels; the partition's release run passed the kit's extra rules too | r07, r08 |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF OPEN (29 checks pass; open: one memory output's load); top SIGNOFF OPEN (27 checks pass; open: slack, clocks, electrical, levels) | r07, r08 |

## Status

The RTL is frozen at commit 6be8b02. The partition meets timing in both modes at every corner and
passes every check but one: a memory output drives 72 fF against its 64 fF limit, which a load
margin in the partition's repair would close. Its release run (`signoff run --release`) fails on
that item alone; the kit's extra DRC rules pass. The top's shorts and its IR hole are gone with the
new floorplan, and its lclk trees meet their skew. The top stays open on its core_clk insertion,
which the tree step misread by about 2 ns (it took the fast corner's early arrival with both corners
loaded), on the AXI holds that the flow leaves to a one-corner session not yet built, on the shift
holds into the AXI registers, and on the slew of the scan_mode net. Fixes for the insertion and for scan_mode
were tried in runs r09 and r10. In r10, with the root stage set on the slow corner alone, the mean
over the top's own registers came to 5.311 ns, within its band; the memory leads, still on the old
measure, then missed hold by 1.06 ns and the scan_mode repeaters came out unrouted, so those
changes are not in the flow yet. No ECO on the routed
databases was kept: a scripted attempt on the r06 top restarted detailed routing over the whole
block (98,000 violations after two passes) and was stopped.

## Own checks

`signoff` is the project's sign-off. The scripts under `checks/` measure only what it does not: flat
timing across the hierarchy (each partition copy with its own SDC's exceptions), clock insertion and
skew over both levels (the flat population and the one the port budgets count from), lane capture
slack, layout figures, the TopMetal2 spacing rule, the scan shift simulation and the four-state
simulation, the hand-off SDCs read back on the block's netlist and parasitics, and the figures of
the integration notes. Each has a bad-input test (`make checks-bad`). `make checks` runs them on the
final layouts and on the netlists and parasitics of the last sign-off runs. The partitions' timing
views are func-only, so the top's shift paths into the partitions' lane chains are judged by the
flat timing check in shift mode.

## Hand-off

`make views-achernar_pfe` writes the block's LEF and its Liberty at the slow and fast corners (one
corner a session, with the AXI4-Lite arcs against `axi_clk_out` and `core_clk` to `axi_clk_out`),
and a manifest of the GDS, netlists and SPEF with their sizes and SHA-256 sums. `make handoff-sdc`
writes one resolved SDC per mode into `handoff/`. The integration notes are `doc/integration.rst`,
the pin orders `doc/pin_order.rst`, and the release notes `doc/release_notes.rst`. The committed
views in `views/` are held to rebuilt ones by sign-off's `rebuilt` check.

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

`make signoff` builds both levels from the committed files to GDS, runs `signoff run` on the
partition and then on the top, and the own checks. In this pass the partition took about 1 hour from
synthesis to GDS (placement on 4 threads, the rest on 8) and 12 minutes of sign-off; the top about
40 minutes to GDS and 70 minutes of sign-off on 8 threads. A clean `make signoff` was not run end to
end; it is not part of the landing check.
