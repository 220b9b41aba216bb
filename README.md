# Bizerte-VJR

Bizerte-VJR is the verdict join and release block of a firewall chip. It holds each
classified packet descriptor in one of 320 slots, sends a dispatch record to each
inspection engine that the descriptor names (intrusion, malware, data loss, application
identity), joins the 41-bit verdicts that come back, and releases the descriptor to the
traffic manager once its verdicts are in and it heads its order class, one descriptor in
and one release out per cycle. It is built in ASAP7 for a 900 MHz core clock with a
100 MHz APB clock, as one flat level with 14 SRAM macros.

![routing layers M2 to M7 of run pass3 (clean clone of commit 0912d0d): routed with no router marker, sign-off open on setup, hold, slew and clock slew](runs/layout_pass3.png)

Nothing is signed off. Run pass3, one `make signoff` from a clean clone of commit 0912d0d
on the stacked floorplan (`runs/a0_pass3.rst`), routed the block with no router marker for
the first time, and its sign-off passes routing, DRC, LVS, IR drop, power, the macros and
every function check. Its verdict is SIGNOFF FAIL only because the pending list still held
rows for those checks; with them removed the open items are setup, hold, slew and clock-pin
slew, listed in `signoff/pending`. The table gives run pass3's sign-off figures on extracted
parasitics unless it names another run.

| target | limit | measured | state |
|---|---|---|---|
| core clock `clk` at SS, setup | 1.111 ns, 30 ps uncertainty, 5% OCV | run pass3: -6.6 ps, 2 of 23,859 endpoints (order classes to the next-slot list's read address), TNS -7.0 ps | open |
| hold at FF | 8 ps uncertainty | run pass3: -1.5 ps, 6 endpoints, func and shift | open |
| clock skew at port registers | within 5% of the period at sign-off, 30 ps aimed at | run pass3: 20.3 ps at SS, 13.8 ps at FF | met |
| clock slew | 60 ps (SDC), at every corner | run pass3: 72.7 ps at TT at an ids FIFO entry, 9 of 10,970 pins over | open |
| slew | 0.32 ns | run pass3: 184 pins over at SS (worst 0.410 ns), 3 at TT, 1 at FF | open |
| throughput | one descriptor in and one release out per cycle | 100.0% (workload, one class, cover, varied cover) | met at RTL |
| verdict to release, no contention | at most 9 cycles | 8 cycles (bench at 9a999cb) | met at RTL |
| slot count | 320 to 512, nearest to 50,000 cells | 320; 59,585 cells after synthesis, 67,591 placed in run pass3 | set |
| utilization | 52% at the start, spares included | run pass3: 52.7% placed, 55.3% final | as planned |
| die area | at most 29,830 um2 | 371.952 x 80.190 um, 29,827 um2 | met |
| SLVT share | at most 35% of cells | run pass3 placed: 0.44% | met |
| spares | at least 2% of cell area, every point within 15 um of a group | run pass3 placed: 250 groups, 2.42%, farthest point 11.6 um | met at placement |
| power | none set | run pass3: 113.2 mW at TT on the workload | reported |
| static IR drop | at most 2% per rail | run pass3: 1.467% (VDD), 1.459% (VSS) | met |
| mutants | 26 of 30 and 14 of 20 | 96.7% and 100% | met |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | met |
| DRC, LVS, antennas | no class beyond a stock block's | run pass3: no marker in a non-stock class, no LVS short or open; the kit has no antenna rules | met |
| routing | no violation | run pass3: no router marker after round 9; the ECO stage's reroute of 201 nets left 205 router markers, in which sign-off's routing, DRC and LVS checks find no short, open or rule fault | met by sign-off |

## Status

RTL freeze: the RTL was frozen at commit 9a999cb. Later RTL changes need a reason from a
report, a review or a failing test, named in the commit. Commit ec8a14c changed the credit
unit for finding G2 and the A1 rehearsal of run pass1.

The flow at this commit places the stacked-column floorplan with the next-slot list at the
west end of the order fence, routes globally at the platform's 0.25 adjustment, and holds
the mal and dlp dispatch units to their pins.

Closed in this round of work:
- A routed A0 on the stacked floorplan. Run pass3's detailed route ran the router's own
  schedule to no marker in 10 rounds (49,280, 13,979, 11,974, 1,186, then 262 to 0), in 73
  minutes at 10 threads, where runs pass1 and pass2 had 14,660 and 48,570 left when stopped.
  Its sign-off passes routing, DRC, LVS, IR drop (1.47% against 2%), power and port skew.
- The dispatch ready paths. Synthesis merges each FIFO's pop into its read mux, so
  `E_disp_ready` travels as far as the FIFO lies from its pins, and the placer had spread the
  dlp FIFO over 210 um. The placement stage now moves the mal and dlp units into their pin
  spans after global placement, and every valid and ready pin stands in the middle of its data
  pins. Region fences were tried first and dropped (`runs/a0_pass3.rst`).
- The global-route stage routes at 0.25 by default and reports every port group against its
  budget (`7_grt_ports.rpt`). Global-route setup is 18.1 ps better than extracted at the
  median of the worst 100 paths (run pass1: 77.1 ps), so the estimates need no calibration.
- Clock-pin slew of the tree: loads handed to nearer sibling buffers, root repeaters every
  30 um and tree drivers sized for the checked wire (75.3 to 54.7 ps at SS on the placement
  estimate). A step that brought in late register-tree branches (port skew 38.5 to 23.8 ps
  on the estimate) was taken out again, because run pass3's routed tree meets port skew
  without it (20.3 ps) and the estimate that it balanced on misjudged the routed arrivals.
- Small fixes: one `centroid` procedure for the spare generator and the A1 script, the spare
  log's group counts, the mutant-survivor proof finding its mutant by file and change, and a
  stray 37.8 MB database file at the root removed.

Open:
- A0 sign-off. Run pass3 misses setup by 6.6 ps (2 endpoints), hold by 1.5 ps (6 endpoints),
  the 0.32 ns slew limit at 184 pins at SS, and the clock's 60 ps slew at 9 clock pins of the
  ids FIFO (72.7 ps at TT), all after its ECO stage. The ECO stage now repairs to 10 ps of
  setup and 4 ps of hold margin and sizes up clock drivers whose loads see more than 58 ps
  (commit ae5a361); run pass3b takes it on run pass3's routed database. Slew over 0.32 ns
  has no repair on the routed database, since repair_design stops there with RSZ-0074.
- The global-route gate misses timing (run pass3: -34.2 ps setup on the dlp dispatch ready,
  whose registers the routed tree clocks 76 ps before the mean, and -8.8 ps hold); the clock
  stage balances on its placement estimate, which put those registers 25 ps early.
- Finding F4: the balancing of run clock-3, ported as run clock-7, was measured and not
  taken (design review record).
- A1 on run pass3's database, the hand-off views and release 1.0 (see the run record for
  how far A1 got).
- The items in `signoff/pending`.

CI (`.ci/run`) passed on commit 0912d0d with an empty HOME, with the placement stages taken
from run pass3's build folder (the same files at the same thread count, so the same
databases). On commit 06d25a7 the full CI run had failed the spare check's reach target,
which commit 0912d0d fixed. The later commits change the clock and ECO stages, which CI does
not run, and documents.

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
(revision A1), `make a0-views` and `make a1-views` (hand-off views), `make a0-handoff` and
`make a1-handoff` (each revision's hand-off folder under `build/handoff/`, see the hand-off
note in `doc/`), and `make signoff` (the whole sign-off run). Stages repeat exactly only at the same thread counts, so the A0 run is
made with

    make signoff FLOW_THREADS=8 ROUTE_THREADS=8 DETAIL_ROUTE_THREADS=10

as in run pass2. To end within a time budget, `ROUTE_END_ITER=N` caps detailed routing at
round N, and `BVJR_ECO_ROUTE_END_ITER=N` in the environment caps the ECO stage's routing,
which otherwise stops by itself when no marker is left, on a stall of three rounds or at
round 16. `BVJR_ARRANGEMENT` (stacked by default, or staggered), `BVJR_NEXT_SLOT_LIST`,
`BVJR_GRT_ADJUSTMENT` (0.0 by default) and `BVJR_GRT_SETUP_MARGIN` (20 ps by default) are
read from the environment for trials. `make credit-proof` runs the credit unit's
equivalence proofs, and `tb/credit_bad_copies.sh -r a0` (after `make bench`, about 35
minutes) runs the bench on bad copies of the credit unit.
