r04: slice to GDS and its first whole sign-off
==============================================

The slice was taken from its placed database through the clock tree,
global and detailed routing, fill and GDS, and its abstract and SS, TT and
FF timing views were written, each in a session with one corner. The RTL
and flow are those of commit ``5c2eefc``; ``signoff run
signoff/mre_slice.toml`` then ran whole, six threads, in 16 minutes.

.. image:: pictures/r04_slice_routed.png
   :width: 400

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global route
     - Sign-off
   * - Setup WNS at SS (ps)
     - +75.6
     - +77.5
     - +80.4
   * - Hold at SS / FF (ps)
     - +29.2 / +7.3
     - +28.8 / +8.8
     - +22.3 / +7.1
   * - Clock latency, skew at SS (ps)
     - 285 to 320, 35
     -
     - 273, 32.8

The slacks, IR drops and power in this record are estimates, because the
SRAMs are timed from their typical-only view derated 10% and their power is
the specification's estimate.

The tree is all RVT, 307 buffers, with the SRAM clock pins taken off before
the tree and hung on the register tree after it, so that the macros'
clocks arrive 56 to 79 ps ahead of the flops. Of the 15,458 placed cells,
2,670 are hold buffers, most of them for the macros' 50 ps hold. SLVT is
5 cells. Utilization is 50.8%.

Sign-off verdict
----------------

``SIGNOFF FAIL``: 22 checks passed and 6 failed. Excerpt of the report::

  FAIL  routing      5 of 6 items passed, 473 s
          fail rules/Metal_Spacing/M4: 1 ... _04819_ and inst:u_cell_store.u_payload1.u_ram at 34.312 83.880 um
  FAIL  coverage     2 of 3 items passed, 474 s
          fail lines: 86.972 % (at least 90), 247 of 284 covered
  FAIL  ir           0 of 2 items passed, 956 s
          fail drop/VDD: 2.7681 % (at most 0.75), 19.4 mV at u_cell_store.u_check.u_ram (8.395, 34.176)
          fail drop/VSS: 1.95 % (at most 0.75), 13.7 mV at u_cell_store.u_check.u_ram (8.395, 33.792)
  ERROR rtl          0 of 1 items passed, 179 s
  ERROR mutants      0 of 1 items passed, 636 s
  PASS  slack        36 of 36 items passed, 252 s
  PASS  drc          3 of 3 items passed, 960 s
  PASS  lvs          7 of 7 items passed, 169 s

Diagnosis and fixes
-------------------

* Routing: the two 64x256 abut, so ``rd_out[0]`` of the upper one lies
  0.048 um from the lower one's M4 obstruction, where 0.072 um is needed.
  One M4 track is left between them in the next run.
* IR drop: the 64x28 draws about 2.7 mW through three 0.12 um M5 straps fed
  only where the top's M8 straps cross them. The slice grid is strengthened
  in the next run.
* RTL and mutants: the sign-off RTL reader kept the egress buffer, the
  ingress commit queue and the group table's variable part-select write in
  forms that its model either cannot compare or simulates wrongly, so the
  workload run failed on that model only. The RTL was changed (commits
  ``fe7225b``, ``f0b578d``, ``da2f6e0``) and the mutation run now passes
  its bars at the top.
* Coverage: the slice bench ran only the workload; it now runs all twelve.

Not checked in this run: the top level, flat timing across the levels, and
the project's own scan, latency and bus-plan checks.
