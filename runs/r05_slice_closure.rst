r05: slice closure at the 53% outline
=====================================

This run fixed the four failures of r04 and shrank the slice to the
outline derived from 53% utilization, 111.9 x 132 um. It was built from a
clean slice build on the RTL of commit ``da2f6e0`` with the flow of commit
``17434e0``, and ``signoff run signoff/mre_slice.toml`` ran whole in
21 minutes.
The slacks and IR drops in this record are estimates, because the SRAMs are
timed from their typical-only view derated 10% and their power is the
specification's estimate.

.. image:: pictures/r05_slice_routed.png
   :width: 400

Causes and fixes
----------------

* M4 spacing: one free M4 track (0.048 um) now separates the two 64x256,
  and the lower one from the 64x28, which moved to the foot of the column
  with its pin edge in line with theirs.
* IR drop: the feed points of r04 were taken at the top's coordinates and
  did not lie where the top's M8 straps land on the slice. With the real
  landing points the old grid read 1.24% on VDD and 2.86% on VSS. Sixteen
  0.6 um M5 straps over the 64x28's width, a strap pair at the middle of
  each macro, and every strap tied to the macros' M4 supply bars brought
  the drop to 0.56% and 0.51%.
* Global route: the ingress check-bit trees packed to 80-93% density in the
  corner below the column's pin edge. A 75% partial blockage there during
  global placement, 6.5 um escape keep-outs and a placement density of 0.5
  left no edge in the layer reserve.
* Hold: one run came out at -1.8 ps at FF with a 5 ps repair margin, so the
  margin is 10 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - Outline (um)
     - 116 x 132
     - 111.9 x 132
   * - Utilization
     - 50.8%
     - 53.06%
   * - Setup WNS at SS, ``func`` (ps)
     - +80.4
     - +83.5
   * - Hold at SS / FF (ps)
     - +22.3 / +7.1
     - +30.1 / +8.6
   * - Clock skew, latency at SS (ps)
     - 32.8, 273
     - 22.9, 282
   * - IR drop VDD / VSS
     - 2.77% / 1.95%
     - 0.557% / 0.505%
   * - Router markers, deck DRC
     - 1, 0
     - 0, 0
   * - Global-route edges in the reserve
     - 10
     - 0
   * - Placed cells, SLVT
     - 15,458, 5
     - 16,062, 5
   * - Coverage, lines / branches
     - 87.0% / 91.2%
     - 94.2% / 98.2%

Sign-off verdict
----------------

Every check passed but two::

  FAIL  mutants      1 of 3 items passed, 1276 s
          fail all: 76.667 % (at least 85), 23 of 30 caught
  ERROR record       runs/signoff.csv has no row for mre_slice

Five of the seven surviving mutants change the payload corrector's compare
for one payload bit other than 0 and 1. The interface's error injection
flips only bits 0 and 1, and every other write stores matching check bits,
so no input at the ports reaches them. The other two (bit 1 of the commit
queue's count, and the slot register's reset) have no catching test yet.
Both items stand in signoff/pending. The IR check covers the master as
``u_slice0`` sees the top's straps; the other orientations were not
measured.
