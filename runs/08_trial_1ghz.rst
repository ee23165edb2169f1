1 GHz grade: trial at global route
==================================

The RTL of release 1.1, unchanged, went through the flow with ``clk`` at 1.000 ns and ``lite_clk`` at 2.000 ns
(``make GRADE=1000 reports``, commits 5268443 and 7990133): synthesis at the slow corner with every threshold flavour, the
floorplan, outline and M7 reserve of release 1.1, the scan swap and stitch, clock gates, timing repair with the
SDC's 5% derates and 35 ps setup uncertainty, and global route. Clocks are ideal up to this point, as in the first
trial of the block.

Pins
   In the first trial run the pin placer put 550 of the 594 signal pins elsewhere than in release 1.1, because it
   follows the netlist's connections. The floorplan now makes every signal pin from ``flow/pins.tcl``, which
   ``scripts/pin_placement.py`` writes from the floorplan of release 1.1, and the footprint check compares the
   grades' views (commit 7990133). The 850 MHz floorplan built so is identical to release 1.1's. The figures
   below are from the runs of both grades with the kept pins. The first run gave +23.1 ps at global route, 71,872 cells and 11.7%
   SLVT, close to these.

.. list-table::
   :header-rows: 1

   * - At global route, slow corner, ideal clocks
     - 850 MHz (release 1.1 RTL)
     - 1 GHz (same RTL)
   * - setup WNS, TNS
     - +31.3 ps, 0
     - +23.0 ps, 0
   * - setup WNS before repair (global placement and scan stitch)
     - -16.4 ps
     - -3.6 ps
   * - hold WNS (repaired after the clock tree)
     - -9.0 ps
     - -8.4 ps
   * - synthesized cells (SLVT share)
     - 64,187 (19.0%)
     - 68,035 (26.7%)
   * - placed cells (SLVT share)
     - 68,409 (11.3%)
     - 72,161 (12.9%)
   * - standard-cell area, placed utilization
     - 9,806 um2, 55.5%
     - 10,177 um2, 56.9%
   * - starting utilization (synthesized cells and macros over the core)
     - 50.9%
     - 52.3%
   * - gcell edges over the adjusted capacity, all with free tracks
     - 26
     - 84

Synthesis at 1.000 ns meets the period with more and faster cells. The starting utilization rises from 50.9% to
52.3%, above the 52% at which the outline was sized, for 385 um2 of cells that synthesis adds to meet the shorter
period (3,848 more cells, SLVT from 19.0% to 26.7% of them). Placement and repair bring SLVT back to 12.9% of the
placed cells, against the cap of 35%.

Worst paths
   Every one of the worst paths still lies in a lane's feed-forward stages, and none misses the period
   (``flow/worst_paths.py``):

   ::

      6_route_global: the 40 worst setup endpoints by register pair (ps)
         worst  ends  cells  startpoint -> endpoint
          23.0     6     27  g_lane[*].u_lane.error_class_q -> g_lane[*].u_lane.distortion_rate_q
          23.1     3     33  g_lane[*].u_lane.level_index_q -> g_lane[*].u_lane.dequant_lower_q
          24.8     2     17  u_tables.entry_q -> g_lane[*].u_lane.compare_significant_q
          27.3     6     31  g_lane[*].u_lane.level_index_q -> g_lane[*].u_lane.dequant_upper_q
          27.6     1     19  g_lane[*].u_lane.sum_class_q -> g_lane[*].u_lane.compare_significant_q
          27.7     1     29  g_lane[*].u_lane.decode_scale_q -> g_lane[*].u_lane.out_rec
          27.8     1     24  g_lane[*].u_lane.escape_rate -> g_lane[*].u_lane.distortion_rate_q
         284.0     1      1  scan_in -> u_axil.framing_error_q

Path groups
   ``flow/path_groups.tcl`` at global route, slow corner, worst setup slack (ps):

.. list-table::
   :header-rows: 1

   * - Group
     - 850 MHz
     - 1 GHz
   * - choice loop, each lane to itself (lanes 0 to 3)
     - +652.8, +546.8, +478.9, +595.1
     - +457.2, +393.2, +365.7, +346.8
   * - choice loop, each lane to the next (0 to 1, 1 to 2, 2 to 3)
     - +572.2, +507.8, +590.9
     - +444.6, +373.6, +351.9
   * - ``res_*`` inputs, outputs
     - +269.9, +473.3
     - +126.0, +322.6
   * - ``lvl_*`` inputs, outputs
     - +167.7, +212.8
     - +77.6, +181.5
   * - ``rec_*`` inputs, outputs
     - +239.1, +386.1
     - +193.3, +261.1
   * - ``cost_*`` inputs, outputs
     - +191.2, +327.5
     - +151.4, +222.7
   * - ``axil_*`` inputs, outputs (``lite_clk``)
     - +649.3, +850.8
     - +397.2, +506.1
   * - out of the SRAMs, into the SRAMs
     - +453.0, +251.9
     - +281.4, +144.8

The port budgets are the same in ps at both grades, so each port path loses the whole 176 ps of the shorter
period. The thinnest, ``lvl_tready`` into the level header queue, keeps 77.6 ps.

Decision
   No lane stage is longer than the period: the worst register pair keeps 23 ps at global route, within the aim
   of 5% of the period before the tree, and the choice loop keeps over 340 ps. The 1 GHz grade is closed by
   implementation alone, and the RTL, its pipeline and its latency of 274 cycles stay those of release 1.1. The
   layout goes on to the clock tree and detailed routing without change to the flow's settings.
