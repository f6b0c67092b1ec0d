Design review
=============

The plan was reviewed against the requirements before design work began, in
three passes: ordinary operation, then limits, errors and mode changes, then
budgets. A second pass on the plan added cases 11 to 13, and case 14 came
after the RTL freeze. Each row gives the failing case, its severity, the fix
or the reason for none, and the test or run that covers it. A covering item
marked "routed" needs a routed database and is not built yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A station on the ``xbi_beat`` buses of the north pair alone shifts
       those ingresses' beats by a cycle. An egress that takes ingress 0 in
       slot k and ingress 1 in slot k+1 then writes a beat of the old copy
       into the new one, with no error.
     - medium
     - A station on ``xbi_beat`` goes on all eight buses alike, and G is
       delayed once at the crossbar to match. The bus plan has none.
     - Bench run ``twoingress``; bus-plan check on the routed top (routed)
   * - 2
     - After ``presetn`` alone, a late acknowledge of a cut access completes
       the next access with stale data. After ``rst_n`` alone, the ``clk``
       side performs a write whose access already ended with ``pslverr``.
     - high
     - The ``clk`` side captures address and data when it takes a request,
       takes a request only after seeing it low, acknowledges only a
       request still raised, answers a request found raised after its reset
       with an error, and shows a busy flag.
     - Bench runs ``corereset`` and ``apbreset``
   * - 3
     - A double error found while the head streams cannot stop its copies,
       and re-reading the head every slot can give some egresses a good copy
       and others a bad one. A single error is counted every slot.
     - high
     - The next cell is read and corrected one slot ahead into a register,
       and the head streams from its own register. An uncorrectable cell gets
       an empty residue and is counted once.
     - Bench run ``errors``
   * - 4
     - ``EGRESS_DEPTH`` chosen from the cell count alone can fall below what
       the credit loop needs once stations are added.
     - high
     - The depth is at least the model's minimum for 95% fill with the final
       pipeline. Every register on the copy path or the credit return goes
       into the model first.
     - Model sweep of depths 12 to 15; bench run ``saturation``
   * - 5
     - Reset release has no defined cycle at the slices, so a first credit
       from downstream can meet an egress still in reset and be lost.
     - medium
     - The core reset reaches every slice and ``core_rst_n`` with one fixed
       latency, and the interface gives the cycle from which credits count.
     - Bench run ``corereset``, with the first credit in exactly that cycle
   * - 6
     - With ``scan_en`` held at 1 in ``shift``, every register behind an ICG
       is unclocked in the timer, so shift hold is never repaired.
     - medium
     - ``shift`` holds ``test_mode`` at 1 and leaves ``scan_en`` free.
     - Shift-mode timing at both levels and flat; scan shift simulation
       (routed)
   * - 7
     - Four macros in a row along the slice's north edge leave an 18 um
       channel for about 1,260 macro pins.
     - high
     - The two 64x256 stand in a column on the outer edge facing east, the
       256x128 upright at the north-east facing west, the 64x28 beside the
       column, and the outline derivation counts escape tracks.
     - Slice placement and global route with no overflow; floorplan check
       in CI
   * - 8
     - The top's own cells had no power straps to land on.
     - medium
     - M5 straps run in the spine and the strips, stopping at the keep-out.
     - Grid and IR checks of the top (routed)
   * - 9
     - A ``slot_start`` latency of "1 or 2" lets the slices update R at the
       edge at which REQ samples it.
     - medium
     - ``slot_start`` has a fixed latency of one cycle, asserted in the
       spine's cycle 3.
     - Gate-level latency test and bus-plan check (routed)
   * - 10
     - A slice pin on M6 cannot exist on a vertical edge of a partition that
       routes on M1 to M5.
     - medium
     - Slice pins are on M4, or M2 where needed.
     - Floorplan check in CI; bus-plan check (routed)
   * - 11
     - With a pointer that advances one ingress per slot, an egress that can
       grant only every second slot always finds it at the same parity, and
       the heads of half the ingresses are never served.
     - high
     - All arbiters search one shared order, longest-waiting head first,
       with heads that arrive in the same slot ordered by the rotating
       pointer.
     - Model test of a half-rate egress with the pointer and with the shared
       order; bench phases in ``headwait`` (credit every second cycle) and
       ``unicast`` (egress held in alternate slots), which fail on a copy of
       the arbiter with a pointer alone
   * - 12
     - A core reset alone leaves the port logic with credits and partial
       cells that no longer match the engine, so the store can overflow or an
       egress can hang.
     - high
     - The synchronized core reset is exported as ``core_rst_n``, and the
       port logic on both sides clears credits and partial cells with it.
     - Bench run ``corereset``
   * - 13
     - A core reset during a table write can cut the write in some slices
       and not others, when lookups delay the write-back by different
       amounts.
     - high
     - Lookups and table write-backs have fixed, separate cycles of the
       slot, the same in every slice.
     - Bench runs ``corereset`` and ``table``
   * - 14
     - A downstream link that fails stops returning credit on
       ``egrN_credit`` under a multicast stream that names egress N. N's
       buffer fills and N stops granting, so the heads that name N wait for
       ever and their ingresses stall for all eight egresses. Rewriting the
       group table helps only cells not yet queued.
     - high
     - ``EGRESS_DROP``: while bit N is set, egress N grants in every slot
       that unicast leaves it, whatever its buffer space, takes no credit
       for the grant and discards the copy whole with ``xbo_valid`` low,
       and the ingress clears N from its residue as usual. The setting is
       sampled in the grant cycle and travels with the grant, so it changes
       only at a slot boundary. This case is the reason for changing the
       frozen RTL, as a metal-only ECO of release 1.3's top (release 1.4).
       The slice does not change.
     - Bench run ``dropstall`` (egress N stops returning credit under a
       multicast stream that names N; release 1.3's RTL stalls on it, and
       with the drop it recovers), and runs ``dropmid``, ``dropunicast``,
       ``dropall`` and ``dropregs``; model tests of the stall, the drain
       with the drop, the clear and the credit count after it

Results on the routed design
----------------------------

These were measured on the routed slice of run r05 and the routed top of
run r07.

.. list-table::
   :header-rows: 1

   * - No.
     - Result
   * - 1
     - The bus-plan check finds no station on ``xbi_beat`` at any slice, and
       the ``twoingress`` run passes.
   * - 6
     - Shift-mode timing passes at both levels in sign-off, with no
       unclocked register, and the scan shift simulation passes through all
       19 chains. Flat timing of both levels meets hold in shift mode
       (+3.4 ps at FF, at the scan input of a spine register).
   * - 7
     - The slice's global route uses no edge of the layer reserve, and the
       floorplan check passes.
   * - 8
     - The top's grid and IR checks pass with the grid fed only at the bump
       sites.
   * - 9
     - The latency test on the final netlists measures 4 cycles for the
       residue loop and 3 for the copy path; the bus-plan check gives
       ``slot_start`` a latency of one cycle at every slice.
   * - 10
     - Every slice pin is on M4 (floorplan check and bus-plan check).
