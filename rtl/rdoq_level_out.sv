module rdoq_level_out (
  input  logic         clk,
  input  logic         rst_n,
  // block headers, in block order
  input  logic         hdr_push,
  input  logic [10:0]  hdr_in,
  // occupancy maps and bank reads
  input  logic [63:0]  map0,
  input  logic [63:0]  map1,
  output logic         rd_issue,
  output logic         rd_bank,
  output logic [5:0]   rd_addr,
  input  logic [255:0] rd_data0,
  input  logic [255:0] rd_data1,
  output logic         clear_valid,
  // level stream
  output logic         lvl_tvalid,
  output logic [127:0] lvl_tdata,
  output logic [10:0]  lvl_tuser,
  output logic         lvl_tlast,
  input  logic         lvl_tready
);

  logic         hdr_valid;
  logic [10:0]  hdr;
  logic         hdr_pop;
  logic [2:0]   x_max;
  logic [2:0]   y_max;
  logic [2:0]   x;
  logic [2:0]   y;
  logic [3:0]   diagonal;
  logic         last_word;
  logic         word_set;
  logic         in_flight;
  logic [255:0] rd_data;
  logic         capture;
  logic         advance;
  logic         upper_valid;
  logic [127:0] upper_data;
  logic         upper_last;

  // Five headers cover the block in read-out, one finished block, one partly written block and a first word
  // in each of the collector's two queue entries. The collector stops the engine before a sixth block can
  // finish its first word.
  rdoq_queue #(
    .WIDTH (11),
    .DEPTH (5)
  ) u_hdr_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (hdr_push),
    .push_data  (hdr_in),
    .pop        (hdr_pop),
    .head_valid (hdr_valid),
    .head_data  (hdr),
    .filled     ()
  );

  // subblock grid of the block in read-out
  always_comb begin
    case (hdr[1:0])
      2'd0: x_max = 3'd0;
      2'd1: x_max = 3'd1;
      2'd2: x_max = 3'd3;
      default: x_max = 3'd7;
    endcase
    case (hdr[3:2])
      2'd0: y_max = 3'd0;
      2'd1: y_max = 3'd1;
      2'd2: y_max = 3'd3;
      default: y_max = 3'd7;
    endcase
  end

  assign rd_addr = {y, x};
  assign word_set = rd_bank ? map1[rd_addr] : map0[rd_addr];
  assign last_word = (x == x_max) & (y == y_max);
  assign diagonal = {1'b0, x} + {1'b0, y} + 4'd1;

  // Reads go out every second cycle without waiting for room. A word that finds no room is dropped and
  // read again, so its occupancy bit is cleared only when the word is captured.
  assign rd_issue = hdr_valid & ~in_flight & word_set;
  assign rd_data = rd_bank ? rd_data1 : rd_data0;
  assign capture = in_flight & ~upper_valid & (~lvl_tvalid | lvl_tready);
  assign advance = ~lvl_tvalid | lvl_tready;
  assign clear_valid = capture;
  assign hdr_pop = capture & last_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
    end else begin
      in_flight <= rd_issue;
    end
  end

  // up-right diagonal walk over the subblock grid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      rd_bank <= 1'b0;
    end else if (capture) begin
      if (last_word) begin
        x <= '0;
        y <= '0;
        rd_bank <= ~rd_bank;
      end else if (y == 3'd0 || x == x_max) begin
        if (diagonal > {1'b0, y_max}) begin
          x <= 3'(diagonal - {1'b0, y_max});
          y <= y_max;
        end else begin
          x <= '0;
          y <= diagonal[2:0];
        end
      end else begin
        x <= x + 3'd1;
        y <= y - 3'd1;
      end
    end
  end

  // output beat and the upper half of the word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lvl_tvalid <= 1'b0;
      upper_valid <= 1'b0;
    end else if (capture) begin
      lvl_tvalid <= 1'b1;
      upper_valid <= 1'b1;
    end else if (advance) begin
      lvl_tvalid <= upper_valid;
      upper_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lvl_tlast <= 1'b0;
    end else if (capture) begin
      lvl_tlast <= 1'b0;
    end else if (advance && upper_valid) begin
      lvl_tlast <= upper_last;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      lvl_tdata <= rd_data[127:0];
      lvl_tuser <= hdr;
      upper_data <= rd_data[255:128];
      upper_last <= last_word;
    end else if (advance && upper_valid) begin
      lvl_tdata <= upper_data;
    end
  end

endmodule
