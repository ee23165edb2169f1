Release 1.4: ERRCTL by a metal-only ECO
=======================================

Release 1.4 adds ``ERRCTL`` at 0x014 (bit 0 ``stop_on_error``, RW, cleared by ``lite_rst_n``; register map
revision 2) to release 1.3 (commit a8b9313) on the metal layers alone, at both grades. The specification, the
interface description and the model took the change first (commit a96bdbf), then the RTL (b85db5f), the ECO stage
(b0e6cf5) and the ERRCTL testbench (0f95f6e).

Start
   ``make eco-start`` rebuilds each grade's release 1.3 layout from the files of a8b9313 with ``make
   release-layout``. sha256 of the start final DEFs in the clean-checkout run below: 850 MHz
   ``3f2247cac20ebe0e5e83263162e70c7d105b6ab9e7173084d9ea092d2a8912c9``, 1 GHz
   ``56ea938f69b32db2af7bf833e644480d96e28e732e2944a038e5daa51493f818``, the same as the ``start.def`` that the
   sign-off command's ``frozen`` check read. The release 1.3 DEF files themselves are not kept in the repository;
   the LEF, SS and FF Liberty views written from the two start layouts were compared with the views committed in
   a8b9313 (which that release's ``rebuilt`` check held equal to its layouts' views), and all six are byte for byte
   equal.

Patch
   ``scripts/eco_patch.py`` writes each grade's patch from the start layout's netlist and DEF, by port and register
   names that both grades keep (``flow/patches/errctl_850.tsv``, ``errctl_1000.tsv``, generated and committed);
   ``make eco-patch-check`` writes it again and compares. ``flow/functional_eco.tcl`` (stage
   ``10_functional_eco``) applies it and routes the changed nets. 31 spares in each grade: the ``lite_clk`` spare
   flip-flop ``spare_r6c4_sdfhx1_lite_clk_1`` as ``stop_on_error`` (still on its chain and its tree) and 30 gates
   in clusters ``spare_r6c3``, ``r6c4``, ``r5c4``, ``r5c2``, ``r5c1``, ``r4c1`` and ``r4c0``: the ERRCTL decode,
   write and read data, the OKAY responses and the writer's first-beat gate. Five D or gate inputs are cut over
   to the new logic (850 MHz): ``u_axil.bresp_error_q``, ``u_axil.rresp_error_q``, ``u_axil.rdata_q[0]``, the
   writer's enable term and ``u_writer.ready_q``. The printed patch is ``build/flow/reports/eco_patch.txt``. No
   timing repair with spares was needed: the patch paths meet setup at SS.

Frozen figures (sign-off ``frozen``, keeps ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``,
``clock_tree`` and the layers V7 to M9): cells added, removed, moved and resized 0 at both grades; nets rerouted
70 (850 MHz) and 68 (1 GHz).

Mask list (``make mask-list``, GDS against the start's GDS, cell placements identical): 13 masks change at both
grades, M1 to M7 and V1 to V6. 850 MHz shapes added/removed: M1 152/119, M2 691/474, M3 669/291, M4 451/121,
M5 381/80, M6 145/25, M7 18/3, V1 152/119, V2 244/130, V3 171/41, V4 111/29, V5 84/14, V6 12/2. 1 GHz: M1 124/94,
M2 567/390, M3 611/280, M4 430/96, M5 317/28, M6 131/10, M7 30/3, V1 124/94, V2 203/110, V3 171/49, V4 95/12,
V5 67/4, V6 20/2. The router rerouted neighbours of the new nets as well, so lower masks change too.

.. image:: patch_850.png
   :width: 600

The patch over the 850 MHz cells (``make patch-picture``); ``patch_1000.png`` is the 1 GHz grade's.

Release 1.3 and 1.4
-------------------

Whole sign-off runs with ``--record`` on the clean checkout of a509a60 (below); release 1.3 from its record.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz 1.3
     - 850 MHz 1.4
     - 1 GHz 1.3
     - 1 GHz 1.4
   * - setup at SS; shift
     - +31.8 ps; +6.42 ns
     - +31.8 ps; +6.42 ns
     - +33.7 ps; +6.53 ns
     - +33.3 ps; +6.50 ns
   * - hold at FF (at least +12.4 ps)
     - +17.0 ps
     - +16.9 ps
     - +17.2 ps
     - +17.2 ps
   * - power (at most 70 mW); spares' own
     - 57.20; 0.12 mW
     - 57.21; 0.12 mW
     - 62.69; 0.14 mW
     - 62.69; 0.14 mW
   * - IR drop ``VDD``
     - 0.99%
     - 0.99%
     - 1.16%
     - 1.16%
   * - M7 tracks used (a third kept free)
     - 38.6%
     - 38.6%
     - 38.8%
     - 38.9%
   * - placed cells; cell area
     - 76,160; 10,602.9 um2
     - 76,160; 10,602.9 um2
     - 79,843; 10,961.6 um2
     - 79,843; 10,961.6 um2
   * - SLVT share of placed cells
     - 10.2%
     - 10.2%
     - 14.2%
     - 14.2%
   * - block interval; latency
     - 256; 274
     - 256; 274
     - 256; 274
     - 256; 274
   * - mutants (all; control)
     - 27/30; 19/20
     - 27/30; 19/20
     - 27/30; 19/20
     - 27/30; 19/20

The clock tree is frozen; skew, latest latency, port registers and SRAM clock pins are those of release 1.3 within
0.1 ps (850 MHz skew 30.4 ps, latency 254.3 ps; 1 GHz 26.5 ps, 222.9 ps). The control draw's survivor is now the
reset of ``u_writer.error_event_q`` (design review, section *Mutants that no test shows*), which no legal input
shows; it has no run of its own.

Release runs
------------

* Clean clone of a509a60 (empty ``build/`` and ``HOME``): ``make GRADE=850 SIGNOFF_RUN_ARGS=--record signoff``
  and ``make GRADE=1000 ... signoff`` side by side, start layouts rebuilt on the way: SIGNOFF PASS with 30 checks
  each (``frozen`` among them), and every own script passed (floorplan, clocks, M7, views, hand-off SDC,
  footprint, spare-check with the patch, ECO checks, choice loop, Vt, scan shift, four-state reset). The
  recorded rows equal the committed ``runs/signoff.csv``.
* ``signoff run ... --release -j 4 --out build/signoff/release_a509_850`` and ``_1000`` on the same checkout:
  SIGNOFF PASS (31 checks), ``release`` true. Verdict lines in ``signoff_release_1_4.txt``.
* Release 1.4 is commit c636f6f, which adds these records, pictures and documents to a509a60 and changes no design
  file. CI (``.ci/run``, ``make test``) on a clean clone of b5155a8 (these records on c636f6f) with an empty
  ``HOME``: exit 0 after about 13 minutes.
