module rdoq_feed #(
  parameter int LANES = 8,
  parameter int TAG_W = 10
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  read_valid,
  input  logic                  read_slot,
  input  logic [2:0]            read_strip,
  input  logic [4:0]            read_position,
  input  logic [10:0]           read_header,
  input  logic [6:0]            read_last_beat,
  input  logic                  read_block_first,
  input  logic                  read_block_last,

  output logic [7:0]            bank_read_enable,
  output logic [47:0]           bank_read_addr,
  input  logic [511:0]          bank_read_data,

  output logic [LANES-1:0]      lane_valid,
  output logic [LANES-1:0]      lane_first,
  output logic [LANES-1:0]      lane_blk_first,
  output logic [LANES*16-1:0]   lane_res,
  output logic [LANES*6-1:0]    lane_qp,
  output logic [LANES*5-1:0]    lane_pos,
  output logic [LANES-1:0]      lane_strip0,
  output logic [LANES*TAG_W-1:0] lane_tag
);

  localparam int STRIP_SHIFT = LANES == 8 ? 3 : 2;

  logic [4:0]       strip_base;
  logic             vertical;
  logic [1:0]       width_log;
  logic [2:0]       rotation;
  logic             narrow;
  logic [5:0]       qp;
  logic [LANES-1:0] keep;

  logic             read_valid_q;
  logic             read_vertical_q;
  logic             read_narrow_q;
  logic [2:0]       rotation_q;
  logic [1:0]       field_q;
  logic [LANES-1:0] keep_q;
  logic [4:0]       position_q;
  logic [2:0]       strip_q;
  logic             block_first_q;
  logic             block_last_q;
  logic [5:0]       qp_q;

  logic [15:0]      row_field [8];
  logic [15:0]      residual [LANES];

  logic             stage_valid_q [LANES];
  logic             stage_narrow_q [LANES];
  logic [4:0]       stage_position_q [LANES];
  logic [2:0]       stage_strip_q [LANES];
  logic             stage_block_first_q [LANES];
  logic             stage_block_last_q [LANES];
  logic [5:0]       stage_qp_q [LANES];

  // read addressing
  assign strip_base = 5'(read_strip) << STRIP_SHIFT;
  assign vertical = read_header[10];
  assign width_log = read_header[1:0];
  assign qp = read_header[9:4] < 6'd4 ? 6'd4 : read_header[9:4];
  assign narrow = LANES == 8 && (vertical ? read_header[1:0] : read_header[3:2]) == 2'd0;

  always_comb begin
    if (vertical) begin
      rotation = read_position[2:0] + strip_base[4:2];
    end else begin
      rotation = strip_base[2:0] + read_position[4:2];
    end
  end

  // Only the banks from which a lane takes a residual are read, LANES banks for a horizontal strip and
  // LANES / 4 for a vertical one. The enables also gate the banks' read clocks.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] offset;
      offset = b[2:0] - rotation;
      if (vertical) begin
        bank_read_enable[b] = read_valid & (32'(offset) < LANES / 4);
      end else begin
        bank_read_enable[b] = read_valid & (32'(offset) < LANES);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] offset;
      logic [4:0] row;
      offset = b[2:0] - rotation;
      row = strip_base + {2'b00, offset};
      bank_read_addr[6*b +: 6] = {read_slot, vertical ? read_position : row};
    end
  end

  // residuals past an early tlast read as zero
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [4:0] line;
      logic [4:3] x;
      logic [4:0] y;
      logic [6:0] beat;
      line = strip_base + 5'(i);
      x = vertical ? line[4:3] : read_position[4:3];
      y = vertical ? read_position : line;
      case (width_log)
        2'd0: beat = {3'd0, y[4:1]};
        2'd1: beat = {2'd0, y};
        2'd2: beat = {1'd0, y, x[3]};
        default: beat = {y, x[4:3]};
      endcase
      keep[i] = beat <= read_last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_vertical_q <= vertical;
    read_narrow_q <= narrow;
    rotation_q <= rotation;
    field_q <= read_position[1:0];
    keep_q <= keep;
    position_q <= read_position;
    strip_q <= read_strip;
    block_first_q <= read_block_first;
    block_last_q <= read_block_last;
    qp_q <= qp;
  end

  // bank order to lane order
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      row_field[b] = bank_read_data[64*b + 16*field_q +: 16];
    end
    for (int i = 0; i < LANES; i++) begin
      logic [2:0] row_bank;
      logic [2:0] column_bank;
      row_bank = rotation_q + 3'(i);
      column_bank = rotation_q + 3'(i / 4);
      if (!keep_q[i]) begin
        residual[i] = '0;
      end else if (read_vertical_q) begin
        residual[i] = bank_read_data[64*column_bank + 16*(i % 4) +: 16];
      end else begin
        residual[i] = row_field[row_bank];
      end
    end
  end

  // feed register and stagger, lane k k cycles behind lane 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        stage_valid_q[k] <= 1'b0;
      end
    end else begin
      stage_valid_q[0] <= read_valid_q;
      for (int k = 1; k < LANES; k++) begin
        stage_valid_q[k] <= stage_valid_q[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_narrow_q[0] <= read_narrow_q;
    stage_position_q[0] <= position_q;
    stage_strip_q[0] <= strip_q;
    stage_block_first_q[0] <= block_first_q;
    stage_block_last_q[0] <= block_last_q;
    stage_qp_q[0] <= qp_q;
    for (int k = 1; k < LANES; k++) begin
      stage_narrow_q[k] <= stage_narrow_q[k-1];
      stage_position_q[k] <= stage_position_q[k-1];
      stage_strip_q[k] <= stage_strip_q[k-1];
      stage_block_first_q[k] <= stage_block_first_q[k-1];
      stage_block_last_q[k] <= stage_block_last_q[k-1];
      stage_qp_q[k] <= stage_qp_q[k-1];
    end
  end

  generate
    for (genvar k = 0; k < LANES; k++) begin : g_lane
      logic [15:0] delay_q [k+1];

      always_ff @(posedge clk) begin
        delay_q[0] <= residual[k];
        for (int m = 1; m <= k; m++) begin
          delay_q[m] <= delay_q[m-1];
        end
      end

      assign lane_valid[k] = stage_valid_q[k] & ~(stage_narrow_q[k] & (k >= 4));
      assign lane_first[k] = stage_position_q[k] == 5'd0;
      assign lane_blk_first[k] = stage_block_first_q[k];
      assign lane_res[16*k +: 16] = delay_q[k];
      assign lane_qp[6*k +: 6] = stage_qp_q[k];
      assign lane_pos[5*k +: 5] = stage_position_q[k];
      assign lane_strip0[k] = stage_strip_q[k] == 3'd0;
      assign lane_tag[TAG_W*k +: TAG_W] = {stage_block_last_q[k], stage_block_first_q[k], stage_strip_q[k], stage_position_q[k]};
    end
  endgenerate

endmodule
