r02 and r03: top through placement
==================================

Run r02 placed the top from the RTL of commit ``7c78f46`` with the flow of
``d9fbf4f``, four threads, with each slice as an abstract and an SS timing
view written from the slice's placed database (clocks ideal on both
sides). Run r03 repeated it at commit ``4b131ed`` after one RTL change.
Every slack in this record is an estimate, because each slice is timed from
its Liberty view and abstract, and its SRAMs from their typical-only view
derated 10%.

.. image:: pictures/r02_top_place.png
   :width: 300

The picture (r03) shows the eight slices in two columns, the crossbar in 32
bit-column fences across the spine between rows 1 and 2 (orange), the
arbiter directly south of it (green), the APB block towards the south edge
(purple), and the ``uc_`` stations at the north end.

r02
---

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - ``func``
     - -10.6
     - -12.8
     - ``scan_out[9]``, ``scan_out[1]``
   * - ``shift``
     - -436.4
     - -872.7
     - ``pready``, ``pslverr``

The functional misses are the scan outputs of the north pair's chains, whose
wires run about 460 um to the south edge against half a period of budget.
Their slack moved between +25 and -72 ps as the slice was placed again, so
they are left to repair after the clock tree.

The shift-mode misses were a real fault. In test mode the reset bypass sent
``presetn`` through an OR gate straight onto ``pready`` and ``pslverr``, a
port-to-port path with 5 ns outside at each end. The APB responses now take
the reset from the synchronizer alone (commit ``f6311f7``), which behaves
the same in functional mode.

r03
---

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ps)
     - TNS (ps)
     - Hold, ideal clocks (ps)
   * - ``func``
     - +3.1
     - 0
     - +53.4
   * - ``shift``
     - +3807
     - 0
     - +6.7

Every bus across the boundary has 240 ps or more of slack in ``func``
(``xbi_beat`` +674, ``xbo_beat`` +562, ``arb_req`` +747, ``arb_gnt`` +625,
``csr_wdata`` +265). The top has 16,147 cells, 97.8% RVT and 2.2% LVT.

Not checked here: clock tree, routing, IR drop, and flat timing across the
levels. The slice views are SS only, with ideal clocks.
