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

The folders below are those of the RTL and flow of commit 0a0d024 (run rel11b). They are
not a hand-off of the present RTL, and neither revision of the present RTL is signed off.
The RTL of commit a21ac83 and later mends three faults in the crossings between the APB side
and the core under resets, two of which give wrong data: a policy write cut by an APB reset
in its setup phase could write another slave's data into another entry, and an APB reset
during the quarantine after a core reset changed its length. The RTL of these folders has
all three. The shift SDC of commit bf95c6e times the registers behind the clock gates, which
the old one, and so these folders' shift views, left untimed.

Of the present RTL, run rel12b (commit 64b20b5, ``runs/a0_rel12.rst``) got SIGNOFF PASS from
the sign-off command for both revisions and failed three of the project's checks on both
databases (spare reach, ``clk`` port skew, clock slew), so no folder was written from it.
Run rel15 (``runs/a0_rel15.rst``), ``make signoff`` in a clean clone of the present flow,
will give the folders that replace these if it signs off.

On the RTL of commit 0a0d024, A0 is signed off: run rel11b gives SIGNOFF PASS for ``bizerte_vjr`` with the lock compared
(run record ``runs/a0_rel11.rst``; ``make signoff`` in a clean clone of commit b5436e4,
moved by content stamps to commit 0a0d024 before its ECO passes, last ECO stage and final
stage ran, so that every stage ran on that commit's inputs). ``make signoff`` exits with
status 0: the project's own checks and the global-route gate pass too. Its folder was
written with ``make a0-handoff`` from that run's final database; the integration figures
read from it are those of the integration notes.

Signed off for A0 by run rel11b's sign-off (28 checks pass, none open): lock, design, bench,
coverage, mutants, gate-level simulation, size, equivalence, RTL, structure, crossings,
placement, macros, grid, routing (no fault), power (113.5 mW at TT on the workload), static
IR drop (1.469%, limit 2%), DRC (no marker in a non-stock class), LVS (no short or open),
corners, parasitics, setup (+8.4 ps at SS), hold (+5.3 ps at FF), clocks (clock-pin slew
41.5 ps against 60 ps; sign-off's port skew 20.2 ps), electrical (no slew, capacitance or
fanout miss), SDC, constraints, exceptions and goals. The project's checks on the same
database: port registers within 23.4 ps of the mean at SS and 14.7 ps at FF, spares 2.20%
with every point within 14.14 um of a group, SLVT 1.01%, scan and X propagation.

Open for A0: hold at FF keeps +5.3 ps, under the 6 ps that the block aims to keep for the
chip's flat timing (one endpoint, an input of the ``u_vrd_mal`` store register file; the
next keeps 6.8 ps).

A1 is signed off: ``make a1-signoff`` (sign-off with ``--record``) in the same folder at
the same commit, on the A1 database that ``eco/a1_eco.tcl`` made from run rel11b's, gives
SIGNOFF PASS for ``bizerte_vjr_a1`` (29 checks passed, among them frozen, equivalence,
routing, DRC, LVS, setup +8.4 ps and hold +5.3 ps). It uses 4 spare gates (2 for each change,
limit 30) in spare groups 246, 247 and 248, and its GDS differs from A0's only on M2 to M6
and 263 vias, with no cell changed or moved. Its folder was written with ``make a1-handoff``.
Open for A1: the hold margin, as for A0.

Both revisions' databases were made by the flow of commit 0a0d024. Commit ac38030 then
changed how the flow reads its SPEF (hold at FF timed with FF pin capacitances). Release 1.0 (commit 48d9509, run pass5f) stays buildable at its
commit. The large files (GDS, DEF,
SPEF, netlists, timing models) are rebuilt by the make targets above and are not in the
repository; ``runs/handoff/a0`` and ``runs/handoff/a1`` hold each folder's
``MANIFEST.sha256`` and ``SOURCE`` as written, with its spare map, integration figures and
abstract. These copies were taken from the folders that ``scripts/handoff.sh`` wrote.

``signoff/pending`` lists each open item with its cause and the attempts made.
