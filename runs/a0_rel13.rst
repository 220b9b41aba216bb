Run rel13: the clock tree balanced on the global routes
=======================================================

Run rel12b (``a0_rel12.rst``) got SIGNOFF PASS for both revisions and failed three project
checks: spare reach, ``clk`` port skew and clock slew. Commit 83b0977 mended the first at the
clock stage. Commit 9100712 takes on the other two, and run rel13 is the deciding run of
that commit: ``make signoff FLOW_THREADS=8 ROUTE_THREADS=8 DETAIL_ROUTE_THREADS=10`` in a
clean clone, with build/ linked to an empty folder and the lock folder beside the clone.

Causes
------

Read on the clock-tree database in run rel12b's build folder, which is byte for byte rel13's
(same md5 sum of ``6_cts.odb``; the clone ran ``make bvjr-cts`` at commit 1503331, whose
inputs to that stage equal 9100712's, then was moved by fast-forward to 9100712 for ``make
signoff``). That database is not the one that rel12b's own later stages were built on: after
rel12b ended, ``make bvjr-picture`` at commit 83b0977 ran the changed clock stage again in
rel12b's folder and replaced its ``6_cts.odb`` (``a0_rel12.rst``), so it holds the spare lock
of 83b0977, as rel13's does. rel12b's spare reach of 17.59 um was read on its own clock-stage
database before that. On rel13's detailed route (``8_route.odb``), ``make check-spares
CHECK_ODB=...`` passed with the farthest point 13.89 um from a complete group and a spare
share of 2.23%; that report was lost with the machine and the figure is carried here from
the run's notes.

* On the first global route the level-5 branch nets' loads read from 22.1 to 72.3 ps at SS:
  ``clknet_5_17__leaf_clk_regs`` 72.3 ps with a BUFx24 driver and a load 76.5 um away,
  ``clknet_5_19__leaf_clk_regs`` 63.8 ps with a BUFx12 and a load 48 um away. Seven tree
  nets read over 55 ps. The clock stage sizes the tree on the platform's clock wire at
  placement, which read them under its 58 ps target.
* On the same routes the ``clk`` port registers spread from -24.2 to +29.3 ps about the mean
  arrival of all registers at SS (-11.9 to +29.1 ps at FF). The late end is the port leaves
  that the clock stage hung on ``clknet_5_19`` (``clkbuf_port_53`` +29.1 ps,
  ``clkbuf_port_34`` +27.7 ps, two more leaves +23 ps), whose input arrived 459.7 ps at SS
  against 436 to 452 ps for the other level-5 drivers. The clock stage judged those
  branches on placement estimates.
* In run rel12b the ECO passes stepped that branch's driver to BUFx24, and each step
  rerouted its net; the far load then read 73.0 ps and the registers below it +33.3 ps at
  SS and +37.4 ps at FF.

Mends (commit 9100712)
----------------------

* ``flow/lib/clock_balance.tcl``, called by the global-route stage after its first route
  and before repair: drivers over 55 ps at SS step up (BUFx12, BUFx16f, BUFx24); the two
  farthest leaf buffers of branch nets still over it try the other branch nets of their
  level and clock gate within 30 um, each keeping its input's arrival within 8 ps; drivers
  step up again; port leaves more than 12 ps from the mean at SS or FF try the same
  branches, twice; those still early get a BUFx4 ahead of their leaf buffer. Each try is
  judged on its own incremental global route. New and resized cells are then legalised with
  the rest locked, the block is routed afresh, and drivers over the target step up at most
  twice more. The report is ``7_grt_clock.rpt``; the stage's gate now also misses on a clock
  net over 60 ps, port registers over 30 ps from the mean or overflow after the balance.
* ``flow/lib/eco.tcl``: the ECO passes no longer step up a driver of clock buffers or gates,
  whose new pins cost its nets their wires.

Trials cb1 to cb6
-----------------

Each ran the stage's first global route and the balance of its day on rel12b's clock-tree
database, at 8 threads (6 for cb4), in a scratch folder. Start of every trial: port
registers at most 29.3 ps from the mean, seven tree nets over 55 ps, setup -52.1 ps at SS and
hold -8.2 ps at FF before repair.

.. list-table::
   :header-rows: 1

   * - trial
     - balance
     - port registers from the mean (ps)
     - tree nets over 55 ps at SS
     - setup / hold before repair (ps)
   * - cb1
     - sizing, port leaf moves (two a branch), moves of any far load for slew
     - 17.9
     - 1 (``clknet_5_26`` 61.0 ps); a branch buffer moved onto a CTS delay net
     - -50.5 / -33.9
   * - cb2
     - as cb1, slew moves of leaf buffers only, within 8 ps of arrival, a last sizing
     - 22.9 (the last sizing moved early leaves)
     - 1 (``clknet_5_26`` 61.4 ps)
     - -43.6 / -22.4
   * - cb3
     - slew first, port moves twice (one a branch), early leaves delayed, every cell legalised
     - 21.7
     - 4 (``clknet_3_7_0_pclk`` 66.7 ps, moved by the legalisation)
     - -65.4 / -16.0
   * - cb4
     - as cb3, only new and resized cells legalised
     - 17.7 before the delays, 28.5 after the legalisation and its incremental route
       (two leaves under the resized ``clkbuf_5_16`` at +27.4 and +28.5 ps)
     - 1 (``clknet_5_6`` 61.8 ps)
     - -58.3 / -29.6
   * - cb5
     - cells legalised around the tree after each sizing
     - 41.6 after the slew moves; stopped there
     - 6
     - not reached
   * - cb6
     - as cb4 without legalisation between the steps; at the end new and resized cells
       legalised and the block routed afresh
     - 16.1 before the new route, 22.6 after it
     - 2 before the new route, 7 after it (``clknet_5_18`` 70.7 ps, ``clknet_3_7_0_pclk`` 66.9 ps)
     - -80.3 / -25.8

Each incremental route and each new route moved tree nets that no step had touched by up to
about 10 ps, so a state judged on one route reads otherwise on the next. Commit 9100712 is
cb6 with up to two more sizing rounds after the new route; those rounds were not trialled
alone, and rel13's stage log and ``7_grt_clock.rpt`` are their first record.

Run rel13
---------

Started at 23:27 on the clock-tree database. The global-route stage's first route had no
overflow, and its balance (``7_grt_clock.rpt``) repeated trial cb6 step for step up to the new
global route (port registers 22.6 ps from the mean, seven tree nets over 55 ps); the two
sizing rounds after it stepped up seven drivers and then one, and left the port registers
20.8 ps from the mean at SS or FF, two tree nets over 55 ps (``clknet_5_6__leaf_clk_regs``
56.2 ps, ``clknet_3_7_0_pclk`` 58.3 ps), none over 60 ps, and one gcell with overflow on the
last incremental route. Setup read -83.2 ps at SS and hold -18.1 ps at FF before repair.

The stage then stopped in its first ``repair_design`` with ``[ERROR EST-0104] inconsistent
parasitics state`` (``grt.tcl`` line 94), so ``make signoff`` ended there; no later stage
ran. The run's folder keeps its databases up to the clock tree and the stage log; excerpts are in
``reports/rel13.txt``. No layout picture was drawn, since no routed database exists.

Three short tests on the same clock-tree database, each the stage's first global route, one
edit inside a ``global_route -start_incremental`` window closed by ``-end_incremental`` and
``estimate_parasitics -global_routing``, then ``repair_design``, all stopped with EST-0104,
and again after one more ``estimate_parasitics -global_routing``: a BUFx4 put ahead of
``clkbuf_leaf_212_clk_regs``; the same buffer put in and taken out again; the driver of
``clknet_5_19__leaf_clk_regs`` sized to BUFx16f and legalised with the rest locked. So any
edit that the balance makes in such a window leaves the estimator in a state that the
resizer refuses, and a new estimate does not clear it. The stage's own repair rounds edit
inside such windows too, but only after ``repair_design``. A fourth test saved the third
test's database after its edits, opened it in a new session, routed it globally, estimated
and ran ``repair_design``, which passed.

Commit 877a17b ends the stage's first session after the balance: it saves
``7_grt_clock.odb`` and starts a repair session that opens it, routes it afresh and repairs
as before. The global-route stage of rel13 was run again at that commit (its clone
fast-forwarded, ``make signoff``, 8 threads), from the same clock-tree database, in 42 min:

- first route and balance as before, to the same 20.8 ps and two tree nets over 55 ps;
- repair session, after its new route: port registers at most 17.9 ps from the mean at SS
  or FF, three tree nets over 55 ps (``clknet_leaf_36_clk`` 58.7 ps,
  ``clknet_5_6__leaf_clk_regs`` 57.2 ps, ``clknet_3_7_0_u_disp_ids.g_entry[1].u_gate.gclk``
  57.1 ps), none over 60 ps, one gcell with overflow; setup -38.6 ps at SS, hold -15.9 ps
  at FF before repair;
- no EST-0104; repair rounds 1 and 2: setup -43.5 then +19.3 ps at SS, hold 0.0 ps at FF
  in func and in shift (shift setup +578.7 ps);
- eight gcells with overflow after the last repair route, written down and not gated (run
  rel12a's repair left eight and its detailed route ended with no violation);
- A1 dry run: both changes estimated above their floors (``a1_credit`` +524.5 / +92.1 ps,
  ``a1_dlp`` +249.2 / +52.8 ps setup at SS / hold at FF);
- the gate passed (``7_grt_gate.txt``), and the detailed route began.

A trial of the same split from the same database in a scratch folder (its copy of the
stage not yet committed) gave the same figures; its gate then also missed on the one gcell
after the balance, which commit 877a17b writes down instead.

Detailed route and ECO pass 1 of rel13
--------------------------------------

At commit 877a17b the detailed route took about 1 h 29 min at 10 threads and ended with no
violation and no antenna marker. ECO pass 1 read at its start, on its own extraction::

    pass 1 start: setup -58.4 ps at SS, hold -6.9 ps (func) and -6.9 ps (shift) at FF, 64 nets over the slew targets, 13 far clock sinks, 0 markers

with one clock net over the slew target, ``delaynet_30_clk`` at 60.9 ps at SS (driver
``delaybuf_30_clk``, a BUFx12 in LVT, 14 BUFx12 leaves). Its edit step put in 975 hold
buffers and read setup +10.3 ps at SS and hold +8.0 ps at FF on the start's parasitics. Its
route was in round 13 with 3 markers when the session ended, which stopped the run; the
machine was then replaced, and rel13's build folder with it. No database after the detailed
route, and no report of the pass, is kept.

Commit d8b09da adds a step to the last ECO stage (``swap_slow_clock_drivers`` in
``flow/lib/eco_vt.tcl``): a driver of clock buffers or gates whose net is over 55 ps at SS
takes its SLVT twin, which has the same shapes, and the swap is taken back if the net's
slew, setup, hold in either mode or the ``clk`` port registers' offset from the mean gets
worse than before and than its floor (3 ps of setup, 6 ps of hold, 30 ps of offset). Run
alone, outside ``make``, on rel13's ``8_route.odb`` with pass 1's start extraction, it swapped
``delaybuf_30_clk``: 60.9 to 56.3 ps at SS, setup unchanged at -58.4 ps, hold -6.9 to
-5.9 ps, port registers 21.5 to 21.0 ps from the mean, in 241 s. Other drivers measured on
the same net: RVT 69.0 ps, BUFx12f 58.5 ps, BUFx16f 53.2 ps (another footprint, so it would
move wires). The step has not yet run inside ``make signoff``.
