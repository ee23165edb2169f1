Kodiak-RDOQ integration
=======================

``kodiak_rdoq`` is a flat hard macro of 203.31 x 135.54 um on ASAP7, and each encoder core of the SoC instantiates
one copy. It comes in two speed grades, 850 MHz and 1 GHz, built from the same RTL in the same outline with the
same pins. Release 1.6 adds the compact derivative, the 850 MHz block with register map revision 2 in an outline
20% smaller, with a footprint of its own (section *Compact derivative*), and release 1.7 the eight-lane derivative,
which takes a 32x32 block every 128 cycles in an outline 58% larger (section *Eight-lane derivative*). The grades
are the layouts of release 1.3 (the base design, register map revision 1) with two metal-only ECOs on spare cells:
the ``ERRCTL`` register (revision 2, section *ERRCTL change*, the layouts of releases 1.4 and 1.5) and, from
release 1.9, the table-reset change (section *Table-reset change*), which every delivered design carries. Each
grade is handed over as GDS, a LEF abstract, Liberty views at the slow (SS) and fast (FF) corners, the gate
netlist, the extracted parasitics and an SDC for each mode (``func`` and ``shift``) and corner. ``make
eco-handoff`` builds the base layout and both ECO layouts and writes the whole set of the 850 MHz grade into
``build/handoff_table_reset/``, and ``make GRADE=1000 eco-handoff`` that of the 1 GHz grade into
``build/handoff_1000_table_reset/``. The LEF and the two Liberty views of each grade are also kept in the
repository, in ``handoff/`` (850 MHz) and ``handoff/1000/`` (1 GHz), written from the table-reset ECO layouts.
``make ECO=table_reset handoff-views``, with ``GRADE=1000`` for the 1 GHz grade, refreshes them and the pin table
below from a build, and the ECO's sign-off fails when they differ from the views of the layout it judges. The two grades' LEF
abstracts are identical, and ``make footprint-check`` compares them, so the placement, pins, layers and supply
given below hold for both grades. The abstract is the same as in releases 1.1 to 1.4, and ``make ECO=errctl
footprint-check-base`` compares each grade's ERRCTL ECO LEF with its base layout's (``ECO=table_reset``, the
table-reset ECO's with the ERRCTL ECO's).

Unless a figure names another run, the figures of this document come from the views check and the view writer run on
the two layouts of release 1.4, which release 1.5 keeps, the layouts that the views in ``handoff/`` and
``handoff/1000/`` were written from. Where the grades differ, both figures are given.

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
leaves 45.0 ps (850 MHz) and 35.5 ps (1 GHz) of hold slack at FF for ``lite_clk`` arriving after ``clk``, and
50.4 ps and 59.0 ps for ``lite_clk`` arriving before it. Setup leaves at least 231.3 ps (850 MHz) and 199.4 ps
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
     - 193.9 to 254.0 ps
     - 40.2 ps
     - 211.8 ps
   * - ``clk``
     - SS
     - 1 GHz
     - 174.3 to 223.3 ps
     - 31.4 ps
     - 192.1 ps
   * - ``clk``
     - FF
     - 850 MHz
     - 117.5 to 152.2 ps
     - 20.2 ps
     - 124.9 ps
   * - ``clk``
     - FF
     - 1 GHz
     - 105.6 to 136.2 ps
     - 16.1 ps
     - 113.3 ps
   * - ``lite_clk``
     - SS
     - 850 MHz
     - 233.5 to 245.0 ps
     - 11.5 ps
     - 239.8 ps
   * - ``lite_clk``
     - SS
     - 1 GHz
     - 213.6 to 226.0 ps
     - 11.3 ps
     - 220.3 ps
   * - ``lite_clk``
     - FF
     - 850 MHz
     - 137.1 to 143.1 ps
     - 6.2 ps
     - 140.0 ps
   * - ``lite_clk``
     - FF
     - 1 GHz
     - 126.1 to 132.7 ps
     - 6.1 ps
     - 129.3 ps

``rst_n`` and ``lite_rst_n`` are active low and synchronous to their own clock, and each must be held low for at
least two cycles of it. Either may be asserted alone.

* While ``rst_n`` is low the streams are idle (``res_tready``, ``lvl_tvalid``, ``rec_tvalid`` and ``cost_valid``
  low), blocks in flight are dropped, and AXI4-Lite accesses to ``STATUS`` or a table entry are answered with
  SLVERR. ``ID``, ``CTRL``, ``ERRCTL``, ``STATUS.framing_error`` and the table contents are kept, so a stream
  stopped at a framing error stays stopped through a core reset. ``ERRCTL`` is served during the reset, so
  ``stop_on_error`` can be cleared then.
* While ``lite_rst_n`` is low the AXI4-Lite slave drops any access, and ``CTRL``, ``ERRCTL`` and
  ``STATUS.framing_error`` are cleared. A block already accepted completes. The master must hold every ``valid``
  low, as AXI4 requires of ARESETn.
* The cost tables have no reset. They keep their contents through both resets and are undefined after power-up.

Software sequence
-----------------

#. After power-up, with ``CTRL.enable`` at 0, write the 26 table entries (0x100 to 0x164).
#. To stop the stream at a framing error, write 1 to ``STATUS.framing_error`` and then set
   ``ERRCTL.stop_on_error``. The order matters, because the stream stops whenever both bits are 1, so a
   ``framing_error`` left over from an earlier block would stop it at once.
#. Set ``CTRL.enable``. The block then accepts residual blocks.
#. To change the tables, clear ``CTRL.enable``, wait until ``STATUS.idle`` reads 1, write the entries and set
   ``CTRL.enable`` again. A table write at any other time, or while ``rst_n`` is low, is answered with SLVERR and
   changes nothing.
#. ``STATUS.framing_error`` reports a block whose ``res_tlast`` disagreed with its header. Write 1 to clear it.
#. With ``ERRCTL.stop_on_error`` set, a framing error stops the stream. The erroneous block and every block
   already started complete, and no later block starts. Read what is needed (``STATUS.idle`` reads 1
   once the started blocks have left), then write 1 to ``STATUS.framing_error``, or 0 to
   ``ERRCTL.stop_on_error``, to let the waiting block start.
#. ``lite_rst_n`` clears ``CTRL`` and ``ERRCTL`` but not the tables, so after it repeat steps 2 and 3.

``ERRCTL`` exists in the ECO build, from release 1.4 on (section *ERRCTL change*). The registers and the outcome of accesses that
meet are tabled in the interface description, sections *Registers*, *Reset behaviour* and *Contention*, and the
specification, section *Starting and stopping*, gives the stop and the restart cycle by cycle.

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
the budget less the same arrivals. The arrivals differ by 77 to 109 ps between the corners, so each SDC
holds for its own corner and grade only, and the files must be written again whenever the layout changes.

The reference registers of the two layouts of release 1.3 and their clock arrivals, from ``make handoff`` and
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
     - ``u_cost.entry_total[1][6]``
     - 213.697 to 251.573 ps
     - ``u_axil.rdata_q[0]``
     - 224.076 to 257.824 ps
   * - ``func``
     - SS
     - 1 GHz
     - ``g_lane[2].u_lane.decode_cost_q[14]``
     - 189.394 to 223.798 ps
     - ``u_axil.state_q[1]``
     - 206.973 to 235.549 ps
   * - ``func``
     - FF
     - 850 MHz
     - ``u_tables.entry_q[0][0]``
     - 127.425 to 147.159 ps
     - ``u_axil.rdata_q[29]``
     - 131.268 to 150.034 ps
   * - ``func``
     - FF
     - 1 GHz
     - ``g_lane[3].u_lane.select_tag_q[6]``
     - 112.354 to 131.569 ps
     - ``u_axil.rdata_q[16]``
     - 120.608 to 139.218 ps
   * - ``shift``
     - SS
     - 850 MHz
     - ``u_level.map0[29]``
     - 218.422 to 255.871 ps
     - ``u_axil.addr_q[0]``
     - 225.721 to 258.009 ps
   * - ``shift``
     - SS
     - 1 GHz
     - ``spare_r3c5_sdfhx1_clk_1``
     - 193.867 to 225.926 ps
     - ``u_axil.addr_q[6]``
     - 207.287 to 236.205 ps
   * - ``shift``
     - FF
     - 850 MHz
     - ``u_level.u_hdr_queue.entry[3][2]``
     - 128.527 to 148.633 ps
     - ``u_axil.addr_q[3]``
     - 131.582 to 149.103 ps
   * - ``shift``
     - FF
     - 1 GHz
     - ``u_level.u_hdr_queue.filled[2]``
     - 113.399 to 132.074 ps
     - ``u_axil.bvalid_q``
     - 121.744 to 137.617 ps

``make handoff-sdc-check`` times the hand-off netlist and SPEF at each corner twice, once under the project's SDC
and once under the hand-off SDC in a session that reads nothing else. The block's worst setup and hold slack, and
the worst setup and hold slack of the paths from or to each of the 592 ports, must agree within 1 ps. On both
layouts of release 1.3 every figure agreed within 0.001 ps.

The table gives, in ps, the worst slack under the hand-off SDC beside the sign-off command's own figure for the
same layout (whole sign-off run of each grade of release 1.3).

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
     - 31.781
     - 31.781
     - 33.718
     - 33.718
   * - ``func``
     - SS
     - hold
     - 43.755
     - 43.755
     - 45.429
     - 45.429
   * - ``func``
     - FF
     - setup
     - 308.753
     - 308.750
     - 189.660
     - 188.814
   * - ``func``
     - FF
     - hold
     - 17.044
     - 17.044
     - 17.218
     - 17.218
   * - ``shift``
     - SS
     - setup
     - 6,412.193
     - 6,417.672
     - 6,524.422
     - 6,526.224
   * - ``shift``
     - SS
     - hold
     - 51.283
     - 43.755
     - 53.974
     - 45.429
   * - ``shift``
     - FF
     - setup
     - 6,666.766
     - 6,668.238
     - 6,718.941
     - 6,718.600
   * - ``shift``
     - FF
     - hold
     - 17.358
     - 17.044
     - 19.201
     - 17.218

In ``shift`` the scan enable holds the test enable of every clock gate at 1, and the timer passes no rising edge
through an ICG cell that is held so. 9,315 of the 9,829 register clock pins then get no rising edge and their
registers are untimed under either SDC. The ``shift`` figures above leave them out, and the ``shift`` reference
registers are taken from the 514 registers that the clock gates do not drive, among them the 114 spare
flip-flops.

The hand-off SDC is timed in a plain session, which reads the kit's Liberty files, the hand-off netlist, SPEF and
SDC and nothing else. In ``func`` its setup at SS and its hold at SS and FF are exactly the figures of sign-off in
both grades, because the hand-off SPEF is extracted with the vias' resistances as sign-off extracts it. Hold at SS,
which read 1.7 ps high on the layout of release 1.1, now agrees as well.

Setup at FF differs by 0.003 ps (850 MHz) and 0.846 ps (1 GHz). It is set by the input path from ``lvl_tready``, and
the difference lies in the reference register. On the hand-off netlist and SPEF the timer finds a different ``clk``
register nearest the mean than in the flat timing of the views check, whose worst port figures agree with sign-off's
within 0.01 ps. In the 850 MHz grade the arrivals at the two registers differ by 1.18 to 1.20 ps at SS and by less
than 0.01 ps at FF. In the 1 GHz grade they differ by 0.31 to 0.33 ps at SS and 0.84 to 0.85 ps at FF. The slack of
every ``clk`` port under the hand-off SDC is shifted by that amount against the flat timing, in either direction. At
SS the block's worst setup and hold slacks are set by paths between registers and do not move. The ``lite_clk`` ports
agree with the flat timing within 0.001 ps. The chip should therefore keep 1.3 ps of margin on the paths through the
block's ``clk`` ports when it times them from the hand-off set.

In ``shift`` sign-off also times the 9,315 registers behind the clock gates that the plain session leaves
untimed, so its figures differ by up to 8.5 ps. Its hold in ``shift`` is that of ``func`` at each corner.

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
layout the setup of ``res_tuser[3:0]`` passes through them. The writer added 27.2 to 37.5 ps to it at SS and 15.6
to 16.7 ps at FF, and found no other port affected. In the 1 GHz layout the hold of ``res_tuser[3]`` passes through
them, and the writer added 2.4 ps to it at SS and 0.3 ps at FF. No other port's timing in that layout changed by
more than 0.05 ps without these arcs.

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
     - 123.7 / 124.5
     - 82.1 / 80.2
     - 465.6 / 468.2
     - 392.4 / 394.0
     - 10.4 worse (``res_tuser[0]`` hold)
   * - ``lvl_``
     - SS
     - 850 MHz
     - 96.5 / 97.7
     - 87.3 / 76.9
     - 532.8 / 535.0
     - 339.8 / 341.3
     - 10.4 worse (``lvl_tready`` hold)
   * - ``rec_``
     - SS
     - 850 MHz
     - 212.6 / 213.5
     - 61.5 / 59.4
     - 451.8 / 454.0
     - 332.6 / 334.0
     - 2.4 worse (``rec_tdata[6]`` setup)
   * - ``cost_``
     - SS
     - 850 MHz
     - 152.1 / 152.9
     - 68.2 / 59.4
     - 465.7 / 468.1
     - 343.8 / 345.1
     - 8.8 worse (``cost_ready`` hold)
   * - ``axil_``
     - SS
     - 850 MHz
     - 603.5 / 602.8
     - 49.6 / 49.5
     - 450.0 / 450.4
     - 343.4 / 343.3
     - 8.5 worse (``axil_bready`` hold)
   * - ``res_``
     - FF
     - 850 MHz
     - 374.2 / 375.6
     - 28.9 / 27.0
     - 252.1 / 254.6
     - 215.9 / 217.5
     - 8.4 worse (``res_tuser[0]`` hold)
   * - ``lvl_``
     - FF
     - 850 MHz
     - 308.7 / 310.2
     - 40.9 / 36.5
     - 275.2 / 277.5
     - 186.9 / 188.6
     - 4.4 worse (``lvl_tready`` hold)
   * - ``rec_``
     - FF
     - 850 MHz
     - 398.4 / 399.8
     - 29.2 / 26.9
     - 237.4 / 239.7
     - 181.9 / 183.5
     - 2.5 worse (``rec_tlast`` setup)
   * - ``cost_``
     - FF
     - 850 MHz
     - 348.8 / 350.4
     - 32.1 / 27.1
     - 243.5 / 245.8
     - 188.4 / 190.2
     - 4.9 worse (``cost_ready`` hold)
   * - ``axil_``
     - FF
     - 850 MHz
     - 815.7 / 815.4
     - 17.0 / 17.0
     - 240.3 / 240.5
     - 189.7 / 189.5
     - 3.7 worse (``axil_bready`` hold)
   * - ``res_``
     - SS
     - 1 GHz
     - 70.5 / 68.9
     - 85.3 / 80.7
     - 442.4 / 443.9
     - 362.6 / 363.1
     - 16.2 worse (``res_tuser[1]`` hold)
   * - ``lvl_``
     - SS
     - 1 GHz
     - 48.9 / 49.3
     - 58.0 / 57.3
     - 466.8 / 468.2
     - 350.1 / 350.7
     - 1.6 worse (``lvl_tuser[9]`` setup)
   * - ``rec_``
     - SS
     - 1 GHz
     - 124.6 / 119.2
     - 53.5 / 52.6
     - 475.1 / 476.4
     - 329.2 / 329.8
     - 5.5 worse (``rec_tready`` setup)
   * - ``cost_``
     - SS
     - 1 GHz
     - 49.7 / 50.2
     - 69.4 / 63.8
     - 432.4 / 433.9
     - 345.7 / 346.3
     - 5.6 worse (``cost_ready`` hold)
   * - ``axil_``
     - SS
     - 1 GHz
     - 333.5 / 332.7
     - 62.4 / 62.3
     - 439.2 / 439.8
     - 342.9 / 342.7
     - 5.4 worse (``axil_bready`` hold)
   * - ``res_``
     - FF
     - 1 GHz
     - 284.0 / 281.8
     - 29.7 / 28.3
     - 232.5 / 233.5
     - 198.0 / 198.4
     - 8.5 worse (``res_tuser[1]`` hold)
   * - ``lvl_``
     - FF
     - 1 GHz
     - 188.8 / 188.9
     - 29.3 / 28.8
     - 247.9 / 248.6
     - 190.5 / 190.9
     - 0.9 worse (``lvl_tuser[4]`` latest output)
   * - ``rec_``
     - FF
     - 1 GHz
     - 272.4 / 270.0
     - 26.2 / 25.6
     - 246.8 / 247.7
     - 178.6 / 179.0
     - 2.4 worse (``rec_tready`` setup)
   * - ``cost_``
     - FF
     - 1 GHz
     - 199.8 / 200.3
     - 30.6 / 26.5
     - 225.4 / 226.3
     - 186.1 / 186.5
     - 4.1 worse (``cost_ready`` hold)
   * - ``axil_``
     - FF
     - 1 GHz
     - 505.4 / 500.7
     - 19.3 / 19.2
     - 230.0 / 230.2
     - 186.4 / 186.2
     - 4.8 worse (``axil_wvalid`` setup)

The output arrivals count from the clock edge at the input of the clock port's driver. No view shows a port more
than 1.8 ps better than the flat timing. The output arrivals of the ``clk`` ports differ by up to 2.8 ps (850 MHz)
and 1.6 ps (1 GHz) because of the net behind the ``clk`` pin, which the view presents as a lumped load. The
difference nearly vanishes on the ``lite_clk`` ports, whose pin net is short. Every larger difference makes the view
pessimistic. The largest, on the hold of a few inputs, come from cells whose early delay the layout tool and
sign-off's timer compute differently.

Power and IR drop
-----------------

These figures come from the whole sign-off run of each grade's layout of release 1.3 (run record *Release 1.3: spare
cells*), on the workload test in the ``func`` mode at the typical corner, which runs 7,281 cycles
(``+test=workload``, 8,562 ns at 850 MHz, and ``+test=workload,period_ns=1.000``, 7,281 ns at 1 GHz). Each SRAM
is charged the power of its typical Liberty view and the specification's analysis power of 2 mW for each 64x64
macro and 5 mW for each 64x256 macro on top.

.. list-table::
   :header-rows: 1

   * - Quantity
     - 850 MHz
     - 1 GHz
   * - power of the block
     - 57.2 mW
     - 62.7 mW
   * - of which the standard cells
     - 22.1 mW (sequential 10.7, combinational 5.8, clock network 5.6)
     - 26.2 mW (sequential 12.6, combinational 7.1, clock network 6.4)
   * - of which the SRAM macros (estimate)
     - 35.1 mW (9.1 mW from the typical views, 26.0 mW of the specification's analysis power)
     - 36.5 mW (10.5 mW from the typical views, 26.0 mW of the specification's analysis power)
   * - static drop on ``VDD``
     - 0.99% (6.9 mV of 0.70 V)
     - 1.16% (8.1 mV of 0.70 V)
   * - static drop on ``VSS``
     - 0.72% (5.1 mV)
     - 0.78% (5.4 mV)

The drop is the block's own, with ideal supplies on its ten M9 straps of each rail. The drop of the chip's grid
down to those straps adds to it. For the specification's 3% a rail to hold at the block's cells, the chip's share
is at most 2.00% on ``VDD`` and 2.27% on ``VSS`` for the 850 MHz grade, and 1.84% and 2.22% for the 1 GHz grade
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
     - 650 each
   * - 14
     - ``clk``
     - 642
   * - 15
     - ``lite_clk``
     - 77

The chains hold 9,819 flip-flops in all: the 9,705 of the design and the 114 spare flip-flops (110 on ``clk``
chains, 4 on the ``lite_clk`` chain). In the ECO layouts one of the ``lite_clk`` spares holds
``ERRCTL.stop_on_error``, and the chains are those of the base layouts. In the ``shift`` mode both clocks run at 100 MHz.

Spare cells
-----------

Each grade's layout holds 1,214 spare cells for a metal-only ECO: 55 clusters of 22 cells, and 4 more flip-flops
on ``lite_clk``, 148.2 um2 in all (specification, section *Spare cells*, gives the plan and its reasons). In the
delivered layouts, 33 of them in each grade carry the ``ERRCTL`` and table-reset changes (sections *ERRCTL
change* and *Table-reset change*), and the other 1,181 carry no function. The clusters stand on a grid of 9 columns at x = 19.1 + 21.6 k um and 7 rows at y = 10.53 +
18.9 j um, one cluster at each grid point outside the SRAM macros (the level banks cover 8 of the 63 points), in
the same places in both grades. A cluster is named by its grid row and column, ``spare_r<j>c<k>``, and its cells
``spare_r<j>c<k>_<cell>_<n>``, for instance ``spare_r3c4_nand2x1_0``; ``build/flow/spare_clusters.txt`` (written by
the spare-cell stage) lists each cluster's grid point and placed box.

.. list-table::
   :header-rows: 1

   * - Cells of each cluster (all RVT)
     - Inputs of an unused cell tied to
   * - 2 INVx1, 1 INVx2, 2 NOR2x1, 1 AOI21x1, 1 AOI22x1, 1 OR2x2, 1 XOR2x1, 1 XNOR2x1, 1 AO22x1 (the multiplexing
       cell), 1 BUFx2, 1 BUFx4
     - the cluster's ``spare_r<j>c<k>_lo`` net, driven by its TIELOx1
   * - 2 NAND2x1, 1 OAI21x1, 1 OAI22x1, 1 AND2x2
     - the cluster's ``spare_r<j>c<k>_hi`` net, driven by its TIEHIx1
   * - 2 SDFHx1 on ``clk`` (``..._sdfhx1_clk_0`` and ``_1``); in ``spare_r6c3`` and ``spare_r6c4``, next to the
       register slave, 2 more on ``lite_clk`` (``..._sdfhx1_lite_clk_0`` and ``_1``)
     - D to the ``_lo`` net; SE from ``scan_en``; SI and QN on a scan chain

The outputs of unused gates are unconnected. The spare flip-flops hang on the built trees of their clocks, not
behind a clock gate, and are stitched on the chains of their clock by place, so their clock pins and scan
connections are already routed. All spare cells are fixed in place, and the gates and tie cells are dont_touch.

An ECO uses them so:

* Take the cells from the clusters nearest the change. A register in the block lies at most 26.2 um (x plus y)
  from a cluster's centre (``make spare-check``, which also lists each unit's farthest register).
* A gate: move each input that the change needs from the tie net to its new net, and connect its output. Inputs
  that the change does not need stay tied. An inverter with the AO22x1 makes a 2:1 multiplexer.
* A flip-flop: move D from the tie net to the new logic, and add the new loads to its QN net. SDFHx1 has only an
  inverting output, so a register that needs the true value takes it through a spare inverter. QN keeps driving
  the next scan input, and SE, SI and CLK stay as they are, so the chain order and the clock tree do not change.
  With ``scan_en`` low the flip-flop loads D on the rising edge of its clock.
* Timing repair on the change uses the clusters' buffers (BUFx2 and BUFx4) and inverters by hand, since the
  flow's own repair would add new cells.
* Clear dont_touch on the cells taken, and route only the nets that changed. The base layers stay as they are.
* Write the hand-off set again after the change (``make eco-handoff`` writes the table-reset ECO's). The hand-off SDCs count the port budgets from
  a reference register on the routed tree, which may be a spare flip-flop.

The hand-off set of releases 1.4 and 1.5 was written again from the ECO layouts. In it the ``shift`` reference of the 1 GHz
grade at SS is still a spare flip-flop (``spare_r3c5_sdfhx1_clk_1``).

``make spare-check`` reads the final layout and its netlist and checks the plan: every cluster present with its
mix, every spare flip-flop clocked from its tree and on a chain, and none in a placement blockage. It reads the
patches of an ECO layout as well, in order (with ``ECO=table_reset``, ``eco/errctl_850.tsv`` and
``eco/table_reset_850.tsv``). Every spare that a patch uses must be connected as the patch says, every other
spare input must be tied, and no other spare output may be loaded (a flip-flop's output only on its chain). It reports count and area by kind and by
region, and the spares in use by the patches and those left.

ERRCTL change
-------------

The ECO adds ``ERRCTL`` at 0x014 (RW, cleared by ``lite_rst_n``). Its bit 0, ``stop_on_error``, stops the stream at
a framing error. When the bit is 1 from the ``clk`` edge before the one that transfers the erroneous beat, no block
after the erroneous one starts while the bit and ``STATUS.framing_error`` are both 1. This makes the register map
revision 2, with ``ID`` unchanged. A revision 1 part (the base design, release 1.3 and earlier) answers a read of
0x014 with SLVERR, and a processor that takes a read error response as an external abort faults in the probe
itself, so a driver that probes for ``ERRCTL`` needs an SoC that returns error responses to software.

The RTL and bench change is ``eco/errctl.patch``, which ``make eco-copy`` applies to a copy of ``rtl/`` and ``tb/``
in ``build/eco/errctl/``; ``rtl/`` itself stays the base design. On the layouts the change is made with spare cells
and metal alone. ``scripts/eco_patch.py`` builds it from registers and ports that both base layouts keep and writes
one patch for each grade, ``eco/errctl_850.tsv`` and ``eco/errctl_1000.tsv``. A patch names each spare it uses, the
new net of each pin and the pins cut from their old nets. The 30 gates are taken from the nearest free spares, from
seven clusters near the register slave and the writer (eight in the 1 GHz grade), and a gate that stands in for
a smaller one keeps its unused inputs tied. ``stop_on_error`` is held by ``spare_r6c4_sdfhx1_lite_clk_1``, a
``lite_clk`` spare flip-flop next to the register slave, which stays on its scan chain and its clock tree. No
buffer, XOR or ``clk`` flip-flop spare is used. The spares of each kind in use and left after the change are the
following (``make spare-check``).

.. list-table::
   :header-rows: 1

   * - Kind
     - 850 MHz, in use
     - 850 MHz, left
     - 1 GHz, in use
     - 1 GHz, left
   * - AND and OR
     - 8
     - 102
     - 8
     - 102
   * - AOI and OAI
     - 6
     - 214
     - 8
     - 212
   * - NAND2 and NOR2
     - 12
     - 208
     - 10
     - 210
   * - inverters
     - 2
     - 163
     - 2
     - 163
   * - multiplexing (AO22x1)
     - 2
     - 53
     - 2
     - 53
   * - flip-flops on ``lite_clk``
     - 1
     - 3
     - 1
     - 3
   * - all spares
     - 31
     - 1,183
     - 31
     - 1,183

The base layout of each grade is the one that ``make`` builds from the sources, which is release 1.3's layout bit
for bit. ``make eco-layout`` builds it into ``build/flow/`` (``build/flow_1000/`` with ``GRADE=1000``) and then the
ECO layout into ``build/eco/errctl/flow/`` (``flow_1000/``): the ECO stage writes the grade's patch again from the
base layout, fails when it differs from the committed one, applies it and routes again only the nets that it
touches, and the final layout is written from that stage. The base build folder is left as it is. ``make ECO=errctl
TARGET`` runs any later target (``gds``, ``views``, ``handoff``, the checks) on the ECO layout. The change is
checked by the following targets, all of which ``make signoff`` runs.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``make ECO=errctl spare-check``
     - checks the spares of the ECO layout against the patch (section *Spare cells*)
   * - ``make ECO=errctl spare-check-patch-fails``
     - shows that the spare check rejects the ECO layout against a patch with one of its spare gates left out
   * - ``make ECO=errctl footprint-check-base``
     - compares the ECO layout's LEF with the base layout's
   * - ``make ECO=errctl mask-list``
     - lists the GDS layers whose shapes differ from those of the base layout's GDS, and fails on a moved cell or
       on a layer that is neither metal nor via
   * - ``make ECO=errctl mask-list-fails``
     - shows that the mask list rejects a GDS with a cell moved and a shape on the Active layer
   * - ``make eco-copy-fails``
     - shows that the RTL patch does not apply to sources with one changed line

The ECO has a sign-off configuration of its own in each grade (``signoff/kodiak_rdoq_errctl.toml``,
``signoff/kodiak_rdoq_1000_errctl.toml``), with the grade's limits, the copy's design description and the ERRCTL
bench. Its ``[frozen]`` table holds the ECO layout to the base layout: it keeps the base layers, ports, pins, pin
order, outline and clock tree and leaves V7, M8, V8 and M9 unchanged. Its goals are the ECO's own targets (no cell
added, removed, moved or resized, and hold of at least +12.4 ps at FF). The frozen check passes in both grades with
the following figures.

.. list-table::
   :header-rows: 1

   * - Frozen check
     - 850 MHz
     - 1 GHz
   * - cells added, removed, moved or resized
     - 0
     - 0
   * - nets routed again
     - 70
     - 68

``make ECO=errctl mask-list`` compares the GDS of the ECO layout with that of the base layout, layer by layer. In
both grades every cell placement is identical (169,252 in the 850 MHz layout and 175,065 in the 1 GHz layout), and
13 masks differ, M1 to M7 and V1 to V6. Every other layer, the base layers and V7 to M9 included, is unchanged. The
shape counts of the changed layers are the following (``build/eco/errctl/flow/reports/mask_list.txt`` and
``build/eco/errctl/flow_1000/reports/mask_list.txt``).

.. list-table::
   :header-rows: 1

   * - Layer
     - 850 MHz, release 1.3
     - 850 MHz, release 1.4
     - 850 MHz, added
     - 850 MHz, removed
     - 1 GHz, release 1.3
     - 1 GHz, release 1.4
     - 1 GHz, added
     - 1 GHz, removed
   * - M1
     - 263,878
     - 263,911
     - 152
     - 119
     - 277,928
     - 277,958
     - 124
     - 94
   * - V1
     - 2,374,004
     - 2,374,037
     - 152
     - 119
     - 2,388,054
     - 2,388,084
     - 124
     - 94
   * - M2
     - 911,471
     - 911,688
     - 691
     - 474
     - 951,772
     - 951,949
     - 567
     - 390
   * - V2
     - 337,594
     - 337,708
     - 244
     - 130
     - 349,468
     - 349,561
     - 203
     - 110
   * - M3
     - 690,506
     - 690,884
     - 669
     - 291
     - 716,316
     - 716,647
     - 611
     - 280
   * - V3
     - 117,237
     - 117,367
     - 171
     - 41
     - 121,636
     - 121,758
     - 171
     - 49
   * - M4
     - 251,765
     - 252,095
     - 451
     - 121
     - 264,839
     - 265,173
     - 430
     - 96
   * - V4
     - 67,520
     - 67,602
     - 111
     - 29
     - 70,745
     - 70,828
     - 95
     - 12
   * - M5
     - 132,238
     - 132,539
     - 381
     - 80
     - 146,058
     - 146,347
     - 317
     - 28
   * - V5
     - 32,208
     - 32,278
     - 84
     - 14
     - 35,689
     - 35,752
     - 67
     - 4
   * - M6
     - 54,621
     - 54,741
     - 145
     - 25
     - 63,228
     - 63,349
     - 131
     - 10
   * - V6
     - 20,531
     - 20,541
     - 12
     - 2
     - 22,393
     - 22,411
     - 20
     - 2
   * - M7
     - 18,770
     - 18,785
     - 18
     - 3
     - 21,723
     - 21,750
     - 30
     - 3

Table-reset change
------------------

Every delivered design holds a table write and its acknowledge off at a ``clk`` edge where ``rst_n`` was sampled
low at the edge before. The slave learns of a core reset one edge late, through the registered ``core_reset``, so
a request that it still holds at the first edge after ``rst_n`` rises is answered with SLVERR and writes nothing,
as section *Reset behaviour* of the interface description gives. No register, port or timing arc changes. A part
without the change (the base design, and the ERRCTL ECO of releases 1.4 and 1.5) writes the entry when ``rst_n``
is sampled low at exactly the fourth and fifth ``clk`` edges after the ``lite_clk`` edge that accepted the write,
and still answers SLVERR, so a driver for such a part writes the entry again after a core reset that ends a table
write with SLVERR.

The RTL and bench change is ``eco/table_reset.patch``, which ``make eco-copy`` applies after ``eco/errctl.patch``
to a second copy in ``build/eco/table_reset/``. In ``rdoq_tables.sv`` the entries' clock-gate enable and the
acknowledge register's next state are gated with the complement of ``core_reset_q``. On each layout this takes
two spare AND gates, each fed by the old net and by ``core_reset_q``'s QN, with the clock gate's ENA pin and the
acknowledge register's D pin moved to the gates' outputs. ``scripts/eco_patch_table_reset.py`` writes the patch
from the start layout, ``eco/table_reset_<design>.tsv``, and ``make ECO=table_reset`` (with ``GRADE=1000`` or
``VARIANT``) builds the ECO layout into ``build/eco/table_reset/``.

.. list-table::
   :header-rows: 1

   * - Design
     - Start layout
     - Entry clock enable
     - Acknowledge
   * - 850 MHz
     - ERRCTL ECO
     - ``spare_r4c4_and2x2_0``
     - ``spare_r5c4_and2x2_0``
   * - 1 GHz
     - ERRCTL ECO
     - ``spare_r4c4_and2x2_0``
     - ``spare_r4c4_ao22x1_0`` (B1 and B2 tied low)
   * - Compact derivative
     - release 1.6
     - ``spare_r4c4_and2x2_0``
     - ``spare_r4c3_and2x2_0``
   * - Eight-lane derivative
     - release 1.8
     - ``spare_r5c4_and2x2_0``
     - ``spare_r5c4_ao22x1_0`` (B1 and B2 tied low)

Compact derivative
------------------

``kodiak_rdoq_compact`` is the 850 MHz block with register map revision 2 in a smaller outline of 181.44 x 120.96
um (21,947 um2, 79.6% of the grades'), for a tighter slot in the encoder core (specification, section *Compact
derivative*). Its function, ports, registers, clocks, port budgets, modes and test are those of the 850 MHz grade's
``ERRCTL`` ECO, and every section above holds for it, except where this section says otherwise. Here ``ERRCTL`` is
synthesized logic, so of its spare cells only the two of the table-reset change are in use.

``make VARIANT=compact eco-handoff`` builds its layout and the table-reset ECO layout and writes the hand-off set
(GDS, LEF, SS and FF Liberty, netlist, SPEF, an SDC for each mode and corner) into
``build/handoff_compact_table_reset/`` (``make VARIANT=compact handoff`` writes that of the layout without the ECO into
``build/handoff_compact/``). Its LEF and Liberty views are kept in ``handoff/compact/``, and ``make VARIANT=compact
ECO=table_reset handoff-views`` refreshes them and the pin table below from a build. The ECO's sign-off
configuration (``signoff/kodiak_rdoq_compact_table_reset.toml``) fails when they differ from the views of the layout it judges.

Placement. The rules of section *Placement* hold: orientation R0, the origin's x on a multiple of 0.064 um, and a
2.5 um halo on every edge. The abstract differs from the grades' in outline, pin positions and supply straps, so the
derivative takes a slot of its own and does not replace a grade in place.

Pins. Every port keeps its edge, layer, shape and order, and the pins move along their edges with the outline
(specification, section *Compact derivative*). The table is queried from ``handoff/compact/kodiak_rdoq.lef``.

.. include:: integration_pins_compact.rst

Supply. The mesh has the grades' pitches and positions from the origin, and fewer straps:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width
     - Position
     - Extent
   * - M9
     - 9 ``VSS``, 9 ``VDD``
     - 1.6 um
     - ``VSS`` at x = 2.28 + 21.504 k um, ``VDD`` at x = 5.48 + 21.504 k um
     - y = 1.071 to 119.889 um
   * - M8
     - 17 ``VSS``, 16 ``VDD``
     - 0.544 um
     - ``VSS`` at y = 1.808 + 7.168 k um, ``VDD`` at y = 5.392 + 7.168 k um (lower edges)
     - x = 2.156 to 179.112 um at most

Spare cells. 51 clusters of the grades' mix stand on a grid of 9 columns at x = 19.1 + 19.278 k um and 7 rows at
y = 10.26 + 16.74 j um. The level banks cover columns 7 and 8 of rows 0 to 2 and 4 to 6, which have no cluster.
The ``lite_clk`` spare flip-flops are in ``spare_r6c3`` and ``spare_r6c4``. That makes 1,126 spare cells and 137.5
um2, and a register lies at most 20.7 um (x plus y) from a cluster's centre (``make VARIANT=compact spare-check``).
The names follow section *Spare cells*.

Figures. The whole sign-off run of the derivative's configuration in release 1.6 gave the following. The port
budgets, modes and limits are the 850 MHz grade's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz grade (release 1.5)
     - Compact derivative
   * - setup at SS, ``func``
     - +31.8 ps
     - +31.1 ps
   * - hold at FF
     - +16.9 ps
     - +16.0 ps
   * - register skew and latest register latency of ``clk`` at SS
     - 30.4 ps and 254.3 ps
     - 23.5 ps and 228.3 ps
   * - port registers of ``clk`` within their mean at SS
     - 24.4 ps
     - 16.0 ps
   * - power on the sustained workload, TT
     - 57.21 mW
     - 56.91 mW
   * - static drop, ``VDD`` and ``VSS``
     - 0.99% and 0.72%
     - 1.14% and 0.87%

The power and drop rest on the typical-only SRAM views, as in section *Estimates*.

Eight-lane derivative
---------------------

``kodiak_rdoq_x8`` is the 850 MHz block with register map revision 2 and eight lanes, for the higher-throughput
tier (specification, section *Eight-lane derivative*). A 32x32 block takes 128 cycles instead of 256, so the
residual and level streams can run at their full rate of one beat a cycle, and the latency from a 32x32 block's
last residual to its cost is at most 152 cycles (150 on the sustained workload). Its ports, registers, clocks, port
budgets, modes and test are those of the 850 MHz grade's ``ERRCTL`` ECO, and every section above holds for it,
except where this section says otherwise. The ``ID`` register reads ``0x4B52_0108``. ``ERRCTL`` is synthesized
logic, so of its spare cells only the two of the table-reset change are in use.

``make VARIANT=x8 eco-handoff`` builds its layout and the table-reset ECO layout and writes the hand-off set
(GDS, LEF, SS and FF Liberty, netlist, SPEF, an SDC for each mode and corner) into
``build/handoff_x8_table_reset/`` (``make VARIANT=x8 handoff`` writes that of the layout without the ECO into
``build/handoff_x8/``). Its LEF and Liberty views are kept in ``handoff/x8/``, and ``make VARIANT=x8
ECO=table_reset handoff-views`` refreshes them and the pin table below from a build. The ECO's sign-off
configuration (``signoff/kodiak_rdoq_x8_table_reset.toml``) fails when they differ from the views of the layout it judges.

Placement. The rules of section *Placement* hold: orientation R0, the origin's x on a multiple of 0.064 um, and a
2.5 um halo on every edge. The die is 255.15 x 170.10 um (43,401 um2), 1.58 times the grades', with its own outline,
pin positions and supply straps, so it takes a slot of its own.

Pins. Every port keeps its edge, layer, shape and order, and the pins move along their edges with the outline
(specification, section *Eight-lane derivative*). The table is queried from ``handoff/x8/kodiak_rdoq.lef``.

.. include:: integration_pins_x8.rst

Supply. The mesh has the grades' pitches and positions from the origin, and more straps:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width
     - Position
     - Extent
   * - M9
     - 12 ``VSS``, 12 ``VDD``
     - 1.6 um
     - ``VSS`` at x = 2.28 + 21.504 k um, ``VDD`` at x = 5.48 + 21.504 k um
     - y = 1.071 to 169.029 um
   * - M8
     - 24 ``VSS``, 23 ``VDD``
     - 0.544 um
     - ``VSS`` at y = 1.808 + 7.168 k um, ``VDD`` at y = 5.392 + 7.168 k um (lower edges)
     - x = 2.156 to 252.644 um at most

Spare cells. 87 clusters of the grades' mix stand on a grid of 11 columns at x = 19.1 + 22.464 k um and 9 rows at
y = 9.45 + 18.9 j um. The level banks cover columns 9 and 10 of rows 0 to 2 and 6 to 8, which have no cluster. The
``lite_clk`` spare flip-flops are in ``spare_r8c4`` and ``spare_r8c5``. That makes 1,918 spare cells and 233.6 um2,
and a register lies at most 27.8 um (x plus y) from a cluster's centre (``make VARIANT=x8 spare-check``). The names
follow section *Spare cells*.

Test. The chains keep the lengths and ports of section *Test*, but from release 1.8 their order follows the
built clock tree (specification, section *Eight-lane derivative*), so the spare flip-flops' neighbours on a chain
are those of that order and the scan chain report of a build (``scan_chains.txt``) gives each chain's first and
last flip-flop. An ECO that uses a spare flip-flop still keeps its SI and QN connections.

Power. The derivative's power goal is 114.4 mW on the sustained workload, the 850 MHz grade's energy per 32x32
block (17.22 nJ) over 128 cycles. The chip's supply must be sized for that, not for the grades' 70 mW.

Figures. The whole sign-off run of the derivative's configuration in release 1.8, on its new layout, gave the
following. The port
budgets, modes and limits are the 850 MHz grade's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz grade (release 1.5)
     - Eight-lane derivative
   * - setup at SS, ``func``
     - +31.8 ps
     - +30.2 ps
   * - hold at FF
     - +16.9 ps
     - +16.2 ps
   * - register skew and latest register latency of ``clk`` at SS
     - 30.4 ps and 254.3 ps
     - 30.3 ps and 275.0 ps
   * - port registers of ``clk`` within their mean at SS
     - 24.4 ps
     - 22.6 ps
   * - power on the sustained workload, TT; energy per 32x32 block
     - 57.21 mW; 17.22 nJ
     - 81.59 mW; 12.28 nJ
   * - static drop, ``VDD`` and ``VSS``
     - 0.99% and 0.72%
     - 0.89% and 0.87%

The power and drop rest on the typical-only SRAM views, as in section *Estimates*.

Estimates
---------

The SRAM macros have a typical view only, which the flow and sign-off derate by 10% early and late at SS and FF.
No port's worst path starts or ends at an SRAM at either corner in either grade (views check), so the port arcs and
checks of the views do not rest on the SRAM views. The block's internal paths through the SRAMs do, as do the
SRAMs' share of the power and the static drop, which take the power of the typical views plus the specification's
analysis power of 2 mW for each 64x64 macro and 5 mW for each 64x256 macro. These figures are estimates.
