Design review record
====================

The first review read the statement of work and the plan alone, before design work began,
and found cases R1 to R13. A second reading of the same two documents found S1 to S6. Each
finding below is given with its failing case, its severity, the fix now in the design and
the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``) and
are defined in the testbench document, section Runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A single flow puts every descriptor in one class. Picking the head at V3, reading
       its list entry at V4 and marking the successor at V6 released one descriptor in
       four cycles, and admission fell to that rate once the slots filled.
     - high
     - The pick works on the 64 classes, each holding head and second with complete
       bits. The second moves up at the pick edge, and the next list read takes its address
       from the old second or from the previous read's data.
     - bench ``test=single_flow`` (one class at 100%); pipeline model in ``make model``
   * - R2
     - With ready defined as "count zero and head", head A stayed ready until B was marked
       head and could be picked twice. With event-set ready, B's last verdict at cycle 4
       missed B's head marking at 6 and the class stopped.
     - high
     - The head leaves at the pick edge, and class readiness comes from registered state.
     - bench ``test=joins`` (successor's last verdict 0 to 8 cycles after the pick);
       pipeline model
   * - R3
     - An accepted "drop" for slot 12 was overwritten by a later duplicate "forward",
       because the store was written at V1 before the acceptance test at V2.
     - high
     - The store is written at V3 and only for accepted verdicts.
     - bench ``test=unexpected``; message model
   * - R4
     - With a credit pool register of 16 and all credits out, a core reset restarting from
       the pool reached 32 credits when the traffic manager returned its 16. Settings also
       fell back to reset values while APB read back the programmed ones.
     - high
     - The credit count restarts at 0 and the traffic manager returns its free space; the
       pool register is removed. The APB side copies every setting again after a core
       reset.
     - bench ``test=core_reset``
   * - R5
     - A forced bank rule let each bank's occupancy drift by about 22 slots, and admission
       stalled when the forced bank was full (0.78 to 0.95 descriptors a cycle at 440 to
       500 cycles of engine latency).
     - medium
     - A write buffer per bank with a read bypass, steering by free count, and the
       latency cover stated net of the block's own cycles.
     - bench ``test=cover`` (latency close to the cover): 98.5%, not 100%, see S3
   * - R6
     - A clock trunk from the west end clocked the east port registers about 145 ps after
       the west ones, against 30 ps allowed.
     - medium
     - The clock runs to the centre of the strip and splits into two balanced arms.
     - the project's skew script on the first clock tree (run route-320: strip within
       8.3 ps, port registers up to 46.5 ps from the mean) and on the routed and extracted
       run pass5f: strip within 14.2 ps at SS, port registers within 28.2 ps at FF and
       31.9 ps at SS, over the 30 ps aimed at on seven release output registers, so this
       was open on release 1.0; sign-off's clock check passes on run pass5f. On the release
       1.1 flow, run rel11b's routed and extracted final database at commit 0a0d024, which
       gives SIGNOFF PASS: strip within 14.4 ps at SS, port registers within 23.4 ps at SS
       and 14.7 ps at FF (``runs/a0_rel11.rst``)
   * - R7
     - The turned descriptor macros had no proven pin or supply access: R90 faces their
       pins south against the core edge, and their M4 supply strips run parallel to M5.
     - medium
     - The orientation faces the pins north, M6 straps feed the strips through stacked
       vias, and a trial floorplan checks pin access, routing to the pins and the grid.
     - trial floorplan run, recorded in the runs folder: no turned orientation gave the
       pins an access point, so each bank became two upright ``fakeram_256x64``; the same
       trial then had full pin access, routing and grid
   * - R8
     - The outline was sized from synthesis alone, so scan flops, spares and taps
       started it at about 55.6% instead of 52%.
     - medium
     - The flow sizes the outline from the synthesized area plus those terms, and the
       slot count is set from the placed cell count.
     - utilization of the first placement, in the runs table
   * - R9
     - A core Gray counter cleared from 0111 to 0000 in one edge, and a ``pclk`` sample
       could read a half-cleared value and add false counts.
     - medium
     - The core counters hold through a core reset and clear only with the APB reset.
     - bench ``test=core_reset`` (resets in each ``pclk`` phase while counters move)
   * - R10
     - A clock gate that opened only on writes kept a slot array segment from seeing its
       reset, and a never-admitted slot was released after the reset.
     - medium
     - Every clock gate's enable includes the local reset, and the minimum reset length
       counts the gates.
     - bench ``test=core_reset`` and ``test=resets`` (random start states, no stale release)
   * - R11
     - Reads and writes of one macro word in one cycle were undefined, and an append that
       wrote a list entry on the edge of its read was not forwarded, so the appended slot
       was never released.
     - medium
     - The masked-write semantics are stated and modelled, and a list write on the edge
       of the read or later is forwarded.
     - bench ``test=same_word``; pipeline model
   * - R12
     - Four-entry dispatch FIFOs against a loop of about six cycles carried two
       descriptors in three cycles when every mask was 1111.
     - low
     - The FIFO depth is 8, derived from the loop in the specification.
     - bench ``test=workload`` (every mask 1111)
   * - R13
     - A 21 um spare grid gives 64 groups, 0.9% of the cell area; a ``dont_touch`` spare
       flop stops the clock tree builder.
     - low
     - About 140 groups, 10.5 um apart; the flops are not ``dont_touch``.
     - the project's spare script on the placed design (2.33% of cell area, farthest point
       13.1 um from a complete group) and on run pass5f's routed final database (2.23%,
       13.67 um); run rel11b's final database at commit 0a0d024 (SIGNOFF PASS) 2.20%, 14.14 um
   * - S1
     - After a core reset alone, an engine still returns a verdict for a record sent
       before the reset. Slot 5 is given to a new descriptor that names the same engine,
       and the old verdict is accepted for it.
     - high
     - After a core reset the core keeps ``desc_tready`` low for ``QUIET`` cycles
       (programmable, reset value 640), so old verdicts find no valid slot and are dropped
       as unexpected; the integration notes require ``QUIET`` above the longest engine
       latency.
     - bench ``test=core_reset``
   * - S2
     - The initial-pool register and the traffic manager's returned credits together gave
       64 credits for 32 buffer places after a core reset.
     - high
     - The initial-pool register is removed; credits come only from ``rel_credit``, counted
       from 16 cycles after ``rst_n`` rises, when the traffic manager may start.
     - bench ``test=core_reset``
   * - S3
     - At about 500 descriptors in flight, a run of reads to one bank forced an admission
       into that bank's write buffer, and with one read and one write every cycle the
       buffer never drained, so admission stalled.
     - medium
     - A descriptor is no longer bound to the bank of its slot number. The admission
       writes the bank that the release does not read, and the bank bit travels with the
       slot through the order classes to the release read, so the pick loop is unchanged.
       The write buffer is gone. The specification's section Descriptor banks bounds the
       cases in which admission still waits.
     - bench ``test=cover`` (100.0%), ``test=cover_varied`` (100.0%) and ``test=workload``
       (100%)
   * - S4
     - Under the A1 audit change, a reading that changed the combined result would
       forward a packet that the malware engine dropped.
     - medium
     - The interface specification states that A1 changes only the data-loss engine's
       contribution before the results are combined.
     - bench ``test=joins`` holds the case (a data-loss drop under an audit policy beside
       each other engine's drop); it runs in A1 with ``+rev=a1`` once A1 exists
   * - S5
     - Taking a new counter reference at a core reset lost the events counted between the
       last sample and the reset.
     - medium
     - No new reference at a core reset; one is taken only after an APB reset, from the
       cleared counters.
     - bench ``test=core_reset``
   * - S6
     - A 48-bit counter read as two 32-bit words could be wrong by 2^32 when the low word
       wrapped between the accesses.
     - medium
     - A read of the low word captures bits 47:32 in a holding register, which the high
       word returns; low word first.
     - bench ``test=apb`` (read order and holding register); the unit test of the APB
       block (``make unit-tests``), which presets the counters below 2^32 and crosses it at
       every position relative to the two reads

Review of the changed plan
--------------------------

This review read the statement of work, the plan and the changed documents. It
covered the changes made during design (split descriptor banks, mask-only slot state, no
credit pool, the quarantine, the counter rules and the reset lengths) and found C1 to C8.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The specification still described turned 256x128 banks while the design used two
       upright halves, and the departure from 12 macros was not recorded.
     - high
     - Specification, floorplan section, rewritten with the halves and the reason.
     - trial floorplan record; floorplan check on the placed database
   * - C2
     - The power figure named a macro that the design no longer uses, so the banks would
       get no power in the drop analysis.
     - medium
     - 2 mW per ``fakeram_256x64`` half in the sign-off limits, given as an estimate in
       the specification's section Power.
     - the project's IR model check
   * - C3
     - ``CTRL.ADMIT`` reset to 1 while the policy table has no reset value, so releases in
       the first microseconds carried undefined policies.
     - high
     - ``CTRL`` resets to 0; software writes the policies and then opens admission.
     - bench ``test=apb`` and ``test=apb_reset``
   * - C4
     - An APB reset cleared the core's settings copy and could restart or end a quarantine.
     - medium
     - The APB reset clears only the handshake flops of the receiver, and the settings
       handshake runs through it. The core takes the quarantine length from the first copy
       after a core reset; later copies change only ``ADMIT``.
     - bench ``test=quarantine_hold``, ``test=apb_reset`` and ``test=resets``
   * - C5
     - A credit window fixed to the cycle could drop the traffic manager's first credits,
       and with no pool a lost credit stalls A1 for good.
     - medium
     - The traffic manager starts 16 cycles after ``rst_n`` rises; every credit from then on
       counts.
     - bench ``test=core_reset``
   * - C6
     - The reset latency at the ports was not stated, so "no transfer during reset" could
       not be checked.
     - medium
     - Windows stated in the interface, section Resets.
     - bench ``test=core_reset`` and ``test=resets``
   * - C7
     - The positions of the halves against the register files' halos were not pinned.
     - medium
     - Halves at a quarter and three quarters of the width, register files clear in x,
       1 um halos.
     - floorplan check on the placed database
   * - C8
     - Text about the pending count did not match the mask-only slot state.
     - low
     - Documents reworded.
     - none needed

Review of the second floorplan revision
---------------------------------------

This review read the requirements, the plan, the run records, the layout pictures, the flow
scripts and the macro abstracts after runs a0-320, drt-trial, the floorplan trials and
a0-stag, and ran nothing. It found F1 to F5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A bank on the south edge meeting a register file on the north edge leaves no common
       band (42.0 + 33.6 um is the core height), so every east-west wire jogs through the
       gap between them.
     - high
     - Every SRAM on the north edge was tried (the central arrangement) and lost on the
       central units' floor; a third arrangement is named. Open.
     - runs central-trial and base-trial; run pass1, whose markers lie 99% in the two passes
   * - F2
     - The pin placer packed the engines' pins over the banks and at the centre, away from
       their stores.
     - high
     - Engine pins placed one by one over the free parts of each quarter, clear of every
       macro's span.
     - run pass1; floorplan check with the bad case ``engine_pin_over_bank``
   * - F3
     - The flow's gate for detailed routing differed from the plan and kept no margin for A1.
     - high
     - The flow's gate is the plan's, with the global route at the platform's 0.25
       adjustment by default, and ``make signoff`` reports its misses. The stop test now sits
       between registers (G2), and the A1 dry run at global route gives the credit change
       +613.2 ps in run pass3a, against 87 ps lost on the loop in run pass1. The gate's setup
       and hold floors are still missed (run pass3a: -14.6 and -7.4 ps; runs pass3 and pass5,
       from the same placement and clock tree, -34.2 and -8.8 ps against -19.7 and -12.1 ps;
       run r10 repeats run pass3's figures on one machine under either command, so the two
       differ by machine). Read cell by cell in run r10, the ready paths carry a hold buffer
       on the port's own net, and every stage chose the budgets' reference register before
       its parasitics stood; the clock and global-route stages now keep the ready nets from
       repair, read the SDC after their estimates and repair hold to a margin
       (``runs/a0_rel11_prep.rst``). Runs rel11a and rel11b pass the gate at 8 threads
       (setup +20.1 ps, hold 0.0 ps, no overflow, A1 dry run +613.9 and +237.7 ps), and
       run rel11b at commit 0a0d024 gives SIGNOFF PASS with the gate passed.
     - runs pass1, pass3a, pass3 and pass5, rel11a and rel11b (``7_grt_gate.txt``, A1 dry run)
   * - F4
     - The order classes' gated head registers were clocked 93 ps early against a plain
       register.
     - medium
     - Measured again (55 to 86 ps in run pass1, 64.8 ps on ``app_valid`` in base-trial).
       Run clock-7 ported run clock-3's balancing of each gate against its partner
       registers to the stacked floorplan: the 20 worst paths into gated head registers went
       from -104.2..-65.6 to -70.4..-61.6 ps of capture minus launch (derated), port skew
       stayed within 30 ps (26.4 and 25.0 ps), but setup moved from +2.5 to +1.9 ps and shift
       mode took 73 hold buffers. The pick loop's worst paths run between plain registers
       (``head_valid`` to ``u_credit.count``, -72 ps), which the balancing does not move, so
       it was not taken into the flow. Open.
     - runs pass1, base-trial, clock-3 and clock-7 (``runs/scripts/order_skew.tcl``)
   * - F5
     - A central row of banks would leave a 33.6 um neck for the central units.
     - medium
     - The central arrangement put the banks beside a full-height central column instead;
       the central units (6,085 um2) still did not fit the 4,000 um2 planned for them.
     - run central-trial

Review of the third floorplan revision
--------------------------------------

This review read the plan's third revision (stacked columns) against run pass1, the central
trial and the macro abstracts, and ran nothing. It found G1 to G4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A fence 70 um wide under the next-slot list holds 4,817 um2 for about 3,300 um2 of
       cells, and the placer also takes the 1,711 um2 of pin-face blockages off the region,
       which leaves a fill of 106% (GPL-0301). The central region at x 89 to 282 um would be
       56% full with the mal and dlp logic.
     - high
     - The fence is 110 um wide and full height, with the next-slot list and the policy macro
       in its group, and the columns stand at x 45 and 295 um, so the central region is
       216.6 um wide.
     - trials stacked-1 to stacked-4 (fence fill 0.42, no GPL-0301, 43% of the central region
       taken after placement), runs pass2 and pass3 (routed clean, sign-off's routing, DRC
       and LVS checks pass)
   * - G2
     - The stop-test paths of run pass1 went from +62.1 ps at global route to +5.6 ps
       extracted and -81.9 ps in A1, and the pick loop cannot keep the +123 ps at global route
       that this asks for.
     - high
     - The credit unit registers the stop test a cycle ahead for both outcomes of the pick,
       so A1's gates lie between registers (an RTL change after freeze with this finding as
       its reason). Four spare groups stand beside the stop test and the release combine, and
       the global-route gate runs the A1 dry run.
     - ``make credit-proof`` (equivalence in A0 and A1, with a bad case), the bench, coverage
       and mutants on the new RTL, and the A1 dry runs of runs pass2 and pass3 (+612.7 ps at
       global route, +619.7 ps on run pass3's extracted final database), and the A1 spare
       choice on run pass5's ECO database (+611.3 ps in A0, +621.0 ps estimated in A1)
   * - G3
     - A bank half's top VDD strip on M4 (y 41.856 to 41.952 um) and a stacked register
       file's bottom VSS strip would stand 48 nm apart against 72 nm in the 280-row core.
     - medium
     - The stacked core has 281 rows (75.87 um) and is 367.632 um wide, so each store stands
       0.240 um above its bank with its pins on tracks. The floorplan check refuses a macro
       less than 0.072 um above another.
     - floorplan check target ``stacks`` with the bad case ``store_on_bank``; trials stacked-1
       to stacked-4, runs pass2 and pass3 (sign-off's macro checks find no overlap)
   * - G4
     - The trial had no baseline at the 0.25 adjustment: run pass1's own global route ran at
       0.0 and its route at 0.25 never ended.
     - medium
     - Both floorplans' clock-tree databases are routed by the probe at 0.25 with 0 and 30
       extra rounds under a time cap, with the clock rules taken off so that the route ends,
       and compared by overflow and by the usage of each layer over the columns.
     - probes on run pass1's and run pass2's ``6_cts.odb`` (run record of pass2); runs
       list-west, pass3a and pass3 route at 0.25 with no overflow
