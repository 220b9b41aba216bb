Release 1.1: the deciding runs
==============================

Each run below is ``make signoff FLOW_THREADS=8 ROUTE_THREADS=8 DETAIL_ROUTE_THREADS=10`` in
a clean clone of one commit, with its build folder linked to an empty folder under
``/var/cache`` and the locked limits' folder beside the clone, so that sign-off compares the
lock. Report excerpts of both runs are in ``runs/reports/rel11.txt``. The machine is the one of run r10 (AMD EPYC family 25 model 1, ``openroad.bin``
SHA-256 prefix 612d115f42d6b5f4). Slack is on the stage's own parasitics: placement or
global-route estimates up to global route, the flow's extraction after detailed routing.

Run rel11a: commit 8a3c1c3, stopped in ECO pass 2
-------------------------------------------------

Started on 2026-12-26 at 19:56, stopped by the end of that session in the clock stage, and
resumed at the same commit from its saved placement at 20:40 the next session.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to detailed placement
     - 905 s
     - placed database byte for byte that of run t5
   * - clock tree
     - 1,478 s
     - database byte for byte that of run t5; setup +1.6 ps, hold +0.2 ps, 1,629 hold
       buffers
   * - global route
     - 1,590 s
     - database byte for byte that of run t9 (5 threads there, 8 here); no overflow; setup
       +20.1 ps, hold 0.0 ps; gate PASS; A1 dry run +613.9 and +237.7 ps; port groups within
       22.5 ps of the mean at SS (release out, ``rel_data[142]``) and 22.3 ps at FF (ids
       dispatch)
   * - detailed route
     - 5,748 s
     - markers 51,050, 14,752, 12,779, 1,228, 176, 104, 52, 39, 39, 4, 4, 1, 1, 0; for 57
       minutes a second route of the same database at 5 threads shared the machine, with the
       same counts round by round
   * - ECO pass 1
     - 4,862 s
     - see below
   * - ECO pass 2
     - stopped
     - see below

ECO pass 1 began, on the flow's extraction of the detailed route, at setup -32.0 ps
(``u_vrd_ids.vrd_accept``; 38 endpoints), hold -6.5 ps at FF in both modes, 56 nets over the
slew targets and 5 clock sinks more than 35 um from their leaf. Its edits (setup repair by
Vt swap, sizing, pin swap and cloning; 50 drivers stepped up or nets split for slew; the
far sinks moved to a nearer leaf and one clock buffer moved to its loads; hold repair to
8 ps) changed or added 1,826 cells and gave +11.9 ps of setup and +8.0 ps of hold on the
start's parasitics. Routing the 3,572 changed nets left 7,021 markers after its first round
and none after round 13. The pass's own extraction of the result then read setup -11.6 ps
and hold -3.3 ps: the reroute took back 23.5 ps of setup and 11.3 ps of hold.

- The worst setup paths run from the ``dlp_disp_ready`` port to the dlp dispatch output
  registers (``dlp_disp_data[30]``, eight endpoints under zero). Their common part holds a
  hold buffer from an earlier stage, ``hold14934`` (BUFx2, 64.1 ps), on the output of the
  OAI21 that the port's input buffer drives. The ready port's own net is kept from repair
  since run r10, so the hold repair of the clock or global-route stage put the buffer one
  net further, where it still delays all the port's registers.
- The worst hold endpoints are the ids dispatch FIFO's scan inputs.

ECO pass 2 chained two endpoints and reached 0.1 ps of hold on its estimate against the
8 ps target. The search for endpoints under the target (``hold_ends`` in the ECO library)
gave ``find_timing_paths`` its target in seconds, while the command reads ``-slack_max`` in
the SDC's unit, ps; so it found only the endpoints below zero, and passes 2 and 3 could never
raise hold above zero. Run t6 had not shown it: its pass 1 reached the target and its pass 2
had nothing to mend. The run was stopped there, since its passes 2 and 3 could not reach the
hold margin that release 1.1 needs.

The search now takes the target in ps and stops with an error when it finds no endpoint
while the worst hold lies under the target. Its case (``tests/cases/eco_hold_ends.tcl``, in
``make check-cases``) counts the endpoints under a target 10 ps above the worst hold on the
placed database from each endpoint's own slack: on this run's placement 464 endpoints,
254 of them at or above zero, all found by the corrected search, and 210, those below zero,
by the search as it stood; then, with the path search made to return nothing, the search
must stop with its error, which it does.

Since the ECO library is an input of the global-route, detailed-route and ECO stages, the
correction starts a new run at its commit.

The worst setup paths of run rel11a after ECO pass 1, read again on that pass's database and
extraction in both modes: ``hold14934`` (BUFx2) drives only ``place7341``, the head of the
buffer tree to the 88 dlp dispatch data registers; the OAI21 before it also drives
``place7343``, the other branch. The worst hold path through ``hold14934`` keeps +41.6 ps at
FF in both modes (``dlp_disp_data[0]``) with the buffer's 22.3 ps, so hold does not need it,
while it costs the setup paths 64.1 ps at SS. The ECO passes now take such buffers out before
their setup repair (``flow/lib/eco_hold_buffers.tcl``, read only by the ECO passes): every
buffer named ``hold*`` on a setup path under the setup margin whose hold paths in both modes
keep the hold target and 5 ps beyond its own delay at FF. On that database it found and
removed ``hold14934`` alone, in 174 s, and setup read +1.8 ps on the same parasitics before
any reroute (from -11.6 ps); hold stayed at -3.3 ps, on other endpoints.

Run rel11b: commit b5436e4, then the latest commit from the ECO passes on
-------------------------------------------------------------------------

A clean clone of commit b5436e4, started on 2026-12-27 at 00:40 with the same command.
Synthesis to detailed placement took 967 s, the clock stage 1,397 s and the global-route
stage 1,642 s; the clock-tree and global-route databases are byte for byte those of runs t5
and t9 (and so of run rel11a), and the gate passes with the same figures (+20.1 ps, 0.0 ps).
Commit 5d02f1b changes only inputs of the ECO passes, so once the detailed route is saved
the run is stopped, its clone is moved to the latest commit, and ``make signoff`` goes on
with the same command; the stages' content stamps keep every stage up to the detailed route.

Trial s2: ECO passes 2 and 3 with the corrected search, on run rel11a's pass 1 database
---------------------------------------------------------------------------------------

Run rel11a's ``8_eco_1.odb``, its DRC report and its extraction, copied to a folder of their
own, with the scripts of commit b5436e4 for pass 2 and of commit 5d02f1b for pass 3, at 5
threads, beside run rel11b. Pass 2 began at -11.6 ps of setup and -3.3 ps of hold (the
figures of rel11a's pass 1), repaired setup, and put chains before 119 hold endpoints under
8 ps (33 in the dlp dispatch FIFO's entries, 22 in the ids FIFO's, 18 in the order classes);
one endpoint had no setup room (``pick_policy[2]``, 7.56 ps of hold, 29.0 ps of setup). On
the start's parasitics it then read -1.6 ps of setup and -0.6 ps of hold. Routing its 245
changed nets left 1,489 markers after the first round and 827 after round 3 (1,422 s).
In the second round's pass, 40% through, the router stopped with DRT-1231 on
``spare_195_flop/SI``; the ECO library's retry removes the net's wires and routes again from
the first round, which left 1,769 markers after its first round and 1,440 after round 3
(1,377 s). In the round after that the router stopped again, with DRT-1231 on
``u_disp_dlp.entry_data[222]/D``, and the third attempt began at 1,834 markers (at 03:18,
when this record was last written). Each stop cost about 45 minutes of routing. A DRT-1231
at the start of the route (two dlp FIFO pins) costs little; one in a later round costs every
round before it, and the library gives up after three retries. The pins lie among the dlp
dispatch FIFO's registers, where pass 2 put 33 of its chains; they had wires before the
pass, and the stops come in rounds that rip up nets in markers, so the likely cause is that
the router looks for access points only on the pins of the nets that it routes and finds
none once a neighbour has moved in. That is not yet shown: the next step is to remove, ahead
of the route, the wires of the nets on pins beside each new or moved cell, so that any such
stop comes at the start, and to try it on this database.

Run rel11b's detailed route ended with no marker after the same 14 rounds (5,929 s, with
trial s2 beside it), and its database is byte for byte that of run rel11a. At 03:26 the run
was stopped, its clone moved to commit 7557dd2 and ``make signoff`` started again with the same
command: the stamps of every stage up to the detailed route were unchanged, that of ECO pass
1 changed, and make went on at ECO pass 1. That pass began at rel11a's figures (-32.0 ps of
setup, -6.5 ps of hold, 56 slow nets, 5 far clock sinks) and took one hold buffer off the
setup paths; its worst setup path (``u_vrd_ids.vrd_accept``) does not pass one.

Pass 1 of run rel11b and trial s2's third route attempt were stopped about 16 minutes later
to free the machine for a CI run before the session's end; rel11b resumes from its saved
detailed route (``8_route.odb``), at commit 7557dd2 or a later commit that leaves the
stages before the ECO passes unchanged. No layout picture of the release 1.1 flow exists
yet, since no run has a final database; the README's picture is release 1.0's.

The DRT-1231 stops of trial s2, read on its databases
-----------------------------------------------------

The four pins that stopped trial s2's route (``u_disp_dlp.entry_data[699]/D`` and
``[694]/SE`` at the start, ``spare_195_flop/SI`` and ``u_disp_dlp.entry_data[222]/D`` in
later rounds) have no new cell beside them: every neighbour in their rows stands where it
stood before pass 2, and their preferred access points read the same before and after the
pass and after the pin access is run again on the edited database (704 s at 4 threads).
Their nets are large, unchanged nets with wires from pass 1's route (a 16-load dlp data net,
a 24-load scan enable, the spare group's tie-low net). Each of these wires ends on, or drops
a via onto, the pin's M2 or M1 shape away from every access point: the scan enable's M2 wire
meets the 1 um long SE pin at its east end, 975 nm from the access point at its west end,
and the data net of ``entry_data[222]`` ends on the D pin 27 nm from its access point. The
router reads a wire end on a pin of its net as a connection to that pin and then looks for
the pin's access points inside the clip; in a clip that holds the wire end but none of the
access points it stops with DRT-1231. Which clips do depends on each round's offset, so the
stop can come many rounds in. Within one router session the same wires cause no stop, which
fits the full detailed route's 14 rounds without one.

The ECO passes now run a step between their edit and their route
(``flow/lib/eco_off_access.py``) that lists every net whose wire ends on a pin of its own
net away from the access points that the database holds from the last route, and removes
those nets' wires, so that the route's first round routes them from their access points. It
fails on a database without access points. On trial s2's pass-2 edit database it lists 65
nets, the four pins above among them; on run rel11b's detailed route it lists 61. Its two
cases in ``make check-cases`` run it on the placed block, which it must refuse, and on a copy
with two wires on flop D pins, of which only the one away from the access point may be
listed; with the listing disabled the second case fails.

Since the new step is an input of every ECO pass and of nothing before them, run rel11b was
stopped 20 minutes into its pass 1 (at 04:56), moved to commit 63bde85, and started again
with the same command; make's stamps kept every stage up to the detailed route and began
again at ECO pass 1.

Trial s3 runs trial s2's pass-2 edit database through the new step and then the pass's
route, pass 3, the final stage and sign-off timing, at 5 threads, beside run rel11b.

Run rel11b's ECO passes and sign-off at commit 56c4797
------------------------------------------------------

Run rel11b went on from its saved detailed route at commit 63bde85 (the clone moved to
56c4797 during pass 3; the commits between change documents and check cases only). None of
its three ECO routes stopped with DRT-1231. The off-access step removed the wires of 56, 19
and 12 nets before the three routes, so every route session leaves a few such wires, which
within their own session caused no stop.

.. list-table::
   :header-rows: 1

   * - pass
     - start (setup / hold, ps)
     - edits
     - estimate after the edits
     - route
     - result on the flow's extraction
     - time
   * - 1
     - -32.0 / -6.5
     - one idle hold buffer out, setup and hold repair, 5 clock sinks, one clock buffer moved, 1,822 cells
     - +11.9 / +8.0
     - 3,626 nets, 7,287 markers to 0 in 8 rounds
     - +2.5 / -2.5
     - 5,017 s
   * - 2
     - +2.5 / -2.5
     - 102 hold chains, 110 cells
     - -1.0 / -0.2
     - 231 nets, 1,717 markers to 0 in 7 rounds
     - -3.0 / +3.4
     - 3,146 s
   * - 3
     - -3.0 / +3.4
     - 50 hold chains, 75 cells
     - +11.6 / +8.0
     - 124 nets, 977 markers to 0 in 11 rounds
     - +1.5 / +4.4
     - 3,782 s

Sign-off (``make signoff`` in the clone, lock folder beside it)::

   SIGNOFF FAIL bizerte_vjr (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail slew/func/SS: 4 pins over; worst _063019_/A 0.4396 ns (at most 0.32), place10456/A 0.431 ns (at most 0.32)

Setup +1.5 ps and hold +2.2 ps at sign-off, power 113.5 mW, DRC, LVS, routing and IR drop
passing. The project's checks on the final database and its extraction: port registers at
most 24.8 ps from the mean at SS and 15.5 ps at FF (limit 30), clock slew 53.5 ps at SS,
spares 2.20% with the farthest point 14.14 um from a group, SLVT 1.02%. The global-route gate
passed (+20.1 ps, 0.0 ps).

The four slow pins lie on one net, the QN output of ``adm_record[6]`` at x = 133.9 um, whose
loads are ``adm_record[5]/SI`` beside it, the buffer ``place10456`` 39 um east and the
inverter ``_063019_`` 111 um east. Each pass measured it over the target (413 to 429 ps on the
flow's extraction) and left it, since the larger scan flops are on the dont-use list and a split asked
for 80 ps of setup on its paths, which kept 53.5 ps in pass 1, 64.1 ps in pass 2 and 77.5 ps
in pass 3. The 80 ps stands because a split once cost an enable net's paths 50 ps (run
pass5f). Commit 6991396 splits nets over 315 ps with 30 ps of room in pass 1, which repairs
setup again after hold, and with 60 ps in the later passes.

Hold: the worst endpoints after pass 3 are scan hops into the dlp and app dispatch FIFOs
(``u_disp_dlp.entry_data[306]/SI`` +4.4 ps on the flow's extraction, 13 endpoints under 6 ps,
all with over 800 ps of setup). None was chained in pass 3: each stood above 8 ps at its
start. On ``entry_data[306]`` the capture clock arrived 4.0 ps later after pass 3's route,
since the marker rounds rerouted the clock nets beside the new chains
(``clkbuf_2_3_0_clk/Y`` 12.8 to 13.4 fF, ``clkbuf_3_7__f_clk`` 28.7 to 31.7 ps). Sign-off read
2.2 ps where the flow read 4.4 ps on the worst endpoint; the extractions are equal, and the
difference lies in how the flow reads its SPEF (section on hold at FF below). Pass 1's hold
repair leaves a wall of endpoints just above its margin (on pass 1's result 102 endpoints under 8 ps,
976 under 10 ps and 2,042 under 12 ps in func mode), so a reroute's few ps move many of them.
Commit 6991396 aims hold at 12 ps in every pass, 6 ps above the block's margin for the route's
3.6 ps and the 2.2 ps between the flow's and sign-off's readings. Keeping the clock wires in
place during the ECO routes would remove the first of these at its cause; it was not tried
(the sign-off tool's notes say that the router moves FIXED wires too).

Trial s3: trial s2's pass-2 database through the off-access step, then pass 3
-------------------------------------------------------------------------------

Trial s2's pass-2 edit database (run rel11a's pass 1, then 119 chains) went through the new
step, which removed the wires of 65 nets, the four pins of s2's stops among them, and then
through pass 2's route at 5 threads: 2,030 markers after the first round and none after
round 13, with no DRT-1231. On its extraction it read -23.8 ps of setup and -11.0 ps of hold.
The setup figure is the hold buffer on the dlp dispatch paths (s2's pass 2 ran at commit
b5436e4, before idle hold buffers were taken out). The hold figure is a clock move: s2's
pass 2 moved ``clkbuf_5_25__f_clk_regs`` 24.2 um to its loads, which made the capture clock
of ``u_vrd_dlp.stage1_slot[1]`` 20.0 ps later (its scan hop from +8.8 to -11.0 ps). Pass 3
took the hold buffer out (setup -23.8 to -3.6 ps before repair), put in 75 chains, and routed
191 nets to no marker in 10 rounds: +10.1 ps of setup and +7.5 ps of hold on the flow's
extraction, +10.1 and +6.2 ps at sign-off's timing. Its sign-off timing also failed on slew,
at 17 pins at SS (the same ``adm_record[6]`` net) and at 13 at TT and FF (worst
``_066171_/A`` 0.350 ns at FF); the ECO passes measure slew at SS only, and run rel11b's
sign-off found no pin over at TT or FF.

A clock buffer moved in a pass after pass 1 shifts its registers' latency, and only a later
pass can mend what that costs; in run rel11b no pass after the first moved one. This is left
as it is and listed.

Run rel11b was moved to commit 6991396 at 08:41 and started again with the same command; its
stamps kept every stage up to the detailed route, and it began again at ECO pass 1. Its slew
step then split ``_011210_`` five times in a row, each buffer nearer the driver than the one
before (112, 56, 24, 6 and 3 um to the farthest load): a split net keeps its extracted
parasitics until the reroute, so every further round reads it as slow as before. The same
had put three buffers in series on each of nine nets in the pass 1 above, at three rounds a
call. Commit ebbef66 gives each slew target one round; the run was stopped 11 minutes into
pass 1, moved to it, and started again at 08:52, once more from its saved detailed route.

At commit ebbef66, pass 1 split ``_011210_`` once (and 22 other nets), and its hold repair,
aimed at 12 ps, found 3,818 endpoints under the aim and put in 188 buffers, for +12.0 ps on
its estimate. Legalisation then placed 3,653 new or changed cells (1,822 at 8 ps, in the
pass 1 above), up to 22.1 um from where they were made, and the incremental global route of
their nets stopped the pass::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The congestion report was not written. Why 188 buffers changed twice as many cells as the 8 ps
aim was not read. Commit d036eba aims hold at 8 ps again and keeps the slew changes; run
rel11b was moved to it and started again at 09:27 from its saved detailed route. Three
attempts at the hold margin now stand (release 1.0, +1.9 ps; the 8 ps aim, +2.2 ps at
sign-off; the 12 ps aim, stopped by congestion in pass 1), and the pending row hold_margin
carries them. Keeping the clock wires fixed during the ECO routes, the cause found above, was
not tried.

Layout of run rel11b at commit 56c4797
--------------------------------------

``runs/layout_rel11b_cells.png`` (cells by unit, macros outlined and named, spares, clock
cells and pins) and ``runs/layout_rel11b_routing.png`` (M2 to M7) are drawn by the flow's
picture scripts (``flow/lib/cell_boxes.tcl`` with ``flow/lib/picture.py``, and
``flow/lib/layout_picture.py``) from that run's final database and GDS, the ones that gave
SIGNOFF FAIL on slew above. They show the release 1.1 flow's layout; the README keeps release
1.0's picture until a release 1.1 run passes sign-off. In the routing picture M6, drawn last,
covers most of the layers under it.

A1 rehearsal on run rel11b's final database at commit 56c4797
-------------------------------------------------------------

A clone at commit 56c4797 with a copy of run rel11b's build folder (A0 as signed off above,
SIGNOFF FAIL on slew), ``make a1-spares a1-eco a1-gds ECO_THREADS=4 ECO_ROUTE_THREADS=4`` and
then ``make -k a1-checks a1-spare-map a1-signoff``. The change rewired 19 nets through spare
groups 246, 247 and 248; the router's own schedule left 7 markers after round 0, 2 after
round 1 and none after round 2, with no DRT-1231, and the extraction read +1.5 ps of setup and
+4.4 ps of hold, as A0. Gate count: 2 spare gates for each change (limit 30).

The make target's GDS comparison failed on every fill cell and on layers 1/0 and 31/0, because
the copied folder's KLayout technology file gives its LEF paths relative to the folder where
it was written, at another depth, so the A0 GDS that the target wrote again in the copy was
streamed without the cells' LEFs (93.9 MB against 127.3 MB). Compared with the A0 GDS that
run rel11b itself wrote, A1 differs only on M2 to M6 (108, 92, 24, 3 and 1 polygons, within
x 128.6 to 138.6 um and y 18.0 to 23.7 um) and in 279 via instances, with 163,210 cell
instances and 161 cells compared and none changed:
``PASS gds-compare: differences only on routing layers (M2, M3, M4, M5, M6), no cell changed
or moved``. A1's sign-off failed on the same slow net as A0's (``electrical``) and passed
frozen, equivalence, bench, slack and LVS by the time this was written. The A1 ECO script has
no off-access step, since it is an input of the global-route stage; its route relies on the
library's DRT-1231 retry, which this route did not need.

Run rel11b at commit d036eba, and the last ECO stage
----------------------------------------------------

Run rel11b started again at 09:27 on 2026-12-27 from its saved detailed route at commit
d036eba (hold aimed at 8 ps, nets over 315 ps split with less setup room, one slew round a
target). Its clone was moved to later commits that change documents only, and then to
f99042d and 0a0d024, which add the last ECO stage between pass 3 and the final stage. The
stamps kept every stage before it each time.

.. list-table::
   :header-rows: 1

   * - pass
     - start (setup / hold, ps)
     - edits
     - route
     - result on the flow's extraction
     - time
   * - 1
     - -32.0 / -6.5
     - one idle hold buffer out, setup and hold repair, 5 clock sinks, one clock buffer moved, 1,805 cells
     - 3,608 nets, 6,822 markers to 0 in 10 rounds
     - +2.5 / -3.3
     - 4,121 s
   * - 2
     - +2.5 / -3.3
     - 123 hold chains, slew steps, 137 cells
     - 287 nets, 2,247 markers to 0 in 12 rounds
     - +0.4 / +3.4
     - 4,623 s
   * - 3
     - +0.4 / +3.4
     - 34 hold chains, two splits, two steps, 38 cells
     - 88 nets, 671 markers to 0 in 7 rounds
     - -1.3 / +3.9
     - 2,458 s
   * - last
     - -1.3 / +3.9
     - 18 Vt swaps
     - none (63 wires kept)
     - +8.4 / +3.9
     - about 7 min

Slew. The admission registers' QN nets each drive an inverter 42 to 46 um west of the
register (``_072146_`` for ``adm_record[52]``), which drives loads up to 172 um further on.
The slew step steps a driver up before it splits a net, so the passes took these inverters
from INVx5 to INVx13. A larger inverter at the end of a long wire barely moves its own net's
slew, and its input loads the register's QN net, whose SDFHx1 cannot step (the larger scan
flops are dont-use): after pass 2, ``_011163_`` (QN of ``adm_record[53]``, INVx11 at its far
end) read 399.6 ps. Pass 3 split that net and the 172 um load of ``adm_record[52]``, and no
signal net read over 320 ps after it. The order of stepping and splitting stays as it is and
is listed as a weakness.

Setup. Pass 3 put a hold buffer on ``pick_policy[2]/D`` (hold 6.3 ps) where setup kept
31.3 ps, over the hold step's 20 ps of setup room. The buffer costs 34.1 ps at SS, so the
routed pass read -1.3 ps. The run went on through the final stage to sign-off::

   FAIL  slack        35 of 36 items passed, 304 s
        fail setup/func/SS: -0.001328 ns (at least 0), u_order.head_valid[1]$_SDFF_PP0_/QN to pick_policy[2]$_DFFE_PP_/D; 1 of 23859 endpoints miss, by 0.001328 ns in all
   SIGNOFF FAIL bizerte_vjr (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slew, DRC, LVS, routing and IR drop passed, and hold read +5.3 ps at sign-off. The setup
room that the hold step asks should count the buffer's own delay at SS. That is left and
listed, since a change to the ECO passes starts them again from pass 1.

The last ECO stage (``flow/bizerte_vjr/eco_last.tcl``) mends a setup miss left by the
passes with Vt swaps alone. An ASAP7 cell and its other-Vt twins differ only in their
implant layers, so a swap moves no pin and keeps every wire. The hold buffers are kept from
the swaps, and the stage fails on any change other than a master of the same outline and pin
shapes (``flow/lib/eco_vt.tcl``, case eco_vt_swaps in ``make check-cases``). Its first
version (f99042d) closed the global router's incremental session, which took the wires of
every net of the swapped cells. Sign-off read 63 nets open (``lvs`` opens, ``parasitics``),
and the run was stopped. Since 0a0d024 the stage keeps the wires and puts them back with the
ECO library's ``keep_wires`` and ``reroute_changed_nets``, and fails if more nets lack wires
after it than before (63 against 0 on the first version's database). The resizer swapped
18 cells on the failing path to SLVT, for +8.4 ps at SS.

Sign-off at commit 0a0d024, on the final database made from the last ECO stage's (``make
signoff`` in the clone, lock folder beside it)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 336 s
   SIGNOFF PASS bizerte_vjr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run rel11b at 0a0d024
     - release 1.0 (run pass5f)
   * - setup at SS
     - +8.4 ps
     - +3.0 ps
   * - hold at FF, func and shift
     - +5.3 ps (``u_vrd_mal.u_store1`` ``wdata_in[21]``; next +6.8 ps)
     - +1.9 ps
   * - clock slew
     - 41.5 ps
     - 44.5 ps
   * - port skew (sign-off's check)
     - 20.2 ps
     - 31.9 ps
   * - power at TT on the workload
     - 113.5 mW
     - 113.3 mW
   * - static IR drop
     - 1.469%
     - 1.468%
   * - cells, utilization
     - 70,120, 56.0%
     - 68,404
   * - wire length
     - 711,580 um
     - 703,980 um

Slew, DRC (no marker outside the 15 stock classes), LVS and routing passed. ``make signoff``
then ran the project's checks on the final database and its extraction, and all passed:
spares 2.20% with the farthest point 14.14 um from a group, SLVT 1.01% by count, port
registers at most 23.4 ps from the mean at SS and 14.7 ps at FF (clk; pclk 8.6 and 5.9 ps),
strip skew 14.4 ps, clock slew 53.5 ps at SS, 47.9 ps at TT and 46.0 ps at FF, the IR model,
scan (8 chains over 1,575 shift cycles) and X propagation. The global-route gate passed
(+20.1 ps, 0.0 ps, no overflow), and ``make signoff`` exited with status 0. The run's stages
are those of a clean clone of b5436e4 up to the detailed route, moved by content stamps to
later commits whose changes reach only the ECO passes and the stages after them; each stage
ran on inputs equal to commit 0a0d024's.

A1, views and hand-offs of run rel11b at commit 0a0d024
-------------------------------------------------------

In run rel11b's clone, still at commit 0a0d024: ``make a1-spares a1-eco a1-gds
ECO_THREADS=4 ECO_ROUTE_THREADS=8``, then ``make -k a1-checks a1-spare-map a1-signoff`` with
the same thread counts. ``eco/a1_eco.tcl`` chose spare groups 247 and 246 for the credit
change and 248 for the data-loss change, rewired 19 nets, and its route left 10 markers after
round 0, 4 after rounds 1 and 2 and none at the end, with no DRT-1231. On the flow's extraction A1
reads +8.4 ps of setup and +3.9 ps of hold, as A0. Gate count: 2 spare gates for each change
(limit 30). GDS comparison against the A0 GDS of the same folder::

   changed M2 (20/0): 93 polygons, 0.354 um2, within (128.646, 17.964)-(138.582, 23.346) um
   changed M3 (30/0): 88 polygons, 0.645 um2, within (128.664, 17.859)-(138.582, 23.346) um
   changed M4 (40/0): 26 polygons, 0.344 um2, within (128.636, 17.856)-(138.585, 23.016) um
   changed M5 (50/0): 3 polygons, 0.140 um2, within (128.688, 17.856)-(137.016, 23.016) um
   changed M6 (60/0): 1 polygons, 0.064 um2, within (128.684, 19.776)-(130.684, 19.808) um
   263 via instances differ; 163207 cell instances and 162 cells compared, 0 cells changed
   PASS gds-compare: differences only on routing layers (M2, M3, M4, M5, M6), no cell changed or moved
   SIGNOFF PASS bizerte_vjr_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A1's sign-off gives A0's setup (+8.4 ps), hold (+5.3 ps) and 113.5 mW. ``make -j4 a0-views``
and ``make -j4 a1-views`` wrote the six timing views of each revision, one corner and mode a
session. The recorded figures were committed (d4bdfc1), the clone was moved to that commit,
which changes no stage input, and ``make a0-handoff a1-handoff`` wrote both folders from its
clean tree (22 files each, ``SOURCE``: 0 tracked files changed); their manifests are in
``runs/handoff/``. The pictures ``runs/layout_rel11b_final_cells.png`` and
``runs/layout_rel11b_final_routing.png`` are ``make bvjr-picture`` on the final database;
in the routing picture M6, drawn last, covers most of the layers under it.

Hold at FF in the flow's sessions and at sign-off
-------------------------------------------------

Every stage of the flow reads the Liberty of SS and then of FF in one session, reads its SPEF
once for both scenes, and judges setup at SS and hold at FF there. Read that way, each net's
reduced load model carries the pin capacitances of the corner read first, and the FF scene
times with SS pin capacitances. This was read on run rel11b's final database at commit
56c4797 with the flow's extraction, which equals sign-off's net by net (the same rules and
via resistances; ``clk`` holds 5.28 fF of wire in both). The hold path is sign-off's worst,
the scan hop into ``u_disp_dlp.entry_data[272]``; in the flow's session its clock nets show
0.24 fF less load at FF than at sign-off (``clk``, 6.15 against 6.39 fF), the difference
between BUFx12's input at SS and at FF.

.. list-table::
   :header-rows: 1

   * - session
     - hold at FF, ``entry_data[272]/SI`` (ps)
     - setup at SS, worst (ps)
   * - SS, then FF, SPEF read once (the flow)
     - +4.69
     - +1.51
   * - SS, then FF, SPEF read for each corner
     - +2.25
     - +1.51
   * - FF, then SS, SPEF read once
     - +2.25
     - -30.65
   * - FF alone
     - +2.25
     - 
   * - SS alone
     - 
     - +1.51
   * - sign-off (one corner a session)
     - +2.2
     - +1.5

So every hold figure at FF that the flow's stages and the ECO passes report was taken with SS
pin capacitances, and the ECO passes aimed their hold repair with it. The error runs both
ways: on the pass-3 database above the flow read +3.9 ps and sign-off +5.3 ps, on other
endpoints. The record of run rel11b at 56c4797 put the difference down to the extraction, and
that was wrong. Setup at SS is right in the flow's sessions, since SS is read first. Reading
the SPEF with ``read_spef -corner`` for each corner is the fix. Commit ac38030 makes it
(``read_parasitics`` in ``flow/lib/openroad.tcl``, used by the ECO passes, the last ECO stage
and the final report), after run rel11b. On rel11b's final database the two readings give:

.. list-table::
   :header-rows: 1

   * - SPEF read
     - worst hold at FF (ps)
     - endpoints under 6 / 8 / 10 / 12 ps
     - worst setup at SS (ps)
   * - once for both corners (run rel11b's flow)
     - +3.93
     - 1 / 7 / 825 / 1,881
     - +8.43
   * - once for each corner (commit ac38030)
     - +5.33
     - 1 / 25 / 517 / 1,443
     - +8.43

On copies of rel11b's databases at ac38030, the last ECO stage made the same 18 swaps and
read +5.3 ps of hold, and ECO pass 3's edit step started from +5.0 ps of hold (+3.4 ps
before) and buffered 38 endpoints (34 before). The project's skew and clock-slew checks already read one SPEF a corner: a version of
both that judges each corner in a session of its own gave every register and pin row of
their reports unchanged on the same database, so they stay as they are. The hand-off views
are written one corner a session.

The same one-corner-first reading reaches the port budgets: the SDC takes each port's
reference register at the mean clock arrival, which a two-corner session finds at SS, so the
FF scene's input delays count from another register than sign-off's FF session does. With
placement estimates on the same database, hold at FF on port inputs read -5,233 ps in total over 588 endpoints in
a two-corner session against -2,031 ps over 303 in an FF session (``ids_vrd_data[0]`` to
``u_slot_array.vrd_slot[0]``, -17.5 against +0.1 ps, with every cell delay equal). This is
listed with the pin capacitances; sign-off's figures stand.

Runs rel11c and rel11d: the deciding run from a clean clone
-----------------------------------------------------------

Run rel11b's stages up to the detailed route ran at b5436e4, and its later stages at the
commits that changed them, so it is not one ``make signoff`` from a clean checkout of the
release commit. Run rel11c was that run for commit 4ce7e25: ``make signoff FLOW_THREADS=8
ROUTE_THREADS=8 DETAIL_ROUTE_THREADS=10`` in a clean clone, its build folder linked to an
empty folder under ``/var/cache`` and the lock folder beside it, started at 16:08 on
2026-12-27. Its synthesis netlist and its placement, clock-tree and global-route databases
and reports (``5_place.odb``, ``6_cts.odb``, ``6_cts_port_skew.rpt``, ``7_grt.odb``,
``7_grt_gate.txt``, ``7_grt_timing.rpt``) equal rel11b's byte for byte; its floorplan and
grid databases differ in bytes from rel11b's, which was not read further, since the
placement built on them is equal. It was stopped in detailed routing at 16:59, when commit
ac38030 changed how every session reads its SPEF (section on hold at FF above), and run rel11d, the same
command in a clean clone of ac38030, started at 16:59. Rel11d's stages through global
routing read no SPEF, and its ``5_place.odb``, ``6_cts.odb``, ``7_grt.odb``,
``7_grt_gate.txt`` and ``7_grt_timing.rpt`` equal rel11b's byte for byte; its detailed route
started at 17:45. Its ECO passes aim hold with FF pin capacitances and so will differ from
rel11b's. Neither run has finished.
