===========================================================================
r17: release 1.1, first clean make signoff of one commit (strict antenna deck fails)
===========================================================================

Date 2026-12-26. A clean checkout of commit 5a6b2b3 (release 1.1: release 1.0's flow with the spare
cells; RTL of commit 6be8b02), with an empty ``build/`` and the lock beside it, on a machine of 15
cores and 47 GB. One command, ``make signoff``, with the default thread counts: 4 for synthesis,
floorplan, placement and the views sessions, 8 (pinned) from the clock tree on and in each ECO, 2 for
each own timing and hand-off session. Beside it, ``signoff run --release`` at each level once its
sign-off in make had ended, and ``make check-antenna-strict`` once the top's ECO had written its GDS.

``make signoff`` ran end to end and ended with exit 0 in 163 minutes (11:09 to 13:52): both levels
built from the committed files, each mended by its scripted ECO, SIGNOFF PASS at both levels, and
every own check passed. Both release runs passed. The strict antenna deck failed: 26 markers over 31
rules, on two gates. This run is therefore not the release of 1.1; commit 60e6667 adds a diode at each
gate in the ECO stages, and run r18 is its clean run.

Build
-----

.. list-table::
   :header-rows: 1

   * - stage
     - pfe_channel
     - achernar_pfe
   * - synthesis to placement (4 threads)
     - 11:09 to 11:16
     - 12:19 to 12:24 (after the partition's views)
   * - clock tree to GDS (8 threads)
     - 11:16 to 11:54
     - 12:24 to 12:56
   * - ECO (8 threads)
     - 11:54 to 12:05
     - 12:56 to 13:07
   * - views and sign-off
     - 12:05 to 12:18
     - 13:07 to 13:25
   * - release run (``--release``), side by side
     - 12:18 to 12:30 (12 min)
     - 13:25 to 13:43 (17 min)
   * - strict antenna deck, side by side
     -
     - 13:07 to 13:32 (24 min)

The own checks ran from 13:25 to 13:52, each to its end (``make -k``).

Verdicts
--------

::

   SIGNOFF PASS pfe_channel: 32 passed; not applicable: levels, faults
   SIGNOFF PASS pfe_channel: 32 passed; not applicable: levels, faults      (--release)
   SIGNOFF PASS achernar_pfe: 33 passed; not applicable: faults
   SIGNOFF PASS achernar_pfe: 33 passed; not applicable: faults             (--release)
   ANTENNA-STRICT FAIL: 26 markers over 31 rules
   make signoff: exit 0

Against run r16
---------------

The layouts are those of run r16, which built the same flow on release 1.0's build: the partition's
placed, clock-tree and final (after ECO) databases and the top's placed and clock-tree databases are
equal byte for byte, both levels' final netlists are equal byte for byte, and every sign-off figure
equals r16's (setup, hold, area, power, IR drop, wire length, the checks' items; the report files
differ in run times and folder names alone). The own checks' figures equal r16's too (spare cells,
scan shift, four-state, flat timing, clock tree, lane slack, views read-back 2.1 ps slow and 0.9 ps
fast, hand-off SDCs, integration figures). Worst slack per mode and corner, against release 1.0, is
the table of ``r16_spares.rst``.

Strict antenna deck
-------------------

The kit's deck (sign-off's ``antenna`` check) passes both levels. The strict copy of it, which gives
no credit for a diode that only a higher metal joins, flagged two gates; each gate shows as its n and
p halves, once for each metal from the one where the limit is passed up to TopMetal2.

.. list-table::
   :header-rows: 1

   * - gate
     - net
     - cumulative ratio (limit 200)
     - cause
   * - ``g_band[3].u_delay_line/u_memory/u_macro/A_DIN[7]`` (top; the memory's input flop)
     - ``g_band[3].u_delay_line/u_memory/net4144``
     - 215.0 up to Metal3 (189.6 on Metal3)
     - the net runs from its placement buffer ``place4146`` at x = 4952 um to the pin at x = 4756
       um, about 220 um, with the memory's small input gate as its only load; the same kind of net
       as delay line 1's ``A_DIN[1]`` in release 1.0, which has its diode
   * - ``fanout13166/A`` and ``fanout13152/A`` (partition; the report places them once, in the
       partition's own coordinates, (1283.6, 474.8) and (1207.8, 461.8) um)
     - ``net13166``, a scan_en fanout net
     - 200.01 up to Metal4 (93.0 on Metal3, 105.5 on Metal4)
     - two buffer inputs 76 um apart as its only gates; release 1.0 routed it under the limit

The gates were found from the markers' places: the memory pin nearest the top's marker, and the one
net that joins the input pins at the partition's two markers. The spares moved no cell of either net;
both follow from the rebuilt routing. Repair in the flow (``repair_antennas``) works to the kit's
deck and so placed nothing at either gate. Commit 60e6667 adds ``diode fanout13166/A`` to the
partition's ECO edits and ``diode g_band?3?.u_delay_line/u_memory/u_macro/A_DIN?7?`` to the top's.

Spare cells
-----------

``make check-spares``: PASS at both levels, every group whole and every spare where, as what and how
turned it was made.

.. list-table::
   :header-rows: 1

   * - level
     - groups (14 cells each) and offset from the anchor
   * - pfe_channel
     - lane_rx 0.6 um, baseline 1.0, template 0.3, filter 0.9, resolver 1.6, photon 1.4, snapshot 1.6,
       histogram 0.5, regs 0.5; grid_0_0 to grid_5_3 0.5 to 1.5 um but grid_3_0 9.3, grid_4_0 and
       grid_5_0 19.4, grid_3_3 to grid_5_3 34.5 um (moved off memory keep-outs)
   * - achernar_pfe
     - axi 1.3 um, rate 0.6, bus0 to bus3 0.5 to 1.3, line0 8.7, line1 12.3, line2 0.9, line3 1.9,
       band0 to band3 0.7

Partition 462 spare cells in 33 groups, 5,807.9 um2, leakage 73.1 nW of the level's 7.842 uW
(typical corner); top 196 in 14 groups, 2,464.0 um2, 31.0 nW of the top's own 4.873 uW. Farthest
register from a spare flop 178.1 um (limit 200) and 398.3 um (limit 450).
