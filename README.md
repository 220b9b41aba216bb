# Bizerte-VJR

Bizerte-VJR is the verdict join and release block of a firewall chip. It holds each
classified packet descriptor in one of 320 slots, sends a dispatch record to each
inspection engine that the descriptor names (intrusion, malware, data loss, application
identity), joins the 41-bit verdicts that come back, and releases the descriptor to the
traffic manager once its verdicts are in and it heads its order class, one descriptor in
and one release out per cycle. It is built in ASAP7 for a 900 MHz core clock with a
100 MHz APB clock, as one flat level with 14 SRAM macros.

![routing layers M2 to M7 of run pass1 (clean clone of commit 240fec7): 14,660 routing violations after round 4 of detailed routing, not signed off](runs/layout_pass1.png)

Nothing is signed off. The last sign-off is that of run pass1, one `make signoff` from a
clean clone of commit 240fec7 on the staggered floorplan and the RTL before the credit change
(`runs/a0_pass1.rst`). Its verdict was SIGNOFF FAIL on a routed database with 16,381 routing
violations. Run pass3, `make signoff` from a clean clone of commit 0912d0d on the stacked
floorplan, has reached detailed routing (`runs/a0_pass3.rst`); its figures below are from the
clock tree and global route, which are estimates, and are named as such. The bench, coverage
and mutants are those of the present RTL (commit ec8a14c, bench of commit 42de302).

| target | limit | measured | state |
|---|---|---|---|
| core clock `clk` at SS, setup | 1.111 ns, 30 ps uncertainty, 5% OCV | run pass3 at global route: -34.2 ps (dlp dispatch ready, its output registers clocked 76 ps before the mean); run pass1 extracted: -91.2 ps | open |
| hold at FF | 8 ps uncertainty | run pass3 at global route: -8.8 ps (scan paths in the ids FIFO); run pass1 extracted: -1.4 ps | open |
| port budgets | the SDC's, against the mean clock arrival | run pass3 at global route: every group but the ids and dlp dispatch ready (-18.2 and -34.2 ps) | open |
| clock skew at port registers | within 30 ps of the mean (ASAP7) | run pass3 after the clock tree: 38.5 ps at SS, 33.1 ps at FF (project's check, placement estimate); run pass1 routed: 25.8 and 21.3 ps | open |
| clock slew | 60 ps (SDC), at every corner | run pass3 after the clock tree: 54.7 ps at SS, 51.5 ps at TT, 52.1 ps at FF, no pin over (placement estimate); run pass1 routed: 84.9 ps at SS | met at the tree, not routed |
| slew | 0.32 ns | run pass1: 354 pins over at SS (worst 446 ps) | open |
| throughput | one descriptor in and one release out per cycle | 100.0% (workload, one class, cover, varied cover) | met at RTL |
| verdict to release, no contention | at most 9 cycles | 8 cycles (bench at 9a999cb) | met at RTL |
| slot count | 320 to 512, nearest to 50,000 cells | 320; 59,585 cells after synthesis of the present RTL | set |
| utilization | 52% at the start, spares included | run pass3: 52.7% placed, 55% after global route | as planned |
| die area | at most 29,830 um2 | stacked outline 371.952 x 80.190 um, 29,827 um2 | met |
| SLVT share | at most 35% of cells | run pass3 placed: 0.44%; run pass1 final: 1.52% | met |
| spares | at least 2% of cell area, every point within 15 um of a group | run pass3 placed: 250 groups, 2.42%, farthest point 11.6 um | met at placement |
| power | none set | run pass1: 112.78 mW (sign-off) | reported |
| static IR drop | at most 2% per rail | run pass1: 2.24% (VDD) and 2.32% (VSS) by sign-off; 1.51% and 1.59% by the flow's own analysis with the M5 straps at half pitch, which the flow now uses | open |
| mutants | 26 of 30 and 14 of 20 | 96.7% and 100% (present RTL) | met |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches (present RTL) | met |
| DRC, LVS, antennas | no class beyond a stock block's | run pass1: 1,014 DRC markers in 14 non-stock classes, 271 LVS shorts, no antenna rules in the kit | open |
| routing | no violation | run pass3a (commit 0b3de90): 48,913 markers after the first round, then stopped for run pass3; run pass1: 16,381 after its ECO round | open |

## Status

RTL freeze: the RTL was frozen at commit 9a999cb. Later RTL changes need a reason from a
report, a review or a failing test, named in the commit. Commit ec8a14c changed the credit
unit for finding G2 and the A1 rehearsal of run pass1.

The flow at this commit places the stacked-column floorplan with the next-slot list at the
west end of the order fence, routes globally at the platform's 0.25 adjustment, and holds
the mal and dlp dispatch units to their pins.

Closed in this round of work:
- The dispatch ready paths. Synthesis merges each FIFO's pop into its read mux, so
  `E_disp_ready` travels as far as the FIFO lies from its pins, and the placer had spread the
  dlp FIFO over 210 um. The placement stage now moves the mal and dlp units into their pin
  spans after global placement, and every valid and ready pin stands in the middle of its data
  pins. In run pass3a every port group met setup at global route (ready paths +21.8 to
  +122.6 ps, where run list-west had -58.1 ps). Region fences were tried first and dropped.
- The global-route stage routes at 0.25 by default and reports every port group against its
  budget (`7_grt_ports.rpt`).
- Clock-pin slew at the tree: loads handed to nearer sibling buffers, root repeaters every
  30 um and tree drivers sized for the checked wire, from 75.3 ps to 54.7 ps at SS.
- Small fixes: one `centroid` procedure for the spare generator and the A1 script, the spare
  log's group counts, and the mutant-survivor proof finding its mutant by file and change
  instead of by number. A stray 37.8 MB database file at the root was removed.

Open:
- No routed A0 on the stacked floorplan yet, so no sign-off since run pass1. Run pass3's
  detailed route was started on its global route; its state and the routing of run pass3a
  are in the run record.
- Port-register skew (38.5 and 33.1 ps against 30 on run pass3's tree) and, through it, the
  ids and dlp dispatch ready paths at global route (the dlp output registers are clocked
  76 ps before the mean). The global-route gate misses setup (-34.2 ps) and hold (-8.8 ps).
- Finding F4: the balancing of run clock-3, ported as run clock-7, was measured and not
  taken (design review record).
- Setup after routing, the repair margin that the extracted correlation asks for (77 ps on
  run pass1), slew, IR drop, DRC and LVS, all of which wait for the routed database.
- A1 on the present RTL: its script matches the netlist and its dry run passes at global
  route (credit change +612.7 ps, data-loss change +252.8 ps estimated in A1, run pass3), but
  it has not been routed, proved by sign-off or compared in GDS, and the hand-off views and
  release 1.0 wait for a signed-off A0.
- The items in `signoff/pending`.

CI (`.ci/run`) passed on commit 0912d0d with an empty HOME, with the placement stages taken
from run pass3's build folder (the same files at the same thread count, so the same
databases). On commit 06d25a7 the full CI run had failed the spare check's reach target,
which commit 0912d0d fixed.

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

    make signoff FLOW_THREADS=8 ROUTE_THREADS=8 DETAIL_ROUTE_THREADS=10

as in run pass2. To end within a time budget, `ROUTE_END_ITER=N` caps detailed routing at
round N, and `BVJR_ECO_ROUTE_END_ITER=N` in the environment caps the ECO stage's routing,
which otherwise stops by itself when no marker is left, on a stall of three rounds or at
round 16. `BVJR_ARRANGEMENT` (stacked by default, or staggered), `BVJR_NEXT_SLOT_LIST`,
`BVJR_GRT_ADJUSTMENT` (0.0 by default) and `BVJR_GRT_SETUP_MARGIN` (20 ps by default) are
read from the environment for trials. `make credit-proof` runs the credit unit's
equivalence proofs, and `tb/credit_bad_copies.sh -r a0` (after `make bench`, about 35
minutes) runs the bench on bad copies of the credit unit.
