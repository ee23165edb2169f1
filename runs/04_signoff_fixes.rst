Grid, naming and outline fixes
==============================

Three changes followed the first whole run, and the whole sign-off ran twice more. The last run, on the layout of
commit 7dcd01a, took 17 minutes at ``-j 12``. 27 checks passed and only ``rtl`` failed; the excerpt is in
``signoff_run3.txt``.

Power grid (commit 312f2c8)
   Every DRC marker of the first run lay on a crossing of an M5 strap and an M8 strap, 0.054 x 1.536 um: the via
   stack from M5 to M8 was as tall as the 1.6 um M8 strap, so its M6 pad broke the 0.64 um limit (M6.W.2), and
   its V7 array had 21 rows against 20 in V6, which left the end cuts unenclosed (V7.M7.EN.1). M8 straps are now
   0.544 um wide every 7.17 um, where both arrays get seven rows and the M6 pad is 0.522 um tall. The drc check
   passed on three draws of windows, and the static drop fell from 2.87% to 1.62%, since the narrow straps are
   three times as many.

Outline (commit 7dcd01a)
   The RTL was frozen at commit a4acf01, whose synthesis gives 8,986 um2 of cells. ``make outline`` sized the
   3:2 outline from it: die 203.31 x 135.54 um (27,557 um2), core 201.15 x 133.38 um (26,829 um2), 52.07%
   starting utilization.

Register naming (commit 981183d)
   The second whole run, on the RTL with the index fix, failed only ``rtl``: about 2,000 bits of the lanes'
   multi-dimensional arrays were unpaired, because synthesis named them by element (``compare_bound_q[1][0][0]``)
   and the checker's reader by flattened bit. Synthesis now uses bit naming. In the third run 282 of 9,798
   registers are still unproved:

   ::

      fail registers: 282 of 9798 registers' next states differ from the RTL: u_tables.entry_q[1][0], ...
      note: 96 registers of the RTL have no partner: g_lane[3].u_lane.scale_product_low_q[7], ...
      note: 16 registers of the final netlist have no partner: u_tables.entry_q[0][16], ...

   Under bit naming, synthesis joins rows of the table register file that only constant indexes reach, as the
   16 extra bits of ``entry_q[0]`` show, so the check pairs ``entry_q[1]`` of the RTL with another row; the
   96 unpartnered RTL bits are bits of the lanes' scale and error registers that the netlist lacks, which were
   not examined further. The
   placed netlist is proved equal to the RTL by the equivalence checker in CI. A proof of the final netlist, with
   its clock tree and hold buffers, ended inconclusive after 17 minutes (no relation found between the
   registers without a named reset). The item stays open in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (4f107a1 layout)
     - Third run (7dcd01a)
   * - setup slack, SS
     - +31.0 ps
     - +43.4 ps
   * - hold slack, FF
     - +10.1 ps
     - +8.6 ps
   * - clock skew, latency, slew
     - 40.2, 222, 31.8
     - 40.4, 251, 27.7 (ps)
   * - placed cells, utilization
     - 74,365, 56.7%
     - 74,698, 57.9%
   * - router violations, judged DRC markers
     - 0, 68
     - 0, 0
   * - static IR drop
     - 2.87%
     - 1.63% (11.4 mV)
   * - power at the workload
     - 91.1 mW
     - 91.7 mW, of which 68.7 mW in the SRAMs (an estimate from typical-only views and the specification's
       macro power)

.. image:: final_layout.png
   :width: 600
