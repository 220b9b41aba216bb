Run rel15: the deciding run of the present flow, started again
==============================================================

Run rel14 (``a0_rel14.rst``) was lost with its machine in ECO pass 1, as rel13 was before
it, and no final database of the present flow exists. Run rel15 is ``make signoff
FLOW_THREADS=8 ROUTE_THREADS=8 DETAIL_ROUTE_THREADS=14`` in a clean clone of the main
branch, with build/ linked to an empty folder and the lock folder beside the clone, on the
machine that replaced rel14's (15 cores at 2.0 GHz, 48 GB). It runs every stage from
synthesis. The detailed route and the ECO stages take 14 threads, where rel14's took 10, so
that the run's end comes within fewer sessions; detailed routing then need not repeat
rel14's route wire for wire, and the earlier stages run at rel14's counts.

Commits of the run
------------------

- Started at 19:36 on 2026-12-30 at commit 4dad2d3 (the flow of d8b09da, as rel14).
- Stopped in its detailed placement at 19:53 and started again at 77cb284, which makes the
  ECO stages go on from the last unit of steps that they finished (``flow/lib/eco_steps.tcl``)
  and runs A0's sign-off command and checks beside A1's build (``Makefile``, target
  ``signoff``). No input of synthesis, floorplan, power grid or global placement changed, so
  the make that followed began again at the detailed placement and kept their databases.
- Moved by a fast-forward to f77353e during its detailed placement: that commit only moves
  the two step procedures of the ECO stages into ``flow/lib/eco_steps.tcl`` and reads no
  file of a stage before them.

Stages
------

- Synthesis 100 s, floorplan 35 s, power grid 26 s, global placement 745 s, at 8 threads.
