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

Both levels are built on the outline fixed at RTL freeze, routed to GDS, and have had a full
`signoff run` with `--record`, both in run r12 (flow of commit 6ea3112). Both print SIGNOFF PASS
(partition 30 checks, top 31 checks, both modes, every corner), and both pass `signoff run
--release` (whose notes say the kit's extra DRC rules are not run for a block of this size). Timing is extracted, with 5% derates and 0.21 ns setup uncertainty, in the func and
shift modes at the slow, typical and fast corners. Figures of the project's own checks come from `make
checks` on the r12 layouts and on the netlists and parasitics that sign-off wrote for them.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 140 MHz (7.143 ns) | partition setup +0.046 ns (slow); top +1.073 ns (slow); flat across both levels +0.046 ns | r12 |
| hold | no negative slack | partition met in both modes at every corner (worst +0.033 ns, shift fast); top met in both modes at every corner (worst +0.071 ns, fast); flat -0.022 ns func fast (open) | r12 |
| throughput | 2 samples per lane per cycle (8.0 for four lanes) | 8.0, every estimate equal to the model, on RTL and on the final netlists | r12 (bench, gatesim) |
| latency, lane pins to correlator | at most 36 cycles, equal on all channels | 32 on every channel | r12 (bench) |
| outline | frozen at RTL freeze | die 6,008.92 x 1,201.68 um (7.22 mm2, 5.000:1), partition 1,483.20 x 942.68 um | r12 (`make check-layout`) |
| partition utilization | about 52% | 51.8% | r12 (`make check-layout`) |
| channels between partitions | 20 um, at most 40 um | 20.16 um, all three | r12 (`make check-layout`) |
| lane capture slack | 0.4 ns each side of the window | setup at least 2.184 ns, hold at least 1.663 ns against the bare window, every lane at slow and fast | r12 (`make check-lane-slack`) |
| lclk insertion / skew | at most 2.7 ns / 0.5 ns | 1.372 ns / 0.389 ns on every lane | r12 (`make check-clock-tree`) |
| core_clk insertion / skew | 5.1 +/- 0.25 ns mean / 0.6 ns, flat | mean 4.913 ns flat, 5.162 ns over the top's own registers (met); skew 0.934 ns flat (open) | r12 (`make check-clock-tree`) |
| AXI clock | port skew 0.5 ns, clock slew 150 ps (typical) | axi_clk port skew 0.360 ns (slow), worst clock slew 107.9 ps (typical) | r12 |
| flat timing | no negative slack | setup met in both modes (func +0.046 ns slow, +1.784 ns fast; shift +18.44 ns slow, +25.29 ns fast); hold func +0.229 ns slow, -0.022 ns fast; shift -0.276 ns slow, -0.111 ns fast, lane pins into the lane capture flops (open) | r12 (`make check-flat-timing`) |
| antennas, strict deck on the top's GDS | ratio at most 200 | four gates over: 203.2, 205.9 and 218.7 in the band, 254.6 inside partition 0 (the kit's deck passes all four; open) | r12 (`make check-antenna-strict`) |
| TopMetal2 spacing | lines over 5 um keep 5 um over 50 um | no TopMetal2 line over 5 um, nearest lines 4.23 um apart | r12 (`make check-tm2-spacing`) |
| scan | every register in a chain, 20 chains | 13,561 flops in 20 chains, each shifted on the final netlists | r12 (`make check-scan-shift`) |
| four-state after reset | no unknown control output | 0 unknown samples of 9 outputs, on RTL and on the final netlists | r12 (`make check-four-state`) |
| static IR drop | 2.0% partition, 1.0% top | partition 0.068% (0.82 mV) at 38.97 mW; top 0.098% (1.18 mV) at 192.7 mW | r12 |
| coverage | 90% of lines and branches | partition 100% lines and branches; top 99.8% lines, 99.5% branches | r12 |
| mutants | 85% and 70% (control) | partition 93% and 85%; top 93% and 95% | r12 |
| power | (figure) | partition 38.97 mW; top 192.7 mW with four partitions, each counted by its own run | r12 |
| DRC, LVS | no marker | 0 and clean at both levels | r12 |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (30 checks); top SIGNOFF PASS (31 checks, levels included) | r12 |

## Status

The RTL is frozen at commit 6be8b02. The partition is signed off. In the top, the tree step now
takes every clock arrival at the slow corner alone, feeds the root stage through a strong driver
and trunk repeaters, leads memories and clock-mux inputs by the nearest tree net at the target
arrival within 400 um, builds the axi_clk tree in compact groups, repairs the axi clocks' paths in
sessions of one corner each, and buffers scan_mode at placement. Run r12's sign-off of the top
passes every check, slack, clocks, electrical and levels among them, which were open in r08. Open
against the project's own checks: the flat core_clk skew (0.934 ns against
0.6 ns; the partitions' flops span 0.550 ns in place and land 0.31 ns before the top's, whose
own flops span 0.693 ns), one flat hold path at the fast corner (-0.022 ns, a partition output into the band,
which the partition's Liberty view reads at +0.071 ns), and the items in `signoff/pending`. No ECO
on the routed databases was kept: a scripted attempt on the r06 top restarted detailed routing over
the whole block (98,000 violations after two passes) and was stopped.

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
partition and then on the top, and the own checks. In run r12 the partition took about 37 minutes
from the clock tree to GDS (its placement, about 25 minutes on 4 threads, was that of r07) and 12
minutes of sign-off; the top about 55 minutes from the floorplan to GDS and about 70 minutes of
sign-off, on 8 threads; `make checks` about 20 minutes, and the strict antenna deck 30 more. A clean
`make signoff` was not run end to end; it is not part of the landing check.
