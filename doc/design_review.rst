Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second
set of cases came later from a reading of the same two documents. Every case below was worked through the plan,
and the plan and the specification were changed where the case held. Each row names the testbench run (``+test=``)
or the flow run that covers it. The rows from R10 on come in the same way from a reading of the release 1.4 change
(register map revision 2). R15 is a failing case found on the delivered designs after release 1.8.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - An 8x16 horizontal block at eight lanes: strips 8 cycles apart make lane 7's decision at column 3 reach
       lane 0 of the next strip in one cycle, across the whole lane array.
     - high
     - Strips start every max(L, LANES + 1) cycles, and lane 0 reads the last lane's significance from a
       registered line history.
     - ``short_lines`` (8x16, 8x32, 4x32 horizontal, 16x8, 32x4 vertical) against the reference model; the
       choice-loop script shows the last lane reaches lane 0 only through the line-history register.
   * - R2
     - One lambda-scaled table set cannot serve blocks of QP 34 and QP 46 in one stream, since their squared
       steps differ 16-fold and the tables are written only while idle.
     - high
     - The distortion is normalized to squared quantization steps, so one table set of bin costs scaled by
       lambda over the squared step serves QP 4 to 63.
     - ``qpmix`` (QP 0 to 4, 22, 37, 49, 63 with one table load); the model's unit test at QP 63 in which one
       table entry moves a decision.
   * - R3
     - On a horizontal ramp VVC codes the sign of a +1 difference in a cheap context, while the plan charges a
       full sign rate.
     - medium
     - None. Carrying both neighbours' signs would double the loop state and the cost bus. The specification
       states that the sign rate takes no context.
     - The specification's rate model; the model's rate-function unit test.
   * - R4
     - Tables loaded, enable set, then ``rst_n`` alone in mid-traffic: with reset tables the next block is costed
       with zeros while ``CTRL.enable`` is still 1.
     - high
     - The tables have no reset and keep their contents through both resets.
     - ``core_reset``: core reset in mid-traffic, traffic resumed without reloading the tables, an access in the
       first cycle after the reset.
   * - R5
     - A 32x32 header with ``tlast`` on beat 64: counting to 128 swallows the next block and misreads its header.
     - medium
     - A block ends at ``tlast`` or at its count, whichever comes first; a short block is zero-filled; after a
       missing ``tlast`` beats are dropped through the next ``tlast``; either sets the framing error.
     - ``framing``.
   * - R6
     - ``rec_tready`` low holds the lanes' clock gates off, and a one-cycle ``rst_n`` never reaches the gated
       registers.
     - medium
     - Every clock gate in front of registers with a reset opens while that reset is low (the registers behind
       the gates that synthesis inserts have no reset), and each reset is at least two cycles wide.
     - ``core_reset``: a two-cycle core reset while ``rec_tready`` is low, then traffic that must match.
   * - R7
     - A table write lands while the last block's last lane still uses the tables.
     - medium
     - Idle means that every accepted block has had its ``cost_valid``; table writes are accepted only while
       idle with ``CTRL.enable`` at 0.
     - ``tables``: a table write in the first cycle that idle allows after a block, then blocks on the new
       tables.
   * - R8
     - 27 costs of 32 bits into one aligned column of selects overflow a lane stripe's horizontal tracks by up
       to 42%.
     - high
     - The three-way compares sit in stage C, one for each of the nine (previous choice, context) pairs; the
       loop is a 9:1 mux of three bits.
     - The global-route congestion report of the lanes at the trial placement; the choice-loop script.
   * - R9
     - The feed channel was both blocked and assigned the writer, the rotation and the stagger.
     - medium
     - A placement blockage strip 2 to 3 um deep along each macro pin edge only; the channel width is derived
       from its logic area beyond the strip.
     - The floorplan check script (keep-outs) and the placed utilization of the channel.
   * - C1
     - Residuals that arrive while ``CTRL.enable`` is 0 either fill a slot that the engine may not start, so
       idle never returns and every table write fails, or run on half-written tables when enable falls in
       mid-block.
     - high
     - ``CTRL.enable`` gates only the acceptance of a block's first beat, accepted blocks always complete, and
       a partly received block keeps the block busy.
     - ``enable``.
   * - C2
     - A table write in flight when one domain is reset is either lost with OKAY or hangs the bus, depending on
       how the handshake is built.
     - high
     - A four-phase level handshake. A table write cut by ``rst_n`` ends with SLVERR, or with OKAY only when its
       entry holds the new value (interface description, section *Reset behaviour*), and after either reset no
       new request is issued until the acknowledge is seen low.
     - ``table_reset``.
   * - C3
     - Two sentences of the plan gave opposite rules for an 8x8 block with ``tlast`` on beat 5.
     - medium
     - The specification keeps one rule: ``tlast`` or the count, whichever comes first.
     - ``framing``.
   * - R10
     - An 8x8 block ends early on beat 3 at a ``clk`` edge E that is also a ``lite_clk`` edge, and the next
       block's first beat is offered from E+1 on with ``stop_on_error`` at 1. The held pulse, set at E as the
       contention row on ``rst_n`` implies, refuses the edges E+1 and E+2. ``STATUS.framing_error`` is set at
       E+2 and, with the edge of delay that the interface gives ``CTRL.enable``, refuses first beats only from
       E+4, so a gate that applies the pulse beside that register takes the first beat at E+3.
     - high
     - Held for a gate built that way, not for the block. The writer's ready register takes the erroneous beat
       (in its own cycle, from ``tlast_early`` and ``tlast_missing``), the held pulse and ``STATUS.framing_error``
       together, so the pulse's two cycles reach the cycle in which the status bit acts at either phase. The
       specification gives the refused edges from E+1 on.
     - ``+test=stop`` of the ERRCTL testbench (early and missing ``res_tlast``, the next first beat 0 to 3 cycles
       later, back to back) and ``+test=random``; ``equiv`` and ``rtl`` of both patched layouts.
   * - R11
     - A gate that lowers ``res_tready`` in the erroneous beat's own cycle from ``res_tlast``. As a path from
       ``res_tlast`` to ``res_tready`` it has 25 ps at 1 GHz (1,000 ps less 470 ps in, 470 ps out and 35 ps of
       uncertainty) for the port buffers, the wires to the writer and the gates. It also refuses an 8x8 first
       beat that carries ``res_tlast``, which then waits until software clears ``stop_on_error`` although
       ``STATUS.framing_error`` reads 0.
     - medium
     - No fix. ``res_tready`` is the writer's ready register, so the term from ``res_tlast`` ends at a register,
       on an input path of 530 ps at 1 GHz, and it acts on the beat after the erroneous one: the erroneous beat
       was accepted in the cycle it was offered, with or without ``res_tlast`` on its first beat. The patched
       path into the ready register keeps +34.0 ps of setup at SS at 1 GHz and +128.4 ps at 850 MHz.
     - Sign-off ``slack`` of both patched layouts (+33.3 ps and +31.8 ps worst); ``+test=stop`` and
       ``+test=random`` of the ERRCTL testbench.
   * - R12
     - The testbench cannot check that ``STATUS.framing_error`` reads 1 "a few cycles" after the erroneous beat, or
       that a write of 0 to ``ERRCTL`` in the cycle of an error holds the next first beat "for a few cycles". After
       a clearing write at ``lite_clk`` edge L, "``res_tready`` can rise at the next ``clk`` edge" reads as a first
       acceptance at either L+1 or L+2.
     - low
     - The specification gives these once in ``clk`` edges, counted from the erroneous beat's edge E and from the
       ``lite_clk`` edge at which ``axil_bvalid`` rises.
     - ``+test=timing`` of the ERRCTL testbench: a first beat offered at each cycle from L-14 to L+8 around each
       opening and closing write, compared with the ``CTRL.enable`` writes and with L+2.
   * - R13
     - ``ID`` is the same in both revisions, so a driver finds ``ERRCTL`` by reading 0x014. On a revision 1 part
       that read ends with SLVERR, which a processor that treats a read error response as an external abort takes
       as a fault in the probe itself.
     - low
     - ``ID`` keeps its value, as the change asks. The integration notes state that the probe needs an SoC that
       returns error responses to software.
     - ``+test=timing`` of the ERRCTL testbench (``ID`` unchanged, SLVERR at 0x00C, 0x010 and other unmapped
       offsets); the integration notes, section *Release 1.4 change*.
   * - R14
     - The integration notes, section "Clocks and resets", still leave ``ERRCTL`` out of what ``lite_rst_n``
       clears and what ``rst_n`` keeps. Their software sequence neither clears ``STATUS.framing_error`` before
       ``stop_on_error`` is set nor sets the bit again after ``lite_rst_n``, so a driver that follows it stops at
       an old error or stops no more after an interface reset.
     - low
     - The integration notes take ``ERRCTL`` into both reset lists and the software sequence.
     - The integration notes, sections *Clocks and resets* and *Software sequence*; ``+test=resets`` of the
       ERRCTL testbench.
   * - R15
     - A table write accepted at ``lite_clk`` edge A with ``rst_n`` sampled low at A+4 and A+5 only, the shortest
       legal core reset, is answered with SLVERR but writes the entry at A+6. The slave sees the reset one edge
       late, through the registered ``core_reset``, so its request is still up at the first edge with ``rst_n``
       high, where the acknowledge has been cleared.
     - high
     - The entries' clock gate and the acknowledge are held off while the registered reset is 1, as a metal-only
       ECO on two spare cells of each delivered layout (``eco/table_reset.patch``). The base design (revision 1)
       and the ERRCTL ECO layouts of release 1.5 keep the fault.
     - ``+test=table_reset`` of the ECO's bench: a table write cut by a ``rst_n`` pulse of 2, 3 and 4 cycles
       starting at each edge from A+1 to A+10, with a table write in the first cycle after each pulse; ``make
       table-cut-fails`` shows the run failing on the unmended tables.

Notes that needed no fix: the level bank's single port serves full rate only with the read-out given priority,
which the specification states; at QP 4 a clipped BDPCM difference needs only half-scale residuals of opposite
sign, which the specification states and the ``clip`` case exercises; the plan's own register count at eight
lanes exceeds 50,000 cells, so the first synthesis decides ``LANES``; static IR drop meets 3% only with straps no
more than about 40 um apart, which the power grid follows.

Mutants that no test shows
--------------------------

The sign-off command's mutants check changes one bit of the RTL at a time. The changes below survive every run of
the testbench, and no input that the interface description allows makes them visible. Each but the last was tried
with the stimulus named in the last column. The last was drawn first in release 1.4, whose RTL change renumbered
the draw; it rests on the reasoning given, with no run of its own. The eight-lane derivative's draw (release 1.7)
left the ``arready`` change of ``rdoq_axil``, the ``error_event_q`` reset and the ``sum_clamped[0][2]`` change
below alive; the sign-off command's own equivalence proof of the last gave no answer.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Change
     - Reason
     - Stimulus
   * - ``rdoq_axil``: ``arready`` dropped in the read acceptance state while ``axil_arvalid`` is low
     - The slave enters that state only with ``axil_arvalid`` high, and an AXI4 master holds ``arvalid`` until
       ``arready``. The change shows only to a master that withdraws a read before acceptance, which AXI4 forbids,
       so the testbench has no such master.
     - every run with AXI4-Lite reads
   * - ``rdoq_lane``: bit 14 of the saturated cost difference (``sum_clamped``) inverted
     - The clamped difference is used only in the compares of stage C, which add a difference of two table entries
       of at most 65,535. A saturated value with bit 14 inverted still has a magnitude of at least 114,687, so no
       compare changes sign and no choice changes.
     - ``clip`` run, case ``full_scale``
   * - ``rdoq_lane``: the saturation of level 0's cost at 2^22 (``sum_bound``) removed
     - Level 0's cost without its table entry stays below 2^23, so the unsaturated value does not wrap. A nonzero
       candidate costs less than 2^21 + 2^11 without its entry, so the difference to level 0 saturates at -2^17
       either way and level 0 loses every compare in which its cost exceeds 2^22. Its cost, the other use of the
       value, is then never chosen.
     - ``clip`` run, cases ``high_tables`` and ``full_scale``
   * - ``rdoq_queue``: a bit of ``filled`` held at 1 in the tail select (``tail_shift``) of the level read-out's
       header queue
     - It changes entry ``i`` only when a header is pushed and popped in one cycle with fewer than ``i + 1``
       headers queued. Entry ``i`` is then empty, an empty entry is always written by a push before it becomes
       the head, and the read-out uses the head only while it is valid.
     - ``short_lines`` run, ``lvl_tready`` held low with several headers queued
   * - ``rdoq_lane``: the choice-loop register loads without a valid compare
     - The engine reads the positions of a line on consecutive cycles, and back-pressure stops the lanes' clocks
       instead of opening gaps, so the next valid compare after a cycle without one is always the first position
       of a line, which reads neither loop register. The decode stage, the neighbour lane and the line history read
       them only in the cycle after a valid compare.
     - ``short_lines`` run, stalls on every output
   * - ``rdoq_lane``, eight lanes: the saturated value of the upper-against-lower cost difference after a level-0
       choice (``sum_clamped[0][2]``) set to 0 or -1 instead of 131,071 or -131,072, in lane 5
     - After a level-0 choice both candidates' coded differences are their own levels, one apart. The lower
       candidate's rate is never the higher one, so the difference cannot saturate negative. It saturates positive
       only through the escape term, with both magnitudes at 7 or more, so both read ``T[k][7]`` and the compare
       is the sign of the clamped value alone, which is not negative either way. An exhaustive search of QP 4 to
       63 and every 16-bit residual finds seven residuals that reach the branch, each with ``E`` of at least 65,438.
     - cases ``saturation_a`` and ``saturation_b`` (15 blocks each, 8x8 to 32x32, QP 5, 11 and 23, those residuals
       on lane 5's lines, ``E`` at 0xFFFF), played by the case testbench at eight lanes: the branch is taken 1,224
       times, 448 of them at positions that follow a choice of level 0, and the outputs equal the model's with and
       without the change
   * - ``rdoq_writer``: the reset of ``error_event_q``, the first cycle of the framing-error pulse, removed
     - ``error_event_q`` feeds only ``error_pulse_q``, which keeps its reset. Without its reset it loads the
       framing error of a beat transferred at the first edge at which ``rst_n`` is sampled low. That edge clears
       ``res_tready``'s register, so no beat is stored at the second edge, and ``error_event_q`` is 0 again when a
       reset of at least two cycles ends. ``error_pulse_q`` is cleared at both edges either way, so nothing outside
       the writer differs. Only a one-cycle ``rst_n``, which the interface forbids, would show it.
     - none: the ERRCTL testbench's core resets come after the erroneous block has left
