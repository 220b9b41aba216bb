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

A1 is signed off: ``make a1-signoff`` (sign-off with ``--record``) in the same folder at
the same commit, on the A1 database that ``eco/a1_eco.tcl`` made from run pass5f's, gives
SIGNOFF PASS for ``bizerte_vjr_a1`` (28 checks passed, among them frozen, equivalence,
routing, DRC, LVS, setup +3.0 ps and hold +1.9 ps). It uses 4 spare gates (2 for each change,
limit 30) in spare groups 246, 247 and 248, and its GDS differs from A0's only on M2 to M5
and vias, with no cell changed or moved. Its folder was written with ``make a1-handoff``
(22 files).

Release 1.0 is commit 48d9509, whose flow made both revisions' databases. The large files
(GDS, DEF, SPEF, netlists, timing models) are rebuilt by the make targets above and are not
in the repository; ``runs/handoff/a0`` and ``runs/handoff/a1`` hold each folder's
``MANIFEST.sha256`` and ``SOURCE`` as written, with its spare map, integration figures and
abstract. These copies were taken from the folders that ``scripts/handoff.sh`` wrote.

Open for A1: the port-register skew aim at SS and the global-route gate, as for A0.

``signoff/pending`` lists each open item with its cause and the attempts made.
