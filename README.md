# Bizerte-VJR

Bizerte-VJR is the verdict join and release block of a firewall chip. It holds each
classified packet descriptor in one of 320 slots, sends a dispatch record to each
inspection engine that the descriptor names (intrusion, malware, data loss, application
identity), joins the 41-bit verdicts that come back, and releases the descriptor to the
traffic manager once its verdicts are in and it heads its order class, one descriptor in
and one release out per cycle. It is built in ASAP7 for a 900 MHz core clock with a
100 MHz APB clock, as one flat level with 14 SRAM macros.

![cells by unit, macros outlined and named, of run rel11b at commit 0a0d024: SIGNOFF PASS](runs/layout_rel11b_final_cells.png)

The RTL changed at commit a21ac83 (the settings and policy crossings under resets, below),
and the shift-mode constraints at commit bf95c6e, so no layout of the present RTL is signed
off yet. Since commit 16038b8 `make signoff` also builds revision A1 and signs it off with
the project's checks on its database. The deciding run, run rel12b (`make signoff
FLOW_THREADS=8 ROUTE_THREADS=8 DETAIL_ROUTE_THREADS=10` in a clean clone with the lock folder
beside it, `runs/a0_rel12.rst`), began at commit 44914c1 and was moved by fast-forwards to
commits 1286768 and 64b20b5, each changing no input of the stages that it kept. At commit
64b20b5 the sign-off command gave SIGNOFF PASS for A0 (setup +4.3 ps at SS, hold +3.7 ps at
FF) and for A1, but three of the project's checks failed on both databases: spare reach
(17.59 um against 15), the `clk` port skew (33.6 ps at SS and 37.5 ps at FF against 30) and
the clock slew (73.0 ps at one clock buffer input against the SDC's 60 ps). Neither revision
is therefore signed off, and the layout has to be made again from the clock stage (Open,
below). The cells of rel12b's final database are in `runs/layout_rel12b_final_cells.png`.

The table gives the figures of the last signed-off layout, run rel11b on the RTL and flow of
commit 0a0d024, before those changes: SIGNOFF PASS for `bizerte_vjr` (28 checks with the
lock compared) and for `bizerte_vjr_a1` (29 checks), `runs/a0_rel11.rst`. Its shift mode
left the 7,040 registers behind clock gates untimed at sign-off (below). The figures are on
extracted parasitics unless the table names another source; the routing layers are in
`runs/layout_rel11b_final_routing.png`.

| target | limit | measured | state |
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

## Status

RTL freeze: the RTL was frozen at commit 9a999cb. Later RTL changes need a reason from a
report, a review or a failing test, named in the commit. Commit ec8a14c changed the credit
unit for finding G2 and the A1 rehearsal of run pass1.

Commits a21ac83 to 9100712 mend eleven faults, each shown by a test, a check or a run that failed before:
- A policy access cut by an APB reset in its setup phase took its fields from the bus a
  cycle later, with `psel` low, and could write another slave's data into another entry.
  The APB side now takes the fields in the transfer's first cycle and drops an access whose
  `psel` falls before its request (bench run `policy_cut`).
- An APB reset during a quarantine copied `QUIET`'s reset value to the core, which took it
  as the new length. The core now takes the length from the first copy after a core reset,
  and the settings handshake runs through the APB reset (bench run `quarantine_hold`).
- A settings copy in flight when `rst_n` fell reached the core after the reset with the old
  values. The APB side now drops it and launches none while the core is in reset (bench
  run `reset_settings`).
- The shift SDC held `scan_en` at the port, which holds every clock gate's SE high, and the
  timer then passes no clock through the gates. It now holds the scan flops' SE pins, and
  the new check `make check-timed` (in CI and in `make checks`) fails on a flop without a
  timed path in either mode (case `timed_port_held`).
- `make signoff` built and checked A0 only. It now builds A1 and runs the sign-off command
  and the project's checks on A1's database too.
- The ECO passes moved a register far from its clock leaf to a nearer leaf of any clock
  gate whose buffers had a like name, a change of function, and their incremental global
  route stopped on congestion (GRT-0232). Both were seen in run rel12a and mended at commit
  44914c1.
- ECO pass 1 moved a clock buffer that drives other clock buffers to the centre of its
  loads, for 0.5 ps of slew. In trial t2 the port leaf under it was then clocked 30.6 ps
  later (hold -21.9 ps) and a sibling 23.6 ps later (setup -22.0 ps). Since commit 3342665
  only leaf buffers move, and no register leaves or joins a port leaf (trial t3).
- The last ECO stage swapped Vt only, so the markers that ECO pass 3's route left (three
  shorts in run rel12b) and three nets over the 0.32 ns slew limit, made slower by the
  passes' driver steps and detoured reroutes, reached sign-off. Since commit 64b20b5 it puts
  repeater chains on such nets, routes them with the markers' nets, and stops the flow if
  its route leaves a marker (run rel12b: SIGNOFF PASS for A0 after it).
- The sign-off configuration's settings crossing named `u_stats.quiet_copy`, which commit
  a21ac83 had replaced by `u_stats.quiet_length` (sign-off `crossings`: 16 unlisted).
  Mended at commit 64b20b5.
- The clock stage's legalisations moved spare cells (spare reach 17.59 um in run rel12b);
  since commit 83b0977 it locks them first. The clock tree was sized and its port leaves hung
  on placement estimates, and the ECO passes rerouted branch nets whose drivers they
  resized (port skew 33.6 / 37.5 ps and clock slew 73.0 ps in run rel12b); since commit
  9100712 the global-route stage balances the tree on its routes and the passes leave those
  drivers alone. Neither is yet shown on a final database (run rel13).

Run rel11b signed off both revisions on the RTL and flow of commit 0a0d024
(`runs/a0_rel11.rst`). That flow stands here unchanged apart from the shift-mode sessions
and the two ECO library mends above (`runs/a0_rel11_prep.rst`):
- Clock stage: port registers more than 12 ps from the mean clock arrival move, by leaf, to a
  leaf buffer of their own fed from a nearby branch under the same clock gate that carries
  no macro clock buffer, two new leaves a branch. The skew is reported per port group and
  corner at the tree, at global route, at the final stage and by the project's skew check.
- Every stage reads the SDC again once its parasitics stand, so that the port budgets count
  from the register at the mean, as sign-off reads them.
- The dispatch ready ports' own nets are kept from repair, since a hold buffer there cost the
  dlp ready paths 62.6 ps (run r10). Hold is repaired to 5 ps at the tree and to zero at
  global route, with a last hold round in both modes, and to 8 ps by the ECO passes.
- The global-route stage's repair rounds reroute only the nets that they change.
- One ECO library (`flow/lib/eco.tcl`, with `eco_hold_buffers.tcl`, `eco_off_access.py` and
  `eco_vt.tcl`) and three ECO passes (`flow/bizerte_vjr/eco.tcl`), then a last ECO stage
  (`flow/bizerte_vjr/eco_last.tcl`) that mends setup misses left by the passes with Vt swaps
  only, which move no wire (since commit 64b20b5 it also puts repeaters on slow nets and
  routes them and the passes' leftover markers). The register files' M4 pin gaps are closed during every route.
  Before each ECO route, the nets whose wires end on a pin away from its access points lose
  their wires, since such a wire stopped the router with DRT-1231 (trial s2). Nets over
  315 ps of slew are split with less setup room than the 300 ps target asks, and the slew
  step takes one round a target.
- The GDS is written with zero time stamps. The layout pictures show cells by unit with
  named macros, and the routing layers.
- Every session that reads a SPEF reads it once for each corner (commit ac38030, after run
  rel11b), so that hold at FF is timed with FF pin capacitances as sign-off times it.

Release 1.0 is commit 48d9509 and stays buildable at that commit; it signed off both
revisions with run pass5f (hold +1.9 ps at FF, port skew 31.9 ps at SS on the project's
check, the global-route gate missed).

Open:
- Neither revision of the present RTL is signed off. Run rel12b (`runs/a0_rel12.rst`) at commit
  64b20b5 gave SIGNOFF PASS from the sign-off command and failed three project checks on the
  same database (pending rows spare_reach, port_skew_clk and clock_slew):
  - spare reach, 17.59 um at (266.2, 78.0) against 15 um: the placed database passed
    (13.89 um), and the clock stage's legalisations moved spare cells of six groups near the
    north edge by up to 16.0 um. The clock stage now locks every spare cell before its
    first legalisation (trial t5: 13.89 um on its clock-tree database, as on the placed
    one); that change makes every stage from the clock tree run again, so no final database
    shows it yet.
  - `clk` port skew, 33.6 ps at SS and 37.5 ps at FF against 30 ps: the clock stage's port
    leaves reached 19.4 ps on placement estimates, the global-route estimate read 32.8 ps at
    SS. The late end (+33.3 ps at SS, +37.4 ps at FF) is the five registers of the port
    leaf `clkbuf_port_54`, behind the branch clock net that pass 3 routed again (next
    item); the early end at SS, `mal_disp_data[45]` (-33.6 ps), is on no port leaf.
  - clock slew, 73.0 ps at `clkbuf_port_54/A` against 60 ps: passes 2 and 3 stepped the
    branch buffer above that leaf from BUFx12 to BUFx24, and each step routed its output
    net again; after pass 3 it ran 111.5 um with 27.2 um on M2 and 156 vias, where the
    detailed route had 104.4 um, 101.2 um of it on M4 and M5. On those final wires the
    buffer's size moves the slew little (79.5 ps as BUFx12, 73.0 ps as BUFx24).
  Commit 9100712 mends the last two where they start (`runs/a0_rel13.rst`): the global-route
  stage balances the clock tree on its routes before repair (`flow/lib/clock_balance.tcl`:
  drivers step up, far leaf buffers and port leaves more than 12 ps off try other branch
  nets nearby, early port leaves get a buffer ahead, each try judged on its own incremental
  route, then a new global route and a last sizing), and the ECO passes no longer resize
  drivers of clock buffers. On rel12b's clock-tree database the first global route read the
  port registers 29.3 ps from the mean and seven tree nets over 55 ps (up to 72.3 ps);
  trials cb1 to cb6 of the balance read 16.1 to 28.5 ps and one to seven nets over 55 ps,
  since each new route moves tree nets that no step touched by up to about 10 ps. Run
  rel13 at commit 9100712 ran the balance (port registers 20.8 ps from the mean, two tree
  nets over 55 ps and none over 60 ps on the global routes), and the global-route stage
  then stopped in its first `repair_design` with `EST-0104` (inconsistent parasitics
  state). Short tests reproduced it after any edit made in an incremental global-route
  window, and a new estimate did not clear it. Since commit 877a17b the stage saves the
  balanced block and repairs it in a session of its own that routes it afresh; rel13's
  global-route stage at that commit passed its gate (setup +19.3 ps at SS, hold 0.0 ps at
  FF, port registers 17.9 ps from the mean, no tree net over 60 ps; `runs/a0_rel13.rst`),
  and its later stages are running. No final database of the present flow exists yet, and
  all three items stay open.
  The same run built A1 on that database: SIGNOFF PASS for `bizerte_vjr_a1` (29 checks),
  the GDS comparison and A1's ECO checks passed, and the project's checks on A1's database
  failed the same three targets. `make signoff` therefore ended with `FAIL signoff:
  a0-checks a1-own-checks`, and no views or hand-off folders were written.
- The last ECO stage took 1 h 41 min in run rel12b, nearly all in the route of 39 nets;
  pass 3's route had stalled at 19 markers around x 263 to 268 um, y 59 to 63 um, and the
  last ECO's route needed the router's rip-up rounds to reach none.
- Hold margin (pending row hold_margin): +5.3 ps at FF at sign-off in run rel11b, against the
  6 ps that the block keeps for flat timing at the top. That run's flow read its SPEF once for
  both corners, so its FF scene timed with SS pin capacitances, and the ECO passes aimed hold
  with those figures (on one path +4.7 ps in the flow against +2.25 ps with the SPEF read for
  each corner, equal to sign-off). Since commit ac38030 every session reads the SPEF once for
  each corner; on copies of rel11b's databases this reads +5.3 ps as sign-off does, and ECO
  pass 3 then buffers 38 endpoints where it buffered 34. Run rel12b read +3.7 ps at FF at
  sign-off (A0), so the 6 ps stays missed. The port budgets in a two-corner session also count from the register at
  the SS mean, which moves hold on port paths at FF; that is not changed.
- The ECO passes' slew step steps a driver up before it splits its net. On the admission
  registers' long nets this took the inverters to INVx13 and INVx11 and loaded the
  registers' own QN nets: in run rel11b pass 3's splits mended it; in run rel12b pass 3 left
  0.603 ns, which the last ECO stage's repeaters mended. The passes themselves are not
  changed.
- The hold step's setup room (20 ps) does not count the hold buffer's own delay at SS: in
  run rel11b one buffer cost 34.1 ps where setup kept 31.3 ps, which the last ECO stage then
  mended with Vt swaps.
- The ECO routes move clock wires beside their changes (up to 4 ps on scan hops in run
  rel11b at commit 56c4797). By the sign-off tool's notes the router moves FIXED wires too,
  and holding them needs the held nets made special in a separate session from the DEF; that
  was not tried.
- The clock balance at global route judges each try on an incremental global route, and
  each incremental or new route moved tree nets that no step touched by up to about 10 ps
  at their loads or registers (trials cb1 to cb6), so its aim of 12 ps and target of 55 ps
  leave that much room and no more. `flow/lib/clock_balance.tcl`'s `pin_xy` repeats the
  clock stage's `pin_location`; they stay apart so that the clock stage's inputs, and its
  database, stayed as they were.
- The A1 ECO script (`eco/a1_eco.tcl`) has no off-access step, since it is an input of the
  global-route stage; its route relies on the library's DRT-1231 retry.
- The global-route stage repeats on one machine, whichever command starts it, and differs
  between machines: run r10 and its copy under `make signoff` both gave run pass3's -34.2 ps
  of setup and -8.8 ps of hold on this machine, where run pass5 gave -19.7 and -12.1 ps from
  the same inputs and thread counts on another. The records of runs pass3 and pass5 do not
  name their processors or tool builds.
- The clock stage does not always repeat exactly. A clean clone at commit 877a17b (CI's
  folder, taken on to the clock tree with `ROUTE_THREADS=8`) gave the same synthesis netlist
  and placed database as run rel13 but another `6_cts.odb`: its last detailed placement
  mirrored 26,570 instances where rel13's mirrored 26,571 (HPWL 588,412.3 against 588,412.6
  um), with the same stage inputs and thread count. The two databases differ in one cell's
  orientation only (hold buffer `hold12753`, R0 against MY; every cell's master and place
  equal, read by odb). Runs rel12b and rel13 had given the same database. The step is the
  detailed placer's mirroring, which OpenROAD's pull request "dpl: make optimize_mirroring
  deterministic" (merged in June 2026) made deterministic; whether the OpenROAD 26Q2 build
  here holds that change was not checked. Later stages of such a build may differ from
  rel13's.
- Finding F4: the balancing of run clock-3, ported as run clock-7, was measured and not
  taken (design review record).

CI (`.ci/run`) passed on commit 877a17b (the global-route stage's repair in a session of its
own) from a clean clone with an empty HOME in 15 minutes, beside run rel13's global-route
stage; the commits after it change records only. CI stops at placement, so it does not reach
the global-route stage. It passed on commit 9100712 (the clock balance and the ECO change) in
14 minutes. It passed on commit f9485c4 (records of run rel12b and its pending rows) from a
clean clone with an empty HOME in 18 minutes, on commit 7581835 in 20 minutes, and on commit
83b0977 (the last ECO stage with repeaters, the
crossing entry and the spare cells locked at the clock stage) in 21 minutes; the commit
after f9485c4 changes this paragraph only. It passed on commit 1ddcaa4 (the ECO change of trial t3 and the longer
`policy_cut`) from a clean clone with an empty HOME in 20 minutes, beside run rel12b's ECO
pass 1. It passed on commit b574151 in 27 minutes, beside run rel12b's first stages and
trial t2, and on commit 16038b8 (the mended RTL, its bench runs, `check-timed` and the A1
part of `make signoff`) in 19 minutes, beside run rel12a's first stages. It passed on commits e2ced8b (the SPEF read for each corner) and
4ce7e25 (the last ECO stage, the mended IR cases and the hand-off manifests) in 15 minutes.
Earlier it passed on commits 16deffd (21 minutes), 7307013 (26), dc44d22 (19), b7478ff (18)
and be65898 (release 1.0's documents, 17). CI runs the flow through placement, not the
stages after it. The own-check cases (`make check-cases-own`, not in CI) were run on run
rel11b's placed database at commit 4ce7e25: 22 of 22 bad inputs refused. On trial t1's placed database at
commit 488d880 the script refused 18 of its 23 bad inputs, `timed_port_held` among them; the
other 5 are the A1 GDS cases, which need a final GDS and DEF and reported that none was
there.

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
