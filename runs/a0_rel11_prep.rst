Release 1.1 preparation: run r10 and the trials of the new clock, global-route and ECO stages
==========================================================================================

Release 1.0 (commit 48d9509) signs off both revisions but leaves the port-register skew at
SS (31.9 ps against the 30 ps aimed at) and the global-route gate open, keeps 1.9 ps of hold
at FF, and spreads its ECO over five stages. The runs below find the causes on this machine
and try the fixes before the deciding run of release 1.1. Every trial ran on a copy of a
database of run r10, in its own folder under ``/var/cache/bvjr-s27``, from a copy of the
scripts taken when it started.

Run r10: release 1.0's flow again
---------------------------------

Run r10 is a clean clone of commit 1bdd59c with an empty build folder, ``make bvjr-grt
FLOW_THREADS=8 ROUTE_THREADS=8``. Placement and the clock tree repeat runs pass3 and pass5 to
the digit (-4.7 and -13.9 ps after placement, +1.7 and -2.4 ps after the tree, 2,931 hold
buffers). The global-route stage gives -34.2 ps of setup and -8.8 ps of hold, the figures of
run pass3, not the -19.7 and -12.1 ps of run pass5.

Run r10s is a copy of run r10's folder up to the clock tree, in a clean clone of the same
commit, with ``make signoff FLOW_THREADS=8 ROUTE_THREADS=8 DETAIL_ROUTE_THREADS=10`` (stopped
after the global-route stage). It gives -34.2 and -8.8 ps again, with the same figures after
each repair round (-17.9 and -19.3 ps after round 1, -6.2 and -10.4 ps after round 2).

So the stage repeats on one machine whichever command starts it, and the same thread
counts, inputs and commands gave other figures on the machine of run pass5. This machine is
an AMD EPYC of family 25, model 1 (AVX2, no AVX-512), and its ``openroad.bin`` has the SHA-256
prefix 612d115f42d6b5f4 (OpenROAD 26Q2). The records of runs pass3 and pass5 do not name
their machines' processors or tool builds, so which of the two differed is not known.

The global-route gate at its cause
----------------------------------

Run r10's worst setup path at global route, read cell by cell (the pin of ``dlp_disp_ready``
is at x 262.1 um on the north edge, and the 88 dlp dispatch output registers stand at x 244.7
to 291.7 um, y 67.1 to 77.9 um):

::

   dlp_disp_ready (in)                    262.1, 80.1
   hold15353/Y   BUFx2_ASAP7_75t_R        287.5, 75.2    62.6 ps
   input10678/Y  BUFx4_ASAP7_75t_L        265.2, 77.6    57.2 ps
   _080196_/Y    OAI21x1_ASAP7_75t_R      263.4, 67.9
   place7341/Y   BUFx6f_ASAP7_75t_L       264.8, 69.3
   place7340/Y   BUFx6f_ASAP7_75t_L       270.7, 75.5    20 loads
   place7339/Y   BUFx2_ASAP7_75t_L        283.8, 71.4    12 loads, 76.9 ps
   _080911_/Y    OR3x1_ASAP7_75t_R        278.9, 72.5    88.0 ps
   dlp_disp_data[37]/D                    257.4, 77.4    slack -34.2 ps

- The clock tree stage's hold repair put a BUFx2 on the port's own net, ahead of all 94
  registers of the port, and legalisation left it 25 um east of the pin: 62.6 ps on every
  setup path of the port. The hold that it mends is that of the short branch to
  ``dlp_disp_valid`` (ready, input buffer, NOR2, OA211), whose clock comes 40 ps after the
  input's reference at FF, 28 ps of it from the 5% derate on 280 ps of latency.
- The SDC takes the port budgets from the register nearest the mean clock arrival, which its
  helper finds with the parasitics that stand when it is read. Every stage read it at the
  start, before any estimate, so the reference was chosen from cell delays alone; at global
  route that reference (``u_order.g_class[35].second_slot_q[1]``, behind a clock gate) came
  15 ps before the mean, and the stage's figures were 15 ps better on the ready paths than
  sign-off's reading would be (-27.0 against -45.3 ps once read again on a fresh route).
- The hold endpoints at -8.8 ps are the policy macro's write data inputs from
  ``u_release.access_wdata``, whose clock comes 71 ps before the macro's at FF, and the ids
  FIFO's scan inputs. The shift-mode repair reached +0.002 ps on its estimate; legalising and
  routing its 40 buffers again took 8.8 ps of that back, and no margin covered it.

The fixes, in the clock and global-route stages: each stage reads the SDC again once its
parasitics stand; the ready ports' own nets are kept from repair, so that hold buffers go on
the short branch; hold is repaired to 5 ps at the tree and 12 ps at global route, with a last
hold round in both modes after the last reroute.

Port-register skew at its cause
-------------------------------

On run r10's clock tree (placement estimate at SS), the last branch buffers of the register
tree get the clock over 439 to 466 ps, and their registers' mean latencies lie from -14.5 to
+31.4 ps around the mean of all registers (521.0 ps). The branches that stand late are those
of the centre (``clkbuf_5_16`` to ``clkbuf_5_22``), fed by level-4 buffers 45 to 57 um from
their loads, and those with macro clock buffers on them (``clkbuf_5_28``, ``clkbuf_5_31``).
The port groups per corner (the project's check, now with a line a group):

.. list-table::
   :header-rows: 1

   * - group
     - SS, farthest from the mean
     - FF
   * - descriptors in
     - 20.3 ps (early, ``clkbuf_5_0``)
     - 14.3 ps
   * - dispatch data out and ready in, ids, mal, app
     - 32.6 to 33.3 ps
     - 30.1 to 32.1 ps
   * - verdicts in, mal and app
     - 33.1 and 30.6 ps
     - 31.9 and 28.0 ps
   * - release out
     - 38.5 ps (``rel_data[141]``, ``[147]`` on ``clkbuf_5_28``, which also feeds the bank 1
       low macro's buffer)
     - 33.1 ps

The clock stage now gives the port registers more than 12 ps from the mean leaves of their
own: the registers of each such leaf move to a new leaf buffer at their centre, fed from one
of the four nearest branch nets without a macro clock buffer and under the same clock gate,
whichever gives them the arrival nearest the mean on the placement estimate.

- Run t1 (4 threads) tried branches of any clock gate and hung ungated port registers on the
  gated branches of the dispatch FIFOs; it was stopped, and a branch must now stand under the
  registers' own gate.
- Run t2 (4 threads) tried each leaf's candidates one at a time: 29 leaves in 31 minutes, 27
  moved. Its run stopped with STA-0341 when the script it was reading was edited; trials now
  run from copies of the scripts.
- Run t3 (6 threads) tries every leaf on one candidate per round, one estimate a round, in
  under two minutes, but a branch then took up to seven new leaves at once and most late
  leaves found no better branch (19 moved). Run t4 allowed one new leaf a branch in each
  round; the leaves measured alone added up on the branches that they chose, and the
  farthest ended 30.7 ps from the mean with all in place. Each branch now takes two new
  leaves at most.
- Run t3's tree with the other fixes of the stage (the SDC read after the estimate, 10 ps of
  hold margin): 7,052 hold buffers against 2,931, and setup -29.4 ps at
  ``u_disp_dlp.read_pointer[2]``, behind a hold buffer on the ``dlp_disp_ready`` net again.
  The margin at the tree is now 5 ps, and the ready nets are kept from repair.
- Run t5 (8 threads, the stage as committed in b7478ff): 19 leaves moved, the farthest 15.2 ps
  from the mean with all in place; +1.6 ps of setup and +0.2 ps of hold at the end of the
  stage, 1,629 hold buffers. Port groups on the stage's estimate:

  .. list-table::
     :header-rows: 1

     * - group
       - SS
       - FF
     * - descriptors in
       - 12.4 ps
       - 7.7 ps
     * - dispatch data out and ready in, dlp and app
       - 16.3 and 16.6 ps
       - 15.0 and 14.8 ps
     * - verdicts in, dlp and app
       - 16.4 and 16.2 ps
       - 15.5 and 15.3 ps
     * - release out
       - 13.0 ps
       - 16.1 ps
     * - every other group
       - 12.6 ps at most
       - 13.3 ps at most

Global route on run t5's tree
-----------------------------

- Run t5's own global route, with 12 ps of hold margin: the first hold repair found 3,642
  endpoints, ran 40 minutes and added about 3,600 buffers (RSZ-0064, margin not reached), and
  after its legalisation and reroute setup read -181.9 ps; after round 2, -277.1 ps, and
  -194 ps of hold in shift mode after the shift round. It was stopped.
- Run t7 (6 threads), no hold margin: first route without overflow; setup +9.2 ps and hold
  -3.2 ps at the end (the gate misses on hold only), the dispatch ready groups at +23.1,
  +129.8, +31.7 and +66.2 ps of setup against -18.2 to -34.2 ps in run r10, and the port
  groups within 20.7 ps of the mean at SS and 19.5 ps at FF on the global routes (25.5 and
  19.9 ps in run r10). A1 dry run: +615.2 and +269.1 ps estimated.
- Run t8 (8 threads), 4 ps of hold margin: 354 and 327 hold endpoints in the two rounds,
  -8.6 and -4.1 ps after round 2, then -41.5 ps of setup and -4.6 ps of hold after the shift
  round and the last hold round, which have no setup repair after them.

Each repair round routed the whole block again, not only the changed nets, and the worst
paths moved by tens of ps from one route to the next (run t8: +20.2 ps on the estimate before
the reroute of round 1, -85.2 ps after it).

- Run t9 (5 threads): run t7's stage with each round's reroute incremental
  (``global_route -start_incremental`` before the repair, ``-end_incremental`` after the
  legalisation). After round 1, -14.1 and -14.8 ps; after round 2, +20.1 and 0.0 ps; hold
  0.0 ps in shift after the last hold round; no overflow. The gate passes::

     repair setup margin 20.0 ps (BVJR_GRT_SETUP_MARGIN), setup 20.1 ps at SS, hold 0.0 ps at FF
     A1 a1_credit on spare groups 247 246: A0 setup 604.6 ps at SS, hold 85.0 ps at FF; A1 estimate setup 613.9 ps, hold 92.5 ps
     A1 a1_dlp on spare groups 248: A0 setup 284.7 ps at SS, hold 40.8 ps at FF; A1 estimate setup 237.7 ps, hold 52.0 ps
     PASS

  Dispatch ready groups: +31.5, +126.1, +22.5 and +62.4 ps of setup. Port groups within
  22.5 ps of the mean at SS (release out) and 22.3 ps at FF on the global routes.

The stage now routes incrementally. Runs t7 and t9 ran at 5 and 6 threads; at the README's 8
threads the stage's figures will differ.

ECO passes
----------

Run t6 ran the three ECO passes on a 60 um window (the west end of run r10's tree, ports
kept, routed in five rounds with the register files' gaps closed, 1 marker). Pass 1 extracted
it (hold +5.0 ps at FF in both modes), put 14 hold buffers in, routed 29 nets with the gaps
closed in rounds 0, 3, 4 and 5 (23, 2, 2, 0 markers), and saved; pass 2 read pass 1's
extraction (hold +8.0 ps, no marker) and saved its start unchanged. The passes have not run
on a whole routed block.

Macro pin gaps before detailed routing
--------------------------------------

Run t0 routed run r10's global route with one M4 obstruction over each gap between
neighbouring register-file pins (0.2 um out from the edge, 24 nm from each pin). It had 52,861
markers after round 0 and 17,417 after round 1, 3,363 of them metal spacing between an
obstruction and a pin's own wire: an obstruction 60 nm tall counts as wide metal, which wants
72 nm. It was stopped in round 2.

Runs win-open, win-closed and win-ports route the west 60 um of run r10's clock tree (the ids
store pair) with five rounds. With an obstruction one wire wide on each track between the
pins, 50 nm short of the edge and 0.2 um long, the rounds leave 1 marker (a wire against the
macro's own obstruction at ``u_vrd_ids.u_store0``), against 3 without the obstructions (that
marker, and an end-of-line keep-out at ``u_vrd_ids.u_store1`` pin ``rdata_out[25]``). The first
closed trial left that end-of-line marker too: it skipped the gaps beside unconnected pins,
and every signal pin now counts.

Repeated code left
------------------

``duplicates`` over the tree pairs four places within ``flow/`` and ``eco/``, left as they are:
the rows of the ECO rounds table in ``flow/lib/eco.tcl`` (data of one shape), the opening
lines of the global-route and route stages (sources, database, dont-use list), the
legalise-and-route lines after the shift-mode and last hold rounds in the global-route stage,
and the legend and save lines of the two picture scripts, which KLayout runs as separate
scripts with no shared module.

Report excerpts of these runs (gates, repair rounds, port skew per group, router markers, the
ECO passes on the window) are in ``runs/reports/rel11_prep.txt``. No layout picture was made:
no run reached a final database.
