Release 1.9: the table-reset ECO
================================

.. image:: patch_table_reset_850.png
   :width: 600

The 850 MHz table-reset ECO layout with the two spares in use and their nets (``make ECO=table_reset
patch-picture``); ``patch_table_reset_x8.png`` shows the eight-lane derivative's.

Every design built from the sources wrote a table entry that the interface description says a core reset keeps.
A table write accepted at ``lite_clk`` edge A is written at ``clk`` edge A+5, and its entry must keep its old
value when ``rst_n`` is sampled low at any of A+1 to A+5. With ``rst_n`` sampled low at A+4 and A+5 only, the
shortest reset allowed, the block answered SLVERR and wrote the new value at A+6.

Cause
   The slave (``rdoq_axil.sv``, state ``TABLE_REQUEST``) learns of the core reset through ``core_reset``, the
   register ``core_reset_q <= ~rst_n`` in ``rdoq_tables.sv``, one ``clk`` edge late. At A+4 it still read 0 and
   raised its request. The core reset cleared the acknowledge but not the request, which belongs to the
   ``lite_clk`` domain, so at A+6, the first edge with ``rst_n`` high, ``write_now = rst_n & request &
   ~acknowledge_q`` was 1 in the same edge at which the slave, now seeing ``core_reset``, dropped the request and
   answered SLVERR. The project's table-reset run held ``rst_n`` low until the response had come back, many
   cycles, so it never applied the two-cycle reset at A+4.

Fix
   ``eco/table_reset.patch`` gates the entries' clock-gate enable and the acknowledge register's next state with
   ``~core_reset_q``. The entries load only on the gated clock, so their data selects keep the ungated
   ``write_now``: the change on the layout is then one AND gate on the clock gate's ENA pin and one on the
   acknowledge register's D pin, each fed by the old net and by ``core_reset_q``'s QN. The acknowledge is held off
   too, so that no ``clk``-domain register acts on a request that the slave has not yet seen the reset for. The
   patch applies after ``eco/errctl.patch`` to a second copy of the sources, ``build/eco/table_reset/``.

Test
   The copy's bench adds a task to its ``table_reset`` run: a table write cut by a ``rst_n`` pulse of 2, 3 and 4
   ``clk`` cycles starting at each edge from A+1 to A+10 (30 cases), the response and the entry checked against
   the five-edge rule, and a table write offered in the first cycle after each pulse. It runs inside
   ``table_reset`` because sign-off's design check allows at most 12 bench runs; the first clean-checkout run of
   a0de02b, which had it as a 13th run, failed ``design`` for that and was stopped. On the unmended tables it fails
   at the one case of the fault, and ``make table-cut-fails`` (in CI) shows that:

   ::

      table write with rst_n low at edges 4 to 5 after its acceptance (2 cycles): response SLVERR at edge 6, entry new
      ERROR at 1205.400 ns, cycle 1025: table write with rst_n low at edges 4 to 5 after its acceptance (2 cycles):
         response SLVERR at edge 6, entry 00000438 (new) read OKAY, expected SLVERR, old value

   The same case on the ECO's copy reads ``entry old``, and ``table_reset`` passes. Pulses of three and four cycles
   from A+4 keep the old value on both, because ``rst_n`` is still low at A+6.

ECO or new layouts
   The change is two gates, and every delivered layout holds free spare AND gates within a few micrometres of the
   tables' clock gate and acknowledge register, so it is made as a metal-only ECO (``ECO=table_reset``) on each
   delivered layout: the ERRCTL ECO layouts of both grades and the layouts of the compact and eight-lane
   derivatives. A new layout would have placed and timed every design again for two gates. The start layouts
   rebuild from the committed files equal to the released ones (final DEF sha256 4bc7585f, 01c85fc8, e4d7f326 and
   8bf9410b, date-free GDS digests 93122857, c152aca7, 91ed53a2 and c4964fab, in the clean clones below), and ``scripts/eco_patch_table_reset.py`` writes the spare-cell patch from each, which must equal the
   committed ``eco/table_reset_<design>.tsv``.

   .. list-table::
      :header-rows: 1

      * - Design
        - Entry clock enable
        - Acknowledge
      * - 850 MHz
        - ``spare_r4c4_and2x2_0``, 12.1 um from the middle of its pins
        - ``spare_r5c4_and2x2_0``, 10.9 um
      * - 1 GHz
        - ``spare_r4c4_and2x2_0``, 5.8 um
        - ``spare_r4c4_ao22x1_0`` (B1 and B2 tied low), 8.2 um
      * - Compact
        - ``spare_r4c4_and2x2_0``, 10.6 um
        - ``spare_r4c3_and2x2_0``, 10.3 um
      * - Eight lanes
        - ``spare_r5c4_and2x2_0``, 2.2 um
        - ``spare_r5c4_ao22x1_0`` (B1 and B2 tied low), 8.2 um

   The ECO stage (``flow/functional_eco.tcl``, as for ``ERRCTL``) wires the patch and routes only the seven nets
   that it touches.

Sign-off
   Each design was signed off from a clean clone of c031a1e with an empty home folder, by ``make signoff`` (with
   ``GRADE=1000`` or ``VARIANT``) and ``SIGNOFF_RUN_ARGS=--record``: the start layouts, the copies, the ECO's
   synthesis and layout, its hand-off set, the whole sign-off of its table-reset configuration and every own script
   on the ECO layout. On a0de02b four such runs went side by side; the machine ran out of memory
   and killed the 850 MHz sign-off process (10 GB), and all four were stopped for the ``design`` failure above. On
   c031a1e the eight-lane and 850 MHz runs went side by side, and the eight-lane sign-off process (16 GB) was
   killed in the same way. A second ``make signoff`` in the same eight-lane clone, its layouts already built, ran
   it again with the machine to itself. In the 1 GHz and
   compact clones the targets that ``make signoff`` runs ahead of the sign-off (the copies, the start layouts' GDS
   and views, the ECO's synthesis and hand-off set) were made first with the same commands, and ``make signoff``
   then went on from them. Every run ended SIGNOFF PASS (30 checks; antenna, levels, faults and record not
   applicable) with every own script passing. After c031a1e only ``make table-cut-fails`` (its simulator call,
   through a generic target of the tool include, shown failing on the unmended tables again) and the patch
   picture changed.

   .. list-table::
      :header-rows: 1

      * - Figure
        - 850 MHz
        - 1 GHz
        - Compact
        - Eight lanes
      * - setup at SS (ps); shift (ns)
        - +31.8; +6.42
        - +33.3; +6.50
        - +31.1; +6.43
        - +30.2; +6.41
      * - hold at FF (ps)
        - +16.9
        - +17.2
        - +16.0
        - +16.2
      * - power at TT (mW); leakage
        - 57.21; 1.394
        - 62.69; 1.437
        - 56.91; 1.390
        - 81.59; 1.491
      * - IR drop, ``VDD``
        - 0.99%
        - 1.16%
        - 1.14%
        - 0.89%
      * - cells added, removed, moved, resized
        - 0
        - 0
        - 0
        - 0
      * - nets rerouted against the ``[frozen]`` start
        - 77 (both ECOs on the base)
        - 75 (both ECOs on the base)
        - 14
        - 8
      * - masks changed against the start layout (``make mask-list``)
        - 11 (M1 to M6, V1 to V5)
        - 13 (M1 to M7, V1 to V6)
        - 13 (M1 to M7, V1 to V6)
        - 13 (M1 to M7, V1 to V6)
      * - mutants caught, all and control
        - 27 of 30, 19 of 20
        - 27 of 30, 19 of 20
        - 27 of 30, 19 of 20
        - 28 of 30 (2 more equivalent), 19 of 20
      * - final DEF sha256, date-free GDS digest
        - ca6685df, e26373d1
        - 722271c4, 46a97a9d
        - c079c643, 0701a6f4
        - 29f4f226, a7233d2b

   Every figure but the rerouted nets and the masks equals the start layout's (release 1.5, 1.6 and 1.8 records),
   to the precision given. The surviving mutants are those listed in the design review (section *Mutants that no
   test shows*); the three drawn in ``rdoq_tables.sv`` were caught, the one in ``write_now`` by the
   ``table_reset`` run. Lines of ``runs/signoff_release_1_9.txt`` give the verdicts and own-script results.
   ``signoff run --release`` of each table-reset configuration in the same clones ended SIGNOFF PASS (31
   checks, release true). Release 1.9 is commit ba3eb20.

   The ECO layouts rebuild bit for bit: the working tree's final DEFs equal the clean clones' (850 MHz
   ca6685df, 1 GHz 722271c4, compact c079c643, eight lanes 29f4f226).

Not run or open
   The ERRCTL ECO configurations, the derivatives' layout configurations and the base configurations were not
   run again; their layouts are the released ones bit for bit. The cut-write cases count a response given at the
   edge where ``rst_n`` is first sampled low as not cut, which the specification leaves open; only the pulse from
   A+8 depends on it. CI (``.ci/run``) on a clean clone of c031a1e ended with exit 0 after 3,140 s, with whole and
   release sign-off runs sharing the machine, far above the 20 minutes that CI aims at. The ``lite_rst_n`` row of the
   interface description, which says that no new block starts after an interface reset, looks false by one
   ``clk`` edge from the RTL (the writer sees the cleared enable one edge later); it was found while the documents
   were corrected, no run has tested it, and nothing was changed for it.
