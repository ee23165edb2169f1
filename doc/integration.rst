Kodiak-RDOQ integration
=======================

``kodiak_rdoq`` is a flat hard macro of 203.31 x 135.54 um on ASAP7, and each encoder core of the SoC
instantiates one copy. It comes in two speed grades, 850 MHz and 1 GHz, built from the same RTL in the same outline
with the same pins. Each grade is handed over as GDS, a LEF abstract, Liberty views at the slow (SS) and fast (FF)
corners, the gate netlist, the extracted parasitics and an SDC for each mode (``func`` and ``shift``) and corner.
``make handoff`` writes the whole set of the 850 MHz grade into ``build/handoff/``, and ``make GRADE=1000 handoff``
that of the 1 GHz grade into ``build/handoff_1000/``. The LEF and the two Liberty views of each grade are also kept
in the repository, in ``handoff/`` (850 MHz) and ``handoff/1000/`` (1 GHz). ``make handoff-views``, with
``GRADE=1000`` for the 1 GHz grade, refreshes them and the pin table below from a build, and sign-off fails when
they differ from the views of the layout it judges. The two grades' LEF abstracts are identical, and ``make
footprint-check`` compares them, so the placement, pins, layers and supply given below hold for both grades. The
abstract is also unchanged from release 1.1.

Unless a figure names another run, the figures of this document come from the views check and the view writer
run on the two layouts of release 1.2, the layouts that the views in ``handoff/`` and ``handoff/1000/`` were
written from. Where the grades differ, both figures are given.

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

The SoC's clock controller drives ``clk`` at the grade's frequency (850 MHz or 1 GHz) and ``lite_clk`` at half
that rate from the same source. Their rising edges must be aligned at the block's pins, because the block times
every path between the two domains as a single-cycle ``clk`` path and contains no synchronizer. The block's own
trees are not balanced against each other, so the parent balances the two pins, not the registers behind them. An
offset between the pins comes off the slack of the paths between the domains. The flat timing of the views check
leaves 33.8 ps (850 MHz) and 31.7 ps (1 GHz) of hold slack at FF for ``lite_clk`` arriving after ``clk``, and
62.2 ps and 62.3 ps for ``lite_clk`` arriving before it. Setup leaves at least 245.8 ps (850 MHz) and 177.6 ps
(1 GHz) at SS. These slacks bound the offset that the chip's tree may leave.

The Liberty views give each clock pin's insertion delay as an earliest and a latest figure (``min_clock_tree_path``
and ``max_clock_tree_path``), read here at the pin slew that the port's driver gives. The port budgets count from
the mean register arrival of the flat block.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Grade
     - Insertion delay in the view
     - Pin slew in the views check
     - Mean register arrival (flat)
   * - ``clk``
     - SS
     - 850 MHz
     - 221.0 to 258.2 ps
     - 38.2 ps
     - 232.9 ps
   * - ``clk``
     - SS
     - 1 GHz
     - 196.4 to 236.2 ps
     - 41.3 ps
     - 209.6 ps
   * - ``clk``
     - FF
     - 850 MHz
     - 130.8 to 152.4 ps
     - 19.3 ps
     - 137.6 ps
   * - ``clk``
     - FF
     - 1 GHz
     - 113.9 to 137.3 ps
     - 20.8 ps
     - 122.2 ps
   * - ``lite_clk``
     - SS
     - 850 MHz
     - 273.1 to 285.7 ps
     - 11.7 ps
     - 280.1 ps
   * - ``lite_clk``
     - SS
     - 1 GHz
     - 226.9 to 239.6 ps
     - 11.3 ps
     - 233.4 ps
   * - ``lite_clk``
     - FF
     - 850 MHz
     - 159.5 to 168.3 ps
     - 6.3 ps
     - 163.9 ps
   * - ``lite_clk``
     - FF
     - 1 GHz
     - 134.3 to 141.6 ps
     - 6.1 ps
     - 137.6 ps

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
``BUFx4_ASAP7_75t_L`` and outputs carry 10 fF. The budgets are the same in both grades.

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

In ``func`` the clocks run at 1.176 ns and 2.352 ns in the 850 MHz grade and at 1.000 ns and 2.000 ns in the
1 GHz grade. In ``shift`` both run at 10 ns from the tester in either grade.

Hand-off constraints
--------------------

The hand-off set holds one SDC for each mode and corner, ``kodiak_rdoq_MODE_CORNER.sdc`` (``func_ss``,
``func_ff``, ``shift_ss`` and ``shift_ff``). Each gives the budgets above as plain delays against the clock's edge
at the block's pin, with the block's clock trees propagated, and needs nothing but the timer. The project's own SDC
in ``constraints/`` counts each budget from the clock arrival at one register, the one whose arrival lies nearest
the mean of its clock's registers, which the timer finds on the routed tree. ``make handoff`` resolves these
budgets with ``scripts/handoff_sdc.tcl`` on the hand-off netlist and SPEF. An input's ``-max`` delay is the budget
plus the latest arrival at that register and its ``-min`` delay the earliest arrival, and an output's delays are
the budget less the same arrivals. The arrivals differ by about 90 to 125 ps between the corners, so each SDC
holds for its own corner and grade only, and the files must be written again whenever the layout changes.

The reference registers of the two layouts of release 1.2 and their clock arrivals, from ``make handoff`` and
``make GRADE=1000 handoff``, are the following.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Grade
     - ``clk`` register
     - ``clk`` arrival
     - ``lite_clk`` register
     - ``lite_clk`` arrival
   * - ``func``
     - SS
     - 850 MHz
     - ``u_level.g_group[0].g_lane[0].history[4][8]``
     - 232.683 to 272.381 ps
     - ``u_axil.rdata_q[3]``
     - 262.438 to 300.186 ps
   * - ``func``
     - SS
     - 1 GHz
     - ``g_lane[2].u_lane.sum_clamped_q[58]``
     - 213.247 to 249.382 ps
     - ``u_axil.rdata_q[2]``
     - 216.871 to 251.965 ps
   * - ``func``
     - FF
     - 850 MHz
     - ``g_lane[2].u_lane.compare_blk_first_q``
     - 138.240 to 160.413 ps
     - ``u_axil.rdata_q[16]``
     - 153.823 to 175.433 ps
   * - ``func``
     - FF
     - 1 GHz
     - ``g_lane[3].u_lane.sum_bound_q[123]``
     - 125.188 to 144.911 ps
     - ``u_axil.rdata_q[9]``
     - 128.355 to 148.075 ps
   * - ``shift``
     - SS
     - 850 MHz
     - ``u_level.map1[57]``
     - 239.633 to 275.935 ps
     - ``u_axil.addr_q[3]``
     - 263.617 to 300.613 ps
   * - ``shift``
     - SS
     - 1 GHz
     - ``u_level.u_out.u_hdr_queue.entry[0][8]``
     - 215.300 to 250.444 ps
     - ``u_axil.addr_q[6]``
     - 218.310 to 248.837 ps
   * - ``shift``
     - FF
     - 850 MHz
     - ``u_cost.entry_released[1]``
     - 140.176 to 159.771 ps
     - ``u_axil.addr_q[9]``
     - 154.859 to 174.808 ps
   * - ``shift``
     - FF
     - 1 GHz
     - ``u_level.u_hdr_queue.entry[1][7]``
     - 124.902 to 142.791 ps
     - ``u_axil.addr_q[7]``
     - 129.487 to 145.751 ps

``make handoff-sdc-check`` times the hand-off netlist and SPEF at each corner twice, once under the project's SDC
and once under the hand-off SDC in a session that reads nothing else. The block's worst setup and hold slack, and
the worst setup and hold slack of the paths from or to each of the 592 ports, must agree within 1 ps. On both
layouts of release 1.2 every figure agreed within 0.001 ps.

The table gives, in ps, the worst slack under the hand-off SDC beside the sign-off command's own figure for the
same layout (whole sign-off run of each grade of release 1.2).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Slack
     - 850 MHz, hand-off SDC
     - 850 MHz, sign-off
     - 1 GHz, hand-off SDC
     - 1 GHz, sign-off
   * - ``func``
     - SS
     - setup
     - 34.088
     - 34.088
     - 31.149
     - 31.149
   * - ``func``
     - SS
     - hold
     - 41.689
     - 41.689
     - 44.889
     - 44.889
   * - ``func``
     - FF
     - setup
     - 315.948
     - 316.453
     - 189.287
     - 189.144
   * - ``func``
     - FF
     - hold
     - 17.253
     - 17.253
     - 17.208
     - 17.208
   * - ``shift``
     - SS
     - setup
     - 6,424.122
     - 6,428.047
     - 6,535.894
     - 6,537.380
   * - ``shift``
     - SS
     - hold
     - 51.899
     - 41.689
     - 47.441
     - 44.889
   * - ``shift``
     - FF
     - setup
     - 6,675.202
     - 6,675.064
     - 6,729.808
     - 6,727.361
   * - ``shift``
     - FF
     - hold
     - 18.432
     - 17.253
     - 19.277
     - 17.208

In ``shift`` the scan enable holds the test enable of every clock gate at 1, and the timer passes no rising edge
through an ICG cell that is held so. 9,315 of the 9,715 register clock pins then get no rising edge and their
registers are untimed under either SDC. The ``shift`` figures above leave them out, and the ``shift`` reference
registers are taken from the 400 registers that the clock gates do not drive.

The hand-off SDC is timed in a plain session, which reads the kit's Liberty files, the hand-off netlist, SPEF and
SDC and nothing else. In ``func`` its setup at SS and its hold at SS and FF are exactly the figures of sign-off in
both grades, because the hand-off SPEF is extracted with the vias' resistances as sign-off extracts it. Hold at SS,
which read 1.7 ps high on the layout of release 1.1, now agrees as well.

Setup at FF differs by 0.505 ps (850 MHz) and 0.143 ps (1 GHz). It is set by the input path from ``lvl_tready``,
and the difference lies in the reference register. On the hand-off netlist and SPEF the timer finds a different
``clk`` register nearest the mean than in the flat timing of the views check, whose worst port figures agree with
sign-off's within 0.01 ps. The arrivals at the two registers differ by 0.37 to 0.52 ps at 850 MHz and 0.13 to
0.44 ps at 1 GHz, and the slack of every ``clk`` port under the hand-off SDC is shifted by that amount against the
flat timing, in either direction. The ``lite_clk`` ports agree with it within 0.001 ps. The chip should therefore
keep 0.6 ps of margin on the paths through the block's ``clk`` ports when it times them from the hand-off set.

In ``shift`` sign-off also times the 9,315 registers behind the clock gates that the plain session leaves
untimed, so its figures differ by up to 10.2 ps. Its hold in ``shift`` is that of ``func`` at each corner.

``make handoff-sdc-check-fails`` shows that the check rejects an SDC with one port's setup delay 20 ps off and
another port's delays left out.

Timing views
------------

Each Liberty view is written by ``flow/views.tcl`` in a session that loads only its own corner, from the ``func``
SDC without its ``set_driving_cell`` lines, so that no driver of the ports is counted into the arcs. The views
take parasitics from sign-off's extractor and rules (``flow/extract_rc.tcl``), because views timed with the
layout tool's own extraction showed ports better than sign-off's timing. The technology LEF gives the cut layers no
resistance, so the extraction takes the vias' resistances from the platform's RC settings, as sign-off does. The
hand-off SPEF comes from the same extraction. The clock-to-output arcs come in pairs. The arc with an ``sdf_cond``
holds the earliest delay, for hold at the parent, and the other the latest. The clock-to-output arcs and the
insertion delays are given without the block's 5% OCV derates, which the parent applies to them as to its own
cells. The setup and hold checks at the inputs, the minimum period and the pulse widths already contain the
derates and must not be derated again.

The layout tool's timing model leaves out the arcs from ``CON`` to ``SN`` of the full and half adders, so the view
writer times every port with and without these arcs and widens each check or arc by the difference. In the 850 MHz
layout the setup of ``res_tuser[3:0]`` passes through them. The writer added 34.9 to 38.1 ps to it at SS and 15.2
to 17.5 ps at FF, and found no other port affected. In the 1 GHz layout no port's timing changed by more than
0.05 ps without these arcs, so nothing was widened.

``make views-check`` times each view as the only cell of an empty top under the port budgets, drivers, loads,
uncertainties and derates of the ``func`` SDC, and compares every port with the flat timing of the routed block at
the same corner, with parasitics extracted afresh with sign-off's extractor and rules. That flat timing gave the
worst output setup and hold slack at both corners within 0.01 ps of the whole sign-off run of each grade. A view
may show a port at most 5 ps better than the flat timing and at most 20 ps worse. The worst figures of each
interface, in ps, are the following.

.. list-table::
   :header-rows: 1

   * - Interface
     - Corner
     - Grade
     - Setup slack, flat / view
     - Hold slack, flat / view
     - Latest output, flat / view
     - Earliest output, flat / view
     - Largest difference of a port
   * - ``res_``
     - SS
     - 850 MHz
     - 134.0 / 134.5
     - 72.1 / 70.8
     - 466.1 / 467.9
     - 398.0 / 398.8
     - 1.9 worse (``res_tuser[7]`` hold)
   * - ``lvl_``
     - SS
     - 850 MHz
     - 105.0 / 100.3
     - 93.0 / 91.7
     - 558.2 / 560.6
     - 360.3 / 361.3
     - 4.7 worse (``lvl_tready`` setup)
   * - ``rec_``
     - SS
     - 850 MHz
     - 181.9 / 182.8
     - 74.0 / 72.5
     - 494.7 / 496.8
     - 352.6 / 353.6
     - 2.1 worse (``rec_tdata[54]`` setup)
   * - ``cost_``
     - SS
     - 850 MHz
     - 122.9 / 123.4
     - 79.9 / 76.5
     - 472.5 / 474.5
     - 366.5 / 367.5
     - 3.4 worse (``cost_ready`` hold)
   * - ``axil_``
     - SS
     - 850 MHz
     - 620.1 / 619.5
     - 50.7 / 50.7
     - 476.0 / 476.6
     - 383.2 / 383.1
     - 8.5 worse (``axil_bready`` hold)
   * - ``res_``
     - FF
     - 850 MHz
     - 386.8 / 387.8
     - 27.3 / 25.6
     - 252.7 / 254.7
     - 219.0 / 220.3
     - 8.2 worse (``res_tvalid`` hold)
   * - ``lvl_``
     - FF
     - 850 MHz
     - 316.5 / 314.8
     - 39.9 / 38.4
     - 290.1 / 292.2
     - 199.4 / 200.7
     - 2.2 worse (``lvl_tvalid`` latest output)
   * - ``rec_``
     - FF
     - 850 MHz
     - 383.9 / 385.0
     - 34.3 / 32.5
     - 263.2 / 265.3
     - 195.3 / 196.7
     - 2.1 worse (``rec_tlast`` latest output)
   * - ``cost_``
     - FF
     - 850 MHz
     - 322.0 / 320.5
     - 32.6 / 30.8
     - 252.4 / 254.5
     - 203.5 / 204.7
     - 2.1 worse (``cost_data[1]`` latest output)
   * - ``axil_``
     - FF
     - 850 MHz
     - 824.6 / 823.7
     - 17.4 / 17.4
     - 258.7 / 258.8
     - 213.4 / 213.2
     - 3.7 worse (``axil_bready`` hold)
   * - ``res_``
     - SS
     - 1 GHz
     - 67.4 / 68.4
     - 68.9 / 66.1
     - 444.2 / 446.6
     - 371.4 / 373.2
     - 15.3 worse (``res_tuser[0]`` hold)
   * - ``lvl_``
     - SS
     - 1 GHz
     - 32.9 / 34.3
     - 90.7 / 81.4
     - 484.8 / 487.2
     - 341.1 / 342.8
     - 9.2 worse (``lvl_tready`` hold)
   * - ``rec_``
     - SS
     - 1 GHz
     - 110.8 / 106.3
     - 69.8 / 67.5
     - 522.4 / 525.1
     - 313.7 / 315.4
     - 4.5 worse (``rec_tready`` setup)
   * - ``cost_``
     - SS
     - 1 GHz
     - 43.6 / 45.2
     - 62.8 / 60.5
     - 437.2 / 439.6
     - 350.7 / 352.3
     - 2.7 worse (``cost_data[8]`` setup)
   * - ``axil_``
     - SS
     - 1 GHz
     - 329.9 / 329.2
     - 55.8 / 55.5
     - 434.9 / 435.4
     - 337.5 / 337.3
     - 8.5 worse (``axil_bready`` hold)
   * - ``res_``
     - FF
     - 1 GHz
     - 281.5 / 281.0
     - 28.2 / 25.9
     - 233.4 / 235.8
     - 200.9 / 202.8
     - 9.8 worse (``res_tuser[0]`` hold)
   * - ``lvl_``
     - FF
     - 1 GHz
     - 189.1 / 189.7
     - 44.1 / 38.4
     - 256.1 / 258.7
     - 190.5 / 192.5
     - 5.7 worse (``lvl_tready`` hold)
   * - ``rec_``
     - FF
     - 1 GHz
     - 266.4 / 265.9
     - 32.9 / 30.6
     - 275.3 / 277.9
     - 177.9 / 179.8
     - 2.6 worse (``rec_tlast`` setup)
   * - ``cost_``
     - FF
     - 1 GHz
     - 201.4 / 203.1
     - 29.7 / 27.5
     - 233.7 / 236.1
     - 192.5 / 194.4
     - 2.5 worse (``cost_data[5]`` setup)
   * - ``axil_``
     - FF
     - 1 GHz
     - 496.8 / 496.5
     - 18.4 / 18.4
     - 232.5 / 232.6
     - 188.0 / 187.8
     - 3.6 worse (``axil_bready`` hold)

The output arrivals count from the clock edge at the input of the clock port's driver. No view shows a port more
than 2.0 ps better than the flat timing. The output arrivals of the ``clk`` ports differ by about 1 to 3 ps
because of the net behind the ``clk`` pin, which the view presents as a lumped load. The difference nearly
vanishes on the ``lite_clk`` ports, whose pin net is short. Every larger difference makes the view pessimistic.
The largest, on the hold of a few inputs, come from cells whose early delay the layout tool and sign-off's timer
compute differently.

Power and IR drop
-----------------

These figures come from the whole sign-off run of each grade's layout of release 1.2 (run record *Release 1.2: two
speed grades*), on the workload test in the ``func`` mode at the typical corner, which runs 7,281 cycles
(``+test=workload``, 8,562 ns at 850 MHz, and ``+test=workload,period_ns=1.000``, 7,281 ns at 1 GHz). Each SRAM
is charged the power of its typical Liberty view and the specification's analysis power of 2 mW for each 64x64
macro and 5 mW for each 64x256 macro on top.

.. list-table::
   :header-rows: 1

   * - Quantity
     - 850 MHz
     - 1 GHz
   * - power of the block
     - 56.7 mW
     - 62.7 mW
   * - of which the standard cells
     - 21.6 mW (sequential 10.6, combinational 5.7, clock network 5.3)
     - 26.2 mW (sequential 12.5, combinational 7.1, clock network 6.6)
   * - of which the SRAM macros (estimate)
     - 35.1 mW (9.1 mW from the typical views, 26.0 mW of the specification's analysis power)
     - 36.5 mW (10.5 mW from the typical views, 26.0 mW of the specification's analysis power)
   * - static drop on ``VDD``
     - 0.96% (6.7 mV of 0.70 V)
     - 1.16% (8.1 mV of 0.70 V)
   * - static drop on ``VSS``
     - 0.72% (5.1 mV)
     - 0.91% (6.4 mV)

The drop is the block's own, with ideal supplies on its ten M9 straps of each rail. The drop of the chip's grid
down to those straps adds to it. For the specification's 3% a rail to hold at the block's cells, the chip's share
is at most 2.03% on ``VDD`` and 2.27% on ``VSS`` for the 850 MHz grade, and 1.84% and 2.08% for the 1 GHz grade
(3% less the block's drop, rounded down).

Test
----

Every flip-flop is a scan flip-flop on one of 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, and no chain mixes
the clocks. ``scan_en`` selects shift and is the test enable of every clock gate. A chain may invert the bits that
pass through it, because the kit's scan flip-flops have inverting outputs and timing repair may add inverters
between them, so the polarity of each chain is taken from a shift of a known pattern in each grade. The lengths
come from the scan stitching of each layout and are the same in both grades.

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
No port's worst path starts or ends at an SRAM at either corner in either grade (views check), so the port arcs and
checks of the views do not rest on the SRAM views. The block's internal paths through the SRAMs do, as do the
SRAMs' share of the power and the static drop, which take the power of the typical views plus the specification's
analysis power of 2 mW for each 64x64 macro and 5 mW for each 64x256 macro. These figures are estimates.
