# Bizerte-VJR

Bizerte-VJR is the verdict join and release block of a firewall chip. It holds each
classified packet descriptor in one of 320 slots, sends a dispatch record to each
inspection engine that the descriptor names (intrusion, malware, data loss, application
identity), joins the 41-bit verdicts that come back, and releases the descriptor to the
traffic manager once its verdicts are in and it heads its order class, one descriptor in
and one release out per cycle. It is built in ASAP7 for a 900 MHz core clock with a
100 MHz APB clock, as one flat level with 14 SRAM macros.

![cells by unit, macros outlined and named, of run rel11b at commit 0a0d024 (SIGNOFF PASS, RTL before commit a21ac83)](runs/layout_rel11b_final_cells.png)

## Where the block stands

**Neither revision of the present RTL is signed off.** The RTL of commit a21ac83 and later
mends three faults in the crossings between the APB side and the core under resets, two of
which give wrong data (a policy write cut by an APB reset could land another slave's data in
another entry; an APB reset during the quarantine after a core reset changed its length).
The last finished, signed-off layout is run rel11b at commit 0a0d024: its RTL has those three
faults, and its shift mode left the 7,040 registers behind clock gates untimed. Release 1.0
(commit 48d9509, run pass5f) is older still.

Of the present RTL, run rel12b (commit 64b20b5, `runs/a0_rel12.rst`) reached the sign-off
command for both revisions: SIGNOFF PASS for A0 (setup +4.3 ps at SS, hold +3.7 ps at FF)
and for A1, the shift mode timing every register, and three project checks failed on both
databases: spare reach 17.59 um (limit 15 um), `clk` port skew 33.6 ps at SS and 37.5 ps at
FF (limit 30 ps), clock slew 73.0 ps at one clock buffer input (limit 60 ps). Its layout is
not signed off, and no views or hand-off folders were written from it.

The flow now mends the causes of those three misses: the clock stage locks the spare cells
before it legalises (commit 83b0977); the global-route stage balances the clock tree on its
own routes before repair and repairs in a session of its own (9100712, 877a17b); the ECO
passes leave drivers of clock buffers at their size (9100712); and the last ECO stage gives a
clock driver whose net is over 55 ps at SS its SLVT twin where that makes nothing worse
(d8b09da). No final database of this flow exists yet. Runs rel13 (`runs/a0_rel13.rst`, commit
877a17b) and rel14 (`runs/a0_rel14.rst`, a clean clone of d8b09da) both passed the
global-route gate with the same figures (setup +19.3 ps at SS, hold 0.0 ps at FF, `clk` port
registers at most 17.9 ps from the mean, no clock net over 60 ps), rel14 with spare reach
13.89 um on its clock-tree database, and both routed with no violation and no antenna
violation; each was lost with its machine in ECO pass 1. Run rel15 (`runs/a0_rel15.rst`),
`make signoff` in a clean clone started again from synthesis, is the deciding run; its
record gives the stages that it has finished. The ECO stages now go on from the last unit of
steps that they finished when a run is stopped part way (`flow/lib/eco_steps.tcl`), and A0's
sign-off command and checks run beside A1's build.

The table gives the figures of run rel11b at commit 0a0d024 (`runs/a0_rel11.rst`), the last
signed-off layout, on the RTL with the three faults: SIGNOFF PASS for `bizerte_vjr` (28
checks with the lock compared) and `bizerte_vjr_a1` (29 checks). The figures are on extracted
parasitics unless the table names another source; the layout picture above and the routing
layers in `runs/layout_rel11b_final_routing.png` are of that run. The cells of run rel12b's
final database are in `runs/layout_rel12b_final_cells.png`.

| target | limit | measured (run rel11b, commit 0a0d024) | state |
|---|---|---|---|
| core clock `clk` at SS, setup | 1.111 ns, 30 ps uncertainty, 5% OCV | +8.4 ps | met |
| hold at FF | 8 ps uncertainty; the block keeps 6 ps for flat timing at the top | +5.3 ps (`u_vrd_mal.u_store1` `wdata_in[21]`, next +6.8 ps), func and shift, the shift mode without the gated registers | met; 6 ps margin missed by 0.7 ps (pending row hold_margin) |
| clock skew at port registers | within 5% of the period at sign-off, 30 ps aimed at | sign-off's check 20.2 ps; the project's check 23.4 ps at SS, 14.7 ps at FF | met |
| clock slew | 60 ps (SDC), at every corner | 41.5 ps at sign-off; project's check 53.5 ps at SS, 46.0 ps at FF | met |
| slew | 0.32 ns | no pin over at any corner | met |
| throughput | one descriptor in and one release out per cycle | 100.0% (workload, one class, cover, varied cover) | met at RTL |
| verdict to release, no contention | at most 9 cycles | 8 cycles (bench at 9a999cb) | met at RTL |
| slot count | 320 to 512, nearest to 50,000 cells | 320; 59,585 cells after synthesis, 70,120 placed in the final database | set |
| utilization | 52% at the start, spares included | 56.0% in the final database | as planned |
| die area | at most 29,830 um2 | 371.952 x 80.190 um, 29,827 um2 | met |
| SLVT share | at most 35% of cells | 1.01% by count | met |
| spares | at least 2% of cell area, every point within 15 um of a group | 2.20%, farthest point 14.14 um | met |
| power | none set | 113.5 mW at TT on the workload | reported |
| static IR drop | at most 2% per rail | 1.469% (worst rail) | met |
| mutants | 26 of 30 and 14 of 20 | 96.7% and 100% | met |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | met |
| DRC, LVS, antennas | no class beyond a stock block's | no marker in a non-stock class, no LVS short or open; the kit has no antenna rules | met |
| routing | no violation | no fault at sign-off | met |

## Closed and open

Closed on the present RTL and bench: every run of the testbench, the new runs `policy_cut`,
`quarantine_hold` and `reset_settings` among them (`tb/README.rst`); the shift-mode SDC times
every register behind the clock gates, and `make check-timed` (in CI and in `make checks`)
fails on a flop without a timed path in either mode; `make signoff` builds A1 on A0's final
database and runs the sign-off command and the project's checks on both.

Open (pending rows in `signoff/pending`):
- Sign-off of A0 and A1 on the present RTL (above): no final database of the present flow.
  The rows spare_reach, port_skew_clk and clock_slew give rel12b's figures and the mends.
- Hold margin (row hold_margin): 6 ps at FF is kept for flat timing at the top; rel11b
  signed off at +5.3 ps and rel12b at +3.7 ps. Every session reads the SPEF once for each
  corner since commit ac38030.

Weaknesses known and not mended:
- The ECO passes' slew step steps a driver up before it splits its net, which can load the
  driver's own input net; the last ECO stage's repeaters mend what is left (run rel12b).
- The hold step's setup room (20 ps) does not count the hold buffer's own delay at SS (one
  buffer cost 34.1 ps where setup kept 31.3 ps in run rel11b; the last ECO stage's Vt swaps
  mended it).
- The ECO routes move clock wires beside their changes (up to 4 ps on scan hops in run
  rel11b). Holding them would need the held nets made special in a separate session from
  the DEF; that was not tried.
- Each incremental or new global route moves clock tree nets that no step touched by up to
  about 10 ps (trials cb1 to cb6, `runs/a0_rel13.rst`), so the clock balance's aim of 12 ps
  and target of 55 ps leave that much room and no more. `flow/lib/clock_balance.tcl`'s
  `pin_xy` repeats the clock stage's `pin_location`, kept apart so that the clock stage's
  inputs did not change.
- The A1 ECO script (`eco/a1_eco.tcl`) has no off-access step, since it is an input of the
  global-route stage; its route relies on the ECO library's DRT-1231 retry.
- Stages repeat exactly on one machine at fixed thread counts, not always across machines:
  the global-route stage gave other figures on another machine (runs pass5 and r10), and a
  clean clone at commit 877a17b gave a clock-tree database that differs from rel13's in one
  hold buffer's orientation (the detailed placer's mirroring, 26,570 against 26,571 cells
  mirrored; OpenROAD's pull request "dpl: make optimize_mirroring deterministic", merged in
  June 2026, addresses it, and whether the 26Q2 build here has it was not checked).
- Finding F4: the balancing of run clock-3, ported as run clock-7, was measured and not
  taken (design review record).

CI (`.ci/run`) passed on commit 572e626 from a clean clone with an empty HOME in 27 minutes,
beside run rel15's clock stage; the commits after it change the ECO stages and records, which
CI does not run. CI runs the flow through placement, not the stages after it. The own-check cases
(`make check-cases-own`, not in CI) were run on trial t1's placed database at commit 488d880:
18 of 23 bad inputs refused, and the other 5, the A1 GDS cases, reported that no final GDS
and DEF was there.

## Flow

`flow/flow.mk` and `flow/route.mk` run one OpenROAD or Yosys session a stage, each saving its
database under `build/bizerte_vjr/`, with content stamps, so a stage runs again only when
the content of its inputs changes:
- synthesis, floorplan, power grid, placement with scan swap and stitch, and the spare groups;
- clock stage: spare cells locked, the tree, port registers more than 12 ps from the mean
  clock arrival moved by leaf to leaf buffers of their own, repair at both corners, hold to
  5 ps;
- global-route stage: the tree balanced on its own routes (`flow/lib/clock_balance.tcl`),
  then, in a session of its own, a fresh route and repair rounds to zero hold, the A1 dry
  run and the stage's gate;
- detailed route, then three ECO passes on extracted parasitics (`flow/bizerte_vjr/eco.tcl`,
  library `flow/lib/eco*.tcl`): setup sizing, slew splits, leaf clock buffer moves, hold to
  8 ps in both modes, each pass routing only the nets it changes;
- last ECO stage (`flow/bizerte_vjr/eco_last.tcl`): SLVT twins for slow clock drivers, Vt
  swaps to 3 ps of setup, repeater chains on nets over 0.32 ns, the route of those nets and of
  the passes' leftover markers; the flow stops if a marker is left;
- fill, final netlist, DEF and a GDS with zero time stamps.

Every session that reads a SPEF reads it once for each corner, and every stage reads the SDC
again once its parasitics stand, so that the port budgets count from the register at the
mean clock arrival, as sign-off reads them.
The dispatch ready ports' own nets are kept from repair (a hold buffer there cost the dlp
ready paths 62.6 ps in run r10). Every route closes the register files' M4 pin gaps, and
before each ECO route the nets whose wires end on a pin away from its access points lose
their wires, since such a wire stopped the router with DRT-1231 (trial s2). Each step of an
ECO stage is an OpenROAD session of its own, and a stage stopped part way goes on from the
last unit of steps that it finished on the same inputs (`flow/lib/eco_steps.tcl`).
`make signoff` runs A0's sign-off command and checks beside A1's build, and A1's checks
beside A1's sign-off command; the sub-makes that read stage stamps run one after another.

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
note in `doc/`), and `make signoff`, the whole sign-off run of both revisions: A0's flow to
GDS and A1's ECO on A0's final database, then for each revision the sign-off command and the
project's own checks on its final database (A1's with its own configuration and RTL, in
`build/checks/final_a1`), A0's global-route gate and `make a1-checks`; it fails if any part
does, and A1's parts fail if A1 can't be built. Stages repeat exactly only at the same thread
counts, so the run is made with

    make signoff FLOW_THREADS=8 ROUTE_THREADS=8 DETAIL_ROUTE_THREADS=10

as in run pass2, on one machine: the global-route stage gave other figures on another
machine at the same thread counts (runs pass5 and r10). In it A1's ECO runs at
`ECO_THREADS=4 ECO_ROUTE_THREADS=8`, the target's defaults (the A1 targets alone default to 2
and 4). To end within a time budget, `ROUTE_END_ITER=N` caps detailed routing at
round N, and `BVJR_ECO_ROUTE_END_ITER=N` in the environment caps each ECO pass's routing,
which otherwise stops by itself when no marker is left, on a stall of three rounds (with
more than 5 markers) or at round 16. `BVJR_ARRANGEMENT` (stacked by default, or staggered), `BVJR_NEXT_SLOT_LIST`,
`BVJR_GRT_ADJUSTMENT` (0.0 by default) and `BVJR_GRT_SETUP_MARGIN` (20 ps by default) are
read from the environment for trials. `make credit-proof` runs the credit unit's
equivalence proofs, and `tb/credit_bad_copies.sh -r a0` (after `make bench`, about 35
minutes) runs the bench on bad copies of the credit unit.
