module rdoq_res_bank (
  input  logic        clk,
  input  logic        test_enable,

  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,

  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // each port is clocked only in the cycles in which it reads or writes, by the same enable that the port
  // samples; with no edge the read data hold, as they do on a clocked cycle without an enable
  rdoq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  rdoq_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
