r16: core reset mends, release 1.5
==================================

Release 1.5 mends two faults that follow a short core reset in release 1.4's
top, and a third that the new bench run found. All three lie in the spine.
The top was laid out again from its RTL, which now holds the egress drop,
and not changed as a metal-only ECO of release 1.4: one mend adds logic
beside the register block, where release 1.4's ECO had already used the free
spares, and release 1.4's top missed three of the project's own checks that
a layout from the RTL passes. The slices are release 1.3's. Their final DEF
built in this run has the same checksum as release 1.3's.

.. image:: pictures/r16_top_routed.png
   :width: 300

Causes and mends
----------------

**Free-beat count after a one-cycle reset.** The spine's credit return
station ``u_arbiter.credit_q`` had no reset. The spine's reset register and
the slices' reset stations rise at the same edge, and the slice's
``u_egress.arb_credit_q`` is cleared one edge later, so in the first reset
cycle the station still took the credit of a beat sent in the cycle before.
With a reset of one cycle the count, loaded with the depth of 15, then added
it at the first edge out of reset and wrapped to 0 in its four bits. The
buffer was empty, so no credit came back and the egress never granted
again. The station now clears while the spine is in reset (commit
``06d14e7``).

Every other register without a reset in the spine and the slices was read
for the same hazard, a value from before the reset that reaches a counter or
a control register after one reset cycle. None needed a change:

.. list-table::
   :header-rows: 1

   * - Registers
     - Why a stale value does no harm
   * - ``u_arbiter.request_q``
     - read only by the grant (cycle 1) and the order update (cycle 2); the
       slot counter restarts at cycle 0, so by then it holds the slices'
       cleared residues
   * - ``u_unicast.centre_q``
     - read only by the grant in cycle 1, by when it holds the cleared
       ``north_q``
   * - ``u_crossbar.in_q``, ``out_q``; ``u_egress.station_q``,
       ``buffer_q``, ``egr_beat_q``; ``u_hol.xbi_beat_q``
     - beat data; the valid bits are reset
   * - ``u_csr_core.addr_q``, ``write_q``, ``wdata_q``
     - loaded when a request is taken after ``START``, read in ``RUN``
   * - ``u_csr_core.error_q``, ``read_data_q``, ``acknowledge_q``
     - kept through a core reset on purpose (below)
   * - ``u_ingress`` station data, ``cell_gid_q``, ``check_q``,
       ``entry_check_q``, ``entry_gid_q``, ``stage_q``, ``hold_q``,
       ``defer_pair_q``
     - read only under ``station_valid_q``, ``defer_q`` or a non-zero
       ``entry_count_q``, all reset
   * - ``u_group_table.bus_*``, ``operation_*``, ``bitmap_q``, ``merge_q``
     - taken only under ``bus_valid_q``, ``pending_q``, ``active_q``,
       ``ready_q`` or ``write_back_q``, all reset
   * - ``u_cell_store.inject_target_q``, ``inject_double_q``, ``raw_*``
     - read only while ``inject_armed_q`` or ``decode_q`` is set, both reset
   * - ``u_hol.next_q``, ``next_bitmap_q``, ``head_q``
     - read only under ``next_valid_q`` and ``head_valid_q``; the residue is
       reset
   * - the SRAMs' read data, the synchronizers and the reset stations
     - read only under the reset registers above, or on purpose

**APB answer after a short reset.** After every core reset, ``START`` set
``error_q`` from the still-raised request and raised the acknowledge again,
also for a request that the core had already answered. A reset that fell
between the acknowledge and the moment the pclk side took the answer (30 to
43 ns into a table write) made the write end with ``pslverr`` though it had
been carried out, and at one offset the pclk side sampled ``error_q`` while
it changed. Now ``acknowledge_q`` stays raised until the request drops,
through a core reset too, ``START`` keeps the held answer of a request that
is still acknowledged and refuses only one that is not, and ``error_q`` and
``read_data_q`` change only while the acknowledge is low. The pclk side takes
the acknowledge ahead of the core's running level. An access acknowledged
before a reset of any length therefore ends with its own result (the
interface specification, section Resets), and the crossing's stated reason
for ``error_q`` and ``read_data_q`` is true of the RTL (commit ``06d14e7``).

**Reset seen after the request was raised.** The new sweep found offsets
whose reset was over before the setup phase ended, yet the write ended with
``pslverr`` and landed. The APB block raised the request, then saw the
reset through its synchronizer and ended the access, while the core, whose
reset had ended before the request reached it, served it. The APB block now
acts on a low running level only from the third ``pclk`` edge after raising
the request, when that level was sampled after the raise. A low sample then
means that the core was in reset after the request reached it, so the core
cuts or refuses the access (commit ``6694526``). This fault was in release
1.4 too.

The reference model has no register added, because the mends add none to
the copy path or the credit return.

Bench
-----

Two runs were added (commit ``7da1981``), written from the interface
specification without the RTL. Both fail on release 1.4's RTL and pass on
release 1.5's, in Verilator and in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.4's RTL
     - Release 1.5's RTL
   * - ``resetcredit``: each egress, ``core_rst_n`` low for one cycle before,
       in each beat of and after one copy, then 16 credits must give exactly
       7 copies, and one more on the 1st and the 5th further credit
     - FAIL exactly when ``core_rst_n`` is low in one of the four beats
       (``egress 0 granted 0 copies and sent 0 beats on 16 credits,
       expected 7 copies and 16 beats``); the controls pass
     - PASS (1.1 s)
   * - ``resetaccess``: a table write and a read, each met by an ``rst_n``
       pulse of one and of two cycles at each of 90 ``clk`` edges from
       -29 to +75 ns
     - FAIL in all four sweeps (11 offsets from 30.8 ns on end with
       ``pslverr`` after the acknowledge; a cut run of 32 offsets where at
       most 20 are allowed; a pulse at -3.7 ns ends with ``pslverr`` while
       the write lands)
     - PASS (3.4 s); the cut run is 15 to 16 offsets (5 to 22 ns)

Note that with ``rst_n`` itself low in the four beat cycles of the copy,
release 1.4's RTL passes; the fault needs ``core_rst_n`` low in one of them,
which ``rst_n`` low four cycles earlier gives. ``resetcredit`` sweeps both.
The run before the third mend (``06d14e7``) failed ``resetaccess`` on the
early offsets alone. The whole bench, twelve entries, passes on release
1.5's RTL.

The top's whole run on the final RTL left two new survivors among its 30
mutants: the APB block's running level held high in its request state,
which only a stopped ``clk`` shows, and a bit of the zero that the core
returns for a refused access. Commit ``41db502`` adds run ``clockstop``
(``clk`` stopped during a core reset with a write waiting for the core and
with one acknowledged) and a check that a read ending with ``pslverr``
returns zero, as the interface specification, section Resets, now says.
``signoff run --only lock,design,bench,coverage,mutants`` on that bench
then caught 29 of 30 mutants. The survivor left is the known one in
``u_csr_core.count_q`` (the testbench notes, section Known weaknesses).
``clockstop`` passes on release 1.4's RTL as well, whose behaviour with
``clk`` stopped was right, so it is seen to fail on the mutant alone.

Layout
------

Both layouts ran from the committed files in a new checkout with an empty
build folder. The slice's flow gave release 1.3's DEF (checksum
``73e5da1e``). The top was laid out twice: once after the first two mends
and once after the third.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (ECO of release 1.3's top)
     - After ``06d14e7``
     - Release 1.5 (``6694526``)
   * - Cells after synthesis
     - 9,047
     - 9,065
     - 9,062
   * - Cells placed and routed
     - 17,029
     - 16,898
     - 17,045
   * - Router violations
     - 0
     - 0
     - 0
   * - Setup at SS (sign-off's ``slack``)
     - +23.3 ps
     - +153.7 ps
     - +146.5 ps
   * - Hold at FF (sign-off's ``slack``)
     - +15.9 ps
     - +15.4 ps
     - +16.9 ps
   * - Power at TT
     - 161.94 mW
     - 162.16 mW
     - 162.02 mW
   * - Flat setup at SS / hold at FF (own check)
     - -8.7 ps / not read
     - +132.3 ps / +12.3 ps
     - +122.6 ps / +12.3 ps
   * - Flat with coupling, setup at SS / hold at FF (own check)
     - -245.8 ps / not read
     - +41.9 ps / +1.6 ps
     - +47.5 ps / +4.5 ps
   * - Glitch screen (own check)
     - two nets fail
     - pass
     - pass
   * - Hold buffers and delay cells of the top
     - 1,232 (release 1.3's base)
     - not counted
     - 1,102 (843 buffers, 259 delay cells, 36 on SI hops)
   * - Spares used
     - 172 and 3 tie-high cells
     - none
     - none

Sign-off
--------

The slice's whole run with the release bars (layout of release 1.3, the
top's RTL of ``06d14e7`` in its bench) said::

   SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's record (``make record-top``) was committed as ``8936051``, and its
whole run with the release bars on that layout said::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed   (1.87% VDD, 1.74% VSS, at most 2.25%)
   PASS  drc          3 of 3 items passed   (342 of the die's 1,710 windows)
   PASS  mutants      2 of 2 items passed   (27 of 30, 20 of 20)
   FAIL  levels       0 of 1 items passed
         fail mre_slice: build/mre_slice/signoff/report.json says PASS, but changed since: rtl/mre_csr_apb.sv
   SIGNOFF FAIL mre_top (not signed off): 29 passed; failed: levels

The slice's run tests the slice through the top's bench, so it reads the
top's RTL, and its report was older than the APB block's mend. The slice's
whole run was repeated on the final RTL and bench (``41db502``) and said
SIGNOFF PASS, 29 checks, with the same figures. The top's whole run was
then repeated on the same layout, with the final bench and ``-j 10``
(thread count of the checks alone)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed   (1.87% VDD, 1.74% VSS)
   PASS  mutants      2 of 2 items passed   (29 of 30, 20 of 20)
   PASS  drc          3 of 3 items passed   (342 of the die's 1,710 windows)
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks on release 1.5's layouts (``make checks`` in parts, with
``CHECK_CPUS`` moved to free cores): scan, reset, cell mix, bus plan,
latency, flat timing, coupled timing, glitch screen, SI proof, pin order and
Liberty views PASS. The summed IR drop (``make check-ir`` with the top's
report from ``signoff run --only ir`` on the same layout, since the first
whole run's report was emptied by the second) PASS: top 1.87% / 1.74%, the
worst slice copy (``u_slice5``) 0.65% / 0.60%, summed 2.53% / 2.34% against
3%. ``make handoff HANDOFF_RUN=r16`` wrote the views and read them back
(PASS).

``make slice-hold-budget-check`` fails on release 1.5's top: 11 of the
slice's 158 committed budgets lie above the earliest arrival (the worst,
``xbo_beat[50]``, by 7 ps) and 77 keep less than the 10 ps margin. The
budgets were not derived again, because that changes the slice. Flat timing
meets hold at FF across both levels with +12.3 ps.

CI (``.ci/run`` in a fresh clone of ``8936051`` with an empty ``HOME``) said
15 passed, 0 failed. CI was not run again on ``41db502``, whose change is
the bench alone; the checks of CI's top-level function step (``signoff run
--only lock,design,bench,coverage,mutants``) passed on it in a run of their
own, and the whole runs above read it.

Not run or not checked
----------------------

* The wait states of the interface specification, section APB, and the
  unicast timing of its section Unicast hold, which were written in from
  the design's behaviour, are not checked by the bench.
* ``resetaccess`` sweeps one alignment of the access with the slot, and
  pulses of one and two cycles. Longer pulses are left to ``corereset``.
* ``resetcredit`` reads the free-beat count from 16 to 21 credits on an
  idle engine, after one-cycle pulses.
* The audit of registers without a reset was done by reading the RTL. A
  random simulation with one-cycle resets throughout was not run here.
