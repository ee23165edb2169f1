module rdoq_level_collect #(
  parameter int LANES = 8,
  parameter int TAG_W = 10
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     pipe_en,
  input  logic [LANES-1:0]         lane_valid,
  input  logic [LANES*16-1:0]      lane_diff,
  input  logic [LANES*TAG_W-1:0]   lane_tag,
  input  logic                     blk_start,
  input  logic [10:0]              blk_hdr,
  output logic                     lvl_tvalid,
  output logic [127:0]             lvl_tdata,
  output logic [10:0]              lvl_tuser,
  output logic                     lvl_tlast,
  input  logic                     lvl_tready,
  output logic                     stall_req
);

  localparam int GROUPS = LANES / 4;
  localparam int SLOTS = GROUPS;
  localparam int SCAN_X [16] = '{0, 0, 1, 0, 1, 2, 0, 1, 2, 3, 1, 2, 3, 2, 3, 3};
  localparam int SCAN_Y [16] = '{0, 1, 0, 2, 1, 0, 3, 2, 1, 0, 3, 2, 1, 3, 2, 3};

  logic [10:0]        hdr_head;
  logic               hdr_take;
  logic [10:0]        hdr_current;
  logic               bank_current;

  logic [GROUPS-1:0]  group_active;
  logic [GROUPS-1:0]  group_vertical;
  logic [GROUPS-1:0]  group_bank;
  logic [GROUPS-1:0]  complete;
  logic [255:0]       group_word [GROUPS];
  logic [5:0]         group_addr [GROUPS];
  logic [GROUPS-1:0]  ahead1;
  logic [GROUPS-1:0]  ahead2;
  logic [GROUPS-1:0]  ahead3;
  logic               first_word;

  logic [1:0]         push_count;
  logic [255:0]       item_word [2];
  logic [5:0]         item_addr [2];
  logic [1:0]         item_bank;

  logic [SLOTS-1:0]   slot_valid;
  logic [255:0]       slot_word [SLOTS];
  logic [5:0]         slot_addr [SLOTS];
  logic [SLOTS-1:0]   slot_bank;
  logic [1:0]         occupancy;
  logic [1:0]         kept;
  logic [2:0]         filled_next;
  logic [SLOTS-1:0]   slot_set;
  logic               write;
  logic               sure_write;
  logic [2:0]         after_edge;
  logic [2:0]         coming;
  logic               stall_next;

  logic [63:0]        map0;
  logic [63:0]        map1;
  logic               rd_issue;
  logic               rd_bank;
  logic [5:0]         rd_addr;
  logic               clear_valid;
  logic [255:0]       rd_data0;
  logic [255:0]       rd_data1;
  logic [1:0]         bank_read;
  logic [1:0]         bank_write;
  logic [5:0]         bank_addr [2];

  // block header, taken when lane 3 starts the block
  assign hdr_take = pipe_en & lane_valid[3] & lane_tag[3*TAG_W + 8];

  // header queue depth 4 covers a lane depth of up to 13 cycles
  rdoq_queue #(
    .WIDTH (11),
    .DEPTH (4)
  ) u_hdr_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (blk_start & pipe_en),
    .push_data  (blk_hdr),
    .pop        (hdr_take),
    .head_valid (),
    .head_data  (hdr_head),
    .filled     ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_current <= 1'b1;
    end else if (hdr_take) begin
      bank_current <= ~bank_current;
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_take) begin
      hdr_current <= hdr_head;
    end
  end

  assign group_active[0] = 1'b1;
  assign group_vertical[0] = hdr_current[10];
  assign group_bank[0] = bank_current;

  // The upper group reaches a block four cycles after the lower one. Its block state follows lane 3's
  // through three stages, so that it changes after the old block's last word in lane 7 and before the new
  // block's first.
  if (GROUPS == 2) begin : g_upper
    logic [2:0] follow_event;
    logic [2:0] follow_vertical;
    logic [2:0] follow_half;
    logic [2:0] follow_bank;
    logic       head_half;
    logic       upper_vertical;
    logic       upper_half;
    logic       upper_bank;

    assign head_half = hdr_head[10] ? (hdr_head[1:0] == 2'd0) : (hdr_head[3:2] == 2'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        follow_event <= '0;
      end else if (pipe_en) begin
        follow_event <= {follow_event[1:0], hdr_take};
      end
    end

    always_ff @(posedge clk) begin
      if (pipe_en) begin
        follow_vertical <= {follow_vertical[1:0], hdr_head[10]};
        follow_half <= {follow_half[1:0], head_half};
        follow_bank <= {follow_bank[1:0], ~bank_current};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upper_half <= 1'b1;
      end else if (pipe_en && follow_event[2]) begin
        upper_half <= follow_half[2];
      end
    end

    always_ff @(posedge clk) begin
      if (pipe_en && follow_event[2]) begin
        upper_vertical <= follow_vertical[2];
        upper_bank <= follow_bank[2];
      end
    end

    assign group_active[1] = ~upper_half;
    assign group_vertical[1] = upper_vertical;
    assign group_bank[1] = upper_bank;
  end

  // subblock words
  // Lane a of a group keeps its last 6 - a values, so that the subblock is whole in the cycle in which the
  // group's last lane shows its fourth position.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [15:0]      value [4][4];
    logic [255:0]     word;
    logic [7:0]       last_tag;
    logic [2:0]       line_block;

    for (genvar a = 0; a < 4; a++) begin : g_lane
      localparam int LANE = 4 * g + a;
      localparam int LENGTH = 6 - a;
      logic [15:0] history [LENGTH];

      always_ff @(posedge clk) begin
        if (pipe_en) begin
          history[0] <= lane_diff[16*LANE +: 16];
          for (int k = 1; k < LENGTH; k++) begin
            history[k] <= history[k-1];
          end
        end
      end

      for (genvar p = 0; p < 4; p++) begin : g_position
        if (p + a == 6) begin : g_now
          assign value[a][p] = lane_diff[16*LANE +: 16];
        end else begin : g_held
          assign value[a][p] = history[5-p-a];
        end
      end
    end

    for (genvar n = 0; n < 16; n++) begin : g_scan
      assign word[16*n +: 16] = group_vertical[g] ? value[SCAN_X[n]][SCAN_Y[n]] : value[SCAN_Y[n]][SCAN_X[n]];
    end

    assign last_tag = lane_tag[(4*g+3)*TAG_W +: 8];

    if (GROUPS == 2) begin : g_two
      assign line_block = {last_tag[6:5], 1'(g)};
    end else begin : g_one
      assign line_block = last_tag[7:5];
    end

    assign complete[g] = pipe_en & lane_valid[4*g+3] & (last_tag[1:0] == 2'd3) & group_active[g];
    assign group_word[g] = word;
    assign group_addr[g] = group_vertical[g] ? {last_tag[4:2], line_block} : {line_block, last_tag[4:2]};

    // positions that lanes 1 to 3 of the group will complete in the next edges
    assign ahead1[g] = lane_valid[4*g+1] & (lane_tag[(4*g+1)*TAG_W +: 2] == 2'd3);
    assign ahead2[g] = lane_valid[4*g+2] & (lane_tag[(4*g+2)*TAG_W +: 2] == 2'd3);
    assign ahead3[g] = lane_valid[4*g+3] & (last_tag[1:0] == 2'd3) & group_active[g];
  end

  // the block's first subblock hands its header to the read-out
  assign first_word = complete[0] & (lane_tag[3*TAG_W+5 +: 3] == 3'd0) & (lane_tag[3*TAG_W+2 +: 3] == 3'd0);

  // words that enter the queue at this edge, the upper group's first because it is older
  always_comb begin
    push_count = 2'd0;
    for (int g = 0; g < GROUPS; g++) begin
      push_count = push_count + 2'(complete[g]);
    end
    item_word[0] = group_word[GROUPS-1];
    item_addr[0] = group_addr[GROUPS-1];
    item_bank[0] = group_bank[GROUPS-1];
    if (!complete[GROUPS-1]) begin
      item_word[0] = group_word[0];
      item_addr[0] = group_addr[0];
      item_bank[0] = group_bank[0];
    end
    item_word[1] = group_word[0];
    item_addr[1] = group_addr[0];
    item_bank[1] = group_bank[0];
  end

  // occupancy of the level banks
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_set[i] = slot_bank[i] ? map1[slot_addr[i]] : map0[slot_addr[i]];
    end
  end

  assign write = slot_valid[0] & ~slot_set[0] & ~(rd_issue & (rd_bank == slot_bank[0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map0 <= '0;
      map1 <= '0;
    end else begin
      if (write && !slot_bank[0]) begin
        map0[slot_addr[0]] <= 1'b1;
      end
      if (write && slot_bank[0]) begin
        map1[slot_addr[0]] <= 1'b1;
      end
      if (clear_valid && !rd_bank) begin
        map0[rd_addr] <= 1'b0;
      end
      if (clear_valid && rd_bank) begin
        map1[rd_addr] <= 1'b0;
      end
    end
  end

  // word queue in front of the bank port, one word for each group
  always_comb begin
    occupancy = 2'd0;
    for (int i = 0; i < SLOTS; i++) begin
      occupancy = occupancy + 2'(slot_valid[i]);
    end
  end

  assign kept = occupancy - {1'b0, write};
  assign filled_next = {1'b0, kept} + {1'b0, push_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_valid[i] <= (3'(i) < filled_next);
      end
    end
  end

  if (SLOTS == 2) begin : g_two_slots
    always_ff @(posedge clk) begin
      if (kept != 2'd0) begin
        if (write) begin
          slot_word[0] <= slot_word[1];
          slot_addr[0] <= slot_addr[1];
          slot_bank[0] <= slot_bank[1];
        end
      end else if (push_count != 2'd0) begin
        slot_word[0] <= item_word[0];
        slot_addr[0] <= item_addr[0];
        slot_bank[0] <= item_bank[0];
      end
    end

    always_ff @(posedge clk) begin
      if (kept == 2'd1 && push_count != 2'd0) begin
        slot_word[1] <= item_word[0];
        slot_addr[1] <= item_addr[0];
        slot_bank[1] <= item_bank[0];
      end else if (kept == 2'd0 && push_count == 2'd2) begin
        slot_word[1] <= item_word[1];
        slot_addr[1] <= item_addr[1];
        slot_bank[1] <= item_bank[1];
      end
    end

    assign sure_write = write ? (slot_valid[1] & ~slot_set[1]) : (slot_valid[0] & ~slot_set[0]);
  end else begin : g_one_slot
    always_ff @(posedge clk) begin
      if (kept == 2'd0 && push_count != 2'd0) begin
        slot_word[0] <= item_word[0];
        slot_addr[0] <= item_addr[0];
        slot_bank[0] <= item_bank[0];
      end
    end

    assign sure_write = ~write & slot_valid[0] & ~slot_set[0];
  end

  // stall
  // The request is registered, so words may still complete at this edge and the next one. It rises when
  // the words that can complete up to the edge after next, less one write that is sure to happen, would not
  // fit. A head word whose bit is clear is written within two cycles, because the read-out never takes a
  // bank in two cycles running.
  assign after_edge = filled_next;

  // A group completes at most one word in two edges, which also keeps idle lanes from holding a stall.
  always_comb begin
    coming = 3'd0;
    for (int g = 0; g < GROUPS; g++) begin
      if (pipe_en) begin
        coming = coming + 3'(ahead1[g] | ahead2[g]);
      end else begin
        coming = coming + 3'(ahead2[g] | ahead3[g]);
      end
    end
  end

  assign stall_next = (after_edge + coming) > (3'(SLOTS) + 3'(sure_write));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_req <= 1'b0;
    end else begin
      stall_req <= stall_next;
    end
  end

  // bank ports, the read-out first
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = rd_issue & (rd_bank == 1'(b));
      bank_write[b] = write & (slot_bank[0] == 1'(b));
      bank_addr[b] = bank_read[b] ? rd_addr : slot_addr[0];
    end
  end

  rdoq_level_bank u_bank0 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce_in   (bank_read[0] | bank_write[0]),
    .we_in   (bank_write[0]),
    .addr_in (bank_addr[0]),
    .wd_in   (slot_word[0]),
    .rd_out  (rd_data0)
  );

  rdoq_level_bank u_bank1 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce_in   (bank_read[1] | bank_write[1]),
    .we_in   (bank_write[1]),
    .addr_in (bank_addr[1]),
    .wd_in   (slot_word[0]),
    .rd_out  (rd_data1)
  );

  rdoq_level_out u_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .hdr_push    (first_word),
    .hdr_in      (hdr_current),
    .map0        (map0),
    .map1        (map1),
    .rd_issue    (rd_issue),
    .rd_bank     (rd_bank),
    .rd_addr     (rd_addr),
    .rd_data0    (rd_data0),
    .rd_data1    (rd_data1),
    .clear_valid (clear_valid),
    .lvl_tvalid  (lvl_tvalid),
    .lvl_tdata   (lvl_tdata),
    .lvl_tuser   (lvl_tuser),
    .lvl_tlast   (lvl_tlast),
    .lvl_tready  (lvl_tready)
  );

endmodule
