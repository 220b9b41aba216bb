Bizerte-VJR integration notes
=============================

These notes are for the chip team that places two copies of ``bizerte_vjr``, one per
packet pipeline. They list what the block presents at its boundary and what the chip must
give it in return. The ports and registers are in the interface specification, and the
reasons for the budgets and sizes are in the specification.

Outline and views
-----------------

The block is a strip about five times as wide as it is tall, with the inspection engines
to the north and the classifier and traffic manager to the south. The core lies 2.16 um
inside the die on every side, in rows of 0.27 um, and its width is a multiple of 0.432 um.
The outline is set by the final run, so it is written here from that run's database before
hand-off.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die outline, width x height
     - 371.952 x 80.190 um (run rel11b at commit 0a0d024, ``scripts/integration_figures.tcl`` on its final database)

``make a0-views`` (and ``make a1-views`` for revision A1) writes the hand-off views of the
final database into the build folder's ``views/``. They are the abstract LEF, the netlist,
one timing model for each corner (SS, TT, FF) and mode (``func``, ``shift``), the SDC of
each mode and the extracted SPEF. The timing models leave out the SDC's driving cell,
because the chip has drivers of its own.

Pins
----

Every signal pin is on one of three edges. Nothing is placed on the east edge. The counts
below were read from the final database of run rel11b at commit 0a0d024 (the same as release 1.0's run pass5f) and follow from the ports of the
interface specification.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - count
   * - north
     - M5
     - each engine's ``E_disp_valid``, ``E_disp_data``, ``E_disp_ready``, ``E_vrd_data``,
       ``E_vrd_ready`` and ``E_vrd_valid``
     - 133 per engine, 532
   * - south
     - M5
     - ``desc_tvalid``, ``desc_tdata``, ``desc_tready`` west of the policy macro, and
       ``rel_valid``, ``rel_data``, ``rel_credit`` east of it
     - 130 and 162
   * - west
     - M4
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``apb_*``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 102

On the north edge the engines follow the order intrusion, malware, data loss and
application identity from west to east. Each engine's pins lie within its own quarter of
the edge and at least 1 um clear of the x-span of every macro, so the chip's engine
should face its quarter. Within an engine's pins the dispatch pins come first from the west,
with ``E_disp_ready`` and ``E_disp_valid`` in the middle of ``E_disp_data``, and then the
verdict pins, with ``E_vrd_ready`` and ``E_vrd_valid`` in the middle of ``E_vrd_data``.
In run rel11b the north pins stand at a median pitch of 0.384 um and never closer than
0.096 um (two M5 tracks); the south and west pins stand at 0.096 um.
The exact positions are those of the abstract LEF. Signals use M1 to M7 inside the block,
so the chip can route over it on M8 and M9.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func`` period
     - ``shift`` period
     - uncertainty (setup, hold)
     - clock slew
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - 30 ps, 8 ps
     - 60 ps at most
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - 30 ps, 8 ps
     - 60 ps at most

``clk`` and ``pclk`` are asynchronous, and every crossing between them is synchronised
inside the block, so the chip needs no relation between them. Setup is timed at SS (0.63 V,
100 C) and hold at FF (0.77 V, 0 C), with 5% on-chip variation on cells and wires.

The block builds its own clock trees from the two west pins. The port budgets count from
the mean clock arrival at the block's registers, which the timing models carry. The
registers next to the ports are aimed to lie within 30 ps of that mean: run rel11b has them
within 23.4 ps at SS and 14.7 ps at FF on its extracted final database.

Hold inside the block is +5.3 ps at FF at sign-off (run rel11b, on an input of the
``u_vrd_mal`` store register file; every other endpoint keeps 6.8 ps or more). The block
aims to keep 6 ps for the chip's flat timing, where hold inside a block has read 4 to 6 ps
worse than in the block alone, so the chip should expect to mend a few hold paths inside
this block in flat timing, or to time it with its own views.

The ``func`` mode holds ``scan_en`` low. In the ``shift`` mode ``scan_en`` is high and
both clocks run at 10 ns. The shift SDC holds it at the scan flops' SE pins, and it reaches
the clock gates' test enables as data, so it has a budget there. There are 8 scan chains, 7 on ``clk`` (``scan_in[6:0]`` to
``scan_out[6:0]``) and one on ``pclk`` (``scan_in[7]`` to ``scan_out[7]``). The flops
have only a QN output, so each chain inverts.

Port budgets
------------

Each budget is the external delay that the chip may use outside the block, counted from
the mean clock arrival at the block's registers. The minimum external delay is 0 ps on
every port. The block assumes a ``BUFx4_ASAP7_75t_R`` driving each input and a 3 fF load
on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func``, outside the block
     - ``shift``, outside the block
   * - ``E_vrd_valid``, ``E_vrd_data``, ``E_disp_ready`` (in)
     - 550 ps
     - 2 ns
   * - ``E_disp_valid``, ``E_disp_data``, ``E_vrd_ready`` (out)
     - 550 ps
     - 2 ns
   * - ``desc_tvalid``, ``desc_tdata``, ``rel_credit`` (in)
     - 420 ps
     - 2 ns
   * - ``desc_tready``, ``rel_valid``, ``rel_data`` (out)
     - 480 ps
     - 2 ns
   * - ``apb_*``, in and out, on ``pclk``
     - 4 ns
     - 2 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 555 ps
     - 3 ns
   * - ``scan_in[7]``, ``scan_out[7]``, on ``pclk``
     - 5 ns
     - 3 ns
   * - ``scan_en`` (in)
     - held low
     - 3 ns

``rst_n`` and ``presetn`` are asynchronous. Inside the block each one reaches its
synchronisers within 1 ns, and it has no hold relation to either clock.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M7 straps, which run from south to
north. Each strap is 0.544 um wide, and each 10.8 um of pitch, from an offset of 2.0 um,
holds one strap of each supply 0.4 um apart. Run rel11b has 34 straps of each supply.

The chip grid must meet every M7 strap of both supplies at least every 20 um along the
strap, with the feed point centred on the strap. The block's static IR drop is limited to
2% of each rail with feed points at that spacing. A sparser chip grid adds drop that the
chip's own budget must cover, and the chip grid's drop always comes on top of the block's
share.

What the chip must provide
--------------------------

- ``clk`` at 900 MHz and ``pclk`` at 100 MHz on the west edge, both running while either
  reset is low.
- ``rst_n`` low for at least 64 ``clk`` cycles and 4 ``pclk`` cycles, and ``presetn`` low
  for at least 4 ``pclk`` cycles and 8 ``clk`` cycles.
- ``scan_en`` low in functional operation.
- Every input within its budget above, from a register next to the neighbouring block's
  pin, and every output taken into a register within its budget.
- ``rel_credit`` low until 16 ``clk`` cycles after ``rst_n`` rises. The traffic manager
  then returns one credit for each free place in its buffer and later one for each
  release that it frees, with at most 255 credits outstanding. The block holds no credits
  of its own after a reset.
- Exactly one verdict from each engine for each dispatch record sent to it.
- A ``QUIET`` value above the longest engine latency. The reset value, 640 cycles, covers
  the 558 ns latency cover of 512 slots.
- Both supplies at the M7 feed points above, and no chip routing on M1 to M7 over the
  block.

After a core reset, the engines may still return verdicts for records sent before the
reset. The block drops them as unexpected during the quarantine of ``QUIET`` cycles. A
verdict for an old record that arrives after the quarantine would be taken for the slot's
new descriptor. Descriptors and verdicts in flight at the reset are lost without a release.

Software
--------

Write every policy entry that descriptors will name before traffic starts, because the
policy table has no reset value. The quarantine after a core reset takes the ``QUIET`` held
when that reset ends, so a new value written during the reset applies to it, and one
written later applies from the next core reset. Read each 48-bit counter low word first. Policy accesses
during a core reset end with ``apb_pslverr``.

Revisions
---------

A0 and A1 differ only in the two changes of the specification's section Respin. Ports,
registers, pins and the outline are the same.

.. list-table::
   :header-rows: 1

   * - behaviour
     - A0
     - A1
   * - the pick stops when the credit count is at or below
     - 0
     - 4
   * - a data-loss drop under a policy whose audit bit is set
     - dropped if the policy enforces data loss, else forwarded with mirror
     - forwarded with mirror
   * - release bit 130 (audit)
     - set for such a drop
     - set for such a drop

Software that relies on A1's stop level of 4 must keep at least 4 credits more than it
expects to use for mirror copies in the traffic manager.

Spare map
---------

The block holds spare groups on a grid over the free core (in run rel11b spare cells are
2.20% of the cell area with the four below, every point within 14.14 um of a complete
group), and four more that are placed before detailed placement beside the logic
that A1 changes. Two stand beside the credit unit's stop test, one for each registered
copy of it, and two beside the release combine, one at the gates that read the data-loss
enforce bit and one between the enforce and audit registers. These four are fixed in
place (FIRM), so that detailed placement moves the other cells around them. Each group
contains a NAND2, a NOR2, an inverter, an AO22 that serves as a 2:1 mux with the inverter,
an XOR2 and a scan flop, with their inputs tied low by the group's own tie cell.

The map of a revision lists every group with its place and marks each cell that the
revision uses, with the change that uses it, and its header names the fixed groups.
``scripts/spare_map.tcl`` writes it from the final database, and ``make a1-spare-map``
writes the maps of A0 and A1 into A1's build folder.

A0 uses no spare cell. A1 uses three groups, the muxes of two for the credit change and
the NOR2 and NAND2 of one for the data-loss change, and the others remain for a later
respin.
