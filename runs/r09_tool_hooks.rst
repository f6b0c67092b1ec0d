r09: both levels rebuilt after the layout tool's own commands moved into hooks
==============================================================================

The flow scripts used five commands and options that only the layout tool
has, and the Makefile read its global-route overflow messages. They now
stand in hooks under ``tools/layout/`` and in ``tools/tools.mk``, and the
flow reaches them through ``LAYOUT_*`` variables (the tool notes, section
Layout hooks). Nothing else changed, so the layout had to come out as in
r08.

.. list-table::
   :header-rows: 1

   * - Setting
     - Was in
     - Now in
   * - Slice buses on M5 to M7
     - ``flow/mre_top/floorplan.tcl``
     - ``tools/layout/bus_routing.tcl``, on the nets that the floorplan
       collects
   * - No buffering against crosstalk
     - ``flow/mre_top/cts_pre.tcl``
     - ``tools/layout/cts_settings.tcl``
   * - Hold repair of the missing ends only
     - ``flow/mre_top/hold_repair.tcl``
     - ``tools/layout/hold_repair.tcl``
   * - Hold repair on the routed database
     - ``flow/mre_top/eco.tcl``
     - ``tools/layout/routed_repair.tcl``
   * - Placer seed of the first global placement
     - ``flow/mre_slice/stitch.tcl``, ``flow/mre_top/stitch.tcl``
     - ``LAYOUT_PLACE_ARGS`` in ``tools/tools.mk``
   * - Global-route verdict from the overflow messages
     - ``Makefile``, ``flow/mre_top/rules.mk``
     - ``global_route_check`` in ``tools/tools.mk``

Every Tcl command and option in flow/, scripts/, constraints/ and tests/ was
compared with the command list and the help of plain OpenROAD, and every
message code outside tools/ with those that OpenROAD prints. These were the
only differences found. The comparison was a one-off script, not a committed
check.

Rebuild
-------

Commit ``323e7f9`` was cloned afresh with an empty build folder, and
``make final-slice views-slice picture-slice`` and then
``make final-top picture-top`` ran there, in 4 minutes 7 seconds together.
The results were compared with the build of r08:

.. list-table::
   :header-rows: 1

   * - File
     - Compared as
     - Result
   * - DEF of both levels
     - text, without the header's date line
     - equal
   * - Final netlists and SPEF of both levels
     - text, without date lines
     - equal
   * - Slice abstract and its SS, TT and FF views
     - text, without date lines
     - equal
   * - GDS of both levels, the top with the slices merged
     - every shape of every layer of every cell, and every instance, read
       with KLayout
     - equal, 118 and 202 cells
   * - Top cells and clock
     - the flow's own reports
     - 17,701 cells, clk at the top's registers 681.4 to 719.9 ps at SS

``signoff run signoff/mre_top.toml --only slack`` on the rebuilt top gave the
figures of r08 to the last digit::

  PASS  slack        36 of 36 items passed, 153 s
  figures: period_ns=1.176 setup_slack_ns=0.076616 hold_slack_ns=0.005236

Both slacks are estimates, because each slice is timed from its Liberty view
and abstract, and its SRAMs from their typical-only view derated 10%.

Since the layouts, netlists, parasitics and views of both levels are those
of r08, the other sign-off figures of r08 stand for them. The whole runs of
the slice and the top were not repeated on this build. The release run r11
repeats the slice's whole run on the same slice layout.
