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

A0 is signed off: run pass5f gives SIGNOFF PASS for ``bizerte_vjr`` (run record
``runs/a0_pass5f.rst``; ``make signoff`` in a clean clone of commit 5a4a75e moved on to
commit 48d9509 before its last stages ran). Its folder was written with ``make a0-handoff``
from that run's final database (22 files); the integration figures read from it are those
of the integration notes.

Signed off for A0 by run pass5f's sign-off (27 checks pass, none open): design, bench,
coverage, mutants, gate-level simulation, size, equivalence, RTL, structure, crossings,
placement, macros, grid, routing (no fault), power (113.3 mW at TT on the workload), static
IR drop (1.468%, limit 2%), DRC (no marker in a non-stock class), LVS (no short or open),
corners, parasitics, setup (+3.0 ps at SS), hold (+1.9 ps at FF), clocks (clock-pin slew
44.5 ps at TT against 60 ps; sign-off's port skew), electrical (no slew, capacitance or
fanout miss), SDC, constraints, exceptions and goals.

Open for A0, with figures from run pass5f:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - port-register skew, aimed at 30 ps (project check)
     - 31.9 ps at SS on seven release output registers, 28.2 ps at FF
   * - the flow's global-route gate
     - missed in run pass5 (-19.7 ps setup, -12.1 ps hold at global route), so
       ``make signoff`` exits with an error after a passing sign-off

A1 is not signed off and its hand-off folder is not written from a signed-off A0: the change
is being made again on run pass5f's database with the spare groups of the rehearsals
(credit groups 247 and 246, +610.4 ps of setup in A0 and +620.8 ps estimated in A1;
data-loss group 248, +233.2 and +185.8 ps), and its route and sign-off had not ended when
this note was written. Its last complete run is the rehearsal on run pass5c
(``runs/a0_pass5.rst``). Release 1.0 waits for it.

``signoff/pending`` lists each open item with its cause and the attempts made.
