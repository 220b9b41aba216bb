Runs row-trial and stag-trial: two arrangements of the SRAMs
=============================================================

Run a0-320 did not route because the logic band changes edge at two passes, between a bank on
the south edge and an engine's store pair on the north edge, and every east-west wire jogs
through the gap beside both pin faces (record of run a0-320's markers). We tried two ways out
side by side, from clean clones of commit 55e2d0b, with the same netlist and the same new
settings in both:

- a density target just above the fill of the area outside the macros (47.7% with one site of
  padding each side of every cell, target 0.53, against 0.60 before),
- the clock rule at double spacing and default width, on trunk and branch nets only (891 and
  931 nets, against 1,922 nets at double width in run a0-320),
- global routing at the platform's adjustment of 0.25 on M2 to M7.

Run row-trial puts the banks on the north edge at the same x as before, so every SRAM stands
in one row along the north edge and the logic lies in one straight band along the south edge
(``floorplan_arrangement row``). Run stag-trial keeps the banks on the south edge and caps the
placement density at 40% in the two passes with soft partial blockages, 106 to 164 um and 209
to 267 um in x, 24 to 54 um in y (``floorplan_arrangement staggered``). Global placement ran
at 8 threads in row-trial and 6 in stag-trial, every later stage at 6.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - row-trial
     - stag-trial
   * - setup at SS after placement (ideal clock)
     - -63.3 ps, TNS -3,613.7 ps
     - -17.3 ps, TNS -104.5 ps
   * - hold at FF after placement
     - -14.5 ps
     - -14.0 ps
   * - setup at SS after the clock tree and repair
     - -68.6 ps, TNS -5,224.2 ps
     - +2.0 ps
   * - hold at FF after the clock tree and repair
     - -4.9 ps
     - -4.3 ps
   * - hold buffers from the clock-tree stage
     - 3,743
     - 2,921 in func, 331 in shift
   * - cell area after the clock tree
     - 15,538 um2 (56%)
     - 15,583 um2 (56%)
   * - global route at 0.25
     - still removing overflow at extra round 34 of 50 after 30 minutes, stopped
     - overflow left after all 50 extra rounds (about 45 minutes); the router then dropped the
       clock rule of one net (GRT-0273) and began another 50 rounds, and was stopped

The row arrangement loses on timing. Its worst paths run from the next-slot list in the north
centre out to logic at x 340 um in the south-east and back to the order-class registers, with
four to six BUFx12f repeaters, and the list's clock pin was reached 81 ps after the capturing
flops. The placer put the slot array's registers around x 327 um in row-trial and around x 114
um in stag-trial, although the plan has them in the centre, so both arrangements carry long
nets through the band. The staggered arrangement with capped passes met setup after the clock
tree and was chosen for A0 (commit f7eb69f).

Neither global route removed its last overflow at the platform's adjustment. The router
prints no overflow figure until it ends, so the size of what was left is not known. On the
staggered database we then tried 0.10, which was again removing overflow after 30 extra
rounds (20 minutes) and was stopped, and no adjustment, which routed without overflow in 76
seconds at 29.5% usage (M2 49.2%, M3 39.8%, M5 13.5%, M7 2.3%). A0's global routing therefore
takes no adjustment and ``-allow_congestion``, counts the gcells left with overflow in
``7_grt_overflow.txt``, and lets the detailed router's markers judge the route (commit
ab86c65). The gate that the plan set for detailed routing, no overflow at the platform's
adjustment, is not met. Usage is a third higher than in run a0-320 (22.5%), since the lower
density target spreads the cells and lengthens the wires.

What was not run
----------------

Neither trial reached detailed routing, so the three detailed-routing rounds that were to
compare them were not run. Row-trial was stopped in global routing once its timing after the
clock tree had decided against it. No layout picture was made of either placement.
