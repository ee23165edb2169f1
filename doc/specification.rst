Kodiak-RDOQ specification
=========================

Kodiak-RDOQ is the transform-skip BDPCM rate-distortion quantizer of a screen-content VVC encoder core. It receives
residual blocks from 4x4 to 32x32 from the prediction stage, chooses a quantized level for every residual by
rate-distortion cost, and sends three results: the levels as coded BDPCM differences to the entropy coder, the
dequantized residuals to the reconstruction loop, and the total cost of each block. The block is one flat hard
macro, ``kodiak_rdoq``, on ASAP7, and each of the four encoder cores of the SoC holds one instance. It comes in
two speed grades, 850 MHz and 1 GHz, built from the same RTL in the same outline with the same pins, so that
either grade drops into the same place of the SoC's floorplan. A compact derivative of the 850 MHz grade fits a
smaller slot (section *Compact derivative*), and an eight-lane derivative doubles the throughput (section
*Eight-lane derivative*).

This document fixes every rule that the RTL, the reference model in ``model/`` and the testbench share. The
ports and registers are tabled in the interface description.

Two builds share this document. The RTL in ``rtl/`` is the base design, which implements register map revision 1
and has no ``ERRCTL``: a framing error only sets ``STATUS.framing_error``. Every delivered design is built from a
copy of the sources with ``eco/errctl.patch`` and ``eco/table_reset.patch`` applied and implements revision 2; the
grades' layouts are the base layouts changed on spare cells and metal alone. What this document says of
``ERRCTL`` holds for the delivered designs only. The reference model gives revision 1 by default and revision 2
with ``stop_on_error`` set (``rdoq_run --stop-on-error``).

Parameters
----------

The lane count ``LANES`` sets the size. Only 4 and 8 are allowed, because every block has 4, 8, 16 or 32 lines
and must split into whole strips. The value is chosen from the first synthesis and is given in the README and by
the ``ID`` register. In this document ``N`` stands for ``LANES``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, 850 MHz grade
     - Period, 1 GHz grade
     - Domain
   * - ``clk``
     - 1.176 ns
     - 1.000 ns
     - everything except the AXI4-Lite slave
   * - ``lite_clk``
     - 2.352 ns, ``clk`` divided by 2 in the SoC
     - 2.000 ns, ``clk`` divided by 2 in the SoC
     - the AXI4-Lite slave, ``CTRL``, ``STATUS`` and ``ERRCTL``

The grades differ only in these periods. Cycle counts, port budgets in ps and every other figure of this document
hold for both.

The SoC divides ``lite_clk`` from the source of ``clk`` and aligns their rising edges at the block's pins, so
every rising edge of ``lite_clk`` coincides with one of ``clk``. Paths between the domains are synchronous and are
timed as single-cycle ``clk`` paths. There is no synchronizer. A signal that the ``clk`` domain sends to the
``lite_clk`` domain as a pulse is held for two ``clk`` cycles, so that exactly one ``lite_clk`` edge samples it.

Both resets are active low and synchronous to their own clock: ``rst_n`` for ``clk`` and ``lite_rst_n`` for
``lite_clk``. A register is cleared at every edge of its clock at which its reset is sampled low. Each reset is
held low for at least two cycles of its own clock. Every clock gate in front of registers with a reset opens
while that reset is low, so a reset reaches gated registers while the engine is stalled.

``rst_n`` alone
   clears the writer, the engine, the lanes, the level buffer state and every output queue. Blocks in flight are
   dropped, including the beat transferred at the first edge at which ``rst_n`` is sampled low. ``res_tready``,
   ``lvl_tvalid``, ``rec_tvalid`` and ``cost_valid`` are low in every cycle that follows an edge at which ``rst_n``
   was sampled low. An output beat that a sink takes at that first edge is a normal transfer. The first beat
   accepted after ``rst_n`` rises is the first beat of a new block. The cost tables, ``CTRL``, ``ERRCTL`` and
   ``STATUS.framing_error`` are not changed, so a stream stopped at a framing error stays stopped. An AXI4-Lite
   access to ``STATUS`` or to a table entry while the core domain is in reset is answered with SLVERR (see the
   interface description).

   The interface description, section *Reset behaviour*, gives the response of a table write that the slave has
   accepted and not yet answered when ``rst_n`` is sampled low. Its entry is written at the fifth rising edge of
   ``clk`` after the ``lite_clk`` edge that accepted the write. The entry keeps its old value when ``rst_n`` is
   sampled low at any of these five edges, and holds the new value when the reset comes later.

``lite_rst_n`` alone
   clears the AXI4-Lite slave, ``CTRL``, ``ERRCTL`` and ``STATUS.framing_error``. ``CTRL.enable`` returns to 0,
   which closes the gate of first beats as a write of 0 does (section *Starting and stopping*). A block whose
   first beat was accepted completes. As AXI4 requires of the interface reset, the master holds every ``valid``
   low while ``lite_rst_n`` is low. The slave's ``ready`` and ``valid`` outputs are low in every cycle that
   follows an edge at which ``lite_rst_n`` was sampled low.

The cost tables have no reset. Their power-up value is undefined, and software loads them before it sets
``CTRL.enable``. They keep their contents through both resets.

Blocks and their header
-----------------------

A block arrives on ``res_`` as W x H residuals in raster order, eight 16-bit two's complement values a beat, value
``i`` in bits ``16i+15:16i`` of ``res_tdata``. A beat of a four-wide block holds two rows. ``res_tuser`` is read on
the first beat of a block and ignored on the others.

.. list-table::
   :header-rows: 1

   * - ``res_tuser`` bits
     - Field
     - Meaning
   * - 1:0
     - ``log2w``
     - W = 4 << ``log2w`` (4, 8, 16, 32)
   * - 3:2
     - ``log2h``
     - H = 4 << ``log2h``
   * - 9:4
     - ``qp``
     - QP, 0 to 63; a value below 4 is used as 4
   * - 10
     - ``vertical``
     - BDPCM direction, 0 horizontal, 1 vertical

Every field value is legal. A block has ``W*H/8`` beats on every stream.

In horizontal BDPCM a *line* is a row and a *position* is a column. In vertical BDPCM a line is a column and a
position is a row. A block thus has ``lines`` lines of ``L`` positions (``lines = H, L = W`` for horizontal,
``lines = W, L = H`` for vertical). Line ``l`` at position ``j`` is residual ``r(l, j)``.

Framing
~~~~~~~

The writer counts beats against ``W*H/8``.

* ``res_tlast`` on the counted last beat: the block ends normally.
* ``res_tlast`` on an earlier beat: the block ends at that beat, the residuals it did not receive are zero, and
  ``STATUS.framing_error`` is set. The next beat is the first beat of a new block.
* The counted last beat without ``res_tlast``: the block ends at its count and ``STATUS.framing_error`` is set.
  The following beats are accepted and dropped up to and including the next beat with ``res_tlast``. Dropping
  depends on neither ``CTRL.enable`` nor ``ERRCTL``, and ``res_tready`` stays high while beats are dropped.

The beat count and ``res_tlast`` are the only framing inputs. A block ends at whichever of the two comes first.

Starting and stopping
~~~~~~~~~~~~~~~~~~~~~

``CTRL.enable`` gates only the acceptance of a block's first beat. While the gate is closed, ``res_tready`` is low
whenever the next beat would be a first beat. Every block whose first beat was accepted runs to completion.
Clearing ``enable`` in the middle of a block changes nothing for that block.

``ERRCTL.stop_on_error`` lets software stop the stream at a framing error and inspect it. While the bit is 1, a
framing error gates first beats as ``CTRL.enable`` = 0 does. Let E be the ``clk`` edge that transfers the
erroneous beat. When ``ERRCTL.stop_on_error`` is 1 from the ``clk`` edge before E, no first beat is transferred
from E+1 on while both ``ERRCTL.stop_on_error`` and ``STATUS.framing_error`` are 1, so no block after the erroneous
one starts. ``STATUS.framing_error`` is set at E+1 or E+2, whichever is a ``lite_clk`` edge, and until then the
writer's own record of the error holds the gate closed, in the cycle of the erroneous beat and in the two cycles of
the held pulse. The erroneous block and every block already started complete. After a missing ``res_tlast`` the
following beats are still accepted and dropped through the next beat with ``res_tlast``, so the drop does not
stall. Writing 1 to ``STATUS.framing_error`` or 0 to ``ERRCTL.stop_on_error`` opens the gate again. The gate closes
whenever both bits become 1, so setting ``ERRCTL.stop_on_error`` while ``STATUS.framing_error`` is still 1 from an
earlier error also stops the stream, and software clears the status bit first. The bit is 0 after ``lite_rst_n``,
which gives the behaviour of register map revision 1, where a framing error only sets ``STATUS.framing_error``.

A write to ``CTRL.enable``, ``ERRCTL`` or ``STATUS.framing_error`` lands at the ``lite_clk`` edge L at which
``axil_bvalid`` rises and reaches ``res_tready`` at the ``clk`` edge L+1. After a write that closes the gate, a
first beat can still be transferred at L+1 and none from L+2. After one that opens it, ``res_tready`` rises at L+1
and a waiting first beat is transferred at L+2, unless the writer waits for a free residual slot.

The block is *idle* when every block whose first beat has been accepted has had its ``cost_valid`` asserted. A
partly received block, a full residual slot and a block anywhere between the feed and its ``cost_valid`` all make
it busy. ``STATUS.idle`` is this signal. It falls at the ``clk`` edge that transfers a block's first beat and rises
one ``clk`` cycle after the last block's cost is first offered on ``cost_valid``. Dropping beats after a missing
``res_tlast`` does not make it busy.

Quantization
------------

Constants, indexed by ``QP mod 6`` of the block's QP after raising it to 4:

.. list-table::
   :header-rows: 1

   * - ``QP mod 6``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - quantizer scale ``Q``
     - 26214
     - 23302
     - 20560
     - 18396
     - 16384
     - 14564
   * - level scale ``LS``
     - 40
     - 45
     - 51
     - 57
     - 64
     - 72

Let ``s = QP div 6``. All arithmetic below is on exact integers, ``>>`` is an arithmetic (floor) shift, and
``clip16(x)`` limits ``x`` to the range -32,768 to 32,767.

Rounded level
   ``a = |r|`` (so -32,768 gives 32,768), ``R = min(32767, (a * Q + 2^(13+s)) >> (14 + s))``.

Candidates
   index 0 is the level 0, index 1 is ``sign(r) * max(R - 1, 0)``, index 2 is ``sign(r) * R``, where ``sign(r)``
   is -1 for a negative residual and +1 otherwise. Candidates may be equal (``R`` of 0 or 1).

Dequantization
   as VVC transform skip with flat scaling (ITU-T H.266, clause 8.7.3, with ``m = 16`` and ``bdShift = 10``):
   ``dq(c) = clip16((c * 16 * LS * 2^s + 512) >> 10)`` for a signed level ``c``.
   The shift floors the signed product, so a negative level is not the mirror of a positive one (at QP 5 the
   level 4 gives 5 and the level -4 gives -4). A sign-and-magnitude dequantizer does not match.

Normalized distortion
   the error ``e = r - dq(c)`` is scaled to units of the quantization step with four fraction bits,
   ``es = (|e| * Q) >> (10 + s)``, and ``D(c) = 2^32 - 1`` if ``es >= 65536``, else ``es * es``. ``D`` is thus the
   squared error in squared quantization steps with eight fraction bits.

Costs are unsigned 32-bit numbers with eight fraction bits (the unit is 1/256 of a squared quantization step).
Every sum of costs saturates at ``2^32 - 1``. Because the distortion is normalized by the step, one set of rate
tables, holding bin costs scaled by lambda over the squared step, serves every QP.

Rate model
----------

The tables hold 26 unsigned 16-bit entries in cost units: ``T[k][n]`` for context ``k`` 0 to 2 and magnitude class
``n`` 0 to 7, the sign rate ``S`` and the escape rate ``E``. The rate of a coded difference ``v`` in context ``k``
is, with ``m = |v|``:

* ``T[k][0]`` when ``m`` is 0,
* ``T[k][min(m, 7)] + S`` when ``m`` is 1 to 6,
* ``T[k][7] + S + E * eg0(m - 7)`` when ``m`` is 7 or more,

where ``eg0(n) = 2 * floor(log2(n + 1)) + 1`` is the length of the order-0 Exp-Golomb code of ``n``. The sign
rate takes no context. VVC codes the sign of a transform-skip level with a context from both neighbors' signs;
carrying them would double the state of the choice loop, so this approximation is part of the specification.

Decision
--------

Lines are decided position by position. Let ``P0, P1, P2`` be the candidates of the previous position in the same
line, and ``C0, C1, C2`` those of the current position. At position 0 the previous candidates are all 0.

For each previous choice ``p`` and context ``k`` (nine pairs) and each candidate ``c``:

* ``v(c, p) = Cc - Pp`` (a difference of candidates, up to 17 bits),
* ``J(c, p, k) = min(2^32 - 1, D(c) + rate(v(c, p), k))``,
* the winner ``w(p, k)`` is the ``c`` of least ``J``; a tie goes to the lower index, which is the smaller
  magnitude.

The choice at position ``j`` of line ``l`` is ``w(p, k)`` with

* ``p`` the choice at position ``j - 1`` of the same line (0 at position 0),
* ``k = sig(l, j - 1) + sig(l - 1, j)``, where ``sig`` is 1 when the chosen difference ``v`` at that place is not
  0. ``sig(l, -1)`` is 0, and ``sig(-1, j)`` is 0 (line 0 of a block has no neighbor line).

The chosen level is ``lev(l, j) = C[choice]``, its significance is ``v(choice, p) != 0`` and its cost is
``J(choice, p, k)``.

The decoder clips each BDPCM accumulation to 16 bits, so the block keeps the decoder's level beside its own:

* ``dec(l, -1) = 0``,
* the coded difference ``d(l, j) = clip16(lev(l, j) - dec(l, j - 1))``,
* ``dec(l, j) = clip16(dec(l, j - 1) + d(l, j))``,
* the reconstructed residual ``rec(l, j) = dq(dec(l, j))``.

The rate and the context use the differences of candidates, not ``d``. The two differ only after a clipped
difference, which needs neighbouring residuals of opposite sign near half scale at QP 4 (for example +16,384
beside -16,385).

The block's cost is the saturating sum of the chosen costs of all its positions.

Processing order
----------------

A *strip* is ``min(N, lines)`` adjacent lines, processed together, one per lane. Lane ``i`` of strip ``t`` takes
line ``t*N + i``. Strips follow in order, and strip ``t+1`` starts ``max(L, N + 1)`` cycles after strip ``t``,
because lane 0 of a strip needs the last lane's decision at the same position of the previous strip, and reads it
from the registered line history one cycle after the last lane made it. Within a strip lane ``i`` works ``i``
cycles behind lane 0, so it decides position ``j`` one cycle after lane ``i - 1`` and finds the neighbour's
significance in a register.

The engine reads one position of a strip a cycle. A 32x32 block takes exactly ``1024 / N`` read cycles. Blocks
whose lines have ``N`` positions or fewer start a strip every ``N + 1`` cycles. The next block may start in the
cycle after its predecessor's last read.

Residual storage
----------------

The eight residual banks (``fakeregfile_64x64``, two-port, 64 words of 64 bits) hold two blocks, in slots 0 and 1.
A residual at row ``y`` and column ``x`` of a block in slot ``s`` is stored in bank ``(y + x div 4) mod 8`` at
address ``32 s + y``, in the 16-bit field ``x mod 4`` of the word. A column segment of eight residuals then sits in
eight banks and a row segment in two, so either is read in one cycle, and a beat writes two words into two
different banks. The write mask is tied to all ones. Residuals that an early ``res_tlast`` left out read as zero;
the RTL may substitute the zeros when it reads, rather than write them.

The writer fills one slot while the engine reads the other. The engine starts a full slot in the cycle after its
last write. A slot is released in the cycle of its last read, and the writer may fill it from the next cycle on.
Neither hand-off loses a cycle.

Outputs
-------

Level stream
~~~~~~~~~~~~

Levels leave as coded differences ``d`` in the order of VVC transform-skip residual coding (ITU-T H.266, clause
7.3.11.11): the block's 4x4 subblocks in forward up-right diagonal order over the ``(W/4) x (H/4)`` subblock grid
(clause 6.5.3), and within each subblock its 16 positions in forward up-right diagonal order. Positions are block
coordinates ``(x, y)``: for horizontal BDPCM ``x = j, y = l``, for vertical ``x = l, y = j``. Each subblock is two
beats, scan positions 0 to 7 and then 8 to 15, position ``n`` of a beat in bits ``16n+15:16n``. ``lvl_tuser``
repeats the block's header, as received, on every beat, and ``lvl_tlast`` marks the block's last beat.

The up-right diagonal scan of a ``w x h`` grid starts at (0, 0) and runs the anti-diagonals ``x + y = 0, 1, 2,
...`` in turn, each from its lowest-left position upwards to the right, skipping positions outside the grid. For a
4x4 subblock the positions in order are (0,0), (0,1), (1,0), (0,2), (1,1), (2,0), (0,3), (1,2), (2,1), (3,0),
(1,3), (2,2), (3,1), (2,3), (3,2), (3,3), written as (x, y).

Reconstruction stream
~~~~~~~~~~~~~~~~~~~~~

The reconstruction stream carries ``rec(l, j)`` for every position, eight a beat, in processing order: strips in
order, positions in order within a strip. A strip of eight lines gives one beat a position, value ``i`` being line
``t*8 + i``. A strip of four lines gives one beat for two positions, values 0 to 3 being lines 0 to 3 of the strip
at position ``j`` and values 4 to 7 the same lines at position ``j + 1`` (``j`` even). ``rec_tlast`` marks the
block's last beat.

Cost
~~~~

``cost_data`` is the block's cost. ``cost_valid`` rises once a block, in block order, and not before the cycle
after the block's last reconstruction beat has been transferred.

Flow control
~~~~~~~~~~~~

Every stream follows AXI4-Stream rules: a transfer happens at a rising edge with ``valid`` and ``ready`` both high,
and an offered beat stays unchanged until it is taken. Back-pressure on ``rec_`` or ``cost_`` stalls the engine as
a whole; the reconstruction queue holds what is in flight. The level read-out runs on its own. It waits for each
subblock to be written, and the collector waits for the read-out to free a subblock of the level bank before it
overwrites it, which stalls the engine once the collector's own buffer is full. No data is lost or reordered under
any pattern of back-pressure.

Level buffer
------------

Each level bank (``fakeram7_64x256``, single port) holds one block as 64 words of one subblock each, at address
``8 * (y div 4) + (x div 4)``, the word holding the subblock's 16 coded differences in scan order. Blocks alternate
between the banks. Each bank has a 64-bit occupancy map: a collector write waits for a clear bit and sets it, and
the read-out waits for a set bit and clears it. The read-out has priority on the port. It needs the port every
second cycle, and at eight lanes the collector needs it on average once every two cycles, in pairs, so the
collector holds two words. At four lanes it needs the port once every four cycles and holds one word.

Throughput and latency
----------------------

The writer accepts one beat a cycle and the engine reads one position a cycle, so a stream of 32x32 blocks runs at
one block every ``1024 / N`` cycles (128 at eight lanes) with outputs always ready.

The latency of a 32x32 block is counted from the cycle of the transfer of its last residual beat to the first
cycle in which its ``cost_valid`` is high. Without contention it is at most ``1024 / N + 24`` cycles (152 at eight
lanes). Vertical BDPCM needs the last row before it can start, so the engine starts in the cycle after the last
write and reads for ``1024 / N`` cycles. The remaining 24 cycles cover the first read, the last lane's stagger of
``N - 1`` cycles, the lane pipeline, the cost sum and the output register:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles at four lanes
     - Cycles at eight lanes
   * - beat register and bank write
     - 2
     - 2
   * - reads of the block
     - 256
     - 128
   * - read data and feed register
     - 1
     - 1
   * - stagger of the last lane
     - 3
     - 7
   * - lane pipeline (Q, D, R, C, S, P)
     - 10
     - 10
   * - last reconstruction beat and cost register
     - 2
     - 2
   * - total, against the bound
     - 274 of 280
     - 150 of 152

A stage added during timing closure must be paid for elsewhere.

Lane pipeline
~~~~~~~~~~~~~

Each lane has ten stages, one register each, which the latency table counts as Q, D, R, C, S and P. The same cut
serves both grades. The slack is the worst setup slack at SS into the stage's registers in all four lanes, on the
routed layout of release 1.3 with the views' parasitics (``make stage-slack``). The select stage's worst path at
1 GHz is the choice loop itself. Its choice loop kept over 340 ps at 1 GHz in the trial at global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Registers
     - Slack at 850 MHz
     - Slack at 1 GHz
   * - scale
     - magnitude times the quantizer scale, in two halves
     - 286
     - +37.3 ps
     - +39.9 ps
   * - level
     - rounded level and the error scale of level 0
     - 242
     - +125.8 ps
     - +63.0 ps
   * - dequant
     - candidate reconstructions and the distortion of level 0
     - 534
     - +31.4 ps
     - +42.1 ps
   * - error
     - scaled errors of the nonzero candidates and the difference classes
     - 534
     - +31.7 ps
     - +36.6 ps
   * - distortion
     - squared errors and the rates without their table entry
     - 910
     - +34.9 ps
     - +33.3 ps
   * - sum
     - candidate costs without the table entry, and their differences
     - 1,714
     - +56.5 ps
     - +41.1 ps
   * - compare
     - winner of each previous choice and context
     - 1,138
     - +68.4 ps
     - +49.7 ps
   * - select
     - the choice loop
     - 239
     - +249.4 ps
     - +132.4 ps
   * - decode
     - decoder level loop and the chosen cost
     - 283
     - +38.3 ps
     - +48.8 ps
   * - output
     - reconstruction and the cost accumulator
     - 275
     - +38.2 ps
     - +42.8 ps

The latency is measured without contention. At four lanes a source that offers a beat every cycle fills the two
residual slots twice as fast as the engine reads them, so blocks then wait for a free slot. The testbench takes
the block interval from such a stream and the latency from a stream whose 32x32 blocks start 256 cycles apart.

Test
----

The block has full scan. Every flip-flop is a scan flip-flop on one of 16 chains, ``scan_in[i]`` to
``scan_out[i]``, and no chain mixes ``clk`` and ``lite_clk`` flip-flops. ``scan_en`` selects shift and is the test
enable of every clock gate. In the RTL ``scan_out`` is tied low and the chains are stitched during layout. The
sign-off modes are ``func`` (``scan_en`` 0) and ``shift`` (``scan_en`` 1, both clocks at 100 MHz from the tester,
every port budgeted at 3.0 ns).

Floorplan
---------

The die is a 3:2 rectangle at 52% starting utilization, sized from the synthesis of the frozen four-lane RTL
(65,864 cells):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells after synthesis
     - 8,986 um2
   * - macros (8 x 8.36 x 28 um and 2 x 33.25 x 46.8 um)
     - 4,985 um2
   * - core (cells and macros at 52%, 3:2, on the site grid)
     - 201.15 x 133.38 um, 26,829 um2, 52.1%
   * - die (core plus a 1.08 um margin)
     - 203.31 x 135.54 um, 27,557 um2

Data flows from west to east. The residual banks stand in two columns of four at the west edge, from y = 10.3 to
125.5 um, and face each other across the feed channel: column A at x = 1.5 um is mirrored so its pins face east,
and column B at x = 27.6 um has its pins facing west. The channel is 17 um wide. The writer, the read addressing
and the rotation need only about 130 um2 (under 2 um at 60% density), so the width is set by the 512 read-data
wires of both columns that it carries to the rotation, for which 12 um is kept, plus a 2.5 um placement blockage
strip in front of each pin edge. The lanes fill the middle of the die. They are not fenced into the plan's
east-west stripes, so the placer groups each lane where its connections pull it, and lane k's loop register
may sit far from lane k + 1's select. Those neighbor paths are timed like every other, and they meet the clock
at sign-off. The level banks stand at the north-east and south-east corners with their pins facing
west, and the level output, the reconstruction queue and the cost logic lie between them. Every macro has a
1.08 um halo.

Pins follow the data: ``res_`` on the west edge, ``lvl_``, ``rec_`` and ``cost_`` on the east edge (M4 and M6),
``axil_``, ``lite_clk`` and ``lite_rst_n`` on the north edge, and ``clk``, ``rst_n`` and ``scan_`` on the south
edge (M5).

Signals use M2 to M7. A third of the M7 tracks (8 of every 24, as routing blockages 0.48 um wide every 1.536 um)
is reserved for the chip's routes over the block.

The power grid has M1 and M2 rails under every row, M5 straps every 10.75 um down to the rails, M8 straps
0.544 um wide every 7.17 um, and M9 straps 1.6 um wide every 21.5 um over the whole block. The M8 straps are
narrow because each M5-to-M8 via stack is as tall as the M8 strap, and its M6 pad may be no taller than 0.64 um. Each macro gets M5 straps every 1.536 um over its M4 supply pins. The
strap pitch lies well inside the 40 um that the specification's static drop of 3% a rail allows.

The drop is judged by the sign-off command at the power of the sustained workload, at the typical corner. Each
SRAM is charged the power of its typical Liberty view, which is almost all clock-pin power (1.345 pJ an edge, about
2.3 mW for a clock pin that toggles in every cycle at 850 MHz and 2.7 mW at 1 GHz), and the specification's
analysis power is added to that: 2 mW for each 64x64 macro and 5 mW for each 64x256 macro. Behind their clock gates
a 64x64 macro counts about 3.0 mW and a 64x256 macro about 5.6 mW at 850 MHz, and 3.1 mW and 5.7 mW at 1 GHz
(whole sign-off runs of releases 1.2 and 1.3). This is more than the specification's figures alone, so the drop is an upper
estimate. It still rests on typical-only SRAM views.

Spare cells
-----------

The layout of each grade holds spare cells, so that a functional fix found after the chip's base layers are made
can be done by a metal-only ECO: the spares are wired into the change on the metal and via layers, and no cell is
added, moved or removed, and the clock tree is not touched. The plan below is written for a change of a few
flip-flops and a few dozen gates anywhere in the block, in either clock domain, with the buffers that its timing
repair may need. The spares carry no function and are not counted in the block's cell estimate.

Grid. The spares stand in clusters on a regular grid over the standard-cell area, 9 columns 21.6 um (400 sites)
apart and 7 rows 18.9 um (70 rows) apart. The first column lies at x = 19.1 um, the middle of the feed channel
between the bank columns, so that the writer and the feed have a column of their own, and the first row at y = 10.5
um. A grid point that falls inside a macro has no cluster: the four points on each level bank. That leaves 55
clusters. In the open every point of the standard-cell area lies within 10.8 um in x and 9.45 um in y of a grid
point, about 20 um of route; near the die's corners and beside the level banks, whose grid points have no cluster,
it is a few um more (the spare check gives each unit's farthest register). So every unit has spares within a short
route: the lanes in the middle of the die, the register slave and tables, the writer and feed in the channel, the
level collector and the outputs between the level banks. The pitch sets both the reach and the size: 55 clusters of
2.7 um2 are about 1.4% of the cell area, inside the 1 to 2% planned, and a change of a few dozen gates can take them
from two or three neighbouring clusters. A pitch of 18 by 16.2 um would give 76 clusters (2%) for a reach of about
17 um, and one of 27 by 24 um about 31 clusters (0.8%) for about 25 um. Each cluster is placed at the legal site
nearest its grid point in two abutting rows, out of the macros' halos and out of the placement blockage strips in
front of the SRAM pins, at most 6 um from the point. A cluster's place depends only on the floorplan (rows, taps,
macros and blockages), not on the placement of the logic, so both grades have their clusters in the same places. The
spare cells are fixed where they are placed.

Mix. Each cluster holds 22 cells: the gates that an ECO needs, two flip-flops and its own tie cells.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells in a cluster
     - Inputs tied
   * - inverters
     - 2 INVx1, 1 INVx2
     - low
   * - NAND2 and NOR2
     - 2 NAND2x1, 2 NOR2x1
     - NAND high, NOR low
   * - AOI and OAI
     - 1 AOI21x1, 1 OAI21x1, 1 AOI22x1, 1 OAI22x1
     - AOI low, OAI high
   * - AND and OR
     - 1 AND2x2, 1 OR2x2
     - AND high, OR low
   * - XOR
     - 1 XOR2x1, 1 XNOR2x1
     - low
   * - multiplexing
     - 1 AO22x1 (a 2:1 multiplexer with one of the inverters on its select; the kit has no MUX2 cell)
     - low
   * - buffers
     - 1 BUFx2, 1 BUFx4
     - low
   * - flip-flops
     - 2 SDFHx1 on ``clk``; the two clusters of the top row nearest the ``lite_clk`` pin have 2 more on ``lite_clk``
     - D low
   * - tie cells
     - 1 TIEHIx1, 1 TIELOx1
     - (drive the cluster's tied inputs)

Every spare input is tied to its cluster's tie cells, so that no input floats and every output is constant; both
tie cells are in use, and an ECO can take either level for a constant input of its new logic. Spare outputs are
left unconnected, except that each spare flip-flop's output drives the next scan input of its chain. The cells
are all of the regular threshold voltage (RVT): it has the lowest leakage of the three flavours for cells that
may stand idle for the life of the chip, it is the flavour of about two thirds of the block's logic and nearly all
of its flip-flops, so a spare patched into a path has the delay of the logic it replaces, and a metal-only change
could not change a cell's flavour later. All the sizes are ones that synthesis and repair may use.

Flip-flops. The spare flip-flops are scan flip-flops like every other. Those on ``clk`` hang on the ungated root
of its tree, and the tree builder clocks them with the rest. The ``lite_clk`` domain is the register slave alone,
at the north edge, so its four spares sit in the two clusters next to it and hang on the ``lite_clk`` tree. All
are stitched on the scan chains of their clock by place, before the chains are built, so an ECO that uses one
connects its D and its output and touches neither the clock tree nor the order of the chains. Their D input is
tied low, and with ``scan_en`` low they hold 0.

Size. 55 clusters of 22 cells and 4 more flip-flops make 1,214 spare cells and about 148 um2, about 1.4% of the
standard-cell area of either grade.

Compact derivative
------------------

``kodiak_rdoq_compact`` is the 850 MHz block with register map revision 2 in a smaller outline, for a tighter slot
in the encoder core. Its RTL is the ``ERRCTL`` copy (the frozen RTL with ``eco/errctl.patch`` applied) synthesized
afresh, so ``ERRCTL`` is synthesized logic and not spare cells. It has four lanes and the same units, pipeline,
latency, ports, clocks, constraints, limits and tests as the 850 MHz grade, and every target of that grade holds
for it. Only the outline, the places that follow from it, the pins' positions along their edges and the spare
grid differ.

.. list-table::
   :header-rows: 1

   * - Quantity
     - 850 MHz grade
     - Compact derivative
   * - die
     - 203.31 x 135.54 um, 27,557 um2
     - 181.44 x 120.96 um, 21,947 um2 (79.6%)
   * - core
     - 201.15 x 133.38 um, 26,829 um2
     - 179.28 x 118.80 um, 21,298 um2
   * - synthesized cells and macros
     - 8,986 and 4,985 um2 (revision 1)
     - 8,690 and 4,985 um2 (revision 2)
   * - starting utilization
     - 52.1%
     - 64.2%
   * - spare clusters, cells, share of the cell area
     - 55, 1,214, 1.4%
     - 51, 1,126, 1.3%

The outline is the largest 3:2 die under 80% of the grades' area whose height is a whole number of row pairs (224
x 0.54 um) and whose width a whole number of sites (3,360 x 0.054 um). The core margin is 1.08 um, as in the grades.

The floorplan is the grades' one on a smaller core. The residual bank columns keep their places in x (1.536 and
27.648 um) and the 17 um feed channel between them, and are centred in y, the banks on M4 tracks from 2.928 to
118.192 um. A column of four banks and three gaps of about 1.08 um is 115.26 um tall, so 1.85 and 1.69 um remain
to the core edge, and no row reaches the core's west edge beside column A. The level banks stand at x = 145.92 um, at y = 1.104 um (south-east) and 73.056
um (north-east), with a gap of 25.2 um between them for the level output, the reconstruction queue and the cost
logic. The lanes fill the 107 um between column B and the level banks' pin strips. Halos, pin-edge strips, the M7
reservation and the power grid are those of the grades, whose pitches follow the M7 reservation period and not the
outline.

Pins keep their edge, layer, shape and order. ``flow/pins_compact.tcl`` is generated from the grades' pin list
(``make pins-compact``): each group of neighbouring pins on an edge moves as one, a group at a corner keeps its
distance to that corner, and every other group keeps its centre's share of the edge. North and south groups move
by whole M5 strap periods (10.752 um), so every pin keeps its place between the vertical M5 straps, and east and
west groups move by whole M6 tracks. The residual pins span 48.0 to 76.6 um on the west edge and the east pins 25.6
to 72.7 um. The abstract therefore differs from the grades' one, and the derivative needs a slot of its own in the
parent's floorplan.

The spare grid keeps the share and reach of section *Spare cells* on the smaller core: 9 columns 19.278 um (357
sites) apart from x = 19.1 um, the middle of the feed channel, and 7 rows 16.74 um (62 rows) apart from y = 10.26
um, centred on the core. Twelve points fall on the level banks, which leaves 51 clusters of the same mix, with the
``lite_clk`` flip-flops in the two top-row clusters nearest the ``lite_clk`` pin. Every point of the open
standard-cell area lies within about 18 um of route of a grid point (``flow/spare_plan_compact.tcl``).

Eight-lane derivative
---------------------

``kodiak_rdoq_x8`` is the 850 MHz block with register map revision 2 and ``LANES`` = 8, for the higher-throughput
tier. A 32x32 block takes 128 cycles, which is the full rate of the 128-bit residual and level streams, and the
latency bound is 1,024 / 8 + 24 = 152 cycles. The RTL is the ``ERRCTL`` copy with one change: its design
description names a copy of the top file whose ``LANES`` default is 8 (``scripts/eco_design.py --lanes 8``), so
the ``ID`` register reads 8 and the testbench takes the eight-lane cases in ``tests/cases/``. Units, pipeline
stages, ports, clocks, constraints and port budgets are those of the 850 MHz grade, and so are its limits, apart
from the cell ceiling and the outline.

.. list-table::
   :header-rows: 1

   * - Quantity
     - 850 MHz grade
     - Eight-lane derivative
   * - lanes, cycles per 32x32 block, latency bound
     - 4, 256, 280 cycles
     - 8, 128, 152 cycles
   * - synthesized cells, registers
     - 64,443, 9,716 (revision 2)
     - 124,962, 18,313
   * - die
     - 203.31 x 135.54 um, 27,557 um2
     - 255.15 x 170.10 um, 43,401 um2
   * - core
     - 201.15 x 133.38 um, 26,829 um2
     - 252.99 x 167.94 um, 42,487 um2
   * - synthesized cells and macros, starting utilization
     - 8,986 and 4,985 um2, 52.1%
     - 17,123 and 4,985 um2, 52.0%
   * - spare clusters, cells, share of the cell area
     - 55, 1,214, 1.4%
     - 87, 1,918, 1.1%
   * - power goal on the sustained workload
     - 70 mW
     - 114.4 mW

Power budget. The budget keeps the 850 MHz grade's energy per 32x32 block. That grade draws 57.205 mW on the
sustained workload (release 1.5 sign-off), so a block costs 57.205 mW x 256 x 1.176 ns = 17.22 nJ. Spread over the
128 cycles of the eight-lane block (150.5 ns), the same energy gives 114.4 mW, which is the derivative's power goal.
The ten SRAMs' analysis power (26 mW) is the same in both, so the logic may draw about 88 mW against about 31 mW.

Outline. The die is 3:2 at 52% starting utilization of this RTL's synthesis, sized by ``flow/size_outline.tcl``
(``make VARIANT=x8 outline``) with the grades' rules: a height on whole row pairs and a core margin of 1.08 um.

Macros. The residual banks keep the grades' two columns west of the lanes (x = 1.536 and 27.648 um), centred in y
from 27.54 to 142.78 um, with the feed channel between them. The channel stays 17 um wide: the writer, feed,
rotation and stagger take 277 um2 at eight lanes, which is 4 um at 60% density beside a 115 um column, so the
12 um floor for the 512 read-data wires of both columns sets the width. The rotation narrows those 512 wires to
the eight lanes' 128 residual bits inside the channel, so only 128 bits and the stagger's control cross column B.
The level banks stand at the north-east and south-east corners (x = 219.648 um), pins facing west, with the
collector, the level output, the reconstruction queue and the cost logic between them on the east edge.

Lanes. The lanes stand in a ring of eight boxes round the centre of the area between column B and the collector:
lane 0 in the north-west, lanes 1 and 2 along the north, lane 3 in the east, lanes 4 and 5 along the south, lane 6
in the south-west and lane 7 in the west. Each lane thus borders the lane whose choice it takes, and lane 7 borders
lane 0, which it reaches through the line history. The register slave, the 416 table flip-flops, the engine and the
line history take the centre, so that the tables reach every lane across one boundary and their buses to the eight
lanes are about as long as a lane box is wide (about 57 um). The lanes' horizontal stripes of the grades' plan were
tried and rejected: each stripe is 160 um long, and the tables' buses and the lanes' own wires in the select stage
then missed timing (run record *Release 1.7: the eight-lane derivative*). The placer keeps the ring by fences for
its first pass only (``flow/lane_fences_x8.tcl``): each lane's registers, and every other cell that most of its
neighbours assign to that lane, are held to the lane's box. A second, unfenced pass starts from that arrangement
and shortens the wires between the boxes, and legalization, the clock tree and repair then move cells freely, so
buffers added later have no fence to keep out of.

Pins, straps and reserve. Pins keep their edge, layer, shape and order and are moved by rule onto the larger
outline (``make pins-x8``, as for the compact derivative): the residual pins span 73.3 to 101.8 um on the west edge
and the east pins 45.6 to 92.8 um. The halos, pin-edge strips, the third of the M7 tracks reserved, the M5 straps
and the M8 and M9 mesh are those of the grades, whose pitches follow the M7 reservation period and not the outline.

Spare cells. The grid keeps about the grades' reach over the larger core: 11 columns 22.464 um (416 sites) apart
from x = 19.1 um, so that the last column stands 11.4 um from the east edge as in the grades, and 9 rows 18.9 um
apart from y = 9.45 um, centred on the die. Twelve points fall on the level banks, which leaves 87 clusters of the
same mix (``flow/spare_plan_x8.tcl``), 1,918 cells and 233.6 um2, 1.1% of the routed cell area. The grades' pitch of
21.6 um was planned first and left the last column 20 um from the east edge, so registers of the collector and
the outputs lay 33 and 35 um from a cluster, beyond the 30 um that the spare check allows.

Scan order and hold repair. From release 1.8 the derivative's chains are stitched again once its clock tree is
built (``flow/scan_tree_order.tcl``): each chain keeps its clock, ports and length, but takes the flip-flops of its
clock in the order of their path through the tree and, within a leaf, in snaking rows, so that nearly every QN to
SI hop shares the whole clock path up to the leaf. The spare flip-flops move with the rest, so their neighbours on
a chain come from this order. Hold is repaired to 5 ps at the tree stage, 8 ps at routing and 14 ps in the ECO on
the extraction, with the kit's RVT delay cells (HB1xp67 to HB4xp67) alone. At routing the margin is the hold goal
of +12.4 ps less the estimate's optimism at the fifth percentile of the repaired ends (4.9 ps, release 1.7's
layout), and the ECO adds 1.6 ps over the goal for the nets that it routes again. The ECO also resizes a tree
buffer whose loads see an edge slower than the tree's 60 ps aim at SS, and trims the ``lite_clk`` delay chain
until the mean latencies of the two clocks meet on the extracted wires (run record *Release 1.8: hold buffers and
clock tree of the eight-lane derivative*).

The derivative is an implementation of its own. Its abstract, pin positions and power differ from the grades'
ones, and it needs a slot of its own in the parent's floorplan.

Clocking
--------

``clk`` enters at the south edge and ``lite_clk`` at the north edge. Each gets its own tree. Clock wires are
estimated on M5, and the tree uses BUFx4 to BUFx12f buffers. After the tree the constraints are read again, so
that the port budgets count from the built tree's mean arrival, and hold is repaired at the fast corner.

Clock gating
~~~~~~~~~~~~

Every SRAM port has a clock gate of its own, enabled by the signal that the port samples, so a port that neither
reads nor writes sees no clock edge and keeps its read data. A residual bank's write port is enabled by the
writer's bank write enable. Its read port is enabled only in the cycles in which a lane takes a residual from
that bank (four banks for a horizontal strip, one for a vertical one at four lanes), and only while the stall
gate is open. A level bank is enabled by its chip enable. Each SRAM gate is sized up to ICGx8DC in layout,
because the SRAM clock pin is 25 fF, and it is fed from the net ahead of the leaf buffer that the tree builder
gave it, so that the SRAM pin is clocked about when the registers of that leaf are.

The lanes and the feed with the line history are clocked through one gate each, enabled by the engine's
registered stall or the reset, and the 416 table-entry flip-flops through one gate that opens only in the cycle
of a table write. Synthesis adds a gate for every load enable that at least 16 register bits share, with at most
16 flip-flops behind each, and none inside the units that the RTL gates whole. Smaller groups keep their enable
multiplexer: a gate's clock pin costs about as much as one or two flip-flops' clock pins and adds a branch to the
tree. An RTL gate in front of registers with a reset includes the reset in its enable. The registers behind the
synthesized gates have no reset. ``scan_en`` is the test enable of
every gate and holds it open in ``shift``.

.. include:: clock_gates.rst

The table comes from the 850 MHz grade's netlist. The synthesis of the 1 GHz grade also gives 130 clock gates.

The lanes, the feed and the gates on the stall enable are open in every cycle of the workload, because its sinks
never stall the engine. The gates save power in the SRAMs, in the table entries and in the queues, headers and
words that load once in several cycles. While the block is idle with no stall, the lanes and the feed are still
clocked.

The tree builder is given a skew target of 25 ps. It judges the target on its own estimate of the tree before
detailed routing and hold repair, so the target steers the build and is not a limit of the finished layout.

The routed layout is held to 5% of the ``clk`` period, 58.8 ps at 850 MHz and 50.0 ps at 1 GHz, at every corner
with extracted parasitics. The sign-off command allows the registers at the ports of an ASAP7 block this share of
the period around their mean arrival, and checks them against it. The clock check (``make clocks-check``) applies
the same bound to:

* the spread of the register clock latencies of each clock,
* each SRAM clock pin against the mean latency of its clock's registers,
* the mean latency of the ``lite_clk`` registers against that of the ``clk`` registers.

It also holds the latest register latency to a quarter of the period (294 ps and 250 ps). In the whole sign-off
runs of release 1.3 the ``clk`` registers spread by 30.4 ps (850 MHz) and 26.6 ps (1 GHz) at the slow corner, and
the port registers lay within 24.4 ps and 12.4 ps of their mean. The clock check of the same layouts found the
``clk`` registers' latency at most 254.3 ps and 222.8 ps, the SRAM clock pins from 18.0 ps before to 2.3 ps after
the register mean (850 MHz) and from 18.2 ps before to 1.0 ps after it (1 GHz) at both corners, and the
``lite_clk`` registers' mean 12.4 ps and 17.0 ps after that of ``clk`` at the slow corner. The spare flip-flops
are among the registers counted.

