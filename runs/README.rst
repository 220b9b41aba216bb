Runs
====

One row per run that decided something. Slack is at SS (setup) and FF (hold) with ideal
clocks before the clock tree, 30 ps and 8 ps of uncertainty and the 5% and 10% derates.
Area is standard cells only; utilization counts cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - run
     - NSLOTS
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - utilization
     - record
   * - r7-trial
     - none
     - pin access, global route (macros and ports only)
     - 
     - 
     - 
     - 0
     - not run
     - 0
     - 
     - ``r7_trial_floorplan.rst``
   * - synth-512
     - 512
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 68,548
     - 
     - ``first_placement.rst``
   * - placement-512
     - 512
     - detailed placement
     - -26.0
     - -883.9
     - -13.5
     - 0
     - not run
     - not recorded
     - 53%
     - ``first_placement.rst``
   * - synth-320
     - 320
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 59,546
     - 
     - ``first_placement.rst``
   * - placement-320
     - 320
     - detailed placement, global route for congestion
     - -1.2
     - -1.2
     - -7.1
     - 0
     - not run
     - 59,436 logic, 1,694 spare, 3,939 tap
     - 52%
     - ``first_placement.rst``

   * - route-320
     - 320
     - clock tree and repair, global route and repair; detailed routing stopped
     - +0.2 (after global-route repair)
     - 0
     - -1.8 at the tree; not reported after global route
     - 0
     - not run
     - 3,060 hold buffers added at the tree
     - 55%
     - ``route_first.rst``
   * - drt-trial
     - 320
     - detailed routing of the route-320 tree without repair, stopped after ten rounds
     - 
     - 
     - 
     - 0
     - 4,161 after round 10
     - 
     - 55%
     - ``drt_trial.rst``
   * - a0-320
     - 320
     - frozen RTL, clean clone of commit 8239f80; detailed routing stopped after round 5
     - -1.8 (after global-route repair)
     - -1.8
     - 0.0
     - 0
     - 17,970 after round 5
     - 2,924 func and 81 shift hold buffers at the tree
     - 
     - ``reports/a0_320.txt``
   * - row-trial
     - 320
     - every SRAM on the north edge, clean clone of 55e2d0b; stopped in global routing at 0.25
     - -68.6 (after the tree and repair)
     - -5,224.2
     - -4.9
     - not removed after 34 extra rounds
     - not run
     - 3,743 hold buffers at the tree
     - 56%
     - ``floorplan_trials.rst``
   * - stag-trial
     - 320
     - banks on the south edge, passes capped at 40%, clean clone of 55e2d0b; stopped in global routing at 0.25
     - +2.0 (after the tree and repair)
     - 0.0
     - -4.3
     - not removed after 50 extra rounds
     - not run
     - 2,921 func and 331 shift hold buffers at the tree
     - 56%
     - ``floorplan_trials.rst``
   * - a0-stag
     - 320
     - clean clone at commit cb23829: staggered arrangement, capped passes, global route with no adjustment; detailed routing from the database that the gate refused
     - -49.8 (after global-route repair)
     - -4,977
     - -14.2
     - 0 (no adjustment)
     - 28,911 after round 3 (83,029 after round 0), stopped
     - 2,921 func and 331 shift hold buffers at the tree
     - 56%
     - ``a0_stag.rst``, ``reports/a0_stag_grt.txt``
   * - base-trial
     - 320
     - run pass1's staggered placement and tree (clean clone of 240fec7); global route at 0.25 stopped, repair from pass1's global route at no adjustment
     - -17.5 (after global-route repair)
     - -115.4
     - -7.2
     - left after 222 extra rounds at 0.25, stopped
     - not run
     - 2,724 func and 22 shift hold buffers at the tree
     - 55%
     - ``floorplan_central.rst``
   * - central-trial
     - 320
     - every SRAM on the north edge, banks beside a central column, engine fences; clock-tree repair stopped
     - -214.1 (after placement); -380.9 after the tree, before repair
     - -17,377.4
     - -12.5 (after placement)
     - left after 20 extra rounds at 0.25 (placed database), stopped
     - not run
     - no hold buffers (tree repair not finished)
     - 54% after placement
     - ``floorplan_central.rst``
   * - pass1
     - 320
     - clean clone of 240fec7 (e1eba12 picked before the ECO stage), ``make signoff``: detailed routing capped at round 4, ECO with one round, fill, GDS, sign-off, A1 rehearsal
     - -91.2 (extracted, sign-off)
     - -10,170
     - -1.4 (extracted, sign-off)
     - 0 (no adjustment)
     - 14,660 after round 4, 16,381 after the ECO; sign-off DRC 1,014 in non-stock classes
     - 67,517 placed, 2,746 hold buffers at the tree and 939 at global route
     - 55.1%
     - ``a0_pass1.rst``, ``reports/pass1.txt``, ``layout_pass1.png``
   * - pass2
     - 320
     - clean clone of a41d519, ``make signoff``: stacked columns, list in the middle; global route at 0.0, detailed routing stopped in round 3 (not converging)
     - -7.4 (global route, 20 ps repair margin)
     - -9.6
     - -2.8 (global route)
     - 0 at 0.0; 5,106 after 30 rounds at 0.25 (probe)
     - 94,509, 51,736, 48,570 after rounds 0 to 2
     - 2,875 hold buffers at global route
     - 55% after global route
     - ``a0_pass2.rst``, ``grt_overflow_pass2.png``, ``placement_units_pass2.png``
   * - list-east
     - 320
     - working tree of 42de302, list at the east end of the fence; placement
     - -31.1 (after placement)
     - -294.8
     - -13.2 (after placement)
     - 10,347 on the first route at 0.25
     - not run
     - not counted
     - not read
     - ``a0_pass2.rst``
   * - list-west
     - 320
     - working tree of 42de302, list at the west end of the fence; clock tree, global route at 0.25 with repair, detailed routing started
     - -58.1 (global route)
     - -679.3
     - -4.6 (global route)
     - 0 at 0.25
     - see ``a0_pass2.rst``
     - not counted
     - not read
     - ``a0_pass2.rst``
   * - pass3a
     - 320
     - clean clone of 0b3de90: dispatch units of all four engines pulled to their pins, earlier clock stage; global route at 0.25 with repair, detailed routing stopped in round 1 for run pass3
     - -14.6 (global route)
     - -82.5
     - -7.4 (global route)
     - 0 at 0.25
     - 48,913 after round 0
     - 2,739 hold buffers at the tree
     - 55% after global route
     - ``a0_pass3.rst``
   * - pass3
     - 320
     - clean clone of 0912d0d, ``make signoff``: mal and dlp dispatch units pulled, clock stage sized for slew; global route at 0.25 with repair, detailed routing started
     - -34.2 (global route)
     - -198.2
     - -8.8 (global route)
     - 0 at 0.25
     - see ``a0_pass3.rst``
     - 2,931 hold buffers at the tree
     - 55% after global route
     - ``a0_pass3.rst``
   * - pass5
     - 320
     - clean clone of 5a4a75e moved on to e0f7c05 (``make signoff``): run pass3's flow with the ECO stage's margins, slew repair and clock sizing; routed to no marker in round 18, ECO, sign-off
     - -6.3 (sign-off)
     - -6.3
     - -1.5 (sign-off)
     - 0 at 0.25
     - 0 after routing; 3,006 router markers after the ECO, 2 spacing faults at sign-off
     - 2,931 hold buffers at the tree, 229 in the ECO
     - 55% after global route
     - ``a0_pass5.rst``
   * - pass5c
     - 320
     - run pass5's folder at d609b72: clean-up stage on the ECO's database, fill, sign-off
     - +3.2 (sign-off)
     - 0
     - -0.003 (sign-off)
     - 0 at 0.25
     - 51 router markers, 2 end-of-line faults at sign-off
     - as run pass5
     - 55% after global route
     - ``a0_pass5.rst``
   * - pass5f
     - 320
     - run pass5c's folder moved on to 48d9509: last ECO in two passes, last step (hold chains, end-of-line faults at macro pins), hold stage, fill, sign-off
     - +3.0 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 0 at 0.25
     - 0 faults at sign-off
     - as run pass5, 39 in the last ECO stages
     - 55% after global route
     - ``a0_pass5f.rst``
   * - r10
     - 320
     - clean clone of 1bdd59c (``make bvjr-grt``): release 1.0's flow to global route on this machine; copy r10s under ``make signoff`` alike
     - -34.2 (global route)
     - -198.2
     - -8.8 (global route)
     - 0 at 0.25
     - not run
     - 2,931 hold buffers at the tree
     - 55% after global route
     - ``a0_rel11_prep.rst``
   * - t5, t7, t8
     - 320
     - run r10's placement at b7478ff: clock stage with port leaves (t5), global route with no, 4 ps and 12 ps of hold margin (t7, t8, t5)
     - t7: +9.2, t8: -41.5 (global route)
     - t8: -208.2
     - t7: -3.2, t8: -4.6 (global route)
     - 0 at 0.25
     - not run
     - 1,629 hold buffers at the tree
     - 55% after the tree
     - ``a0_rel11_prep.rst``
   * - rel11a
     - 320
     - clean clone of 8a3c1c3 (``make signoff``, lock folder beside it): gate PASS at global route, detailed route clean, ECO pass 1; stopped in ECO pass 2 (hold search in the wrong unit)
     - +20.1 (global route), -32.0 (route), -11.6 (after ECO pass 1)
     - -160.3 (route), -54.5 (after ECO pass 1)
     - 0.0 (global route), -6.5 (route), -3.3 (after ECO pass 1)
     - 0 at 0.25
     - 0 after 14 rounds; 0 after ECO pass 1 (13 rounds)
     - 1,629 hold buffers at the tree; 1,826 cells new or changed by ECO pass 1
     - not recorded
     - ``a0_rel11.rst``
   * - rel11b
     - 320
     - clean clone of b5436e4 (``make signoff``, lock folder beside it), moved by content stamps to 7557dd2, 63bde85 and 56c4797: rel11a's databases through detailed route, then ECO passes 1 to 3 with the off-access step, final stage and sign-off: SIGNOFF FAIL on slew alone (4 pins on one net, 0.44 ns); moved to 6991396 and then ebbef66, and started again at ECO pass 1
     - +20.1 (global route), -32.0 (route), +2.5, -3.0, +1.5 (after ECO passes 1 to 3), +1.5 (sign-off)
     - -160.3 (route), 0.0 (after ECO pass 3 and at sign-off)
     - 0.0 (global route), -6.5 (route), -2.5, +3.4, +4.4 (after ECO passes 1 to 3), +2.2 (sign-off)
     - 0 at 0.25
     - 0 after 14 rounds; 0 after each ECO pass (8, 7 and 11 rounds)
     - 1,822, 110 and 75 cells new or changed by the ECO passes (102 and 50 hold chains)
     - not recorded
     - ``a0_rel11.rst``
   * - rel11b (d036eba to 0a0d024)
     - 320
     - rel11b started again at ECO pass 1 at d036eba from its saved detailed route, moved to f99042d and 0a0d024 (the last ECO stage); the first last-stage version left 63 nets open at sign-off and was stopped; at 0a0d024 SIGNOFF PASS (28 passed, lock compared) and ``make signoff`` exit 0
     - +2.5, +0.4, -1.3 (after ECO passes 1 to 3), +8.4 (last ECO stage), +8.4 (sign-off)
     - -1.3 (after pass 3), 0.0 (sign-off)
     - -3.3, +3.4, +3.9 (after ECO passes 1 to 3, FF with SS pin capacitances), +5.3 (sign-off)
     - 0 at 0.25
     - 0 after each ECO pass (10, 12 and 7 rounds); the last stage moves no wire
     - 1,805, 137 and 38 cells new or changed by the ECO passes (123 and 34 hold chains), 18 Vt swaps
     - 56.0% (final database)
     - ``a0_rel11.rst``
   * - rel11c
     - 320
     - clean clone of 4ce7e25 (``make signoff``, lock folder beside it); synthesis, placement, clock tree and global route equal rel11b's byte for byte; stopped in detailed routing when ac38030 changed the flow
     - +20.1 (global route)
     - 
     - 0.0 (global route)
     - 0 at 0.25
     - not reached
     - 
     - not recorded
     - ``a0_rel11.rst``
   * - rel11d
     - 320
     - clean clone of ac38030 (``make signoff``, lock folder beside it), the deciding run of the flow that reads each SPEF for each corner; placement, clock tree and global route equal rel11b's byte for byte; in detailed routing at the session's stop; not resumed, since commit a21ac83 changed the RTL
     - +20.1 (global route)
     - 
     - 0.0 (global route)
     - 0 at 0.25
     - not reached
     - 
     - not recorded
     - ``a0_rel11.rst``
   * - rel12a
     - 320
     - clean clone of 16038b8 (``make signoff``, lock folder beside it), the deciding run of the RTL mended at a21ac83 and of the shift SDC of bf95c6e, A1 included; equal to trial t1's through global route; detailed route in 2 h 07 min; stopped in ECO pass 1 with GRT-0232, whose log showed clock sinks moved across clock gates (mended at 44914c1)
     - +21.2 (global route), -34.2 (pass 1 start, flow's extraction)
     - 
     - +0.1 (global route), -6.1 (pass 1 start)
     - 0 at 0.25
     - 54,009 after round 1, 0 after round 17
     - 
     - 
     - ``a0_rel12.rst``
   * - t2
     - 320
     - trial: ECO pass 1 of commit 44914c1 on a copy of rel12a's routed database; route to no marker in 9 rounds
     - +2.8 (after the edits), -22.0 (after the route, flow's extraction)
     - -131.6 (after the route)
     - +2.4 (after the edits, func), -21.9 (after the route: scan hops into u_vrd_dlp's port registers, clock 30.6 ps later)
     - 
     - 7,122 after round 1, 0 after round 9
     - 1,448 cells new or changed
     - 
     - ``a0_rel12.rst``
   * - t3
     - 320
     - trial: the edit step of ECO pass 1 at commit 3342665 (only leaf clock buffers move) on a copy of rel12a's routed database; route not run
     - +2.8 (after the edits)
     - 
     - +8.0 (after the edits, func)
     - 
     - 
     - 1,451 cells new or changed, 1,031 hold buffers
     - 
     - ``a0_rel12.rst``
   * - rel12b
     - 320
     - clean clone of 44914c1 (``make signoff``, lock folder beside it); global route and detailed route equal to rel12a's byte for byte; moved by fast-forward to 1286768 (the ECO change of t3) before its ECO passes, which no earlier stage reads; A0 sign-off FAIL (crossings, slew, 3 shorts); moved to 64b20b5 (last ECO with repeaters and the markers' route) and started again at the last ECO: SIGNOFF PASS for A0, project checks failed on spare reach, port skew and clock slew
     - -19.2, +1.0, +0.2 (after ECO passes 1 to 3), +4.3 (last ECO and sign-off)
     - 0.0 (after pass 2 onward)
     - +2.9, +0.6, +3.6 (after passes 1 to 3), +3.7 (last ECO and sign-off)
     - 
     - pass 3: 19 markers left (3 shorts); last ECO: 0
     - 
     - 
     - ``a0_rel12.rst``
   * - t5
     - 320
     - trial: the clock stage with the spare cells locked, on rel12b's placed database; later stages not run
     - +0.3 (placement estimate)
     - 
     - -0.0 (placement estimate)
     - 
     - 
     - spare reach 13.89 um (rel12b 17.59 um)
     - 
     - ``a0_rel12.rst``
   * - t4
     - 320
     - trial: the edit step of the last ECO at commit 64b20b5 on rel12b's pass 3 database; route not run (rel12b ran it)
     - +4.4 (after 3 Vt swaps)
     - 
     - 
     - 
     - 
     - 16 cells new or changed, 13 repeaters
     - 
     - ``a0_rel12.rst``
   * - s2
     - 320
     - trial: ECO pass 2 with the corrected hold search on rel11a's pass 1 database; stopped on its third route attempt after two mid-route DRT-1231 stops
     - -1.6 (estimate after the edits)
     - 
     - -0.6 (estimate after the edits)
     - 
     - 1,489, then 1,769 and 1,834 after the first round of each attempt
     - 119 hold chains
     - not recorded
     - ``a0_rel11.rst``
   * - s3
     - 320
     - trial: s2's pass-2 edit database through the off-access step, pass 2's route, pass 3, final stage and sign-off timing at 5 threads; no DRT-1231
     - -23.8 (after pass 2), +10.1 (after pass 3), +10.1 (sign-off timing)
     - 
     - -11.0 (after pass 2, a clock buffer moved in s2's pass 2), +7.5 (after pass 3), +6.2 (sign-off timing)
     - 
     - 2,030 to 0 in 13 rounds (pass 2), 1,109 to 0 in 10 rounds (pass 3)
     - 75 hold chains in pass 3
     - not recorded
     - ``a0_rel11.rst``
   * - t1
     - 320
     - trial: ``make bvjr-grt`` from the working tree of a21ac83 and bf95c6e; the first placement stopped on the scan-enable tree (fanout 80 of 24), mended by taking the func SDC's case on ``scan_en`` off in that session; global-route gate passed
     - +21.2 (global route)
     - 0.0
     - +0.1 (global route, func; +0.1 in shift)
     - 0 at 0.25
     - not reached
     - 59,605 after synthesis
     - 53% (placement)
     - ``a0_rel12.rst``
   * - cb1 to cb6
     - 320
     - trials: the first global route and the clock balance of commit 9100712's day on rel12b's clock-tree database (``a0_rel13.rst``)
     - -52.1 before the balance; -43.6 to -80.3 after it (before repair)
     - 
     - -8.2 before the balance; -16.0 to -33.9 after it
     - 
     - 
     - clk port registers 29.3 ps from the mean before, 16.1 to 28.5 ps after; 1 to 7 tree nets over 55 ps
     - 
     - ``a0_rel13.rst``
   * - rel13
     - 320
     - clean clone of 1503331 to the clock tree (``6_cts.odb`` equal to the copy that commit 83b0977's clock stage wrote into rel12b's folder), moved by fast-forward to 9100712 and ``make signoff``; the global-route stage's clock balance ran, then its repair_design stopped with EST-0104. Moved on to 877a17b (repair in a session of its own) and ``make signoff`` again: the global-route gate passed, the detailed route ended with no violation, and the run was lost with its machine in ECO pass 1
     - -83.2 (after the balance, before repair); +19.3 after repair at 877a17b
     - -8,400.3; 0.0 at 877a17b
     - -18.1 (after the balance, before repair); 0.0 after repair at 877a17b
     - 0 at 0.25 (first route); 1 gcell after the balance; 8 after repair
     - 
     - 
     - 
     - ``a0_rel13.rst``
   * - rel14
     - 320
     - ``make signoff`` in a clean clone of d8b09da, from synthesis; global-route gate passed, detailed route to no marker in 31 rounds (12,262 s); lost with its machine in ECO pass 1
     - +19.3 (global route)
     - 0.0
     - 0.0 (global route, func and shift)
     - 0 at 0.25 (first route); 1 gcell after the balance; 8 after repair
     - 0 markers, 0 antenna (detailed route)
     - 59,605 after synthesis
     - 56% (detailed route)
     - ``a0_rel14.rst``
   * - rel15
     - 320
     - ``make signoff`` in a clean clone of 4dad2d3 (the flow of d8b09da), from synthesis, detailed route onward at 14 threads; moved to 77cb284 and f77353e during placement (ECO stages resume by unit; A0's sign-off beside A1's build); stages reached in its record (detailed route in round 25 with 1 marker at the end of its first session)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``a0_rel15.rst``

Slack is on placement or global-route parasitics except in runs pass1, pass5, pass5c and pass5f,
whose figures come from sign-off on extracted parasitics, and runs rel11a, rel11b and s3, whose
figures after detailed routing come from the flow's own extraction except those marked sign-off. Run pass5f is the first SIGNOFF PASS
of A0, and run rel11b at 0a0d024 the first on the release 1.1 flow. Run pass1 finished detailed routing capped and not
converged; runs pass3 (``a0_pass3.rst``) and pass5 routed to no marker and reached sign-off. Runs clock-3 (``clock_trial.rst``) and the
stacked trials stacked-1 to stacked-4 (specification, section Floorplan) are recorded
elsewhere.
