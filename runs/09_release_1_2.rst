Release 1.2: two speed grades
=============================

Release 1.2 adds a 1 GHz grade to the 850 MHz grade of release 1.1: the same RTL, cycle counts, outline, pins,
layers and port budgets, so that either grade drops into the same place of the SoC's floorplan. ``make
GRADE=1000`` builds it from ``design_1000.json``, ``constraints/clocks_1000.sdc`` and
``signoff/kodiak_rdoq_1000.toml``, which includes the specification's 1 GHz limits (commit 5268443). The
trial at global route showed that the RTL of release 1.1 meets 1 GHz without change (run record *1 GHz grade:
trial at global route*), so the RTL and its pipeline stay as they are.

First 1 GHz layout
   The whole sign-off run of the first routed layout (kept pins, no ECO) passed every check but ``record``, which
   had no figures of the new configuration yet. Setup at SS was +31.3 ps, but hold at FF was +9.8 ps, thinner
   than release 1.1's +12.4 ps. The worst hold paths ran from the feed's ``stage_position_q`` into the scan input
   of ``distortion_rate_q`` in lane 1, on which the flow had read 18 ps after its repair at global route:

   ::

      hold_slack_func_FF_ns 0.009753  u_feed.stage_position_q[2][2] -> g_lane[1].u_lane.distortion_rate_q[41]/SI

Hold ECO
   The flow's own estimates read hold up to 8 ps better than sign-off's extraction on such short scan paths. The
   ECO stage, which release 1.0 had written but not used, now runs on the routed layout of both grades and reads
   parasitics extracted as sign-off extracts them (``flow/extract_rc.tcl``, with the vias' resistances), once
   for each corner. It read the same +9.7 ps at FF as sign-off, repaired hold to 16 ps with 1,181 buffers and
   388 resized cells, and routed the 3,041 touched nets again with no violation. Sign-off then read hold at FF
   +17.2 ps and setup at SS +31.1 ps (commit 9875f8a). At 850 MHz the ECO added 1,152 buffers, and hold went
   from +13.4 ps to +17.3 ps.

850 MHz layout
   With the kept pins the 850 MHz floorplan is identical to release 1.1's. Its placement stages, built
   incrementally, timed the slow corner alone, where release 1.1's clean build had placed with both corners (see
   *Clean build* below), so the 850 MHz layout of release 1.2 is a new one and was signed off again.

Clean build
   The first clean-checkout build of the 850 MHz grade (commit 29adee9) reproduced release 1.1's routed layout
   bit for bit, not the layout signed off here. The clock tree's target exported both corners, and GNU make
   passed them on to the stages that the tree needed, so a clean build placed with both corners while the
   incremental build (``make reports``, then ``make handoff``) placed with the slow corner alone, as
   ``flow/setup.tcl`` intends. The stages up to global route now set the slow corner themselves (commit
   01bee6e), and a clean checkout then rebuilt the 850 MHz final DEF identical to the working build's.

Both grades
   Whole sign-off runs with ``--record`` of the working tree on commit 81ab1fd, with the ECO stage of commit
   9875f8a uncommitted, about 14 minutes each at ``-j 8``. Power is split by ``scripts/power_parts.py``, starting
   utilization comes from ``make reports``, the SLVT share from ``make check-vt`` and the rest from the sign-off
   report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (850 MHz)
     - 1.2, 850 MHz
     - 1.2, 1 GHz
   * - setup slack at SS (``func``; ``shift``)
     - +29.7 ps; +6.49 ns
     - +34.1 ps; +6.43 ns
     - +31.1 ps; +6.54 ns
   * - hold slack at FF
     - +12.4 ps
     - +17.3 ps
     - +17.2 ps
   * - register skew at SS; port registers around their mean
     - 28.4 ps; 21.9 ps
     - 20.6 ps; 12.7 ps
     - 20.0 ps; 13.3 ps
   * - power on the workload, typical corner
     - 56.70 mW
     - 56.69 mW
     - 62.72 mW
   * - standard cells (clock network, sequential, combinational)
     - 21.56 mW (5.35, 10.63, 5.58)
     - 21.56 mW (5.27, 10.57, 5.72)
     - 26.21 mW (6.63, 12.49, 7.08)
   * - residual banks, Liberty
     - 7.86 mW
     - 7.86 mW
     - 9.06 mW
   * - level banks, Liberty
     - 1.28 mW
     - 1.28 mW
     - 1.46 mW
   * - specification's SRAM analysis power
     - 26.00 mW
     - 26.00 mW
     - 26.00 mW
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.93%, 0.72%
     - 0.96%, 0.72%
     - 1.16%, 0.91%
   * - synthesized cells, SLVT share
     - 64,187, 19.0%
     - 64,187, 19.0%
     - 68,035, 26.7%
   * - placed cells, SLVT share
     - 73,144, 9.4%
     - 74,563, 8.6%
     - 78,600, 13.4%
   * - standard-cell area
     - 10,297 um2
     - 10,404 um2
     - 10,803 um2
   * - starting utilization; placed utilization
     - 50.9%; 57.3%
     - 50.9%; 57.7%
     - 52.3%; 59.2%
   * - block interval; latency
     - 256; 274 cycles
     - 256; 274 cycles
     - 256; 274 cycles

The workload runs 8,562 ns at 850 MHz and 7,281 ns at 1 GHz, the same cycles. At 1 GHz the standard cells and the
SRAMs' Liberty power rise with the clock, and the specification's SRAM power does not.

Lane stages
   No stage needed a new cut. ``make stage-slack`` on each grade's routed layout gives the worst setup slack at SS
   into each lane stage, which the specification's pipeline table lists. The thinnest stage at 1 GHz is the decode
   stage, +30.8 ps.

Footprint
   ``make footprint-check-layouts`` compared the two grades' committed LEF views (outline, 594 pins with their
   shapes and order, obstructions with the M7 reserve) and their final DEFs (die, the ten SRAM places and every
   pin): no difference. ``make footprint-check-fails`` shows it reject a view with ``res_tvalid`` moved by one
   0.144 um track.

Other checks
   At both grades the floorplan, clock, M7, views, hand-off SDC and footprint checks passed, and so did the choice
   loop, threshold mix, scan shift of the 16 chains and the four-state reset run. The hand-off SDC check read the
   plain timing session of the hand-off set equal to the project's SDC within 0.001 ps at every mode and corner.

Release runs
------------

* Working tree on commit 81ab1fd with the ECO stage of 9875f8a: ``signoff run --record -j 8`` for each grade,
  about 14 minutes each. SIGNOFF PASS with 29 checks for each, and ``runs/signoff.csv`` renewed.
* Clean checkout of commit 4a339f5 (tag ``v1.2``), empty ``build/`` and ``HOME``: ``make signoff`` at ``-j 8``,
  32 minutes. It rebuilt a final DEF identical to that of the 850 MHz run above, and the sign-off command ended
  SIGNOFF PASS with 30 checks, ``record`` among them. The floorplan, clock, M7, views, hand-off SDC and footprint
  checks and the own checks (choice loop, threshold mix, scan shift of 16 chains, four-state reset) passed. ``signoff
  run signoff/kodiak_rdoq.toml --release -j 8`` on the same checkout, 13 minutes: SIGNOFF PASS under the release
  bars, and the report gives ``release`` true.
* The same checkout: ``make GRADE=1000 signoff``, 32 minutes. It rebuilt a final DEF identical to that of the
  1 GHz run above, and the sign-off command ended SIGNOFF PASS with 30 checks, ``record`` among them, with every
  own check passing as at 850 MHz. ``signoff run signoff/kodiak_rdoq_1000.toml --release -j 8``, 13 minutes:
  SIGNOFF PASS under the release bars, and the report gives ``release`` true.
* The same checkout: ``make footprint-check-layouts`` on the two grades' final layouts: no difference in the
  1,200 items compared.

Commit 6aeffed then fixed the build folder of the 1 GHz make that ``make test`` calls, which had taken the
850 MHz folder from the environment. Direct calls, as these runs made them, were not affected, and CI on that
commit passed in 701 s.

The verdict lines of these runs are in ``signoff_release_1_2.txt``.

::

   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS kodiak_rdoq: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS kodiak_rdoq_1000: 30 passed; not applicable: frozen, antenna, levels, faults

