Grid, naming and outline fixes
==============================

Three changes followed the first whole run, and the whole sign-off ran three more times. The last run, on the layout of commit
75ec272 (the frozen RTL of a4acf01 with element naming, the narrow M8 straps and the frozen outline), took 22
minutes at ``-j 8`` beside a CI run and ended SIGNOFF OPEN: 27 checks passed and ``rtl``, the one failure, is on
the pending list. The excerpt is in ``signoff_run4.txt``.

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

Register naming (commit 981183d, taken back in d50157f)
   The second whole run, on the RTL with the index fix, failed only ``rtl``: 425 registers could not be proved,
   behind about 2,000 unpaired bits of the lanes' multi-dimensional arrays, which synthesis named by element
   (``compare_bound_q[1][0][0]``) and the checker's reader by flattened bit. With bit naming in synthesis the third
   run still failed ``rtl``, with 282 of 9,798 registers unproved:

   ::

      fail registers: 282 of 9798 registers' next states differ from the RTL: u_tables.entry_q[1][0], ...
      note: 96 registers of the RTL have no partner: g_lane[3].u_lane.scale_product_low_q[7], ...
      note: 16 registers of the final netlist have no partner: u_tables.entry_q[0][16], ...

   Under bit naming synthesis joins rows of the table register file, as the 16 extra bits of ``entry_q[0]``
   show, so the check pairs ``entry_q[1]`` of the RTL with another row; the 96 unpartnered RTL bits are bits of
   the lanes' scale and error registers that the netlist lacks, which were not examined further. The same
   netlist also broke scan chain 6 after 432 of its 643 flip-flops (the scan shift check's simulation failed and
   211 flip-flops were on no chain), and the cause was not found in the time left. Synthesis went back to
   element naming, with which every chain shifts, and the ``rtl`` item stays open in ``signoff/pending``. The
   placed netlist is proved equal to the RTL by the equivalence checker in CI. A proof of the final netlist, with
   its clock tree and hold buffers, ended inconclusive after 17 minutes (no relation found between the
   registers without a named reset).

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (4f107a1 layout)
     - Last run (75ec272)
   * - setup slack, SS
     - +31.0 ps
     - +38.8 ps
   * - hold slack, FF
     - +10.1 ps
     - +12.3 ps
   * - clock skew, latency, slew
     - 40.2, 222, 31.8
     - 41.3, 227, 27.9 (ps)
   * - placed cells, utilization
     - 74,365, 56.7%
     - 75,158, 58.0%
   * - router violations, judged DRC markers
     - 0, 68
     - 0, 0
   * - static IR drop
     - 2.87%
     - 1.63% (11.4 mV)
   * - power at the workload
     - 91.1 mW
     - 91.6 mW, of which 68.7 mW in the SRAMs (an estimate from typical-only views and the specification's
       macro power)

.. image:: final_layout.png
   :width: 600
