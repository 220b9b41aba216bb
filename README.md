# Bizerte-VJR

Bizerte-VJR is the verdict join and release block of a firewall chip. It holds each
classified packet descriptor in one of 320 slots, sends a dispatch record to each
inspection engine that the descriptor names (intrusion, malware, data loss, application
identity), joins the 41-bit verdicts that come back, and releases the descriptor to the
traffic manager once its verdicts are in and it heads its order class, one descriptor in
and one release out per cycle. It is built in ASAP7 for a 900 MHz core clock with a
100 MHz APB clock, as one flat level with 14 SRAM macros.

![routing layers M2 to M7 of run pass5c (clean clone of commit 5a4a75e moved on to d609b72 for its clean-up stage): setup met, open on routing (2 faults), hold, slew and clock slew](runs/layout_pass5.png)

Nothing is signed off. Run pass5 (`runs/a0_pass5.rst`) is the whole flow again on a new
machine, `make signoff` from a clean clone of commit 5a4a75e, moved on to later commits
before each changed stage ran: placement and the clock tree repeated run pass3 exactly, the
detailed route ended with no marker after round 18, the ECO stage repaired to margins,
repaired slew by sizing and wire splits and sized clock drivers, and run pass5c (the same
folder at commit d609b72) added the clean-up stage for the ECO's router markers. Its
sign-off gives SIGNOFF FAIL: setup is met (+3.2 ps), routing fails on 2 end-of-line faults at
a macro's pins, and hold (-0.003 ps, one endpoint), slew (12 pins) and clock slew (9 pins)
are open; everything else passes. The table gives run pass5c's sign-off figures on
extracted parasitics unless it names another run.

| target | limit | measured | state |
|---|---|---|---|
| core clock `clk` at SS, setup | 1.111 ns, 30 ps uncertainty, 5% OCV | run pass5c: +3.2 ps (`u_pick.after_last[54]` to `pick_slot[6]`); run pass5 before the clean-up -6.3 ps | met |
| hold at FF | 8 ps uncertainty | run pass5c: -0.003 ps, 1 endpoint (`u_vrd_app.stage1_valid` to a dlp FIFO scan input), func and shift | open |
| clock skew at port registers | within 5% of the period at sign-off, 30 ps aimed at | run pass5c: sign-off's check passes; the project's check 36.2 ps at SS (missed), 29.9 ps at FF; run pass3 24.2 and 14.0 ps | open on the 30 ps aim |
| clock slew | 60 ps (SDC), at every corner | run pass5c: 71.9 ps at TT, 9 pins of the ids FIFO's entry 4 | open |
| slew | 0.32 ns | run pass5c: 12 pins over at SS (worst 0.445 ns at `place8304/A`), 9 at TT, 8 at FF; run pass3 184 at SS | open |
| throughput | one descriptor in and one release out per cycle | 100.0% (workload, one class, cover, varied cover) | met at RTL |
| verdict to release, no contention | at most 9 cycles | 8 cycles (bench at 9a999cb) | met at RTL |
| slot count | 320 to 512, nearest to 50,000 cells | 320; 59,585 cells after synthesis, 68,356 in run pass5c's final netlist | set |
| utilization | 52% at the start, spares included | run pass5: 52.7% placed | as planned |
| die area | at most 29,830 um2 | 371.952 x 80.190 um, 29,827 um2 | met |
| SLVT share | at most 35% of cells | run pass5c final: 1.17% | met |
| spares | at least 2% of cell area, every point within 15 um of a group | run pass5c final: 2.23%, farthest point 13.67 um | met |
| power | none set | run pass5c: 113.3 mW at TT on the workload | reported |
| static IR drop | at most 2% per rail | run pass5c: 1.468% (VDD), 1.460% (VSS) | met |
| mutants | 26 of 30 and 14 of 20 | 96.7% and 100% | met |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | met |
| DRC, LVS, antennas | no class beyond a stock block's | run pass5c: no marker in a non-stock class, no LVS short or open; the kit has no antenna rules | met |
| routing | no violation | run pass5c: 51 router markers after the clean-up (3,006 after the ECO stage); sign-off finds 2 M4 end-of-line keep-out faults between `rdata` pins of the dlp store 0 macro (x 297 um, y 48 and 52 um) | open |

## Status

RTL freeze: the RTL was frozen at commit 9a999cb. Later RTL changes need a reason from a
report, a review or a failing test, named in the commit. Commit ec8a14c changed the credit
unit for finding G2 and the A1 rehearsal of run pass1.

The flow at this commit places the stacked-column floorplan with the next-slot list at the
west end of the order fence, routes globally at the platform's 0.25 adjustment, holds the mal
and dlp dispatch units to their pins, and after detailed routing runs the ECO stage and a
clean-up stage for the ECO's router markers.

Closed in this round of work:
- The whole flow rebuilt from the repository on a new machine (run pass5). Placement and the
  clock tree repeated run pass3 to the digit; the detailed route ended with no marker again
  (round 18, 89 minutes at 10 threads); global-route setup stands 18.2 ps better than
  extracted at the median of the worst 100 paths (run pass3: 18.1 ps).
- Slew repair on the routed database (`flow/lib/eco_sizing.tcl`): drivers step up one size,
  and nets whose driver cannot step or did not gain get a buffer halfway to their loads.
  Pins over 0.32 ns at SS fell from 184 (run pass3) to 13 (run pass5).
- Clean-up of the ECO's router markers (`flow/bizerte_vjr/eco_clean.tcl`): the router's
  rip-up rounds run again on the ECO's database. In run pass5c it took 3,006 markers to 51
  and setup from -6.3 ps to +3.2 ps, met for the first time on a routed A0.
- Hand-off: `make a0-handoff` and `make a1-handoff` gather each revision's netlist, layout,
  parasitics, per-corner views (one corner a session), spare map, sign-off configuration and
  integration notes with checksums, and stop on a missing file; the integration figures are
  read from the final database (`scripts/integration_figures.tcl`). `make a1-signoff`
  records its result.

Open:
- A0 sign-off. Run pass5c meets setup (+3.2 ps) and misses hold by 0.003 ps (1 endpoint),
  the slew limit at 12 pins, the clock's 60 ps slew at 9 pins of the ids FIFO's entry 4
  (71.9 ps at TT) and routing at 2 end-of-line faults between pins of the dlp store 0 macro.
  The ECO's reroute of 1,549 nets had left 3,006 router markers, and the clean-up stage took
  them to 51 (stalled); before the clean-up setup was -6.3 ps and hold -1.5 ps.
- Clock slew at the ids FIFO's entry-4 gate: a BUFx16f there gained 2 ps, so the gated net's
  wire, not its driver, sets it; splitting that net is the next step.
- Port-register skew at SS rose to 36.2 ps in run pass5c (35.8 ps before the clean-up) from
  24.2 ps in run pass3 on the same clock tree; not traced yet.
- The global-route gate misses timing (run pass5: -19.7 ps setup on the dlp dispatch ready,
  -12.1 ps hold), and the stage's repair does not repeat exactly at 8 threads (run pass3 had
  -34.2 and -8.8 ps from the same inputs).
- Finding F4: the balancing of run clock-3, ported as run clock-7, was measured and not
  taken (design review record).
- A1 on a closed A0, the hand-off folders of a signed-off A0 and release 1.0. A1 on run
  pass5c's database (a rehearsal, since A0 is not closed) passes the frozen, equivalence,
  routing, DRC and LVS checks, uses 4 spare gates and changes only routing layers in the
  GDS; its hold (-0.007 ps), slew and clock slew carry A0's misses (run record).
- The items in `signoff/pending`.

CI (`.ci/run`) passed on commit 7e5ae0b from a clean clone with an empty HOME, in 17 minutes
(and on commits 90d0318, e0f7c05 and 5a4a75e). The later commits change documents and the
pending list only.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports, records, registers, resets), microarchitecture, integration notes, hand-off note, design review record |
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
