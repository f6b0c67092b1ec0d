Integration notes
=================

The engine is delivered as one hard block, ``mre_top``, with its eight
``mre_slice`` partitions inside its GDS. This page tells you what to connect
around it and which views to use.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Use
   * - GDS of ``mre_top`` with the slices merged
     - ``make gds``
     - chip assembly
   * - LEF abstract of ``mre_top``, and of ``mre_slice``
     - ``make abstracts``
     - placement and routing at the chip level
   * - Liberty views at SS, TT and FF
     - ``make abstracts``
     - chip-level timing
   * - Netlists and SPEF of both levels
     - ``make signoff``
     - flat timing
   * - SDC per mode
     - committed in constraints/
     - the block's budgets
   * - Bus plan
     - doc/bus_plan.rst
     - the partition-to-spine buses

Port logic
----------

The ingress and egress ports of slice N sit on the outer edge beside it,
ports 0 to 3 on the west edge from north to south and 4 to 7 on the east
edge. Each top-level port pin stands level with its slice pin, so the bit
order follows the slice's orientation: bits ascend from south to north beside
slices 0, 1, 4 and 5, and from north to south beside slices 2, 3, 6 and 7,
which are flipped north to south. The port logic must meet the budgets of the
interface specification (530 ps on the ingress, 590 ps on the egress, from
the mean clock arrival at the block's registers).

The port logic must reset with ``core_rst_n``, not with the chip's reset
alone, because a core reset can happen while the rest of the chip keeps
running. The upstream then drops its credits and any partly sent cell, and
the downstream drops any partly received copy and returns its buffer's
credits from the first cycle in which ``core_rst_n`` is high.

Clocks, resets and test
-----------------------

``clk`` and ``pclk`` enter at the south edge, on the spine's axis. ``rst_n``
and ``presetn`` are asynchronous and are synchronized inside the block.
``test_mode`` must be 0 in functional operation and 1 during scan test, when
it bypasses both reset synchronizers. ``scan_en`` is the shift enable of all
19 chains and the test enable of every clock gate.

Power
-----

The block's grid ends on M8 and M9 straps over the whole die. Each rail must
be fed from the chip's bumps on a 50 um pitch. The IR-drop limit of 3% per
rail is shared as 0.75% within a slice and 2.25% at the top.
