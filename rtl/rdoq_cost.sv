module rdoq_cost #(
  parameter int LANES = 8,
  parameter int TAG_W = 10
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pipe_en,
  input  logic [LANES-1:0]         lane_valid,
  input  logic [LANES*32-1:0]      lane_acc,
  input  logic [LANES*TAG_W-1:0]   lane_tag,
  input  logic                     blk_start,
  input  logic [10:0]              blk_hdr,
  input  logic                     rec_last_done,
  output logic                     cost_valid,
  output logic [31:0]              cost_data,
  input  logic                     cost_ready,
  output logic                     stall_req,
  output logic                     cost_issued
);

  localparam int STAGES = LANES - 1;
  localparam int DEPTH = 2;

  logic             lead_last;
  logic             lead_half;

  logic [STAGES-1:0] chain_valid;
  logic [STAGES-1:0] chain_half;
  logic [31:0]       chain_sum [STAGES];
  logic [31:0]       addend [LANES];
  logic [32:0]       sum_wide [1:LANES-1];
  logic [31:0]       sum_next [1:LANES-1];
  logic [31:0]       total;
  logic              push;
  logic              pop;

  logic [DEPTH-1:0]  entry_valid;
  logic [DEPTH-1:0]  entry_released;
  logic [31:0]       entry_total [DEPTH];
  logic [DEPTH-1:0]  shift_valid;
  logic [DEPTH-1:0]  shift_released;
  logic [DEPTH-1:0]  tail;
  logic [DEPTH-1:0]  tail_hold;
  logic [DEPTH-1:0]  tail_shift;
  logic [DEPTH-1:0]  release_one;
  logic [DEPTH-1:0]  valid_next;
  logic [DEPTH-1:0]  released_next;
  logic              cost_valid_next;

  assign lead_last = lane_valid[0] & lane_tag[9];

  // strip width of the block that lane 0 is working on
  if (LANES == 8) begin : g_header
    logic       lead_first;
    logic       half_head;
    logic       half_current;
    logic       hdr_half;

    assign lead_first = lane_valid[0] & lane_tag[8];
    assign hdr_half = blk_hdr[10] ? (blk_hdr[1:0] == 2'd0) : (blk_hdr[3:2] == 2'd0);

    // header queue depth 4 covers a lane depth of up to 16 cycles
    rdoq_queue #(
      .WIDTH (1),
      .DEPTH (4)
    ) u_half_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (blk_start & pipe_en),
      .push_data  (hdr_half),
      .pop        (lead_first & pipe_en),
      .head_valid (),
      .head_data  (half_head),
      .filled     ()
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_current <= 1'b0;
      end else if (lead_first && pipe_en) begin
        half_current <= half_head;
      end
    end

    assign lead_half = half_current;
  end else begin : g_no_header
    assign lead_half = 1'b1;
  end

  // lanes of the upper group add only in strips of eight lines
  always_comb begin
    addend[0] = lane_acc[31:0];
    for (int i = 1; i < LANES; i++) begin
      if (i < 4 || !chain_half[i-1]) begin
        addend[i] = lane_acc[32*i +: 32];
      end else begin
        addend[i] = '0;
      end
    end
  end

  // saturating sum that follows the lane stagger
  always_comb begin
    for (int k = 1; k < LANES; k++) begin
      sum_wide[k] = {1'b0, chain_sum[k-1]} + {1'b0, addend[k]};
      if (sum_wide[k][32]) begin
        sum_next[k] = '1;
      end else begin
        sum_next[k] = sum_wide[k][31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid <= '0;
    end else if (pipe_en) begin
      chain_valid[0] <= lead_last;
      for (int k = 1; k < STAGES; k++) begin
        chain_valid[k] <= chain_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_en) begin
      chain_half[0] <= lead_half;
      chain_sum[0] <= addend[0];
      for (int k = 1; k < STAGES; k++) begin
        chain_half[k] <= chain_half[k-1];
        chain_sum[k] <= sum_next[k];
      end
    end
  end

  assign total = sum_next[LANES-1];
  assign push = pipe_en & chain_valid[STAGES-1];
  assign pop = cost_valid & cost_ready;

  // totals in block order, each released by its last reconstruction beat
  always_comb begin
    if (pop) begin
      shift_valid = entry_valid >> 1;
      shift_released = entry_released >> 1;
    end else begin
      shift_valid = entry_valid;
      shift_released = entry_released;
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        tail[i] = ~shift_valid[0];
        release_one[i] = shift_valid[0] & ~shift_released[0];
      end else begin
        tail[i] = ~shift_valid[i] & shift_valid[i-1];
        release_one[i] = shift_valid[i] & ~shift_released[i] & shift_released[i-1];
      end
    end
    valid_next = shift_valid;
    if (push) begin
      valid_next = valid_next | tail;
    end
    released_next = shift_released;
    if (rec_last_done) begin
      released_next = released_next | release_one;
    end
  end

  assign cost_valid_next = valid_next[0] & released_next[0];

  // Totals leave the chain at least four edges apart, so at most one more arrives before a registered
  // request stops the lanes. The request rises when both entries stay full.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_released <= '0;
      cost_valid <= 1'b0;
      cost_issued <= 1'b0;
      stall_req <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      entry_released <= released_next;
      cost_valid <= cost_valid_next;
      cost_issued <= cost_valid_next & (~cost_valid | pop);
      stall_req <= entry_valid[DEPTH-1] & ~pop;
    end
  end

  // push and pop select late, between tails that come from registers
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == DEPTH - 1) begin
        tail_shift[i] = entry_valid[i];
      end else begin
        tail_shift[i] = entry_valid[i] & ~entry_valid[i+1];
      end
      if (i == 0) begin
        tail_hold[i] = ~entry_valid[0];
      end else begin
        tail_hold[i] = ~entry_valid[i] & entry_valid[i-1];
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (pop) begin
          if (push && tail_shift[i]) begin
            entry_total[i] <= total;
          end else begin
            entry_total[i] <= entry_total[i+1];
          end
        end else if (push && tail_hold[i]) begin
          entry_total[i] <= total;
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (push && (pop ? tail_shift[i] : tail_hold[i])) begin
          entry_total[i] <= total;
        end
      end
    end
  end

  assign cost_data = entry_total[0];

endmodule
