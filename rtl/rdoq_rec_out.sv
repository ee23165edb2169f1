module rdoq_rec_out #(
  parameter int LANES = 8,
  parameter int TAG_W = 10
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pipe_en,
  input  logic [LANES-1:0]         lane_valid,
  input  logic [LANES*16-1:0]      lane_rec,
  input  logic [LANES*TAG_W-1:0]   lane_tag,
  input  logic                     blk_start,
  input  logic [10:0]              blk_hdr,
  output logic                     rec_tvalid,
  output logic [127:0]             rec_tdata,
  output logic                     rec_tlast,
  input  logic                     rec_tready,
  output logic                     stall_req,
  output logic                     rec_last_done
);

  localparam int STAGES = LANES - 1;
  localparam int QUEUE_DEPTH = (LANES == 8) ? 3 : 2;

  logic             lead_last;
  logic             lead_odd;
  logic             aligned_half;

  logic [STAGES:1]  ref_valid;
  logic [STAGES:1]  ref_last;
  logic [STAGES:1]  ref_odd;

  logic [15:0]      aligned [LANES];
  logic [63:0]      pack;
  logic [127:0]     beat;
  logic             push;
  logic             pop;
  logic             head_last;
  logic [QUEUE_DEPTH-1:0] filled;
  logic [2:0]       level;
  logic             stall_next;

  assign lead_last = lane_tag[9];
  assign lead_odd = lane_tag[0];

  // strip width, taken with lane 0 and delayed to the last lane
  if (LANES == 8) begin : g_header
    logic            lead_first;
    logic            lead_half;
    logic            half_head;
    logic            half_current;
    logic            hdr_half;
    logic [STAGES:1] ref_half;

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

    assign lead_half = lead_first ? half_head : half_current;

    always_ff @(posedge clk) begin
      if (pipe_en) begin
        ref_half[1] <= lead_half;
        for (int k = 2; k <= STAGES; k++) begin
          ref_half[k] <= ref_half[k-1];
        end
      end
    end

    assign aligned_half = ref_half[STAGES];
  end else begin : g_no_header
    assign aligned_half = 1'b1;
  end

  // lane 0 reference, delayed to the last lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_valid <= '0;
    end else if (pipe_en) begin
      ref_valid[1] <= lane_valid[0];
      for (int k = 2; k <= STAGES; k++) begin
        ref_valid[k] <= ref_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_en) begin
      ref_last[1] <= lead_last;
      ref_odd[1] <= lead_odd;
      for (int k = 2; k <= STAGES; k++) begin
        ref_last[k] <= ref_last[k-1];
        ref_odd[k] <= ref_odd[k-1];
      end
    end
  end

  // lane deskew
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    if (i == LANES - 1) begin : g_direct
      assign aligned[i] = lane_rec[16*i +: 16];
    end else begin : g_delay
      logic [15:0] delay [LANES-1-i];
      always_ff @(posedge clk) begin
        if (pipe_en) begin
          delay[0] <= lane_rec[16*i +: 16];
          for (int k = 1; k < LANES - 1 - i; k++) begin
            delay[k] <= delay[k-1];
          end
        end
      end
      assign aligned[i] = delay[LANES-2-i];
    end
  end

  // beats
  always_ff @(posedge clk) begin
    if (pipe_en && ref_valid[STAGES] && aligned_half && !ref_odd[STAGES]) begin
      pack <= {aligned[3], aligned[2], aligned[1], aligned[0]};
    end
  end

  always_comb begin
    beat[63:0] = pack;
    beat[127:64] = {aligned[3], aligned[2], aligned[1], aligned[0]};
    if (!aligned_half) begin
      for (int i = 0; i < LANES; i++) begin
        beat[16*i +: 16] = aligned[i];
      end
    end
  end

  assign push = pipe_en & ref_valid[STAGES] & (~aligned_half | ref_odd[STAGES]);
  assign pop = rec_tvalid & rec_tready;

  rdoq_queue #(
    .WIDTH (129),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  ({ref_last[STAGES], beat}),
    .pop        (pop),
    .head_valid (rec_tvalid),
    .head_data  ({head_last, rec_tdata}),
    .filled     (filled)
  );

  // queue entries have no reset, so tlast is qualified to stay known while the queue is empty
  assign rec_tlast = rec_tvalid & head_last;
  assign rec_last_done = pop & head_last;

  // stall
  // The request is registered and the stall register follows it, so more beats arrive after the decision:
  // two with strips of eight lines, one with strips of four, which give a beat every second edge. The
  // request rises once the queue would hold two beats after this edge.
  assign level = 3'(filled);

  always_comb begin
    if (push && !pop) begin
      stall_next = level[0];
    end else if (pop && !push) begin
      stall_next = level[2];
    end else begin
      stall_next = level[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_req <= 1'b0;
    end else begin
      stall_req <= stall_next;
    end
  end

endmodule
