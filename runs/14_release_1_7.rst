Release 1.7: the eight-lane derivative
======================================

``kodiak_rdoq_x8`` is the 850 MHz block with register map revision 2 (``ERRCTL`` included) and eight lanes, so
that a 32x32 block takes 128 cycles, the full rate of the residual and level streams, within a latency bound of
152 cycles. Its RTL is the ERRCTL copy (``make eco-copy``) with ``LANES`` = 8 set by its own design description
(``build/eco/errctl/design_x8.json``, whose top file is the copy's with the ``LANES`` default at 8), synthesized
afresh. It is built with ``make VARIANT=x8`` in ``build/flow_x8`` and judged by ``signoff/kodiak_rdoq_x8.toml``.

Synthesis
---------

Synthesis at 1.176 ns gives 124,962 cells and 18,313 registers (RVT 59.8%, LVT 19.6%, SLVT 20.6%). The first
synthesis at eight lanes (run record *First synthesis and the lane count*, revision 1 RTL of that time) gave
125,750 cells and 18,322 registers, 0.6% more. Nothing was cut or added to reach a size. The locked bench at eight
lanes, run by the sign-off command's ``bench`` check on the derivative's description, passes all twelve runs:
``FIGURE lanes 8``, block interval 128 cycles and latency 150 cycles on the sustained workload, against 128 and
152.

Floorplan plan
--------------

The plan stands in the specification, section *Eight-lane derivative*, and was written before the first layout of
the chosen floorplan was routed. Trial A below, the placer's own arrangement, had already been routed and signed off
once to measure the run time and memory of a whole sign-off run at this size; it is not the derivative's layout.

Utilization. The outline is 255.15 x 170.10 um (43,401 um2, under the 43,677 um2 limit), the core 252.99 x 167.94
um. Cells of 17,123 um2 and macros of 4,985 um2 start at 52.0%. Scan, spares, taps, the tree and repair took
trial A from 19,310 um2 of cells at global route to 60.4% of the rows after the hold ECO, so about 60% placed is
expected, close to the 850 MHz grade's 58.4%.

Data path. Residual pins (west edge, 73 to 102 um) to the writer in the feed channel, the banks on both sides, the
rotation and stagger in the channel, over column B on M5 and M6 into the lanes of the west half, and through them
to the lanes of the east half, then to the level collector west of the level banks, into their west pins, and
from the level output between the banks to the east pins (46 to 93 um). The tables in the centre feed every lane's
rate look-ups.

Power and IR drop. The power goal is 114.4 mW (the 850 MHz grade's 17.22 nJ a block over 128 cycles). With about
88 mW of logic instead of about 31 in 1.58 times the area, the power density rises about 1.5 times over the
grade's, whose drop was 0.99% and 0.72%: about 1.5% is expected against the 3% limit.

Trials at global route
----------------------

Each trial ran from the same floorplan through global placement, the spares, scan stitching, detailed placement
and global route, and was timed at SS with the scan flip-flops, clock gates, 5% OCV and the setup uncertainty in,
on ideal clocks. Only the lane arrangement differs. None had overflow: the column "edges" counts gcell edges over
the router's adjusted capacity, all of which still had free tracks. HPWL is that of global placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Lane arrangement
     - Setup (ps)
     - Worst path
     - Edges
     - M4, M5, M6 use
     - HPWL (um)
   * - A
     - the placer's own, no fences
     - +27.0
     - lane: dequantized magnitude to scaled error
     - 67
     - 44.5, 28.6, 37.3%
     - 795,370
   * - B
     - the grades' horizontal stripes, lane 0 north, fenced
     - -31.1
     - lane: class sums to significance compare
     - 8,719
     - 64.8, 37.1, 61.7%
     - 1,319,675
   * - C
     - two columns of four, tables in a 14.6 um spine between, fenced
     - +4.7
     - lane: class sums to significance compare
     - 676
     - 53.3, 38.6, 51.6%
     - 1,303,358
   * - D
     - ring of eight round the tables, fenced
     - -22.3
     - tables to significance compare
     - 431
     - 53.7, 39.1, 51.4%
     - 1,260,479
   * - E
     - C, then an unfenced second pass
     - +2.9
     - tables to significance compare
     - 368
     - 45.7, 30.9, 40.3%
     - 844,301
   * - F
     - D, then an unfenced second pass
     - +24.2
     - lane: dequantized magnitude to scaled error
     - 75
     - 46.3, 30.4, 40.2%
     - 849,243

Trial A keeps no lane order: lane 0 lies in the west, lane 1 in the north, lane 3 in two pieces and lane 6 split
between the south-west and the south, so lane 0 and lane 1 do not touch. It met timing because the choice loop
carries only three bits (+454 ps or more at every neighbour), but it gives no reason to expect the order to hold on
another run. The fenced trials B to D show what the fences cost. The placer places each fence on its own against
the rest held still, so the wires between fences, the tables' buses above all, came out long: HPWL rose by 60 to
66%. The grades' stripes (B) are 160 um long for 21 um of height, so each lane's own wires grew too and M4 and M6
came near two thirds; the select stage's compares (C stage) missed by 31 ps. A second, unfenced pass from the
fenced arrangement (E, F) brought HPWL back to within 7% of the placer's own. The ring round the tables (F) kept
every lane's centre in its box and the lanes in order, and left the tables where all eight lanes reach them across one boundary; its
worst path is the same lane-internal dequantization path as in trial A. Trial F is the floorplan taken forward.
