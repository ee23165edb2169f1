`timescale 1ns/1ps

module kodiak_rdoq_case_tb;

  localparam int MAX_BEATS = 4096;
  localparam int MAX_BLOCKS = 256;
  localparam int LITE_TIMEOUT = 400;
  localparam int QUIET_LIMIT = 20000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_TABLES = 12'h100;

  localparam logic [1:0] OKAY = 2'b00;

  // clocks and resets

  real period_ns = 1.176;
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

  // lite_clk rises at every other rising edge of clk, in the same time step
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      lite_clk = !lite_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // design under test

  logic res_tvalid = 1'b0;
  logic res_tready;
  logic [127:0] res_tdata = '0;
  logic [10:0] res_tuser = '0;
  logic res_tlast = 1'b0;

  logic lvl_tvalid;
  logic lvl_tready = 1'b0;
  logic [127:0] lvl_tdata;
  logic [10:0] lvl_tuser;
  logic lvl_tlast;

  logic rec_tvalid;
  logic rec_tready = 1'b0;
  logic [127:0] rec_tdata;
  logic rec_tlast;

  logic cost_valid;
  logic cost_ready = 1'b0;
  logic [31:0] cost_data;

  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [11:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  kodiak_rdoq dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .lite_clk     (lite_clk),
    .lite_rst_n   (lite_rst_n),
    .res_tvalid   (res_tvalid),
    .res_tready   (res_tready),
    .res_tdata    (res_tdata),
    .res_tuser    (res_tuser),
    .res_tlast    (res_tlast),
    .lvl_tvalid   (lvl_tvalid),
    .lvl_tready   (lvl_tready),
    .lvl_tdata    (lvl_tdata),
    .lvl_tuser    (lvl_tuser),
    .lvl_tlast    (lvl_tlast),
    .rec_tvalid   (rec_tvalid),
    .rec_tready   (rec_tready),
    .rec_tdata    (rec_tdata),
    .rec_tlast    (rec_tlast),
    .cost_valid   (cost_valid),
    .cost_ready   (cost_ready),
    .cost_data    (cost_data),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // verdict

  string case_name = "";
  int errors = 0;
  int cycle = 0;
  logic finished = 1'b0;

  function automatic void fail(input string message);
    if (finished)
      return;
    finished = 1'b1;
    $display("ERROR at %0t: %s", $realtime, message);
    $display("BENCH FAIL");
    $fatal(1, "testbench failed");
  endfunction

  function automatic void report(input string message);
    errors++;
    $display("ERROR at %0t, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 8)
      fail("too many errors");
  endfunction

  logic [31:0] random_state = 32'h6b1d_03a5;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  // case files

  logic [31:0] case_counts [5];
  logic [15:0] case_tables [26];
  logic [143:0] case_res [MAX_BEATS];
  logic [143:0] case_lvl [MAX_BEATS];
  logic [143:0] case_rec [MAX_BEATS];
  logic [31:0] case_cost [MAX_BLOCKS];

  task automatic read_file(input string root, input string file);
    string path = {root, "/", case_name, "/", file};
    int handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("case file %s is missing", path));
    $fclose(handle);
    case (file)
      "counts.hex": $readmemh(path, case_counts);
      "tables.hex": $readmemh(path, case_tables);
      "res.hex": $readmemh(path, case_res);
      "lvl.hex": $readmemh(path, case_lvl);
      "rec.hex": $readmemh(path, case_rec);
      "cost.hex": $readmemh(path, case_cost);
      default: fail($sformatf("no array for %s", file));
    endcase
  endtask

  // residual source and output sinks, changed only at falling edges

  int input_gap_percent = 0;
  int ready_percent = 100;
  int res_sent = 0;
  logic res_taken = 1'b0;
  int lvl_seen = 0;
  int rec_seen = 0;
  int cost_seen = 0;
  int last_progress = 0;
  logic running = 1'b0;

  always @(posedge clk) begin
    cycle++;
    res_taken = 1'b0;
    if (running && $isunknown({res_tready, lvl_tvalid, rec_tvalid, cost_valid, scan_out}))
      report("a control output of the core domain is unknown");
    if (running && res_tvalid && res_tready === 1'b1) begin
      res_sent++;
      res_taken = 1'b1;
      last_progress = cycle;
    end
    if (running && lvl_tvalid === 1'b1 && lvl_tready) begin
      if (lvl_seen >= case_counts[1])
        report("lvl_ beat after the last expected one");
      else if ({lvl_tlast, lvl_tuser, lvl_tdata} !== case_lvl[lvl_seen][139:0])
        report($sformatf("%s lvl beat %0d: expected %h seen %h", case_name, lvl_seen, case_lvl[lvl_seen][139:0],
                         {lvl_tlast, lvl_tuser, lvl_tdata}));
      lvl_seen++;
      last_progress = cycle;
    end
    if (running && rec_tvalid === 1'b1 && rec_tready) begin
      if (rec_seen >= case_counts[2])
        report("rec_ beat after the last expected one");
      else if ({rec_tlast, rec_tdata} !== case_rec[rec_seen][128:0])
        report($sformatf("%s rec beat %0d: expected %h seen %h", case_name, rec_seen, case_rec[rec_seen][128:0],
                         {rec_tlast, rec_tdata}));
      rec_seen++;
      last_progress = cycle;
    end
    if (running && cost_valid === 1'b1 && cost_ready) begin
      if (cost_seen >= case_counts[3])
        report("cost after the last expected one");
      else if (cost_data !== case_cost[cost_seen])
        report($sformatf("%s cost %0d: expected %h seen %h", case_name, cost_seen, case_cost[cost_seen], cost_data));
      cost_seen++;
      last_progress = cycle;
    end
  end

  // a beat once offered stays until it is taken
  always @(negedge clk) begin
    if (running) begin
      if (!res_tvalid || res_taken)
        res_tvalid = res_sent < case_counts[0] && random_below(100) >= input_gap_percent;
      if (res_sent < case_counts[0])
        {res_tlast, res_tuser, res_tdata} = case_res[res_sent][139:0];
      lvl_tready = random_below(100) < ready_percent;
      rec_tready = random_below(100) < ready_percent;
      cost_ready = random_below(100) < ready_percent;
    end
  end

  // AXI4-Lite master: ready and valid are sampled at rising edges of lite_clk, and inputs change at falling edges of
  // clk, because Verilator lets a flop see a value that an initial process assigned at the same edge

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data);
    logic address_taken;
    logic data_taken;
    int waited = 0;
    @(negedge clk);
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hf;
    axil_bready = 1'b1;
    while (axil_awvalid || axil_wvalid) begin
      @(posedge lite_clk);
      address_taken = axil_awready === 1'b1;
      data_taken = axil_wready === 1'b1;
      @(negedge clk);
      if (address_taken)
        axil_awvalid = 1'b0;
      if (data_taken)
        axil_wvalid = 1'b0;
      if (++waited > LITE_TIMEOUT)
        fail($sformatf("write to %h not accepted", address));
    end
    do begin
      @(posedge lite_clk);
      if (++waited > LITE_TIMEOUT)
        fail($sformatf("no response to the write to %h", address));
    end while (axil_bvalid !== 1'b1);
    if (axil_bresp !== OKAY)
      report($sformatf("write to %h answered %b", address, axil_bresp));
    @(negedge clk);
    axil_bready = 1'b0;
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge clk);
    axil_arvalid = 1'b1;
    axil_araddr = address;
    axil_rready = 1'b1;
    do begin
      @(posedge lite_clk);
      if (++waited > LITE_TIMEOUT)
        fail($sformatf("read of %h not accepted", address));
    end while (axil_arready !== 1'b1);
    @(negedge clk);
    axil_arvalid = 1'b0;
    do begin
      @(posedge lite_clk);
      if (++waited > LITE_TIMEOUT)
        fail($sformatf("no response to the read of %h", address));
    end while (axil_rvalid !== 1'b1);
    data = axil_rdata;
    if (axil_rresp !== OKAY)
      report($sformatf("read of %h answered %b", address, axil_rresp));
    @(negedge clk);
    axil_rready = 1'b0;
  endtask

  // one case, named by +case=, from the folder of the design's lane count

  initial begin
    logic [31:0] data;
    int lanes;
    int seed;
    string root;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("case=%s", case_name))
      fail("no +case= given");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state ^= 32'(seed) * 32'h9e37_79b9;
    void'($value$plusargs("gap=%d", input_gap_percent));
    void'($value$plusargs("ready=%d", ready_percent));

    repeat (3) @(posedge lite_clk);
    @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (2) @(posedge lite_clk);

    lite_read(ADDR_ID, data);
    if (data[31:8] !== 24'h4b5201)
      fail($sformatf("ID reads %h", data));
    lanes = int'(data[7:0]);
    root = (lanes == 8) ? "tests/cases" : "tests/cases/lanes4";
    read_file(root, "counts.hex");
    if (case_counts[4] != lanes)
      fail($sformatf("case %s is for %0d lanes, the design has %0d", case_name, case_counts[4], lanes));
    if (case_counts[0] > MAX_BEATS || case_counts[1] > MAX_BEATS || case_counts[2] > MAX_BEATS ||
        case_counts[3] > MAX_BLOCKS)
      fail($sformatf("case %s is larger than the testbench arrays", case_name));
    read_file(root, "tables.hex");
    read_file(root, "res.hex");
    read_file(root, "lvl.hex");
    read_file(root, "rec.hex");
    read_file(root, "cost.hex");
    $display("case %s: LANES %0d, %0d residual beats, %0d blocks", case_name, lanes, case_counts[0], case_counts[3]);

    // tables, read back, then enable
    for (int i = 0; i < 26; i++)
      lite_write(ADDR_TABLES + 12'(4 * i), {16'h0, case_tables[i]});
    for (int i = 0; i < 26; i++) begin
      lite_read(ADDR_TABLES + 12'(4 * i), data);
      if (data !== {16'h0, case_tables[i]})
        report($sformatf("table entry %0d reads %h, written %h", i, data, case_tables[i]));
    end
    lite_write(ADDR_CTRL, 32'h1);

    @(negedge clk);
    last_progress = cycle;
    running = 1'b1;
    while (res_sent < case_counts[0] || lvl_seen < case_counts[1] || rec_seen < case_counts[2] ||
           cost_seen < case_counts[3]) begin
      @(negedge clk);
      if (cycle - last_progress > QUIET_LIMIT)
        fail($sformatf("watchdog: %0d of %0d residual beats, %0d lvl, %0d rec, %0d costs", res_sent, case_counts[0],
                       lvl_seen, rec_seen, cost_seen));
    end

    // nothing more may leave, and the block must read idle
    repeat (64) @(negedge clk);
    running = 1'b0;
    res_tvalid = 1'b0;
    lite_read(ADDR_STATUS, data);
    if (data !== 32'h1)
      report($sformatf("STATUS reads %h after the last block, expected idle and no framing error", data));
    if (errors != 0)
      fail($sformatf("%0d errors", errors));
    finished = 1'b1;
    $display("case %s: %0d blocks, %0d lvl beats, %0d rec beats, %0d cycles", case_name, cost_seen, lvl_seen, rec_seen,
             cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
