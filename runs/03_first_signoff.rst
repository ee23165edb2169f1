First whole sign-off run
========================

The RTL of commit 860db2b was synthesized (65,742 cells, 9,721 registers), placed, given its clock trees, routed
and streamed to GDS by the flow of commit 7e37267, and ``signoff run signoff/kodiak_rdoq.toml -j 8 --record`` ran
on it whole, in both modes at the SS, TT and FF corners. It took 22 minutes. 25 checks passed and three failed.
The excerpt is in ``signoff_run1.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - +31.0 ps
   * - hold slack, FF
     - +10.1 ps
   * - clock skew, latency, slew
     - 40.2 ps, 222 ps, 31.8 ps
   * - placed cells, utilization
     - 74,365, 56.7%
   * - router violations
     - 0
   * - power at the workload
     - 91.1 mW (68.7 mW of it in the SRAMs, from Liberty and the specification's 2 and 5 mW)
   * - static IR drop
     - 2.87% (20.1 mV), limit 3%
   * - block interval, latency
     - 256 and 274 cycles, limits 256 and 280

The three failures, their cause and the fix that followed:

``structure``
   ::

      fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": axil_bresp[0], axil_rresp[0]
      fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input": axil_araddr[0], ...

   Both are true of the design: the slave answers only OKAY and SLVERR, and it decodes word addresses of
   registers no wider than 16 bits. They are listed under ``[[allow]]`` with that reason (commit a4acf01).

``rtl``
   ::

      fail registers: 259 of 8151 registers' next states differ from the RTL: g_lane[0].u_lane.loop_choice_q[0], ...

   Every difference came through the lane's winner registers. The select read three-entry arrays with a two-bit
   index, whose code 3 occurs only from an arbitrary start state. Simulation gives X there and synthesis any
   value, so the checker's reading of the RTL and the netlist disagreed. Synthesis warned of it (an index that
   can pass the end of ``[0:2]``). The index now maps 3 to 2 in the RTL, which defines every read and changes
   nothing reachable from reset (commit a4acf01); the twelve bench runs still pass.

``drc``
   ::

      fail rule/M6.W.2: 63 of 'Max. vertical width of M6 : 640nm' at (120.49, 67.59) in kodiak_rdoq, ...
      fail rule/V7.M7.EN.1: 5 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (120.49, 68.37) ...

   Both lie at the power grid's via stacks from the M5 straps to the M8 mesh, as the marker positions on the
   strap pitch show. They are fixed in the power grid script; see the next record.

The mutants check passed at its bar (26 of 30 over all modules, 19 of 20 in control logic), after the cases
added in commit 9e7b207. Its survivors are listed in the README.
