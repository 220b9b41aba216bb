Run rel14: the deciding run of the present flow
===============================================

Run rel13 (``a0_rel13.rst``) was lost with its machine in ECO pass 1, and no final database
of the present flow exists. Run rel14 is ``make signoff FLOW_THREADS=8 ROUTE_THREADS=8
DETAIL_ROUTE_THREADS=10`` in a clean clone of commit d8b09da, with build/ linked to an empty
folder and the lock folder beside the clone, started at 00:05 on 2026-12-30 on the machine
that replaced rel13's. It runs every stage from synthesis.

Stages
------

- Synthesis: 59,605 cells (``1_synth_stat.txt``), as in trial t1 and run rel12a.
- Placement: 727 s global and 187 s detailed, at 8 threads.
- Clock stage, 1,762 s at 8 threads: 1,722 spare cells locked before the first
  legalisation; 4,638 hold buffers in func and none in shift; setup +0.3 ps at SS and hold
  -0.0 ps at FF on placement estimates; the ``clk`` port groups at most 19.3 ps from the
  mean at SS (``6_cts_port_skew.rpt``). Its last detailed placement mirrored 26,570
  instances (DPL-0020), as the clean clone of 877a17b did, where rel13's mirrored 26,571
  (``a0_rel13.rst``, README: stages repeat exactly on one machine).
- ``make check-spares`` on a copy of its ``6_cts.odb``::

    PASS spare-share: 222.3 um2 of spare cells in 9948.8 um2 of standard cells, 2.23% (floor 2%; 2.34% with the ties)
    PASS spare-reach: farthest of 22952 points on a 1.0 um raster is 13.89 um from a complete group, at (263.2, 74.2); 0 points beyond 15 um

  as trial t5's clock stage read; rel12b's own clock-stage database, without the lock, read
  17.59 um.
- Global-route stage, 4,863 s at 8 threads (rel13's took 2,527 s on its machine; this
  machine's processors run at 2.0 GHz). Its clock balance and repair session repeated
  rel13's at commit 877a17b line for line (``reports/rel14.txt``): before the balance setup
  -52.1 ps at SS and hold -8.2 ps at FF; after it port registers at most 20.8 ps from the
  mean, two tree nets over 55 ps, none over 60 ps; in the repair session, after a new route,
  17.9 ps and three nets over 55 ps (``clknet_leaf_36_clk`` 58.7 ps,
  ``clknet_5_6__leaf_clk_regs`` 57.2 ps, ``clknet_3_7_0_u_disp_ids.g_entry[1].u_gate.gclk``
  57.1 ps); repair to setup +19.3 ps at SS and hold 0.0 ps at FF in both modes (shift setup
  +578.7 ps); 8 gcells with overflow after the last repair route (written down, not gated);
  A1 dry run above its floors (``a1_credit`` +524.5 / +92.1 ps, ``a1_dlp`` +249.2 /
  +52.8 ps, setup at SS / hold at FF); gate PASS. The detailed route started at 02:13.
- Detailed route, 12,262 s at 10 threads (02:13 to 05:37; rel13's took about 1 h 29 min):
  31 rounds to no marker (markers after each round: 54785, 17093, 14242, 1654, 687, 481, 246, 128, 62, 55, 40, 25, 16, 14, 14, 14, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0),
  no antenna violation (ANT-0001, ANT-0002), an empty ``8_route_drc.rpt``. ECO pass 1
  started at 05:37 and read at its start, as rel13's did::

    pass 1 start: setup -58.4 ps at SS, hold -6.9 ps (func) and -6.9 ps (shift) at FF, 64 nets over the slew targets, 13 far clock sinks, 0 markers

``runs/layout_rel14_route_cells.png`` shows the cells of a copy of rel14's ``8_route.odb`` by
unit, with the macros named, drawn by ``flow/lib/cell_boxes.tcl`` and ``flow/lib/picture.py``
(the commands of ``make bvjr-picture``, run outside ``make`` on that copy); it is a routed
database before the ECO passes, not a signed-off layout.

The end of that session stopped the run in ECO pass 1, and the machine was replaced before
the next session: the clone, its build folder and the copy of ``8_route.odb`` were lost. No
ECO pass, last ECO stage, final stage, A1 build or sign-off of rel14 ran to its end. Run
rel15 (``a0_rel15.rst``) starts the flow again in a clean clone.
