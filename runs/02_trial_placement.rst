Trial placement at four lanes
=============================

The four-lane RTL of commit dfbdf1d went through the flow to global route on the designed floorplan: a die of
204.93 x 136.62 um (core 202.77 x 134.46 um at 52.2% starting utilization), the residual banks in two facing
columns at the west edge with a 17 um feed channel, the level banks at the east corners, a third of the M7 tracks
blocked, the M8/M9 mesh with M5 straps every 10.75 um, every flip-flop swapped to its scan twin and 16 chains
stitched by location (15 on ``clk`` of 666 to 669 flip-flops, one of 73 on ``lite_clk``).

.. image:: trial_place.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Utilization
   * - global placement and scan stitch, no repair
     - +0.5
     - -7.7
     - 72,534
     - 56.4%
   * - timing repair and detailed placement
     - +27.9
     - -7.4
     - 72,540
     - 56.5%
   * - global route
     - +31.4
     - -8.0
     - 72,540
     - 56.5%

Every one of the worst paths lies inside a lane (from ``flow/worst_paths.py``):

::

   4_scan_stitch: the 40 worst setup endpoints by register pair (ps)
      worst  ends  cells  startpoint -> endpoint
        0.5     4     31  g_lane[*].u_lane.select_class_q -> g_lane[*].u_lane.decode_cost_q
        6.0     5     34  g_lane[*].u_lane.scale_product_high_q -> g_lane[*].u_lane.level_value_q
       10.4     3     33  g_lane[*].u_lane.dequant_magnitude_q -> g_lane[*].u_lane.error_lower_scaled_q
   6_route_global:
       27.9     5     35  g_lane[*].u_lane.dequant_lower_q -> g_lane[*].u_lane.error_lower_scaled_q
       35.2     2     30  g_lane[*].u_lane.error_class_q -> g_lane[*].u_lane.distortion_rate_q

In the lane's own trial synthesis the choice loop (``loop_choice_q`` and ``loop_sig_q`` through the 9:1 select)
had about 550 ps of slack, and it is not among the placed design's worst paths either. Stage C, split into a rate-and-sum cycle and a compare cycle, is not among the worst. The dequantizer's error
scaling and the select-to-decode step are the longest, at 30 to 35 cells. No RTL change was needed to reach the
window of -60 ps. Global route reports 47 gcell edges over the adjusted capacity by 51 tracks in all, each with
free tracks, at the mouths of the lane area and in front of the level banks' pins, so the real overflow is zero.
Hold (-8 ps with ideal clocks) is left to repair after the clock tree.

The equivalence checker proved the placed and stitched netlist equal to the RTL with ``scan_en`` held at 0 (with the reference's unknown values taken as free,
because out-of-range reads of three-entry arrays in the lane read X there), and
``signoff run --early`` on the placed DEF passed lock, sdc, constrained, exceptions and placement (SIGNOFF
PARTIAL, as an early run always ends).
