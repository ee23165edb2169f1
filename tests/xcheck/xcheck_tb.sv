`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_HALF = 0.588;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 400;

  logic         clk = 1'b0;
  logic         lite_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lite_rst_n = 1'b0;

  logic         res_tvalid = 1'b0;
  logic         res_tready;
  logic [127:0] res_tdata = '0;
  logic [10:0]  res_tuser = '0;
  logic         res_tlast = 1'b0;
  logic         lvl_tvalid;
  logic         lvl_tready = 1'b1;
  logic [127:0] lvl_tdata;
  logic [10:0]  lvl_tuser;
  logic         lvl_tlast;
  logic         rec_tvalid;
  logic         rec_tready = 1'b1;
  logic [127:0] rec_tdata;
  logic         rec_tlast;
  logic         cost_valid;
  logic         cost_ready = 1'b1;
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
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  kodiak_rdoq dut (.*);

  // both clocks from one time base, rising edges aligned
  initial forever #(CLK_HALF) clk = ~clk;
  initial forever #(2 * CLK_HALF) lite_clk = ~lite_clk;

  bit checking = 1'b0;
  int checked_cycles = 0;
  int unknown_cycles = 0;
  int reports = 0;
  int lvl_beats = 0;
  int rec_beats = 0;
  int costs = 0;
  string phase = "reset";

  int unknown_count [string];

  function automatic bit unknown(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      unknown_count[name]++;
      if (reports < 10) begin
        reports++;
        $display("%.3f ns, %s: %s is %b", $realtime, phase, name, value);
      end
    end
    return $isunknown(value);
  endfunction

  // control outputs
  always @(negedge clk) begin
    if (checking) begin
      bit any;
      any = unknown("res_tready", 16'(res_tready));
      any |= unknown("lvl_tvalid", 16'(lvl_tvalid));
      any |= unknown("lvl_tlast", 16'(lvl_tlast));
      any |= unknown("rec_tvalid", 16'(rec_tvalid));
      any |= unknown("rec_tlast", 16'(rec_tlast));
      any |= unknown("cost_valid", 16'(cost_valid));
      any |= unknown("axil_awready", 16'(axil_awready));
      any |= unknown("axil_wready", 16'(axil_wready));
      any |= unknown("axil_bvalid", 16'(axil_bvalid));
      any |= unknown("axil_bresp", 16'(axil_bresp));
      any |= unknown("axil_arready", 16'(axil_arready));
      any |= unknown("axil_rvalid", 16'(axil_rvalid));
      any |= unknown("axil_rresp", 16'(axil_rresp));
      any |= unknown("scan_out", scan_out);
      checked_cycles++;
      unknown_cycles += any;
    end
  end

  always @(posedge clk) begin
    if (checking) begin
      lvl_beats += (lvl_tvalid === 1'b1 && lvl_tready);
      rec_beats += (rec_tvalid === 1'b1 && rec_tready);
      costs += (cost_valid === 1'b1 && cost_ready);
    end
  end

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    @(posedge lite_clk);
    #0.1;
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hf;
    axil_bready = 1'b1;
    do @(posedge lite_clk); while (!(axil_awready === 1'b1 && axil_wready === 1'b1));
    #0.1;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    while (axil_bvalid !== 1'b1) @(posedge lite_clk);
    response = axil_bresp;
    @(posedge lite_clk);
    #0.1;
    axil_bready = 1'b0;
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge lite_clk);
    #0.1;
    axil_arvalid = 1'b1;
    axil_araddr = address;
    axil_rready = 1'b1;
    do @(posedge lite_clk); while (axil_arready !== 1'b1);
    #0.1;
    axil_arvalid = 1'b0;
    while (axil_rvalid !== 1'b1) @(posedge lite_clk);
    data = axil_rdata;
    response = axil_rresp;
    @(posedge lite_clk);
    #0.1;
    axil_rready = 1'b0;
  endtask

  // one 4x4 block of two beats. The rate tables are left unloaded on
  // purpose, because their unknown contents must not reach a control output.
  task automatic send_block();
    for (int beat = 0; beat < 2; beat++) begin
      @(posedge clk);
      #0.1;
      res_tvalid = 1'b1;
      for (int i = 0; i < 8; i++) res_tdata[16 * i +: 16] = 16'(37 * (8 * beat + i) - 200);
      res_tuser = {1'b0, 6'd22, 2'd0, 2'd0};
      res_tlast = beat == 1;
      do @(posedge clk); while (res_tready !== 1'b1);
      #0.1;
      res_tvalid = 1'b0;
      res_tlast = 1'b0;
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0]  response;

    // both resets for four lite_clk cycles. Checking starts once each reset
    // has been sampled low twice.
    repeat (4) @(posedge lite_clk);
    #0.1;
    checking = 1'b1;
    repeat (4) @(posedge lite_clk);
    #0.1;
    rst_n = 1'b1;
    lite_rst_n = 1'b1;

    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk);
    lite_read(12'h000, data, response);
    $display("ID 0x%08h response %0d", data, response);

    phase = "traffic";
    lite_write(12'h004, 32'h1, response);
    $display("CTRL write response %0d", response);
    send_block();
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    lite_read(12'h008, data, response);
    $display("STATUS 0x%08h response %0d", data, response);

    $display("checked %0d cycles, %0d with an unknown control output", checked_cycles, unknown_cycles);
    foreach (unknown_count[name])
      $display("  %s unknown in %0d cycles", name, unknown_count[name]);
    $display("beats: lvl %0d, rec %0d, cost %0d", lvl_beats, rec_beats, costs);
    if (unknown_cycles != 0)
      $error("XCHECK FAIL: a control output is unknown after reset");
    else if (lvl_beats != 2 || rec_beats != 2 || costs != 1)
      $error("XCHECK FAIL: the block gave %0d level beats, %0d reconstruction beats and %0d costs, not 2, 2 and 1",
             lvl_beats, rec_beats, costs);
    else
      $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #20us;
    $error("XCHECK FAIL: time-out");
    $finish;
  end

endmodule
