Release 1.5: the ERRCTL ECO from the working tree
=================================================

Release 1.5 is release 1.4's ``ERRCTL`` change (register map revision 2) in the form that the statement of work
gives an ECO. The frozen design's RTL and scripts build its layout with ``make`` from the working tree, the RTL and
bench change is a patch that make applies to a copy, and the ECO has its own sign-off configuration. No mask
changes: the layouts are release 1.4's.

What moved
   ``rtl/kodiak_rdoq.sv``, ``rtl/rdoq_axil.sv``, ``rtl/rdoq_writer.sv`` and both grades' base configurations are
   again as in release 1.3 (a8b9313), and ``tb/kodiak_rdoq_errctl_tb.sv`` left ``tb/``. The RTL change and that
   bench are ``eco/errctl.patch``; ``make eco-copy`` applies it with ``patch -p1`` (no fuzz, no offset) to a copy of
   ``rtl/`` and ``tb/`` in ``build/eco/errctl/`` and writes the copy's design descriptions
   (``scripts/eco_design.py``). The spare-cell patches moved from ``flow/patches/`` to ``eco/errctl_850.tsv`` and
   ``eco/errctl_1000.tsv``. The ECO stage (``flow/functional_eco.tcl``, unchanged) now reads the base layout that
   ``make`` built in ``build/flow/`` (``flow_1000/``), writes the patch again from it, fails unless it equals the
   committed one, and writes the ECO layout into ``build/eco/errctl/flow/`` (``flow_1000/``). The ECO's
   configurations are ``signoff/kodiak_rdoq_errctl.toml`` and ``signoff/kodiak_rdoq_1000_errctl.toml``: the grade's
   locked limits, the copy's design description and resynthesised netlist, the ERRCTL bench, ``[frozen]`` on the
   base final DEF (keeping ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and V7 to
   M9), the committed views, and the ECO's goals of no cell added, removed, moved or resized and hold of at least
   +12.4 ps. The base configurations lost ``[frozen]`` and their ``[[rebuilt]]`` entries, since the committed
   views are the ECO's. ``runs/signoff.csv`` has the base rows of release 1.3 again and new rows for the two ECO
   names.

Base design
   No file that builds the base layout differs from a8b9313 (``git diff a8b9313`` over ``rtl/``, ``constraints/``,
   the flow stages through ``flow/finish.tcl`` and ``flow/merge_gds.py``, ``tools/synth.tcl``, ``tools/tools.mk``,
   the design descriptions, the locked bench and cases). The base layouts are therefore release 1.3's, whose
   whole sign-off (run record *Release 1.3: spare cells*) stands for the base configurations; they were not run
   again.

Checksums
   Release 1.4 was rebuilt from c636f6f with ``make release-layout RELEASE_COMMIT=c636f6f`` for each grade (which
   rebuilt a8b9313 inside it as its start), and its GDS with ``make gds``. The GDS writer stamps the library and
   every structure with the time of writing, so the GDS streams are compared by ``scripts/gds_digest.py``, which
   sets those dates to zero; the raw files differ in those 1,036 bytes and nowhere else. A stream cut off after
   100,000 bytes fails it (``make layout-digests-fails``).

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF, sha256
     - GDS without dates, sha256
   * - 850 MHz base, working tree
     - ``3f2247cac20ebe0e5e83263162e70c7d105b6ab9e7173084d9ea092d2a8912c9``
     - ``21be41293a6a1dfcc3839101d577eb5c3b3f224ce1d5b3e5a86dfe91e738e607``
   * - 850 MHz release 1.3 (a8b9313, rebuilt inside c636f6f)
     - ``3f2247cac20ebe0e5e83263162e70c7d105b6ab9e7173084d9ea092d2a8912c9``
     - ``21be41293a6a1dfcc3839101d577eb5c3b3f224ce1d5b3e5a86dfe91e738e607``
   * - 850 MHz ECO, working tree
     - ``4bc7585ff0798e0448446cfa0227bc28b6f14698592035de2847265234f3101d``
     - ``93122857e49ce3c3c65b094b73b520f63d9f996c154f57437163a45c31cd686d``
   * - 850 MHz release 1.4 (c636f6f)
     - ``4bc7585ff0798e0448446cfa0227bc28b6f14698592035de2847265234f3101d``
     - ``93122857e49ce3c3c65b094b73b520f63d9f996c154f57437163a45c31cd686d``
   * - 1 GHz base, working tree
     - ``56ea938f69b32db2af7bf833e644480d96e28e732e2944a038e5daa51493f818``
     - ``07e1bd4b8a9e0ac03796e085018f0f25f0880e426c1f0b83d41aefb6e6a0dde6``
   * - 1 GHz release 1.3 (a8b9313, rebuilt inside c636f6f)
     - ``56ea938f69b32db2af7bf833e644480d96e28e732e2944a038e5daa51493f818``
     - ``07e1bd4b8a9e0ac03796e085018f0f25f0880e426c1f0b83d41aefb6e6a0dde6``
   * - 1 GHz ECO, working tree
     - ``01c85fc8c5c99f6af8d0afc4c37b2316b7b50d68cb341766835c053b4da90aa3``
     - ``c152aca7488ed9474565083c4bc077f238ee2afb15d8fc6a88373283774aa648``
   * - 1 GHz release 1.4 (c636f6f)
     - ``01c85fc8c5c99f6af8d0afc4c37b2316b7b50d68cb341766835c053b4da90aa3``
     - ``c152aca7488ed9474565083c4bc077f238ee2afb15d8fc6a88373283774aa648``

The base DEFs are those of the release 1.4 run record's start layouts. The same checksums came from the clean
checkouts below (``make layout-digests``).

Release 1.4 and 1.5
-------------------

Whole sign-off runs with ``--record``: release 1.4 from its record and its rows of ``runs/signoff.csv``, release 1.5
from the clean checkouts below.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz 1.4
     - 850 MHz 1.5
     - 1 GHz 1.4
     - 1 GHz 1.5
   * - configuration
     - ``kodiak_rdoq``
     - ``kodiak_rdoq_errctl``
     - ``kodiak_rdoq_1000``
     - ``kodiak_rdoq_1000_errctl``
   * - setup at SS; shift
     - +31.8 ps; +6.42 ns
     - +31.8 ps; +6.42 ns
     - +33.3 ps; +6.50 ns
     - +33.3 ps; +6.50 ns
   * - hold at FF (goal at least +12.4 ps)
     - +16.9 ps
     - +16.9 ps
     - +17.2 ps
     - +17.2 ps
   * - cells added, removed, moved, resized (goals 0); nets rerouted
     - 0; 70
     - 0; 70
     - 0; 68
     - 0; 68
   * - clock skew; port skew at SS
     - 30.4 ps; not in its record
     - 30.4; 24.4 ps
     - 26.5 ps; not in its record
     - 26.5; 12.2 ps
   * - power (at most 70 mW)
     - 57.21 mW
     - 57.21 mW
     - 62.69 mW
     - 62.69 mW
   * - IR drop ``VDD``; ``VSS``
     - 0.99%; not in its record
     - 0.99%; 0.72%
     - 1.16%; not in its record
     - 1.16%; 0.78%
   * - placed cells; cell area
     - 76,160; 10,602.9 um2
     - 76,160; 10,602.9 um2
     - 79,843; 10,961.6 um2
     - 79,843; 10,961.6 um2
   * - synthesized cells (``files.synth``)
     - 64,443
     - 64,443
     - 68,130
     - 68,130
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

The mutant survivors are the same four (three of the full draw, and the reset of ``u_writer.error_event_q`` in
the control draw), now drawn from the copy's RTL.

Release runs
------------

* Two clean clones of 485d41e, one a grade, each with an empty ``build/`` and ``HOME``: ``make GRADE=850
  SIGNOFF_RUN_ARGS=--record signoff`` and ``make GRADE=1000 SIGNOFF_RUN_ARGS=--record signoff`` side by side, about
  47 minutes each, with the base layout, the copy, its synthesis and the ECO layout built on the way. Both ended
  SIGNOFF PASS with 30 checks (``frozen`` and ``goals`` among them; ``record`` not compared while recording), and
  every own script passed: floorplan (53 items), clocks (46), M7, views at SS and FF, the four hand-off SDCs
  (within 0.001 ps), footprint of the committed views, spare check against the patch, the spare check's faulty
  patch, footprint against the base LEF, mask list (13 masks, cell placements identical) and its faulty GDS, choice
  loop, Vt mix, scan shift of every chain and the four-state reset run on the copy's RTL. The recorded rows left
  ``runs/signoff.csv`` unchanged, and ``make layout-digests`` gave the checksums in the table above.
* ``signoff run signoff/kodiak_rdoq_errctl.toml --release -j 4 --out build/signoff/release_485d_850`` and the 1 GHz
  configuration's on the same checkouts: SIGNOFF PASS (31 checks), ``release`` true. At a release the ERRCTL bench
  does not count, so coverage comes from the locked bench alone (98.6% of lines), and the two ``ERRCTL`` branches
  of ``rdoq_axil.sv`` are among the points not reached, which the whole run's coverage reached; mutants still
  passed. Verdict lines in ``signoff_release_1_5.txt``.
* CI (``.ci/run``, ``make test``) on a clean clone of 485d41e with an empty ``HOME``: exit 0 after 1,506 s. It ran
  while both release runs used the machine, and now holds the function checks of both ECO configurations
  (coverage and mutants included) and both grades' base layouts to the final stage with the ECO stage and the
  frozen check, so it is above the 20 minutes that CI aims at. A clean clone of 8d57310 (these records) with an
  empty ``HOME`` and nothing else running: exit 0 after 1,486 s.
* The base configurations were not run; release 1.3's whole sign-off and release runs stand for their layouts.
* Release 1.5 is commit f4b9856, which adds these records and the README to 485d41e and changes no design file.
