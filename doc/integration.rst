Integration notes
=================

``kodiak_rdoq`` is delivered as a hard macro with its GDS, LEF, Liberty at the slow (SS) and fast (FF) corners,
the gate netlist, the parasitics and the constraints. ``make handoff`` writes them into ``build/handoff/``. Each
encoder core instantiates one copy.

Clocks and resets
-----------------

The SoC's clock controller drives ``clk`` at 850 MHz and ``lite_clk`` at half that rate from the same source,
with their rising edges aligned at the block's pins. The block times every path between the two as a synchronous
single-cycle ``clk`` path and contains no synchronizer, so ``lite_clk`` must arrive as that divided clock, in
phase, and never from an unrelated source. The Liberty views give each clock pin's insertion delay. The top's
clock tree balances both pins to the same arrival.

``rst_n`` and ``lite_rst_n`` are synchronous, active low and at least two cycles of their own clock wide. Either
may be asserted alone. The AXI4-Lite master must treat ``lite_rst_n`` as the interface's ARESETn and hold its
valid signals low during it. The cost tables have no reset: software loads them after power-up, before it sets
``CTRL.enable``.

Software sequence
-----------------

#. Leave ``CTRL.enable`` at 0, write the 26 table entries and read them back if wanted.
#. Set ``CTRL.enable``. The block then accepts residual blocks.
#. To change the tables, clear ``CTRL.enable``, wait for ``STATUS.idle``, write the entries and set ``enable``
   again. A table write at any other time returns SLVERR and changes nothing.
#. ``STATUS.framing_error`` reports a block whose ``res_tlast`` disagreed with its header. Write 1 to clear it.

Physical
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 203.31 x 135.54 um
   * - signal layers
     - M1 to M7; 8 of every 24 M7 tracks are left free for routes over the block
   * - supply
     - ``VDD`` and ``VSS`` on the M9 straps (1.6 um wide, every 21.5 um); the chip's grid joins them from above
   * - pins
     - ``res_`` west; ``lvl_``, ``rec_`` and ``cost_`` east; ``axil_``, ``lite_clk``, ``lite_rst_n`` north;
       ``clk``, ``rst_n``, ``scan_`` south

The specification's 3% static drop on each rail is the block's own share. The drop across the chip's grid to the
block's M9 straps adds to it, so the SoC's power plan must budget its own grid's drop separately, from the block's
power at the workload given in the run records.

Test
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``: 15 on ``clk`` and one on ``lite_clk``. Every
scan flip-flop of the kit has an inverting output, so a chain inverts the bits that pass through it when its
length is odd; the layout's stitching report lists each chain's length and order. ``scan_en`` is also the test
enable of the clock gates. In the ``shift`` mode both clocks run at 100 MHz from the tester.
