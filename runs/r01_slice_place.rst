r01: slice through placement
============================

Commit ``db4dbb2``, ``make place-slice`` from a clean build, six threads.
The slice was synthesized at ``EGRESS_DEPTH`` = 15, swapped to scan flops
after the floorplan, stitched into two chains after a first global
placement, placed with timing-driven global placement, repaired for slew and
load, and legalized.

.. image:: pictures/r01_slice_place.png
   :width: 400

The picture shows the two 64x256 in a column on the west (outer) edge with
the 64x28 at their foot, and the 256x128 at the north-east. Cells are
coloured by unit: ingress orange, cell store green, head purple, egress
blue, group table yellow, other logic grey.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 11,112 (4,662 flip-flops, 22 clock gates)
   * - Cells after placement
     - 12,582, RVT 99.9%, LVT 0.1%, SLVT 2 cells
   * - Utilization (cells and macros over the core)
     - 48.7%
   * - Setup WNS, TNS at SS
     - 0, 0 (worst slack +98.4 ps)
   * - Hold at SS, ideal clocks
     - +14.0 ps

The slack figures in this record are estimates, because the SRAMs are timed
from their typical-only view derated 10%.

The worst path is the 16-bit saturating corrected-error counter in the cell
store, from ``u_cell_store.corrected_q[2]`` to ``corrected_q[7]``, through
about twenty gates::

  0.0    0.0 ^ u_cell_store.corrected_q[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
  126.9  126.9 v u_cell_store.corrected_q[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
  ...
  70.4   959.2 v _17881_/Y (AO332x1_ASAP7_75t_R)

The next worst are the grant to the credit count (+111.5 ps), the ingress
station to the check-bit accumulator (+119.3 ps) and the macro read data to
the syndrome register (about +139 ps).

Checks
------

The flow's own checks passed: ``check_setup`` clean, every macro fixed inside
the core, every supply pin connected, legal placement, SLVT under 25%, and
the floorplan check. ``signoff run --early`` on the placed DEF gave SIGNOFF
PARTIAL with lock, placement (taps), sdc, constrained and exceptions
passing. The synthesized netlist was proved equal to the RTL by the
equivalence checker.

Not checked here: clock tree, routing, and anything after placement.
