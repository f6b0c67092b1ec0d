Runs
====

Each row is one run that decided something. Slack is setup at SS with 5%
derates and 35 ps of uncertainty, and hold is at SS with ideal clocks until
the clock tree is built. "Cells" counts standard cells without taps, fill and
macros. A record of each run, with its reports and picture, is beside this
file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, utilization
   * - r01
     - ``db4dbb2``
     - ``mre_slice``
     - placement
     - 0 (worst +98.4)
     - 0
     - +14.0
     - not routed
     - not routed
     - 12,582, 48.7%
   * - r02
     - ``7c78f46``, flow of ``d9fbf4f``
     - ``mre_top``
     - placement
     - -10.6 (func), -436.4 (shift)
     - -12.8, -872.7
     - +52.7, +26.1
     - not routed
     - not routed
     - 16,162
   * - r03
     - ``4b131ed``
     - ``mre_top``
     - placement
     - +3.1 (func), +3807 (shift)
     - 0, 0
     - +53.4, +6.7
     - not routed
     - not routed
     - 16,147
   * - r04
     - ``5c2eefc``
     - ``mre_slice``
     - GDS, whole sign-off (FAIL)
     - +80.4
     - 0
     - +22.3 (SS), +7.1 (FF)
     - 10 edges in the layer reserve, none short
     - 1 router marker, 0 deck
     - 15,458 placed, 50.8%
   * - r05
     - ``17434e0``
     - ``mre_slice``
     - GDS, whole sign-off (FAIL: mutants, record)
     - +83.5
     - 0
     - +30.1 (SS), +8.6 (FF)
     - none in the reserve
     - 0, 0
     - 16,062 placed, 53.06%
   * - r06
     - ``648b2d6``
     - ``mre_top``
     - GDS, whole sign-off, flat timing
     - +54.1 (top), +70.2 (flat)
     - 0
     - +9.0 (top, FF), -3.1 (flat, FF)
     - none
     - 0 router markers; deck see record
     - 17,824 placed, 72.5%
   * - r07
     - ``645d349`` and ``ee46ad6``, flow of ``3c766a5``
     - ``mre_top`` (and ``mre_slice`` again)
     - GDS, hold ECO, whole sign-off of both levels (PASS), flat timing
     - +76.6 (top), +81.0 (flat)
     - 0
     - +5.2 (top, FF), +3.4 (flat, FF)
     - none short of tracks
     - 0 router markers, 0 judged deck markers
     - 17,701 final, 72.5%
   * - r08
     - ``633b283``, checks of ``2be63c2``, whole runs again on ``c101465``
     - both, rebuilt from an empty build folder
     - GDS, whole sign-off of both levels (PASS), own checks, slice IR at every copy
     - +76.6 (top), +83.5 (slice), +81.0 (flat)
     - 0
     - +5.2 (top, FF), +8.6 (slice, FF), +3.4 (flat, FF)
     - none short of tracks
     - 0 router markers, 0 judged deck markers
     - 17,701 top, 16,062 slice
   * - r09
     - ``323e7f9``
     - both, rebuilt after the move into hooks
     - GDS, ``--only slack`` of the top
     - +76.6 (top)
     - 0
     - +5.2 (top, FF)
     - none short of tracks
     - not run, layout equal to r08
     - 17,701 top, 16,062 slice
   * - r10
     - ``6f11a59``, ``20ef4e7``, ``357ce49`` (layouts B, C, D)
     - ``mre_top``, hold repairs
     - GDS, ``--only slack,clocks`` of C and D, flat timing
     - +78.2 (top, D), +79.5 (flat, D)
     - 0
     - +8.9 (top, FF, D), +7.8 (flat, FF, D)
     - none short of tracks
     - 0 router markers
     - 16,636 top (D)
   * - r11
     - ``11c8fa3``, layouts of ``be57257``
     - both, release 1.0 from an empty build folder
     - GDS, whole sign-off of both levels with ``--release`` (PASS), own
       checks, hand-off
     - +78.2 (top), +83.5 (slice), +79.5 (flat)
     - 0
     - +8.9 (top, FF), +8.6 (slice, FF), +7.8 (flat, FF)
     - none short of tracks
     - 0 router markers, 0 judged deck markers
     - 16,636 top, 16,062 slice
   * - r12
     - ``e2ac4ff``, layouts of ``7950926``
     - both, crosstalk analysis of release 1.0 and release 1.1 from an empty
       build folder
     - GDS, whole sign-off of both levels with ``--release`` (PASS),
       own checks (FAIL on the coupled timing alone), hand-off
     - +62.9 (top), +78.2 (slice), +56.5 (flat); -48.2 (flat with
       coupling, scan ports in functional mode)
     - 0
     - +11.0 (top, FF), +10.4 (slice, FF), +9.0 (flat, FF), +4.8
       (flat with coupling, FF)
     - none short of tracks
     - 0 router markers, 0 judged deck markers
     - 16,917 top, 17,025 slice
   * - r13
     - ``b76f315``
     - both, scan and hold recovery, release 1.2 from an empty build folder
     - GDS, whole sign-off of both levels with ``--release`` (PASS),
       own checks (PASS), hand-off
     - +157.4 (top), +43.8 (slice), +114.5 (flat); +19.8 (flat with
       coupling)
     - 0
     - +12.6 (top, FF), +12.4 (slice, FF), +12.0 (flat, FF), +1.7
       (flat with coupling, FF)
     - none short of tracks
     - 0 router markers, 0 judged deck markers
     - 15,406 top, 15,003 slice
   * - r14
     - ``3ae8663``
     - both, spare cells, release 1.3
     - GDS, whole sign-off of both levels with ``--release`` from an empty
       build folder (PASS), own checks (PASS), hand-off
     - +145.9 (top), +45.8 (slice), +121.0 (flat)
     - 0
     - +15.9 (top, FF), +13.6 (slice, FF), +14.0 (flat, FF)
     - none short of tracks
     - 0 router markers
     - 17,029 top, 15,395 slice
   * - r15
     - ``764fb35``
     - ``mre_top``, the egress drop as a metal-only ECO, release 1.4
     - patched GDS, whole sign-off (FAIL: ``electrical``, six pins over
       the transition limit; 29 checks pass)
     - +11.7 (sign-off); -20.5 (ECO's own timing)
     - 0 (sign-off)
     - +15.9 (FF)
     - not rerouted globally
     - 0 router markers, 0 wiring faults
     - 17,029 top, 169 spares used; with the mapping of ``14a4561``
       (``bcb8798``), whole sign-off with ``--release`` PASS, +23.3 ps
       setup, 172 spares and 3 tie-high cells used
   * - r16
     - ``8936051``
     - both, core reset mends and the top laid out again from the RTL with
       the egress drop, release 1.5, from an empty build folder
     - GDS, whole sign-off of both levels with ``--release`` (PASS, the
       top's after a first run failed ``levels`` on a stale slice report),
       own checks (PASS), hand-off
     - +146.5 (top), +45.8 (slice), +122.6 (flat); +47.5 (flat with
       coupling)
     - 0
     - +16.9 (top, FF), +13.6 (slice, FF), +12.3 (flat, FF), +4.5 (flat
       with coupling, FF)
     - none short of tracks
     - 0 router markers
     - 17,045 top, 15,395 slice

The WNS, TNS and hold figures are estimates, because the SRAMs are timed
from their typical-only view derated 10%, and the top's figures also rest on
each slice's Liberty view and abstract.
