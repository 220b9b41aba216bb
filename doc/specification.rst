Bizerte-VJR specification
=========================

Bizerte-VJR is the verdict join and release block of a firewall chip. It holds each
classified packet descriptor in one of ``NSLOTS`` slots, sends a dispatch record to every
inspection engine named in the descriptor's engine mask, joins the verdicts that come back,
and releases the descriptor to the traffic manager once all of its verdicts are in and it is
the oldest descriptor of its order class. The chip has two copies, one per packet pipeline.
The block is built in ASAP7 for a 900 MHz core clock at the slow corner.

What is seen at the ports and registers is in the interface specification. The units, their
pipeline and the signals between them are in the microarchitecture document. This document
covers the reasons: sizes, budgets, floorplan, clocking, resets, power, test and the
respin.

Function in brief
-----------------

A descriptor arrives as one 128-bit AXI4-Stream beat. The block gives it a free slot, stores
it in whichever descriptor bank the release does not read in that cycle, appends the slot to
the descriptor's order class, loads the slot's expected-engine mask, and queues an 88-bit
dispatch record for each engine in the mask. Each engine returns a 41-bit verdict carrying
the slot number. An accepted verdict is stored and clears its engine's bit. The pending count
of a slot is the number of bits left in its mask, so the slot array keeps no separate
counter: up to four verdicts on one slot in one cycle each clear their own bit, and the
slot is complete when the mask reaches zero. Each of the 64 order classes releases only its head, so
a complete descriptor waits for the older ones of its class. The release unit picks a
complete head by round robin against the traffic manager's credits, reads the descriptor,
its verdicts and its policy entry in one cycle, combines them and sends a 160-bit release.

For example, with a single flow every descriptor lands in one class. Verdicts may complete
descriptor 12 before descriptor 11, but 12 leaves only after 11, and once both are complete
they leave on consecutive cycles.

Throughput is one descriptor in and one release out per cycle.

Slot count and latency cover
----------------------------

``NSLOTS`` may be set from 320 to 512 and is planned at 512. Slot numbers stay 9 bits wide
and the memories keep their full size at every count. Engine latency is counted from the
``clk`` edge at which the engine takes the dispatch record to the edge at which the block
takes its verdict. A slot is held from its admission (A1) to its release read (V5), which is
that latency plus the block's own cycles: 4 from the admission to the dispatch take (A1 to
A3 and the dispatch port register), and about 6 from the verdict's take to the free slot
(V0 to V5 and the free-map turnaround). At one descriptor a cycle, NSLOTS slots therefore
cover an engine latency of about NSLOTS - 10 cycles, 502 cycles or 558 ns at 512 slots. The
cover scales with the count (310 cycles at 320 slots).

The slot count is set after the first synthesis so that the block comes nearest to 50,000
standard cells as placed. The figure and the setting are recorded in the runs table and in
the section Sizing record below.

Descriptor banks
----------------

Each bank is a single-port macro of 256 rows, so in one cycle a bank can take either the
admission write or the release read. The release read is fixed by the pick one cycle ahead,
so the allocator knows which bank is read at each edge, and the admission writes the other
one. A descriptor's bank is therefore chosen at its admission and not given by its slot
number. The bank bit travels with the slot through the order classes (in the head and
second registers and in bit 15 of the next-slot entry) and comes back with the pick, so the
release read addresses its bank without a lookup.

The two banks hold 512 rows for ``NSLOTS`` descriptors. The row of a slot in each bank is
fixed, and each bank shares ``NSLOTS`` - 256 of its rows between two slots, which then
never lie in that bank together. Bank 0 pairs odd slots and bank 1 pairs even slots, so no
slot shares a row in both banks. At 320 slots the rows are:

.. list-table::
   :header-rows: 1

   * - bank
     - shared rows 0 to 63
     - rows 64 to 95
     - rows 96 to 255
   * - 0
     - slots 1 and 3, 5 and 7, up to 253 and 255 (row is slot / 4)
     - odd slots 257 to 319
     - even slots 0 to 318
   * - 1
     - slots 0 and 2, 4 and 6, up to 252 and 254 (row is slot / 4)
     - even slots 256 to 318
     - odd slots 1 to 319

The allocator keeps one candidate slot for each bank, a free slot whose row in that bank is
free. Bank 0 looks first among the even slots, which have rows of their own there, and bank 1
among the odd slots, each from the lowest number. A bank thus uses its shared rows last,
and those slots stay free for the other bank, where they have rows of their own. A slot
leaves the free list when it becomes a candidate, and a bank's candidate holds its shared
row from then on, so the search needs no mask of the candidates. When the search finds
nothing, a slot read at that edge becomes the candidate at once in the bank it was read
from, and in the other bank if it has a row of its own there. When no read
decides, the allocator steers by the free count, which keeps the banks balanced. At 320
slots and a low rate, for example, consecutive admissions take slots 0, 1, 2 and 3,
alternately in banks 0 and 1.

The admission waits in a cycle in which the bank that is not read has no usable slot. This
happens in two cases:

- The bank is full. The other bank then holds the rest of the descriptors in flight, 64
  when all 320 slots are taken, and admission waits only in cycles that read it. A read of
  the full bank, or a cycle without a read, lets the admission write the other bank. Each
  waiting cycle takes a descriptor out of the other bank and puts none in, so a full bank
  stops admission for at most ``NSLOTS`` - 256 cycles in a row. Filling a bank from an even
  split needs about 96 more releases from the other bank than from this one, since every
  release from one bank lets an admission into the other.
- Every free slot shares its row in that bank with a descriptor that lies there. The 192
  slots with rows of their own in that bank are then all in flight, so this is seen only
  near the cover. The bench's ``test=cover`` draws engine latencies from ``NSLOTS`` - 116 to
  ``NSLOTS`` - 16 cycles, and a verdict that waits behind another at its engine's port is
  taken later, so the latencies taken span ``NSLOTS`` - 116 to ``NSLOTS`` (the run prints
  204 to 320 cycles with seed 1). It measures 100.0%, a descriptor admitted in every cycle of
  its window. With
  latencies closer to the cover, where fewer than about five slots stay free, this case
  still costs some admission cycles. The bench has no run there.

At ``NSLOTS`` 512 every row is shared and both banks pair the same slots. A slot read from
one bank is then barred from the other while its partner is in flight, and admission near
the cover waits more often than at 320. The bench runs at 320 slots only, and the larger
counts are not verified by it.

Order classes and the pick loop
-------------------------------

Each class keeps its head, the slot after it (the second) and its tail in flip-flops, each
with its policy index and a complete bit that follows the slot array's completion reports.
The rest of a class is the next-slot list, one 16-bit entry per slot in a two-port register
file. When a head is picked it leaves at that edge, the second becomes the head, and the
list read for the new second is issued with its address taken from the old second, or
straight from the previous list read's data when the class is picked on consecutive
cycles. One class can therefore release every cycle. Readiness of a class is computed from
registered state only, so a head can never be picked twice and a successor that completes
in any cycle around its predecessor's pick is never lost.

A list write on the same edge as the read of that entry, or later, is forwarded to the
read. The register file itself returns the old value of written bits when one word is read
and written on one edge, and the design relies on that only where two slots share a word.

The order classes and the pick loop were modelled in Murphi before their RTL was written:
one model of the messages at the ports and one of the pipeline cycle by cycle. ``make
model`` runs both. What they cover, what they leave out and what they found is in the
model documents beside them.

Credits
-------

The credit count is 0 after a core reset and grows with each ``rel_credit``. There is no
initial-pool register, since the traffic manager returns its free space after a reset and
a register value would be counted a second time. The traffic manager keeps ``rel_credit``
low until 16 ``clk`` cycles after ``rst_n`` rises, which is later than the last edge at
which the block's credit register can still be in reset (about 6 edges, since the
synchroniser may see the rising pin one edge late). With no initial pool, a lost credit
would be lost until the next reset, and in A1 a traffic manager with five places would then
stall for good, so the start is fixed with margin instead of to the cycle. The count is 8 bits wide. In A0 the pick
runs while the count is above 0; A1 raises that stop level to 4.

The stop test is kept off the pick loop. At every edge the count can take one of two
values, the count kept (the count plus a returned credit) or the count taken (one less), and
the pick only chooses between them late in the cycle. The credit unit tests both values
against the stop level in the cycle before that edge and registers both results together
with the pick. In the next cycle ``credit_ok`` is the result for the value that was loaded,
so it equals the test of the count register cycle for cycle, and a credit returned at edge k
still allows a pick at edge k + 2. The test registers are cleared with the count, so no pick
is allowed after a reset until a credit has come back. The pick loop then holds only a 2:1
select between registers. Each test has a high term (any of bits 7:3 set) and a low term on
bits 2:0, and each low term is a kit cell of its own (``OR3x1``), so that synthesis can
neither share it with the borrow of the count taken nor go round it. The registered test is
proved equal to the test of the count register at the unit's output, for every input
sequence after a reset, in A0 and in A1 (``make credit-proof``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - corner
     - uncertainty (setup, hold)
   * - ``clk``
     - 1.111 ns
     - SS 0.63 V 100 C for setup, FF 0.77 V 0 C for hold
     - 30 ps, 8 ps
   * - ``pclk``
     - 10 ns
     - as ``clk``
     - 30 ps, 8 ps
   * - both, ``shift`` mode
     - 10 ns
     - as above
     - 30 ps, 8 ps

``clk`` and ``pclk`` are asynchronous. Every signal between them passes a two-stage
``bvjr_sync``. Requests and acknowledges are synchronised single bits, the data that they
qualify is held stable from before the request until the acknowledge falls, and the event
counts cross as 8-bit Gray codes. Each crossing is bounded in the constraints by a maximum
delay of one ``clk`` period without clock latency, with no hold check, so that the held data
arrives before the synchronised request.

``clk`` enters on the west edge and is carried to the centre of the strip, where it splits
into two balanced arms that feed regional trees. A trunk fed from the west end would clock
the east end about 145 ps later than the west end (about 0.6 ps per um at SS over 240 um),
against the 30 ps allowed at ASAP7 port registers. The macros' clock pins hang on the
register tree. The skew and insertion delay at the port registers are measured by the
project's own script after the clock tree is built.

Port budgets
------------

The external delays are fixed by the neighbouring blocks and count from the mean clock
arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside
     - left inside at SS (1111 ps less 30 ps uncertainty)
   * - verdict inputs, ``E_disp_ready``
     - 550 ps in
     - 531 ps to the pin register
   * - descriptor inputs, ``rel_credit``
     - 420 ps in
     - 661 ps
   * - dispatch outputs, ``E_vrd_ready``
     - 550 ps out
     - 531 ps from the output register
   * - release outputs, ``desc_tready``
     - 480 ps out
     - 601 ps
   * - APB
     - 4 ns in and out of 10 ns
     - 5.97 ns

Every port is registered next to its pin, so each budget holds one wire and a buffer or two.
``E_disp_ready`` drives the enable of the dispatch output register and the FIFO pop, which is
why its budget is that of the verdict inputs.

Resets
------

The kit's scan flops have no asynchronous reset, so each raw reset is sampled by a
two-stage ``bvjr_reset_sync`` and distributed through one more register stage, and each
unit registers it once more. The local reset forces every clock gate open, so gated state
sees its reset edges. A core reset reaches every core flop 4 ``clk`` edges after ``rst_n``
is sampled low, and the APB side sees it after a two-stage synchroniser on ``pclk``.

The minimum lengths follow from that:

- ``rst_n`` must stay low for 64 ``clk`` cycles (71 ns). The core needs 5 edges to reset every
  stage, the dispatch FIFOs and the class table's gates included. The APB side needs about
  3 ``pclk`` cycles (30 ns) to see the reset, which it must do so that it copies the settings
  again and answers policy accesses with an error. 64 cycles covers both with margin at the
  nominal clocks, and the interface states the 4 ``pclk`` cycles as well.
- ``presetn`` must stay low for 4 ``pclk`` cycles (40 ns). The APB side needs 3 edges. The
  core's Gray counters are cleared through a ``clk`` synchroniser of ``presetn``, which takes
  4 ``clk`` edges, well inside the 40 ns, so the APB side leaves reset with reference 0 while the
  core counters already read 0.

A core reset alone clears every slot, class, FIFO, pipeline stage and the credit count. It
keeps the event counters, so that no count is lost or invented (a Gray counter cleared at
one edge can be sampled half cleared). After the reset the APB side copies ``CTRL`` and
``QUIET`` to the core again, and the core then holds admission closed for ``QUIET`` cycles so
that verdicts for records sent before the reset drain as unexpected. A verdict carries only
the slot number, so a stale verdict that arrived after the quarantine would be taken for
the slot's new descriptor. The integration notes therefore require ``QUIET`` to exceed the
longest engine latency. The reset value 0x280 (640 cycles, 711 ns) exceeds the 558 ns
cover of 512 slots.

An APB reset alone clears ``CTRL``, ``QUIET``, the counters and a policy access in flight, and
then copies the reset values of the settings to the core. ``CTRL.ADMIT`` resets to 0, so
admission closes until software opens it again; admitted descriptors are still released.
The settings handshake runs through the APB reset, so a copy in flight completes first. The
reset clears only the handshake flops of the core's settings receiver, not the core's copy
or its quarantine. The core takes the quarantine length from the first copy after a core
reset, and later copies change only ``ADMIT``, so an APB reset during a quarantine neither
restarts nor ends it, and lengthens it only when it begins within 5 ``pclk`` cycles after
``rst_n`` rises (interface specification, Resets).
``CTRL.ADMIT`` resets to 0 because the policy table has no reset value: software writes the
policies first and then opens admission.

Event counters
--------------

Each event has an 8-bit Gray counter in the core. The APB side samples it through
synchronisers every ``pclk`` cycle and adds the difference to a 48-bit counter. At most one
event a ``clk`` cycle and 9 ``clk`` cycles per ``pclk`` cycle leave the difference far below
256. The APB side never takes a new reference at a core reset, since the core counters hold
their value through it. A 48-bit counter is read low word first, and the read of the low
word captures bits 47:32 in the holding register, so the two halves belong together.

Floorplan
---------

The outline is a strip five times as wide as it is tall, between the inspection engines to
the north and the packet memory and traffic manager to the south.

.. code-block:: text

   north:  IDS pins [RF][RF] | MAL pins [RF][RF] | DLP pins [RF][RF] | APP pins [RF][RF]
   west    APB, stats,        slot array, pick, order classes, next-slot RF
   pins    reset sync  [desc bank 0]  ingress, release, policy  [desc bank 1]
   south:                         desc_* and rel_* pins

The outline is computed by the flow from the synthesized cell area, except in the stacked
arrangement below, which has a fixed one. The estimate before synthesis was:

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - standard cells (50,000 at about 0.11 um2)
     - 5,500 um2
   * - scan flop swap (about 7,500 flops at 0.073 um2)
     - 540 um2
   * - spare groups and taps
     - 210 um2
   * - macros: 4 x 16.72 x 42.0, 9 x 8.36 x 33.6, 1 x 14.63 x 6.0
     - 5,425 um2

At 52% starting utilization of the area outside the macros, spares included, the core is
about 6,250 / 0.52 + 5,425 = 17,400 um2 plus the halos and channels that the macros cost,
about 22,500 um2, or 335 x 67 um at 5:1. The measured figures are in the runs table.

For the frozen netlist (run a0-320) the flow derives the outline as follows. This outline is
the goal for the die area from here on.

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - synthesized cells
     - 7,945.8 um2
   * - scan flop swap (10,968 flops)
     - 799.6 um2
   * - spare groups (216) and taps
     - 337.9 um2
   * - macros
     - 5,424.8 um2
   * - core at 52%, on the row and track grid
     - 27,891.0 um2 (368.928 x 75.600 um)
   * - die, with the 2.16 um margin
     - 29,830.0 um2 (373.248 x 79.920 um)

The kit's ``fakeram_256x128`` is 84 um tall, more than the strip's height. Turned by 90
degrees its pins could not be reached in any orientation tried (the trial floorplan record in
the runs folder gives the cause), so each descriptor bank is two ``fakeram_256x64`` halves
(16.72 x 42.0 um) with shared address and controls, which stand upright. The area is the same
(2,809 um2 for both banks). The two halves of a bank stand back to back on the south edge at
a quarter and three quarters of the width, where two engine quarters meet, so the register
files above them lie clear in x (42.0 + 33.6 um is more than the strip's height). Their M4
supply strips run east to west and the M5 straps of the cell grid reach them as on the
other upright macros. The nine register files stand flush with the north edge, two in each
engine's quarter and the next-slot list in the north centre beside the pick. The policy
macro sits in the south centre with its pins to the east. The engines' pins lie on the north
edge in engine order, ``desc_*`` pins west of the policy macro and ``rel_*`` pins east of it
on the south edge, and APB, clocks, resets and scan on the west edge. Each engine's dispatch
and verdict pins stay in its own quarter and at least 1 um clear of the x-span of every
macro, the banks included wherever they stand, so that the port registers behind them are
not placed in the band above a bank. Pins are on M4 (west) and M5 (north and south).
Signals use M1 to M7.

Where a bank on the south edge meets the store pair of the next engine quarter on the north
edge, the cell band changes edge, and every east-west wire of the band passes through the gap
between the two macros beside both pin faces. The detailed router's markers of the first
routed runs gathered in these two passes. We tried the other arrangement, every SRAM in one
row on the north edge with the banks at the same x, against the staggered one with the
placement density in the two passes capped at 40% (runs row-trial and stag-trial in the runs
folder). The row arrangement placed the slot array and the order classes farther from the
next-slot list and stood at -68.6 ps of setup after the clock tree, against +2.0 ps for the
staggered one, so A0 keeps the staggered arrangement with the capped passes. The placer's
density target is set just above the fill of the area outside the macros, padding included,
so that cells do not gather in clusters, and every cell has one site of padding on each side.
In run a0-stag this spread raised the global-route demand by a third against run a0-320, so
the target is still open.

The order of the sections along the strip follows the buses between the units. Widths are
counted from the RTL, one way unless both are given.

.. list-table::
   :header-rows: 1

   * - between
     - signals
     - bits
   * - ingress and allocator
     - ``take``, ``take_data`` one way, ``cand_valid``, ``cand_slot`` back
     - 129, 10
   * - allocator and each descriptor bank
     - ``ce``, ``we``, address and write data to both halves, read data back
     - 138, 128
   * - allocator and release
     - ``desc_rdata``
     - 128
   * - ingress and the four dispatch FIFOs
     - ``adm_valid`` and ``adm_record`` to all, an ``adm_mask`` bit to each, ``disp_pop`` back
     - 89 shared, 1 and 1 each
   * - ingress and slot array, order classes
     - ``adm_valid``, ``adm_slot``, ``adm_mask`` to both, class and policy to the order classes
     - 14 shared, 12
   * - each verdict input and slot array
     - ``vrd_valid``, ``vrd_slot``, ``vrd_accept`` back
     - 10, 1
   * - pick and the verdict inputs, allocator, slot array
     - ``pick_valid``, ``pick_slot``
     - 10 shared
   * - each verdict input and release
     - ``vrd_rdata``
     - 32
   * - each verdict input and each of its stores
     - write port, read address, read data back
     - 144, 64
   * - slot array and order classes
     - ``done_valid``, ``done_slot``, and the look-up of one slot
     - 40, 9 and 1
   * - order classes and pick
     - ``class_ready`` and the grant's slot, policy and bank, ``pick_grant`` back
     - 80, 64
   * - order classes and next-slot list
     - write port, read address, read data back
     - 144, 64
   * - release and policy macro
     - ``ce``, ``we``, address and write data, read data back
     - 36, 28
   * - APB and release
     - policy access request and its answer
     - 36, 29
   * - statistics and the other units
     - ``admit_open``, three events of the central units and two of each engine
     - 1, 3, 2

Each engine therefore exchanges 45 signals of its own with the central units and reads 99
that all four share, while each descriptor bank exchanges 266 with the allocator. The
descriptor buses are the widest traffic of the block, and the floorplan must keep them short
first. The table below counts the signals that cross each cut between two sections, with every
unit in its own section and APB and statistics at the west end. The staggered arrangement
runs each bank's 266 signals across an engine section to the centre. The central arrangement
stands the banks beside the column of the central units, so those signals cross one cut, and
only the engines' own and shared signals cross the engine sections.

.. list-table::
   :header-rows: 1

   * - cut, west to east
     - staggered
     - central
   * - 1
     - 77 (APB | ids)
     - 77 (APB | ids)
   * - 2
     - 219 (ids | bank 0)
     - 219 (ids | mal)
   * - 3
     - 485 (bank 0 | mal)
     - 262 (mal | bank 0)
   * - 4
     - 528 (mal | centre)
     - 528 (bank 0 | centre)
   * - 5
     - 459 (centre | dlp)
     - 459 (centre | bank 1)
   * - 6
     - 412 (dlp | bank 1)
     - 193 (bank 1 | dlp)
   * - 7
     - 146 (bank 1 | app)
     - 146 (dlp | app)

In the stacked arrangement described below, each bank and the store pair on it form a column
of the full height, and every signal between an end section and the central region crosses
one. The macros block M1 to M4, so over a column only M6 runs east to west. The table counts
the signals across the full-height part of each column (the inner bank half and the store pair
on it) against the M6 tracks over it. The first count adds up the buses of the table above,
with the ids logic, APB, statistics and the reset synchronisers west of column 0, the app logic
east of column 1, and the mal and dlp logic in the central region. The placed count takes the
nets of a placed database that have pins on both sides of the column. The core is 75.87 um
tall, which gives 1,185 M6 tracks at the 0.064 um pitch. The 28 M6 straps (0.288 um wide, a
pair every 5.4 um) and the 0.072 um that wide M6 needs beside them take 186, which leaves 999,
or 749 at the 0.25 layer adjustment of global routing. The 68 tracks over the die margins are
not counted.

.. list-table::
   :header-rows: 1

   * - signals across
     - column 0
     - column 1
   * - outer bank half and allocator
     - 138 (bank 0, low half)
     - 138 (bank 1, high half)
   * - outer store and its verdict input
     - 208 (mal store 0)
     - 208 (dlp store 1)
   * - end engine and central units, own and shared
     - 144 (ids)
     - 144 (app)
   * - APB and release
     - 65
     - 0
   * - statistics and the other units
     - 10
     - 2
   * - first count, share of the 749 tracks
     - 565, 75%
     - 492, 66%
   * - placed count, run stacked-4
     - 513, 68%
     - 518, 69%

The placed count of run stacked-4 is lower than the first count on the store side, because
both stores of a pair share their 144 inputs (write port and read address) and part of the
engine's logic sits in the notch beside the outer store. It also holds signals that the first
count leaves out, from central cells placed west of column 0 and dlp cells placed east of
column 1.

Every SRAM has all its signal pins on one face, west in R0 and east in MY. Each engine's store
pair stands back to back with store 0 facing west and store 1 facing east, both into the
engine's own section. Each bank is two halves back to back, so one half of each bank faces
away from the allocator, and its 138 signals go round the bank, 276 in all in either
arrangement.

.. list-table::
   :header-rows: 1

   * - macro
     - staggered, face and what it looks at
     - central, face and what it looks at
     - stacked, face and what it looks at
   * - bank 0, low half
     - west, ids section (138 signals go round)
     - west, mal section (138 signals go round)
     - west, west end section (138 signals cross column 0)
   * - bank 0, high half
     - east, mal section, with the centre beyond it
     - east, central column
     - east, central region
   * - bank 1, low half
     - west, dlp section, with the centre beyond it
     - west, central column
     - west, central region
   * - bank 1, high half
     - east, app section (138 signals go round)
     - east, dlp section (138 signals go round)
     - east, east end section (138 signals cross column 1)
   * - store 0 and store 1 of each engine
     - west and east, own section
     - west and east, own section
     - ids and app as in the staggered arrangement; mal store 0 west into the notch above
       bank 0's low half, mal store 1 east into the central region; dlp store 0 west into the
       central region, dlp store 1 east into the notch above bank 1's high half
   * - next-slot list
     - west, order classes
     - west, central column, facing the high half of bank 0 across 14 um
     - west, order classes
   * - policy macro
     - east, release and the ``rel_*`` pins
     - east, release and the ``rel_*`` pins
     - east, release and the ``rel_*`` pins

The central arrangement (``floorplan_arrangement central``, set by ``BVJR_ARRANGEMENT``)
stands every SRAM on the north edge. The two banks flank a column in the middle of the strip,
36.65 um wide in run central-trial, which holds the next-slot list on the north edge, the
policy macro on the south edge and the ``desc_*`` and ``rel_*`` pins on every M5 track on
either side of the policy macro. The column is no wider because the mal and dlp quarters must
still hold their store pair and their 133 pins beside bank 0 and bank 1. The mal and dlp store
pairs stand 6 um inside the outer end of their quarters, and the ids and app pairs in the
middle of theirs. Each engine's pins are spread over the parts of its quarter that no macro
and no part of the column spans.

Each engine's logic is held during global placement in a region of its own, the north part of
its quarter with its store pair, down to 10 um above the south edge in the mal and dlp
quarters and 41 um in the ids and app quarters. The global placer takes a region as its
bounding box and sees neither the other groups nor the macros inside it unless they belong to
the same group, so every region is one rectangle and holds its own store pair. The central
units are 44,540 cells and 6,085 um2 after the scan swap in run central-trial, 70% of the cell
area, and not the 4,000 um2 of floor that the arrangement was drawn for. The column holds about
2,300 um2 of free floor, so the central units take every cell site outside the engines'
regions: the column, the band along the south edge under the banks and the engines' sections,
and the west end, which they share with APB, statistics and the reset synchronisers. The
regions are lifted after global placement, because the clock, hold and repair buffers and the
spare groups join no group and the detailed placer would keep them out of every region.

Runs base-trial and central-trial compared the two arrangements at global route (record of
the central floorplan trial in the runs folder), and A0 keeps the staggered one. With every
SRAM on the north edge, the central units, 70% of the cells, spread along a band 33.6 to
42 um tall from one end of the strip to the other. The pick loop then missed setup by 214 ps
after placement and 381 ps after the clock tree, against -0.4 ps and -60 ps in the staggered
arrangement, and the first global route at 0.25 asked for half as much again of the routing
(1,648,222 units against 1,084,755). The staggered arrangement misses the gate too. Its global
route at 0.25 left overflow over the mal and dlp store pairs after 30 extra rounds, and after
global-route repair at no adjustment it stood at -17.5 ps of setup, on the pick loop, and
-7.2 ps of hold. The arrangement to try next is the staggered one with the order classes,
pick and credit held in one rectangle of full height under the next-slot list, and the mal and
dlp store pairs at the outer ends of their quarters, so that no store pair stands over the band
between a bank and the centre.

The stacked arrangement (``floorplan_arrangement stacked``) gives the central units the full
height without a north row. The mal store pair stands on the high half of bank 0 and the dlp
store pair on the low half of bank 1, so that each bank and its pair form a column of the full
height, with the banks flush with the south edge and the stores with the north edge.

.. code-block:: text

   north:  IDS pins                  MAL pins  [next]      DLP pins                  APP pins
           [RF][RF]     notch[RF|RF]                                 [RF|RF]notch    [RF][RF]
   west    APB, stats,  [ L  | H  ]   order fence, the list          [ L  | H  ]    app
   pins    reset sync,    bank 0      at its west end; other           bank 1
           ids                        central units, mal, dlp
   south:                             desc_* [policy] rel_*

The inner faces (bank 0's high half, mal store 1, dlp store 0 and bank 1's low half) look into
the central region between the columns. The outer faces look into the notch above the bank's
other half and the end section beyond it. The central region holds no macro but the next-slot
list on the north edge at the west end of the order fence, its pins facing east into the
fence, and the policy macro in the south centre. It must take the central
units and the mal and dlp logic at no more than about half of its area, which leaves room for
the clock tree and hold buffers. The columns' west edges stand at x 45.0 and 295.0 um (core
coordinates), so the region is 216.6 um wide (16,430 um2), and those cells take 7,134 um2 of
it (43%) after placement in run stacked-4. The end sections give up the width: 45.0 um in the
west and 39.2 um in the east. The ids and app store pairs stand in the middle of their end
sections on the north edge, and APB, statistics and the reset synchronisers take the west end.

A bank and a store cannot abut. 42.0 + 33.6 um is exactly 280 rows, and abutted, the bank's
top VDD strip on M4 (41.856 to 41.952 um in the macro) and the store's bottom VSS strip (0 to
0.096 um) would stand 48 nm apart, where M4 wider than 25 nm needs 72 nm. The stacked outline
is therefore fixed at 281 rows (75.870 um) and 367.632 um, with the 2.16 um core margin, and is
not derived from the cell area. The die is 371.952 x 80.190 um (29,827 um2, inside the goal
of 29,830 um2). Its north edge is off the M4 track grid, so the stores stand 0.030 um below it
with their pins on tracks, 0.240 um clear of the bank under them. The floorplan check requires
every macro that stands on another to keep at least 0.072 um clear of it. For the frozen
netlist the flow prints:

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - synthesized cells
     - 7,945.8 um2
   * - scan flop swap (10,968 flops)
     - 799.6 um2
   * - spare groups (216) and taps (about 4,777)
     - 340.9 um2
   * - macros
     - 5,424.8 um2
   * - fixed core, 367.632 x 75.870 um
     - 27,892.2 um2, 52.0% utilization (52.5% after placement in run stacked-4)

During global placement the order classes, pick and credit (24,055 cells and 3,268 um2 in
run stacked-4) are held in one rectangle of the full height, 110 um wide and centred in the
central region, with the next-slot list at its west end and the next-slot list and the policy macro in their group so that the placer
sees them. About 90 um would hold the cells at the placement density, but the placer takes the
area of every blockage in the core (1,710 um2 of pin-face blockages) off the region before its
utilization check, which refuses a narrower fence (GPL-0301). Every other cell stays outside
regions, and the placement stage lifts the fence after global placement, as in the central
arrangement.

The engines' pins are spread over their own sections of the north edge, in engine order and
clear of every macro's span: ids over the west end section, mal between column 0 and the
fence, dlp between the fence and column 1, and app over the east end section. The app pins
have 18.4 um of free edge and sit on every second M5 track, the densest of the four. The
``desc_*`` and ``rel_*`` pins lie west and east of the policy macro, between the columns.
Within each engine's pins, ``E_disp_ready`` and ``E_disp_valid`` stand in the middle of the
``E_disp_data`` pins, and ``E_vrd_ready`` and ``E_vrd_valid`` in the middle of the
``E_vrd_data`` pins, since each reaches every data register of its port.

Each dispatch unit is held to its pins after global placement. ``E_disp_ready`` reaches the
88 output registers and the read pointer through the pop, and synthesis merges the pop into
the FIFO's read mux, so the ready path is as long as the distance from the pins to wherever
the placer puts the FIFO. Left free, the placer spread the dlp FIFO from x 109 to 319 um,
with its read mux 130 um west of the dlp pins, and run list-west missed setup at global
route by 58.1 ps on that path. The placement stage therefore moves every register of the
unit into the x span of the engine's dispatch pins when it lies more than 30 um beyond that
span, keeping its height and its order in x, together with every cell that feeds a register
of the unit other than the FIFO entries (traced back to registers and ports). Detailed
placement then legalises them. The entries are moved, but not the admission record's wires
in front of them, which all four engines share. Fences under the pins were tried first and
dropped: the placer takes every partial blockage of the core (855 um2 at their density) off
each fence's area, so each fence needed about 1,600 um2 and four of them pushed the central
units apart (setup -142 ps after placement), and one fence for dlp alone made global
placement diverge (GPL-0305). Only the mal and dlp units are moved. The ids and app pins
stand on both sides of their store pair, so cells moved into that span piled onto the
stores, detailed placement pushed spare groups apart, and the spare check found a point
17.65 um from a complete group above the app pair (CI on commit 06d25a7). The ids and app
units stay where the placer puts them, in their end sections, and the port-group report of
the global-route stage shows their ready paths with the others.

Runs stacked-1 to stacked-4 tried the arrangement through placement, against the staggered
placement of run base-trial. They ran at 4 threads from commit 6937c7f with the changes of
this arrangement, on the netlist of the frozen RTL. Runs stacked-1 and stacked-4 are the
arrangement above. Between them only the tie-break of the unit vote changed, from the order of
the instance handles (runs stacked-1 to stacked-3), which follows the heap and can move with
an edit to a sourced script, to the unit name. The fence then held 57 cells fewer, and setup
moved from -25.3 to -6.3 ps, so the placement is that sensitive to the fence's members. Run
stacked-2 moved both columns 8 um inward, to 53.0 and 287.0 um, and stood the next-slot list
at the east end of the fence with its pins facing the order classes, and shifted the mal and
dlp store pairs by at most 0.096 um so that they overhang the central region only. Run
stacked-3 kept those changes with the columns of run stacked-1. Global placement diverged in
every run (GPL-0323 or GPL-0324) and went back to its snapshot at an overflow of 0.19. Slack
is after placement, at SS (setup) and FF (hold), and the global routes are the first route of
the placed database at the 0.25 adjustment with no extra rounds.

.. list-table::
   :header-rows: 1

   * - figure
     - base-trial (staggered)
     - stacked-1
     - stacked-2
     - stacked-3
     - stacked-4
   * - setup, hold
     - -0.4 ps, -8.0 ps
     - -25.3 ps, -12.8 ps
     - -32.7 ps, -14.1 ps
     - -66.7 ps, -14.1 ps
     - -6.3 ps, -13.4 ps
   * - routing demand
     - 1,084,755 (28.9%)
     - 1,099,506 (29.4%)
     - 1,480,253 (39.5%)
     - 1,396,419 (37.3%)
     - 1,095,096 (29.2%)
   * - overflow
     - 12,324
     - 5,638
     - 50,886
     - 28,277
     - 5,944
   * - signals across column 0 and column 1
     - 
     - 534 and 513
     - 1,271 and 538
     - 838 and 535
     - 513 and 518

Run stacked-4 roughly halves the overflow of the staggered placement for 1.0% more demand, and
its columns stay within 69% of their M6 tracks. Nearly three quarters of its overflow lies
over the next-slot list, which has order classes on both sides of it, and an eighth over the
policy macro. Its worst setup path is the pick loop (``u_pick.after_last``), and its worst
hold path ends at a dlp verdict store, before hold repair. In run stacked-1 the worst path was
the release's combine of the four verdicts, whose registers follow the ids and app verdict
stores to the two ends of the strip. In runs stacked-2 and stacked-3 the allocator settled
east of the fence and the ingress west of it, central and engine cells spread across the
columns, and demand rose by 35% and 27% against run stacked-1. The arrangement therefore keeps
the columns of runs stacked-1 and stacked-4.

Run pass2 (run record of pass2) took the arrangement of run stacked-4, with the list in the
middle of the north edge, through the clock tree and global routing. Its probe at 0.25 of the clock-tree database kept
5,106 overflow on 2,027 gcell edges after 30 extra rounds, against 392 on 358 for the
staggered run pass1, and all of it lay in x 180 to 200 um over the full height: every
east-west wire of the central units crosses the middle of the strip, and there the list took
M1 to M4 from y 42 to 76 um, with order classes on both of its sides. Its detailed route
followed the same strip. Runs list-west and list-east then moved the list to the west and the
east end of the fence, pins facing in, and were placed by the same flow (runs stacked-2 and
stacked-3 had moved it before the fence's membership was deterministic). The table probes the
placed databases of all three at 0.25.

.. list-table::
   :header-rows: 1

   * - list position
     - setup, hold after placement
     - global route at 0.25: first route
     - after 30 extra rounds
   * - middle (run pass2)
     - -6.5 ps, -13.8 ps
     - 7,566 on 1,903 edges
     - 4,044 on 1,635 edges (2,222 s)
   * - east end (run list-east)
     - -31.1 ps, -13.2 ps
     - 10,347 on 5,094 edges
     - not run
   * - west end (run list-west)
     - -12.4 ps, -13.7 ps
     - 493 on 404 edges
     - 0 (placed database, 153 s)

At the west end the list stands beside the mal section, where fewer wires cross, and the
order classes lie on one side of it, so the stacked arrangement now places it there.

The core sits 2.16 um inside the die, a whole number of rows and M4 track pitches, so a macro
flush with the core edge keeps its pins on tracks, and the width is a multiple of 0.432 um.
The stacked arrangement's north edge is the exception given above. Macros have a 1 um halo.
Each macro's pin face has a soft blockage at 50% density, deep enough for about five hold
buffers an input, and channel ends get 3 um soft blockages. The M7 straps are 0.544 um wide at
a 10.8 um pitch, with a 0.078 um via pitch between M6 and M7.

Slot numbers travel from the engine sections to the slot array in one registered hop of at
most about 170 um, so the slot state does not span the strip.

Power
-----

The grid has M1 rails and straps up to M7, and the M7 straps are the block's supply pins.
Static IR drop is limited to 2% per rail at the block level, assuming 4 mW per
descriptor bank (2 mW per ``fakeram_256x64`` half, an estimate: the kit's Liberty gives a
half the same clock energy as the whole 256x128 macro), 2 mW per ``fakeregfile_128x64`` and 0.6 mW for the ``fakeram7_64x28``,
with the standard cells' power from the workload's activity. The drop is analysed with
feed points where the chip grid above meets the M7 straps, at a 20 um pitch along each
strap, and not with an ideal feed over every strap. The chip grid's own drop comes on top
of this block's share.

Test
----

Scan uses ``SDFHx1`` flops swapped in by an odb script at the floorplan, keeping each
flop's threshold voltage, with scan enable and scan in wired after global placement. Their only output is
QN, so the chains invert. There are 8 chains: 7 balanced ``clk`` chains and one ``pclk``
chain, stitched by location after placement. No chain ends on the first stage of a
synchroniser. ``scan_en`` also drives the test enable of every clock gate.

Spare cells
-----------

Spare groups of a NAND2, a NOR2, an inverter, a 2:1 mux (``AO22x1`` with its select
complement from the group's inverter), an XOR2 and one ``SDFHx1`` are placed after global
placement with their inputs tied. A 21 um grid would keep every point outside the macros
within 15 um of a group, but it holds under 1% of the cell area, so the 2% floor sets the
count and the pitch. On the stacked floorplan that is 230 groups at a 9.9 um pitch, and
about 16 more where the grid leaves a point beyond reach, such as the strips between the
north-edge stores and the core edge, so about 250 in all. The flow measures reach as the
check does, to the group's farthest cell, and keeps 1.5 um for legalization. The gates
are ``dont_touch``. The flops are not, because a ``dont_touch`` flop stops the clock tree
builder.

Four more groups stand beside the logic that revision A1 changes, since A1 can neither move
nor add a cell: one at each low-term cell of the credit stop test (``u_credit.u_low_kept``
and ``u_credit.u_low_taken``) and two at the data-loss enforce logic of the release
combine. They go to the nearest free legal spot and are FIRM, so that detailed placement
legalizes the other cells around them. The flow stops if it cannot find either target.

Respin
------

Revision A0 tapes out without two changes, and revision A1 adds them in metal only. Every
cell of A0 stays where it is, with its size and threshold voltage, and each change takes at
most 30 gates, all from the spare groups.

1. The pick stops at a credit count of 4 rather than 0. In A0 the count is "above the stop
   level" when any of its bits is set. In A1 it is when any bit from 3 up is set, or bit 2
   with bit 1 or bit 0. With three credits in hand, for example, A0 picks and A1 waits.
2. A data-loss drop under a policy whose audit bit is set becomes forward-with-mirror. Only
   the data-loss engine's contribution changes, before the results are combined, so a drop
   from another engine still wins. In the RTL the data-loss enforce bit becomes
   ``enforce[2] & !audit``.

The A1 RTL is A0's with a patch that make applies to a copy, so the RTL of the repository
stays A0's. The bench runs on the copy with every run in revision A1.

The gate-level change is derived from the patch and A0's netlist, whose registers keep
their RTL names. The credit unit tests the two counts that the next edge can load, and the
low term of each test is a kit cell of the RTL: ``u_credit.u_low_kept`` on bits 2:0 of
``u_credit.count_kept`` and ``u_credit.u_low_taken`` on bits 2:0 of
``u_credit.count_taken``, both ``OR3x1_ASAP7_75t_R``. Synthesis sees each cell as a box, so
the logic behind it, which joins the high term and the reset into the D input of
``u_credit.credit_ok_kept`` or ``u_credit.credit_ok_taken``, is right whatever the cell
computes. Bits 7:3 must be clear at either stop level, so only the two OR3 cells are
replaced, each by ``bit2 & bit1 | bit2 & bit0`` of its own three inputs, and each OR3's load
moves to the new net. The ECO finds the two cells by their instance names. Policy bit 2 is
registered once (as ``dlp_enforce`` in A0's netlist) and reaches nothing but the enforce
logic, so its QN loads move to the new enforce bit, while its scan output stays in the
chain. Each change takes the spare groups nearest to the logic that it patches.

.. list-table::
   :header-rows: 1

   * - change
     - new logic
     - spare cells
     - gates counted
   * - stop level
     - ``c2 & c1 | c2 & c0`` on bits 2:0 of ``count_kept``, and again of ``count_taken``, in
       place of each OR3
     - the muxes of two groups (``AO22x1``), each with bit 2 on A1 and B1, bit 1 on A2 and
       bit 0 on B2. B1 leaves the group's inverter, which stays unused.
     - 2
   * - data-loss enforce
     - ``!(q2 & !q4)`` in place of the QN of policy bit 2
     - a NOR2 with one input tied low gives ``q2``, and a NAND2 of the same group adds the
       audit bit's QN
     - 2

The new gates of the stop level lie between the ``u_credit.count`` and ``u_credit.credit_in``
registers on one side and ``u_credit.credit_ok_kept`` and ``u_credit.credit_ok_taken`` on the
other, a whole cycle away from the pick. The pick loop keeps only the select of the two test
registers by the registered pick (merged with ``pick_valid`` by synthesis), which A1 does not
touch. In the A1 rehearsal on run pass1, with the stop test still on the count register, the
change cost about 87 ps on the pick loop, which is why the test was moved.

Only the nets whose pins change are routed again, and the placement and the clock tree are
held. A1 is proved equivalent to the synthesised patched RTL and to the patched RTL itself,
and is signed off to A0's limits. The sign-off also holds the ports, the clock tree, the
placement, the cells, the pins and the outline of A0's final database. A layer-by-layer
comparison of the two GDS files must find differences only on the routing metals M1 to M7
and the vias V1 to V6, none in any cell and no cell moved.

Sizing record
-------------

The planned 50,000 cells was an estimate made before any synthesis. The first flat
synthesis (yosys with ABC mapped for delay at 1111 ps, LVT and RVT, before scan) gave
68,548 cells and 11,743 um2 at 512 slots, and 59,546 cells and 10,601 um2 at 320 slots.
The slot array and the allocator scale with the count (about 47 cells a slot); the order
classes, the release and the APB block do not. ``NSLOTS`` is therefore set to 320, the
lowest count allowed, and the planned size of the block is the measured count at that
setting, about 60,000 cells, well inside the ceiling of 100,000. The latency cover is then
about 310 cycles (344 ns), and ``QUIET`` keeps its reset value of 640 cycles. The placed
figures are in the runs table.

Measurement rules of the project's checks
-----------------------------------------

These rules define the targets that the sign-off command does not measure.

- SLVT share: SLVT cells over all standard cells by count, taps, fill, decap and end caps
  left out; at most 35%.
- Spare reach: every point of a 1 um raster over the core outside the macro boxes (halos
  counted as core) lies within 15 um of a complete group, measured to the centre of the
  group's farthest cell. A group is complete when its six cells are present, every input is
  tied (the mux's select complement from the group's inverter) and every supply pin is
  connected.
- Spare share: the six cells' area of every group, ties left out, over the area of all
  standard cells; at least 2%.
- Port skew: each register on a path from or to a port with a budget lies within 30 ps of
  the mean late clock arrival of all registers on its clock, at the slow and fast corners;
  the mean arrivals of the west, centre and east thirds of the strip lie within 30 ps of
  each other.
- Feed points: every 20 um along each M7 strap of both supplies, centred on the strap.
- Reset windows at the ports are counted from the first ``clk`` edge at which ``rst_n`` is
  sampled low (or high), as edge 0.
