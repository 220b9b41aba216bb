Bizerte-VJR hand-off note
=========================

This note lists what the block hands to chip integration for revisions A0 and A1, what is
signed off, and what is open, each figure with the run and commit that it comes from. The
integration notes give the pins, clocks, budgets and supplies; the specification gives the
function.

What is handed over
-------------------

``make a0-handoff`` and ``make a1-handoff`` write one folder per revision under
``build/handoff/`` from the revision's build folder, with a ``MANIFEST.sha256`` of every
file and a ``SOURCE`` file that names the commit. Each holds:

.. list-table::
   :header-rows: 1

   * - item
     - files
   * - final netlist, DEF, GDS and extracted parasitics
     - ``layout/9_final.v``, ``9_final.def``, ``9_final.gds``, ``9_final.spef``
   * - abstract of the block
     - ``views/bizerte_vjr.lef``
   * - timing views, one per corner (SS, TT, FF) and mode (``func``, ``shift``), each
       written in a session with only its own corner loaded
     - ``views/bizerte_vjr_MODE_CORNER.lib``
   * - constraints of each mode
     - ``views/bizerte_vjr_func.sdc``, ``views/bizerte_vjr_shift.sdc``
   * - spare-cell map: every group, its place, the cells used and by which change
     - ``spare_map_REV.tsv``
   * - sign-off configuration and the open items
     - ``signoff/``
   * - integration notes and the figures read from the final database
     - ``doc/integration.rst``, ``doc/integration_figures.txt``

State of the hand-off
---------------------

Nothing is handed over as signed off: ``make signoff`` has not given SIGNOFF PASS for A0, so
A1 has no closed A0 to start from and release 1.0 is not made. The best A0 so far is run
pass5c (run record ``runs/a0_pass5.rst``; the clone's last commit d609b72), and its folder
was written with ``make a0-handoff`` to try the hand-off scripts (22 files).

Signed off by run pass5c's sign-off (checks that pass): design, bench, coverage, mutants,
gate-level simulation, equivalence, structure, crossings, placement, macros, grid, DRC (no
marker in a non-stock class), LVS (no short or open), parasitics, corners, power (113.3 mW at
TT on the workload), static IR drop (1.468% VDD, 1.460% VSS, limit 2%), SDC, constraints and
exceptions, and setup (+3.2 ps at SS).

Open, with figures from run pass5c:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - hold at FF
     - -0.003 ps on one endpoint, a scan input of the dlp dispatch FIFO
   * - slew (0.32 ns)
     - 12 pins over at SS, worst 0.445 ns
   * - clock-pin slew (60 ps)
     - 71.9 ps at TT (sign-off), 74.0 ps at SS (project check), 9 registers under one ids
       FIFO clock gate
   * - routing
     - 2 M4 end-of-line faults between pins of the dlp store 0 macro
   * - port-register skew, aimed at 30 ps
     - 36.2 ps at SS, 29.9 ps at FF (project check)
   * - A1
     - run on run pass5c's database as a rehearsal (run record), not signed off

``signoff/pending`` lists each open item with its cause and the attempts made.
