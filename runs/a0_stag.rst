Run a0-stag: A0 in the staggered arrangement with capped passes
================================================================

Run a0-stag is A0 with the floorplan that the floorplan trials chose: the banks on the south
edge, the two passes capped at 40% density, a density target just above the padded fill,
and the clock rule at double spacing on trunk and branch nets only. Its stages up to the
clock tree are those of run stag-trial (same inputs); global routing and everything after it
ran in the same clone, at commit cb23829. Stages ran at 6
threads, detailed routing at 12.

Global route
------------

With no layer adjustment the first global route took 76 seconds and left no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              851309        419121           49.23%             0 /  0 /  0
   M3             1129675        449779           39.81%             0 /  0 /  0
   Total          5226265       1539118           29.45%             0 /  0 /  0

The demand is a third higher than in run a0-320 (1,177,079 at 22.5%). The lower density
target spread the cells and lengthened the wires, so it raised the routing demand everywhere
while it was meant to lower it in the passes.

Repair on the global routes was slow (about 25 minutes a round) and did not converge:

.. list-table::
   :header-rows: 1

   * - point
     - setup at SS
     - hold at FF
   * - after the first global route
     - -155.2 ps
     - -46.9 ps
   * - after repair round 1 and a new route
     - -60.2 ps
     - -13.2 ps
   * - after repair round 2 and a new route
     - -62.9 ps
     - -27.8 ps
   * - after shift-mode hold repair (database kept)
     - -49.8 ps, TNS -4,977 ps
     - -14.2 ps, TNS -242.5 ps

The first incremental route of a repair round stopped with the tool's own line::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (367, 25) usage=65535 limit=3400

which is a 16-bit usage counter wrapped below zero, so the repair rounds now route the whole
block again. The worst setup paths run from ``u_order.app_valid`` through a high-fanout net
of small buffers (one BUFx2 at 290 ps) to the order-class head registers, and the launching
register was clocked 93 ps after the capturing ones. The gate in the global-route stage
stopped the run (hold -14.2 ps against -2.0) and kept the database as ``7_grt_rejected.odb``.
To measure the detailed router on this placement, the database was renamed to
``7_grt.odb`` by hand and detailed routing was started from it. A ``make signoff`` from a
clean checkout stops at the same gate.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - round
     - violations
   * - 0
     - 83,029
   * - 1
     - 42,094
   * - 2
     - 42,377
   * - 3
     - 28,911

Round 0 left more violations than run drt-trial (60,546) and about as many as run a0-320
(86,257). Short and end-of-line keep-out markers on M2 lead (12,067 and 18,141). At about 10 minutes
a round on 12 threads the route would not have reached zero in the session, so it was
stopped after round 3, and no routed database was saved.

The marker map of round 1 (``drt_markers_a0_stag.png``, drawn by ``runs/scripts/diag_maps.py``
from ``8_route_drc.rpt-1.rpt``) shows that the caps did empty the passes, and that the hot
spot moved to the band above bank 1, x 250 to 300 um and y 40 to 70 um, with a lesser one
above bank 0. Binned by 40 um in x, 69% of the markers lie between x 240 and 320 um. Above a
bank the band is only 33.6 um tall, and it is the only way east and west there, so the cells
that the cap pushed out of the pass crowd the one place left for the through-nets. The router
writes at most 10,000 markers of a type to its report, so the map holds 33,083 of the 42,094
markers (shorts and end-of-line keep-outs are cut off).

What was not run
----------------

The ECO stage, fill, GDS, the routed layout picture and the sign-off run were not reached.
The placement picture of this run is ``placement_a0_stag.png`` (make bvjr-report).
