Release 1.8: hold buffers and clock tree of the eight-lane derivative
=====================================================================

Release 1.8 gives ``kodiak_rdoq_x8`` a new layout from the netlist, outline, pins and floorplan plan of release 1.7,
with fewer hold buffers and a better balanced clock tree. ``make VARIANT=x8`` builds it in ``build/flow_x8``, and
``signoff/kodiak_rdoq_x8.toml`` signs it off as ``kodiak_rdoq_x8``. ``make VARIANT=x8 X8_LAYOUT=1.7`` rebuilds release
1.7's layout in ``build/flow_x8_r17``. Release 1.8 is commit 699ed50. Its design and flow files are those of
545f811, the commit of the clean-checkout runs below.

Where the hold buffers are
--------------------------

``make hold-report`` reads a finished layout at FF twice, on the placement estimate and on a sign-off run's
extraction, and follows each hold repair buffer to the pin past its chain of buffers and to the worst hold path
through that pin. The slack before repair is that path's slack less the delay of its repair buffers. On release
1.7's layout rebuilt from ``X8_LAYOUT=1.7``, with the extraction and power table of release 1.7's whole sign-off run:

.. code-block:: text

   release 1.7 layout: 9242 buffers, 735.8 um2
     clock tree stage                   4079     343.3 um2
     routing stage                      3146     245.1 um2
     hold ECO on extracted wires        2017     147.4 um2
   by kind of path (each buffer by its worst sink)
     scan shift into SI                   7862   85.1%   tree  3299  route  2791  eco  1772
     ports                                 708    7.7%   tree   486  route   214  eco     8
     SRAM pins                             353    3.8%   tree   270  route    61  eco    22
     functional register to register       319    3.5%   tree    24  route    80  eco   215
   scan shift into SI (6492 ends)
     before repair, extracted     min  -24.4  p5   -1.2  median   12.1  p95   17.6
     ends under the goal before repair (extracted): 3407, at or over it: 3085
   extracted less estimated slack at the same end: min  -27.2  p5   -4.9  median   -0.5  p95    4.5
   scan shift ends by the part of the clock tree that launch and capture share
     same leaf net             548 ends,    548 buffers, slack before repair min    7.0  ...  median   13.9
     same gated subtree       2242 ends,   2268 buffers, slack before repair min    2.0  ...  median   13.6
     other leaves             3702 ends,   5046 buffers, slack before repair min  -24.4  ...  median    9.8
   ends with 1 buffer(s): 5971, delay per buffer ... median   16.5
   slack kept over the goal at those ends: min    4.8  p5   12.2  median   18.1  p95   34.2
   power of the buffers in sign-off's power table (sustained workload), mW
     internal 0.630  switching 0.235  leakage 0.0011  total 0.867

By unit, the level read-out (1,345), the feed (835), the writer (829), the reconstruction read-out (734) and the
eight lanes (530 to 666 each) hold most of them. The buffers take 735.8 um2, 3.6% of the cell area, and 0.87 mW of
the 82.28 mW at TT.

Causes
------

The report puts each buffer under the first cause that explains its path end:

.. list-table::
   :header-rows: 1

   * - Cause
     - Buffers
     - Share
     - Area
     - Power at TT
   * - the end met the goal (+12.4 ps) before repair, so only the flow's margins asked for the buffers
     - 3,660
     - 39.6%
     - 268.9 um2
     - 0.272 mW
   * - scan neighbours on different leaves of the tree, under the goal
     - 3,784
     - 40.9%
     - 320.4 um2
     - 0.328 mW
   * - more cells on an end than one delay cell would need
     - 567
     - 6.1%
     - 52.4 um2
     - 0.155 mW
   * - needed at the goal
     - 1,231
     - 13.3%
     - 94.1 um2
     - 0.112 mW

Margins. The flow repaired hold to 15 ps at the tree stage on the placement estimate, 18 ps at routing on the
global routes and 16 ps in the ECO on the extraction, each over the 10 ps hold uncertainty. On the same ends the
extraction reads a median 0.5 ps below the estimate, 4.9 ps below at the fifth percentile, and the ECO's own
extraction is sign-off's (release 1.7's ECO aimed at 16 ps and sign-off read 16.7). The early stages' margins
therefore covered a gap that the final ECO measures exactly, and half of the scan ends that got a buffer met the
goal without it. The median end kept 18.1 ps over the goal.

Scan order. ``flow/scan_stitch.tcl`` orders each chain by place in a stripe before the tree exists. Of the 6,492
scan ends with a buffer, 3,702 joined flip-flops on different leaves, mostly behind different clock gates that
share only the top of the tree. At FF the 5% derates then count against hold on the whole unshared clock path of
both flip-flops: a QN to SI hop from lane 1's gate to lane 2's read 23.8 ps of capture against launch, less 5 ps of
reconvergence credit. Those ends had a median of 9.8 ps before repair and took 5,046 buffers. On one leaf the
median is 13.9 ps, since clock to QN (about 40 ps) less the SI hold time (10.2 ps) and the uncertainty leaves that
much. The skew of the tree acts through the same unshared paths and is not counted apart.

Repair cells. Repair used BUFx2 and BUFx4 in RVT, 16.5 ps a cell at the median. The kit's delay cells, barred with
the other xp67 cells, give more delay for the area at FF (from the FF Liberty at 10 ps input slew and 0.72 fF):

.. list-table::
   :header-rows: 1

   * - Cell
     - Area
     - Delay
     - Leakage
   * - BUFx2_ASAP7_75t_R
     - 0.0729 um2
     - 17.0 ps
     - 87.0
   * - BUFx4_ASAP7_75t_R
     - 0.1021 um2
     - 22.6 ps
     - 152.2
   * - HB1xp67_ASAP7_75t_R
     - 0.0583 um2
     - 15.1 ps
     - 32.6
   * - HB3xp67_ASAP7_75t_R
     - 0.0875 um2
     - 31.7 ps
     - 28.2
   * - HB4xp67_ASAP7_75t_R
     - 0.1021 um2
     - 41.5 ps
     - 28.3

The ports (181 ends at a median of -30.1 ps before repair) took 708 buffers, about four an end.

Clock tree. At SS the registers of ``clk`` spread from 244.9 to 282.1 ps (``make clocks-check``). The late tail is
the spare flip-flops of the west columns and the writer's beat register, behind one BUFx12f buffer
(``clkbuf_5_0__f_clk``) that drives 13 loads and 65 fF over the west of the die: the edge at its loads is 80 ps at
SS against the tree builder's 60 ps aim, and the next buffers take 53 to 61 ps. ``lite_clk``'s delay chain was
chosen on the tree builder's estimate of ``clk`` (mean 274.4 ps), which the routed tree undercuts by about 20 ps,
so ``lite_clk`` ended 31.1 ps late at SS.

Layouts
-------

Each layout starts from release 1.7's placed database (the stages up to global route are unchanged) and differs
only in the stages from the tree on. The settings are make variables of ``VARIANT=x8`` whose defaults give the
released flow: ``SCAN_TREE_ORDER``, ``HOLD_MARGIN_TREE_PS``, ``HOLD_MARGIN_ROUTE_PS``, ``HOLD_MARGIN_ECO_PS``,
``HOLD_REPAIR_CELLS``, ``LITE_CLK_ROUTED_BALANCE``, ``CLOCK_TREE_BUFFERS``, ``CLOCK_PORT_BUFFER`` and
``CLOCK_SLEW_REPAIR``.

Layout 1 took every fix that the report supports, and one for the tail:

- Scan order by the tree (``flow/scan_tree_order.tcl``). After the tree is built and before any repair, every
  chain keeps its clock, ports and length, and the flip-flops of each clock are taken in the order of their path
  of tree cells from the port, and within a leaf in snaking rows. 17,705 of 18,465 links then lie within one
  leaf.
- Margins from the measured gap: 8 ps at routing, the goal less the fifth percentile of the estimate's optimism
  (12.4 - 4.9 ps, rounded up), so that the routing stage buffers only ends that the extraction will also find
  short; 5 ps at the tree stage, lower again because the placement estimate comes before the routes; 14 ps in the
  ECO on the extraction, the goal and 1.6 ps for the nets that the ECO routes again.
- Repair cells: hold repair may add only HB1xp67 to HB4xp67 in RVT, freed from the bar for each hold repair call
  and barred again after it.
- ``lite_clk`` balanced on the routed tree (``flow/lite_clk_balance.tcl``): in the ECO, on the extraction, the
  delay buffers are taken out from the tree's end while the SS gap is over half the last step.
- The tree without BUFx4, whose stages carried the tail in release 1.7.

It gave 1,940 hold buffers (462, 408, 1,070), ``lite_clk`` at -0.3 ps (SS) and -2.2 ps (FF), and in a sign-off
run of the timing checks setup +48.5 ps and hold +16.5 ps. Without BUFx4 the builder's tree was 8.6 ps later on
the mean and its latest register 298.3 ps at SS, over the quarter period, so the clock check failed: the tail moved
to the same west branch behind larger buffers.

Layout 2 put BUFx4 back and added a BUFx12f at the ``clk`` pin, since 57 ps of every path ran from the pin on the
south edge to the root at the centre, and a slew repair of the routed tree that looked at each buffer's own
output. The port buffer made the tree 6.6 ps later on the mean (260.0 ps), the slew repair found no output over
the aim, and the skew was 35.0 ps with the latest register at 286.5 ps. 1,835 hold buffers.

Layout 3, release 1.8's, drops the port buffer and judges the slew at each tree buffer's loads instead
(``flow/clock_slew.tcl``): a buffer whose loads see an edge over the 60 ps aim at SS takes the next size, up to
BUFx24. Its first build gave a skew of 28.1 ps and a latest register of 274.0 ps, but its first whole sign-off
run failed ``equiv``, ``rtl`` and ``gatesim``: 172 registers' next states differed from the RTL, because the scan
order step had joined the new last flip-flop of each chain through the inverter pair that setup repair had put
on the old last flip-flop's output for its functional loads. The step now joins scan_out only through the relays
that serve it alone (cf94061), with the same settings. The corrected build made six resizes
(``clkbuf_5_0__f_clk`` and ``clkbuf_5_1__f_clk`` to BUFx24, ``clkbuf_leaf_12_clk`` and ``clkbuf_0__019381_`` to
BUFx16f), took one buffer off ``lite_clk``'s chain (+27.4 ps to +7.1 ps at SS) and has 1,830 hold buffers: 471 at
the tree stage, 321 at routing, 1,038 in the ECO. The skew is 30.3 ps and the latest register 275.0 ps, at the
writer's beat register behind the same west branch, 19.0 ps under the quarter period.

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold buffers
     - ``clk`` skew; latest register at SS
     - ``lite_clk`` from ``clk``, SS; FF
     - Limited by
   * - release 1.7
     - 9,242
     - 37.2 ps; 282.1 ps
     - +31.1 ps; +15.1 ps
     -
   * - 1
     - 1,940
     - 43.6 ps; 298.3 ps
     - -0.3 ps; -2.2 ps
     - tree without BUFx4 later; insertion over the quarter period
   * - 2
     - 1,835
     - 35.0 ps; 286.5 ps
     - +0.6 ps; -7.0 ps
     - port buffer adds delay; slew judged at the wrong pin
   * - 3, first build (netlist faulty)
     - 1,936
     - 28.1 ps; 274.0 ps
     - +6.8 ps; +1.0 ps
     - scan_out joined through a functional inverter pair
   * - 3 (release 1.8)
     - 1,830
     - 30.3 ps; 275.0 ps
     - +7.0 ps; +1.3 ps
     - west branch to the writer and the spare columns: latest register 1.0 ps short of 20 ps under

The clock figures are ``make clocks-check`` on each final layout (the flow's extraction, latency midway between the
early and late arrival).

Comparison
----------

Release 1.7's column is its whole sign-off run (feebc12) and ``make hold-report`` on its layout rebuilt with
``X8_LAYOUT=1.7``; release 1.8's is the whole run from the clean checkout below and ``make hold-report`` of that
run. Clock figures come from ``make clocks-check``, the neighbour-choice margins from ``make final-path-groups``
(setup at SS on the flow's extraction of the final layout), routed wire by layer from sign-off's ``routing``.
The stages up to global route are the same in both, so the global route of the placed layout (``make
congestion``) is release 1.7's: no overflow, 75 edges over the adjusted capacity, use of M2 to M7 27.3, 36.6,
46.3, 30.4, 40.2 and 23.3%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.8
   * - placed cells; cell area
     - 145,589; 20,421.1 um2
     - 138,274; 19,831.1 um2
   * - hold buffers (tree, routing, ECO)
     - 9,242 (4,079, 3,146, 2,017), 735.8 um2
     - 1,830 (471, 321, 1,038), 112.5 um2
   * - hold buffers by kind: scan shift, ports, SRAM pins, functional, between the clocks
     - 7,862, 708, 353, 319, 0
     - 750, 428, 304, 348, 0
   * - hold buffers by cause: margins over the goal, scan neighbours on different leaves, further cells on one
       end, needed at the goal
     - 3,660, 3,784, 567, 1,231
     - 986, 5, 245, 594
   * - clock tree buffers; ``lite_clk`` delay buffers
     - 881; 7
     - 881 (six resized to BUFx16f or BUFx24); 6
   * - ``clk`` register skew at SS (clock check; sign-off's figure)
     - 37.2 ps; 38.1 ps
     - 30.3 ps; 31.5 ps
   * - earliest and latest ``clk`` register at SS; at FF
     - 244.9 and 282.1 ps; 146.3 and 165.2 ps
     - 244.8 and 275.0 ps; 146.3 and 167.1 ps
   * - ``lite_clk`` register mean from ``clk``'s at SS; at FF
     - +31.1 ps; +15.1 ps
     - +7.0 ps; +1.3 ps
   * - setup at SS; hold at FF; shift setup at SS
     - +39.0 ps; +16.7 ps; +6.44 ns
     - +30.2 ps; +16.2 ps; +6.41 ns
   * - port registers of ``clk`` within their mean at SS
     - 26.8 ps
     - 22.6 ps
   * - neighbour-choice margin, least over the lanes
     - +424.6 ps (lane 5 to 6)
     - +406.4 ps (lane 4 to 5)
   * - power on the sustained workload at TT: total; clock; combinational; sequential; leakage
     - 82.28; 10.26; 10.38; 20.92; 1.466 mW
     - 81.59; 10.25; 9.77; 20.87; 1.491 mW
   * - energy per 32x32 block
     - 12.38 nJ
     - 12.28 nJ
   * - static drop ``VDD``; ``VSS``
     - 0.92%; 0.90%
     - 0.89%; 0.87%
   * - routed wire on M2, M3, M4, M5, M6, M7
     - 175.0, 254.1, 244.5, 173.1, 137.2, 72.3 mm
     - 165.0, 251.4, 229.3, 179.9, 135.3, 74.8 mm
   * - M7 tracks used by the block (limit two thirds)
     - 45.8%
     - 46.5%
   * - SLVT share of placed cells; SLVT logic cells
     - 8.5%; 12,339
     - 10.8%; 14,957

The neighbour-choice margins of release 1.8, lane by lane (to itself; to the next lane): lane 0 +591.4 and +591.9
ps, lane 1 +549.8 and +481.3, lane 2 +539.6 and +555.4, lane 3 +528.0 and +535.9, lane 4 +492.1 and +406.4, lane 5
+413.2 and +441.8, lane 6 +426.0 and +520.9, lane 7 +503.3.

Setup fell by 8.8 ps and the SLVT cells rose by 2,618, all at the routing stage, whose setup repair started from
-9.5 ps at global route where release 1.7's started from +5.7 ps. The scan inputs, no longer behind hold buffers,
now load the QN nets of the flip-flops before them directly, which most likely slowed the functional paths from
those flip-flops; no run has separated that cause. The extra SLVT cells raise leakage by 26.6 uW, more than the
hold buffers' leakage that was saved.

The routed layout of release 1.8 is ``runs/final_layout_x8_1_8.png`` (``make VARIANT=x8 picture
PICTURE_STAGE=final``). The residual banks stand at the west edge, and the west branch of the tree that ends the
latency tail runs past them to the writer and the spare clusters of columns 0 and 1.

.. image:: final_layout_x8_1_8.png
   :width: 600

Sign-off from a clean checkout
------------------------------

A clean clone of 545f811 with an empty ``build/`` and ``HOME`` ran ``make VARIANT=x8 SIGNOFF_THREADS=8
SIGNOFF_RUN_ARGS=--record signoff``: the ERRCTL copy with its eight-lane description, synthesis, the layout,
views and hand-off set, the whole sign-off and every own script (floorplan, clocks, M7 reserve, views, hand-off
SDC, spare cells, the footprint against release 1.7's abstract, the hold-buffer report, choice loop of the eight
lanes, threshold mix, scan shift of the 16 chains with 18,481 flip-flops, and the four-state reset run on the
eight-lane top). It took 61 minutes and ended SIGNOFF PASS (29 checks) with every own script passing. Its final
DEF (sha256 ``8bf9410b94cae927...``) equals the working build's, and its date-free GDS digest is
``c4964fab53e29720...``. The committed views equal the rebuilt ones (``rebuilt``), and its ``--record`` row is in
``runs/signoff.csv``. ``signoff run signoff/kodiak_rdoq_x8.toml --release --out build/signoff/release_x8 -j 6`` on
the same checkout, started while the own scripts ran, took 29 minutes and ended SIGNOFF PASS (30 checks) with
``release`` true in its report. The mutants' survivors are those of release 1.7, the lane-5 change among them,
which the cases ``saturation_a`` and ``saturation_b`` reach. The lines are also in
``runs/signoff_release_1_8.txt``.

.. code-block:: text

   # make VARIANT=x8 SIGNOFF_THREADS=8 SIGNOFF_RUN_ARGS=--record signoff, clean checkout of 545f811
   SIGNOFF PASS kodiak_rdoq_x8: 29 passed; not applicable: frozen, antenna, levels, faults, record
   footprint check: PASS, 0 differences in 595 items of build/footprint/x8_release_1_7.lef and build/flow_x8/views/kodiak_rdoq.lef
   hold repair buffers of build/flow_x8: 1830 buffers, 112.5 um2

   # signoff run signoff/kodiak_rdoq_x8.toml --release --out build/signoff/release_x8 -j 6, same checkout (excerpt)
   PASS  rebuilt      3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS kodiak_rdoq_x8: 30 passed; not applicable: frozen, antenna, levels, faults

Two earlier whole runs from clean checkouts failed. The first (3747d4e) failed ``equiv``, ``rtl`` and ``gatesim``
on the faulty scan order step, and ``power``, ``ir`` and ``goals`` with them; their messages were not read before
the run's folder was cleared. The second (cf94061) failed only ``rebuilt``, because the committed Liberty views
were still those of the faulty build; 545f811 commits the corrected build's views, which equal that run's.

The released layouts
--------------------

The new settings enter the shared scripts as parameters whose defaults are the released values (``flow/setup.tcl``
``flow_setting``), so the other designs and ``X8_LAYOUT=1.7`` run the commands of release 1.7. A clean clone of
2a7d65a rebuilt both grades' base and ECO layouts, the compact derivative and release 1.7's eight-lane layout
(``make eco-layout`` and ``make gds`` of each for each grade, ``make VARIANT=compact finish gds``, ``make
VARIANT=x8 X8_LAYOUT=1.7 finish gds``, then ``make layout-digests`` for each). A clean clone of the release's design commit 545f811,
whose changes after 2a7d65a touch only the new layout's scan step and views, did the same and gave the same
checksums.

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
   * - eight-lane derivative, release 1.7 (``X8_LAYOUT=1.7``)
     - ``8b58642bd5e174df399a9150fc7f54469d27373ca5902ac1d94b69ae8818a60b``
     - ``03b622e45fbcfabd3cc17b5299d3f89c3bdaecd22632b922e99bdff1e6846ef0``
   * - eight-lane derivative, release 1.8
     - ``8bf9410b94cae927b759fdc45e38b3b2a31f9dda8ab15c1b197955582bb1cb37``
     - ``c4964fab53e29720be5e147ba66c3d7e5b131bfad1798554d56894ffb8508983``

The first five equal the release 1.7 run record's. That record gives release 1.7's eight-lane DEF checksum, which
this one equals, but not its GDS digest; the digest equals that of the GDS kept from release 1.7's clean-checkout
run. The configurations of the grades and the compact derivative were not run again.

CI
--

``make test-x8`` adds the hold-buffer report's refusal of a cut-off table (``make hold-report-fails``, on the
committed tables in ``tests/hold_buffers/``, generated from release 1.7's layout by ``make hold-report-sample``).
Its flow through placement is that of the new layout, whose stages to global route are release 1.7's, with the
flow's gates, equivalence of the placed netlist and ``signoff run --early``. CI (``.ci/run``) on a clean clone of
the release commit 699ed50 with an empty ``HOME`` ended with exit 0 after 1,837 s, under the 60 minutes allowed
and above the 20 minutes that CI aims at.

Open
----

- The latest ``clk`` register lies 275.0 ps after the pin at SS, 1.0 ps short of the 20 ps under the quarter
  period that this release aimed at; ``signoff/pending`` lists it with its cause. The first build of layout 3 had
  274.0 ps, on a faulty netlist.
- Leakage at TT rose from 1.466 to 1.491 mW, against the aim of no rise; ``signoff/pending`` lists it. Its cause,
  the scan inputs loading the QN nets directly, is inferred from where the setup loss appeared and was not
  confirmed by a run. Setup (+30.2 ps) kept the +30 ps floor by 0.2 ps.
- The ``clk`` register skew meets the 30.4 ps aim by the project's clock check (30.3 ps), the measure of the
  grade's 30.4 ps; the sign-off command's own figure is 31.5 ps, and the grade's figure by that measure was not
  looked up.
- Layout 2 had no sign-off run, and layout 1 only the timing checks; their clock and buffer figures come from the
  flow and the clock check.
- laypnr's own clock-tree repair was tried once outside the flow on layout 1 and taken back by the command itself
  (tools notes).
- The flow's equivalence check reads the placed netlist, before the scan order step, so only sign-off's checks
  see a fault in that step; the first whole run's ``power``, ``ir`` and ``goals`` failures were not looked into.
- CI takes 1,837 s, above its 20-minute aim.
- Carried over: 13 masks change in the grades' ECO (held-net routing not tried), the ``error_event_q`` survivor
  reasoned only, ``ID`` unchanged, the order of a core reset after an erroneous beat, typical-only SRAM views,
  sampled DRC, random-checked ``rtl`` points, gated-branch skew in the grades, the M8 strap deviation, no
  valid-based gating.
