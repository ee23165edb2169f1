module rdoq_level_bank (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic ram_clk;

  // the macro is clocked only in the cycles in which it reads or writes, by its own chip enable
  rdoq_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce_in),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram7_64x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
