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
