Bizerte-VJR interface
=====================

This document gives what is seen at the ports and registers of ``bizerte_vjr``. It is
complete enough to write a testbench from, and the testbench's reference model follows it.
The engine index ``e`` runs 0 to 3 in the order intrusion (``ids``), malware (``mal``),
data loss (``dlp``) and application identity (``app``).

Ports
-----

Every port except the clocks, resets and scan ports is registered next to its pin. Transfers
on valid/ready ports happen at a rising edge of ``clk`` at which both are high. An edge
number given for an output names the ``clk`` edge at which its register changes; the
receiver samples the new value at the next edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget (``func``)
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - 1.111 ns period
     - core clock
   * - ``pclk``
     - in
     - 1
     - 
     - 10 ns period
     - APB clock, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - 
     - core reset, active low
   * - ``presetn``
     - in
     - 1
     - async
     - 
     - APB reset, active low
   * - ``desc_tvalid``, ``desc_tdata``
     - in
     - 1, 128
     - ``clk``
     - input 420 ps
     - descriptor from the classifier, one beat each
   * - ``desc_tready``
     - out
     - 1
     - ``clk``
     - output 480 ps
     - descriptor accepted at this edge if ``desc_tvalid`` is high
   * - ``E_disp_valid``, ``E_disp_data``
     - out
     - 1, 88
     - ``clk``
     - output 550 ps
     - dispatch record to engine E
   * - ``E_disp_ready``
     - in
     - 1
     - ``clk``
     - input 550 ps
     - engine E takes the record
   * - ``E_vrd_valid``, ``E_vrd_data``
     - in
     - 1, 41
     - ``clk``
     - input 550 ps
     - verdict from engine E
   * - ``E_vrd_ready``
     - out
     - 1
     - ``clk``
     - output 550 ps
     - high whenever the core is out of reset
   * - ``rel_valid``, ``rel_data``
     - out
     - 1, 160
     - ``clk``
     - output 480 ps
     - release to the traffic manager, one per credit
   * - ``rel_credit``
     - in
     - 1
     - ``clk``
     - input 420 ps
     - one credit returned at each edge at which it is high
   * - ``apb_*``
     - in/out
     - 
     - ``pclk``
     - 4 ns in and out
     - APB3 slave, 12-bit byte address
   * - ``scan_en``
     - in
     - 1
     - 
     - 
     - scan shift enable, low in ``func``
   * - ``scan_in``, ``scan_out``
     - in/out
     - 8, 8
     - 
     - 
     - scan chains; ``scan_out`` is driven low in the RTL

E stands for ``ids``, ``mal``, ``dlp`` and ``app``. All budgets count from the mean clock
arrival at the block's registers.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - bits of ``desc_tdata``
     - field
   * - 3:0
     - engine mask, bit e set when engine e must inspect the packet
   * - 9:4
     - policy index
   * - 41:10
     - flow key
   * - 127:42
     - packet metadata, carried unchanged

The order class of a descriptor is the XOR of the flow key's 6-bit groups::

    class = key[5:0] ^ key[11:6] ^ key[17:12] ^ key[23:18] ^ key[29:24] ^ {4'b0, key[31:30]}

A descriptor with an engine mask of zero needs no verdict. It is complete as soon as it is
admitted and leaves in its class order like any other.

Dispatch record
---------------

``E_disp_data[8:0]`` is the slot number and ``E_disp_data[87:9]`` is ``desc_tdata[88:10]``.
A record goes to each engine whose mask bit is set, exactly once. Records to one engine leave
in admission order. The engines are served independently, so a slow engine never holds back
the others beyond the depth of its dispatch FIFO (8 records).

Verdict
-------

.. list-table::
   :header-rows: 1

   * - bits of ``E_vrd_data``
     - field
   * - 8:0
     - slot number
   * - 9
     - drop
   * - 10
     - mirror (forward with a copy to the mirror port)
   * - 30:11
     - rule ID
   * - 40:31
     - flags (stored, not released)

A verdict is accepted when its slot holds a descriptor that has not yet had a verdict from
that engine and whose engine mask names that engine. Every other verdict is dropped and
counted as unexpected. This covers a verdict for a free slot or a slot number at or above
the slot count, a verdict from an engine not in the mask, and a second verdict from one
engine for one slot. A dropped verdict never changes the stored verdict or the slot's
state, so a duplicate after an accepted verdict leaves the first one in force. A verdict carries only the slot number, so a duplicate that
arrives after its descriptor has left and the slot has been given to a new descriptor
naming the same engine is taken for the new descriptor. Each engine must return exactly
one verdict per dispatch record.

Verdicts from the four engines for one slot may arrive in the same cycle. All of them are
accepted, and if they are the last ones expected the slot completes in that cycle.

Release
-------

A slot is free again from the cycle after its release was picked, four cycles before the
release reaches the pins, so a dispatch record can name a slot whose previous release is
still on its way out.

A release is sent for each admitted descriptor once every expected verdict is in and every
earlier descriptor of its order class has left. Releases of one class leave in admission
order. Between classes the block picks by round robin: at each pick it takes the lowest-numbered
class above the class picked last whose head is complete, wrapping from class 63 to class 0 (class 0 first after a core reset). A class
is ready for a pick from the second cycle after its head became complete, so when several
heads complete in the same cycle they leave in that round-robin order.

.. list-table::
   :header-rows: 1

   * - bits of ``rel_data``
     - field
   * - 127:0
     - the descriptor as admitted
   * - 128
     - drop
   * - 129
     - mirror
   * - 130
     - audit
   * - 134:131
     - bit e set when engine e's verdict is an enforced drop
   * - 154:135
     - rule ID of the deciding verdict, or zero
   * - 159:155
     - policy tag, bits 9:5 of the policy entry

The result is combined from the verdicts of the engines in the mask and from the policy
entry named by the descriptor. Engines outside the mask contribute nothing. With
``enforce`` the policy's bit e, engine e contributes

- an enforced drop ``d[e] = drop & enforce``
- a mirror ``m[e] = mirror | (drop & !enforce)``, so a drop from an engine that the policy
  does not enforce becomes forward-with-mirror.

In revision A1 only, the data-loss engine (e = 2) under a policy with the audit bit set
contributes ``d[2] = 0`` and ``m[2] = mirror | drop``. This changes its contribution before
the results are combined, so a drop from any other engine still drops the packet.

The release fields are then

- ``drop = |d`` and ``mirror = |m``
- ``audit`` = policy audit bit and data-loss in the mask and data-loss verdict drop bit, in
  both revisions
- the deciding verdict is that of the lowest engine with ``d[e]`` set, or else the lowest
  with ``m[e]`` set; with neither, the rule ID field is zero.

Example. Policy 3 holds enforce ``1011``, audit 1 and tag 5. A descriptor with mask ``0110``
gets a malware verdict "forward, rule 7" and a data-loss verdict "drop, rule 9". In A0 the
data-loss drop is not enforced (bit 2 clear), so ``m[2]`` is set and the release is forward
with mirror, audit 1, enforced drops ``0000``, rule ID 9 and tag 5.

Policy entry
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - enforce mask, bit e for engine e
   * - 4
     - audit
   * - 9:5
     - tag, copied to the release
   * - 27:10
     - free for software, stored and read back

The policy table has no reset value, and ``CTRL.ADMIT`` is 0 after the APB reset. Software
writes every entry that its descriptors use and then sets ``CTRL.ADMIT``.

Flow control and credits
------------------------

``desc_tready`` is low while the core is in reset, during the quarantine after a core reset
and while ``CTRL.ADMIT`` is 0. Behind the pins the block holds up to two accepted
descriptors that wait for a slot and for space in the dispatch FIFOs of their engines, and
``desc_tready`` is low while both places are taken. So with every slot in use, up to
``NSLOTS`` + 2 descriptors can have been accepted and not yet released, and the two waiting
ones get slots in acceptance order as slots are freed. With the engines ready, slots free and credits available, one descriptor is
accepted and one release sent in every cycle.

``rel_valid`` is high for one cycle per release, and a release is sent only against a
credit. The credit count is 0 after a core reset and grows by one at each edge at which
``rel_credit`` is high. A credit is taken when a release is picked, which is four cycles
before ``rel_valid`` at the pins, and a credit returned at edge k can be used by a pick at
edge k + 2. After a core reset the traffic manager returns one credit for each free place
in its buffer, and later one for each release that it frees. ``rel_credit`` must stay low
until 16 ``clk`` cycles after ``rst_n`` rises; every credit from then on is counted. At most
255 credits may be outstanding.

In revision A0 the block picks while the credit count is above 0. In revision A1 it picks
only while the count is above 4, so at least four credits are always left unused.

The time from the edge that accepts the last expected verdict at the pins to the edge that
sends ``rel_valid`` is 8 cycles when the descriptor is its class's head, a credit is
available and no other class is picked, and one cycle more when a policy access holds the
pick. A descriptor whose mask is zero leaves 8 cycles
after its admission at the earliest.

Registers
---------

The APB port is an APB3 slave on ``pclk``. An access to an address not listed, or not word
aligned, completes in its first access cycle with ``apb_pslverr``; a read returns zero and a
write has no effect. Writes to read-only registers are ignored without an error. Bits not
listed in a register read as zero and ignore writes.
Register accesses complete with ``apb_pready`` high in the first access cycle. Accesses to
the policy table cross to the core and hold ``apb_pready`` low until the core answers.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0
     - 0 ``ADMIT``: admission open
   * - 0x004
     - ``QUIET``
     - RW
     - 0x280
     - 15:0 quarantine length after a core reset, in ``clk`` cycles
   * - 0x008
     - ``STATUS``
     - RO
     - 
     - 0 core in reset, 1 settings transfer in progress
   * - 0x100 + 8n
     - ``COUNT_LO[n]``
     - RO
     - 0
     - 31:0 of event counter n; the read loads bits 47:32 into the holding register
   * - 0x104 + 8n
     - ``COUNT_HI[n]``
     - RO
     - 0
     - 15:0 the holding register
   * - 0x400 + 4i
     - ``POLICY[i]``
     - RW
     - none
     - 27:0 policy entry i, i from 0 to 63

A 48-bit counter is read low word first. There is one holding register for all counters,
so the high word returned is that of the last low word read. The event counters n are

.. list-table::
   :header-rows: 1

   * - n
     - event, one per ``clk`` cycle at most
   * - 0
     - descriptor accepted
   * - 1
     - release sent
   * - 2 to 5
     - verdict accepted from engine n - 2
   * - 6 to 9
     - verdict dropped as unexpected from engine n - 6
   * - 10
     - stall cycle: ``desc_tvalid`` high and ``desc_tready`` low while the core is out of reset

An event reaches its counter within 6 ``pclk`` cycles. Counters wrap at 2^48. Counts made
before a core reset are kept, and the core's counts are cleared only by the APB reset. A
transfer that a port takes after ``rst_n`` falls, before the port goes low, may or may not
be counted.

The settings ``CTRL`` and ``QUIET`` are held on the APB side and copied to the core by a
request and acknowledge handshake. ``STATUS[1]`` is high while a copy is in flight. After a
write that changes ``CTRL`` or ``QUIET``, ``STATUS[1]`` reads 1 until the core holds the new
value.

A policy access crosses to the core, which performs it in a cycle in which no release reads
the policy macro. Releases picked before the write read the old entry, releases picked
after it the new one, and between the APB write's first cycle and its ``apb_pready`` the
choice is free. A read returns the entry as last written. An access to the policy table while
the core is in reset, as ``STATUS[0]`` shows, ends at once with ``apb_pslverr`` and has no
effect. ``STATUS[0]`` clears at most 5 ``pclk`` cycles after ``rst_n`` rises.

Resets
------

Both resets are asynchronous at the pins and synchronised inside the block. Both clocks
must run while either reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
     - what it keeps
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``pclk`` cycles
     - every slot, class, FIFO and pipeline stage, the credit count, the core's copies of
       ``CTRL`` and ``QUIET``
     - the APB registers, the event counters, the policy table and the descriptor and
       verdict stores' contents
   * - ``presetn``
     - 4 ``pclk`` cycles and 8 ``clk`` cycles
     - ``CTRL``, ``QUIET``, the event counters and a policy access in flight
     - all core state and the policy table

No port takes a transfer while the logic behind it is in reset. The reset reaches the port
registers a few edges after the pin, so the core's ports behave as follows, counting
``clk`` edges from the first edge at which ``rst_n`` is low:

- ``desc_tready``, ``E_vrd_ready``, ``E_disp_valid`` and ``rel_valid`` are low from edge 6
  at the latest until the core leaves reset. Transfers at earlier edges complete normally
  on the outside and are lost inside, like any transfer in flight at a reset.
- After ``rst_n`` rises, ``E_vrd_ready`` is high again from edge 8 at the latest.
  With ``CTRL.ADMIT`` set, ``desc_tready`` rises no earlier than ``QUIET`` ``clk`` cycles and
  no later than ``QUIET`` ``clk`` cycles plus 12 ``pclk`` cycles after ``rst_n`` is sampled
  high.

Counting the first ``pclk`` edge at which ``presetn`` is sampled low as edge 0,
``apb_pready`` is low from edge 4 while ``presetn`` is low; an access answered before edge 4
completes normally. The APB port answers normally from the first ``pclk`` edge after
``presetn`` rises plus 4 edges.

After a core reset the APB side copies ``CTRL`` and ``QUIET`` to the core again, with the
values that the registers hold when the core reset ends. A copy in flight when ``rst_n``
falls is dropped. The core then keeps ``desc_tready`` low for ``QUIET`` cycles, so that an engine can return every
verdict for a record sent before the reset. Those verdicts find no slot valid and are
dropped and counted as unexpected. The integration must keep ``QUIET`` above the longest
engine latency. A verdict for a pre-reset record that arrives after the quarantine could be
taken for a new descriptor in the same slot, since a verdict carries only the slot number.
The quarantine lasts the ``QUIET`` of the first copy that the core takes after the core
reset. A later copy, from a write or from an APB reset, does not change it. An APB reset
that begins within 5 ``pclk`` cycles after ``rst_n`` rises may hold the first copy until it
ends; the quarantine then counts from the rise of ``presetn``.

A core reset alone does not clear the event counters, and counts made before it are kept.
A policy access that is waiting for the core when a core reset begins ends with
``apb_pslverr``, and a write may or may not have taken effect.

An APB reset alone clears ``CTRL``, ``QUIET`` and the counters. ``CTRL.ADMIT`` returns to 0,
so admission closes until software opens it again, while descriptors already admitted are
released as normal. The core keeps its quarantine state, and a settings copy in flight
completes before the reset values are copied. After an APB reset the counters read zero and
count from there. A policy write whose access is cut by an APB reset may or may not take
effect, and no other entry changes.

A descriptor or verdict in flight at a core reset is lost without a release, and the
classifier and engines must treat it as such.
