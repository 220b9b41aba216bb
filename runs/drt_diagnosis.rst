Run a0-320: why detailed routing did not converge
=================================================

Run a0-320 is the clean clone of commit 8239f80 with the frozen RTL. Its detailed router was
stopped after round 5 with 17,970 violations, still falling by only a tenth a round. This
record reads what the run saved and asks where the violations are, which nets and cells they
involve, and whether placement density or routing demand explains them. Nothing was placed or
routed again except one global route for congestion, described below.

The files read were ``6_cts.odb``, ``7_grt.odb`` (global routes and guides after timing
repair), ``7_grt.log``, ``7_congestion.rpt``, ``8_route.log`` and ``8_route_drc.rpt-5.rpt`` of
the run's build folder. ``8_route.odb`` was never written, because the route was stopped, so
nets and cells come from ``7_grt.odb``. The two passes are the areas named in run drt-trial,
x 120 to 160 um and x 220 to 260 um, both at y 30 to 50 um. The first lies under the malware
engine's register files (x 132 to 149 um) and the second under the data-loss engine's
(x 224 to 241 um). All bins are 10 x 10 um from the die origin.

Cause
-----

The violations are a routing-demand problem in the data-loss pass, with a clock-rule problem
spread thinly over the rest of the die. The router's last summary held these lines::

   [INFO DRT-0199]   Number of violations = 17970.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Rect Only            0      0      0      0      0    822      0   1541      0     38      0      0
   Short                0   2702    150    958     26   1016     21    142     12    239      5      9
   eolKeepOut           0   2151      0   1441      0   1892      0    423      0    210      0     18

Of the 17,970 markers, 11,511 (64.1%) lie in the two passes, and 9,788 of those in the
data-loss pass alone. A further 3,417 lie just south of it, at x 220 to 250 um and y 20 to
30 um, so the data-loss hot spot reaches down to y 20 um in this run. Every one of the 2,401
Rect Only markers is on a clock net with the ``clock_double`` rule, on M4, M5 and M6, and only
152 of them are in the passes. Leaving Rect Only out, 73.0% of the markers are in the passes.

Cell density does not tell the passes apart. Their bins are filled to 48.8% against 44.4%
elsewhere. The ten densest bins of the die (up to 87%, along the north and south edges
between the macros) carry 154 markers between them, against 3,818 in the worst pass bin. Pin
density and routing demand do tell them apart. The passes hold 15.2 signal pins per um2
against 11.1 elsewhere, and on the routes of ``7_grt.odb`` their gcells use two to three times
the share of M3 to M6 that the rest of the logic uses. The cells under markers are mostly wide
and-or gates (AO222x2 five times as often as its share of the cells, AO221x1 and AND5x1 three
times). The data-loss hot spot (x 220 to 250 um, y 20 to
50 um) holds 620 buffers from timing repair, 18% of its cells against 7% over the die.

The nets tell the same story. A through-net (pins spread over more than 20 um) is named in
65.1% of the markers, though only 7.4% of the nets are through-nets, and it is the leading
class of 56.4% of them. We read this as the pass carrying the band's long east-west nets and
the pins of its own verdict logic on the same M2 to M4 tracks. The global router, which counts
tracks and not pin access, saw almost no overflow there.

What would fix it
-----------------

Two separate changes follow from the data, and neither was tried here. The demand in the
data-loss pass has to come down, which means spreading or capping the cells at x 215 to 250 um
and y 15 to 45 um (partial blockages, cell padding on the and-or gates) or giving the band's
through-traffic another way past the register files. A cap on cell density may not be enough
on its own, since it is the pin density and the through-traffic that stand out. The 2,401 Rect
Only markers are a second cause. Taking ``clock_double`` off M2 and M3 did not remove them.
They now sit on M4 and M5, so the rule's width on the clock layers, or the rule itself, needs
another look.

Markers
-------

.. list-table:: Markers by type, round 5
   :header-rows: 1

   * - type
     - markers
     - share
     - in the passes
   * - end-of-line keep-out (Lef58EolKeepOut)
     - 6,135
     - 34.1%
     - 4,546
   * - short
     - 5,066
     - 28.2%
     - 3,739
   * - rect only
     - 2,401
     - 13.4%
     - 152
   * - metal spacing
     - 1,886
     - 10.5%
     - 1,228
   * - end-of-line spacing (Lef58SpacingEndOfLine)
     - 1,362
     - 7.6%
     - 984
   * - cut spacing (Lef58CutSpacingTable)
     - 834
     - 4.6%
     - 638
   * - cut short
     - 214
     - 1.2%
     - 162
   * - recheck
     - 72
     - 0.4%
     - 62

.. list-table:: Markers by layer
   :header-rows: 1

   * - layer
     - markers
     - share
   * - M2
     - 5,888
     - 32.8%
   * - M4
     - 4,590
     - 25.5%
   * - M3
     - 3,417
     - 19.0%
   * - M5
     - 2,302
     - 12.8%
   * - M6
     - 662
     - 3.7%
   * - V2 to V6
     - 1,048
     - 5.8%
   * - M1 and M7
     - 63
     - 0.4%

.. list-table:: Busiest 10 um bins (lower-left corner)
   :header-rows: 1

   * - x (um)
     - y (um)
     - markers
     - share
     - area
   * - 220
     - 30
     - 3,818
     - 21.2%
     - data-loss pass
   * - 230
     - 30
     - 2,024
     - 11.3%
     - data-loss pass
   * - 220
     - 40
     - 1,897
     - 10.6%
     - data-loss pass
   * - 220
     - 20
     - 1,843
     - 10.3%
     - south of the data-loss pass
   * - 230
     - 20
     - 1,287
     - 7.2%
     - south of the data-loss pass
   * - 230
     - 40
     - 936
     - 5.2%
     - data-loss pass
   * - 130
     - 30
     - 722
     - 4.0%
     - malware pass
   * - 240
     - 40
     - 672
     - 3.7%
     - data-loss pass
   * - 140
     - 30
     - 565
     - 3.1%
     - malware pass
   * - 140
     - 70
     - 355
     - 2.0%
     - over the malware register files, mostly clock

The marker map is ``drt_markers_a0_320.png``, drawn by ``scripts/diag_maps.py``.

Net classes
-----------

Each net named by a marker was put in one class, taken in this order. Clock nets carry a
non-default rule, touch a clock pin or are driven by a clock-tree buffer. The scan_en tree is
followed from the port through every buffer and inverter (569 nets). Hold nets are driven by a
buffer whose name contains ``hold``. Macro-pin nets touch a macro pin. The rest are
through-nets if the bounding box of their pins is wider or taller than 20 um, and local
otherwise. VDD and VSS are named by 461 markers.

.. list-table:: Markers by net class
   :header-rows: 1

   * - class
     - markers naming one
     - share of markers
     - leading class of
     - distinct nets
     - share of all nets
   * - clock
     - 3,891
     - 21.7%
     - 3,859
     - 329
     - 3.2%
   * - scan_en tree
     - 433
     - 2.4%
     - 386
     - 28
     - 0.8%
   * - hold buffers
     - 19
     - 0.1%
     - 15
     - 10
     - 5.3%
   * - macro pin
     - 629
     - 3.5%
     - 564
     - 80
     - 2.2%
   * - through
     - 11,700
     - 65.1%
     - 10,127
     - 1,204
     - 7.4%
   * - local
     - 8,668
     - 48.2%
     - 2,558
     - 1,805
     - 81.1%
   * - power
     - 461
     - 2.6%
     - 461
     - 2
     - 

A marker names one or two nets, so the second column adds up to more than 17,970. The leading
class is the first of power, clock, scan_en, hold, macro pin, through and local that the
marker names. Of the clock markers, 2,401 are Rect Only. The hold buffers and the scan_en
tree account for very little.

.. list-table:: Cell masters under markers (cell touching the marker box)
   :header-rows: 1

   * - master
     - under markers
     - share
     - share of cells
     - ratio
   * - SDFHx1_ASAP7_75t_L
     - 1,289
     - 10.2%
     - 15.4%
     - 0.7
   * - AO21x1_ASAP7_75t_R
     - 946
     - 7.5%
     - 9.0%
     - 0.8
   * - BUFx12_ASAP7_75t_L
     - 825
     - 6.5%
     - 2.3%
     - 2.8
   * - BUFx2_ASAP7_75t_L
     - 753
     - 5.9%
     - 4.4%
     - 1.3
   * - AO222x2_ASAP7_75t_R
     - 716
     - 5.6%
     - 1.1%
     - 5.2
   * - AO22x1_ASAP7_75t_R
     - 601
     - 4.7%
     - 2.1%
     - 2.3
   * - AO221x1_ASAP7_75t_R
     - 377
     - 3.0%
     - 0.9%
     - 3.3
   * - AND5x1_ASAP7_75t_R
     - 340
     - 2.7%
     - 0.9%
     - 3.0

Markers are a few nanometres across, so 6,349 of them touch no cell at all and are left out
of this table.

Density
-------

Cell area (taps and ties included) is divided by the free area of each bin, which is the bin
inside the core less the macros. Bins with less than a quarter free are left out. Pins are the
connected signal pins of each standard cell, counted at the cell's centre.

.. list-table:: Cell and pin density, ``7_grt.odb``
   :header-rows: 1

   * - area
     - bins
     - free area (um2)
     - cell density
     - densest bin
     - pins per um2
     - most pins per um2
   * - the two passes
     - 16
     - 1,405
     - 48.8%
     - 57.9%
     - 15.2
     - 17.8
   * - the rest of the core
     - 237
     - 20,724
     - 44.4%
     - 87.1%
     - 11.1
     - 18.2

Global-route usage
------------------

The router stores a capacity and a usage per gcell (0.57 um) and layer in the database. It
counts macro and power-grid obstructions as usage, so the whole-die figures below run higher
than the router's own table, and gcells under a macro are left out of the pass and logic
columns. The guide column counts, per net and layer, each gcell that a guide covers once, over
the same capacity.

.. list-table:: Usage per layer on the ``7_grt.odb`` routes (no adjustment)
   :header-rows: 1

   * - layer
     - stored usage, die
     - stored usage, passes
     - stored usage, other logic
     - guides, passes
     - guides, other logic
     - overflow
   * - M2 (H)
     - 61.8%
     - 77.7%
     - 52.3%
     - 84.5%
     - 46.4%
     - 0
   * - M3 (V)
     - 46.7%
     - 68.9%
     - 32.9%
     - 79.6%
     - 36.1%
     - 0
   * - M4 (H)
     - 39.4%
     - 62.3%
     - 24.3%
     - 63.6%
     - 22.0%
     - 0
   * - M5 (V)
     - 21.3%
     - 41.5%
     - 11.8%
     - 37.6%
     - 6.4%
     - 0
   * - M6 (H)
     - 33.9%
     - 66.8%
     - 28.2%
     - 57.7%
     - 16.9%
     - 0
   * - M7 (V)
     - 11.2%
     - 18.4%
     - 10.6%
     - 6.5%
     - 0.4%
     - 0

The first global route of the stage reported no overflow on any layer (``7_grt.log``)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              851854        336789           39.54%             0 /  0 /  0
   M3             1129675        365518           32.36%             0 /  0 /  0
   M4              873509        207975           23.81%             0 /  0 /  0
   Total          5226810       1177079           22.52%             0 /  0 /  0

``7_congestion.rpt`` still holds six gcells with an overflow of one track, all horizontal and
all in the data-loss pass, between x 223 and 241 um and y 33 and 43 um.

Fresh global route at the platform's adjustment
-----------------------------------------------

We routed ``6_cts.odb`` again with the platform's layer adjustment of 0.25 on M2 to M7 and
``-allow_congestion`` (``grt_fresh.tcl``, two threads). The adjustment left these resources::

   Layer     Direction    Resources     Resources    Reduction (%)
   M2         Horizontal     851854        612158          28.14%
   M3         Vertical      1129675        839363          25.70%
   M4         Horizontal     870998        649164          25.47%
   M5         Vertical       925349        679278          26.59%
   M6         Horizontal     721427        487906          32.37%
   M7         Vertical       724996        488814          32.58%

The router was still removing overflow at extra iteration 32 of 50 when it was stopped, 26
minutes after the script started, about 25 of them in the global route. It had written no
congestion table and no congestion report, so the overflow per layer at 0.25 is not known from
this run. The line it stopped on was::

   [INFO GRT-0102] Start extra iteration 32/50

As a stand-in we held the routes of ``7_grt.odb`` against three quarters of the stored
capacity. This is not what the router would report at 0.25, since it would first move nets
away, but it shows where it would have to. Summing the horizontal layers and the vertical
layers of each logic gcell, 4,823 sums exceed three quarters of their capacity, by 15,328
tracks in all. Of these, 2,024 (42.0%) are in the passes, and most of the rest lie just south
of the data-loss pass.

.. list-table:: Logic gcells whose ``7_grt.odb`` usage exceeds 0.75 of capacity
   :header-rows: 1

   * - layer
     - gcells
     - in the passes
   * - M2
     - 21,492
     - 2,650
   * - M3
     - 7,007
     - 1,654
   * - M4
     - 4,604
     - 1,346
   * - M5
     - 793
     - 396
   * - M6
     - 9,590
     - 1,987
   * - M7
     - 4,603
     - 383

The M7 count, and part of the M2 and M6 counts, come from power straps and rails that the
router books as usage, not from signal routes. The M7 guides cover only 0.4% of its logic
capacity.

.. list-table:: Where the H or V sums exceed 0.75 of capacity, by 10 um bin
   :header-rows: 1

   * - x (um)
     - y (um)
     - gcells over
     - excess tracks
     - area
   * - 220
     - 30
     - 321
     - 1,196
     - data-loss pass
   * - 220
     - 20
     - 292
     - 1,174
     - south of the data-loss pass
   * - 230
     - 30
     - 266
     - 1,088
     - data-loss pass
   * - 230
     - 20
     - 265
     - 979
     - south of the data-loss pass
   * - 140
     - 30
     - 219
     - 716
     - malware pass
   * - 130
     - 30
     - 206
     - 623
     - malware pass
   * - 220
     - 40
     - 203
     - 878
     - data-loss pass
   * - 260
     - 40
     - 177
     - 495
     - east of the data-loss pass

The congestion map ``grt_congestion_a0_320.png`` is this stand-in, gcell by gcell, because the
route at 0.25 never finished. Its red gcells match the marker map closely, in both passes
and in the area south of the data-loss pass.

What was run
------------

The scripts are in ``runs/scripts`` and run from the repository root. ``diag_dump.tcl`` and
``grt_usage.tcl`` wrote the net, cell, macro, gcell and guide tables of ``7_grt.odb``,
``drt_diag.py`` made the counts above from those tables and the marker report, and
``diag_maps.py`` drew both pictures with klayout. ``grt_fresh.tcl`` ran the fresh global route
on ``6_cts.odb`` under ``timeout 1560``, which stopped it. The commands, from the repository
root with ``FLOW_HOME`` and ``PDK_ROOT`` set, were::

   GRT_ODB=$A/6_cts.odb DIAG_DIR=$D GRT_ADJUSTMENT=0.25 FLOW_THREADS=2 \
     timeout 1560 openroad -no_init -threads 2 -exit runs/scripts/grt_fresh.tcl
   DIAG_ODB=$A/7_grt.odb DIAG_DIR=$D/grt7 openroad -no_init -threads 2 -exit runs/scripts/diag_dump.tcl
   GRT_ODB=$A/7_grt.odb DIAG_DIR=$D/grt7 openroad -no_init -threads 2 -exit runs/scripts/grt_usage.tcl
   python3 runs/scripts/drt_diag.py $A/8_route_drc.rpt-5.rpt $D/grt7
   CAPACITY_DERATE=0.25 ROUTE_CAPTION="7_grt.odb routes against 0.75 of capacity" \
     $PYTHON_EXE runs/scripts/diag_maps.py $A/8_route_drc.rpt-5.rpt $D/grt7 $D/grt7 \
     $A/7_congestion.rpt a0-320 runs/drt_markers_a0_320.png runs/grt_congestion_a0_320.png

Here ``A`` is the run's build folder and ``D`` a scratch folder. ``grt_fresh.tcl`` opens the
database through the repository's own ``setup.tcl`` and ``open_stage``, not the copies in the
run's clone. The routing layers (M2 to M7, clocks M4 to M7), the libraries and the SDC that they
read are the same in both.

Fed a marker report with a broken bbox line, ``drt_diag.py`` stopped with ``unparsed line``,
and fed an empty one, ``holds no markers``. ``diag_maps.py`` stopped on a missing congestion
report, and ``grt_usage.tcl``, given ``6_cts.odb``, stopped with ``has no gcell grid``.

Not checked
-----------

No placement, detailed route or DRC was run, so nothing here shows that the fixes above work.
The global route at 0.25 did not finish within 25 minutes, so its overflow per layer and its
overflow map are missing, and the stand-in above takes their place.
Nets and cells come from ``7_grt.odb``, not from the routed database, which was never saved.
Cells under markers are found by box contact with markers a few nanometres across, so a third
of the markers count no cell. Pins are counted at the cell's centre, not at the pin shapes.
The net classes follow the names and rules above, and a clock net that the tree builder named
otherwise and that touches no clock pin would be counted as a through or local net. The pass
areas are those of run drt-trial and miss the south part of the data-loss hot spot.
