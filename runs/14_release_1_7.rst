Release 1.7: the eight-lane derivative
======================================

``kodiak_rdoq_x8`` is the 850 MHz block with register map revision 2 (``ERRCTL`` included) and eight lanes, so
that a 32x32 block takes 128 cycles, the full rate of the residual and level streams, within a latency bound of
152 cycles. Its RTL is the ERRCTL copy (``make eco-copy``) with ``LANES`` = 8 set by its own design description
(``build/eco/errctl/design_x8.json``, whose top file is the copy's with the ``LANES`` default at 8), synthesized
afresh. It is built with ``make VARIANT=x8`` in ``build/flow_x8`` and judged by ``signoff/kodiak_rdoq_x8.toml``.
Release 1.7 is commit e12eab7. Its design and flow files are those of feebc12, the commit that the clean-checkout
runs below were made on, except the four-state check's RTL order (b00b249) and a report target
(``make final-path-groups``, 6ce4be9).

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

Each trial ran in the working tree ahead of commit bc80aaf, which holds trial F's fence script as
``flow/lane_fences_x8.tcl`` and the second placement pass; the fence scripts of trials B to E were variants of it
(other boxes, one pass) and were not committed. Each ran from the same floorplan through global placement, the
spares, scan stitching, detailed placement and global route, and was timed at SS with the scan flip-flops, clock
gates, 5% OCV and the setup uncertainty in, on ideal clocks. Only the lane arrangement differs. None had overflow:
the column "edges" counts gcell edges over the router's adjusted capacity, all of which still had free tracks. HPWL
is that of global placement.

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
every lane's centre in its box and the lanes in order, and left the tables where all eight lanes reach them across
one boundary; its worst path is the same lane-internal dequantization path as in trial A. Trial F is the floorplan
taken forward.

.. image:: trial_place_x8.png
   :width: 600

The congestion maps of trial F (``make VARIANT=x8 congestion``; M4, M5, M6 and M7 from west to east) count each
net once in each gcell that its guide covers, so they read a little high. M5 and M6, the layers that the statement
of work names at risk, have 0.59% and 0.20% of their gcells above 80% and 0.02% and 0.03% above 100%, about the
850 MHz grade's. Their hot spots are the centre, where the tables' buses leave for the eight lanes and the lane
boxes meet, and on M5 the columns in front of the banks' pins. M7, with a third of its tracks taken, is fullest in
the same places, with 1.79% of its gcells above 100% of its free tracks but no overflow. The worst paths at SS are
the lanes' own dequantization (+24.2 ps, ``dequant_magnitude_q`` to ``error_lower_scaled_q``) and output stages;
the tables' buses to the lanes' compares come next at +29.9 ps (``u_tables.entry_q`` to ``compare_significant_q``).
The choice loop keeps at least +400.7 ps (lane 1 to itself) and +441.3 ps to the next lane (lane 0 to lane 1).

.. image:: congestion_x8.png
   :width: 900

Layouts
-------

The first layout on trial F's floorplan routed with no violation, and ``signoff --only slack,electrical,clocks``
passed it: setup +31.7 ps, hold +17.1 ps. Two of the project's own checks then failed:

- The spare check: registers of the level collector and the outputs lay 33.2 and 34.5 um (x plus y) from the
  nearest cluster, beyond the 30 um allowed. The grades' pitch of 21.6 um put the last grid column at x = 235.1
  um, 20 um from the east edge, where the grades have 11.4 um. The spare check also named only lanes 0 to 3 and let
  the other lanes' registers go unjudged; it now reads every lane that the layout has (its report for the compact
  derivative is unchanged). The pitch became 22.464 um (416 sites), which puts the last column 11.4 um from the
  east edge. Twelve grid points now fall on the level banks, so 87 clusters remain, and the farthest register of
  any unit lies 27.8 um from a cluster.
- The clock check, on the layout with that grid: the latest ``clk`` register at SS came 303.8 ps after the clock
  pin, over the quarter period of 294 ps, and ``lite_clk``, balanced to ``clk``, 301.9 ps. The tree builder aimed at
  45 ps of slew, as in the grades, which over this die took 8 to 10 levels of buffers (latency 310 to 319 ps in the
  builder's own estimate). At a 60 ps aim it builds 6 to 8 levels (277 to 288 ps), and the routed tree comes to
  244.9 to 282.1 ps at SS, with 37.2 ps of register skew (limit 58.8 ps) and at most 47.7 ps of slew at a register.
  A stronger root buffer (BUFx24) was tried as well and made the tree later. The aim is set by
  ``CLOCK_TREE_SLEW_PS`` in the Makefile, 45 ps for the grades and 60 ps for the derivative.

The layout with both fixes routed with no violation and no antenna violation. It is the derivative's layout
(final DEF sha256 ``8b58642b...``), which the clean checkout below rebuilt byte for byte.

.. image:: floorplan_x8.png
   :width: 600

The unit picture (``make VARIANT=x8 floorplan-picture``) of the routed layout shows the plan's ring: lane 0 in the
north-west, 1 in the north, 2 in the north-east, 3 in the east, 4 in the south-east, 5 in the south, 6 in the
south-west and 7 in the west, the register slave and tables in the centre, the writer and feed in the channel, and
the collector and outputs between the level banks. Each lane's centre lies in its fence box (its report,
``floorplan_units.txt``: lane 0 at (54.0, 142.3) um, lane 3 at (185.0, 84.8) um, lane 7 at (57.1, 82.8) um, and the
control at (114.7, 89.3) um), although the second placement pass had no fences. The lanes' edges are ragged, and
lanes 2 and 3 and lanes 3 and 4 interleave where they meet.

.. image:: final_layout_x8.png
   :width: 600

Hold, clock tree and IR drop
----------------------------

Hold. The flow repaired hold in three places, as in the grades: 4,079 buffers in the tree stage (the grade 2,770),
3,146 in the routing stage (1,582) and 2,017 in the hold ECO on sign-off's parasitics (1,135), about twice the
grade's for twice the registers. Sign-off reads +16.7 ps at FF against the project's goal of +12.4 ps, and +42.9 and
+27.7 ps at SS and TT.

Clock tree. The ``clk`` tree has 881 buffers (the grade 621) at a 60 ps slew aim. At SS the registers are clocked
244.9 to 282.1 ps after the pin (the grade 254.3 ps at its latest), 12 ps under the quarter period, with 37.2 ps of
skew against the 58.8 ps allowed; the SRAM clock pins come 1.2 to 20.3 ps before the register mean. The latest
registers are spares in the feed channel and writer registers, the farthest from the ``clk`` pin in the middle of
the south edge. ``lite_clk``'s mean lies 31.1 ps after ``clk``'s at SS and 15.1 ps at FF: its delay buffers were
chosen against the tree builder's estimate of ``clk``, which the routed tree undercuts by about 20 ps. The paths
between the two clocks keep their margins (sign-off ``slack``), so this was left.

IR drop. Sign-off gives 0.92% (6.44 mV) on ``VDD``, worst at a cell at (39.0, 123.9) um just east of column B, and
0.90% (6.28 mV) on ``VSS``, worst at a leaf clock buffer in the feed channel, against 0.99% and 0.72% for the grade
at 57.2 mW. The plan expected about 1.5%. The power is 82.3 mW instead of about 88 (41.6 mW in the standard cells,
40.7 mW in the SRAMs with their analysis power), and the mesh has 12 M9 pairs instead of 9 over 1.58 times the
area, so the density rose less than planned. The drop rests on typical-only SRAM views.

Comparison
----------

Every column is a whole sign-off run: the 850 MHz grade's ERRCTL ECO configuration of release 1.5, the compact
derivative of release 1.6, and the eight-lane derivative on the clean checkout below. Buffers and layer use come
from the flow's logs, the neighbour-choice margin from ``make final-path-groups`` on each final layout (setup at SS
on the extracted parasitics, the least over the lanes).

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz grade
     - Compact derivative
     - Eight-lane derivative
   * - lanes; block interval; latency (cycles)
     - 4; 256; 274 (bound 280)
     - 4; 256; 274 (bound 280)
     - 8; 128; 150 (bound 152)
   * - die
     - 203.31 x 135.54 um, 27,557 um2
     - 181.44 x 120.96 um, 21,947 um2
     - 255.15 x 170.10 um, 43,401 um2
   * - core
     - 201.15 x 133.38 um, 26,829 um2
     - 179.28 x 118.80 um, 21,298 um2
     - 252.99 x 167.94 um, 42,487 um2
   * - starting utilization (floorplan check); placed
     - 51.3%; 58.4%
     - 64.8%; 73.2%
     - 52.0%; 60.1%
   * - synthesized cells; placed cells; cell area
     - 64,443; 76,160; 10,603 um2
     - 64,443; 75,395; 10,532 um2
     - 124,962; 145,589; 20,421 um2
   * - clock buffers; hold buffers (tree, routing, ECO)
     - 621; 2,770, 1,582, 1,135
     - 538; 2,585, 1,266, 1,188
     - 881; 4,079, 3,146, 2,017
   * - global route: overflow; edges over the adjusted capacity
     - 0; 7
     - 0; 59
     - 0; 75
   * - global route: use of M2, M3, M4, M5, M6, M7
     - 21.3, 32.4, 37.3, 25.4, 29.0, 19.5%
     - 26.1, 36.5, 44.0, 29.4, 34.4, 23.2%
     - 27.3, 36.6, 46.3, 30.4, 40.2, 23.3%
   * - M7 tracks used by the block (limit two thirds)
     - 38.6%
     - 41.2%
     - 45.8%
   * - setup at SS; hold at FF; shift setup
     - +31.8 ps; +16.9 ps; +6.42 ns
     - +31.1 ps; +16.0 ps; +6.43 ns
     - +39.0 ps; +16.7 ps; +6.44 ns
   * - neighbour-choice margin (to the next lane; to itself)
     - +474.2 ps; +497.7 ps
     - +431.4 ps; +416.6 ps
     - +424.6 ps (lane 5 to 6); +426.1 ps (lane 5)
   * - ``clk`` register skew; latest latency at SS
     - 30.4 ps; 254.3 ps
     - 23.5 ps; 228.3 ps
     - 37.2 ps; 282.1 ps
   * - power on the sustained workload at TT; energy per 32x32 block
     - 57.21 mW; 17.22 nJ
     - 56.91 mW; 17.13 nJ
     - 82.28 mW; 12.38 nJ
   * - static drop ``VDD``; ``VSS``
     - 0.99%; 0.72%
     - 1.14%; 0.87%
     - 0.92%; 0.90%
   * - SLVT share of placed cells
     - 10.2%
     - 9.7%
     - 8.5%
   * - mutants caught (all; control)
     - 27 of 30; 19 of 20
     - 27 of 30; 19 of 20
     - 28 of 30; 19 of 20
   * - spare cells
     - 55 clusters, 1,214 cells (1.40%)
     - 51 clusters, 1,126 cells (1.31%)
     - 87 clusters, 1,918 cells (1.14%)

The derivative takes 28% less energy per block than the grade: the ten SRAMs' analysis power (26 mW) is spent over
128 cycles instead of 256, and eight lanes cost a little less than twice four. Its power is 28% under the budget of
114.4 mW.

Sign-off from a clean checkout
------------------------------

A clean clone of feebc12 with an empty ``build/`` and ``HOME`` ran ``make VARIANT=x8 SIGNOFF_THREADS=6
SIGNOFF_RUN_ARGS=--record signoff``: the ERRCTL copy with its eight-lane description, synthesis, the layout, views
and hand-off set, the whole sign-off and every own script (floorplan with 3:2, 52% and pin edges, clocks with skew
and insertion, M7 reserve, views, hand-off SDC, spare cells, choice loop of the eight lanes, threshold mix, scan
shift of the 16 chains with 18,481 flip-flops, four-state reset). It took 72 minutes, 33 of them the sign-off
command, and ended SIGNOFF PASS with every own script passing. Its final DEF equals the working build's, and the
committed views equal the rebuilt ones (``rebuilt``). The four-state reset check of that run took the copy's
four-lane top, not the derivative's: its RTL folders were searched without the eight-lane top file. Since b00b249
it searches that file first, and it then passed on eight lanes (``ID`` read as ``0x4B52_0108``, 744 cycles with no
unknown control output); the rest of the own scripts were not run again. Then ``signoff run
signoff/kodiak_rdoq_x8.toml --release --out build/signoff/release_x8`` ran on the same checkout. The mutants'
survivors are the ERRCTL configurations' ``arready`` and ``error_event_q`` changes and one change in lane 5 that
is equivalent, each with its reason in the design review (section *Mutants that no test shows*). The verdict lines
are also in ``runs/signoff_release_1_7.txt``.

The release run took 32 minutes and ended SIGNOFF PASS with the release bars met (``release`` true in its
report).

.. code-block:: text

   # make VARIANT=x8 SIGNOFF_THREADS=6 SIGNOFF_RUN_ARGS=--record signoff, clean checkout of feebc12
   SIGNOFF PASS kodiak_rdoq_x8: 29 passed; not applicable: frozen, antenna, levels, faults, record

   # signoff run signoff/kodiak_rdoq_x8.toml --release --out build/signoff/release_x8 -j 6, clean checkout of feebc12 (excerpt)
   PASS  rebuilt      3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS kodiak_rdoq_x8: 30 passed; not applicable: frozen, antenna, levels, faults

The released layouts
--------------------

``flow/place.tcl`` now sources lane fences only where ``FLOW_LANE_FENCES`` names a file (the derivative's), the
tree builder's slew aim comes from ``CLOCK_TREE_SLEW_PS`` (45 ps for the other designs), and the spare check reads
every lane. A second clean clone of feebc12 rebuilt both grades' base and ECO layouts and the compact derivative
(``make eco-layout`` and ``make gds`` of each for each grade, ``make VARIANT=compact finish gds``, then ``make
layout-digests`` for each):

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF, sha256
     - GDS without dates, sha256
   * - 850 MHz base
     - ``3f2247cac20ebe0e5e83263162e70c7d105b6ab9e7173084d9ea092d2a8912c9``
     - ``21be41293a6a1dfcc3839101d577eb5c3b3f224ce1d5b3e5a86dfe91e738e607``
   * - 850 MHz ECO
     - ``4bc7585ff0798e0448446cfa0227bc28b6f14698592035de2847265234f3101d``
     - ``93122857e49ce3c3c65b094b73b520f63d9f996c154f57437163a45c31cd686d``
   * - 1 GHz base
     - ``56ea938f69b32db2af7bf833e644480d96e28e732e2944a038e5daa51493f818``
     - ``07e1bd4b8a9e0ac03796e085018f0f25f0880e426c1f0b83d41aefb6e6a0dde6``
   * - 1 GHz ECO
     - ``01c85fc8c5c99f6af8d0afc4c37b2316b7b50d68cb341766835c053b4da90aa3``
     - ``c152aca7488ed9474565083c4bc077f238ee2afb15d8fc6a88373283774aa648``
   * - compact derivative
     - ``e4d7f326ebf6dfd1f7a82d7aaa764ea331e4fba05181740af8f273faa2b994e8``
     - ``91ed53a2ee28e7bf0d6ea90fdf1203f5d6b3238a79187c6832d56f120e4a0390``

The four grade layouts equal the release 1.6 run record's. That record gives the compact derivative's final DEF
checksum, which this one equals, but not its GDS digest; the digest equals that of the release 1.6 GDS kept from
the working build of that release. The configurations of the grades and the compact derivative were not run
again, and the move of the four-lane designs' 70 mW power goal into ``signoff/kodiak_rdoq_power.toml`` (the
derivative has its own) leaves their checks as they were.

CI
--

``make test`` adds the derivative (``make test-x8``): the lock and design checks and the bench's twelve runs at
eight lanes, synthesis and the flow to global route with the flow's gates, the floorplan check and its faulty
layout, equivalence of the placed netlist, ``signoff run --early``, the spare-cell check of the placed layout and
the choice loop of the eight lanes. CI (``.ci/run``) on a clean clone of b00b249 with an empty ``HOME`` ended with
exit 0 after 2,019 s, with the release run sharing the machine, under the 60 minutes allowed for this release but
above the 20 minutes that CI aims at. CI on the records commit fa89734, alone on the machine, ended with exit 0
after 2,501 s; the cause of the longer run was not looked into.

Open
----

- The eight-lane derivative's floorplan plan was written after trial A had been routed and signed off once, to
  learn the run time and memory of a whole sign-off at this size.
- ``lite_clk``'s mean latency lies 31.1 ps after ``clk``'s at SS, and the register skew of 37.2 ps is the largest of
  the four designs; both are inside their bounds, and neither was worked on.
- The four-state reset check of the clean-checkout run took the four-lane top; it was run again on eight lanes
  alone, not the whole own-script set.
- The lane-5 cases that show the equivalent mutant's branch were run outside the repository and are not in
  ``tests/cases/``.
- At a release the ERRCTL bench does not count, so the release run's coverage leaves the ERRCTL branches of
  ``rdoq_axil.sv`` unreached, as for the other designs.
- Carried over: typical-only SRAM views (power, drop and SRAM paths are estimates), sampled DRC, random-checked
  ``rtl`` points, the M8 strap deviation, no valid-based gating.
