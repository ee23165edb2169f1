Release 1.1: clock power
========================

The power report of the release 1.0 sign-off gave 91.9 mW on the sustained workload, 42.7 mW of it in the SRAMs'
Liberty views. Almost all of that is clock-pin power, 1.345 pJ an edge, and every one of the eighteen SRAM clock
pins toggled in every cycle, although the workload writes about one word a cycle and reads one or four of the
eight residual banks. The standard cells took 23.2 mW, 11.7 mW of it in flip-flops, with 9,705 flip-flops behind 5
clock gates. Release 1.1 gates the SRAM ports and the registers that hold their value, and keeps every target of
release 1.0. The project adds a goal of at most 70 mW to its configuration.

Changes
   Each SRAM port got its own clock gate in the RTL, enabled by the signal that the port samples (commit fc338be).
   The feed now enables only the banks that a lane reads, and the 416 table-entry flip-flops sit behind one gate
   that opens for a table write. Synthesis inserts gates for load enables shared by 16 or more bits (106 gates,
   1,608 bits; a trial at 8 bits gave 156 gates for 1,786 bits). The scan swap joins the inserted gates' test
   enable to ``scan_en``. Bench, coverage and mutants passed on the new RTL with the same survivors as release
   1.0 (27 of 30, 19 of 20).

First layout
   The clock-tree script first fed each SRAM gate from the net ahead of the nearest leaf buffer of ungated
   registers, as release 1.0 had fed its SRAM clock buffers. Sixteen gates ended on two such nets, up to 50 um
   away, and the RTL's ICGx2 drove the 25 fF SRAM clock pin in over 100 ps at SS. The clock check failed on all
   eighteen pins, 90 to 116 ps after the register mean. Slack still passed in a partial sign-off run of that
   layout, which gave 56.8 mW.

Second layout
   The gates are now sized to ICGx8DC, placed at their pins before the tree, clocked by the tree builder as
   sinks and then moved up to the net ahead of their leaf buffer (commit 3cffba5). The SRAM pins came 3 to 12 ps
   before the register mean at SS, and the sign-off run passed every layout check, but hold at FF fell to
   +7.4 ps, on the path from ``scan_in[12]`` into lane 3, where the flow's own final figure was +12.8 ps.

Third layout
   Hold is repaired to 18 ps at global route in place of 10 ps (commit f59f572). Sign-off then read hold at FF
   +12.4 ps, for 826 more placed cells. Its floorplan check first failed on chain 6, which it traced only to a
   CKINVDCx14 that repair had put on a scan data net. The check follows such inverters now (commit 9631faf), as
   the scan shift check already did.

::

   second layout  hold_slack_func_FF_ns 0.007365  g_lane[3].u_lane.dequant_pos_q[2]/SI from scan_in[12]
   third layout   hold_slack_func_FF_ns 0.012405  g_lane[0].u_lane.compare_bound_q[31]/SI
   third layout   power_mw 56.698   macro_power_mw 35.133   clock_power_mw 5.355   sequential_power_mw 10.627

The paths into and out of the SRAMs kept their margin. The figures come from ``make sram-paths``
(``flow/sram_paths.tcl``) on each release's routed layout, extracted as the views are extracted (with the vias'
resistances, below).

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - Release 1.0
     - Release 1.1
   * - setup at SS, out of the SRAMs (bank to feed and read-out)
     - +456.8
     - +433.2
   * - setup at SS, into the SRAMs (address, data, enables)
     - +222.4
     - +247.5
   * - hold at FF, out of the SRAMs
     - +191.9
     - +179.0
   * - hold at FF, into the SRAMs
     - +15.4
     - +18.9

Hand-off
   The hand-off SDC of each mode and corner now carries plain port delays. Its check first showed a plain timing
   session of the hand-off set reading setup at SS +31.9 ps and hold at FF +13.9 ps, where the sign-off command
   read +29.7 and +12.4 ps. The same session on sign-off's own SPEF gave sign-off's figures, and the two
   extractions differed in the vias, which the technology LEF leaves without resistance and sign-off takes from
   the platform's RC settings. The views' extraction does the same now (commit 2562ab7). The plain session then
   reads +29.683 ps and +12.405 ps, and the views check passes at both corners. Hold at SS still reads 1.7 ps
   higher in the plain session than in sign-off, for a cause not found, and in ``shift`` the plain timer leaves
   the registers behind the clock gates untimed.

Release runs
------------

* Working tree of commit eb4fbfd with the records then uncommitted: ``signoff run --record -j 8``, about 20
  minutes. SIGNOFF PASS with 29 checks, and ``runs/signoff.csv`` renewed.
* Clean checkout of commit 78d53fe (tag ``v1.1``), empty ``build/`` and ``HOME``: ``make signoff`` at ``-j 8``,
  47 minutes in all. It rebuilt a final DEF identical to that of the run above, and the sign-off command ended
  SIGNOFF PASS with 30 checks, ``record`` among them. The floorplan, clock, M7, views and hand-off SDC checks and
  the own checks (choice loop, threshold mix, scan shift of 16 chains, four-state reset) passed.
* The same checkout: ``signoff run signoff/kodiak_rdoq.toml --release -j 8``, 20 minutes. SIGNOFF PASS under the
  release bars, and the report gives ``release`` true.

The verdict lines of all three are in ``signoff_release_1_1.txt``.

::

   PASS  power        4 of 4 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS kodiak_rdoq: 30 passed; not applicable: frozen, antenna, levels, faults

Before and after
----------------

Both columns are whole sign-off runs from clean checkouts, of f2f8628 (release 1.0) and of 78d53fe (release 1.1),
which gave the same figures as the third layout. Power is split by ``scripts/power_parts.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - power on the workload, typical corner
     - 91.94 mW
     - 56.70 mW
   * - standard cells (clock network, sequential, combinational)
     - 23.21 mW (5.53, 11.70, 5.97)
     - 21.56 mW (5.35, 10.63, 5.58)
   * - residual banks, Liberty
     - 37.84 mW
     - 7.86 mW
   * - level banks, Liberty
     - 4.89 mW
     - 1.28 mW
   * - specification's SRAM analysis power
     - 26.00 mW
     - 26.00 mW
   * - clock gates
     - 5
     - 130 (18 at SRAM ports, 6 more in the RTL, 106 from synthesis)
   * - gated flip-flops
     - 7,281 of 9,705
     - 9,305 of 9,705, and the 18 SRAM clock pins
   * - placed cells
     - 75,499
     - 73,144
   * - standard-cell area, placed utilization
     - 10,467 um2, 57.9%
     - 10,297 um2, 57.3%
   * - setup slack, SS (``func``; ``shift``)
     - +31.8 ps; +6.46 ns
     - +29.7 ps; +6.49 ns
   * - hold slack, FF
     - +12.3 ps
     - +12.4 ps
   * - register clock skew at SS; port registers around their mean
     - 24.7 ps; 13.8 ps
     - 28.4 ps; 21.9 ps
   * - static drop, worst rail
     - 1.63% (``VSS``)
     - 0.93% (``VDD``)

The gates save 33.6 mW in the SRAM views and 1.7 mW in the standard cells. The SRAM part rests on the kit's
typical-only views and is an estimate. The lanes hold 6,991 of the flip-flops and stay open in every workload
cycle, since the workload's sinks never stall the engine, so the flip-flop power fell by 9% only.

Not checked or still open: the SRAM views are typical only, and the DRC ran on the default 59 of 294 windows.
