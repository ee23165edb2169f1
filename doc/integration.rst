Kodiak-RDOQ integration
=======================

``kodiak_rdoq`` is a flat hard macro of 203.31 x 135.54 um on ASAP7, and each encoder core of the SoC
instantiates one copy. It is handed over as GDS, a LEF abstract, Liberty views at the slow (SS) and fast (FF)
corners, the gate netlist, the extracted parasitics and an SDC for each mode (``func`` and ``shift``) and
corner. ``make handoff`` writes the whole set into ``build/handoff/``. The LEF and the two Liberty views are also
kept in ``handoff/`` in the repository. ``make handoff-views`` refreshes them and the pin table below from a
build, and sign-off fails when they differ from the views of the layout it judges.

Unless a figure names another run, the figures of this document come from the views check and the view writer
run on the layout of release 1.1, the layout that the views in ``handoff/`` were written from.

Placement
---------

The block is placed in its own orientation (R0), since the M7 tracks left free for the chip line up only that
way, and its abstract declares no symmetry. The x coordinate of its origin must be a multiple of 0.064 um, so that
the chip's M7 tracks, which start 0.016 um from the chip's origin as the platform lays them, fall on the block's.
The block needs a placement halo of 2.5 um on every edge, because every edge carries pins. This is the same strip
that the block keeps clear in front of the pin edges of its own SRAMs. No routing keep-out is needed beyond the
obstructions of the abstract.

Pins
----

Signal pins lie on the die edge, 0.084 um deep, and every interface keeps to its edge and layer. ``clk`` and
``lite_clk`` are declared as clock pins (``USE CLOCK``) and every other port as a signal pin. The table is
queried from ``handoff/kodiak_rdoq.lef``. The span gives the centres of the first and last pin along the edge,
counted from the die's south-west corner.

.. include:: integration_pins.rst

Layers over the block
---------------------

The abstract closes M1 to M6 over the whole die. On M7 it closes only the tracks that the block routes on, each
band held one spacing (0.032 um) clear of the reserved tracks, so that the chip can route over the block on all of
the reserved ones. The reserved tracks are those under the routing blockages of the floorplan, 8 of every 24, and
the chip must use no other M7 track over the block. M8 and M9 carry the block's supply straps and take no signal.

Supply
------

``VDD`` and ``VSS`` are pins on every strap of the block's mesh. Their positions are given from the block's origin.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width
     - Position
     - Extent
   * - M9
     - 10 ``VSS``, 10 ``VDD``
     - 1.6 um
     - ``VSS`` at x = 2.28 + 21.504 k um, ``VDD`` at x = 5.48 + 21.504 k um
     - y = 1.071 to 134.469 um
   * - M8
     - 19 ``VSS``, 18 ``VDD``
     - 0.544 um
     - ``VSS`` at y = 1.808 + 7.168 k um, ``VDD`` at y = 5.392 + 7.168 k um (lower edges)
     - x = 2.156 to 201.956 um at most

The chip joins the M9 straps, with vias from the layer above or with its own M9 straps on the same x positions
entering from the north and south edges. The M8 straps are pins as well, so that M8 straps of the chip that enter
from the west or east edge on the same y positions can join them.

Clocks and resets
-----------------

The SoC's clock controller drives ``clk`` at 850 MHz and ``lite_clk`` at half that rate from the same source.
Their rising edges must be aligned at the block's pins, because the block times every path between the two
domains as a single-cycle ``clk`` path and contains no synchronizer. The block's own trees are not balanced
against each other, so the parent balances the two pins, not the registers behind them. An offset between the pins
comes off the slack of the paths between the domains. The flat timing of the views check leaves 46.0 ps of hold
slack at FF for ``lite_clk`` arriving after ``clk`` and 46.3 ps for ``lite_clk`` arriving before it (setup leaves
at least 289 ps at SS), which bounds the offset that the chip's tree may leave.

The Liberty views give each clock pin's insertion delay as an earliest and a latest figure (``min_clock_tree_path``
and ``max_clock_tree_path``), read here at the pin slew that the port's driver gives. The port budgets count from
the mean register arrival of the flat block.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay in the view
     - Pin slew in the views check
     - Mean register arrival (flat)
   * - ``clk``
     - SS
     - 192.2 to 241.2 ps
     - 47.9 ps
     - 200.3 ps
   * - ``clk``
     - FF
     - 114.0 to 138.4 ps
     - 23.8 ps
     - 117.2 ps
   * - ``lite_clk``
     - SS
     - 231.4 to 242.6 ps
     - 11.5 ps
     - 236.8 ps
   * - ``lite_clk``
     - FF
     - 136.0 to 142.1 ps
     - 6.2 ps
     - 138.8 ps

``rst_n`` and ``lite_rst_n`` are active low and synchronous to their own clock, and each must be held low for at
least two cycles of it. Either may be asserted alone.

* While ``rst_n`` is low the streams are idle (``res_tready``, ``lvl_tvalid``, ``rec_tvalid`` and ``cost_valid``
  low), blocks in flight are dropped, and AXI4-Lite accesses to ``STATUS`` or a table entry are answered with
  SLVERR. ``ID``, ``CTRL`` and the table contents are kept.
* While ``lite_rst_n`` is low the AXI4-Lite slave drops any access, and ``CTRL`` and ``STATUS.framing_error`` are
  cleared. A block already accepted completes. The master must hold every ``valid`` low, as AXI4 requires of
  ARESETn.
* The cost tables have no reset. They keep their contents through both resets and are undefined after power-up.

Software sequence
-----------------

#. After power-up, with ``CTRL.enable`` at 0, write the 26 table entries (0x100 to 0x164).
#. Set ``CTRL.enable``. The block then accepts residual blocks.
#. To change the tables, clear ``CTRL.enable``, wait until ``STATUS.idle`` reads 1, write the entries and set
   ``CTRL.enable`` again. A table write at any other time, or while ``rst_n`` is low, is answered with SLVERR and
   changes nothing.
#. ``STATUS.framing_error`` reports a block whose ``res_tlast`` disagreed with its header. Write 1 to clear it.

The registers and the outcome of accesses that meet are tabled in the interface description, sections
*Registers* and *Contention*.

Port budgets
------------

Every budget applies to all signals of its interface, inputs as input delay and outputs as output delay, with a
least delay of 0. It counts from the mean register arrival of its clock in the table above. Inputs are driven by
``BUFx4_ASAP7_75t_L`` and outputs carry 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``res_*``, ``rst_n``
     - ``clk``
     - 470 ps
     - 3.0 ns
   * - ``lvl_*``, ``cost_*``
     - ``clk``
     - 590 ps
     - 3.0 ns
   * - ``rec_*``
     - ``clk``
     - 530 ps
     - 3.0 ns
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 470 ps (``scan_en`` held at 0)
     - 3.0 ns
   * - ``axil_*``, ``lite_rst_n``
     - ``lite_clk``
     - 1,290 ps
     - 3.0 ns

In ``func`` the clocks run at 1.176 ns and 2.352 ns. In ``shift`` both run at 10 ns from the tester.

Hand-off constraints
--------------------

The hand-off set holds one SDC for each mode and corner, ``kodiak_rdoq_MODE_CORNER.sdc`` (``func_ss``,
``func_ff``, ``shift_ss`` and ``shift_ff``). Each gives the budgets above as plain delays against the clock's edge
at the block's pin, with the block's clock trees propagated, and needs nothing but the timer. The project's own SDC
in ``constraints/`` counts each budget from the clock arrival at one register, the one whose arrival lies nearest
the mean of its clock's registers, which the timer finds on the routed tree. ``make handoff`` resolves these
budgets with ``scripts/handoff_sdc.tcl`` on the hand-off netlist and SPEF. An input's ``-max`` delay is the budget
plus the latest arrival at that register and its ``-min`` delay the earliest arrival, and an output's delays are
the budget less the same arrivals. The arrivals differ by about 100 ps between the corners, so each SDC holds for
its own corner only, and the files must be written again whenever the layout changes.

The reference registers of the layout of release 1.1 and their clock arrivals, from ``make handoff``, are the
following.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - ``clk`` register
     - ``clk`` arrival
     - ``lite_clk`` register
     - ``lite_clk`` arrival
   * - ``func``
     - SS
     - ``g_lane[0].u_lane.decode_level_q[9]``
     - 210.351 to 243.470 ps
     - ``u_axil.state_q[3]``
     - 222.367 to 253.468 ps
   * - ``func``
     - FF
     - ``g_lane[0].u_lane.dequant_upper_q[14]``
     - 123.808 to 142.757 ps
     - ``u_axil.rdata_q[8]``
     - 130.373 to 148.517 ps
   * - ``shift``
     - SS
     - ``u_engine.strip_q[2]``
     - 213.241 to 252.877 ps
     - ``u_axil.addr_q[5]``
     - 222.492 to 253.643 ps
   * - ``shift``
     - FF
     - ``u_level.map0[35]``
     - 125.919 to 145.026 ps
     - ``u_axil.state_q[3]``
     - 130.690 to 147.855 ps

``make handoff-sdc-check`` times the hand-off netlist and SPEF at each corner twice, once under the project's SDC
and once under the hand-off SDC in a session that reads nothing else. The block's worst setup and hold slack, and
the worst setup and hold slack of the paths from or to each of the 592 ports, must agree within 1 ps. On the
layout of release 1.1 every figure agreed within 0.001 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup slack
     - Worst hold slack
     - Largest port difference
   * - ``func``
     - SS
     - 29.683 ps
     - 33.794 ps
     - 0.001 ps
   * - ``func``
     - FF
     - 340.915 ps
     - 12.405 ps
     - 0.001 ps
   * - ``shift``
     - SS
     - 6,479.380 ps
     - 36.684 ps
     - 0.001 ps
   * - ``shift``
     - FF
     - 6,698.345 ps
     - 18.410 ps
     - 0.001 ps

In ``shift`` the scan enable holds the test enable of every clock gate at 1, and the timer passes no rising edge
through an ICG cell that is held so. 9,315 of the 9,715 register clock pins then get no rising edge and their
registers are untimed under either SDC. The ``shift`` figures above leave them out, and the ``shift`` reference
registers are taken from the 400 registers that the clock gates do not drive.

The figures above come from a plain timing session of the hand-off set, which reads the kit's Liberty files, the
hand-off netlist, SPEF and SDC and nothing else. Its ``func`` setup at SS (+29.683 ps) and hold at FF (+12.405 ps)
are exactly the figures of the sign-off command's own timing of the same layout (whole sign-off run of release
1.1), because the hand-off SPEF is extracted with the vias' resistances as sign-off extracts it and differs from
sign-off's SPEF only in its date line.

Two figures still differ. Hold at SS reads +33.794 ps in the plain session and +32.141 ps in sign-off, so the chip
should keep 1.7 ps of hold margin at SS on the block's paths when it times them from the hand-off set. In
``shift`` sign-off also times the 9,315 registers behind the clock gates that the plain session leaves untimed,
and reads setup at SS +6,487.123 ps against the plain session's +6,479.380 ps.

``make handoff-sdc-check-fails`` shows that the check rejects an SDC with one port's setup delay 20 ps off and
another port's delays left out.

Timing views
------------

Each Liberty view is written by ``flow/views.tcl`` in a session that loads only its own corner, from the ``func``
SDC without its ``set_driving_cell`` lines, so that no driver of the ports is counted into the arcs. The views
take parasitics from sign-off's extractor and rules (``flow/extract_rc.tcl``), because views timed with the
layout tool's own extraction showed ports up to 16.7 ps better than sign-off's timing. The technology LEF gives
the cut layers no resistance, so the extraction takes the vias' resistances from the platform's RC settings, as
sign-off does. The hand-off SPEF comes from the same extraction. The clock-to-output arcs come in pairs. The arc
with an ``sdf_cond`` holds the earliest delay, for hold at the parent, and the other the latest. The
clock-to-output arcs and the insertion delays are given without the block's 5% OCV derates, which the parent
applies to them as to its own cells. The setup and hold checks at the inputs, the
minimum period and the pulse widths already contain the derates and must not be derated again.

The layout tool's timing model leaves out the arcs from ``CON`` to ``SN`` of the full and half adders. The
setup of ``res_tuser[3:0]`` passes through them, so the view writer times every port with and without these arcs
and widens each check or arc by the difference. It added 34.6 to 39.5 ps to the setup of ``res_tuser[3:0]`` at SS
and 14.6 to 17.6 ps at FF, and found no other port affected.

``make views-check`` times each view as the only cell of an empty top under the port budgets, drivers, loads,
uncertainties and derates of the ``func`` SDC, and compares every port with the flat timing of the routed block at
the same corner, with parasitics extracted afresh with sign-off's extractor and rules. That flat timing gave the
worst output setup and hold slack at both corners within 0.001 ps of the whole sign-off run of release 1.1. A view
may show a port at most 5 ps better than the flat timing and at most 20 ps worse. The worst figures of each
interface, in ps, are the following.

.. list-table::
   :header-rows: 1

   * - Interface
     - Corner
     - Setup slack, flat / view
     - Hold slack, flat / view
     - Latest output, flat / view
     - Earliest output, flat / view
     - Largest difference of a port
   * - ``res_``
     - SS
     - 193.4 / 195.2
     - 42.8 / 40.4
     - 467.7 / 470.8
     - 394.3 / 396.3
     - 17.4 worse (``res_tuser[1]`` hold)
   * - ``lvl_``
     - SS
     - 153.9 / 155.7
     - 58.6 / 55.9
     - 558.3 / 561.6
     - 341.2 / 343.3
     - 3.3 worse (``lvl_tvalid`` setup)
   * - ``rec_``
     - SS
     - 202.5 / 204.2
     - 55.6 / 52.8
     - 471.6 / 474.6
     - 332.6 / 334.7
     - 3.1 worse (``rec_tdata[31]`` setup)
   * - ``cost_``
     - SS
     - 185.1 / 183.0
     - 47.3 / 40.9
     - 460.2 / 463.3
     - 345.7 / 347.8
     - 6.4 worse (``cost_ready`` hold)
   * - ``axil_``
     - SS
     - 603.7 / 603.0
     - 53.7 / 53.7
     - 461.2 / 461.7
     - 339.5 / 339.3
     - 8.5 worse (``axil_bready`` hold)
   * - ``res_``
     - FF
     - 406.4 / 408.3
     - 17.0 / 14.6
     - 247.9 / 250.7
     - 212.8 / 215.0
     - 10.0 worse (``res_tuser[1]`` hold)
   * - ``lvl_``
     - FF
     - 340.7 / 342.6
     - 26.0 / 23.4
     - 285.2 / 288.0
     - 187.7 / 189.9
     - 2.9 worse (``lvl_tdata[8]`` setup)
   * - ``rec_``
     - FF
     - 396.5 / 398.5
     - 24.3 / 21.6
     - 247.2 / 249.9
     - 184.0 / 186.1
     - 2.8 worse (``rec_tlast`` setup)
   * - ``cost_``
     - FF
     - 349.8 / 349.3
     - 24.0 / 19.2
     - 240.2 / 243.0
     - 189.2 / 191.4
     - 4.8 worse (``cost_ready`` hold)
   * - ``axil_``
     - FF
     - 816.3 / 816.0
     - 17.4 / 17.5
     - 244.9 / 245.1
     - 189.3 / 189.2
     - 3.6 worse (``axil_bready`` hold)

The output arrivals count from the clock edge at the input of the clock port's driver. No view shows a port more
than 2.3 ps better than the flat timing. The differences of about 2 to 3 ps on the ``clk`` ports come from the net
behind the ``clk`` pin, which the view presents as a lumped load, and they vanish on the ``lite_clk`` ports, whose
pin net is short. The larger ones on the hold of a few inputs come from cells whose early delay the layout tool
and sign-off's timer compute differently, and they make the view pessimistic.

Power and IR drop
-----------------

These figures come from the whole sign-off run of release 1.1 (run record *Release 1.1: clock power*), on the
workload test (``+test=workload``, 8,562 ns) in the ``func`` mode at the typical corner. Each SRAM is charged the
power of its typical Liberty view and the specification's analysis power of 2 mW for each 64x64 macro and 5 mW for
each 64x256 macro on top. Most of the Liberty power is clock-pin power, which a port draws only in the cycles in
which its clock gate opens, and most of the rest is leakage. On the workload it came to about 1.0 mW for each
residual bank and 0.6 mW for each level bank.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - power of the block
     - 56.7 mW
   * - of which the standard cells
     - 21.6 mW (internal 14.2, switching 7.2, leakage 0.1)
   * - of which the clock network
     - 5.4 mW
   * - of which the SRAM macros (estimate)
     - 35.1 mW (9.1 mW from the typical views, 26.0 mW of the specification's analysis power)
   * - static drop on ``VDD``
     - 0.93% (6.5 mV of 0.70 V)
   * - static drop on ``VSS``
     - 0.72% (5.1 mV)

The drop is the block's own, with ideal supplies on its ten M9 straps of each rail. The drop of the chip's grid
down to those straps adds to it. For the specification's 3% a rail to hold at the block's cells, the chip's share
is at most 2.07% on ``VDD`` and 2.28% on ``VSS``.

Test
----

Every flip-flop is a scan flip-flop on one of 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, and no chain mixes
the clocks. ``scan_en`` selects shift and is the test enable of every clock gate. A chain may invert the bits that
pass through it, because the kit's scan flip-flops have inverting outputs and timing repair may add inverters
between them, so the polarity of each chain is taken from a shift of a known pattern. The lengths come from the
scan stitching of the layout.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0 to 13
     - ``clk``
     - 643 each
   * - 14
     - ``clk``
     - 630
   * - 15
     - ``lite_clk``
     - 73

The chains hold 9,705 flip-flops in all. In the ``shift`` mode both clocks run at 100 MHz.

Estimates
---------

The SRAM macros have a typical view only, which the flow and sign-off derate by 10% early and late at SS and FF.
No port's worst path starts or ends at an SRAM at either corner (views check), so the port arcs and checks of the
views do not rest on the SRAM views. The block's internal paths through the SRAMs do, as do the SRAMs' share of
the power and the static drop, which take the power of the typical views plus the specification's analysis power
of 2 mW for each 64x64 macro and 5 mW for each 64x256 macro. These figures are estimates.
