module rdoq_engine #(
  parameter int LANES = 8,
  parameter int STALL_INPUTS = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [STALL_INPUTS-1:0] stall_request,
  output logic                    pipe_en,

  input  logic [1:0]              slot_full,
  input  logic                    fill_done,
  input  logic                    fill_slot,
  input  logic [21:0]             slot_header,
  input  logic [13:0]             slot_last_beat,
  input  logic [10:0]             fill_header,
  input  logic [6:0]              fill_last_beat,
  output logic                    release_valid,
  output logic                    release_slot,

  output logic                    read_valid,
  output logic                    read_slot,
  output logic [2:0]              read_strip,
  output logic [4:0]              read_position,
  output logic [10:0]             read_header,
  output logic [6:0]              read_last_beat,
  output logic                    read_block_first,
  output logic                    read_block_last,

  output logic                    blk_start,
  output logic [10:0]             blk_hdr,

  input  logic                    block_accepted,
  input  logic                    cost_issued,
  output logic                    idle
);

  logic        stall_q;
  logic        busy_q;
  logic        slot_q;
  logic [2:0]  strip_q;
  logic [4:0]  position_q;
  logic [2:0]  gap_q;
  logic        at_line_end_q;
  logic        at_last_strip_q;
  logic        first_delay_q;
  logic        first_issue_q;
  logic [10:0] header_q;
  logic [6:0]  last_beat_q;
  logic [7:0]  blocks_q;
  logic        idle_q;

  logic        vertical;
  logic [1:0]  line_log;
  logic [1:0]  length_log;
  logic [4:0]  last_position;
  logic [2:0]  last_strip;
  logic [2:0]  gap_length;
  logic        reading;
  logic        line_end;
  logic        last_read;
  logic        next_slot;
  logic [1:0]  full_next;
  logic        filling_next;

  // stall
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= |stall_request;
    end
  end

  assign pipe_en = ~stall_q;

  // block geometry
  assign vertical = header_q[10];
  assign line_log = vertical ? header_q[1:0] : header_q[3:2];
  assign length_log = vertical ? header_q[3:2] : header_q[1:0];
  assign last_position = {length_log == 2'd3, length_log >= 2'd2, length_log != 2'd0, 2'b11};

  generate
    if (LANES == 8) begin : g_eight
      assign last_strip = line_log == 2'd3 ? 3'd3 : {2'b00, line_log == 2'd2};
      assign gap_length = length_log == 2'd0 ? 3'd5 : {2'b00, length_log == 2'd1};
    end else begin : g_four
      assign last_strip = line_log == 2'd3 ? 3'd7 : line_log == 2'd2 ? 3'd3 : {2'b00, line_log == 2'd1};
      assign gap_length = {2'b00, length_log == 2'd0};
    end
  endgenerate

  // strip and position stepping, with the end tests registered a cycle ahead
  assign reading = busy_q & (gap_q == 3'd0);
  assign line_end = reading & at_line_end_q;
  assign last_read = line_end & at_last_strip_q;
  assign release_valid = last_read & pipe_en;
  assign release_slot = slot_q;
  assign next_slot = busy_q ? ~slot_q : slot_q;
  assign full_next[0] = slot_full[0] | (fill_done & ~fill_slot);
  assign full_next[1] = slot_full[1] | (fill_done & fill_slot);
  assign filling_next = fill_done & (fill_slot == next_slot);

  // header of the block being read, taken from the writer when its last write is in this cycle
  always_ff @(posedge clk) begin
    if (pipe_en && (!busy_q || last_read)) begin
      header_q <= filling_next ? fill_header : next_slot ? slot_header[21:11] : slot_header[10:0];
      last_beat_q <= filling_next ? fill_last_beat : next_slot ? slot_last_beat[13:7] : slot_last_beat[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      slot_q <= 1'b0;
      strip_q <= '0;
      position_q <= '0;
      gap_q <= '0;
      at_line_end_q <= 1'b0;
      at_last_strip_q <= 1'b0;
    end else if (pipe_en) begin
      if (gap_q != 3'd0) begin
        gap_q <= gap_q - 3'd1;
      end
      if (line_end) begin
        position_q <= '0;
        strip_q <= strip_q + 3'd1;
        gap_q <= gap_length;
        at_line_end_q <= 1'b0;
      end else if (reading) begin
        position_q <= position_q + 5'd1;
        at_line_end_q <= position_q == last_position - 5'd1;
      end
      at_last_strip_q <= line_end ? strip_q + 3'd1 == last_strip : strip_q == last_strip;
      // a full slot starts in the cycle after its last write or its predecessor's last read
      if (!busy_q || last_read) begin
        slot_q <= next_slot;
        busy_q <= full_next[next_slot];
        strip_q <= '0;
        position_q <= '0;
        gap_q <= '0;
        at_line_end_q <= 1'b0;
      end
    end
  end

  assign read_valid = reading;
  assign read_slot = slot_q;
  assign read_strip = strip_q;
  assign read_position = position_q;
  assign read_header = header_q;
  assign read_last_beat = last_beat_q;
  assign read_block_first = (strip_q == 3'd0) & (position_q == 5'd0);
  assign read_block_last = last_read;

  // block header event, when lane 0 takes the first position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_delay_q <= 1'b0;
      first_issue_q <= 1'b0;
    end else if (pipe_en) begin
      first_delay_q <= reading & read_block_first;
      first_issue_q <= first_delay_q;
    end
  end

  // header_q changes only at the next block's start, at least four reads later
  assign blk_start = first_issue_q & pipe_en;
  assign blk_hdr = header_q;

  // blocks accepted and not yet costed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_q <= '0;
      idle_q <= 1'b1;
    end else begin
      if (block_accepted && !cost_issued) begin
        blocks_q <= blocks_q + 8'd1;
      end
      if (cost_issued && !block_accepted) begin
        blocks_q <= blocks_q - 8'd1;
      end
      idle_q <= !block_accepted && (blocks_q == 8'd0 || (blocks_q == 8'd1 && cost_issued));
    end
  end

  assign idle = idle_q;

endmodule
