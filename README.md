# Achernar-PFE

Achernar-PFE is the digital front end of an intensity-interferometer readout chip. It reads four
photomultiplier ADC lanes (two 10-bit samples per 140 MHz cycle each, on forwarded lane clocks),
restores the baseline, applies a matched filter, resolves piled-up pulses in two iterations and sends
two 8-bit photon estimates per channel per cycle to the correlator, through programmable delay lines.
It is built in IHP SG13G2 with OpenROAD-flow-scripts and the team's own Tcl, in two levels: the top
`achernar_pfe` and the channel partition `pfe_channel`, hardened once and placed four times.

![routed top, from its GDS](runs/achernar_pfe_gds.png)

The routed top of release 1.2, rendered from its final GDS by `make layout-picture`: the four
partitions (navy), the twelve memories (green outlines, covered by their gold Metal5 straps), the
TopMetal1 (violet) and TopMetal2 (orange) supply straps, and the other upper-metal wiring in grey.

## Targets and results

Timing is extracted, with 5% derates and 0.21 ns setup uncertainty, in the func and shift modes at the
slow, typical and fast corners. The top's worst max-delay check is a setup check; the core reset's
recovery at the rate counters reads +1.391 ns.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 140 MHz (7.143 ns) | partition +0.014 ns (slow, setup into the pile-up resolver's `term[0]` accumulator); top +1.130 ns (slow, setup from the band's rate events into the rate counters); flat across both levels +0.014 ns | r20 |
| hold | no negative slack | partition worst +0.083 ns (shift, fast, `scan_in[0]` into the baseline restorer); top worst +0.010 ns (fast, output hold of `corr3_est[2]`); flat worst +0.043 ns (func fast, the same output) | r20 |
| throughput | 2 samples per lane per cycle (8.0 for four lanes) | 8.0, every estimate equal to the model, on RTL and on the final netlists | r20 (bench, gatesim) |
| latency, lane pins to correlator | at most 36 cycles, equal on all channels | 32 on every channel, also for a start that a LANE_MASK write releases | r20 (bench) |
| outline | frozen at RTL freeze | die 6,008.92 x 1,201.68 um (7.22 mm2, 5.000:1), partition 1,483.20 x 942.68 um | r20 (`make check-layout`) |
| partition utilization | about 52% | 52.1% (the spare cells take 5,808 um2) | r20 (`make check-layout`) |
| channels between partitions | 20 um, at most 40 um | 20.16 um, all three | r20 (`make check-layout`) |
| lane capture slack | 0.4 ns each side of the window | setup at least 2.199 ns, hold at least 1.719 ns against the bare window, every lane at slow and fast | r20 (`make check-lane-slack`) |
| lclk insertion / skew | at most 2.7 ns / 0.5 ns | 1.358 ns / 0.402 ns on every lane | r20 (`make check-clock-tree`) |
| core_clk insertion / skew | 5.1 +/- 0.25 ns mean / 0.6 ns, flat | mean 5.308 ns flat, 5.251 ns over the top's own registers; skew 0.553 ns flat | r20 (`make check-clock-tree`) |
| AXI clock | port skew 0.5 ns, clock slew 150 ps (typical) | axi_clk port skew 0.428 ns (slow), worst clock slew 96.0 ps (typical) | r20 |
| flat timing | no negative slack | setup func +0.014 ns slow, +1.799 ns fast; shift +19.86 ns slow, +25.89 ns fast; hold func +0.180 ns slow, +0.043 ns fast; shift +0.180 ns slow, +0.043 ns fast | r20 (`make check-flat-timing`) |
| antennas, strict deck on the top's GDS | ratio at most 200 | 0 markers over 31 rules | r20 (the deck of `make check-antenna-strict`) |
| TopMetal2 spacing | lines over 5 um keep 5 um over 50 um | no TopMetal2 line over 5 um, nearest lines 4.23 um apart | r20 (`make check-tm2-spacing`) |
| scan | every register in a chain, 20 chains | 13,565 flops in 20 chains, each shifted on the final netlists; the 146 spare flops (33 a partition, 14 at the top) on no chain, counted apart | r20 (`make check-scan-shift`) |
| four-state after reset | no unknown control output | 0 unknown samples of 9 outputs, on RTL and on the final netlists | r20 (`make check-four-state`) |
| block views | read back within 5 ps of the layout | 433 figures each view, largest difference 1.8 ps slow, 0.7 ps fast (the inputs' setup reference taken without the clock reconvergence credit that a view cannot carry) | r20 (`make check-views`) |
| static IR drop | 2.0% partition, 1.0% top | partition 0.074% (0.89 mV) at 38.82 mW; top 0.124% (1.49 mV) at 192.3 mW | r20 |
| coverage | 90% of lines and branches | partition 100% lines and branches; top 99.8% lines, 99.5% branches | r20 |
| mutants | 85% and 70% (control) | partition 97% and 85%; top 97% and 95% | r20 |
| power | (figure) | partition 38.82 mW; top 192.3 mW with four partitions, each counted by its own run | r20 |
| DRC, LVS | no marker | 0 and clean at both levels | r20 |
| ECO against its start | logic, pins, pin order, outline and clock tree kept | `frozen` passes at both levels, for the edits listed under Status | r20 |
| spare cells | about 1% of each level's placed cells; a spare flop within 200 um (partition) and 450 um (top) of every register (specification, section Spare cells) | partition 462 in 33 groups (1.09%), farthest register 175.8 um; top 196 in 14 groups (1.28%), 392.0 um; every group whole, tied and where it was made | r20 (`make check-spares`) |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (32 checks); top SIGNOFF PASS (33 checks, levels included); `--release` SIGNOFF PASS at both | r20 |

## Status

Release 1.2 is signed off at both levels in run r20 (`runs/r20_release.rst`). Both levels print
SIGNOFF PASS (the partition in `make signoff` at commit 274c08d, the top in `signoff run` at commit
c910513), `signoff run --release` passes at both, every own check passes and the strict antenna deck
finds no marker on the top's GDS. Its RTL is at commit 937cd7b, and the release notes list what it
changes against release 1.1.

Each level is signed off on its layout after a scripted ECO on the routed database (`make
eco-pfe_channel`, `make eco-achernar_pfe`, `flow/scripts/eco.tcl`, edits in `flow/<level>/eco.mk`):

- Partition: three delay cells on shift-only hold paths, diodes beside the two gates that the strict
  antenna deck reads over 200 without them (the pile-up buffer `place10677` and the histogram
  memory's `A_CLK`), and three larger cells and a buffer on setup paths of the pile-up resolver and
  the matched filter.
- Top: a buffer behind an overloaded register bus stage, and three buffers ahead of two register bus
  stages' payload clock gates, which keep the flat core_clk skew under 0.6 ns. Sign-off's `frozen`
  check holds each ECO to its start, and at the top it lets the tree change at those two gates
  (`signoff/achernar_pfe.toml`, with the reason).

The Liberty views in `views/` and the SDCs in `handoff/` are release 1.2's.

Earlier releases rebuild from their own commits: release 1.1 from 536870f (run r19), release 1.0
from 05939fd (run r15). Release 1.1's ECO edits name cells and nets of its layouts, so they are kept
in `flow/<level>/eco_release_1_1.mk`, which the build does not read, and they run at commit 536870f.

Open:

- `partition_cells` in `signoff/pending`: 37,728 synthesized cells against the planned 18,000.
- Release 1.2 has no clean `make signoff` of one commit from an empty `build/`. Run r20 built the
  stages target by target, and its record gives the commit of each verdict.
- The partition's setup margin at slow is +0.014 ns. It rests on the ECO's larger cells, since the
  routed layout reads -0.067 ns before the ECO.
- The top is placed and routed against the partition's views from before its ECO; sign-off times it
  with the views after it, which differ by up to 0.14 ns on `scan_out[3]`'s arcs and by at most 4 ps
  elsewhere. A top built against the later views was not run.
- The top's fast hold margin is +0.010 ns (output hold of `corr3_est[2]`, against the hand-off
  SDC's output delay). Counted from the top's fast core_clk mean, the correlator port's hold slack is
  0.248 ns on `corr2_est` and 0.144 ns on `corr3_est`, under the 0.25 ns insertion tolerance
  (integration notes, section Correlator port); sign-off counts from the reference register's early
  arrival and passes. Not fixed.
- Six mutant survivors (partition 28, 95, 106, 107; top 10, 92) have no test: the bench holds the
  argument beside its tests for each (a register whose input its own reset clears; a histogram
  write-back of the value already held; RHO_SHADOW during a computation, which the interface leaves
  open). Both mutant checks pass.

## Own checks

`signoff` is the project's sign-off. The scripts under `checks/` measure only what it does not: flat
timing across the hierarchy (each partition copy with its own SDC's exceptions), clock insertion and
skew over both levels (the flat population and the one the port budgets count from), lane capture
slack, layout figures, the TopMetal2 spacing rule, the scan shift simulation and the four-state
simulation, the hand-off SDCs compared with the layout's and read back on the block's netlist and parasitics, the figures of
the integration notes, and the spare cells (`make check-spares`: every group whole, tied off, in
place and unchanged from its creation to the final layout). `make check-views` reads the block's Liberty views back in the standalone
timer against the figures of the layout. Each has a bad-input test (`make checks-bad`, and
`check-handoff-bad`, `check-handoff-sdc-bad`, `check-integration-figures-bad`). `make checks` runs the first group on the
final layouts and on the netlists and parasitics of the last sign-off runs; `make signoff` runs all
of them. The partitions' timing views are func-only, so the top's shift paths into the partitions'
lane chains are judged by the flat timing check in shift mode. The strict antenna deck (`make
check-antenna-strict`, about 30 minutes) reads the top's GDS with a copy of the kit's antenna deck
that counts only diodes as protection, not drivers; it runs after `make signoff`.

`make check-partition-bench` runs the register bus bench at the partition's ports
(`tb/pfe_channel_tb.sv`, the `[[extra_bench]]` of `signoff/pfe_channel.toml`) on the partition's RTL
in Icarus. It resets the partition with the reset edge 0 to 9 cycles after a request, a read and a
write in turn, and fails on an answer with no request outstanding, an answer outside 2 to 8 cycles,
wrong read data, or a register bus, estimate or event output that is not 0 during reset. It reads
TEMPLATE_TAPS from CH_INFO. Sign-off's bench check runs only the top's bench. Its coverage and
mutants checks also run this bench, and its faults check plants `tests/faults/regs_ack_reset.patch`
(the channel registers' answer register holds its value through a reset) and requires this run to
fail on it. No port of the top shows that fault, since the bridge drops an answer with no request
outstanding. The bench runs on the RTL only: sign-off's gatesim runs the top's bench alone.

## Hand-off

`make views-achernar_pfe` writes the block's LEF and its Liberty at the slow and fast corners (one
corner a session, with the AXI4-Lite arcs against `axi_clk_out` and `core_clk` to `axi_clk_out`),
and a manifest of the GDS, netlists, SPEF, SDCs, LEF and Liberty with their sizes and SHA-256 sums
(`build/views/achernar_pfe/manifest.txt`), and copies the views into `views/`. `make handoff-sdc`
writes one resolved SDC per mode into `handoff/`. The integration notes are `doc/integration.rst`,
the pin orders `doc/pin_order.rst`, and the release notes `doc/release_notes.rst`. The committed
views in `views/` are held to rebuilt ones by sign-off's `rebuilt` check.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench, and the register bus bench at the partition's ports |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | vectors generated by `model/gen_cases.py` |
| `tests/faults/` | the fault that the partition's sign-off configuration plants (`[[fault]]`) |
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
kit in `$PDK_ROOT`, and KLayout (`klayout`, and its Python module in `$PYTHON_EXE`) for the strict
antenna deck, the TopMetal2 check and the layout picture. `.ci/run`
checks for them and installs the Debian packages it needs.

## Test command

    make ci

This runs the model's unit checks and the vector check, `make check-partition-bench`, `signoff run
--only lock,design,bench,coverage,mutants` at both levels (with `faults` at the partition), synthesis and placement of the partition with its
gate (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the floorplan and scan check, the bad-input tests of both checks, `signoff run
--early` on the placed partition and on the top's synthesized netlist. It takes about 22 minutes with
the default 4 threads. `make place` places both levels, and `make bench` runs the bench alone.

`make signoff` builds both levels from the committed files to GDS, runs each level's ECO, writes the
partition's and the block's views and the manifest, runs `signoff run` on the partition and then on
the top, and then every own check (`make -k`, so that one failing check does not hide another). From a
clean checkout it took 165 minutes in run r19, the release run of 1.1: the partition 73 minutes to
its sign-off (43 to GDS, 17 of ECO), the top 62 after it (37 to GDS, 8 of ECO), the own checks 30.
In run r20 the partition took 26 minutes from synthesis to its views and its ECO about 10, the top
24 minutes from synthesis to GDS; with the stages built, the two sign-offs took 27 minutes
and the own checks 17. It is not part of the landing check.
