`timescale 1ns/1ps

module kodiak_rdoq_errctl_tb;

  localparam int CASE_BEATS = 1024;
  localparam int CASE_BLOCKS = 64;
  localparam int MAX_BLOCKS = 1024;
  localparam int MAX_MISSES = 8;
  localparam int LITE_TIMEOUT = 400;
  localparam int QUIET_LIMIT = 2000;
  localparam int RUN_LIMIT = 60000;
  localparam int RESUME_LIMIT = 24;
  localparam int STOP_WATCH = 120;

  // first beat offsets of the sweeps, in clk cycles from the lite_clk edge that first offers the write
  localparam int SWEEP_FIRST = -10;
  localparam int SWEEP_LAST = 12;
  localparam int SWEEP_LEAD = 12;
  localparam int NOT_TAKEN = 9999;

  // The gate follows a register write from the lite_clk edge L at which axil_bvalid rises: res_tready can change
  // at L+1, so a first beat that waits with the engine idle is transferred at L+2, and none is after a close.
  localparam int OPEN_DELAY = 2;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERRCTL = 12'h014;
  localparam logic [11:0] ADDR_TABLES = 12'h100;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // block endings for zero_block: tlast on the counted last beat, or no tlast at all
  localparam int NORMAL = -1;
  localparam int NO_TLAST = -2;

  localparam int CTRL_OPEN = 0;
  localparam int CTRL_CLOSE = 1;
  localparam int STATUS_OPEN = 2;
  localparam int ERRCTL_OPEN = 3;
  localparam int ERRCTL_CLOSE = 4;

  // clocks and resets

  real period_ns = 1.176;
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

  // lite_clk rises at every odd clk rising edge, counted from 1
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
  logic lvl_tready = 1'b1;
  logic [127:0] lvl_tdata;
  logic [10:0] lvl_tuser;
  logic lvl_tlast;

  logic rec_tvalid;
  logic rec_tready = 1'b1;
  logic [127:0] rec_tdata;
  logic rec_tlast;

  logic cost_valid;
  logic cost_ready = 1'b1;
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

  // reporting

  string test_name = "";
  int misses = 0;
  int cycle = 0;
  logic finished = 1'b0;

  function automatic void fail(input string message);
    if (finished)
      return;
    finished = 1'b1;
    $display("ERROR at %0t, cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL");
    $fatal(1, "testbench failed");
  endfunction

  function automatic void miss(input string message);
    if (finished)
      return;
    misses++;
    $display("ERROR at %0t, cycle %0d: %s", $realtime, cycle, message);
    if (misses >= MAX_MISSES) begin
      finished = 1'b1;
      $display("BENCH FAIL");
      $fatal(1, "testbench failed");
    end
  endfunction

  // pseudo-random numbers, drawn only by the monitor at rising edges and by the test at falling ones
  logic [31:0] random_state = 32'h6d2b_79f5;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // case data

  int lanes = 0;
  string case_root = "";
  string case_name = "";
  logic [31:0] case_counts [5];
  logic [15:0] case_tables [26];
  logic [143:0] case_res [CASE_BEATS];
  logic [143:0] case_lvl [CASE_BEATS];
  logic [143:0] case_rec [CASE_BEATS];
  logic [31:0] case_cost [CASE_BLOCKS];
  logic [31:0] case_blocks [CASE_BLOCKS];
  int case_block_count;

  int block_first [CASE_BLOCKS];
  int block_end [CASE_BLOCKS];
  int block_tail [CASE_BLOCKS];
  int block_beats [CASE_BLOCKS];
  int block_output_first [CASE_BLOCKS];
  logic block_framing [CASE_BLOCKS];

  function automatic string case_file(input string file);
    int handle;
    string path = {case_root, "/", case_name, "/", file};
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("case file %s is missing", path));
    $fclose(handle);
    return path;
  endfunction

  task automatic read_case(input string name);
    int beat;
    int outputs;
    int count;
    logic [10:0] header;
    case_name = name;
    $readmemh(case_file("counts.hex"), case_counts);
    $readmemh(case_file("tables.hex"), case_tables);
    $readmemh(case_file("res.hex"), case_res);
    $readmemh(case_file("lvl.hex"), case_lvl);
    $readmemh(case_file("rec.hex"), case_rec);
    $readmemh(case_file("cost.hex"), case_cost);
    $readmemh(case_file("blocks.hex"), case_blocks);
    case_block_count = case_counts[3];
    if (case_counts[0] > CASE_BEATS || case_counts[1] > CASE_BEATS || case_block_count > CASE_BLOCKS)
      fail($sformatf("case %s is larger than the testbench arrays", name));
    if (case_counts[4] != lanes)
      fail($sformatf("case %s is for %0d lanes, the design has %0d", name, case_counts[4], lanes));

    // block boundaries by the framing rules, checked against blocks.hex
    beat = 0;
    outputs = 0;
    for (int b = 0; b < case_block_count; b++) begin
      header = case_res[beat][138:128];
      count = 1 << (header[1:0] + header[3:2] + 1);
      block_first[b] = beat;
      block_beats[b] = count;
      block_output_first[b] = outputs;
      block_end[b] = beat + count - 1;
      for (int i = beat; i < beat + count; i++)
        if (case_res[i][139]) begin
          block_end[b] = i;
          break;
        end
      block_framing[b] = block_end[b] != beat + count - 1 || !case_res[block_end[b]][139];
      beat = block_end[b] + 1;
      if (!case_res[block_end[b]][139]) begin
        while (beat < int'(case_counts[0]) && !case_res[beat][139])
          beat++;
        beat++;
      end
      block_tail[b] = beat - 1;
      outputs += count;
      if (int'(case_blocks[b][15:0]) != block_end[b] || case_blocks[b][21] != block_framing[b])
        fail($sformatf("case %s block %0d: blocks.hex %h disagrees with the residual stream", name, b,
                       case_blocks[b]));
    end
    if (beat != int'(case_counts[0]) || outputs != int'(case_counts[1]) || outputs != int'(case_counts[2]))
      fail($sformatf("case %s: counts.hex disagrees with its blocks", name));
  endtask

  // stimulus and expected outputs

  typedef struct packed {
    logic [139:0] beat;
    logic first;
    logic ends_block;
    logic framing;
    logic dropped;
    int gap;
    int not_before;
    int block;
  } beat_t;

  typedef struct packed {
    logic [139:0] beat;
    int block;
  } out_t;

  beat_t staged [$];
  beat_t res_queue [$];
  out_t lvl_expected [$];
  out_t rec_expected [$];
  out_t cost_expected [$];

  int blocks_built = 0;
  int block_start_cycle [MAX_BLOCKS];
  int block_end_cycle [MAX_BLOCKS];

  function automatic int new_block();
    int number = blocks_built;
    if (number >= MAX_BLOCKS)
      fail("too many blocks for the testbench arrays");
    block_start_cycle[number] = -1;
    block_end_cycle[number] = -1;
    blocks_built++;
    return number;
  endfunction

  // All residuals 0: every candidate, level, difference and reconstruction is 0, every context is 0, so each
  // position costs T[0][0] and a cut block gives the same outputs as a whole one.
  function automatic int zero_block(input int log2w, input int log2h, input int ending, input int gap = 0,
                                    input int not_before = 0);
    int number = new_block();
    int beats = 1 << (log2w + log2h + 1);
    int sent = (ending >= 0) ? ending + 1 : beats;
    logic [10:0] header = {1'(number % 2), 6'(number % 64), 2'(log2h), 2'(log2w)};
    logic cut = ending != NORMAL;
    for (int i = 0; i < sent; i++)
      staged.push_back('{beat: {i == ending || (ending == NORMAL && i == beats - 1), header, 128'b0},
                         first: i == 0, ends_block: i == sent - 1, framing: cut && i == sent - 1, dropped: 1'b0,
                         gap: (i == 0) ? gap : 0, not_before: (i == 0) ? not_before : 0, block: number});
    for (int i = 0; i < beats; i++) begin
      lvl_expected.push_back('{beat: {i == beats - 1, header, 128'b0}, block: number});
      rec_expected.push_back('{beat: {11'b0, i == beats - 1, 128'b0}, block: number});
    end
    cost_expected.push_back('{beat: 140'(8 * beats * int'(case_tables[0])), block: number});
    return number;
  endfunction

  // block b of the loaded case with its own framing, or with tlast taken off a well-framed block
  function automatic int case_block(input int b, input logic keep_tlast, input int gap = 0);
    int number = new_block();
    logic [139:0] beat;
    int base = block_output_first[b];
    if (!keep_tlast && (block_framing[b] || block_tail[b] != block_end[b]))
      fail("only a well-framed block can lose its tlast");
    for (int i = block_first[b]; i <= block_tail[b]; i++) begin
      beat = case_res[i][139:0];
      if (!keep_tlast)
        beat[139] = 1'b0;
      staged.push_back('{beat: beat, first: i == block_first[b], ends_block: i == block_end[b],
                         framing: i == block_end[b] && (block_framing[b] || !keep_tlast), dropped: i > block_end[b],
                         gap: (i == block_first[b]) ? gap : 0, not_before: 0, block: number});
    end
    for (int i = 0; i < block_beats[b]; i++) begin
      lvl_expected.push_back('{beat: case_lvl[base + i][139:0], block: number});
      rec_expected.push_back('{beat: {11'b0, case_rec[base + i][128:0]}, block: number});
    end
    cost_expected.push_back('{beat: 140'(case_cost[b]), block: number});
    return number;
  endfunction

  // beats that follow a block without tlast, the last one with tlast
  function automatic void dropped_beats(input int count);
    logic [139:0] beat;
    for (int i = 0; i < count; i++) begin
      beat = {1'(i == count - 1), 11'(random_word()), random_word(), random_word(), random_word(), random_word()};
      staged.push_back('{beat: beat, first: 1'b0, ends_block: 1'b0, framing: 1'b0, dropped: 1'b1, gap: 0,
                         not_before: 0, block: -1});
    end
  endfunction

  function automatic void send_beats(input int count);
    for (int i = 0; i < count && staged.size() > 0; i++)
      res_queue.push_back(staged.pop_front());
  endfunction

  function automatic void send_all();
    send_beats(staged.size());
  endfunction

  // first beats must not be taken inside either window: from closed_from up to, not including, open_from
  int enable_closed_from = 0;
  int enable_open_from = -1;
  int stop_closed_from = -1;
  int stop_open_from = -1;

  // the bench's own view of ERRCTL.stop_on_error and STATUS.framing_error
  logic stop_armed = 1'b0;
  logic framing_model = 1'b0;

  // A write that opens a gate lets the waiting first beat in two clk edges after axil_bvalid rises, before the
  // response is taken. The erroneous block that waited may be that beat, so stop_on_error 0 and the cleared bit
  // count from the write's acceptance.
  logic open_enable_on_response = 1'b0;
  logic open_stop_on_response = 1'b0;
  logic disarm_at_accept = 1'b0;
  logic clear_framing_at_accept = 1'b0;

  function automatic logic in_window(input int at, input int from, input int open);
    return from >= 0 && at >= from && (open < 0 || at < open);
  endfunction

  function automatic void close_enable(input int from);
    if (!in_window(from, enable_closed_from, enable_open_from)) begin
      enable_closed_from = from;
      enable_open_from = -1;
    end
  endfunction

  function automatic void open_enable(input int at);
    if (enable_closed_from >= 0 && enable_open_from < 0)
      enable_open_from = at;
  endfunction

  function automatic void close_stop(input int from);
    if (!in_window(from, stop_closed_from, stop_open_from)) begin
      stop_closed_from = from;
      stop_open_from = -1;
    end
  endfunction

  function automatic void open_stop(input int at);
    if (stop_closed_from >= 0 && stop_open_from < 0)
      stop_open_from = at;
  endfunction

  // monitor and residual driver

  logic core_reset_prev = 1'b0;
  logic core_checks_on = 1'b0;
  logic lite_reset_prev = 1'b0;
  logic lite_checks_on = 1'b0;
  int last_progress = 0;
  int last_take_cycle = -100;
  int blocks_started = 0;
  int beats_taken = 0;
  int dropped_taken = 0;
  int dropped_wait = 0;
  int framing_errors = 0;
  int last_error_block = -1;
  int lvl_transfers = 0;
  int rec_transfers = 0;
  int costs_out = 0;

  int write_taken_at = -1;
  int write_answered_at = -1;
  int write_rise_at = -1;
  logic bvalid_prev = 1'b0;
  logic [1:0] write_answer = '0;
  int read_taken_at = -1;
  int read_answered_at = -1;
  logic [1:0] read_answer = '0;
  logic [31:0] read_answer_data = '0;

  logic next_res_tvalid = 1'b0;
  logic [139:0] next_res_beat = '0;
  int ready_percent = 100;
  logic next_lvl_tready = 1'b1;
  logic next_rec_tready = 1'b1;
  logic next_cost_ready = 1'b1;

  logic previous_lvl_tvalid = 1'b0;
  logic previous_lvl_tready = 1'b0;
  logic [139:0] previous_lvl_beat = '0;
  logic previous_rec_tvalid = 1'b0;
  logic previous_rec_tready = 1'b0;
  logic [128:0] previous_rec_beat = '0;
  logic previous_cost_valid = 1'b0;
  logic previous_cost_ready = 1'b0;
  logic [31:0] previous_cost_data = '0;

  always @(posedge clk) begin : monitor
    beat_t taken;
    out_t expected;
    logic lite_edge;
    logic core_reset_now;
    cycle++;
    lite_edge = (cycle % 2) == 1;
    core_reset_now = rst_n !== 1'b1;

    // AXI4-Lite handshakes and checks at lite_clk edges, ahead of the residual transfer that a write can release
    if (lite_edge) begin
      if (lite_checks_on) begin
        if ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid}))
          miss("a handshake output of the AXI4-Lite slave is unknown");
        if (axil_bvalid === 1'b1 && $isunknown(axil_bresp))
          miss("axil_bresp unknown while axil_bvalid");
        if (axil_rvalid === 1'b1 && $isunknown({axil_rresp, axil_rdata}))
          miss("axil_rdata or axil_rresp unknown while axil_rvalid");
        if (lite_reset_prev && (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0 ||
                                axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0))
          miss("AXI4-Lite ready or valid high after an edge with lite_rst_n low");
      end
      if (axil_awvalid && axil_wvalid && axil_awready === 1'b1 && axil_wready === 1'b1) begin
        write_taken_at = cycle;
        if (disarm_at_accept)
          stop_armed = 1'b0;
        if (clear_framing_at_accept)
          framing_model = 1'b0;
        disarm_at_accept = 1'b0;
        clear_framing_at_accept = 1'b0;
      end else if ((axil_awvalid && axil_awready === 1'b1) || (axil_wvalid && axil_wready === 1'b1))
        miss("write address and data were not taken in the same cycle");
      // axil_bvalid seen high here rose at the previous lite_clk edge, two clk edges ago
      if (axil_bvalid === 1'b1 && !bvalid_prev) begin
        write_rise_at = cycle - 2;
        if (open_enable_on_response)
          open_enable(write_rise_at + OPEN_DELAY);
        if (open_stop_on_response)
          open_stop(write_rise_at + OPEN_DELAY);
        open_enable_on_response = 1'b0;
        open_stop_on_response = 1'b0;
      end
      bvalid_prev = axil_bvalid === 1'b1;
      if (axil_bvalid === 1'b1 && axil_bready) begin
        write_answered_at = cycle;
        write_answer = axil_bresp;
      end
      if (axil_arvalid && axil_arready === 1'b1)
        read_taken_at = cycle;
      if (axil_rvalid === 1'b1 && axil_rready) begin
        read_answered_at = cycle;
        read_answer = axil_rresp;
        read_answer_data = axil_rdata;
      end
      if (lite_rst_n !== 1'b1)
        lite_checks_on = 1'b1;
      lite_reset_prev = lite_rst_n !== 1'b1;
    end

    // core domain outputs
    if (core_checks_on) begin
      if ($isunknown({res_tready, lvl_tvalid, rec_tvalid, cost_valid}))
        miss("a handshake output of the core domain is unknown");
      if (core_reset_prev && (res_tready !== 1'b0 || lvl_tvalid !== 1'b0 || rec_tvalid !== 1'b0 ||
                              cost_valid !== 1'b0))
        miss("res_tready or an output valid is high after an edge with rst_n low");
      if (!core_reset_prev) begin
        if (previous_lvl_tvalid && !previous_lvl_tready &&
            (lvl_tvalid !== 1'b1 || {lvl_tlast, lvl_tuser, lvl_tdata} !== previous_lvl_beat))
          miss("lvl_ beat changed or withdrawn before it was taken");
        if (previous_rec_tvalid && !previous_rec_tready &&
            (rec_tvalid !== 1'b1 || {rec_tlast, rec_tdata} !== previous_rec_beat))
          miss("rec_ beat changed or withdrawn before it was taken");
        if (previous_cost_valid && !previous_cost_ready && (cost_valid !== 1'b1 || cost_data !== previous_cost_data))
          miss("cost_data changed or cost_valid withdrawn before it was taken");
      end
    end
    previous_lvl_tvalid = lvl_tvalid === 1'b1;
    previous_lvl_tready = lvl_tready;
    previous_lvl_beat = {lvl_tlast, lvl_tuser, lvl_tdata};
    previous_rec_tvalid = rec_tvalid === 1'b1;
    previous_rec_tready = rec_tready;
    previous_rec_beat = {rec_tlast, rec_tdata};
    previous_cost_valid = cost_valid === 1'b1;
    previous_cost_ready = cost_ready;
    previous_cost_data = cost_data;

    if (core_checks_on && lvl_tvalid === 1'b1 && lvl_tready) begin
      last_progress = cycle;
      lvl_transfers++;
      if (lvl_expected.size() == 0) begin
        miss($sformatf("unexpected lvl_ beat %h", {lvl_tlast, lvl_tuser, lvl_tdata}));
      end else begin
        expected = lvl_expected.pop_front();
        if ({lvl_tlast, lvl_tuser, lvl_tdata} !== expected.beat)
          miss($sformatf("block %0d lvl_ beat: expected %h seen %h", expected.block, expected.beat,
                         {lvl_tlast, lvl_tuser, lvl_tdata}));
      end
    end
    if (core_checks_on && rec_tvalid === 1'b1 && rec_tready) begin
      last_progress = cycle;
      rec_transfers++;
      if (rec_expected.size() == 0) begin
        miss($sformatf("unexpected rec_ beat %h", {rec_tlast, rec_tdata}));
      end else begin
        expected = rec_expected.pop_front();
        if ({rec_tlast, rec_tdata} !== expected.beat[128:0])
          miss($sformatf("block %0d rec_ beat: expected %h seen %h", expected.block, expected.beat[128:0],
                         {rec_tlast, rec_tdata}));
      end
    end
    if (core_checks_on && cost_valid === 1'b1 && cost_ready) begin
      last_progress = cycle;
      costs_out++;
      if (cost_expected.size() == 0) begin
        miss($sformatf("unexpected cost %h", cost_data));
      end else begin
        expected = cost_expected.pop_front();
        if (cost_data !== expected.beat[31:0])
          miss($sformatf("block %0d cost: expected %h seen %h", expected.block, expected.beat[31:0], cost_data));
      end
    end

    // residual transfer
    if (res_tvalid && res_tready === 1'b1) begin
      if (res_queue.size() == 0)
        fail("a residual beat was taken that the testbench never queued");
      taken = res_queue.pop_front();
      last_progress = cycle;
      beats_taken++;
      if (taken.dropped) begin
        dropped_taken++;
        if (cycle - last_take_cycle - 1 > dropped_wait)
          dropped_wait = cycle - last_take_cycle - 1;
      end
      last_take_cycle = cycle;
      if (taken.first) begin
        if (!core_reset_now && in_window(cycle, enable_closed_from, enable_open_from))
          miss($sformatf("first beat of block %0d taken while CTRL.enable is 0", taken.block));
        if (in_window(cycle, stop_closed_from, stop_open_from))
          miss($sformatf("first beat of block %0d taken while the stream is stopped (stopped from cycle %0d)",
                         taken.block, stop_closed_from));
        block_start_cycle[taken.block] = cycle;
        blocks_started++;
      end
      if (taken.ends_block) begin
        block_end_cycle[taken.block] = cycle;
        if (taken.framing) begin
          framing_errors++;
          last_error_block = taken.block;
          framing_model = 1'b1;
          if (stop_armed)
            close_stop(cycle + 1);
        end
      end
    end

    if (core_reset_now)
      core_checks_on = 1'b1;
    core_reset_prev = core_reset_now;

    // next residual beat, held until taken
    if (!(res_tvalid && res_tready !== 1'b1)) begin
      if (res_queue.size() > 0 && cycle + 1 >= res_queue[0].not_before &&
          cycle + 1 > last_take_cycle + res_queue[0].gap) begin
        next_res_tvalid = 1'b1;
        next_res_beat = res_queue[0].beat;
      end else begin
        next_res_tvalid = 1'b0;
        next_res_beat = '0;
      end
    end

    if (ready_percent < 100) begin
      next_lvl_tready = random_below(100) < ready_percent;
      next_rec_tready = random_below(100) < ready_percent;
      next_cost_ready = random_below(100) < ready_percent;
    end else begin
      next_lvl_tready = 1'b1;
      next_rec_tready = 1'b1;
      next_cost_ready = 1'b1;
    end

    if (cycle > RUN_LIMIT)
      fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));
  end

  // inputs change at the falling edge of clk, never at a rising one
  always @(negedge clk) begin : stream_drive
    res_tvalid = next_res_tvalid;
    res_tdata = next_res_beat[127:0];
    res_tuser = next_res_beat[138:128];
    res_tlast = next_res_beat[139];
    lvl_tready = next_lvl_tready;
    rec_tready = next_rec_tready;
    cost_ready = next_cost_ready;
  end

  task automatic at_negedge();
    @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) at_negedge();
  endtask

  // to the falling edge that follows a rising edge of lite_clk
  task automatic to_lite_edge();
    do
      at_negedge();
    while (cycle % 2 == 0);
  endtask

  // AXI4-Lite master; the _now tasks start driving at once

  int last_write_taken = -1;
  int last_write_answered = -1;
  int last_write_rise = -1;

  task automatic lite_write_now(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] response);
    int start = cycle;
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_bready = 1'b1;
    while (write_taken_at <= start) begin
      at_negedge();
      if (cycle - start > LITE_TIMEOUT)
        fail($sformatf("write to %h not accepted", address));
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    while (write_answered_at <= start) begin
      at_negedge();
      if (cycle - start > LITE_TIMEOUT)
        fail($sformatf("no response to the write to %h", address));
    end
    axil_bready = 1'b0;
    response = write_answer;
    last_write_taken = write_taken_at;
    last_write_answered = write_answered_at;
    last_write_rise = write_rise_at;
  endtask

  task automatic lite_read_now(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int start = cycle;
    axil_arvalid = 1'b1;
    axil_araddr = address;
    axil_rready = 1'b1;
    while (read_taken_at <= start) begin
      at_negedge();
      if (cycle - start > LITE_TIMEOUT)
        fail($sformatf("read of %h not accepted", address));
    end
    axil_arvalid = 1'b0;
    while (read_answered_at <= start) begin
      at_negedge();
      if (cycle - start > LITE_TIMEOUT)
        fail($sformatf("no response to the read of %h", address));
    end
    axil_rready = 1'b0;
    data = read_answer_data;
    response = read_answer;
  endtask

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    to_lite_edge();
    lite_write_now(address, data, strobe, response);
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    to_lite_edge();
    lite_read_now(address, data, response);
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                             input logic [3:0] strobe = 4'hf);
    logic [1:0] response;
    lite_write(address, data, strobe, response);
    if (response !== expected)
      miss($sformatf("write of %h to %h with strobes %b: response %b, expected %b", data, address, strobe, response,
                     expected));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected_data,
                             input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    lite_read(address, data, response);
    if (response !== expected || data !== expected_data)
      miss($sformatf("read of %h: %h response %b, expected %h response %b", address, data, response,
                     expected_data, expected));
  endtask

  task automatic read_status(output logic idle, output logic framing_error);
    logic [31:0] data;
    logic [1:0] response;
    lite_read(ADDR_STATUS, data, response);
    if (response !== OKAY || data[31:2] !== '0)
      miss($sformatf("STATUS read %h response %b", data, response));
    idle = data[0];
    framing_error = data[1];
  endtask

  task automatic expect_status(input logic idle, input logic framing_error, input string when);
    logic seen_idle;
    logic seen_framing;
    read_status(seen_idle, seen_framing);
    if (seen_idle !== idle || seen_framing !== framing_error)
      miss($sformatf("STATUS %s: idle %b framing_error %b, expected %b and %b", when, seen_idle, seen_framing, idle,
                     framing_error));
  endtask

  task automatic expect_framing(input logic framing_error, input string when);
    logic idle;
    logic seen;
    read_status(idle, seen);
    if (seen !== framing_error)
      miss($sformatf("STATUS.framing_error %s: %b, expected %b", when, seen, framing_error));
  endtask

  function automatic logic [11:0] table_address(input int index);
    return ADDR_TABLES + 12'(4 * index);
  endfunction

  task automatic load_tables();
    for (int i = 0; i < 26; i++)
      expect_write(table_address(i), {16'h0, case_tables[i]}, OKAY);
    for (int i = 0; i < 26; i++)
      expect_read(table_address(i), {16'h0, case_tables[i]}, OKAY);
  endtask

  // register writes with the bench's gate model

  task automatic set_enable(input logic value, input logic lifts_stop = 1'b0);
    open_enable_on_response = value;
    open_stop_on_response = lifts_stop;
    expect_write(ADDR_CTRL, {31'h0, value}, OKAY);
    if (!value)
      close_enable(last_write_answered + 2);
  endtask

  task automatic set_stop(input logic value);
    open_stop_on_response = !value;
    disarm_at_accept = !value;
    expect_write(ADDR_ERRCTL, {31'h0, value}, OKAY);
    if (value) begin
      stop_armed = 1'b1;
      if (framing_model)
        close_stop(last_write_rise + 2);
    end
  endtask

  task automatic clear_framing();
    open_stop_on_response = 1'b1;
    clear_framing_at_accept = 1'b1;
    expect_write(ADDR_STATUS, 32'h2, OKAY);
  endtask

  // run control

  // every output of the blocks whose first beat was taken has left
  function automatic logic started_out();
    if (lvl_expected.size() > 0 && block_start_cycle[lvl_expected[0].block] >= 0)
      return 1'b0;
    if (rec_expected.size() > 0 && block_start_cycle[rec_expected[0].block] >= 0)
      return 1'b0;
    if (cost_expected.size() > 0 && block_start_cycle[cost_expected[0].block] >= 0)
      return 1'b0;
    return 1'b1;
  endfunction

  // block last has ended, every started block has left, and STATUS has had time to follow
  task automatic wait_out(input int last);
    wait_block_end(last);
    while (!started_out()) begin
      at_negedge();
      if (cycle - last_progress > QUIET_LIMIT)
        fail($sformatf("watchdog: outputs of started blocks missing after %0d quiet cycles", QUIET_LIMIT));
    end
    if (costs_out != blocks_started)
      miss($sformatf("%0d costs out for %0d blocks started", costs_out, blocks_started));
    wait_cycles(16);
  endtask

  task automatic wait_drained();
    at_negedge();
    while (res_queue.size() > 0 || staged.size() > 0 || lvl_expected.size() > 0 || rec_expected.size() > 0 ||
           cost_expected.size() > 0) begin
      at_negedge();
      if (cycle - last_progress > QUIET_LIMIT)
        fail($sformatf("watchdog: %0d beats, %0d lvl, %0d rec, %0d costs left after %0d quiet cycles",
                       res_queue.size() + staged.size(), lvl_expected.size(), rec_expected.size(),
                       cost_expected.size(), QUIET_LIMIT));
    end
  endtask

  // the stream must take every queued beat within limit cycles, without any register write
  task automatic wait_input_taken(input int limit, input string what);
    int start = cycle;
    while (res_queue.size() > 0) begin
      at_negedge();
      if (cycle - start > limit) begin
        miss($sformatf("%s: %0d residual beats still waiting after %0d cycles", what, res_queue.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_block_end(input int number);
    int start = cycle;
    while (block_end_cycle[number] < 0) begin
      at_negedge();
      if (cycle - start > QUIET_LIMIT)
        fail($sformatf("watchdog: block %0d never ended", number));
    end
  endtask

  task automatic wait_block_start(input int number);
    int start = cycle;
    while (block_start_cycle[number] < 0) begin
      at_negedge();
      if (cycle - start > QUIET_LIMIT)
        fail($sformatf("watchdog: block %0d never started", number));
    end
  endtask

  // a stopped stream: the next first beat is offered and not taken
  task automatic watch_stopped(input int number, input int count, input string what);
    wait_cycles(count);
    if (block_start_cycle[number] >= 0)
      miss($sformatf("%s: block %0d started at cycle %0d", what, number, block_start_cycle[number]));
    else if (res_tvalid !== 1'b1 || res_queue.size() == 0 || !res_queue[0].first || res_queue[0].block != number)
      fail($sformatf("%s: the first beat of block %0d is not on offer", what, number));
  endtask

  // the gate opening measured on CTRL.enable, in cycles from L to the waiting first beat
  int open_delay = 0;

  task automatic expect_start(input int number, input string what);
    int due = last_write_rise + open_delay;
    while (block_start_cycle[number] < 0 && cycle < due + RESUME_LIMIT)
      at_negedge();
    if (block_start_cycle[number] < 0)
      miss($sformatf("%s: block %0d did not start (due at cycle %0d)", what, number, due));
    else if (block_start_cycle[number] != due)
      miss($sformatf("%s: block %0d started at L+%0d, CTRL.enable 1 at L+%0d", what, number,
                     block_start_cycle[number] - last_write_rise, open_delay));
  endtask

  task automatic finish_run(input logic expected_framing);
    wait_drained();
    wait_cycles(32);
    expect_status(1'b1, expected_framing, "at the end of the run");
    if (blocks_started != blocks_built || costs_out != blocks_built)
      miss($sformatf("%0d blocks built, %0d started, %0d costs out", blocks_built, blocks_started, costs_out));
    if (misses != 0)
      fail($sformatf("%0d errors", misses));
    if (finished)
      forever at_negedge();
    finished = 1'b1;
    $display("run %s: %0d blocks, %0d residual beats, %0d framing errors, %0d lvl beats, %0d rec beats, %0d costs",
             test_name, blocks_built, beats_taken, framing_errors, lvl_transfers, rec_transfers, costs_out);
    $display("run %s: %0d cycles", test_name, cycle);
    $display("run %s: %0d beats dropped after a missing tlast, the longest wait for one %0d cycles", test_name,
             dropped_taken, dropped_wait);
    $display("BENCH PASS");
    $finish;
    forever at_negedge();
  endtask

  // both resets from time 0, released together after a lite_clk edge
  task automatic start_run();
    logic [31:0] data;
    logic [1:0] response;
    repeat (3) to_lite_edge();
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    to_lite_edge();
    lite_read(ADDR_ID, data, response);
    if (response !== OKAY || data[31:8] !== 24'h4b5201 || !(data[7:0] == 8'd4 || data[7:0] == 8'd8))
      fail($sformatf("ID reads %h response %b", data, response));
    lanes = int'(data[7:0]);
    if (!$value$plusargs("cases=%s", case_root))
      case_root = (lanes == 8) ? "tests/cases" : "tests/cases/lanes4";
    $display("run %s: LANES %0d, cases in %s", test_name, lanes, case_root);
    read_case("framing");
    load_tables();
    expect_read(ADDR_ERRCTL, 32'h0, OKAY);
    calibrate();
  endtask

  task automatic calibrate();
    int number;
    number = zero_block(0, 0, NORMAL);
    send_all();
    wait_cycles(24);
    set_enable(1'b1);
    wait_block_start(number);
    open_delay = block_start_cycle[number] - last_write_rise;
    $display("CTRL.enable 1: write accepted at L-%0d, response taken at L+%0d, waiting first beat transferred at L+%0d",
             last_write_rise - last_write_taken, last_write_answered - last_write_rise, open_delay);
    if (open_delay != OPEN_DELAY)
      miss($sformatf("CTRL.enable 1: waiting first beat transferred at L+%0d, expected L+%0d", open_delay,
                     OPEN_DELAY));
    wait_out(number);
  endtask

  // register map: reset value, strobes, unused bits and the unmapped neighbours

  task automatic check_registers();
    logic [11:0] unmapped [6] = '{12'h00c, 12'h010, 12'h018, 12'h034, 12'h414, 12'h814};
    expect_read(ADDR_ID, {24'h4b5201, 8'(lanes)}, OKAY);
    expect_read(ADDR_ERRCTL, 32'h0, OKAY);

    expect_write(ADDR_ERRCTL, 32'hffff_ffff, OKAY, 4'b1110);
    expect_read(ADDR_ERRCTL, 32'h0, OKAY);
    expect_write(ADDR_ERRCTL, 32'h0000_0001, OKAY, 4'b0000);
    expect_read(ADDR_ERRCTL, 32'h0, OKAY);
    expect_write(ADDR_ERRCTL, 32'hffff_ffff, OKAY, 4'b0001);
    expect_read(ADDR_ERRCTL, 32'h1, OKAY);
    expect_write(ADDR_ERRCTL, 32'h0000_0000, OKAY, 4'b1110);
    expect_read(ADDR_ERRCTL, 32'h1, OKAY);
    expect_write(ADDR_ERRCTL, 32'h0000_0000, OKAY, 4'b0000);
    expect_read(ADDR_ERRCTL, 32'h1, OKAY);
    expect_write(ADDR_ERRCTL, 32'hffff_ff00, OKAY, 4'b0001);
    expect_read(ADDR_ERRCTL, 32'h0, OKAY);
    expect_write(ADDR_ERRCTL, 32'h0000_0001, OKAY, 4'b1111);
    expect_read(ADDR_ERRCTL, 32'h1, OKAY);

    // neighbours keep their values, and their writes leave ERRCTL alone
    expect_read(ADDR_CTRL, 32'h1, OKAY);
    expect_read(ADDR_STATUS, 32'h1, OKAY);
    expect_read(ADDR_ID, {24'h4b5201, 8'(lanes)}, OKAY);
    set_enable(1'b0);
    expect_read(ADDR_CTRL, 32'h0, OKAY);
    expect_read(ADDR_ERRCTL, 32'h1, OKAY);
    expect_write(ADDR_STATUS, 32'hffff_ffff, OKAY);
    expect_write(ADDR_ID, 32'h0, OKAY);
    expect_read(ADDR_ERRCTL, 32'h1, OKAY);
    set_enable(1'b1);
    expect_read(ADDR_ERRCTL, 32'h1, OKAY);

    foreach (unmapped[i]) begin
      expect_write(unmapped[i], 32'h0000_0000, SLVERR);
      expect_read(unmapped[i], 32'h0, SLVERR);
    end
    expect_read(ADDR_ERRCTL, 32'h1, OKAY);
    expect_write(ADDR_ERRCTL, 32'h0, OKAY);
    foreach (unmapped[i]) begin
      expect_write(unmapped[i], 32'hffff_ffff, SLVERR);
      expect_read(unmapped[i], 32'h0, SLVERR);
    end
    expect_read(ADDR_ERRCTL, 32'h0, OKAY);
    expect_read(ADDR_CTRL, 32'h1, OKAY);
    expect_read(ADDR_STATUS, 32'h1, OKAY);
    stop_armed = 1'b0;
  endtask

  // framing errors with stop_on_error 0: nothing stops

  task automatic stream_stop_off();
    int first = blocks_built;
    int number;
    expect_read(ADDR_ERRCTL, 32'h0, OKAY);
    void'(zero_block(1, 0, NORMAL));
    void'(case_block(3, 1'b1));
    void'(zero_block(0, 0, NORMAL));
    void'(zero_block(1, 0, NO_TLAST));
    dropped_beats(2);
    void'(case_block(7, 1'b1));
    void'(case_block(4, 1'b1));
    void'(zero_block(1, 0, 0));
    void'(case_block(7, 1'b0));
    dropped_beats(1);
    number = zero_block(0, 0, NORMAL);
    send_all();
    wait_input_taken(600, "framing errors with stop_on_error 0");
    wait_out(number);
    $display("stop_on_error 0: %0d blocks with %0d framing errors passed in %0d cycles", blocks_built - first,
             framing_errors, block_start_cycle[number] - block_start_cycle[first]);
    expect_status(1'b1, 1'b1, "after framing errors with stop_on_error 0");
    clear_framing();
    expect_status(1'b1, 1'b0, "after write one to clear");
  endtask

  // early tlast with stop_on_error 1; the next first beat follows the erroneous beat after gap idle cycles

  task automatic stop_early(input int gap);
    int started_before;
    int error_block;
    int next_block;
    int last_block;
    set_stop(1'b1);
    expect_read(ADDR_ERRCTL, 32'h1, OKAY);
    void'(zero_block(1, 0, NORMAL));
    error_block = (gap % 2 == 0) ? case_block(3, 1'b1) : zero_block(1, 0, 1);
    next_block = zero_block(0, 0, NORMAL, gap);
    last_block = zero_block(1, 0, NORMAL);
    send_all();
    wait_out(error_block);
    started_before = blocks_started;
    watch_stopped(next_block, STOP_WATCH, $sformatf("early tlast, next first beat %0d cycles later", gap));
    expect_status(1'b1, 1'b1, "while stopped");
    expect_read(ADDR_ERRCTL, 32'h1, OKAY);

    case (gap)
      0: begin
        // table writes keep their rules: refused with CTRL.enable 1
        expect_write(table_address(9), 32'h0000_1234, SLVERR);
        expect_read(table_address(9), {16'h0, case_tables[9]}, OKAY);
      end
      1: begin
        // CTRL.enable cleared and set does not lift the stop; with enable 0 and idle a table write is taken
        set_enable(1'b0);
        expect_write(table_address(9), {16'h0, case_tables[9]}, OKAY);
        set_enable(1'b1);
        watch_stopped(next_block, 60, "CTRL.enable written 0 then 1 while stopped");
      end
      2: begin
        // writing 1 to the idle bit or to stop_on_error again changes nothing
        expect_write(ADDR_STATUS, 32'h1, OKAY);
        expect_write(ADDR_ERRCTL, 32'h1, OKAY);
        watch_stopped(next_block, 60, "STATUS bit 0 and ERRCTL 1 written while stopped");
        expect_status(1'b1, 1'b1, "after a write of 1 to STATUS bit 0");
      end
      default: begin
        expect_write(ADDR_CTRL, 32'h1, OKAY);
        watch_stopped(next_block, 60, "CTRL.enable written 1 again while stopped");
      end
    endcase
    if (blocks_started != started_before)
      miss("a block started while stopped");

    if (gap % 2 == 0) begin
      clear_framing();
      expect_start(next_block, "STATUS.framing_error written 1 after an early tlast");
    end else begin
      set_stop(1'b0);
      expect_start(next_block, "ERRCTL.stop_on_error written 0 after an early tlast");
      expect_framing(1'b1, "after the stop was lifted by ERRCTL");
    end
    wait_out(last_block);
    if (framing_model)
      clear_framing();
  endtask

  // counted last beat without tlast with stop_on_error 1: the dropped beats flow, the next first beat waits

  task automatic stop_missing(input int gap);
    int error_block;
    int next_block;
    int last_block;
    int again_block;
    int dropped_before;
    set_stop(1'b1);
    void'(zero_block(0, 0, NORMAL));
    dropped_before = dropped_taken;
    if (gap % 2 == 0) begin
      error_block = case_block(4, 1'b1);
    end else begin
      error_block = zero_block(1, 0, NO_TLAST);
      dropped_beats(gap + 2);
    end
    next_block = zero_block(0, 0, NORMAL, gap);
    last_block = zero_block(1, 0, NORMAL);
    send_all();
    wait_out(error_block);
    watch_stopped(next_block, STOP_WATCH, $sformatf("missing tlast, next first beat %0d cycles later", gap));
    if (dropped_taken - dropped_before != ((gap % 2 == 0) ? block_tail[4] - block_end[4] : gap + 2))
      miss($sformatf("%0d beats dropped after the missing tlast", dropped_taken - dropped_before));
    expect_status(1'b1, 1'b1, "while stopped after a missing tlast");

    if (gap % 2 == 0) begin
      set_stop(1'b0);
      expect_start(next_block, "ERRCTL.stop_on_error written 0 after a missing tlast");
      wait_out(last_block);
      clear_framing();
    end else begin
      clear_framing();
      expect_start(next_block, "STATUS.framing_error written 1 after a missing tlast");
      wait_out(last_block);

      // stop_on_error is still 1, so the next error stops the stream again
      error_block = zero_block(1, 0, 0);
      again_block = zero_block(0, 0, NORMAL);
      send_all();
      wait_out(error_block);
      watch_stopped(again_block, 60, "second framing error with stop_on_error still 1");
      set_stop(1'b0);
      expect_start(again_block, "ERRCTL.stop_on_error written 0 after the second error");
      wait_out(again_block);
      clear_framing();
    end
  endtask

  // stop_on_error set while framing_error is already 1, with a block started and not yet received

  task automatic stop_in_flight();
    int error_block;
    int open_block;
    int next_block;
    set_stop(1'b0);
    error_block = zero_block(0, 0, 0);
    send_all();
    wait_out(error_block);
    expect_status(1'b1, 1'b1, "after an error with stop_on_error 0");

    open_block = zero_block(1, 0, NORMAL);
    next_block = zero_block(0, 0, NORMAL);
    send_beats(1);
    wait_block_start(open_block);
    expect_status(1'b0, 1'b1, "with a block partly received");
    set_stop(1'b1);
    wait_cycles(10);
    send_all();
    wait_out(open_block);
    watch_stopped(next_block, STOP_WATCH, "stop_on_error written 1 with framing_error 1");
    expect_status(1'b1, 1'b1, "after the started block");
    clear_framing();
    expect_start(next_block, "STATUS.framing_error written 1 after stop_on_error was set");
    wait_out(next_block);
    set_stop(1'b0);
  endtask

  task automatic test_stop();
    stream_stop_off();
    for (int gap = 0; gap < 4; gap++)
      stop_early(gap);
    for (int gap = 0; gap < 4; gap++)
      stop_missing(gap);
    stop_in_flight();
    finish_run(1'b0);
  endtask

  // sweeps: a first beat offered at each cycle around a write, timed from the edge L at which axil_bvalid rises

  int reference_open = NOT_TAKEN;
  int reference_close = NOT_TAKEN;

  function automatic string at_l(input int offset);
    if (offset == NOT_TAKEN)
      return "never";
    return (offset < 0) ? $sformatf("L-%0d", -offset) : $sformatf("L+%0d", offset);
  endfunction

  function automatic string sweep_name(input int kind);
    case (kind)
      CTRL_OPEN: return "CTRL.enable written 1";
      CTRL_CLOSE: return "CTRL.enable written 0";
      STATUS_OPEN: return "STATUS.framing_error written 1";
      ERRCTL_OPEN: return "ERRCTL.stop_on_error written 0";
      default: return "ERRCTL.stop_on_error written 1";
    endcase
  endfunction

  task automatic sweep_prepare(input int kind);
    int number;
    case (kind)
      CTRL_OPEN: expect_write(ADDR_CTRL, 32'h0, OKAY);
      STATUS_OPEN, ERRCTL_OPEN: begin
        number = zero_block(0, 0, 0);
        send_all();
        wait_out(number);
        expect_status(1'b1, 1'b1, "after the error that stops the sweep");
      end
      default: ;
    endcase
  endtask

  task automatic sweep_write(input int kind);
    logic [1:0] response;
    open_stop_on_response = kind == STATUS_OPEN || kind == ERRCTL_OPEN;
    clear_framing_at_accept = kind == STATUS_OPEN;
    disarm_at_accept = kind == ERRCTL_OPEN;
    case (kind)
      CTRL_OPEN: lite_write_now(ADDR_CTRL, 32'h1, 4'hf, response);
      CTRL_CLOSE: lite_write_now(ADDR_CTRL, 32'h0, 4'hf, response);
      STATUS_OPEN: lite_write_now(ADDR_STATUS, 32'h2, 4'hf, response);
      ERRCTL_OPEN: lite_write_now(ADDR_ERRCTL, 32'h0, 4'hf, response);
      default: lite_write_now(ADDR_ERRCTL, 32'h1, 4'hf, response);
    endcase
    if (response !== OKAY)
      miss($sformatf("%s: response %b", sweep_name(kind), response));
    if (kind == ERRCTL_CLOSE)
      stop_armed = 1'b1;
  endtask

  task automatic sweep_restore(input int kind, input int number);
    case (kind)
      CTRL_CLOSE: expect_write(ADDR_CTRL, 32'h1, OKAY);
      ERRCTL_OPEN: begin
        wait_out(number);
        clear_framing();
        expect_write(ADDR_ERRCTL, 32'h1, OKAY);
        stop_armed = 1'b1;
      end
      ERRCTL_CLOSE: begin
        expect_write(ADDR_ERRCTL, 32'h0, OKAY);
        stop_armed = 1'b0;
      end
      default: ;
    endcase
    wait_out(number);
  endtask

  task automatic sweep(input int kind);
    int offered [SWEEP_LAST - SWEEP_FIRST + 1];
    int taken [SWEEP_LAST - SWEEP_FIRST + 1];
    int latency [SWEEP_LAST - SWEEP_FIRST + 1];
    int base;
    int number;
    int boundary;
    logic opens;
    string profile;
    opens = kind == CTRL_OPEN || kind == STATUS_OPEN || kind == ERRCTL_OPEN;
    for (int o = SWEEP_FIRST; o <= SWEEP_LAST; o++) begin
      sweep_prepare(kind);
      to_lite_edge();
      base = cycle;
      number = zero_block(0, 0, NORMAL, 0, base + SWEEP_LEAD + o);
      send_all();
      repeat (SWEEP_LEAD / 2 - 1) to_lite_edge();
      sweep_write(kind);
      while (block_start_cycle[number] < 0 && cycle < last_write_rise + 40)
        at_negedge();
      offered[o - SWEEP_FIRST] = base + SWEEP_LEAD + o - last_write_rise;
      taken[o - SWEEP_FIRST] = (block_start_cycle[number] < 0) ? NOT_TAKEN :
                               block_start_cycle[number] - last_write_rise;
      latency[o - SWEEP_FIRST] = last_write_rise - last_write_taken;
      if (opens && block_start_cycle[number] < 0)
        fail($sformatf("%s: the waiting block never started", sweep_name(kind)));
      sweep_restore(kind, number);
    end

    profile = "";
    for (int i = 0; i <= SWEEP_LAST - SWEEP_FIRST; i++)
      profile = {profile, $sformatf(" %0d:%s", offered[i],
                                    (taken[i] == NOT_TAKEN) ? string'("-") : $sformatf("%0d", taken[i]))};

    if (opens) begin
      // a beat offered before the gate opens waits for it, one offered later is taken at once
      boundary = taken[0];
      for (int i = 0; i <= SWEEP_LAST - SWEEP_FIRST; i++)
        if (taken[i] != ((offered[i] > boundary) ? offered[i] : boundary))
          miss($sformatf("%s: first beat offered at %s taken at %s, gate opens at %s", sweep_name(kind),
                         at_l(offered[i]), at_l(taken[i]), at_l(boundary)));
      if (!(offered[0] < boundary && offered[SWEEP_LAST - SWEEP_FIRST] > boundary))
        fail($sformatf("%s: the sweep does not span the opening at %s", sweep_name(kind), at_l(boundary)));
      if (kind == CTRL_OPEN) begin
        reference_open = boundary;
        if (boundary != open_delay)
          miss($sformatf("CTRL.enable opens at %s in the sweep and at %s in the calibration", at_l(boundary),
                         at_l(open_delay)));
      end else if (boundary != reference_open) begin
        miss($sformatf("%s opens the gate at %s, CTRL.enable written 1 at %s", sweep_name(kind), at_l(boundary),
                       at_l(reference_open)));
      end
    end else begin
      // a beat offered before the gate closes is taken at once, none later is taken
      boundary = NOT_TAKEN;
      for (int i = 0; i <= SWEEP_LAST - SWEEP_FIRST && boundary == NOT_TAKEN; i++)
        if (taken[i] == NOT_TAKEN)
          boundary = offered[i];
      for (int i = 0; i <= SWEEP_LAST - SWEEP_FIRST; i++)
        if (taken[i] != ((offered[i] < boundary) ? offered[i] : NOT_TAKEN))
          miss($sformatf("%s: first beat offered at %s taken at %s, gate closes at %s", sweep_name(kind),
                         at_l(offered[i]), at_l(taken[i]), at_l(boundary)));
      if (boundary == NOT_TAKEN || offered[0] >= boundary)
        fail($sformatf("%s: the sweep does not span the closing", sweep_name(kind)));
      if (kind == CTRL_CLOSE)
        reference_close = boundary;
      else if (boundary != reference_close)
        miss($sformatf("%s closes the gate at %s, CTRL.enable written 0 at %s", sweep_name(kind), at_l(boundary),
                       at_l(reference_close)));

      // stop_on_error set with framing_error 1: res_tready low from L+1, so no first beat at L+2 or later
      if (kind == ERRCTL_CLOSE && boundary != OPEN_DELAY)
        miss($sformatf("%s closes the gate at %s, expected %s", sweep_name(kind), at_l(boundary),
                       at_l(OPEN_DELAY)));
    end
    for (int i = 1; i <= SWEEP_LAST - SWEEP_FIRST; i++)
      if (latency[i] != latency[0])
        miss($sformatf("%s: axil_bvalid rises %0d and %0d cycles after acceptance", sweep_name(kind), latency[0],
                       latency[i]));
    $display("%s: write accepted at %s, gate %s at %s", sweep_name(kind), at_l(-latency[0]),
             opens ? string'("opens") : string'("closes"), at_l(boundary));
    $display("  first beat offered:taken, from L:%s", profile);
  endtask

  task automatic test_timing();
    int number;
    check_registers();
    set_stop(1'b0);
    sweep(CTRL_OPEN);
    sweep(CTRL_CLOSE);

    set_stop(1'b1);
    sweep(STATUS_OPEN);
    sweep(ERRCTL_OPEN);

    // framing_error stays 1 through the closing sweep
    set_stop(1'b0);
    number = zero_block(1, 0, NO_TLAST);
    dropped_beats(1);
    send_all();
    wait_out(number);
    expect_status(1'b1, 1'b1, "before the closing sweep of ERRCTL");
    sweep(ERRCTL_CLOSE);
    clear_framing();
    finish_run(1'b0);
  endtask

  // rst_n released so that the next clk edge is a lite_clk edge, and a STATUS read offered to that edge
  int release_cycle = -1;

  task automatic release_core_reset(output logic [31:0] data, output logic [1:0] response);
    do
      at_negedge();
    while (cycle % 2 == 1);
    release_cycle = cycle + 1;
    rst_n = 1'b1;
    lite_read_now(ADDR_STATUS, data, response);
  endtask

  // resets: lite_rst_n while stopped with the erroneous block in flight, rst_n while stopped

  task automatic test_resets();
    int error_block;
    int next_block;
    int reset_edge;
    logic [31:0] data;
    logic [1:0] response;

    set_stop(1'b1);
    void'(zero_block(1, 1, NORMAL));
    error_block = zero_block(1, 1, 2);
    next_block = zero_block(0, 0, NORMAL);
    send_all();
    wait_block_end(error_block);
    if (cost_expected.size() == 0 || block_start_cycle[cost_expected[0].block] < 0)
      fail("the erroneous block left before the lite reset");

    // lite_rst_n low for two lite_clk edges with the erroneous block still in the engine
    to_lite_edge();
    lite_rst_n = 1'b0;
    reset_edge = cycle + 2;
    close_enable(reset_edge + 1);
    to_lite_edge();
    to_lite_edge();
    lite_rst_n = 1'b1;
    lite_read_now(ADDR_ERRCTL, data, response);
    if (response !== OKAY || data !== 32'h0)
      miss($sformatf("ERRCTL in the first cycle after lite_rst_n: %h response %b", data, response));
    stop_armed = 1'b0;
    framing_model = 1'b0;
    expect_read(ADDR_CTRL, 32'h0, OKAY);
    wait_out(error_block);
    watch_stopped(next_block, STOP_WATCH, "after lite_rst_n with CTRL.enable 0");
    expect_status(1'b1, 1'b0, "after lite_rst_n");

    // enable alone restarts the stream, because lite_rst_n cleared stop_on_error and framing_error
    set_enable(1'b1, 1'b1);
    expect_start(next_block, "CTRL.enable written 1 after lite_rst_n");
    void'(zero_block(1, 0, NO_TLAST));
    dropped_beats(1);
    next_block = zero_block(0, 0, NORMAL);
    send_all();
    wait_input_taken(300, "framing error after lite_rst_n");
    wait_out(next_block);
    expect_status(1'b1, 1'b1, "after a framing error following lite_rst_n");
    expect_read(ADDR_ERRCTL, 32'h0, OKAY);

    // rst_n low while stopped: ERRCTL is served during the core reset, STATUS is refused, and the stream stays
    // stopped afterwards because both bits belong to the lite_clk domain
    clear_framing();
    set_stop(1'b1);
    void'(zero_block(0, 0, NORMAL));
    error_block = case_block(3, 1'b1);
    next_block = zero_block(0, 0, NORMAL);
    send_all();
    wait_out(error_block);
    watch_stopped(next_block, 40, "before the core reset");
    at_negedge();
    rst_n = 1'b0;
    expect_read(ADDR_ERRCTL, 32'h1, OKAY);
    expect_write(ADDR_ERRCTL, 32'h0, OKAY);
    expect_read(ADDR_ERRCTL, 32'h0, OKAY);
    expect_write(ADDR_ERRCTL, 32'hffff_ffff, OKAY, 4'b0001);
    expect_read(ADDR_ERRCTL, 32'h1, OKAY);
    expect_write(ADDR_ERRCTL, 32'h0000_0000, OKAY, 4'b0010);
    expect_read(ADDR_ERRCTL, 32'h1, OKAY);
    expect_read(ADDR_CTRL, 32'h1, OKAY);
    expect_read(ADDR_STATUS, 32'h0, SLVERR);
    expect_write(ADDR_STATUS, 32'h2, SLVERR);
    expect_read(12'h010, 32'h0, SLVERR);
    release_core_reset(data, response);
    if (response !== OKAY || data !== 32'h3)
      miss($sformatf("STATUS in the first cycle after rst_n, stopped: %h response %b, expected 00000003", data,
                     response));
    expect_read(ADDR_ERRCTL, 32'h1, OKAY);
    watch_stopped(next_block, 60, "after rst_n with stop_on_error and framing_error 1");
    clear_framing();
    expect_start(next_block, "STATUS.framing_error written 1 after rst_n");
    wait_out(next_block);

    // stop_on_error cleared during the core reset: the stream runs on from the reset's end
    error_block = zero_block(1, 0, NO_TLAST);
    dropped_beats(2);
    next_block = zero_block(0, 0, NORMAL);
    send_all();
    wait_out(error_block);
    watch_stopped(next_block, 40, "before the second core reset");
    at_negedge();
    rst_n = 1'b0;
    set_stop(1'b0);
    expect_read(ADDR_ERRCTL, 32'h0, OKAY);
    release_core_reset(data, response);
    if (response !== OKAY || data[31:2] !== '0 || data[1] !== 1'b1)
      miss($sformatf("STATUS in the first cycle after rst_n: %h response %b", data, response));
    wait_block_start(next_block);
    $display("stop_on_error cleared during rst_n: the waiting block started %0d cycles after the reset ended",
             block_start_cycle[next_block] - release_cycle);
    if (block_start_cycle[next_block] - release_cycle > RESUME_LIMIT)
      miss("the waiting block did not start at the end of the core reset");
    wait_out(next_block);
    clear_framing();
    finish_run(1'b0);
  endtask

  // random small blocks, framing errors, gaps and output back-pressure, with stop_on_error set and cleared between
  // episodes and each stop lifted by either bit

  function automatic int random_block();
    int log2w = random_below(2);
    int gap = (random_below(4) == 0) ? random_below(4) : 0;
    int number;
    case (random_below(10))
      6: number = zero_block(log2w, 0, random_below((2 << log2w) - 1), gap);
      7: begin
        number = zero_block(log2w, 0, NO_TLAST, gap);
        dropped_beats(1 + random_below(3));
      end
      8: number = case_block((random_below(2) == 0) ? 3 : 7, 1'b1, gap);
      9: number = case_block(4, 1'b1, gap);
      default: number = zero_block(log2w, 0, NORMAL, gap);
    endcase
    return number;
  endfunction

  function automatic logic stopped();
    return stop_closed_from >= 0 && stop_open_from < 0 && cycle + 1 >= stop_closed_from;
  endfunction

  task automatic test_random();
    int last;
    int waiting;
    int stops = 0;
    int start;
    ready_percent = 70;
    for (int episode = 0; episode < 100; episode++) begin
      if ((random_below(3) != 0) != stop_armed)
        set_stop(!stop_armed);
      if (random_below(4) == 0 && framing_model)
        clear_framing();
      for (int i = random_below(5); i >= 0; i--)
        last = random_block();
      send_all();
      start = cycle;
      while (res_queue.size() > 0) begin
        at_negedge();
        if (stopped() && last_error_block >= 0 && res_queue[0].first && started_out() &&
            block_end_cycle[last_error_block] >= 0) begin
          waiting = res_queue[0].block;
          stops++;
          wait_out(last_error_block);
          watch_stopped(waiting, 30, "random traffic");
          expect_status(1'b1, 1'b1, "while stopped in random traffic");
          if (random_below(2) == 0)
            clear_framing();
          else
            set_stop(1'b0);
          expect_start(waiting, "random traffic");
          start = cycle;
        end
        if (cycle - start > QUIET_LIMIT)
          fail($sformatf("watchdog: random traffic stalled with %0d beats waiting", res_queue.size()));
      end
      wait_out(last);
    end
    if (framing_model)
      clear_framing();
    $display("random traffic: %0d stops", stops);
    finish_run(1'b0);
  endtask

  initial begin
    logic [31:0] seed;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stop";
    if ($value$plusargs("seed=%d", seed))
      random_state ^= seed * 32'h9e37_79b9;
    start_run();
    case (test_name)
      "stop": test_stop();
      "timing": test_timing();
      "resets": test_resets();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    fail("test returned without a verdict");
  end

endmodule
