=====================================================
r12: both levels with the reworked tree step, signed
=====================================================

Date 2026-12-25. RTL of commit 6be8b02, 8 routing threads.

Partition (flow of commit 6ea3112)
----------------------------------

The r07 placement, from the tree to GDS with a 35% load margin (``CAP_MARGIN=35``), then ``signoff
run signoff/pfe_channel.toml`` in full, once to see the pending row go, and once with ``--record``.

::

   [INFO RSZ-0036] Found 12 capacitance violations.     (global route's load repair)
   [INFO RSZ-0038] Inserted 11 buffers in 12 nets.
   Number of violations = 6, then 0                      (detailed route, last passes)

   SIGNOFF PASS pfe_channel: 30 passed; not applicable: frozen, levels, faults, record

The snapshot memory's ``A_DOUT[38]`` is buffered at the pin and no capacitance item fails. Worst
slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - func
     - +0.046 / +0.305
     - +1.921 / +0.170
     - +1.856 / +0.074
   * - shift
     - +23.00 / +0.060
     - +25.75 / +0.044
     - +27.33 / +0.033

Worst setup path: ``u_template/rho_bank1[26]`` to ``u_pileup/term[0][44]`` (the resolver's
correction term), as in r07. Static IR drop 0.068% (0.815 mV) at 38.97 mW, DRC 0, LVS clean,
utilization 51.8%, coverage 100% of lines and branches, mutants 93% and 85% (control).

The tree step's code that this pass added for the top (``CLOCK_MEASURE``, ``CLOCK_LEAD_SEARCH_UM``,
``CLOCK_LEAF_MAX_UM``, ``CTS_SOURCE_DRIVER``, the root stage's driver, the one-corner sessions) is
switched on only by the top's settings; the partition runs the r07 tree step.

Picture: ``runs/pfe_channel_final.png`` (cell density; memories green and tan).
