Ashford-MRE specification
=========================

Ashford-MRE is the multicast cell replication engine of a switch fabric chip.
It takes 64-byte cells from eight ingress ports and copies each cell to the
egress ports named in its group's destination bitmap, with fanout splitting.
The engine runs at 850 MHz (1.176 ns) at the SS corner (0.63 V, 100 C) of the
ASAP7 kit.

The top level, ``mre_top``, is a north-south spine that holds the arbiter, the
crossbar and the APB block. Eight copies of one hardened partition,
``mre_slice``, sit in four mirrored pairs on either side of it. Slice N serves
ingress port N and egress port N and holds four SRAM macros, so the engine
has 32.

The scheduling scheme follows "Scheduling Multicast Traffic in Internally
Buffered Crossbar Switches" (Mhamdi and Hamdi), section III.C, with the
crosspoint buffers replaced by the egress copy buffers. The one change to it
is described under `Arbitration`_.

What you see at the ports and registers is specified in the interface
specification (Ashford-MRE interface). This document describes how the engine
produces that behaviour.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``mre_ingress``
     - slice
     - Frames four beats into a cell, encodes the payload check bits, writes
       the cell store, looks up the group, commits the cell to the queue and
       returns ingress credits
   * - ``mre_group_table``
     - slice
     - Wraps the 256x128 macro. Serves one lookup per slot, and the table
       writes and read-back from the spine in fixed cycles
   * - ``mre_cell_store``
     - slice
     - Wraps the two 64x256 and the 64x28 macros. Decodes and corrects on
       read, counts errors, injects errors for test
   * - ``mre_hol``
     - slice
     - Keeps the queue pointers, the residue register, the head and next-cell
       registers, and streams the head cell every slot
   * - ``mre_egress``
     - slice
     - The egress copy buffer of ``EGRESS_DEPTH`` beats, the downstream credit
       counter and the credit return to the spine
   * - ``mre_arbiter``
     - top
     - Request station, eight egress arbiters in one shared order, unicast
       hold, egress credit counters, grant and discard registers
   * - ``mre_crossbar``
     - top
     - Eight 128-bit 8:1 multiplexers between the input and output stations
   * - ``mre_csr``
     - top
     - APB slave on ``pclk``, the crossing to ``clk``, the register bus to the
       slices, error counter and table read-back, the ``EGRESS_DROP``
       register
   * - ``mre_reset``
     - top
     - Reset synchronizers of both domains and the fixed-latency core reset
       to the slices and to the port logic

SRAMs, clock gates and synchronizers sit behind the wrappers
``mre_sram_64x256``, ``mre_sram_64x28``, ``mre_sram_256x128``,
``mre_clock_gate`` and ``mre_sync``.

Main sizes
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Clock period
     - 1.176 ns
     - 850 MHz
   * - Slot
     - 4 cycles, 4.704 ns
     - one 512-bit cell as four 128-bit beats
   * - Cell store
     - 64 cells per slice
     - two 64x256 for payload, one 64x28 for check bits and bitmap
   * - Group table
     - 4,096 groups, 8 bits each
     - one 256x128, 16 bitmaps a word
   * - ``EGRESS_DEPTH``
     - 15 beats
     - at least the model's minimum for 95% fill (10 beats with this
       pipeline), then within 12 to 15 nearest 24,000 cells per slice
   * - Slice size
     - 11,112 cells, 111.9 x 132 um
     - first synthesis at depth 15, 4,662 of them flip-flops; 16,062 placed
       cells after scan, the clock tree and repair; see below
   * - Top size
     - 16,162 cells
     - placed, with scan, port buffers and repeaters
   * - Ingress credits
     - 64 cells per port
     - one per cell-store entry
   * - Residue loop
     - 4 cycles
     - R, REQ, G, GP, one register each
   * - Copy latency
     - 3 cycles from G to the buffer
     - XI, XO and EI, within the budget of 6

Cell format
-----------

A cell is four 128-bit beats. Beats 0 and 1 form one word of the first
64x256 (beat 0 in bits 127:0), and beats 2 and 3 one word of the second, at
the same address. The 64x28 holds, at that address:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - payload check bits
   * - 18:11
     - bitmap
   * - 23:19
     - bitmap check bits
   * - 27:24
     - reserved, written as 0

Both codes are Hsiao SEC-DED codes with odd-weight columns. The payload code
is (523,512). Payload bit j (0 to 511, beat b holding bits 128b to 128b+127)
has as its column the j-th 11-bit value, in increasing order, among the
values with three ones, followed by those with five ones. Check bit k has the
unit column with bit k set. The bitmap code is (13,8): bitmap bit j has the
j-th 5-bit value with three ones, in increasing order, and check bit k the
unit column. A check bit is the XOR of the data bits whose column has that
bit set.

On read, the syndrome is the stored check bits XOR the check bits computed
from the stored data. A zero syndrome is clean. A syndrome equal to a data
column flips that data bit, and a unit syndrome marks a flipped check bit;
both count as corrected. Any other syndrome (even weight, or an odd weight
that matches no column) is uncorrectable.

Slot timeline
-------------

A slot is four cycles, numbered 0 to 3. The spine keeps the slot count and
sends a start-of-slot pulse, ``slot_start``, from a register that is high in
the spine's cycle 3. Each slice registers it, so its copy is high in cycle 0,
and derives cycles 1 to 3 from that register by a three-stage shift. A slice
does no slot-aligned work before its first ``slot_start``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Slice
     - Spine
   * - 0
     - Residue register R drives ``arb_req``. If the head left in the last
       slot, the head register has just taken the next cell. Group lookup and
       the cell store's read
     -
   * - 1
     - Beat 0 leaves on ``xbi_beat`` from the slice's output register. The
       read data are checked and held with their syndromes
     - Request station REQ holds all 64 request bits and the arbiters decide
   * - 2
     - Beat 1 leaves. The read cell is corrected into the next-cell register.
       The ingress commits a cell
     - Grant register G is loaded and drives ``arb_gnt``, and the discard
       register ``u_arbiter.discard_q`` takes ``EGRESS_DROP`` beside it.
       Beat 0 is in the crossbar input station XI and passes the crossbar
       under G, with its valid cleared at a discarding egress
   * - 3
     - Grant input GP is loaded. R, the head register and the queue pointers
       are updated from it at the end of the cycle
     - Beat 0 is in the crossbar output station XO
   * - 0 of next slot
     - R holds the new residue. Beat 0 is in the egress input station EI
     -
   * - 1 of next slot
     - Beat 0 is in the egress buffer
     -

The two fixed latencies are measured between these registers:

.. list-table::
   :header-rows: 1

   * - Latency
     - From
     - Through
     - To
     - Cycles
     - Limit
   * - Residue
     - ``u_sliceN.u_hol.residue_q`` (R)
     - ``u_arbiter.request_q`` (REQ), ``u_arbiter.grant_q`` (G),
       ``u_sliceN.u_hol.grant_q`` (GP)
     - R
     - 4
     - 4
   * - Copy
     - ``u_arbiter.grant_q`` (G)
     - ``u_crossbar.in_q`` (XI), ``u_crossbar.out_q`` (XO),
       ``u_sliceN.u_egress.station_q`` (EI)
     - ``u_sliceN.u_egress.buffer_q`` (egress buffer)
     - 3
     - 6

The residue loop closes in exactly four cycles, so no register can be added to
it. Up to three registers can be added to the copy path. A station on
``xbi_beat`` must be on all eight buses alike, with G delayed once at the
crossbar to match; a station on one bus alone would shift that ingress's
beats against the others. A station on ``xbo_beat`` needs no compensation.
Every register added to the copy path or the credit return is added to the
reference model first.

The head cell is streamed in every slot whether or not it wins a grant, and
the crossbar drops the beats that no egress selects. Beat k of the head is
loaded into the slice's output register at the end of cycle k.

Ingress
-------

The input station registers ``ing_beat``, ``ing_gid`` and ``ing_valid``. A
beat counter frames the cell. Beats 0 and 1 are written as one word of the
first 64x256, and beats 2 and 3 as one word of the second, in the cycle in
which the second beat of the pair is in the station, or one cycle later when
that cycle is the store's read cycle (cycle 0). The payload check bits are
accumulated beat by beat, because the code is linear.

A completed cell enters a two-entry commit queue with its check bits and its
group ID. Cells commit in the order they were written, so the tail pointer
gives the 64x28 address. At cycle 0 the oldest entry is looked up in the group
table, and at cycle 2 its check bits and bitmap are written to the 64x28 and
the queue's tail pointer advances. At most one cell completes in any four
cycles, so two entries never overflow.

Credits: a counter of credits owed starts at 64 in reset, gains one when a
cell leaves the head, and sends one ``ing_credit`` pulse per cycle while it is
not zero.

Group table
-----------

The 256x128 macro has fixed cycles, the same in every slice:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Operation
   * - 0
     - group lookup of the oldest commit entry
   * - 1
     - read of a register-bus table operation
   * - 2
     - none (the read word is merged with the new bitmap)
   * - 3
     - write-back of a table write

The macros have no write mask, so a table write is a read-modify-write. The
register bus reaches all eight slices in the same cycle, each slice starts a
received operation at its next cycle 1, and the core reset reaches all slices
in the same cycle. A table write is therefore written into all eight copies in
one cycle or into none, even when a reset cuts it.

Cell store and head
-------------------

The cell after the head is read at cycle 0, checked at cycle 1 (its data and
syndromes registered in the cell store), and corrected into the next-cell
register at the end of cycle 2. At the end of cycle 3, the residue is
updated as R and not GP. If it becomes empty, or the head register is empty,
the next cell moves into the head register and its bitmap into R. A cell whose
payload or bitmap is uncorrectable, or whose bitmap is empty, gets a residue
of zero, so it leaves at the end of the slot in which it became head, with no
copy, and returns its credit. Each error is counted once per cell, when the
cell is corrected into the next-cell register: one corrected count for a cell
with only correctable errors, or one uncorrectable count.

Error injection, armed over the register bus, flips bit 0 (single) or bits 0
and 1 (double) of the payload word written to the first 64x256, or of the
bitmap field written to the 64x28, for the next cell that reaches that write.
That write disarms it. An arming that meets the target write in the same
cycle applies the earlier setting to this cell and keeps the new one.

Every register-bus operation starts at the slice's cycle 1. Reads, counter
clears and arming act in cycle 2 and the table write-back in cycle 3, so the
spine spaces operations by at least eight cycles. Only reads change
``csr_rdata``.

Arbitration
-----------

In each slot, each egress grants one ingress if it is not held by unicast, its
credit counter shows at least four free beats or it is dropped
(``EGRESS_DROP``), and some head requests it. Every arbiter searches the same
shared order of the eight ingresses, so all egresses start at the same
ingress, and a head that wins all its requested egresses leaves at once. A
head waits at most eight slots while unicast leaves its egresses free and
credits are available or the egresses are dropped.

The shared order ranks the ingresses by how long their head has waited. At
the end of cycle 2 of each slot, every ingress whose head left in the slot
(its residue cleared, or it had no request) moves to the end of the order.
Ingresses that move in the same slot are ordered among themselves by a
pointer that advances by one every slot whatever the grants: the ingress at
the pointer first, then in ascending order, wrapping from 7 to 0. The order is kept as a 28-bit precedence matrix, and an
arbiter grants ingress i when i requests and every other requester ranks
below it.

With a pointer alone, as in the reference document's section III.C, an egress
that can grant only every second slot always finds the pointer at the same
parity, and the heads of half the ingresses are never served. With the order
above, a waiting head only moves up, and each egress it requests serves it
after at most seven others, so every head is served while its egresses keep
granting.

Egress and credits
------------------

The egress input station EI registers ``xbo_beat`` and ``xbo_valid``, and a
valid beat is written into the buffer at the end of that cycle. A beat leaves
the buffer through the output register when the downstream credit counter is
not zero, and its leaving sends one ``arb_credit`` pulse.

The spine's credit counter for each egress starts at ``EGRESS_DEPTH``, loses
four at each grant that is not discarded and gains one for each
``arb_credit`` pulse, which it registers once. With the timeline above, a
copy granted at the end of cycle 1 returns its first credit to the counter
six cycles later and its fourth nine cycles later, in time for the decision
two slots on. The reference
model gives 100% fill from 10 beats on and 66% at 8 and 9 beats, and one
more register on the copy path or the credit return raises the minimum to 11.
The next-cell register is read only while it is empty.

The downstream credit counter in the slice starts at zero after reset, gains
one for each ``egr_credit`` pulse and loses one for each beat sent.

Clocking and reset
------------------

``clk`` enters at the south edge, runs up the spine as a trunk to its centre,
and branches to the eight slice clock pins and to the spine's registers.
``pclk`` clocks only the APB slave and its side of the crossing.

``rst_n`` is synchronized by two flip-flops in the ``clk`` domain, and
``presetn`` by two in the ``pclk`` domain. Both are then distributed as
synchronous resets, so every functional register can be a scan flop. The core
reset passes one more register in the spine and one station in each slice
(and in the spine's own logic and the ``core_rst_n`` output register), so the
spine, all eight slices and the port logic leave reset in the same cycle.
In ``test_mode`` both synchronizers are bypassed, so the resets come straight
from their ports.

The APB block reaches the core through a request and acknowledge handshake
with two-stage synchronizers. The ``clk`` side captures address and data when
it takes a request, takes a request only after it has seen the request low
since its own reset or its last acknowledge, and acknowledges only a request
that is still raised when the operation ends. It shows a busy flag, which the
``pclk`` side must see low before it raises a new request. The ``pclk`` side
also sees the core's reset through a two-stage synchronizer of ``rst_n``.

Test
----

Every functional register is a scan flop, and the synthesis swaps them in
after the floorplan. Each slice has two chains with their own ports, the
spine's ``clk`` domain has two, and the ``pclk`` domain one. Clock gates are
ICG cells whose test enable is ``scan_en``. ``scan_en`` is never held at 1 by
case analysis, because the timer passes no clock edge through an ICG whose
test enable is held high. The spare flops (see `Spare cells`_) are plain
flops on no chain, so they are not tested by scan until an ECO puts one to
use.

Spare cells
-----------

Both levels carry spare cells from release 1.3 on, so that a late fix costs
metal masks and not a new base. The spares sit in clusters, and every
cluster holds the same mix. The mix follows what a fix to the control logic
needs: the arbiter's enables and counters, the APB block's decode and
registers, and the residue, credit and pointer logic of the slice. Such a fix
adds a register bit with its load enable and reset, a decode term, a gate in
an enable or a counter's carry, or a repeater on a longer wire.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Slice cluster
     - Top cluster
     - Use
   * - NAND, NOR
     - ``NAND2x1``, ``NOR2x1``
     - 3, 2
     - 3, 2
     - decode terms, enables
   * - Inverter
     - ``INVx1``
     - 2
     - 3
     - polarity, the select of a multiplexer
   * - Buffer, strong buffer
     - ``BUFx2``, ``BUFx6f``
     - 1, 1
     - 1, 1
     - repeaters on new wires, a fanout
   * - AOI, OAI
     - ``AOI21x1``, ``OAI21x1``
     - 1, 1
     - 2, 2
     - set and clear terms, a gate in a cone
   * - Multiplexer
     - ``AO22x1``
     - 1
     - 2
     - a load-enabled register bit, with an inverter for the select
   * - XOR
     - ``XOR2x2``
     - 1
     - 1
     - a counter bit, a parity or a compare
   * - Flop
     - ``DFFHQNx1``
     - 2
     - 3
     - a register bit
   * - Tie high, tie low
     - ``TIEHIx1``, ``TIELOx1``
     - 1, 1
     - 1, 1
     - constants

The top's clusters hold more flops and multiplexers than the slice's,
because the registers that a chip team most often adds after tape-out are
control and status bits at the spine.

Spares are inserted after global placement (``flow/common/spares.tcl``,
placed by ``scripts/spare_plan.py``). A grid is laid over the level, 4 x 5
bins over the slice's core and 2 x 8 bins over the spine, and each bin that
holds 30 or more cells gets one cluster at the centre of its cells, where
control registers (those of 32 bits or fewer) count eight times. Four more
clusters go to the centres of the control registers alone, so the spares are
densest where the control logic sits. A cluster that falls into a macro, a
fence or the keep-out moves to the nearest free edge, and clusters stay at
least 8 um apart. The result is 19 clusters of 17 cells in the slice (323
spares, 2.1% of its cells) and 17 clusters of 22 cells at the top (374
spares, 2.2%), within the 1.5% to 4% that the team allows.

Every spare input is tied low through the cluster's own ``TIELOx1`` cells,
each tying at most eight inputs, and every output is left open. Gates and
ties are dont_touch, so repair, resizing and buffer removal keep them. The
flops are not dont_touch, because each one is clocked from the clock leaf of
its nearest register once the tree is built (``flow/common/spare_clocks.tcl``).
The tree builder therefore never sees them, and an ECO that uses a spare flop
leaves the tree as it is. In the slice, the spare flops hang on the clock
root from the end of detailed placement until the tree's pre-build step
takes them off (``flow/common/spare_clock_root.tcl``), so that the placed
block, which CI's early sign-off reads, has no unclocked register. No
placement step sees these pins, and the slice's final layout is the same
with and without them. An unused spare flop holds its tied data input, and
its output is open.

Every control register must have a spare of each kind within 20 um in the
slice and 50 um at the top. ``scripts/spare_count.py`` checks this after
each stage from placement to the final database, together with the count,
the cell and the ties of every spare, and the stage fails if one spare is
lost, resized or connected. It also writes the spare map of the hand-off.

Release 1.4 put ``EGRESS_DROP`` onto the top's spares as a metal-only
change (run r15). It used 175 of the 374 (three of them tie-high cells),
with all 16 of its flops taken from clusters beside the register block and
the crossbar, and XOR2x2 cells with one input on their tie serving as
buffers where no buffer is near. It changed M1 to M7 and the vias between
them. Release 1.5 lays the top out again from its RTL, so all 374 spares are
free again.

Floorplan
---------

The die is 304 x 562 um. The spine is 60 um wide on the north-south axis,
the slices stand in two columns of four with 4 um channels, and strips of
6 um (west and east), 8 um (north) and 14 um (south) hold the top's port
buffers and port logic.

.. list-table::
   :header-rows: 1

   * - Slice
     - Origin (um)
     - Orientation
   * - ``u_slice0``, ``u_slice1``
     - (6, 422.016), (6, 286.032)
     - R0
   * - ``u_slice2``, ``u_slice3``
     - (6, 150.024), (6, 14.040)
     - MX
   * - ``u_slice4``, ``u_slice5``
     - (182, 422.016), (182, 286.032)
     - MY
   * - ``u_slice6``, ``u_slice7``
     - (182, 150.024), (182, 14.040)
     - R180

The master is drawn with its outer edge west and its bus pins at the
south-east corner, so every slice's bus pins face the spine's centre between
rows 1 and 2. The crossbar stands there, bit-sliced across the spine's width
in 32 columns of four bits, each column holding the input and output
stations and the select logic of its bits for all eight buses. The arbiter
sits directly south of it, and the ``uc_`` stations at the north end of the
spine under their pins. The process-monitor keep-out is the box (142, 365)
to (162, 385), centred on the axis 187 um below the north edge, and blocks
placement and M1 to M6.

Cell count
~~~~~~~~~~

The first synthesis at ``EGRESS_DEPTH`` = 12 gave 10,983 cells per slice,
and 11,112 at 15, the depth nearest the estimate of 24,000. The count stays
under half of the estimate because the slice is mostly wide registers that
load from one or two sources: its 4,662 flip-flops need only 6,450 other
cells, most of them one AND-OR cell per bit, and the SEC-DED trees are its
only deep logic. Nothing was added or removed to move the count. The top
has 9,021 cells after synthesis and 16,162 placed, with scan, port buffers
and repeaters, near its estimate of 16,000.

Slice outline
~~~~~~~~~~~~~

The slice is 111.9 x 132 um, fixed at RTL freeze. Its height is set by the
column on the outer edge: the two 64x256 and the 64x28 at their foot, one
M4 track apart so that the top pin of each macro keeps its spacing to the
next one's obstruction (46.8 + 0.048 + 46.8 + 0.048 + 6.0 = 99.7 um), above
the 272 outer-edge port pins on M4 at two tracks (up to 30.3 um). The 322
inner-edge pins end at 39.3 um, below the 256x128 at the north-east.

A 64x256 has 521 signal pins on one edge, of which ``rd_out`` and
``wd_in`` each fill 256 adjacent M4 tracks in a 12.3 um band, so every one
of them turns onto M3 or M5 beside the macro. M3 and M5 give 48.6 vertical
tracks per um. A 6.5 um keep-out therefore holds 316 tracks, less 8 for the
strap pair inside it, which leaves 52 to spare over the 256 turns; at
5.5 um only 3 were left and global routing ran into the layer reserve
there. The same keep-out is left on the 256x128's pin edge. Macros and
keep-outs take 65.1 um of the width, which leaves a channel of 46.8 um for
the logic, so the width is set by area and not by the escape.

The width comes from 53% utilization (cells, taps and macros over the core,
as placed after scan and repair). Two routed runs at widths of 111.24 and
112.5 um gave 2,931 and 2,853 um2 of cells, most of the difference being
hold buffers. Their mean of 2,892 um2, 41 um2 of taps and 4,604 um2 of
macros need a core of 14,221 um2 at 53%, which over 480 rows (129.6 um) is
2,032 sites, 109.728 um wide, and a die of 111.9 um with the core margins.
The run recorded as r05 measured 53.06%.

Constraints
-----------

Each level has one SDC per mode, arranged by clock and interface. Setup is
timed at SS and hold at SS and FF, with 5% derates early and late, 35 ps of
setup and 10 ps of hold uncertainty, and the macros derated 10% because they
have a single timing view.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk`` 1.176 ns, ``pclk`` 10 ns, asynchronous
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - both 10 ns
     - ``test_mode`` = 1, ``scan_en`` free

Budgets count from the mean clock arrival at the registers. The slice's port
budgets follow from the Bus plan, and the hold budgets of
its inner-edge inputs from the top's earliest arrivals there (the
integration notes, section Clock reference of the budgets). Functional mode
sets a false path to the scan flops' SI pins, which the flops ignore while
``scan_en`` is 0, and constrains the scan ports only.

Slice ports
-----------

Every copy of ``mre_slice`` has the same ports and takes no parameter
override. ``EGRESS_DEPTH`` is set in the package ``mre_pkg``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``ing_beat``, ``ing_gid``, ``ing_valid``
     - in
     - 128, 12, 1
     - outer
     - ingress port N
   * - ``ing_credit``
     - out
     - 1
     - outer
     - ingress credit
   * - ``egr_beat``, ``egr_valid``
     - out
     - 128, 1
     - outer
     - egress port N
   * - ``egr_credit``
     - in
     - 1
     - outer
     - downstream credit
   * - ``arb_req``
     - out
     - 8
     - inner
     - residue register R
   * - ``arb_gnt``
     - in
     - 8
     - inner
     - won egresses, from G
   * - ``arb_credit``
     - out
     - 1
     - inner
     - one beat left the egress buffer
   * - ``xbi_beat``
     - out
     - 128
     - inner
     - head cell beats, to XI
   * - ``xbo_beat``, ``xbo_valid``
     - in
     - 128, 1
     - inner
     - copy beats, from XO
   * - ``slot_start``
     - in
     - 1
     - inner
     - high in the spine's cycle 3
   * - ``csr_valid``, ``csr_write``, ``csr_sel``, ``csr_addr``,
       ``csr_wdata``
     - in
     - 1, 1, 2, 12, 8
     - inner
     - register bus operation
   * - ``csr_rdata``
     - out
     - 16
     - inner
     - register bus result
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - inner
     - clock, and the synchronous core reset from the spine
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - inner
     - scan

All slice outputs come straight from registers, and all slice inputs go
straight to registers, except ``clk``, ``scan_en`` and the scan ports.

Register bus
------------

The spine drives each slice's register bus on its own, so an operation can
go to one slice or to all eight in the same cycle. ``csr_valid`` is high for
one cycle with the operation. The slice registers the bus at its pins and
completes the operation within eight cycles of ``csr_valid``; ``csr_rdata``
then holds the result until the next operation's result replaces it. The
spine takes ``csr_rdata`` twelve cycles after it sent ``csr_valid``.

.. list-table::
   :header-rows: 1

   * - ``csr_sel``
     - ``csr_write`` = 1
     - ``csr_write`` = 0
   * - 0, table
     - bitmap ``csr_wdata`` into group ``csr_addr``, read-modify-write in
       cycles 1 and 3
     - ``csr_rdata[7:0]`` = bitmap of group ``csr_addr``, read in cycle 1
   * - 1, counters
     - clears the corrected (``csr_addr[0]`` = 0) or uncorrectable (1) count
     - ``csr_rdata`` = that count
   * - 2, injection
     - arms ``csr_wdata[2:0]`` as in ``ERR_INJECT``
     - ``csr_rdata`` = 0
   * - 3
     - none
     - ``csr_rdata`` = 0
