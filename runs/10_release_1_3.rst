Release 1.3: spare cells
========================

Release 1.3 puts spare cells into the layouts of both grades before their base layers are fixed, so that a fix
found after the SoC's tape-out can be made on the metal layers alone. The RTL, the floorplan, the pins and the
constraints do not change. The plan (specification, section *Spare cells*) was committed first (commit 18a5f92),
and the flow and the check followed (commit 7c60925).

Stage
   ``flow/spares.tcl`` runs after global placement and ahead of scan stitching (stage ``3_spares``), on the plan
   of ``flow/spare_plan.tcl``. It puts 55 clusters on a grid of 9 columns 21.6 um apart and 7 rows 18.9 um apart
   (the 8 grid points on the level banks have none), each of 22 RVT cells in two abutting rows at the free legal
   place nearest its grid point: 18 gates, two ``clk`` scan flip-flops, a TIEHI and a TIELO. The two top-row
   clusters next to the register slave, ``spare_r6c3`` and ``spare_r6c4``, get two ``lite_clk`` flip-flops more.
   That makes 1,214 cells and 148.2 um2. Every spare is fixed where it is placed; the gates and tie cells are
   dont_touch, and the flip-flops are left free, so that the tree builder clocks them. Scan stitching then puts
   the 114 spare flip-flops on the chains of their clocks by place, and the clock tree stage hangs them on the
   trees. A cluster's place follows only from rows, taps, macros and blockages, and the two grades' final DEFs
   hold every spare cell in the same place and orientation (compared line by line), so the grades do not place
   clusters differently.

Spare-cell check
   ``make spare-check`` (``scripts/check_spares.py``) reads the final DEF and the final netlist and passed at both
   grades: 55 of 55 clusters with their mix, every input tied to its cluster's tie net, no gate output connected,
   each flip-flop output only on its chain, each spare flip-flop behind tree buffers from ``clk`` or ``lite_clk``
   with no clock gate between, SE from ``scan_en``, none in a blockage or a macro, and the netlist's spare cells
   equal to the layout's. The registers farthest from a cluster lie 26.2 um (x plus y) from one at both grades,
   in the level collector beside the south-east level bank, whose grid points have no cluster.
   ``make spare-check-fails`` plants an untied input (``spare_r3c4_nand2x1_0/A``) and removes the cluster
   ``spare_r2c4``, and the check fails on both. In CI the check reads both grades' placed layouts.

.. list-table:: Spare cells by kind (both grades)
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - inverters (INVx1, INVx2)
     - 165
     - 8.02
   * - NAND2 and NOR2
     - 220
     - 19.25
   * - AOI and OAI
     - 220
     - 28.87
   * - AND2 and OR2
     - 110
     - 9.62
   * - XOR2 and XNOR2
     - 110
     - 19.25
   * - multiplexing (AO22x1)
     - 55
     - 7.22
   * - buffers (BUFx2, BUFx4)
     - 110
     - 9.62
   * - flip-flops on ``clk``
     - 110
     - 40.09
   * - flip-flops on ``lite_clk``
     - 4
     - 1.46
   * - tie cells
     - 110
     - 4.81
   * - all
     - 1,214
     - 148.21

By region, the clusters lie among the registers of lane 0 (11), lane 1 (9), lane 2 (9), lane 3 (10), the
register slave and tables (5), the writer and feed (4), the level collector (4) and the outputs (3), counted by
the unit with the most registers within 12 um of each cluster in the 850 MHz layout.

Clock trees
   The tree builder built new trees with the 114 spare flip-flops among 9,760 ``clk`` sinks. At 850 MHz the tree
   is one level shallower than release 1.2's (8 levels, 595 buffers against 9 and 574), the latest register
   latency at SS fell from 262.1 to 254.3 ps, and the register skew rose from 20.6 to 30.4 ps. The latest
   register is ``u_writer.beat_data_q[78]``, one of the 16 behind the synthesized gate ``clockgate$_71``, which
   also sets the port-register spread of 24.4 ps (12.7 ps in release 1.2). At 1 GHz the latest latency fell from
   242.3 to 222.8 ps, under the bound of 250 ps, and the skew rose from 20.0 to 26.6 ps. Everything lies within
   5% of the period.

Both grades
   ``make signoff`` of each grade on commit 7c60925, about 32 minutes each: every check of the sign-off command
   passed but ``rebuilt``, because the committed Liberty views were still those of release 1.2, and every own
   check passed. ``make handoff-views`` then refreshed the views (the LEF views came out unchanged), and whole
   runs with ``--record`` of each grade, 17 minutes each at ``-j 8``, passed every check with the same figures and
   renewed ``runs/signoff.csv``. Power is split by ``scripts/power_parts.py``, the SLVT share comes from ``make
   check-vt``, latency and SRAM pins from ``make clocks-check``, and the rest from the sign-off report.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2, 850 MHz
     - 1.3, 850 MHz
     - 1.2, 1 GHz
     - 1.3, 1 GHz
   * - setup slack at SS (``func``; ``shift``)
     - +34.1 ps; +6.43 ns
     - +31.8 ps; +6.42 ns
     - +31.1 ps; +6.54 ns
     - +33.7 ps; +6.53 ns
   * - hold slack at FF (target at least +12.4 ps)
     - +17.3 ps
     - +17.0 ps
     - +17.2 ps
     - +17.2 ps
   * - register skew at SS; port registers around their mean (5% of the period: 58.8 ps; 50.0 ps)
     - 20.6 ps; 12.7 ps
     - 30.4 ps; 24.4 ps
     - 20.0 ps; 13.3 ps
     - 26.6 ps; 12.4 ps
   * - latest register clock latency at SS (a quarter of the period: 294 ps; 250 ps)
     - 262.1 ps
     - 254.3 ps
     - 242.3 ps
     - 222.8 ps
   * - SRAM clock pins against the register mean, both corners
     - -13.0 to +0.2 ps
     - -18.0 to +2.3 ps
     - -16.0 to -0.6 ps
     - -18.2 to +1.0 ps
   * - synthesized cells, SLVT share
     - 64,187, 19.0%
     - 64,187, 19.0%
     - 68,035, 26.7%
     - 68,035, 26.7%
   * - placed cells, SLVT share (at most 35%)
     - 74,563, 8.6%
     - 76,160, 10.2%
     - 78,600, 13.4%
     - 79,843, 14.2%
   * - placed cells without the spares
     - 74,563
     - 74,946
     - 78,600
     - 78,629
   * - standard-cell area; without the spares
     - 10,404 um2
     - 10,602.9 um2; 10,454.7 um2
     - 10,803 um2
     - 10,961.6 um2; 10,813.3 um2
   * - spare cells
     - none
     - 1,214 cells, 148.2 um2 (1.40%)
     - none
     - 1,214 cells, 148.2 um2 (1.35%)
   * - starting utilization; placed utilization
     - 50.9%; 57.7%
     - 50.9%; 58.4%
     - 52.3%; 59.2%
     - 52.3%; 59.8%
   * - hold ECO buffers
     - 1,152
     - 1,135
     - 1,181
     - 1,232
   * - power on the workload, typical corner (at most 70 mW)
     - 56.69 mW
     - 57.20 mW
     - 62.72 mW
     - 62.69 mW
   * - standard cells (clock network, sequential, combinational)
     - 21.56 mW (5.27, 10.57, 5.72)
     - 22.07 mW (5.59, 10.72, 5.77)
     - 26.21 mW (6.63, 12.49, 7.08)
     - 26.17 mW (6.42, 12.63, 7.12)
   * - of the standard cells, the spare cells themselves
     - none
     - 0.12 mW
     - none
     - 0.14 mW
   * - residual banks, Liberty; level banks, Liberty; specification's SRAM power
     - 7.86; 1.28; 26.00 mW
     - 7.86; 1.28; 26.00 mW
     - 9.06; 1.46; 26.00 mW
     - 9.06; 1.46; 26.00 mW
   * - static IR drop, ``VDD`` and ``VSS`` (at most 3%)
     - 0.96%, 0.72%
     - 0.99%, 0.72%
     - 1.16%, 0.91%
     - 1.16%, 0.78%
   * - M7 tracks used by the block (reserve: none of the third)
     - 38.1%
     - 38.6%
     - 38.5%
     - 38.8%
   * - scan flip-flops on the 16 chains
     - 9,705
     - 9,819 (110 spares on ``clk``, 4 on ``lite_clk``)
     - 9,705
     - 9,819 (the same)
   * - block interval; latency
     - 256; 274 cycles
     - 256; 274 cycles
     - 256; 274 cycles
     - 256; 274 cycles

The spares' own power is that of their instances in the power report: the clock pins of the 114 flip-flops and
the leakage of all 1,214 cells. The clock buffers that the tree added for them are counted with the clock network.

Equivalence and ``rtl``
   ``equiv`` and ``rtl`` passed at both grades with the spares in. ``rtl`` compares with ``scan_en`` held at 0, in
   which the spare flip-flops load their tied D and drive no function. It proved 8,851 of 9,821 (850 MHz) and 8,834 of
   9,811 (1 GHz) registers' next states equal to the RTL, and the rest passed 64 random runs of 20,000 cycles. The
   project's own equivalence run (``make equivalence``, scan held off) on the placed netlist with the spares found
   no difference.

Footprint
   The refreshed LEF views equal release 1.2's, and ``make footprint-check`` on them, and the floorplan check on
   both layouts, found the pins, their order and shapes, and the outline unchanged.

Found on the way
   Two grades' makes run side by side could both write one content stamp and stop (``mv: cannot stat``); each
   stamp is now written through a temporary file of its own. ``make release-layout RELEASE_COMMIT=4a339f5``
   rebuilt release 1.2's 850 MHz final DEF byte for byte from the committed files of that commit.

Release runs
------------

* Clean checkout of commit a8b9313, empty ``build/`` and ``HOME``: ``make signoff`` at ``-j 8``, 42 minutes (a CI
  run shared the machine at low priority). It rebuilt a final DEF identical to the working build's, and the
  sign-off command ended SIGNOFF PASS with 30 checks, ``record`` among them. The floorplan, clock, M7, views,
  hand-off SDC, footprint and spare-cell checks and the own checks (choice loop, threshold mix, scan shift of the
  16 chains with the 114 spare flip-flops, four-state reset) passed. ``signoff run signoff/kodiak_rdoq.toml
  --release -j 8 --out build/signoff/release_850`` on the same checkout, 17 minutes: SIGNOFF PASS under the
  release bars, and the report gives ``release`` true.
* The same checkout: ``make GRADE=1000 signoff``, 42 minutes. It rebuilt a final DEF identical to the working
  build's, and the sign-off command ended SIGNOFF PASS with 30 checks, with every own check passing as at
  850 MHz. ``signoff run signoff/kodiak_rdoq_1000.toml --release -j 8 --out build/signoff/release_1000``,
  16 minutes: SIGNOFF PASS, ``release`` true.
* The same checkout: ``make footprint-check-layouts`` on the two grades' final layouts and the committed LEF
  views: no difference in the 1,200 items compared.
* CI (``make test``) on a clean clone of a8b9313 with an empty ``HOME``: exit 0 after 961 s.

The verdict lines of these runs are in ``signoff_release_1_3.txt``.

::

   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS kodiak_rdoq: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS kodiak_rdoq_1000: 30 passed; not applicable: frozen, antenna, levels, faults
