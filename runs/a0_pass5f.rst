Run pass5f: the last ECO steps on run pass5c's database, and A1 on it
=====================================================================

Run pass5c (``a0_pass5.rst``) met setup on a routed A0 and left hold (-0.003 ps, one
endpoint), 12 slew pins, 9 clock-slew pins, 2 end-of-line faults at the dlp store 0 macro's
pins and the project's port-register skew (36.2 ps at SS against 30) open. Run pass5f adds
three stages after the clean-up, each on the database that the stage before it saved, in the
same folder (``/var/cache/bvjr-rec5``, ``build/`` linked to its ``build``), with the same
command::

   make signoff FLOW_THREADS=8 ROUTE_THREADS=8 DETAIL_ROUTE_THREADS=10

The clone was moved on to each commit below before the run was started again; every stage up
to the clean-up kept its inputs and did not run again (content stamps), so placement, clock
tree, routes, the ECO stage and the clean-up are run pass5c's.

Causes read on run pass5c's final database with sign-off's parasitics
---------------------------------------------------------------------

- Clock slew: the leaf buffer of the ids FIFO's entry 4 (``clkbuf_3_6_0`` under that
  entry's gate) stands at x 82.3 um with the other entries' leaf buffers, 25 um east of the
  centre of its ten registers (x 52 to 62 um). Its output slew is 19 ps and its loads see 72
  to 74 ps at SS: the wire, not the driver, sets the slew, which is why the BUFx16f of run
  pass5 gained 2 ps.
- Slew: every pin over 0.32 ns is on a net whose loads stand in two places far apart. The
  ECO stage's wire split put its buffer between the driver and the centre of all loads, which
  left one far load at the end of a long wire (``adm_record[60]``: 16 loads within 53 um of
  the buffer and ``place8304`` 175 um west, 0.445 ns; ``net8345``: seven mal FIFO registers
  147 um from their BUFx3, 0.369 ns; ``_053571_``: an AND5x1 driving one inverter 59 um
  away, 0.335 ns).
- Port skew: the seven latest port registers (``rel_data[138]`` to ``[154]``, 511.9 ps at
  SS against a mean of 476.6 ps) share a leaf with ``u_release.verdict_drop[3]``, 74 um away.
  In the whole tree five register clock pins stand more than 35 um from their leaf buffer.
- Routing: the wire of ``u_vrd_dlp.u_store0.rdata[21]`` jogs on M4 on the track next to the
  pin of ``rdata[22]``, within its reach of the macro's edge, and breaks M4's end-of-line
  keep-out by 1 nm. The macro's 24 nm pins stand 144 nm apart with two tracks between
  neighbours, so either track breaks it near the edge.

The stages
----------

``8_eco_fix`` (``flow/bizerte_vjr/eco_fix.tcl``), in two passes, each on the database and
router markers that the one before left, extracted afresh: far clock sinks (over 35 um from
their leaf) go to the nearest leaf of the same tree; a clock buffer whose loads see over
55 ps at SS and that stands over 8 um from their centre moves there; on a net over 305 ps at
SS, the loads beyond half the farthest distance (and 30 um) get a BUFx4 halfway, where their
paths keep 80 ps of setup; each endpoint under 2 ps of hold at FF gets a BUFx2; the nets in
the last markers are routed again. The route runs the ECO stage's marker rounds, whose stall
stop waits while 5 markers or fewer stand.

``8_eco_last`` (``flow/bizerte_vjr/eco_last.tcl``): a chain of buffers, one per 10 ps
lacking, before each endpoint under 2 ps; for each end-of-line marker at a macro pin, a
temporary M4 obstruction over the gaps beside the pins of both nets in the marker, 0.2 um
out from the edge, the two nets routed again, the obstructions removed.

``8_eco_hold`` (``flow/bizerte_vjr/eco_hold.tcl``): buffer chains at the endpoints under 2 ps
that the step before left, with no clock net touched.

Attempts, in order
------------------

.. list-table::
   :header-rows: 1

   * - attempt (commit)
     - result
   * - ``8_eco_fix`` in one pass, splitting nets from 290 ps (d07894e)
     - on its own extraction: clock slew and signal slew met, but setup -49.2 ps (a BUFx4 on
       the far load of an AO21x1 that drives a clock gate's enable added a 130 ps stage) and
       hold -17.6 ps (the moved entry-4 leaf clocks its registers earlier, and two scan
       paths out of them miss); stopped before sign-off
   * - two passes, splits only over 305 ps with 80 ps of setup room (ae01c97)
     - pass 1: 5 sinks moved, 1 clock buffer moved, 7 nets split, 14 hold buffers, route 961
       markers after round 0, 1 after round 8 and still 1 after round 16; pass 2: 2 nets
       split, 23 hold buffers, 1 marker left. Sign-off: setup +3.0 ps, hold -3.2 ps
       (2 endpoints), no slew pin and no clock-slew pin over, 1 end-of-line fault
       (``rdata[21]``/``[22]``); project checks: clock slew met (51.9 ps at SS), port skew
       31.9 ps at SS and 28.2 ps at FF
   * - ``8_eco_last`` with an obstruction on the marker's track only (scratch copy)
     - the router took the other track of the gap and met the next pin (``rdata[23]``)
   * - ``8_eco_last`` with the gaps of both pins closed and leaf sizing for port skew
       (a6f7217)
     - route: 105 markers after round 0, 3 after round 5, all three against the
       obstructions, which are then removed. Sign-off: routing passes (no fault), hold
       -0.7 ps (1 endpoint); but the two leaf buffers sized up rerouted their parent clock
       net and the project's port skew read 35.7 ps at SS and 32.1 ps at FF, so the leaf
       sizing was taken out (48d9509)
   * - ``8_eco_last`` without leaf sizing, then ``8_eco_hold`` (48d9509)
     - the last step buffers the two endpoints left by the second pass (-3.1 and -0.4 ps, one
       BUFx2 each) and closes three gaps beside the pins of ``rdata[20]`` to ``[22]``; its
       route leaves 3 markers after round 0, all between the obstructions and the pins'
       own wires, and the obstructions are then removed. On its extraction setup is +3.0 ps
       and hold +2.1 ps, so the hold stage finds no endpoint under 2 ps and saves the
       database unchanged

Sign-off of run pass5f (commit 48d9509)
---------------------------------------

::

   SIGNOFF PASS bizerte_vjr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The sign-off ran in the clone, where the lock cannot be compared (N/A) and the record check
has nothing to judge; ``--record`` still wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - run pass5c
     - run pass5f
   * - setup at SS
     - +3.2 ps
     - +3.0 ps, met
   * - hold at FF, func and shift
     - -0.003 ps, 1 endpoint
     - +1.9 ps (``u_slot_array.vrd_slot[34]`` to ``u_disp_dlp.entry_data[599]``), met
   * - slew over 0.32 ns, all corners
     - 12 pins at SS (worst 0.445 ns)
     - none (worst 0.302 ns at SS)
   * - clock-pin slew at TT (60 ps)
     - 71.9 ps, 9 pins
     - 44.5 ps, met
   * - routing
     - 2 end-of-line faults
     - none
   * - DRC, LVS, IR drop, power
     - pass; 1.468%; 113.3 mW
     - pass; 1.468%; 113.3 mW
   * - port skew, sign-off's check
     - passes (36.0 ps)
     - passes (31.9 ps)

The project's own checks on run pass5f's final database (``make signoff`` runs them after
sign-off): spares 2.23% of the cell area with every point within 13.67 um of a complete
group, SLVT 1.17%, clock slew 51.9 ps at SS and 43.7 ps at FF (met), strip skew 14.2 and
5.2 ps (met), port-register skew of ``clk`` 28.2 ps at FF (met) and 31.9 ps at SS (missed,
limit 30: ``rel_data[143]`` latest at 507.9 ps against a mean of 476.0 ps); the IR model's feed points and macro powers, the scan shift simulation (8 chains, 1,575
shift cycles on the final netlist) and the four-state simulation pass.
The target then fails, as the plan has it for a sign-off run, on the global-route gate's
misses (run pass5: -19.7 ps setup, -12.1 ps hold).

Report excerpts (each stage's summary lines, routing rounds, the sign-off verdict and the
project's checks) are in ``runs/reports/pass5f.txt``.

A1 on run pass5f
----------------

In the same folder at the same commit, ``make a1-spares a1-eco a1-gds ECO_THREADS=4
ECO_ROUTE_THREADS=6`` and then ``make -k a1-checks a1-spare-map a1-signoff`` (sign-off with
``--record``), ``make a1-views`` and ``make a1-handoff`` ran on run pass5f's final database.

- Spare choice on A0's extracted parasitics: credit groups 247 and 246, 2.1 um apart
  (+610.4 ps of setup and +83.6 ps of hold in A0, +620.8 and +91.4 ps estimated in A1), and
  data-loss group 248 (+233.2 and +39.9 ps in A0, +185.8 and +51.6 ps estimated), as in the
  rehearsals.
- The change rewired 19 nets through spares 246, 247 and 248. Its route, the router's own
  schedule at 6 threads, left 20 markers after round 0, met DRT-1231 at
  ``u_release.combine_data[141]$_DFF_P_/D`` in round 1 as in the rehearsal, removed the
  wires of ``u_release.rule_id[6]``, started again and ended with 3 markers, 22 minutes for
  its last start. On its extraction: setup +3.0 ps, hold +2.1 ps.
- Gate count: 2 spare gates for the credit change (``spare_246_mux``, ``spare_247_mux``)
  and 2 for the data-loss change (``spare_248_nand``, ``spare_248_nor``), limit 30 each.
- GDS comparison of A0 and A1: differences on M2 (112 polygons), M3 (102), M4 (25) and M5
  (1) and 305 via instances, all within x 128.4 to 138.6 um, y 18.0 to 23.4 um; 161,397
  cell instances and 160 cells compared, none changed or moved.
- Sign-off::

     SIGNOFF PASS bizerte_vjr_a1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

  The frozen check passes (ports, clock tree, placement, base layers, pins and outline as
  A0's) and equivalence with the patched RTL passes; setup +3.0 ps, hold +1.9 ps, clock
  slew 44.5 ps at TT, no slew pin over, no routing fault, DRC and LVS clean, IR drop
  1.468%, power 113.27 mW on A1's workload run.
- ``make a1-views`` wrote the six timing models, one corner a session, and ``make
  a1-handoff`` its folder (22 files); the manifests of both folders, the spare maps, the
  integration figures and the abstracts are committed under ``runs/handoff/``.

What was noticed and left
-------------------------

- The ECO now runs in five stages (ECO, clean-up, two-pass last ECO, last step, hold), and
  the last three repeat small pieces of one another and of the ECO stage: the legalisation
  with the other cells locked, the buffer made in the database, the hold chain and the
  marker-round loop of ``flow/lib/eco_route.tcl`` (``duplicates`` pairs them). Each was
  written as its own file so that the stages before it kept their inputs and did not run
  again; they are to be merged into one ECO library before the next run from the global
  route.
- The router's marker rounds could not mend an end-of-line fault between a wire and a macro
  pin (both passes ran to round 16 with that one marker); only closing the track beside the
  pin did. A flow that closes those gaps at the macro pins before detailed routing would not
  need the step.
- Moving a clock buffer or a sink is followed by a pass on fresh parasitics, since its hold
  effect (17.6 ps here) is not known before the route.
