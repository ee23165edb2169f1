module rdoq_line_history (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       write_valid,
  input  logic [4:0] write_pos,
  input  logic       write_sig,

  input  logic [4:0] read_pos,
  input  logic       read_strip0,
  output logic       neighbor_sig
);

  logic        write_valid_q;
  logic [4:0]  write_pos_q;
  logic [31:0] history_q;

  // last lane's select position, one cycle behind its loop register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_pos_q <= write_pos;
    if (write_valid_q) begin
      history_q[write_pos_q] <= write_sig;
    end
  end

  assign neighbor_sig = ~read_strip0 & history_q[read_pos];

endmodule
