First synthesis and the lane count
==================================

The first synthesis of the whole RTL at eight lanes (``make synth`` with ``LANES`` 8, slow corner, three
thresholds, registers kept in their own polarity) gave 125,750 cells and 18,322 registers. The same RTL at four
lanes gave 68,013 cells and 10,115 registers. The specification plans about 50,000 placed cells and allows four to
eight lanes after trial synthesis, so ``LANES`` was set to 4, the count nearer the plan.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - SLVT share
     - Outline at 52% (3:2)
   * - 8
     - 125,750
     - 18,322
     - 18.6%
     - 255.96 x 170.64 um
   * - 4
     - 68,013
     - 10,115
     - 18.4%
     - 204.93 x 136.62 um

A lane alone synthesizes to about 13,900 cells at 1.176 ns, against the plan's budget of roughly 5,000. Trial
syntheses of its parts put about 5,500 cells in the nine-winner decision (table look-ups, candidate sums, the 27
three-way compares and the escape-rate products), 1,844 flip-flops and about 2,000 inverters behind them, since
every ASAP7 scan flip-flop has only an inverted output and registers keep their polarity. The rest of the block
takes about 14,000 cells. The eight-lane design also placed and routed globally with +14 ps of setup slack, so the
choice was made on size alone.

At four lanes a 32x32 block takes 256 cycles, and the latency bound is 280 cycles.
