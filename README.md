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

Both levels are routed to GDS and have had their full sign-off runs (records r04 and r06 in `runs/`).
Neither is signed off: every open item stands in `signoff/pending` with its figure. Timing is
extracted, with 5% derates and 0.21 ns setup uncertainty, in the func and shift modes at the slow,
typical and fast corners.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 140 MHz (7.143 ns) | partition: setup -0.168 ns (slow, 4 endpoints), +1.80 ns at the other corners; top: setup +1.18 ns (slow) and better at every corner | r04, r06 |
| hold | no negative slack | partition -0.095 ns func, -1.57 ns shift; top -0.233 ns func, -5.14 ns shift | r04, r06 |
| throughput | 2 samples per lane per cycle (8.0 for four lanes) | 8.0, every estimate equal to the model, on RTL and on the final netlists | r04 (bench, gatesim) |
| latency, lane pins to correlator | at most 36 cycles, equal on all channels | 32 on every channel | r04 (bench) |
| partition utilization | 52% | 53.7% (544,322 um2 of cells and 167,117 um2 of memories over 1.33 mm2) | r06 (`make check-layout`) |
| channels between partitions | 20 um | 20.12 um, all three | r06 (`make check-layout`) |
| outline | 5:1 strip | 5,936 x 1,179 um (5.04:1), partition 1,465 x 920 um; outline fixed at freeze: 6,008.92 x 1,201.68 um, partition 1,483.20 x 942.68 um | r06, doc/plan.rst |
| lane capture slack | 0.4 ns each side of the window | setup +2.20 ns, hold +1.79 ns against the bare window, every lane | r06 (`make check-lane-slack`) |
| lclk insertion / skew | at most 2.7 ns / 0.5 ns | 1.37 ns / 0.55 ns on every lane (skew open) | r06 (`make check-clock-tree`) |
| core_clk insertion / skew | 5.1 +/- 0.25 ns mean / 0.6 ns, flat | 4.12 ns / 0.92 ns (both open) | r06 (`make check-clock-tree`) |
| memory clock lead | about 0.5 ns ahead of the flops | 0.08 to 0.57 ns, mean 0.36 ns, over the 20 memory clock pins | r06 (`make check-clock-tree`) |
| flat timing | no negative slack | setup func -0.466 ns slow, +1.757 ns fast; hold func -1.870 ns slow, -1.013 ns fast; shift setup met, hold -5.446 ns (open) | r06 (`make check-flat-timing`) |
| TopMetal2 spacing | lines over 5 um keep 5 um over 50 um | no TopMetal2 line over 5 um (4 um straps), nearest lines 4.23 um apart | r06 (`make check-tm2-spacing`) |
| scan | every register in a chain, 20 chains | 13,561 flops in 20 chains, each shifted 1010 and 0101 on the final netlists | r06 (`make check-scan-shift`) |
| four-state after reset | no unknown control output | 0 unknown samples of 9 outputs, on RTL and on the final netlists | r06 (`make check-four-state`) |
| static IR drop | 2.0% partition, 1.0% top | partition 0.05%; top 23.1% at the band's west end (open) | r04, r06 |
| coverage | 90% of lines and branches | partition 100% lines and branches; top 99.8% lines, 99.5% branches | r04, r06 |
| mutants | 85% and 70% (control) | partition 93% and 85%; top 93% and 95% | r04, r06 |
| power | (figure) | partition 39.2 mW; top 193.9 mW with four partitions, an estimate since the partitions count by their Liberty | r04, r06 |
| DRC, LVS | no marker | 0 and clean at both levels (the kit's main rules; the extra rules run at a release) | r04, r06 |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF OPEN (24 checks pass; open: rtl, slack, clocks, electrical); top SIGNOFF OPEN (24 pass; open: routing, ir, slack, clocks, electrical, levels) | r04, r06 |

## Status

The RTL is frozen at commit 6be8b02 (doc/plan.rst, section Sizing). Both levels have been built from
it to GDS with clock trees, scan, antenna repair and fill, and have had full sign-off runs in both
modes and at every corner. The partition passes DRC, LVS, routing, antennas, the grid and IR drop;
it is open on a setup miss of 0.17 ns in the resolver, small holds into its memories, shift-mode
holds on the lane chain, unbuffered scan ports, and a proof of the RTL that register merging leaves
incomplete. The top is open on holds, its shift-mode AXI chain, slew and capacitance on the register
bus, four rail shorts into the partitions' abstracts, and its IR drop. The outline that freeze
fixes is derived in doc/plan.rst and is not yet built. The next work is the flow's fixes listed in
runs/r06 and an ECO on each routed database.

## Own checks

`signoff` is the project's sign-off. The scripts under `checks/` measure only what it does not: flat
timing across the hierarchy, clock insertion and skew over both levels, lane capture slack, layout
figures, the TopMetal2 spacing rule, the scan shift simulation and the four-state simulation. Each
has a bad-input test (`make checks-bad`). `make checks` runs them on the final layouts and on the
netlists and parasitics of the last sign-off runs.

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
| `doc/` | specification, interface, design review, pin order of the south and north edges |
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

`make signoff` builds both levels from the committed files to GDS (about 1 hour 45 minutes on 8
threads), runs `signoff run` on the partition and then on the top, and the own checks. It takes
about 2.5 hours and is not part of the landing check.
