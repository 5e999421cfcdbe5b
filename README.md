# Achernar-PFE

Achernar-PFE is the digital front end of an intensity-interferometer readout chip. It reads four
photomultiplier ADC lanes (two 10-bit samples per 140 MHz cycle each, on forwarded lane clocks),
restores the baseline, applies a matched filter, resolves piled-up pulses in two iterations and sends
two 8-bit photon estimates per channel per cycle to the correlator, through programmable delay lines.
It is built in IHP SG13G2 with OpenROAD-flow-scripts and the team's own Tcl, in two levels: the top
`achernar_pfe` and the channel partition `pfe_channel`, hardened once and placed four times.

![routed top, from its GDS](runs/achernar_pfe_gds.png)

The routed top of release 1.1, rendered from its final GDS by `make layout-picture`: the four
partitions (navy), the twelve memories (green outlines, covered by their gold Metal5 straps), the
TopMetal1 (violet) and TopMetal2 (orange) supply straps, and the other upper-metal wiring in grey.

## Release 1.1

Release 1.1 is release 1.0 with spare cells in both levels (the specification's section Spare cells):
33 groups of 14 cells in the partition and 14 at the top, about 1% of each level's placed cells, so
that a late fix can be made in metal only. The flow adds them after global placement; the RTL is
unchanged. Its flow, ECO edits and views stand at commit 536870f. Its release run is run r19: a
clean checkout of commit c16a05e (536870f's flow, with records and documents), with an empty
`build/` and the default thread counts (4 for synthesis and placement, 8 from the clock tree on,
pinned) on 15 cores and 47 GB, ran plain `make signoff` end to end in 165 minutes, exit 0: both
levels built from the committed files, each mended by its scripted ECO, SIGNOFF PASS at both levels
(partition 32 checks, top 33), every own check passed; `signoff run --release` passed at both levels
and `make check-antenna-strict` found no marker. The record is `runs/r19_release.rst`, with the
manifest of GDS, LEF, Liberty, netlists, SPEF and SDCs. Its layouts equal run r18's. Two runs led to
it:

- Run r17: a clean checkout of commit 5a6b2b3, with an empty `build/` and the default thread counts
  (4 for synthesis and placement, 8 from the clock tree on, pinned) on 15 cores and 47 GB, ran plain
  `make signoff` end to end in 163 minutes, exit 0: both levels built from the committed files, each
  mended by its scripted ECO, SIGNOFF PASS at both levels (partition 32 checks, top 33), every own
  check passed; `signoff run --release` passed at both levels. The strict antenna deck flagged two
  gates (`runs/r17_release.rst`).
- Run r18: commit 60e6667 puts a diode at each of those gates in the ECO stages and 536870f commits
  the views that follow; `make signoff` at 536870f on r17's build ran each ECO and all after it
  again (the earlier stages follow their inputs by content and were r17's): SIGNOFF PASS at both
  levels, every own check passed, `signoff run --release` passed at both levels and `make
  check-antenna-strict` found no marker (`runs/r18_release.rst`).

## Release 1.0

Release 1.0 is the release run r15 of commit 05939fd (`runs/r15_release.rst`), from which it
rebuilds: `make signoff` from a clean checkout, exit 0 in 174 minutes, SIGNOFF PASS at both levels,
both release runs and the strict antenna deck passing.

## Targets and results

Timing is extracted, with 5% derates and 0.21 ns setup uncertainty, in the func and shift modes at the
slow, typical and fast corners. The top's worst max-delay check is a setup check; the core reset's
recovery at the rate counters, release 1.0's worst (+0.817 ns), reads +1.353 ns.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 140 MHz (7.143 ns) | partition +0.074 ns (slow, setup into the template correlator's accumulator); top +1.324 ns (slow, setup from delay line 3's memory into its read data); flat across both levels +0.074 ns | r19 |
| hold | no negative slack | partition worst +0.074 ns (fast, the lane receiver's capture register into its entry); top worst +0.018 ns (fast, output hold of `corr3_est[15]`); flat worst +0.046 ns (func fast, the same output) | r19 |
| throughput | 2 samples per lane per cycle (8.0 for four lanes) | 8.0, every estimate equal to the model, on RTL and on the final netlists | r19 (bench, gatesim) |
| latency, lane pins to correlator | at most 36 cycles, equal on all channels | 32 on every channel | r19 (bench) |
| outline | frozen at RTL freeze | die 6,008.92 x 1,201.68 um (7.22 mm2, 5.000:1), partition 1,483.20 x 942.68 um | r19 (`make check-layout`) |
| partition utilization | about 52% | 52.3% (51.9% in release 1.0; the spare cells add 5,808 um2) | r19 (`make check-layout`) |
| channels between partitions | 20 um, at most 40 um | 20.16 um, all three | r19 (`make check-layout`) |
| lane capture slack | 0.4 ns each side of the window | setup at least 2.191 ns, hold at least 1.714 ns against the bare window, every lane at slow and fast | r19 (`make check-lane-slack`) |
| lclk insertion / skew | at most 2.7 ns / 0.5 ns | 1.336 ns / 0.394 ns on every lane | r19 (`make check-clock-tree`) |
| core_clk insertion / skew | 5.1 +/- 0.25 ns mean / 0.6 ns, flat | mean 5.333 ns flat, 5.278 ns over the top's own registers; skew 0.493 ns flat | r19 (`make check-clock-tree`) |
| AXI clock | port skew 0.5 ns, clock slew 150 ps (typical) | axi_clk port skew 0.379 ns (slow), worst clock slew 93.0 ps (typical) | r19 |
| flat timing | no negative slack | setup func +0.074 ns slow, +1.791 ns fast; shift +18.66 ns slow, +25.53 ns fast; hold func +0.260 ns slow, +0.046 ns fast; shift +0.258 ns slow, +0.074 ns fast | r19 (`make check-flat-timing`) |
| antennas, strict deck on the top's GDS | ratio at most 200 | 0 markers over 31 rules (r17: delay line 3's memory input `A_DIN[7]` at 215.0 and the partition's scan_en fanout net `net13166` at 200.01, each now with a diode beside it) | r19 (`make check-antenna-strict`) |
| TopMetal2 spacing | lines over 5 um keep 5 um over 50 um | no TopMetal2 line over 5 um, nearest lines 4.23 um apart | r19 (`make check-tm2-spacing`) |
| scan | every register in a chain, 20 chains | 13,561 flops in 20 chains, each shifted on the final netlists; the 146 spare flops (33 a partition, 14 at the top) on no chain, counted apart | r19 (`make check-scan-shift`) |
| four-state after reset | no unknown control output | 0 unknown samples of 9 outputs, on RTL and on the final netlists | r19 (`make check-four-state`) |
| block views | read back within 5 ps of the layout | 433 figures each view, largest difference 2.1 ps slow, 0.9 ps fast (the inputs' setup reference taken without the clock reconvergence credit that a view cannot carry) | r19 (`make check-views`) |
| static IR drop | 2.0% partition, 1.0% top | partition 0.059% (0.70 mV) at 38.83 mW; top 0.091% (1.10 mV) at 191.9 mW | r19 |
| coverage | 90% of lines and branches | partition 100% lines and branches; top 99.8% lines, 99.5% branches | r19 |
| mutants | 85% and 70% (control) | partition 97% and 85%; top 97% and 95% | r19 |
| power | (figure) | partition 38.83 mW; top 191.9 mW with four partitions, each counted by its own run | r19 |
| DRC, LVS | no marker | 0 and clean at both levels | r19 |
| ECO against its start | logic, pins, pin order, outline and clock tree kept | partition: 2 delay cells and a diode added; top: 4 buffers and 2 diodes added (and the diodes of antenna repair); `frozen` passes at both levels | r19 |
| spare cells | about 1% of each level's placed cells; a spare flop within 200 um (partition) and 450 um (top) of every register (specification, section Spare cells) | partition 462 in 33 groups (1.08%), farthest register 178.1 um; top 196 in 14 groups (1.27%), 398.3 um; every group whole, tied and where it was made | r19 (`make check-spares`) |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (32 checks); top SIGNOFF PASS (33 checks, levels included); `--release` SIGNOFF PASS at both | r19 |

## Status

The RTL is frozen at commit 6be8b02. Release 1.1 is signed off at both levels in run r19, each level
on its layout after a scripted ECO on the routed database (`make eco-pfe_channel`, `make
eco-achernar_pfe`, `flow/scripts/eco.tcl`, edits in `flow/<level>/eco.mk`): in the partition two
delay cells on shift-only hold paths and a diode on a scan_en fanout net; in the top a buffer behind an
overloaded register bus stage, a 48-load repeater split in groups of eight, and diodes beside delay
line 1's memory input `A_DIN[1]` and delay line 3's `A_DIN[7]`, each of which the strict antenna deck
read over 200 without it. Sign-off's `frozen` check holds each ECO to its start.

Release 1.1 against 1.0: the spare cells (462 in the partition, 196 at the top, the specification's
section Spare cells), their check, and the ECO edits that the rebuilt layouts needed. Worst slack:
partition setup +0.074 ns and hold +0.074 ns (1.0: +0.026 and +0.036); top +1.324 ns setup (1.0:
+0.817 ns recovery) and +0.018 ns hold (1.0: +0.078). `views/`, `handoff/`, `doc/pin_order.rst` and
the integration notes are those of 1.1; the LEFs, the hand-off constraints and the pin order did not
change.

Open:

- `partition_cells` in `signoff/pending`: 37,613 synthesized cells against the planned 18,000.
- The top is placed and routed against the partition's views from before its ECO; sign-off times it
  with the views after it, which differ by 0.23 ns on `scan_out[3]`'s arcs and by at most 8 ps
  elsewhere. A top built against the later views was not run.
- The top's fast hold margin is +0.018 ns (output hold of `corr3_est[15]`, against the hand-off
  SDC's output delay), and the core_clk mean sits 17 ps inside its band (5.333 ns against 5.1 +/-
  0.25 ns). Counted from the top's fast core_clk mean, the correlator port's hold slack is 0.233 ns
  on `corr2_est` and 0.152 ns on `corr3_est`, under the 0.25 ns insertion tolerance (integration
  notes, section Correlator port); sign-off counts from the reference register's early
  arrival and passes.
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
kit in `$PDK_ROOT`, and KLayout (`klayout`, and its Python module in `$PYTHON_EXE`) for the strict
antenna deck, the TopMetal2 check and the layout picture. `.ci/run`
checks for them and installs the Debian packages it needs.

## Test command

    make ci

This runs the model's unit checks and the vector check, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, synthesis and placement of the partition with its
gate (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the floorplan and scan check, the bad-input tests of both checks, `signoff run
--early` on the placed partition and on the top's synthesized netlist. It takes about 22 minutes with
the default 4 threads. `make place` places both levels, and `make bench` runs the bench alone.

`make signoff` builds both levels from the committed files to GDS, runs each level's ECO, writes the
partition's and the block's views and the manifest, runs `signoff run` on the partition and then on
the top, and then every own check (`make -k`, so that one failing check does not hide another). From a
clean checkout it took 165 minutes in run r19, the release run of 1.1: the partition 73 minutes to
its sign-off (43 to GDS, 17 of ECO), the top 62 after it (37 to GDS, 8 of ECO), the own checks 30.
It took 174 minutes in the release run r15 of release 1.0. It is not part of the landing check.
