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
- Moved by fast-forwards during its detailed placement to f77353e, which only moves the two
  step procedures of the ECO stages into ``flow/lib/eco_steps.tcl``, and to 87853be, after
  which an ECO stage's database appears only when its last unit has ended. Neither touches a
  file that a stage before the ECO passes reads.

Stages
------

- Synthesis 100 s, floorplan 35 s, power grid 26 s, global placement 745 s, at 8 threads.
- Detailed placement 256 s at 8 threads.
- Clock stage, 2,267 s at 8 threads (a CI run of the repository shared the machine for its
  first 25 minutes): 1,722 spare cells locked; its last detailed placement mirrored 26,570
  instances (DPL-0020); the ``clk`` port groups at most 19.3 ps from the mean at SS
  (``6_cts_port_skew.rpt``), as rel14's.
- ``make check-spares`` on a copy of its ``6_cts.odb``::

    PASS spare-share: 222.3 um2 of spare cells in 9948.8 um2 of standard cells, 2.23% (floor 2%; 2.34% with the ties)
    PASS spare-reach: farthest of 22952 points on a 1.0 um raster is 13.89 um from a complete group, at (263.2, 74.2); 0 points beyond 15 um
- Global-route stage, 5,455 s at 8 threads (rel14's took 4,863 s on the same kind of
  machine). Its clock balance and repair session printed rel14's lines: port registers at
  most 20.8 ps from the mean after the balance, and in the repair session, after a new route,
  17.9 ps with three tree nets over 55 ps (``clknet_leaf_36_clk`` 58.7 ps,
  ``clknet_5_6__leaf_clk_regs`` 57.2 ps, ``clknet_3_7_0_u_disp_ids.g_entry[1].u_gate.gclk``
  57.1 ps) and none over 60 ps; repair to setup +19.3 ps at SS and hold 0.0 ps at FF in both
  modes (shift setup +578.7 ps); 8 gcells with overflow after the last repair route (written
  down, not gated); A1 dry run above its floors (``a1_credit`` +524.5 / +92.1 ps,
  ``a1_dlp`` +249.2 / +52.8 ps, setup at SS / hold at FF); gate PASS
  (``7_grt_gate.txt``). The detailed route started at 22:07 on 14 threads.
- Detailed route, on 14 threads from 22:07: at 01:18 on 2026-12-31 it was in its 25th round
  with one marker, and the markers after each round so far (54785, 17093, 14242, 1654, 687,
  481, 246, 128, 62, 55, 40, 25, 16, 14, 14, 14, 2, 2, 2, 2, 2, 1, 1, 1, 1) equal rel14's at
  10 threads round for round.

``runs/layout_rel15_grt_cells.png`` shows the cells of a copy of rel15's ``7_grt.odb`` by
unit, with the macros named, drawn by ``flow/lib/cell_boxes.tcl`` and ``flow/lib/picture.py``
(the commands of ``make bvjr-picture``, run outside ``make`` on that copy); it is a globally
routed database, not a signed-off layout. Report excerpts are in ``reports/rel15.txt``.

This record ends here for the session in which the run started: that session's end stops the
run. If its machine and build folder are kept, ``make signoff`` in the same clone goes on
from the last stage saved, and an ECO stage from the last unit of steps that it finished;
the stages after the detailed route are recorded when they run.
