`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  logic         clk = 1'b0;
  logic         lite_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         lite_rst_n = 1'b1;
  logic         res_tvalid = 1'b0;
  logic         res_tready;
  logic [127:0] res_tdata = '0;
  logic [10:0]  res_tuser = '0;
  logic         res_tlast = 1'b0;
  logic         lvl_tvalid;
  logic         lvl_tready = 1'b0;
  logic [127:0] lvl_tdata;
  logic [10:0]  lvl_tuser;
  logic         lvl_tlast;
  logic         rec_tvalid;
  logic         rec_tready = 1'b0;
  logic [127:0] rec_tdata;
  logic         rec_tlast;
  logic         cost_valid;
  logic         cost_ready = 1'b0;
  logic [31:0]  cost_data;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  kodiak_rdoq dut (.*);

  // shift mode, both clocks at 10 ns with aligned edges
  initial forever #5 clk = ~clk;
  initial forever #5 lite_clk = ~lite_clk;

  logic [CHAINS-1:0] pattern [];
  string pattern_file;
  int cycles;

  // the pattern goes in after each falling edge, and scan_out is printed
  // there before the next rising edge shifts the chains
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "give +pattern=FILE and +cycles=N");
    pattern = new[cycles];
    $readmemh(pattern_file, pattern);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      $display("SHIFT %0d %b", t, scan_out);
      scan_in = pattern[t];
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
