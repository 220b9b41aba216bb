Run rel12a: crossings under resets, shift-mode constraints and A1 in make signoff
================================================================================

Five faults were mended between commits a21ac83 and 16038b8, and run rel12a is the
deciding run of the mended design: ``make signoff FLOW_THREADS=8 ROUTE_THREADS=8
DETAIL_ROUTE_THREADS=10`` in a clean clone of commit 16038b8, with build/ linked to an empty
folder and the lock folder beside the clone. Trial t1 ran the same stage inputs ahead of it
from a working tree, to see the new constraints through placement and the clock tree.

Causes and fixes
----------------

Policy access cut by an APB reset. ``bvjr_apb`` loaded ``pol_write``, ``pol_addr`` and
``pol_wdata`` in ``POL_WAIT``, one cycle after the transfer was taken, whatever ``psel``
was then, and went on to raise ``pol_req``. With ``presetn`` falling in the setup phase of
a read of POLICY[31] while the bus then carried another slave's write of 0x0BADF00D to
0x4C0, the core wrote that data into entry 48. The fields are now taken in the transfer's
first cycle, an access whose ``psel`` falls before its request is raised is dropped, an
answer is given only to a transfer still selected, and no transfer starts while a dropped
one finishes its handshake.

APB reset during a quarantine. The APB reset queued a copy of the reset values, and
``bvjr_stats`` compared the elapsed count with the latest copy, so ``QUIET`` 0x280 replaced
the length of the quarantine in progress. The core now takes the length from the first
copy after the core reset, and later copies change only ``ADMIT``. The settings handshake
of ``bvjr_apb`` now runs through the APB reset, so that an APB reset right after the core
reset cannot cut the first copy and send the reset values in its place.

Settings copy at a core reset. A copy in flight when ``rst_n`` fell stayed in
``SET_REQUEST``, and the receiver took it as it left reset, with the old values; the values
written during the reset followed only after that handshake. The settings state machine is
now reset while the APB side sees the core in reset, and the copy pending at the reset's
end carries the values held then.

Shift-mode constraints. The shift SDC held ``scan_en`` at 1 on the port, which holds SE of
every ``ICGx1_ASAP7_75t_R`` high, and OpenSTA then passes no rising edge through the gates.
At sign-off and in the shift views the 7,040 registers behind the 234 clock gates had no
setup or hold check in shift, and ``check_setup`` did not report them. The SDC now holds
SE of the scan flops and gives ``scan_en`` the scan inputs' budget. ``read_sdc`` leaves the
func SDC's case analysis on the port standing, so the flow's shift sessions take it off,
as they did before.

``make signoff`` built and checked A0 only. It now builds A1 and runs the sign-off command
and the project's checks on A1's final database as well.

Bench
-----

Three runs were added (``tb/README.rst``) and joined to existing entries of
``design.json``. On the RTL before commit a21ac83 each failed with seed 1::

    reset_settings:  ERROR cycle 1279: desc_tready rose 33 cycles after rst_n, expected 803 to 935
    quarantine_hold: ERROR cycle 1907: desc_tready rose 759 cycles after rst_n, expected 1833 to 1965
    policy_cut:      ERROR cycle 6240: policy entry 48 reads badf00d, last written 13f4bb6

These lines come from the runs with the bench's earlier quarantine slack of 12 ``pclk``
cycles plus 24; the committed bound is the interface's, 12 ``pclk`` cycles, which is
tighter. On the mended RTL every run of ``design.json`` passed, by hand with Verilator and
with ``signoff run --only lock,design,bench,coverage`` (bench 16 of 16 items, coverage 3 of
3).

Not run for these changes: ``tb/credit_bad_copies.sh`` (about 35 minutes, outside CI),
whose unchanged copy now also runs the three new entries, and gate-level simulation, which
sign-off runs in the deciding run. The first was run later, at commit 1286768 for A0 (14 of
14 copies caught, ``PASS credit bad copies a0: all 14 caught``) and for A1 (``PASS credit
bad copies a1: all 15 caught``). ``duplicates --change --base 7d56ea2`` pairs the walk
below the clock gates in ``scripts/check_timed.tcl`` with the clock tree walk of
``flow/bizerte_vjr/clock.tcl``; the project's checks source no flow stage script, so the
pair stands. Its other pairs are test set-up in the bench and port lists that match RTL
modules by shape.

Trial t1
--------

Trial t1 ran ``make bvjr-grt`` from the working tree that became commits a21ac83 and
bf95c6e. Synthesis gave 59,605 cells (59,585 in run rel11b).

Its first placement stopped in the scan-enable tree::

    scan_en tree: 189 buffers, 30 levels, 11203 sinks, fanout at most 80 (limit 24), worst slew 170.0 ps at ss and 168.9 ps at ff
    Error: detail.tcl, 100 scan_en tree has a fanout of 80, above 24

The first attempt took the port's input delay off for that session, on the guess that the
repair buffered for timing, and gave the same tree. The cause was that ``read_sdc`` of the
shift SDC does not undo the func SDC's ``set_case_analysis 0`` on ``scan_en``, which the
old shift SDC had overridden with its own case on the port. The whole net stayed constant,
and the repair passed it over. With the port's case taken off as well as the SE pins',
the tree came out as before::

    scan_en tree: 576 buffers, 10 levels, 11203 sinks, fanout at most 24 (limit 24), worst slew 225.9 ps at ss and 131.7 ps at ff

The same hold explained why the flow's shift sessions keep their ``unset_case_analysis``
of the port, and why ``scripts/check_clock_slew.tcl`` and ``scripts/check_timed.tcl`` take
it off before they read the shift SDC.

On t1's placed database, ``make check-timed`` passed::

    PASS timed-func: func: 0 of 11219 flops (250 spares left out) without a timed path at D (D for plain flops), 0 of them among the 7040 behind 234 clock gates
    PASS timed-shift: shift: 0 of 11219 flops (250 spares left out) without a timed path at SI (D for plain flops), 0 of them among the 7040 behind 234 clock gates

and with the old shift SDC, the port held at 1, it failed::

    FAIL timed-shift: shift: 7543 of 11219 flops (250 spares left out) without a timed path at SI (D for plain flops), 7040 of them among the 7040 behind 234 clock gates

Its first version demanded a hold path at every flop. It failed func on 94 synchroniser
first stages, whose hold the crossing exceptions cut, and both modes on the 250 spare
flops, whose inputs are tied. The first stages are now held to a setup path alone, and the
spares are left out. ``signoff run --early`` on t1's placed database passed sdc (21 of 21),
constrained (19 of 19) and exceptions (3 of 3), with 48,962 timed endpoints against 48,846
in run rel11b's sign-off.

Its clock tree put in 4,628 hold buffers in func and none in shift, whose hold after the
func repair read +5.0 ps at FF with the new shift SDC (``6_cts_shift_pre_repair.rpt``). The
port registers lay within 19.4 ps of the mean at SS and 17.2 ps at FF on the placement
estimate (``6_cts_port_skew.rpt``), and within 32.8 ps at SS (``mal_disp_data[9]``) and
27.4 ps at FF on the global-route estimate (``7_grt_port_skew.rpt``), over the 30 ps aim
there; the final figure is the project's skew check on the extracted final database. The
global-route stage passed its gate::

    repair setup margin 20.0 ps (BVJR_GRT_SETUP_MARGIN), setup 21.2 ps at SS, hold 0.1 ps at FF
    A1 a1_credit on spare groups 247 246: A0 setup 526.3 ps at SS, hold 88.5 ps at FF; A1 estimate setup 535.4 ps, hold 93.8 ps
    A1 a1_dlp on spare groups 248: A0 setup 325.5 ps at SS, hold 41.6 ps at FF; A1 estimate setup 277.3 ps, hold 52.8 ps
    PASS

with no overflow at 0.25, after repair rounds at -20.6 / -18.2 ps and +21.2 / -0.1 ps, and
0.1 ps of hold in shift after the last hold round. Stage times: synthesis 67 s, placement
705 s and 156 s, clock tree 1,302 s, global route 1,538 s. t1 stopped there, so that run
rel12a has the machine.

``make check-cases-own`` on t1's placed database, with the scripts of commit 488d880,
refused 18 of its 23 bad inputs. The other 5, the A1 GDS cases, failed for want of a final
GDS and DEF beside that database::

    FAIL eco_same eco_moved_spare eco_swapped_master eco_master_m1 eco_top_device: no final GDS and DEF at build/bizerte_vjr/9_final.gds
    18 cases refused as expected, 5 not

With the muxes of spare groups 246 to 248 disconnected on a copy of t1's placed database,
as A1 uses them, the spare check still passed (247 complete groups, farthest point
13.89 um, share 2.42%), so A1's own spare check is not expected to fail on reach.

Run rel12a
----------

Started at 01:27 on 2026-12-28 in a clean clone of commit 16038b8. Its databases through
global route equal trial t1's byte for byte (``5_place.odb``, ``6_cts.odb``,
``7_grt.odb``, the gate and timing reports). Detailed routing took 2 h 07 min on this
machine (54,009 markers after the first round, none at the end of round 17), against 64
minutes in run pass5.

ECO pass 1 stopped in its hold repair::

    pass 1 start: setup -34.2 ps at SS, hold -6.1 ps (func) and -6.1 ps (shift) at FF, 60 nets over the slew targets, 26 far clock sinks, 0 markers
    [INFO RSZ-0046] Found 1390 endpoints with hold violations.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Two faults of the ECO library showed in that log.

- Clock sinks moved across clock gates. ``far_clock_sinks`` moves a register far from its
  leaf buffer to a nearer leaf of the same tree, and ``clock_leaves`` named the tree by the
  leaf buffer's name with its numbers taken out. The leaves of the eight clock gates of a
  dispatch FIFO then fell in one family, and 24 registers of ``u_disp_ids`` would have moved
  to another entry's gated clock, for example::

      clock sink u_disp_ids.entry_data\[676\]$_DFF_P_: 35.0 um from the driver of clknet_3_1_0_u_disp_ids.g_entry\[7\].u_gate.gclk, now on clknet_3_7_0_u_disp_ids.g_entry\[6\].u_gate.gclk at 12.2 um

  That changes the function: entry 7's data would load with entry 6's enable. The stage
  stopped before any database was saved. The family is now the net at the head of the
  leaf's tree, found up through the tree's buffers and inverters to a clock gate's output
  or a port. The recorded moves of run pass5f were all on the ungated ``clk_regs`` tree;
  run rel11b's five moves at its pass 1 were not listed in its record, and its sign-off
  passed equivalence and gate-level simulation. On a copy of rel12a's routed database the
  mended pass 1 moves 13 registers, each to a leaf of its own gate's tree, and finds no
  nearer leaf of its tree for 13 more.
- The incremental global route stopped on congestion. The ECO session's global router
  reroutes the nets of moved and new cells to estimate them for the repair, and with 1,390
  endpoints under the 8 ps target the estimate overflowed around the dispatch FIFOs (it
  dropped the non-default rule of several of their gated clock nets first, GRT-0273). The
  estimate is only a start for the detailed route, which judges every wire, so the ECO
  passes and the last ECO stage now open and close the incremental route with
  ``-allow_congestion``.

rel12a's databases are kept in its build folder; the run is not resumed, since commit
44914c1 changes ``flow/lib/eco.tcl``, an input of its global-route, route and ECO stages.

Trial t2
--------

ECO pass 1 of commit 44914c1 on a copy of rel12a's ``8_route.odb``, its marker report and
the pass's start extraction, in a scratch build folder (``BVJR_BUILD``), at 6 threads for
the edit step and 10 for the rest. The edit step ended::

    pass 1 start: setup -34.2 ps at SS, hold -6.1 ps (func) and -6.1 ps (shift) at FF, 60 nets over the slew targets, 13 far clock sinks, 0 markers
    [INFO RSZ-0046] Found 1392 endpoints with hold violations.
        final |       0 |       2 |            0 |    +0.6% |   2.434 |   0.000 | u_disp_dlp.entry_data[236]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    after the edits: setup 2.8 ps at SS, hold 2.4 ps at FF (func)
    1448 cells new or changed, 0 nets in markers, 0 gaps at end-of-line markers, wires of 0 nets removed, 139 put back, 2833 nets to route

Run rel11b's pass 1 reached its 8 ps target in func with the resizer (hold +8.0 ps after
the edits), so here passes 2 and 3 must chain more endpoints. A copy with the clock-sink fix
alone, without ``-allow_congestion``, was still in the hold repair's incremental global
route after 35 minutes and was stopped.

Its route step routed 2,884 nets with 3,672 macro pin gaps closed and no marker left
(markers after each round: 7,122, 3,857, 488, 191, 87, 21, 21, 0), and its report step
read, on its own extraction::

    ss setup worst slack -22.0 ps, total negative slack -131.6 ps
    ff hold worst slack -21.9 ps, total negative slack -948.8 ps

against -34.2 / -6.1 ps at the pass's start. The worst hold paths are scan hops into the
data-loss verdict port registers (``u_vrd_dlp.pin_payload[28]``/SI). On the same path the
clock arrival at the capture register rose from 323.9 to 354.5 ps at FF, all of it in two
stages of the clock tree: ``clkbuf_5_19__f_clk_regs`` from 34.4 to 52.8 ps and the port
leaf ``clkbuf_port_54`` under it from 36.9 to 50.6 ps. Pass 1 had moved the first of them
11.1 um to the centre of its loads (``clock buffer clkbuf_5_19__f_clk_regs: 55.5 ps at SS at
its loads``). On placement estimates (``estimate_parasitics -placement``, the late arrival over both
corners), the move alone takes the clock at that register from 566.8 to 580.0 ps and at
``clkbuf_port_54`` from 528.6 to 536.5 ps, so the move is a cause and the reroute adds the
rest; that split was not read further. The port leaves are the clock stage's own placement
for the port skew target, and the buffer above them is a candidate to keep from the move.

The cells of rel12a's routed database (``8_route.odb``), by unit with the macros named, are
in ``runs/layout_rel12a_route_cells.png``; it has no final database, so there is no routing
picture. Report lines of t1, rel12a and t2 are in ``runs/reports/rel12.txt``.

Trial t3
--------

t2's moved buffer drives other clock buffers: the port leaf ``clkbuf_port_54`` and its
siblings. Its move changes the latency of every register below it, and only the next pass's
extraction times that. The launch side of t2's setup misses shows the same move: from the
start's extraction to t2's, ``clkbuf_5_18__f_clk_regs``, a sibling on the same parent net
``clknet_4_9_0_clk_regs``, went from 50.2 to 75.6 ps at SS (that net's load from 18.6 to
22.8 fF), so its registers launched 23.6 ps later. ``u_vrd_ids.vrd_accept`` read -33.8 ps
before pass 1 and -20.6 ps after it, and ``u_order.forward_valid`` -14.0 and -22.0 ps.

Commit 3342665 moves only leaf buffers (those that drive register clock pins alone) and keeps
every register on or off a port leaf as the clock stage left it. It changes only
``flow/bizerte_vjr/eco.tcl``, which is not an input of the stages up to the detailed route.
Trial t3 ran pass 1's edit step of that commit on a copy of rel12a's ``8_route.odb`` and the
start extraction, at 4 threads::

    clock buffer clkbuf_5_19__f_clk_regs: 55.5 ps at SS at its loads, 11.1 um from their centre, left as it is (it drives clock buffers)
    sized up 1 clock drivers
    [INFO RSZ-0046] Found 1392 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1031 hold buffers.
    after the edits: setup 2.8 ps at SS, hold 8.0 ps at FF (func)
    1451 cells new or changed, 0 nets in markers, 0 gaps at end-of-line markers, wires of 0 nets removed, 135 put back, 2839 nets to route

The resizer now reaches the 8 ps target in func, as in run rel11b, where in t2 it stopped at
+2.4 ps. On placement estimates (the late clock arrival over both corners, before and after
the edit), the 275 registers on port leaves keep their arrival exactly. Of the 10,969 timed
registers, 166 moved by more than 3 ps: those under the clock driver that was sized up
(``clkbuf_5_11__f_clk_regs`` to BUFx16f, about 8 ps earlier), the 13 moved sinks (up to
8.3 ps later, and ``u_release.verdict_drop[3]`` 42.1 ps earlier, from a leaf 88.6 um away
to one at 32.0 um) and the other registers on the leaves that those sinks left or joined
(about 4 ps). The
route and extraction of t3 were not run, since run rel12b's pass 1 makes the same edit on an
equal database.

Run rel12b
----------

``make signoff FLOW_THREADS=8 ROUTE_THREADS=8 DETAIL_ROUTE_THREADS=10`` in a clean clone
of commit 44914c1 with the lock folder beside it, started at 05:29 on 2026-12-28. Its
global route equals rel12a's byte for byte (``7_grt.odb``, the gate report). Detailed
routing was stopped by the end of that session and ran again from the saved global route,
at the same commit and thread count (``make bvjr-route``, 07:40 to 09:30, 1 h 51 min); its
``8_route.odb`` and marker report again equal rel12a's byte for byte (16 rounds, no marker
left).

The clone was then moved by a fast-forward to commit 1286768, which adds the ECO change of
trial t3 (``flow/bizerte_vjr/eco.tcl``) and the bench's new ``policy_cut`` cuts. No input
of the stages up to the detailed route changed, so ``make signoff`` at that commit started
at ECO pass 1 (09:32) and keeps every earlier database. Its pass 1 starts from the same
database as trial t3.

ECO passes of run rel12b
------------------------

At commit 1286768 (stage times from the build folder's logs, 10 threads):

- Pass 1 (09:32 to 11:07). Its edit database equals trial t3's byte for byte. The route
  took 2,890 nets through 14 rounds (markers after each: 7,060, 3,828, 480, 202, 123, 119,
  104, 84, 36, 6, 2, 2, 0), and the pass's extraction read setup -19.2 ps at SS (total
  -19.2 ps) and hold +2.9 ps at FF, against -22.0 / -21.9 ps in trial t2.
- Pass 2 (11:07 to 12:16). Start: 12 nets over the slew targets. After the edits setup
  +9.5 ps and hold +2.0 ps on the start's parasitics, 150 cells new or changed, 255 nets
  routed through 11 rounds to no marker; its extraction read setup +1.0 ps and hold +0.6 ps.
- Pass 3 (12:16 to 13:47). Start: 7 nets over the slew targets, among them
  ``adm_record[55]`` (328.3 ps) and ``adm_record[58]`` (376.9 ps). The slew step stepped
  their inverters up (``_071914_`` INVx11 to INVx13, ``_071911_`` INVx6 to INVx8 and then
  INVx11) and moved the farthest load of ``adm_record[55]`` (164.5 um away) to a BUFx4
  halfway. 97 cells new or changed, 195 nets to route. The route reached its last round,
  16, with 19 markers left (21, 21, 19, 19 in rounds 13 to 16), all within x 263 to 268 um
  and y 59 to 63 um, three of them shorts. Its extraction read setup +0.2 ps and hold
  +3.6 ps.
- The last ECO stage of that commit took no marker report and swapped no cell; the final
  stage and the GDS followed.

A0 sign-off of run rel12b
-------------------------

``signoff run`` on that final database (13:51) gave, before the end of the session stopped
it at about 14:04 after 760 s, with DRC, routing, gate-level simulation, mutants and the
checks after them not yet reported::

    FAIL  crossings    11 of 13 items passed
            fail unlisted/func: 16 crossings with no [[crossing]] entry: set_quiet[9] (pclk) to u_stats.quiet_length[9] (clk).
            fail qualified/set_admit: set_quiet, u_stats.quiet_copy: matches no crossing that an earlier entry has not taken
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 21 pins over; worst u_disp_app.entry_data[495]$_DFF_P_/D 0.603 ns (at most 0.32)
    FAIL  lvs          6 of 7 items passed
            fail shorts: 3 shorts: _021039_ to net9424, _007178_ to net9532, _034512_ to net12323

and passed lock, placement, size, structure, grid, design, equiv, bench (16 of 16),
coverage, parasitics, slack (36 of 36), corners, macros, power, clocks, constrained,
exceptions and sdc.

Causes, as read from the databases:

- Crossings. Commit a21ac83 replaced ``u_stats.quiet_copy`` by ``u_stats.quiet_length``,
  which takes ``QUIET`` only at the first copy after the core reset, and the qualified
  settings entry of ``signoff/bizerte_vjr.common.toml`` still named the old register. The
  entry now names the new one; ``signoff run --only crossings`` on rel12b's netlist at
  commit 64b20b5 passed 13 of 13.
- Slew. The 21 pins lie on three nets. ``adm_record[55]`` drives eight data pins of each
  dispatch FIFO, 39.6 and 71.5 um from its inverter, and a buffer 81.9 um the other way;
  pass 3's reroute took its wire from 289.8 to 360.7 um, with 263.6 um on M3 and M4, and its
  far pins went from 0.270 to 0.603 ns at SS while the inverter's own pin went from 0.149 to
  0.102 ns. ``adm_record[58]`` went from 258.6 to 423.8 um of wire (0.410 ns at a buffer
  180.9 um away), and the QN net of its register, an SDFHx1 40.3 um from the inverter, from
  0.278 to 0.408 ns, since the inverter had grown from INVx6 to INVx11. Stepping a driver up
  leaves the wire's resistance as it was; the fix is to cut the wire.
- Shorts. They are three of pass 3's 19 markers. The last ECO stage read no marker report,
  so nothing stopped the flow or routed those nets again.

Commit 64b20b5 makes the last ECO stage an edit, route and extraction like a pass: Vt swaps
to 3 ps of setup, repeater chains on the nets over the SDC's 0.32 ns at SS
(``flow/lib/eco_repeaters.tcl``: the loads beyond 20 um of the driver, in clusters, each
reached by BUFx4 buffers at most 40 um apart, with a first buffer beside a register driver,
scan inputs left on the driver, and only where the paths keep 25 ps of setup a buffer plus
20 ps and the loads left on the driver keep 10 ps of hold), then the route of those nets and
of the nets in pass 3's markers, with the router's rip-up rounds whenever markers are left.
A route that leaves a marker now stops the flow before the final stage.

Its edit step, run first on a copy of pass 3's database (trial t4) and then in rel12b's
clone at commit 64b20b5, read::

    last ECO: 3 cells swapped, setup 0.2 ps at SS before, 4.4 ps after
    net _011139_: 407.8 ps at SS, 1 loads 40.3 um from adm_record\[58\]$_DFF_P_ reached by slew_repeater_2, slew_repeater_1 (setup room 411.2 ps, near hold 59.4 ps)
    net adm_record\[55\]: 603.0 ps at SS, 1 loads 81.9 um from _071914_ reached by slew_repeater_4, slew_repeater_3 (setup room 494.4 ps, ...)
    net adm_record\[55\]: 603.0 ps at SS, 8 loads 71.5 um from _071914_ reached by slew_repeater_6, slew_repeater_5 (...)
    net adm_record\[55\]: 603.0 ps at SS, 8 loads 39.6 um from _071914_ reached by slew_repeater_7 (...)
    net adm_record\[58\]: 409.9 ps at SS, 1 loads 180.9 um from _071911_ reached by slew_repeater_11, slew_repeater_10, slew_repeater_9, slew_repeater_8 (...)
    net adm_record\[58\]: 409.9 ps at SS, 1 loads 42.5 um from _071911_ reached by slew_repeater_12 (...)
    net adm_record\[58\]: 409.9 ps at SS, 2 loads 28.0 um from _071911_ reached by slew_repeater_13 (...)
    last ECO: 16 cells new or changed, 14 nets in markers, 0 gaps at end-of-line markers, wires of 17 nets removed, 12 put back, 30 nets to route

Legalisation put ``slew_repeater_13`` 17 um from the centre of its two loads, in the
nearest free sites; the other repeaters stand within 4.1 um of their planned points.

Run rel12b was moved by a fast-forward to commit 64b20b5 (the last ECO stage above, the
crossing entry and records), which changes no input of the ECO passes, and ``make signoff``
started again at the last ECO stage at 15:33. Its edit step printed the same lines as
trial t4's. The route took 39 nets through the marker rounds to 5 markers at round 16, then the
rip-up rounds, and ended with none (markers after each round: 853, 496, 242, 182, 137, 143,
131, 115, 113, 86, 86, 17, 17, 17, 5; rip-up 5, 5; then 5 and 0). The stage took 6,061 s.
Its extraction read::

    ss setup worst slack 4.3 ps, total negative slack 0.0 ps
    ff hold worst slack 3.7 ps, total negative slack 0.0 ps

with no signal net over 320 ps at SS (the worst, ``u_disp_app.g_entry[4].u_gate.enable``,
317.1 ps; six nets between 300 and 320 ps) and ``clknet_5_19__leaf_clk_regs`` at 73.0 ps at
SS.

A0 sign-off at commit 64b20b5::

    SIGNOFF PASS bizerte_vjr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +4.3 ps, hold +3.7 ps, 114.03 mW and 49,130 timed endpoints (``runs/signoff.csv``
of that run, not committed). The project's checks on the same database (``make -k checks``)
passed ``spare-share`` (2.20%), ``vt`` (SLVT 1.20% by count), ``timed-func`` and
``timed-shift`` (0 of 11,219 flops untimed, 0 of the 7,040 behind 290 clock gates), the
strip skew, the ``pclk`` port skew, ``ir-model``, ``scan`` (8 chains) and ``xprop``, and
failed three::

    FAIL spare-reach: farthest of 22952 points on a 1.0 um raster is 17.59 um from a complete group, at (266.2, 78.0); 27 points beyond 15 um
    FAIL port-skew-clk-ss: 968 port registers from 460.9 to 527.9 ps (mean 480.5), at most 33.6 ps from the mean of all registers (limit 30); earliest mal_disp_data[45]$_DFFE_PP_/CLK, latest u_vrd_dlp.pin_payload[16]$_DFF_P_/CLK
    FAIL port-skew-clk-ff: 968 port registers from 282.7 to 339.0 ps (mean 297.5), at most 37.5 ps from the mean of all registers (limit 30); earliest mal_disp_data[45]$_DFFE_PP_/CLK, latest u_vrd_dlp.pin_payload[16]$_DFF_P_/CLK
    FAIL clock-slew-ss: 15090 clock tree pins at ss, worst slew 73.0 ps at clkbuf_port_54/A, 1 over the SDC's 60 ps

The sign-off tool's own ``clocks`` and ``electrical`` checks passed on the same database; the
project's checks time every clock tree pin, buffer inputs included, and the port registers
against the mean of all registers. So A0 is not signed off by the project's rule (every
project check passing on the database).

Causes, as read from the stage databases:

- Spare reach. ``scripts/check_spares.tcl`` on the stage databases of this run: the placed
  database passes (farthest point 13.89 um, at (263.2, 74.2)), and the clock-stage database
  and every later one fail with the same figure, 17.59 um at (266.2, 78.0). The spare cells
  are PLACED, not FIRM, and the clock stage's legalisation moved those of groups 222 to 226
  and 240 near the north edge, up to 16.0 um (``spare_223_nor``, from x 277.1 to 291.2 um;
  ``spare_223_nand`` 12.0 um). The ECO stages lock every cell that they do not change, and
  moved no spare cell. In run rel11b the check passed on the final database (14.14 um).
- Clock slew and port skew. ``clkbuf_5_19__f_clk_regs`` drives eight clock buffers, among
  them the port leaf ``clkbuf_port_54`` 48 um east of it. ECO pass 1 left it as it was (it
  drives clock buffers, commit 3342665), and the clock-driver sizing of passes 2 and 3
  stepped it from BUFx12 to BUFx16f and then BUFx24. The slew at its loads went 55.5 ps
  (pass 1's start), 59.1 (after pass 1), 60.6 (after pass 2) and 73.0 ps (after pass 3).
  Each step changes the cell's pins, so its output net was routed again: 104.4 um (101.2 um
  of it on M4 and M5) with 61 vias after the detailed route, 105.7 um after pass 2, and 111.5 um after
  pass 3 with 27.2 um on M2, 14.4 um on M3 and 156 vias. On the final database with its
  SPEF, that cell as BUFx24, BUFx16f, BUFx12f and BUFx12 gives 73.0, 74.8, 78.0 and 79.5 ps
  at ``clkbuf_port_54/A`` at SS and a capture clock of 527.9, 524.3, 523.5 and 531.9 ps at
  ``u_vrd_dlp.pin_payload[16]``: on those wires the size changes little, and pass 3's
  reroute of the net is what sets the slew. The registers of that port leaf are the latest
  port registers. The global-route estimate of the port skew was already 32.8 ps at SS
  before routing (trial t1).

A1 of run rel12b
----------------

The same ``make signoff`` went on to A1 on that A0 database. ``eco/a1_eco.tcl`` chose spare
groups 247 and 246 for the credit change and 248 for the data-loss change and rewired 19
nets; its extraction read setup +4.3 ps and hold +3.7 ps, as A0. Then::

    SIGNOFF PASS bizerte_vjr_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS eco-gates: a1_credit uses 2 spare gates, limit 30 (spare_246_mux, spare_247_mux)
    PASS eco-gates: a1_dlp uses 2 spare gates, limit 30 (spare_248_nand, spare_248_nor)
    PASS gds-compare: differences only on routing layers (M2, M3, M4, M5), no cell changed or moved

with A1's figures equal to A0's (setup +4.3 ps, hold +3.7 ps, 114.03 mW, 49,130 timed
endpoints). The project's checks on A1's database failed the same three targets as A0's,
with the same figures (spare reach 17.59 um, ``clk`` port skew 33.6 / 37.5 ps, clock slew
73.0 ps at ``clkbuf_port_54/A``), and passed the rest. The run ended with::

    FAIL signoff: a0-checks a1-own-checks

The global-route gate and ``a1-checks`` passed. Views and hand-off folders were not written,
since the run is not signed off.

``runs/layout_rel12b_final_cells.png`` shows the cells of rel12b's A0 final database by
unit, drawn by ``flow/lib/cell_boxes.tcl`` and ``flow/lib/picture.py`` (the commands of
``make bvjr-picture``, run by hand on that database). It is the layout that failed the
three project checks above, not a signed-off one.

After the run, the clone was moved to commit 83b0977 (below) and ``make bvjr-picture`` was
started there. Its content stamps ran the changed clock stage again in rel12b's build folder,
which replaced that folder's ``6_cts.odb``, and it was stopped in the global-route stage
before saving anything more. The databases from ``7_grt.odb`` to the final ones are the run's
own; the clock-stage figures of rel12b above were read before that.

``duplicates --change --base 51d81bc`` pairs the new last ECO stage's step dispatch, route
and report steps with those of ``flow/bizerte_vjr/eco.tcl``. They were kept apart so that
commit 64b20b5 changed no input of the ECO passes; a shared procedure in the ECO library is
left for a change that reruns the passes anyway. The ECO passes' slew step itself, which
steps a driver up before it splits its net, is not changed.

Trial t5
--------

The clock stage now sets every PLACED spare cell LOCKED before its first legalisation (the
FIRM status stays the mark of the groups beside the respin's logic, which the spare map and
check count). Trial t5 ran the clock stage of that change on rel12b's placed database in a
scratch build folder at 4 threads::

    1722 spare cells locked
    31 port register leaves, the farthest 19.6 ps from the mean at SS with all of them in place
    PASS spare-reach: farthest of 22952 points on a 1.0 um raster is 13.89 um from a complete group, at (263.2, 74.2); 0 points beyond 15 um

against 17.59 um on rel12b's clock-stage database. Its timing report read setup +0.3 ps at
SS and hold -0.0 ps at FF on placement estimates (rel12b: +0.3 and +0.6 ps), and its port
groups 19.3 ps at SS and 17.2 ps at FF at most from the mean (rel12b: 19.4 and 17.2 ps).
The stages after the clock tree were not run on it.

On rel12b's final database with its SPEF, timed by hand with the flow's
``register_insertion_delays`` and grouped by leaf (the check's mean of all registers,
494.5 ps at SS and 301.5 ps at FF), the five registers of the port leaf ``clkbuf_port_54`` sit +33.3 ps at SS
and +37.4 ps at FF from the mean, and the registers of every other port leaf between -24.8
and +11.9 ps at SS. The late end of both port skew figures is that one leaf, behind the
branch net that pass 3 routed again. The early end at SS, ``mal_disp_data[45]``
(-33.6 ps), is on none of the clock stage's port leaves.

The port skew and the clock slew are not mended. Both come from the clock tree as routed:
the port leaves are balanced on placement estimates (19.4 ps at SS), which the global-route
estimate already read as 32.8 ps, and the ECO passes' reroutes of a branch clock net, here
after a driver step, can put it on the lower layers.
