Kodiak-RDOQ interface
=====================

This is the block as seen at its ports and registers. The function behind them, the order of the data on each
stream and the arithmetic are given in the specification.

Ports
-----

Every stream is AXI4-Stream and every signal of an interface carries that interface's budget, counted from the
mean clock arrival at the registers. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs carry 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Edge
     - Budget
     - Function
   * - ``clk``
     - in
     - south
     -
     - core clock, 1.176 ns (850 MHz grade) or 1.000 ns (1 GHz grade)
   * - ``rst_n``
     - in
     - south
     - 470 ps
     - core reset, synchronous to ``clk``, active low, at least two cycles
   * - ``lite_clk``
     - in
     - north
     -
     - AXI4-Lite clock, ``clk`` divided by 2 with aligned rising edges
   * - ``lite_rst_n``
     - in
     - north
     - 1,290 ps
     - AXI4-Lite reset (ARESETn), synchronous to ``lite_clk``, active low, at least two cycles
   * - ``res_tvalid``, ``res_tready``
     - in, out
     - west
     - 470 ps
     - residual stream handshake
   * - ``res_tdata[127:0]``
     - in
     - west
     - 470 ps
     - eight residuals, value ``i`` in bits ``16i+15:16i``
   * - ``res_tuser[10:0]``
     - in
     - west
     - 470 ps
     - block header, read on a block's first beat
   * - ``res_tlast``
     - in
     - west
     - 470 ps
     - last beat of a block
   * - ``lvl_tvalid``, ``lvl_tready``
     - out, in
     - east
     - 590 ps
     - level stream handshake
   * - ``lvl_tdata[127:0]``
     - out
     - east
     - 590 ps
     - eight coded differences, position ``n`` of the half subblock in bits ``16n+15:16n``
   * - ``lvl_tuser[10:0]``
     - out
     - east
     - 590 ps
     - the block's header as received, on every beat
   * - ``lvl_tlast``
     - out
     - east
     - 590 ps
     - last beat of a block
   * - ``rec_tvalid``, ``rec_tready``
     - out, in
     - east
     - 530 ps
     - reconstruction stream handshake
   * - ``rec_tdata[127:0]``
     - out
     - east
     - 530 ps
     - eight dequantized residuals
   * - ``rec_tlast``
     - out
     - east
     - 530 ps
     - last beat of a block
   * - ``cost_valid``, ``cost_ready``
     - out, in
     - east
     - 590 ps
     - block cost handshake
   * - ``cost_data[31:0]``
     - out
     - east
     - 590 ps
     - block cost, unsigned, eight fraction bits
   * - ``axil_aw*``, ``axil_w*``, ``axil_b*``, ``axil_ar*``, ``axil_r*``
     - both
     - north
     - 1,290 ps
     - AXI4-Lite slave, 12-bit address, 32-bit data, ``wstrb``, no ``prot``, timed against ``lite_clk``
   * - ``scan_en``
     - in
     - south
     - 470 ps
     - scan shift enable and clock-gate test enable; 0 in functional use
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - south
     - 470 ps
     - scan chains; ``scan_out`` is 0 in the RTL until the chains are stitched

In the ``shift`` mode every port has a 3.0 ns budget against a 10 ns clock.

Block header
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``tuser`` bits
     - Field
     - Meaning
   * - 1:0
     - ``log2w``
     - W = 4 << ``log2w``
   * - 3:2
     - ``log2h``
     - H = 4 << ``log2h``
   * - 9:4
     - ``qp``
     - QP 0 to 63, values below 4 act as 4
   * - 10
     - ``vertical``
     - BDPCM direction, 0 horizontal, 1 vertical

Registers
---------

The AXI4-Lite slave decodes a 4 KB window on ``axil_awaddr[11:2]`` and ``axil_araddr[11:2]``.

This is revision 2 of the register map, which adds ``ERRCTL``. The base design in ``rtl/`` implements revision 1,
and every delivered design implements revision 2. ``ID`` is the same in both revisions, so software that needs to know whether ``ERRCTL`` exists reads
it. Revision 1 answers that read with SLVERR, revision 2 with OKAY. Offsets 0x00C and 0x010 are not mapped.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - ``0x4B52_01NN``
     - 0x4B52, version 1, and ``LANES`` in bits 7:0
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``enable``
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - ``framing_error`` 0; ``idle`` follows the block
     - bit 0 ``idle`` (RO), bit 1 ``framing_error`` (sticky, write 1 to clear)
   * - 0x014
     - ``ERRCTL``
     - RW
     - 0
     - bit 0 ``stop_on_error``: a framing error stops the stream (see the specification, section "Starting and
       stopping")
   * - 0x100 + 4 (8k + n)
     - ``T[k][n]``
     - RW
     - none
     - bits 15:0, k 0 to 2, n 0 to 7 (0x100 to 0x15C)
   * - 0x160
     - ``S``
     - RW
     - none
     - bits 15:0
   * - 0x164
     - ``E``
     - RW
     - none
     - bits 15:0

A read returns the register as it stands just before the ``lite_clk`` edge at which ``axil_rvalid`` rises. Unused
bits read as 0. A write honours ``axil_wstrb`` byte by byte. A write to a read-only field is ignored and answered
with OKAY. An access to an offset not in the table is answered with SLVERR and read data 0.

The slave serves one access at a time, from its acceptance to its response. It accepts a write when both
``axil_awvalid`` and ``axil_wvalid`` are high, taking both in the same cycle. It takes the access offered at the
first ``lite_clk`` edge at which it is idle, a write ahead of a read offered at that edge, so a read offered alone
goes first, and a read that waited while the slave was busy goes behind a write offered meanwhile.

Table entries are written only while ``STATUS.idle`` is 1, ``CTRL.enable`` is 0 and the core domain is out of
reset. A table write at any other time is answered with SLVERR and changes nothing. An accepted table write
crosses to the ``clk`` domain as a four-phase level handshake (request up, acknowledge up, request down,
acknowledge down); the entry is written when the acknowledge rises, and the response is OKAY. The reset behaviour
below gives the response and the entry's value of a table write cut by a core reset. After either reset the slave
issues no new request until it sees the acknowledge low.

While the core domain is in reset, a read or write of ``STATUS`` or of a table entry is answered with SLVERR (read
data 0). An access counts as in reset when ``rst_n`` is sampled low at the ``clk`` edge after the ``lite_clk`` edge
that accepts it. ``ID``, ``CTRL`` and ``ERRCTL`` are served as usual, so ``ERRCTL.stop_on_error`` can be cleared
during a core reset, while ``STATUS.framing_error`` can be cleared only once the reset has ended.

Reset behaviour
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Event
     - Streams and cost
     - AXI4-Lite and registers
   * - ``rst_n`` sampled low
     - Blocks in flight are dropped, including a beat transferred at that edge. From the next cycle
       ``res_tready``, ``lvl_tvalid``, ``rec_tvalid`` and ``cost_valid`` are low until the reset ends. A stream
       stopped at a framing error stays stopped, because ``STATUS.framing_error`` and ``ERRCTL`` belong to the
       ``lite_clk`` domain and keep their values.
     - ``STATUS`` and table accesses get SLVERR. A table write that is accepted and not yet answered ends with
       SLVERR, except that one whose ``axil_bvalid`` rises at the edge at which ``rst_n`` is first sampled low is
       answered with OKAY. Its entry keeps the old value if ``rst_n`` is sampled low at one of the first five
       ``clk`` edges after the ``lite_clk`` edge that accepted the write, and holds the new value otherwise.
       ``ID``, ``CTRL``, ``ERRCTL``, ``STATUS.framing_error`` and the other table entries are unchanged.
   * - first cycle after ``rst_n`` rises
     - ``res_tready`` may be high (when ``CTRL.enable`` is 1 and the stream is not stopped), and the first beat
       accepted starts a new block. A stopped stream takes its first beat only after ``STATUS.framing_error`` or
       ``ERRCTL.stop_on_error`` has been cleared.
     - ``STATUS`` reads ``idle`` = 1. Table writes are accepted again once the slave has seen the acknowledge
       low, which it has by the first ``lite_clk`` edge after the reset.
   * - ``lite_rst_n`` sampled low
     - A block already accepted completes. As after a write that clears ``CTRL.enable``, a first beat can still be
       transferred at the ``clk`` edge after the ``lite_clk`` edge at which ``lite_rst_n`` is first sampled low,
       and none later. A stop at a framing error ends, because ``ERRCTL`` and ``STATUS.framing_error`` are
       cleared.
     - The slave drops any access in progress, and ``CTRL``, ``ERRCTL`` and ``STATUS.framing_error`` are
       cleared. For a dropped table write, the entry keeps its old value when ``lite_rst_n`` is first sampled low
       at one of the two ``lite_clk`` edges after the one that accepted the write, and holds the new value when it
       comes later. The master holds its ``valid`` signals low, as AXI4 requires of the interface reset.
   * - first cycle after ``lite_rst_n`` rises
     - unchanged
     - An access offered in this cycle is accepted and served normally.

Contention
----------

Where two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - AXI4-Lite read and write, any addresses
     - The slave takes them in the order given in section *Registers*. A read taken after a write of the same
       address returns the written value.
   * - Table write while the block is busy or ``CTRL.enable`` is 1
     - SLVERR, entry unchanged.
   * - Table write in the first cycle that ``STATUS.idle`` reads 1 after a block
     - Accepted (OKAY) if ``CTRL.enable`` is 0; the block that follows uses the new entry.
   * - Residual beats while ``CTRL.enable`` is 0
     - A first beat is not accepted once the clearing write has reached ``res_tready`` (specification, section
       *Starting and stopping*). A block already started completes. Table writes stay possible.
   * - ``CTRL.enable`` cleared in the middle of a block
     - The block completes normally; the next first beat is not accepted.
   * - Writer and engine on one residual slot
     - The writer fills one slot while the engine reads the other. A slot is released in the cycle of its last
       read and can be written from the next cycle on, without a lost cycle.
   * - Collector write and read-out on one level bank
     - The read-out has priority on the single port. A collector write waits for its subblock's occupancy bit to
       be clear, and the read-out for it to be set, so a block two blocks later never overwrites an unread
       subblock.
   * - Early ``res_tlast`` and beat count
     - The block ends at ``tlast`` with zero fill, and the next beat starts a new block.
   * - Count reached without ``res_tlast``
     - The block ends at its count; later beats are dropped through the next ``tlast``.
   * - Framing error and a write of 1 to ``STATUS.framing_error`` in the same cycle
     - The order is free: the bit may read 1 or 0 afterwards. Software clears it before the next check. With
       ``ERRCTL.stop_on_error`` at 1 the stream stays stopped if the bit reads 1, and runs on if it reads 0.
   * - Framing error while ``ERRCTL.stop_on_error`` is 1 from the ``clk`` edge before the erroneous beat
     - The erroneous block and every block already started complete. From the beat after the erroneous one, no
       first beat is accepted while ``ERRCTL.stop_on_error`` and ``STATUS.framing_error`` are both 1, as if
       ``CTRL.enable`` were 0. After a missing ``res_tlast`` the beats through the next ``res_tlast`` are still
       accepted and dropped.
   * - ``ERRCTL.stop_on_error`` set while ``STATUS.framing_error`` is already 1
     - The gate closes. A first beat can still be transferred at L+1 and none from L+2, L being the ``lite_clk``
       edge at which ``axil_bvalid`` rises. A block already started completes.
   * - Write of 1 to ``STATUS.framing_error`` or of 0 to ``ERRCTL.stop_on_error`` while a first beat waits on
       a stop
     - As after a write of 1 to ``CTRL.enable``, the write takes effect at the ``lite_clk`` edge L at which
       ``axil_bvalid`` rises. If ``CTRL.enable`` is 1, ``res_tready`` rises at L+1 and the waiting beat is
       transferred at L+2, unless the writer waits for a free residual slot.
   * - Write of ``ERRCTL`` in the same cycle as a framing error
     - The order is free. After a write of 1 the stream stops behind the erroneous block or behind a block whose
       first beat is transferred at L+1 at the latest, L being the ``lite_clk`` edge at which ``axil_bvalid``
       rises. It stops in either case, because ``STATUS.framing_error`` stays 1. After a write of 0 the stream
       either runs on or holds its next first beat for a few cycles.
   * - Table write while the stream is stopped at a framing error and ``CTRL.enable`` is 1
     - SLVERR, entry unchanged, as for any table write with ``CTRL.enable`` at 1. With ``CTRL.enable`` at 0 the
       write is accepted once ``STATUS.idle`` reads 1, which it does when the blocks already accepted have left.
   * - Framing error and ``rst_n`` first sampled low at the ``clk`` edge after the erroneous beat
     - The order is free: the block is dropped, and ``STATUS.framing_error`` may or may not be set, depending
       on the phase of ``lite_clk``. A stream with ``ERRCTL.stop_on_error`` at 1 may thus be stopped or running
       after the reset. A framing error earlier than that always sets the bit, and one whose beat is transferred
       at the edge at which ``rst_n`` is first sampled low never does.
