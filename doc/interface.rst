Ashford-MRE interface
=====================

This document specifies what you see at the ports and registers of
``mre_top``, fully enough to verify the engine from outside. Times are in
``clk`` cycles unless stated otherwise.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.176 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``core_rst_n``
     - out
     - 1
     - ``clk``
     - south
     - low while the core is in reset; the port logic resets with it
   * - ``ingN_beat``
     - in
     - 128
     - ``clk``
     - west (N = 0 to 3), east (4 to 7)
     - cell beat
   * - ``ingN_gid``
     - in
     - 12
     - ``clk``
     - as above
     - group ID, sampled with beat 0
   * - ``ingN_valid``
     - in
     - 1
     - ``clk``
     - as above
     - a beat is on ``ingN_beat``
   * - ``ingN_credit``
     - out
     - 1
     - ``clk``
     - as above
     - one pulse per credit, one credit per cell
   * - ``egrN_beat``
     - out
     - 128
     - ``clk``
     - as above
     - copy beat
   * - ``egrN_valid``
     - out
     - 1
     - ``clk``
     - as above
     - a beat is on ``egrN_beat``
   * - ``egrN_credit``
     - in
     - 1
     - ``clk``
     - as above
     - one pulse per credit, one credit per beat
   * - ``uc_hold``
     - in
     - 8
     - ``clk``
     - north
     - egresses held by unicast, sampled with ``uc_sof``
   * - ``uc_sof``
     - out
     - 1
     - ``clk``
     - north
     - marks the cycle in which ``uc_hold`` is sampled
   * - ``paddr``
     - in
     - 16
     - ``pclk``
     - south
     - APB byte address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - south
     - APB control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - south
     - APB write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - south
     - APB read data
   * - ``pready``, ``pslverr``
     - out
     - 1 each
     - ``pclk``
     - south
     - APB response
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``pclk``
     - south
     - scan shift enable, and the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - test mode; bypasses both reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19 each
     - ``clk``, ``pclk``
     - south
     - scan chains, see `Scan`_

Input delays (from the mean clock arrival at the registers) are 530 ps on
``ingN_``, 650 ps on ``uc_hold`` and 4 ns on the APB inputs. Output delays are
590 ps on ``egrN_``, 650 ps on ``uc_sof`` and 4 ns on the APB outputs. The
``ingN_``, ``egrN_`` and ``uc_`` figures hold in both directions. In
functional mode ``scan_in`` and ``scan_out`` need only be constrained (0 ns),
because with ``scan_en`` low ``scan_in`` reaches only scan inputs that the
flops ignore and ``scan_out`` is not observed. Every other port, and every
port in scan shift, has half the period.

Ingress ports
-------------

A cell is four beats, 0 to 3, each marked by ``ingN_valid``. Beats of a cell
can be separated by idle cycles, but the beats of two cells never interleave.
``ingN_gid`` is sampled with beat 0 and ignored with beats 1 to 3.

You must hold a credit for each cell you start. The engine returns one credit
for each cell that leaves its store, as a one-cycle pulse on ``ingN_credit``,
at most one per cycle. After a core reset it returns all 64 credits of the
store, in 64 consecutive cycles starting with the cycle after the first cycle
in which ``core_rst_n`` is high. Credits for cells that leave during that time
follow without a gap.

A cell with a full bitmap leaves after its last copy is granted, and a cell
whose group has an empty bitmap, or whose payload or bitmap has an
uncorrectable error, leaves with no copy. Both return their credit.

Egress ports
------------

Each copy is the four beats of its cell, in order, each marked by
``egrN_valid``. A beat is sent only while the engine holds a credit, so beats
of a copy can be separated by idle cycles. Copies never interleave. The
engine's credit count starts at zero after each core reset, and you must
return one credit for each free beat of your buffer, including the initial
ones. A credit pulse on ``egrN_credit`` counts if it falls in the first cycle
in which ``core_rst_n`` is high, or later. The engine counts up to 255
credits, so a downstream buffer can hold at most 255 beats.

Copies of the cells of one ingress reach each egress in the order in which
the cells entered. Copies from different ingresses have no fixed order.

Every cell is copied to exactly the egresses in its bitmap, once each, except
that a dropped egress discards its copy (see `Egress drop`_). Its copies are
not corrupted: a single error in its payload or bitmap is corrected, and a
cell with an uncorrectable error has no copy.

Scheduling
----------

A slot is four cycles. In each slot, every egress that is not held by unicast
and either has room for a copy or is dropped grants one ingress whose head
cell has that egress in its residue. The head leaves its queue once all its
egresses are granted. Heads that have waited longer are served first, and
heads that became head in the same slot are taken in a rotating order. A head
waits at most eight slots while its egresses are neither held nor full, and
every head is served while its egresses keep granting.

Unicast hold
------------

``uc_sof`` is high for one cycle in every slot. ``uc_hold`` is sampled at the
end of that cycle, and a 1 in bit N keeps egress N from granting any multicast
copy in the next slot. A copy already granted is not affected. The first
beat of a copy granted in that slot leaves on ``egrN_beat`` seven cycles
after the ``uc_sof`` cycle at the earliest.

Egress drop
-----------

``EGRESS_DROP`` is added in release 1.4. In earlier releases nothing decodes
its address, and an access to it ends with ``pslverr``.

``EGRESS_DROP`` is 0 after a core reset, and while it stays 0 the engine
behaves as the rest of this document describes, cycle for cycle. It is meant
for a downstream link that fails and stops returning credit on
``egrN_credit``. Egress N's copy buffer inside the engine then fills and N
stops granting, so every head with N in its residue waits for ever and stalls
its ingress for all eight egresses. Rewriting the group table helps only cells
not yet queued.

While bit N is 1, egress N is dropped. It grants in every slot in which it is
not held by unicast, whatever its buffer space, and discards each copy that it
grants. The grant reaches the ingress as usual, so N leaves the head's residue
and the head leaves its queue once its other egresses are granted. A discarded
copy is discarded whole: ``egrN_valid`` stays low for it, it takes no space in
the copy buffer, and it needs no credit. The crossbar still drives the copy's
data on ``xbo_beat`` to slice N for its four cycles, with ``xbo_valid`` low,
and the slice ignores beats without valid. Copies granted before the bit was
set are delivered as usual, so those in the copy buffer wait there until the
link returns credit.

The drop setting is sampled in the cycle in which the egresses decide their
grants, once a slot, and travels with the grants through the crossbar. A
change therefore takes effect at the next slot's grants and never cuts a copy.
When you clear bit N, egress N again grants only while its copy buffer has
room, from the next slot on. The engine's count of free beats in that buffer
is then exact with no action from you: it equals the buffer's free beats as
shown by the credits returned so far, because the discarded copies took
neither space nor credit and every credit returned while N was dropped was
still counted. When the link comes back, its partner must continue from
its count of credits given. A partner that lost that count is brought back
in step only by a core reset.

The bounds of `Scheduling`_ hold with dropped egresses counted as never full.
A head waits at most eight slots while each of its egresses is not held and is
either dropped or not full. Under saturation the fill target (at least 95% of
the egress cycles carry a beat, the figure ``bench_egress_fill_pct``) is
counted over the egresses that are not dropped. A dropped egress delivers
nothing.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - ``rst_n`` alone
     - The core clears its queues, buffers, credit counts, error counters and
       armed errors, returns no credit, takes no ingress beat, sends no egress
       beat, and counts no egress credit. ``EGRESS_DROP`` is cleared.
       ``core_rst_n`` is low. An APB access ends with ``pslverr``, except one
       that the core acknowledged before the reset (below). The APB block
       keeps its state. Group tables and cell store contents survive. The
       ports stop one cycle after ``core_rst_n`` falls, so a last egress beat
       or ingress credit can still appear in the first cycle in which it is
       low; the port logic, which resets with ``core_rst_n``, drops it
     - ``core_rst_n`` rises at the third ``clk`` edge after the one that
       first samples ``rst_n`` high (a two-stage synchronizer, the
       distribution register and the output register), and the ingress
       credits follow as above. Entering reset takes as long
   * - ``presetn`` alone
     - Every APB access ends in its access phase with ``pslverr`` and has no
       effect. The APB block sees ``presetn`` through its synchronizer, so
       entering reset takes two ``pclk`` edges: an access whose setup phase
       starts in the first cycle after ``presetn`` falls ends with
       ``pslverr`` but can still be carried out. The core keeps switching
       cells, and ``EGRESS_DROP`` and armed errors keep their values
     - The APB block leaves reset at the ``pclk`` edge after the one that
       first samples ``presetn`` high. An access whose access phase starts
       at that edge or later is served, so one whose setup phase starts at
       the sampling edge is served. An access phase that starts earlier ends
       at once with ``pslverr``

The port logic on both sides must reset with ``core_rst_n``: the upstream
drops its ingress credits and any partly sent cell, and starts the next cell
at beat 0; the downstream drops any partly received copy, clears its count of
credits given, and returns its buffer's credits from the first cycle in which
``core_rst_n`` is high.

An APB access is cut by ``rst_n`` when the core is in reset at any time
between its request reaching the core and the core's acknowledge. A cut
access ends with ``pslverr`` and zero on ``prdata``, and a table write that
it carried is in all eight tables or in none. An access whose request
reaches the core after a short reset has ended is served normally. The APB
block sees the core's reset through a two-stage synchronizer, so an access
whose access phase starts up to four ``pclk`` cycles after ``rst_n`` is
sampled high can still end with ``pslverr``; such an access has no effect. A
request that the core finds raised and not yet acknowledged when it leaves
reset is answered with an error and not carried out, so even a reset too
short for the APB block to see ends the cut access with ``pslverr``. An
access that a core reset meets after the core's acknowledge has been carried
out, and it ends as it would without the reset, with its own ``pslverr`` and
``prdata``, whatever the reset's length, because the core keeps its
acknowledge and its result until the APB block drops the request. An access
cut by ``presetn`` is lost. Its write, if the core had taken it, still
lands: a table write in all eight tables, and an ``EGRESS_DROP`` write in
the register. A new access after ``presetn`` waits until the core has
finished the cut one.

``pclk`` can stop between accesses, from power-up too, and the core keeps
switching. ``clk`` can stop once ``core_rst_n`` is low, and every APB access
then ends with ``pslverr``, except one that the core acknowledged before its
reset, which ends with its result as above.

APB
---

The APB slave follows AMBA APB with ``pready`` and ``pslverr``. Every access
is carried out in the ``clk`` domain. It takes four wait states (six
``pclk`` cycles with the setup phase), or five when its setup phase directly
follows the previous access. The first access after ``presetn`` can take one
more. Only ``pwdata[7:0]`` is used. An address with ``paddr[1:0]`` not zero
ends with ``pslverr``. A write to ``ID`` has no effect and ends without
``pslverr``. ``prdata`` is valid in the cycle in which ``pready`` is high,
and zero otherwise. An access to an address that no register decodes
ends with ``pslverr`` and has no effect.

Registers are 32 bits wide at word addresses. Bits not listed read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Function
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D524501
   * - 0x0004
     - ``EGRESS_DROP``
     - RW
     - bits 7:0, bit N drops egress N (see `Egress drop`_)
   * - 0x0100 + 4S
     - ``ERR_INJECT[S]``
     - WO, reads 0
     - arms an error for slice S (0 to 7): bit 0 arm, bit 1 target (0
       payload, 1 bitmap), bit 2 double
   * - 0x0200 + 8S
     - ``ERR_CORR[S]``
     - RO, write clears
     - bits 15:0, cells of ingress S with a corrected error, saturating
   * - 0x0204 + 8S
     - ``ERR_UNCORR[S]``
     - RO, write clears
     - bits 15:0, cells of ingress S with an uncorrectable error, saturating
   * - 0x4000 + 4G
     - ``TABLE_LO[G]``
     - RW
     - write: bits 7:0 become group G's bitmap in all eight tables; read:
       group G's bitmap as held in slices 0 to 3, slice S in bits 8S+7:8S
   * - 0x8000 + 4G
     - ``TABLE_HI[G]``
     - RW
     - write: as ``TABLE_LO``; read: slices 4 to 7, slice S in bits
       8(S-4)+7:8(S-4)

G is the 12-bit group ID (0 to 4095). Bit N of a bitmap selects egress N.

An armed error is injected into the next cell of ingress S that reaches the
write it targets: the payload target flips bit 0 (and bit 1 if double) of
beat 0 as stored, and the bitmap target flips bit 0 (and bit 1) of the stored
bitmap. Arming again before that replaces the earlier setting. A write with
bit 0 clear disarms. The counters count cells, not errors: a cell is counted
once when it is read, whatever its errors and however long it stays at the
head.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A table write and the lookup of a cell of the same group
     - The cell's lookup happens in one fixed cycle of a slot, after its
       fourth beat arrives. A cell whose fourth beat arrives after the write's
       ``pready`` uses the new bitmap; one whose fourth beat arrived before
       the access's setup phase uses the old one. Between these the order is
       free, but every slice gives the same answer for one slot
   * - A table read and a table write of the same group
     - APB accesses are served one at a time, in order
   * - A counter clear and an error in the same cycle
     - The clear wins, and that error is not counted
   * - Arming an error and a cell write in the same cycle
     - Free: the error goes into that cell or the next one
   * - Ingress credits and the end of a core reset
     - As under `Resets`_
   * - An egress credit in the last reset cycle
     - Not counted
   * - An ``EGRESS_DROP`` write and a slot's grants
     - The core writes the register before it acknowledges the access, so a
       slot whose grants are decided after the write's ``pready`` uses the
       new setting, and one whose grants were decided before the access's
       setup phase uses the old one. Every copy is discarded or delivered
       whole

Scan
----

The chains are stitched after placement and ordered again once the clock
tree is built, so their lengths are given in the run records. Within a
chain, the flops of one clock leaf follow each other by location, and the
leaves follow each other region by region, each region's leaves from the
latest clock arrival to the earliest. A hop therefore stays under one leaf
and clock gate, except at the few hundred hops between leaves, where the
launching leaf is clocked no earlier than the capturing one within a region.
Each chain shifts on the rising edge of its clock while ``scan_en`` is high,
and keeps its ports and its length. The order of the flops along a chain
follows the layout, so test patterns must be generated from the final
netlist (the scan-shift check traces every chain there).

.. list-table::
   :header-rows: 1

   * - Bits
     - Chain
     - Clock
   * - ``scan_in[2S+1:2S]``, ``scan_out[2S+1:2S]``
     - slice S (0 to 7), chains 0 and 1
     - ``clk``
   * - ``scan_in[17:16]``, ``scan_out[17:16]``
     - spine
     - ``clk``
   * - ``scan_in[18]``, ``scan_out[18]``
     - APB block
     - ``pclk``

In the RTL the scan outputs are tied low, and ``scan_in`` drives nothing
until the chains are stitched.
