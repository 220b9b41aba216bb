# Bizerte-VJR

Bizerte-VJR is the verdict join and release block of a firewall chip. It holds each
classified packet descriptor in one of 320 slots, sends a dispatch record to each
inspection engine that the descriptor names (intrusion, malware, data loss, application
identity), joins the 41-bit verdicts that come back, and releases the descriptor to the
traffic manager once its verdicts are in and it heads its order class, one descriptor in
and one release out per cycle. It is built in ASAP7 for a 900 MHz core clock with a
100 MHz APB clock, as one flat level with 14 SRAM macros.

![placement of run a0-stag (commit cb23829): staggered arrangement, passes capped at 40%; no routed layout exists yet](runs/placement_a0_stag.png)

No whole `make signoff` run has finished yet, so nothing is signed off and the table below
does not come from one run. Each figure names the run that made it (rows in
`runs/README.rst`); the RTL figures come from the bench at the frozen RTL (commit 9a999cb)
and from CI at commit 645a4c7.

| target | limit | measured | run | state |
|---|---|---|---|---|
| core clock `clk` at SS, setup | 1.111 ns, 30 ps uncertainty, 5% OCV | -1.8 ps after global-route repair (estimated parasitics) | a0-320 | open: not extracted |
| hold at FF | 8 ps uncertainty | 0.0 ps after global-route repair | a0-320 | open |
| clock skew at port registers | within 30 ps of the mean (ASAP7) | 21.7 ps at SS, 21.2 ps at FF on placement parasitics | C3 | open, listed in `signoff/pending` |
| throughput | one descriptor in and one release out per cycle (bench goal 100%) | 100.0% (`test=workload`), 100.0% for one order class | bench at 9a999cb | met at RTL |
| throughput near the latency cover | one descriptor a cycle | 100.0% (`test=cover`, `test=cover_varied`) | bench at 9a999cb | met at RTL |
| verdict to release, no contention | at most 9 cycles | 8 cycles | bench at 9a999cb | met at RTL |
| slot count | 320 to 512, nearest to 50,000 cells | 320; 59,546 cells after synthesis | synth-512, placement-320 | set; above the planned cell count |
| starting utilization | 52%, spares included | 53.2% placed | CI at 645a4c7 | met |
| die area | at most 29,830 um2 | 29,830.0 um2 (373.248 x 79.920 um) | a0-320 and every later run | met |
| SLVT share | at most 35% of cells | 1.83% (placed) | CI at 645a4c7 | met at placement |
| spares | at least 2% of cell area, every point within 15 um of a group | 2.27%, farthest point 13.9 um from a complete group | CI at 645a4c7 | met at placement |
| static IR drop | at most 2% per rail | not run | | open |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 (survivor 24 proved equivalent by `make mutant-proof`), 20 of 20 | CI at 645a4c7 | met |
| coverage | 90% of lines and branches | passed (`signoff --only coverage`) | CI at 645a4c7 | met |
| DRC, LVS, antennas | no class beyond a stock block's | not run | | open |

## Status

RTL freeze: the RTL is frozen at commit 9a999cb. Later RTL changes need a reason from a
report, a review or a failing test, named in the commit.

Closed in this round of work:
- The floorplan trials (`runs/floorplan_trials.rst`): every SRAM in one row on the north edge
  against the staggered arrangement with its two passes capped at 40%. The row arrangement
  stood at -68.6 ps of setup after the clock tree, the staggered one at +2.0 ps, so A0 keeps
  the staggered arrangement. The marker and congestion maps of run a0-320 and their reading
  are in `runs/drt_diagnosis.rst`.
- Placement takes a density target just above the padded fill with one site of padding per
  side, the clock rule is double spacing at the default width on trunk and branch nets only,
  and an ECO stage (`flow/bizerte_vjr/eco.tcl`) sits between detailed routing and fill.
- Mutant survivor 24 is proved equivalent to the design on the sign-off tool's own netlist
  (`make mutant-proof`, with a bad case that must fail).
- A0 and A1 share one sign-off include for everything but the design, the files and
  `[frozen]`.
- The GDS comparison refuses a moved spare, a master swapped in place, M1 added inside a
  master and a device shape in the top. Hand-off views are written one corner and mode per
  session (`make a0-views`, `make a1-views`).

Open:
- No global route at the platform's 0.25 layer adjustment removed its overflow, so A0's
  global route runs with no adjustment, and the plan's gate for detailed routing is not met.
- A0 has not been detail-routed to the end, streamed to GDS or signed off, and
  `runs/signoff.csv` does not exist. Run a0-stag (`runs/a0_stag.rst`, clean clone at commit cb23829) ended global-route
  repair at -49.8 ps setup and -14.2 ps hold, so the stage's own gate refused it. Detailed
  routing, started by hand from that database to measure it, left 28,911 violations after
  round 3 (83,029 after round 0) and was stopped; the hot spot moved from the capped passes
  to the band above bank 1 (`runs/drt_markers_a0_stag.png`). The lower density target raised the global-route demand by a third against run
  a0-320 (29.5% against 22.5% usage), which is the next thing to undo.
- A `make signoff` from a clean checkout stops at the global-route gate.
- The A1 ECO has not run on a routed A0. The A1 RTL (A0's with the patch in `eco/`) passed
  the bench, 16 of 16 runs (`make a1-bench`), and synthesizes (`make a1-synth`). On a globally routed stand-in its credit change was
  estimated at -48.9 ps of setup at SS through the spares.
- The items in `signoff/pending`.

CI (`.ci/run`) passed on a clean clone of commit 7bfbb96 with an empty HOME in 24.0 minutes,
4 minutes over the 20 aimed at, while a placement report shared the machine (21.1 minutes at
commit 645a4c7 beside two routing runs). The CI time is open.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports, records, registers, resets), microarchitecture, integration notes, design review record |
| `rtl/` | one module per file; `rtl/models/` holds the project's models of `fakeregfile_128x64` and `fakeram7_64x28` |
| `tb/` | top-level testbench and reference model (`tb/README.rst` lists the runs), scan and four-state benches |
| `model/` | Murphi models of the messages and of the order-class pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow library and the block's stage scripts, driven by `flow/flow.mk` |
| `scripts/` | scan swap and stitch, spare groups, and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | runs table, run records, report excerpts and the layout picture |
| `tests/cases/` | bad inputs that the project's own checks must refuse |

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS signs
off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and
for `make model` the Debian package `rumur` with gcc. The ASAP7 platform is read where it
lies under `$FLOW_HOME/platforms/asap7`; no kit file is copied into the repository.

## Commands

The test command, which CI runs through `.ci/run`, is

    make test

It runs the sign-off checks lock, design, bench, coverage and mutants, the flow through detailed
placement, the floorplan and scan target check with its bad inputs, the early sign-off on
the placed database and the project's own checks that need no clock tree.

Other targets: `make model` (Murphi models, about 4 minutes), `make bvjr-place` and
`make bvjr-report` (flow stages and reports), `make bvjr-cts`, `make bvjr-grt`,
`make bvjr-route`, `make bvjr-eco` and `make bvjr-final` (clock tree, global and detailed
routing, the ECO stage, fill and GDS), `make bvjr-picture` (layout picture of the GDS),
`make a1-spares`, `make a1-eco`, `make a1-gds`, `make a1-checks` and `make a1-signoff`
(revision A1), `make a0-views` and `make a1-views` (hand-off views), and `make signoff` (the
whole sign-off run). Stages repeat exactly only at the same thread counts, so the A0 run is
made with

    make signoff FLOW_THREADS=6 ROUTE_THREADS=6 DETAIL_ROUTE_THREADS=12
