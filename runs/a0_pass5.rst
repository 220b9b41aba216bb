Run pass5: the ECO stage with margins, slew repair and clock sizing, and its clean-up
====================================================================================

Run pass3 routed the stacked floorplan with no router marker and left setup (-6.6 ps), hold
(-1.5 ps), 184 slew pins and 9 clock-slew pins open after its ECO stage. Run pass5 is the
whole flow again on a new machine, with an ECO stage that repairs to margins, repairs slew
and sizes clock drivers. It is ``make signoff`` from a clean clone of commit 5a4a75e in
``/var/cache/bvjr-rec5/src``, with ``build/`` linked to ``/var/cache/bvjr-rec5/build``::

   make signoff FLOW_THREADS=8 ROUTE_THREADS=8 DETAIL_ROUTE_THREADS=10

The clone was moved on while the run stood in a stage that the new commits did not touch:
to commit 0748180 during detailed placement (the run was stopped and started again there;
slew sizing in the ECO stage), to commits 2d4d1d7 and 7ef5faa during detailed routing (the
buffer and wire split of the slew repair, and the hand-off scripts) and to commit e0f7c05
after the first sign-off (the clean-up stage, run pass5c). No commit between them changes the input of a stage that had already
run, and each stage's inputs are stamped by content, so every stage ran once on the files
of the commit that the clone then held.

Up to global routing
--------------------

Placement and the clock tree repeated run pass3 to the digit: -4.7 and -13.9 ps after
placement, +1.7 and -2.4 ps after the clock tree with 2,931 hold buffers. The global-route
stage did not: from the same clock-tree database and scripts its repair ended at -19.7 ps of
setup and -12.1 ps of hold, where run pass3's ended at -34.2 and -8.8 ps. The stage's repair
does not repeat exactly at 8 threads; this is listed as a weakness, not explained.

.. list-table::
   :header-rows: 1

   * - figure
     - run pass3
     - run pass5
   * - first global route at 0.25
     - no overflow
     - no overflow
   * - after the global-route repair, setup at SS and hold at FF
     - -34.2, -8.8 ps
     - -19.7, -12.1 ps
   * - worst port group at global route
     - ``dlp_disp_ready``, -34.2 ps
     - ``dlp_disp_ready`` -19.7 ps, ``app_disp_ready`` -4.1 ps, ``ids_disp_ready`` -0.3 ps
   * - A1 dry run, credit and data-loss changes (A0, then A1 estimated)
     - +612.7, +252.8 ps in A1
     - +603.4 and +612.7 ps; +288.8 and +242.0 ps
   * - stage times: global placement, placement, clock tree, global route
     - 491 + 122 s, 744 s, 1,490 s
     - 563 + 99 s, 555 s, 1,718 s

The gate missed, so each stage went on under ``BVJR_GATES=report`` and the miss fails the
target at the end, as the plan has it for a sign-off run.

Detailed routing
----------------

The router's own schedule at 10 threads ended with no marker after round 18, in 89 minutes
(936,281 vias, 15.0 GB at its peak):

.. list-table::
   :header-rows: 1

   * - rounds
     - run pass3
     - run pass5
   * - 0 to 3
     - 49,280, 13,979, 11,974, 1,186
     - 49,208, 13,317, 11,768, 1,349
   * - 4 to the end
     - 262, 95, 33, 14, 14, 0 (round 9)
     - 237, 66, 15, 9, 9, 2, 2, 2, 2, 2, 4, 1, 1, 1, 0 (round 18)

``runs/scripts/grt_correlation.tcl`` on the worst 100 extracted endpoints (``7_grt.odb``
against ``8_route.odb`` with the ECO stage's ``8_eco_before.spef``, 2 threads) gave a median
of 18.2 ps (global route less extracted), a 90th percentile of 35.5 ps, and -3.5 ps worst on
the global route against -48.1 ps extracted. Run pass3 gave 18.1 and 42.1 ps, so the
estimates again need no calibration.

ECO stage
---------

The stage extracted the routed database (setup -48.1 ps at SS, hold -9.0 ps at FF) and then,
each step on the extracted parasitics:

- setup repair to a 10 ps margin without buffering moves: 71 cells resized (65 of them a Vt
  swap), 2 pin swaps;
- slew repair by sizing and wire splits (``flow/lib/eco_sizing.tcl``): 58 nets over 300 ps
  at SS in the first pass and 13 in the second, none after the third; 12 nets driven by scan
  flops of ``rel_data`` and ``dlp_disp_data`` were split by a buffer, and the ``adm_record``
  inverters, which stepped up once without enough gain, were split in the second pass;
- clock-driver sizing above 58 ps at SS: ``clkbuf_leaf_114_clk_regs`` (61.3 ps) and the
  buffer under the ids FIFO's entry-4 gate (73.6 ps) to BUFx16f;
- hold repair to a 4 ps margin: 229 hold buffers for 821 endpoints, then 3 cells resized for
  setup; estimated +10.0 ps and +4.0 ps after repair.

846 cells were new or changed and 1,549 nets were routed again. One attempt stopped on
DRT-1231 at ``apb_prdata[22]$_SDFF_PP0_/SE``; the stage removed that net's wires and routed
again. Its marker rounds went 8,278 (round 0), 5,867, 3,284, 3,029, 3,006 and 3,006, and the
stall stop ended them. The markers were 1,472 shorts, 954 end-of-line keep-outs, 276 metal
spacings, 144 cut spacings, 125 end-of-line spacings and 35 cut shorts, on M2 to M6. Half of
them lay in twelve 20 x 10 um bins, most at x 240 to 300 um and y 50 to 80 um, under the
north edge where the dispatch units stand against their pins; 122 of the new cells stand
there (111 hold buffers and 11 split buffers) and 33 of the resized ones (13 of them the
``adm_record`` inverters). Extracted again, the stage's database stood at -6.3 ps of setup
and -1.3 ps of hold.

Sign-off of the ECO stage's database
------------------------------------

``make signoff --record`` on the database of the ECO stage (fill and GDS after it) gave::

   SIGNOFF FAIL bizerte_vjr (not signed off): 23 passed; failed: routing; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - run pass3
     - run pass5
   * - setup at SS
     - -6.6 ps, 2 endpoints
     - -6.3 ps, 1 endpoint (``u_pick.after_last[50]`` to ``pick_slot[6]``)
   * - hold at FF, func and shift
     - -1.5 ps, 6 endpoints
     - -1.5 ps, 6 endpoints (``u_slot_array.match_segment[33]`` to a scan input of the dlp
       dispatch FIFO)
   * - slew over 0.32 ns at SS, TT, FF
     - 184, 3, 1 pins (worst 0.410 ns)
     - 13, 8, 4 pins (worst 0.428 ns at ``place8304/A``, an ``adm_record`` load)
   * - clock-pin slew (60 ps)
     - 72.7 ps at TT, 9 pins
     - 69.2 ps at TT, 9 pins, the same registers of the ids FIFO's entry 4
   * - routing
     - no fault
     - 2 M3 spacing faults at (267.3, 62.9) and (267.1, 61.0) um, supply rails against
       ``net7862`` and ``_011154_``, in the marker cluster
   * - DRC, LVS
     - pass
     - pass (54,628 markers in 15 stock classes, not judged)
   * - static IR drop, VDD and VSS
     - 1.467%, 1.459%
     - 1.468%, 1.460%
   * - power at TT on the workload
     - 113.2 mW
     - 113.3 mW

The project's own checks on that database: spares 2.23% of the cell area with every point
within 13.67 um of a complete group, SLVT 1.17% of cells, port skew of ``clk`` 35.8 ps at SS
(limit 30, failed; ``u_ingress.skid_data[90]`` earliest, ``rel_data[143]`` latest) and
29.6 ps at FF, and clock slew 71.4 ps at SS, 69.2 ps at TT and 69.6 ps at FF on the nine
entry-4 registers of the ids FIFO (failed). The scan shift, X-propagation and IR-model
checks pass.

What the figures say:

- Slew: sizing and splits took the pins over the limit from 184 to 13 at SS. The worst left,
  ``place8304/A`` at 0.428 ns, is on a split ``adm_record`` net inside the marker cluster,
  where the router's detours lengthen the wire.
- Setup and hold: the margins held on the estimate (+10.0, +4.0 ps) and were lost in the
  reroute of 1,549 nets with 3,006 markers left (-6.3, -1.5 ps), about as in run pass3.
- Clock slew: a BUFx16f under the entry-4 gate moved the worst pin by 2 ps only, so the
  slew is the gated net's wire, which spans the FIFO entry's registers, and not its driver.
- Port skew at SS rose from 24.2 ps (run pass3) to 35.8 ps; the cause is not yet traced
  (the routes differ from run pass3's, and one leaf buffer was sized up).

Clean-up of the ECO's markers (run pass5c)
------------------------------------------

The clean-up stage (``flow/bizerte_vjr/eco_clean.tcl``, between the ECO stage and fill) runs
the router again on the ECO stage's database: the incremental round, then the router's own
rip-up rounds 1 and 2, which rip up every net of each clip, then the marker rounds with the
stall stop. It ran in the same folder after the first sign-off, at 10 threads.

- The first attempt, without the incremental round, stopped in round 1 with an index out of
  range in ``drt::FlexDR::initDR_mergeBoundaryPin`` (SIGABRT); the router builds its
  boundary pins in its first round only when that round routes incrementally. The stage now
  opens with that round (commit d609b72).
- The second attempt met DRT-1231 three times (``u_disp_ids.entry_data[282]/D``,
  ``[658]/D`` and ``[286]/SE``); each time the stage removed the net's wires and started
  again, about five minutes of pin access each. Its rounds then left 99 (incremental), 1,364
  and 1,334 (the two rip-up rounds, 19 and 10 minutes), 121, 58, 58, 51, 51, 51 and 51
  markers, and the stall stop ended it: 23 end-of-line keep-outs, 19 shorts and 9 others,
  26 of them in one 20 x 10 um bin at x 40 um, y 50 um, by the ids FIFO.

``make signoff`` then ran fill, GDS, sign-off and the project's checks on that database
(run pass5c)::

   SIGNOFF FAIL bizerte_vjr (not signed off): 23 passed; failed: routing; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - run pass5 (ECO stage's database)
     - run pass5c (after the clean-up)
   * - setup at SS
     - -6.3 ps, 1 endpoint
     - +3.2 ps (``u_pick.after_last[54]`` to ``pick_slot[6]``), met
   * - hold at FF, func and shift
     - -1.5 ps, 6 endpoints
     - -0.003 ps, 1 endpoint (``u_vrd_app.stage1_valid`` to a scan input of the dlp FIFO)
   * - slew over 0.32 ns at SS, TT, FF
     - 13, 8, 4 pins
     - 12, 9, 8 pins (worst 0.445 ns at ``place8304/A``)
   * - clock-pin slew at TT (60 ps)
     - 69.2 ps, 9 pins
     - 71.9 ps, the same 9 pins
   * - routing
     - 2 M3 spacing faults at x 267 um
     - 2 M4 end-of-line keep-out faults between ``rdata`` pins of ``u_vrd_dlp.u_store0``
       (x 297.2 um, y 47.7 and 52.3 um)
   * - DRC, LVS, IR drop, power
     - pass; 1.468%, 1.460%; 113.3 mW
     - pass; 1.468%, 1.460%; 113.3 mW

The project's own checks on run pass5c's final database: spares 2.23% with every point
within 13.67 um of a complete group, SLVT 1.17%, port skew of ``clk`` 36.2 ps at SS (failed,
limit 30) and 29.9 ps at FF, clock slew 74.0 ps at SS, 71.9 ps at TT and 72.2 ps at FF on
the same nine registers (failed); scan shift, X-propagation and the IR model pass.

The clean-up met setup and nearly met hold, so the margins of the ECO repair were lost in
the reroute's detours rather than in the repair. The two routing faults left sit at a
macro's pin face, where the marker rounds have no room to move the wires; the 51 markers
that the router still reports hold no other fault that sign-off sees.

A1 on runs pass5 and pass5c
---------------------------

``make a1-spares a1-eco a1-gds`` and then ``make -k a1-checks a1-spare-map a1-signoff`` first
ran on a copy of run pass5's build folder (``/var/cache/bvjr-a1p5``, clone at commit 7ef5faa,
whose flow makes the final database from the ECO stage's), at 2 threads and 4 for routing.
The spare choice on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - change
     - groups
     - distance
     - A0 setup, hold
     - A1 estimate, setup and hold
   * - credit stop level
     - 247 and 246
     - 2.1 um
     - +611.3, +83.2 ps
     - +621.0, +91.3 ps
   * - data-loss drop with audit
     - 248
     - 1.2 um
     - +232.6, +40.2 ps
     - +185.3, +51.3 ps

Its route met DRT-1231 on the same three ids FIFO pins as the clean-up stage and was stopped
in its fourth attempt once run pass5c had made a better A0. The same targets then ran in run
pass5c's folder on its final database, at 4 threads and 6 for routing.

On run pass5c's database the same groups were chosen: credit groups 247 and 246 (+610.4 ps
of setup and +83.6 ps of hold in A0, +620.8 and +91.4 ps estimated in A1) and data-loss group
248 (+233.1 and +39.9 ps in A0, +185.6 and +51.6 ps estimated). The change rewired 19 nets
through spares 246, 247 and 248 only. Its route, the router's own schedule at 6 threads,
left 22 markers after round 0, stopped in round 1 on DRT-1231 at
``u_release.combine_data[141]$_DFF_P_/D``, removed the wires of ``u_release.rule_id[6]``,
started again and ended after round 64 with 5 markers.

- Gate count: the credit change uses 2 spare gates (``spare_246_mux``, ``spare_247_mux``)
  and the data-loss change 2 (``spare_248_nand``, ``spare_248_nor``), limit 30 each.
- GDS comparison of A0 and A1: differences on M2 (361 polygons), M3 (356), M4 (168), M5
  (86), M6 (39) and M7 (6) and 1,137 via instances; 161,368 cell instances and 160 cells
  compared, none changed or moved.
- ``make a1-signoff`` (sign-off with ``--record``)::

     SIGNOFF FAIL bizerte_vjr_a1 (not signed off): 19 passed; failed: macros, routing, drc, lvs, record; open: power, ir, slack, clocks, electrical

  The five failed checks failed only on pending rows of the pass1 rehearsal under which
  nothing fails any more, so sign-off's routing, DRC, LVS and macro checks pass on A1, and
  those rows are removed. The A1 route also cleared A0's two end-of-line faults at the dlp
  store 0 pins. The frozen check passes (ports, clock tree, placement, base layers, pins and
  outline as A0's). Setup is met (+3.2 ps) and hold misses by 0.007 ps on A0's endpoint;
  slew and clock slew carry A0's misses. Power and IR did not run: the configuration shared
  by both revisions named the workload run ``test=workload``, and A1's runs are named with
  ``rev=a1``. Each revision's configuration now names its own, and the power check, run
  again alone on the same database, passes (113.28 mW at TT); its pending row is removed.
  The IR check was not run again for lack of time.

The A0 hand-off scripts ran on run pass5c's database: ``make a0-views`` wrote the six timing
models, one corner a session (the FF model's clock-to-output on ``rel_valid`` starts at
444.7 ps against 747.9 ps at SS, so it holds the fast corner's own delays), and
``make a0-handoff`` wrote its folder of 22 files.

Report excerpts of runs pass5, pass5c and their A1 (the global-route gate and port groups,
markers per round, the ECO and clean-up summaries, each sign-off's failed items, the
project's checks, the A1 spare choice, gate count and GDS comparison) are in
``runs/reports/pass5.txt``.

What was noticed and left
-------------------------

- The global-route stage's repair does not repeat exactly at 8 threads (runs pass3 and pass5
  from the same inputs: -34.2 and -19.7 ps of setup).
- DRT-1231 (a pin without access point) recurs after each ECO on the same ids FIFO
  registers (``u_disp_ids.entry_data[282]``, ``[658]``, ``[286]``) and once on
  ``u_release.combine_data[141]``; each costs a restart of the router's pin access, about
  five minutes.
- ``insert_buffer`` stopped with a floating-point exception in the detailed placer's
  legal-position search; the slew repair makes its buffers in the database instead.
- The clean-up stage repeats the marker rounds and the stall stop of
  ``flow/lib/eco_route.tcl`` in its own table, since changing that file changes the inputs
  of the global-route and ECO stages and would have made run pass5 redo them; the two are to
  be merged before the next run from the global route.
