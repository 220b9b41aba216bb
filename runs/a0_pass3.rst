Run pass3: the dispatch ready paths, the clock-pin slew and the route of the stacked floorplan
==============================================================================================

Run list-west's global route was the first of this block with no overflow at the platform's
0.25 adjustment, but its gate missed setup by 58.1 ps on ``dlp_disp_ready``. This record
covers the fix of that path, the clock-pin slew of the tree, the global route of the fixed
placement and its detailed route. Every run here is a clean clone of the named commit in its
own folder under ``/var/cache``, with ``build/`` linked beside it, at 8 threads up to global
routing.

The dispatch ready paths
------------------------

The worst path of run list-west ran from the ``dlp_disp_ready`` pin at x 279 um through the
advance gate, then 150 um west to an OR3 of the FIFO's read mux at x 133 um, and 115 um back
east to the output register at x 248 um::

   place7452/Y (BUFx10_ASAP7_75t_L)      37.6 1123.8   wire 76.3 ps to clone15474 at x 126.6
   clone15474/Y (BUFx4_ASAP7_75t_SL)     74.5 1274.6
   _081034_/Y (OR3x1_ASAP7_75t_R)        45.4 1360.0   read mux term, x 132.9
   place6879/Y (BUFx5_ASAP7_75t_L)       42.5 1402.5   wire 42.3 ps to the register's OAI21
   dlp_disp_data[28]$_DFFE_PP_/D                1472.3

Synthesis merges the pop into the read mux, so the ready path is as long as the distance
between the pins and the FIFO. The placer had spread the dlp FIFO's entries from x 109 to
319 um (10th to 90th percentile), while its output registers sat under the pins. The other
three FIFOs lay within about 50 um of their pins.

Four ways were tried on run list-west's netlist, each from the same pin placement with the
engine's ``disp_ready`` and ``disp_valid`` in the middle of its data pins. Slack is the worst
from each ``E_disp_ready`` after detailed placement, with ideal clocks and placement
parasitics, from ``runs/scripts/dispatch_ready.tcl`` with ``IDEAL`` set.

.. list-table::
   :header-rows: 1

   * - trial
     - setup after placement
     - ids, mal, dlp, app ready slack (ps)
     - outcome
   * - run list-west (pins at the end of the data span)
     - -12.4 ps
     - 98, 170, 60, 129
     - baseline
   * - fence-4: a region fence under each engine's pins
     - -142.3 ps
     - 62, 127, 121, 74
     - each fence needed about 1,600 um2, because the placer takes 855 um2 of partial
       blockages off every region (GPL-0301 at 224% on the first try), and the central
       units were pushed apart (``u_order.second_done`` at -142 ps)
   * - fence-dlp: a fence for dlp alone
     - none
     - none
     - global placement diverged (GPL-0305)
   * - none: pins moved, no fence
     - -4.6 ps
     - 81, 199, 48, 158
     - the dlp FIFO still spread from x 109 to 319 um
   * - pull: cells beyond 30 um of the pin span moved into it after global placement
     - -3.2 ps
     - 165, 199, 114, 156
     - taken into the flow (commit 5207b44)

The pull moves every register of the unit, and every cell that feeds a register of the
unit other than the FIFO entries, traced back to registers and ports. A first version took
the unit from the neighbour vote of the unit pictures, which gave dlp's advance gate to app
(a tie broken by name) and moved it 100 um east; tracing from the registers fixed that.

Run pass3a (commit 0b3de90, the earlier clock stage) took the pull through the global route:

.. code-block:: text

   gcells with overflow after the first global route at adjustment 0.25: 0
   repair round 1: setup -108.9 ps at SS, hold -27.6 ps at FF
   repair round 2: setup -16.4 ps at SS, hold -12.1 ps at FF
   repair setup margin 20.0 ps (BVJR_GRT_SETUP_MARGIN), setup -14.6 ps at SS, hold -7.4 ps at FF
   A1 a1_credit on spare groups 247 246: A0 setup 603.9 ps at SS, hold 85.3 ps at FF; A1 estimate setup 613.2 ps, hold 94.3 ps
   A1 a1_dlp on spare groups 248: A0 setup 247.8 ps at SS, hold 40.4 ps at FF; A1 estimate setup 201.0 ps, hold 50.6 ps

Every port group met setup at global route (``7_grt_ports.rpt``): the ready paths at
45.8, 122.6, 21.8 and 43.6 ps for ids, mal, dlp and app. The worst setup moved to the
slot array's completion reports (``done_valid[0]``, -14.6 ps) and the order classes' done
bits, and the worst hold to scan paths from the app output registers into its FIFO entries
(-7.4 ps). The gate missed on both by 9.6 and 7.4 ps.

CI on commit 06d25a7 then failed the spare check: the ids and app pins stand on both sides of
their store pair, so their cells were moved onto the stores, detailed placement pushed spare
cells aside, and a point above the app pair lay 17.65 um from a complete group. Since commit
0912d0d only the mal and dlp units move.

Clock-pin slew
--------------

Run clock-4 ran the clock stage of commit d8b70c5 alone on run list-west's placement at 4
threads. Its tree left 75.3, 70.6 and 69.2 ps of clock-pin slew at SS, TT and FF against the
SDC's 60 ps (``scripts/check_clock_slew.tcl`` on placement parasitics), with 4, 3 and 3 pins
over. All were buffer inputs at the end of long wires, not the clock gates or the register
pins (registers peaked at 44.7 ps, gate clock pins at 44.2 ps, macro clock pins at 35.7 ps):

.. list-table::
   :header-rows: 1

   * - pin
     - driver
     - wire
     - slew at SS
   * - ``clkbuf_3_7__f_clk/A``
     - branch buffer ``clkbuf_2_3_0_clk``
     - 75 um
     - 75.3 ps
   * - ``clkbuf_leaf_241_clk_regs/A`` and ``clkbuf_leaf_240_clk_regs/A``
     - last-level buffer ``clkbuf_5_0__f_clk_regs``, across bank 0
     - 53 um
     - 70.9 and 70.1 ps
   * - ``clock_repeater_0/A``
     - the ``clk`` port with the SDC's BUFx4
     - 59 um
     - 64.9 ps

The stage now hands a load more than 30 um from its buffer to a sibling buffer on the same
net at most half as far, places root repeaters every 30 um instead of 40, and steps up one
size any tree buffer or gate whose loads see more than 58 ps at SS with the platform's clock
wire, which the check uses (commit 06d25a7). Runs clock-5 and clock-6 (the final script)
gave the same figures:

.. list-table::
   :header-rows: 1

   * - figure
     - run clock-4
     - run clock-6
   * - clock-pin slew at SS, TT, FF, both modes
     - 75.3, 70.6, 69.2 ps
     - 55.5, 49.3, 50.0 ps
   * - pins over 60 ps at SS, TT, FF
     - 4, 3, 3
     - 0, 0, 0
   * - port-register skew of ``clk`` at SS and FF (limit 30 ps)
     - 27.2, 29.0 ps
     - 27.4, 28.5 ps
   * - mean insertion delay at SS and FF
     - 496.7, 324.4 ps
     - 525.9, 342.8 ps
   * - setup at SS, hold at FF after the stage
     - +2.5, -4.0 ps
     - +2.5, -4.4 ps
   * - hold buffers, func and shift
     - 2,790 and 0
     - 2,863 and 23

Tried and dropped on the tree alone: rounding the repeater count up (35 repeaters, 71.6 ps
of port skew at SS), sizing targets of 54 and 56 ps (port skew 30.6 to 34.6 ps, since each
larger buffer loads the net above it), and fanout buffers moved to the middle of their loads
and driver (96 ps). These are placement estimates; the routed figure comes from the
sign-off run. The port skew keeps little margin (27.4 and 28.5 ps of 30), set by a register
under ``clkbuf_5_16__f``, 56 um from its driver.

Run pass3 through global routing
--------------------------------

Run pass3 is ``make signoff`` from a clean clone of commit 0912d0d in
``/var/cache/bvjr-rec2/src``, with ``build/`` linked to ``/var/cache/bvjr-rec2/build``::

   make signoff FLOW_THREADS=8 ROUTE_THREADS=8 DETAIL_ROUTE_THREADS=10

Its stages up to global routing ran first as ``make bvjr-grt`` with ``BVJR_GATES=report``
and the same thread counts, and ``make signoff`` went on from the saved global route.

.. list-table::
   :header-rows: 1

   * - stage
     - run pass3a (commit 0b3de90)
     - run pass3 (commit 0912d0d)
   * - setup at SS, hold at FF after placement (ideal clocks)
     - -2.4, -14.2 ps
     - -4.7, -13.9 ps
   * - after the clock tree and its repair
     - +1.0, -2.7 ps, 2,739 hold buffers
     - +1.7, -2.4 ps, 2,931 hold buffers
   * - clock-pin slew at SS, TT, FF (placement estimate)
     - not measured
     - 54.7, 51.5, 52.1 ps, none over 60
   * - port-register skew of ``clk`` at SS and FF (limit 30)
     - not measured
     - 38.5, 33.1 ps
   * - first global route at 0.25
     - no overflow
     - no overflow
   * - after the global-route repair and the shift-mode hold repair
     - -14.6, -7.4 ps
     - -34.2, -8.8 ps
   * - A1 dry run, credit and data-loss changes, estimated in A1
     - +613.2, +201.0 ps
     - +612.7, +252.8 ps
   * - stage times: placement, clock tree, global route
     - 651 + 166 s, 719 s, 2,546 s
     - 491 + 122 s, 744 s, 1,490 s

Run pass3's gate missed setup on the dlp and ids dispatch ready paths, which run pass3a had
met. The ports report gives the reason: ``dlp_disp_data[37]`` is clocked at 448.9 ps against a
mean arrival of 525.2 ps, so 76 ps of the ready budget are lost to skew. The project's skew
check fails on the same tree (``u_ingress.skid_data`` earliest at 500.7 ps, ``rel_data`` latest
at 559.5 ps at SS, on the placement estimate). The worst hold paths are scan paths between
entries of the ids FIFO (-8.8 ps). The route went on with the gate missed, since the marker
count of the stacked floorplan is the first thing every later check needs; the port skew is
the next fix in the clock stage.

Detailed routing
----------------

Run pass3 ran the router's own schedule at 10 threads from its saved global route, beside the
clock stage of run pass4 for its last rounds. It ended with no marker after round 9, in 73
minutes, the first clean detailed route of this block:

.. list-table::
   :header-rows: 1

   * - round
     - run pass1 (staggered)
     - run pass2 (list in the middle)
     - run pass3
   * - 0
     - 68,624
     - 94,509
     - 49,280
   * - 1
     - 30,620
     - 51,736
     - 13,979
   * - 2
     - 28,623
     - 48,570
     - 11,974
   * - 3
     - 16,446
     - stopped
     - 1,186
   * - 4 to 9
     - capped at 4 (14,660)
     - 
     - 262, 95, 33, 14, 14, 0

In rounds 1 and 2 the densest 20 x 10 um bins lay at x 260 to 280 um, where the dlp dispatch
unit was moved (about 500 markers a bin), and at x 180 to 220 um in the central units. From
round 3 the central bins held most of what was left (x 180 to 200 um, y 20 to 40 um), and
round 9 had none (``runs/scripts/marker_summary.py`` on ``8_route_drc.rpt-N.rpt``). The
route has 943,948 vias and peaked at 15.0 GB.

Global route against extraction
-------------------------------

``runs/scripts/grt_correlation.tcl`` timed the worst 100 extracted endpoints of run pass3's
routed database (``8_route.odb`` with the ECO stage's ``8_eco_before.spef``) against the same
endpoints on its global route (``7_grt.odb``), at 2 threads::

   worst setup slack: -15.47 ps on global routes, -51.33 ps extracted
   difference (global route less extracted) over 100 endpoints: median 18.09 ps, 90th percentile 42.12 ps, mean 24.01 ps, least 1.80 ps, most 79.57 ps

The median is 18.1 ps, against 77.1 ps on run pass1's dirty route, and under the 30 ps above
which the layer parasitics of the estimates would be calibrated first. The global-route
repair keeps its 20 ps margin, about the median; the 90th percentile (42.1 ps) is left to
the ECO stage.

ECO stage and sign-off
----------------------

The ECO stage extracted the routed database (setup -51.3 ps, hold -9.8 ps) and repaired it
without buffering moves (18 cells resized, 48 hold buffers, +0.4 ps estimated). It rerouted
the 201 nets whose pins changed in 37 minutes. One attempt stopped on DRT-1231 at
``u_alloc.free_map[172]/SE``; the stage removed that net's wires and routed again. Its
marker-repair rounds left 575, 365, 221 and then 205 markers three times, and the stall stop
ended them. Extracted again, the database stood at -6.6 ps of setup and -1.0 ps of hold.

``make signoff --record`` then gave::

   SIGNOFF FAIL bizerte_vjr (not signed off): 19 passed; failed: macros, routing, ir, drc, lvs; open: slack, clocks, electrical

Each failed check failed on one item only: a pending row under which nothing fails any more.
Routing finds no short, open or rule fault, so the 205 router markers left by the ECO are not
faults that sign-off sees. DRC finds no marker in a class that a stock block lacks (54,173
stock markers), LVS no short or open, IR drop is 1.467% on VDD and 1.459% on VSS against
2%, and the macros have no overlap. Those rows are removed.

.. list-table::
   :header-rows: 1

   * - check
     - run pass1
     - run pass3
   * - setup at SS
     - -91.2 ps, 292 endpoints
     - -6.6 ps, 2 endpoints (``u_order.head_done[58]`` to the next-slot list's read address)
   * - hold at FF
     - -1.4 ps, 13 endpoints
     - -1.5 ps, 6 endpoints (``u_vrd_mal.pin_payload[28]`` to a scan input)
   * - slew over 0.32 ns at SS, TT, FF
     - 354, 71, 65 pins
     - 184, 3, 1 pins (worst 0.410 ns at an order-class gate's enable)
   * - clock-pin slew at TT (60 ps)
     - 79.2 ps, 10 pins
     - 72.7 ps, 9 pins, all under one ids FIFO entry's gate
   * - port-register skew at SS and FF (sign-off)
     - passed
     - 20.3, 13.8 ps
   * - routing, DRC, LVS
     - 5,088 shorts, 1,014 non-stock DRC markers, 271 LVS shorts
     - none
   * - static IR drop, VDD and VSS
     - 2.24%, 2.32%
     - 1.467%, 1.459%
   * - power at TT on the workload
     - 112.78 mW
     - 113.2 mW

The project's own checks on the final database: spares 2.25% of the cell area with every
point within 13.67 um of a complete group, SLVT 0.97% of cells, port skew 24.2 ps (SS) and
14.0 ps (FF), and the clock-slew check failing at 76.4 ps at SS on the same ten registers of
the ids FIFO, which is not held to its pins and spreads round its store pair.

Port-register skew
------------------

Run pass3's tree put the ``rel_data`` registers 33 ps after the mean of all registers at SS
and the ``u_ingress.skid_data`` registers 26 ps before it. Every ungated register of ``clk``
sits 14 stages from the port, so no branch had a stage too many; the late and early
branches part only in their last two or three hops. The late ones were a leaf buffer loaded
by one register 74 um away (144 um of leaf wire, a 54.5 ps edge just under the sizing
target) and last-level buffers 40 to 51 um from their drivers in the east half, with an
earlier buffer of the same depth often within 10 um.

The clock stage now hands far registers to nearer leaf buffers and moves late leaves to an
earlier buffer of their parent's depth, or halves their longer hop, undoing any change that
gains under 2 ps or breaks the slew target (commit 1913546). Runs clock-8 and clock-9 ran the
stage on run pass3's placement at 4 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - run pass3's tree
     - run clock-9
   * - port-register skew of ``clk`` at SS and FF (limit 30)
     - 38.5, 33.1 ps
     - 23.8, 23.8 ps
   * - strip skew at SS and FF
     - 2.7, 4.0 ps
     - 1.9, 4.4 ps
   * - clock-pin slew at SS, TT, FF
     - 54.7, 51.5, 52.1 ps
     - the same
   * - setup at SS after the stage
     - +1.7 ps
     - -0.7 ps
   * - changes
     - 
     - 47 registers handed, 19 leaves moved, 4 hops split, 1 driver moved

These are placement estimates. At global route, run pass3 had the dlp output registers
76 ps before the mean, against about 25 ps on its placement estimate, so the global-route
and routed figures of the new stage decide it. The stage still prints 101 registers of the
register tree more than 22 ps from the mean (not only port registers), and the 285 registers
under clock gates or on macro pins are not balanced by this step. Run pass4 takes the new
stage from run pass3's placement.

What was noticed and left
-------------------------

- All four ``E_vrd_ready`` outputs come from one register, ``app_vrd_ready``, because
  synthesis merges registers of equal function. The plan registers every port next to its
  pin; this one is not. Its slack at global route is 136.6 to 245.2 ps, so it was left.
- Run clock-7 (the balancing of run clock-3 ported to the present stage, on run list-west's
  placement) was measured and not taken into the flow; see the design review record, finding F4.
