# Bizerte-VJR

Bizerte-VJR is the verdict join and release block of a firewall chip. It holds each
classified packet descriptor in one of 320 slots, sends a dispatch record to each
inspection engine that the descriptor names (intrusion, malware, data loss, application
identity), joins the 41-bit verdicts that come back, and releases the descriptor to the
traffic manager once its verdicts are in and it heads its order class, one descriptor in
and one release out per cycle. It is built in ASAP7 for a 900 MHz core clock with a
100 MHz APB clock, as one flat level with 14 SRAM macros.

![routing layers M2 to M7 of run pass5f (clean clone of commit 5a4a75e moved on to 48d9509 for its last ECO stages): SIGNOFF PASS](runs/layout_pass5f.png)

Revision A0 is signed off: run pass5f gives SIGNOFF PASS for `bizerte_vjr` (27 checks
passed, none open; `runs/a0_pass5f.rst`). It is `make signoff` from a clean clone of commit
5a4a75e in its own build folder, moved on to later commits before each changed stage ran,
last to commit 48d9509: run pass5's placement, clock tree, routes and ECO stage, run pass5c's
clean-up, and run pass5f's last ECO stages. The project's own checks pass on its final
database except the port-register skew at SS (31.9 ps against the 30 ps aimed at), and the
flow's global-route gate is missed (run pass5). Revision A1, made by `eco/a1_eco.tcl` on run
pass5f's final database in the same folder at the same commit, gives SIGNOFF PASS for
`bizerte_vjr_a1` (28 checks passed): 4 spare gates, and its GDS differs from A0's only on M2
to M5 and vias, no cell changed. Release 1.0 is commit 48d9509: both revisions' figures here
come from its flow (later commits change documents only), in a clone of 5a4a75e moved on to
it by content stamps rather than one uninterrupted run. The table gives run pass5f's
sign-off figures on extracted parasitics unless it names another run; A1's sign-off gives
the same setup, hold, slew, clock-slew, routing, DRC and IR figures, and 113.27 mW.

| target | limit | measured | state |
|---|---|---|---|
| core clock `clk` at SS, setup | 1.111 ns, 30 ps uncertainty, 5% OCV | run pass5f: +3.0 ps | met |
| hold at FF | 8 ps uncertainty | run pass5f: +1.9 ps (`u_slot_array.vrd_slot[34]` to a dlp FIFO register), func and shift | met |
| clock skew at port registers | within 5% of the period at sign-off, 30 ps aimed at | run pass5f: sign-off's check passes (31.9 ps); the project's check 31.9 ps at SS (missed), 28.2 ps at FF | open on the 30 ps aim |
| clock slew | 60 ps (SDC), at every corner | run pass5f: 44.5 ps at TT; project's check 51.9 ps at SS, 43.7 ps at FF | met |
| slew | 0.32 ns | run pass5f: no pin over at any corner (worst 0.302 ns at SS) | met |
| throughput | one descriptor in and one release out per cycle | 100.0% (workload, one class, cover, varied cover) | met at RTL |
| verdict to release, no contention | at most 9 cycles | 8 cycles (bench at 9a999cb) | met at RTL |
| slot count | 320 to 512, nearest to 50,000 cells | 320; 59,585 cells after synthesis, 68,404 in run pass5f's final netlist | set |
| utilization | 52% at the start, spares included | run pass5: 52.7% placed | as planned |
| die area | at most 29,830 um2 | 371.952 x 80.190 um, 29,827 um2 | met |
| SLVT share | at most 35% of cells | run pass5f final: 1.17% | met |
| spares | at least 2% of cell area, every point within 15 um of a group | run pass5f final: 2.23%, farthest point 13.67 um | met |
| power | none set | run pass5f: 113.3 mW at TT on the workload | reported |
| static IR drop | at most 2% per rail | run pass5f: 1.468% (worst rail) | met |
| mutants | 26 of 30 and 14 of 20 | 96.7% and 100% | met |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | met |
| DRC, LVS, antennas | no class beyond a stock block's | run pass5f: no marker in a non-stock class, no LVS short or open; the kit has no antenna rules | met |
| routing | no violation | run pass5f: no fault at sign-off | met |

## Status

RTL freeze: the RTL was frozen at commit 9a999cb. Later RTL changes need a reason from a
report, a review or a failing test, named in the commit. Commit ec8a14c changed the credit
unit for finding G2 and the A1 rehearsal of run pass1.

Release 1.0 is commit 48d9509 and is signed off for both revisions; the table above gives its
figures (run pass5f). Its flow places the stacked-column floorplan with the next-slot list at
the west end of the order fence, routes globally at the platform's 0.25 adjustment, holds the
mal and dlp dispatch units to their pins, and after detailed routing runs five ECO stages.

Release 1.1 is in preparation. The flow at this commit changes, at their causes
(`runs/a0_rel11_prep.rst`):
- Clock stage: port registers more than 12 ps from the mean clock arrival move, by leaf, to a
  leaf buffer of their own fed from a nearby branch under the same clock gate that carries
  no macro clock buffer, two new leaves a branch. On run t5's tree every port group lies
  within 16.6 ps of the mean at SS and 16.1 ps at FF on the placement estimate. The skew is
  reported per port group and corner at the tree, at global route, at the final stage and by
  the project's skew check.
- Every stage reads the SDC again once its parasitics stand, so that the port budgets count
  from the register at the mean, as sign-off reads them; before, the reference was chosen from
  cell delays and stood 15 ps early at global route (run r10).
- The dispatch ready ports' own nets are kept from repair, since a hold buffer there cost the
  dlp ready paths 62.6 ps (run r10). Hold is repaired to 5 ps at the tree and to zero at
  global route, with a last hold round in both modes, and to 8 ps by the ECO passes.
- The global-route stage's repair rounds reroute only the nets that they change: whole-block
  reroutes moved the worst paths by tens of ps a round (run t8). On run t5's tree the stage
  then passes the gate (run t9, 5 threads: setup +20.1 ps, hold 0.0 ps, no overflow, A1 dry
  run +613.9 and +237.7 ps; the dispatch ready groups from +22.5 to +126.1 ps against -18.2
  to -34.2 ps in run r10).
- One ECO library (`flow/lib/eco.tcl`) and three ECO passes (`flow/bizerte_vjr/eco.tcl`) in
  place of the five ECO stages; the register files' M4 pin gaps are closed during every
  route; the GDS is written with zero time stamps; the layout pictures are drawn anew
  (cells by unit with named macros, and the routing layers). The picture above is still
  release 1.0's; the new pictures come from the release 1.1 run's final database, and those
  of run rel11b at commit 56c4797 are in `runs/layout_rel11b_cells.png` and
  `runs/layout_rel11b_routing.png`.
- Before each ECO route, the nets whose wires end on a pin away from its access points lose
  their wires, since such a wire stopped the router with DRT-1231 rounds into a route (trial
  s2). Nets over 315 ps of slew are split with less setup room than the 300 ps target asks,
  and the slew step takes one round a target (run rel11b).

Open:
- The release 1.1 run (`runs/a0_rel11.rst`). Run rel11a, `make signoff FLOW_THREADS=8
  ROUTE_THREADS=8 DETAIL_ROUTE_THREADS=10` in a clean clone of commit 8a3c1c3 with the lock
  folder beside it, gave run t5's clock tree and run t9's global route byte for byte (gate
  PASS at 8 threads: setup +20.1 ps, hold 0.0 ps, no overflow) and a detailed route with no
  marker after 14 rounds; it was stopped in ECO pass 2 on a unit error in the hold search
  (corrected in commit b5436e4). Run rel11b, a clean clone of b5436e4 started the same way,
  repeated rel11a's databases through detailed routing and was moved by content stamps to
  later commits whose changes reach only the ECO passes. At commit 56c4797 its three ECO
  passes ended at +1.5 ps of setup and +4.4 ps of hold on the flow's extraction, and sign-off
  gave SIGNOFF FAIL on slew alone (27 checks passed): one register's QN net, 111 um to its
  far load, at 0.44 ns at SS. Setup was +1.5 ps and hold +2.2 ps at sign-off, and the
  project's checks put the port registers within 24.8 ps of the mean at SS and 15.5 ps at FF.
  An A1 rehearsal on that final database routed with no marker, used 2 spare gates for each
  change, and its GDS differs from the run's A0 GDS only on M2 to M6 and vias.
  Commit 6991396 splits nets over 315 ps with less setup room, and commit ebbef66 gives the
  slew step one round a target, since a split net keeps its old parasitics until the reroute
  and further rounds split it again. Hold aimed at 12 ps (6991396) stopped pass 1 with
  congestion in its incremental global route, so commit d036eba aims at 8 ps again. Run
  rel11b started again at ECO pass 1 at commit d036eba at 09:27 on 2026-12-27. No SIGNOFF
  PASS of the release 1.1 flow exists yet.
- ECO routing on a whole block: in trial s2 the router stopped twice in a later round with
  DRT-1231, and the library's retry began the route again from its first round each time,
  about 45 minutes lost a stop. Each stopping pin carried a wire of an earlier route session
  that ends on the pin away from its access points. Since commit 63bde85 the ECO passes
  remove such wires before they route (65 nets on s2's pass-2 database, its four stopping
  pins among them). Run rel11b's three ECO routes and trial s3's two had no DRT-1231.
- Hold margin (pending row hold_margin): the ECO passes aimed at 8 ps left +2.2 ps at
  sign-off in run rel11b, since the last reroute moved clock wires beside its chains (up to
  3.6 ps on scan hops it did not touch) and sign-off's extraction reads about 2 ps under the
  flow's. Aimed at 12 ps, ECO pass 1 stopped with congestion. The ECO routes do not keep the
  clock wires fixed; that was not tried.
- Slew (pending row slew_adm_record): after the restarted run's ECO pass 2 at commit d036eba,
  the flow's extraction still reads two admission-register QN nets over 0.32 ns (399.6 and
  355.4 ps); pass 3 and sign-off of that run have not run. This run's figures after pass 1
  are in that row and in no run record yet.
- Until a release 1.1 run passes sign-off, release 1.0's open items stand: the project's
  port-register skew aim at SS (31.9 ps, run pass5f), the global-route gate (run pass5), hold
  of 1.9 ps at FF, and the items in `signoff/pending`. Run rel11b meets the first two on the
  release 1.1 flow (gate PASS; 24.8 ps at SS on its final database).
- The global-route stage repeats on one machine, whichever command starts it, and differs
  between machines: run r10 and its copy under `make signoff` both gave run pass3's -34.2 ps
  of setup and -8.8 ps of hold on this machine, where run pass5 gave -19.7 and -12.1 ps from
  the same inputs and thread counts on another. The records of runs pass3 and pass5 do not
  name their processors or tool builds.
- Finding F4: the balancing of run clock-3, ported as run clock-7, was measured and not
  taken (design review record).

CI (`.ci/run`) passed on commit 16deffd (the off-access step and its cases, the ECO passes'
hold and slew targets and slew rounds) from a clean clone with an empty HOME in 21 minutes
(later commits add run records and pictures and set the ECO passes' hold aim back to
8 ps in d036eba, which CI does not run), on commit 7307013 in 26 minutes, on commit dc44d22 in 19
minutes, on commit b7478ff (the new clock, global-route and
ECO stages) in 18 minutes, and on commit be65898 (release 1.0's documents
and hand-off manifests) in 17 minutes.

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
| `runs/` | runs table, run records, report excerpts, the layout picture and the hand-off manifests |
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
routing, the three ECO passes, fill and GDS), `make bvjr-picture` (cell picture of the final
database and routing picture of the GDS),
`make a1-spares`, `make a1-eco`, `make a1-gds`, `make a1-checks` and `make a1-signoff`
(revision A1), `make a0-views` and `make a1-views` (hand-off views), `make a0-handoff` and
`make a1-handoff` (each revision's hand-off folder under `build/handoff/`, see the hand-off
note in `doc/`), and `make signoff` (the whole sign-off run). Stages repeat exactly only at the same thread counts, so the A0 run is
made with

    make signoff FLOW_THREADS=8 ROUTE_THREADS=8 DETAIL_ROUTE_THREADS=10

as in run pass2, on one machine: the global-route stage gave other figures on another
machine at the same thread counts (runs pass5 and r10). To end within a time budget, `ROUTE_END_ITER=N` caps detailed routing at
round N, and `BVJR_ECO_ROUTE_END_ITER=N` in the environment caps each ECO pass's routing,
which otherwise stops by itself when no marker is left, on a stall of three rounds (with
more than 5 markers) or at round 16. `BVJR_ARRANGEMENT` (stacked by default, or staggered), `BVJR_NEXT_SLOT_LIST`,
`BVJR_GRT_ADJUSTMENT` (0.0 by default) and `BVJR_GRT_SETUP_MARGIN` (20 ps by default) are
read from the environment for trials. `make credit-proof` runs the credit unit's
equivalence proofs, and `tb/credit_bad_copies.sh -r a0` (after `make bench`, about 35
minutes) runs the bench on bad copies of the credit unit.
