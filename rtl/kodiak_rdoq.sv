module kodiak_rdoq #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_clk,
  input  logic         lite_rst_n,

  input  logic         res_tvalid,
  output logic         res_tready,
  input  logic [127:0] res_tdata,
  input  logic [10:0]  res_tuser,
  input  logic         res_tlast,

  output logic         lvl_tvalid,
  input  logic         lvl_tready,
  output logic [127:0] lvl_tdata,
  output logic [10:0]  lvl_tuser,
  output logic         lvl_tlast,

  output logic         rec_tvalid,
  input  logic         rec_tready,
  output logic [127:0] rec_tdata,
  output logic         rec_tlast,

  output logic         cost_valid,
  input  logic         cost_ready,
  output logic [31:0]  cost_data,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int TAG_W = 10;

  logic                     enable;
  logic                     idle;
  logic                     framing_error;
  logic                     core_reset;
  logic                     table_request;
  logic [4:0]               table_index;
  logic [15:0]              table_write_data;
  logic [1:0]               table_write_strobe;
  logic                     table_acknowledge;
  logic [15:0]              table_read_data;
  logic [415:0]             tables;

  logic [7:0]               bank_write_enable;
  logic [47:0]              bank_write_addr;
  logic [511:0]             bank_write_data;
  logic [7:0]               bank_read_enable;
  logic [47:0]              bank_read_addr;
  logic [511:0]             bank_read_data;

  logic [1:0]               slot_full;
  logic                     fill_done;
  logic                     fill_slot;
  logic [21:0]              slot_header;
  logic [13:0]              slot_last_beat;
  logic [10:0]              fill_header;
  logic [6:0]               fill_last_beat;
  logic                     release_valid;
  logic                     release_slot;
  logic                     block_accepted;

  logic                     read_valid;
  logic                     read_slot;
  logic [2:0]               read_strip;
  logic [4:0]               read_position;
  logic [10:0]              read_header;
  logic [6:0]               read_last_beat;
  logic                     read_block_first;
  logic                     read_block_last;

  logic                     pipe_en;
  logic                     gate_enable;
  logic                     feed_clk;
  logic [LANES-1:0]         lane_clk;
  logic                     blk_start;
  logic [10:0]              blk_hdr;
  logic [2:0]               stall_request;
  logic                     rec_stall;
  logic                     cost_stall;
  logic                     level_stall;
  logic                     rec_last_done;
  logic                     cost_issued;

  logic [LANES-1:0]         in_valid;
  logic [LANES-1:0]         in_first;
  logic [LANES-1:0]         in_blk_first;
  logic [LANES*16-1:0]      in_res;
  logic [LANES*6-1:0]       in_qp;
  logic [LANES*5-1:0]       in_pos;
  logic [LANES-1:0]         in_strip0;
  logic [LANES*TAG_W-1:0]   in_tag;

  logic [LANES-1:0]         nb_sig;
  logic [LANES-1:0]         sel_valid;
  logic [LANES*5-1:0]       sel_pos;
  logic [LANES-1:0]         sel_strip0;
  logic [LANES-1:0]         loop_sig;
  logic [LANES-1:0]         lane_valid;
  logic [LANES*16-1:0]      lane_diff;
  logic [LANES*16-1:0]      lane_rec;
  logic [LANES*32-1:0]      lane_cost;
  logic [LANES*32-1:0]      lane_acc;
  logic [LANES*TAG_W-1:0]   lane_tag;
  logic                     neighbor_sig;

  assign scan_out = '0;

  // register slave and tables
  rdoq_axil #(
    .LANES (LANES)
  ) u_axil (
    .lite_clk           (lite_clk),
    .lite_rst_n         (lite_rst_n),
    .axil_awvalid       (axil_awvalid),
    .axil_awready       (axil_awready),
    .axil_awaddr        (axil_awaddr),
    .axil_wvalid        (axil_wvalid),
    .axil_wready        (axil_wready),
    .axil_wdata         (axil_wdata),
    .axil_wstrb         (axil_wstrb),
    .axil_bvalid        (axil_bvalid),
    .axil_bready        (axil_bready),
    .axil_bresp         (axil_bresp),
    .axil_arvalid       (axil_arvalid),
    .axil_arready       (axil_arready),
    .axil_araddr        (axil_araddr),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (axil_rready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
    .enable             (enable),
    .idle               (idle),
    .framing_error      (framing_error),
    .core_reset         (core_reset),
    .table_request      (table_request),
    .table_index        (table_index),
    .table_write_data   (table_write_data),
    .table_write_strobe (table_write_strobe),
    .table_acknowledge  (table_acknowledge),
    .table_read_data    (table_read_data)
  );

  rdoq_tables u_tables (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .request      (table_request),
    .write_index  (table_index),
    .write_data   (table_write_data),
    .write_strobe (table_write_strobe),
    .acknowledge  (table_acknowledge),
    .core_reset   (core_reset),
    .read_index   (table_index),
    .read_data    (table_read_data),
    .tables       (tables)
  );

  // writer and residual banks
  rdoq_writer u_writer (
    .clk               (clk),
    .rst_n             (rst_n),
    .enable            (enable),
    .res_tvalid        (res_tvalid),
    .res_tready        (res_tready),
    .res_tdata         (res_tdata),
    .res_tuser         (res_tuser),
    .res_tlast         (res_tlast),
    .bank_write_enable (bank_write_enable),
    .bank_write_addr   (bank_write_addr),
    .bank_write_data   (bank_write_data),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .slot_full         (slot_full),
    .fill_done         (fill_done),
    .fill_slot         (fill_slot),
    .slot_header       (slot_header),
    .slot_last_beat    (slot_last_beat),
    .fill_header       (fill_header),
    .fill_last_beat    (fill_last_beat),
    .block_accepted    (block_accepted),
    .framing_error     (framing_error)
  );

  generate
    for (genvar b = 0; b < 8; b++) begin : g_bank
      rdoq_res_bank u_bank (
        .clk          (clk),
        .test_enable  (scan_en),
        .read_enable  (gate_enable & bank_read_enable[b]),
        .read_addr    (bank_read_addr[6*b +: 6]),
        .read_data    (bank_read_data[64*b +: 64]),
        .write_enable (bank_write_enable[b]),
        .write_addr   (bank_write_addr[6*b +: 6]),
        .write_data   (bank_write_data[64*b +: 64])
      );
    end
  endgenerate

  // engine control
  assign stall_request[0] = rec_stall;
  assign stall_request[1] = cost_stall;
  assign stall_request[2] = level_stall;

  rdoq_engine #(
    .LANES        (LANES),
    .STALL_INPUTS (3)
  ) u_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .stall_request    (stall_request),
    .pipe_en          (pipe_en),
    .slot_full        (slot_full),
    .fill_done        (fill_done),
    .fill_slot        (fill_slot),
    .slot_header      (slot_header),
    .slot_last_beat   (slot_last_beat),
    .fill_header      (fill_header),
    .fill_last_beat   (fill_last_beat),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .read_valid       (read_valid),
    .read_slot        (read_slot),
    .read_strip       (read_strip),
    .read_position    (read_position),
    .read_header      (read_header),
    .read_last_beat   (read_last_beat),
    .read_block_first (read_block_first),
    .read_block_last  (read_block_last),
    .blk_start        (blk_start),
    .blk_hdr          (blk_hdr),
    .block_accepted   (block_accepted),
    .cost_issued      (cost_issued),
    .idle             (idle)
  );

  // stall gates, open during reset so that gated registers see it
  assign gate_enable = pipe_en | ~rst_n;

  rdoq_clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (feed_clk)
  );

  rdoq_feed #(
    .LANES (LANES),
    .TAG_W (TAG_W)
  ) u_feed (
    .clk              (feed_clk),
    .rst_n            (rst_n),
    .read_valid       (read_valid),
    .read_slot        (read_slot),
    .read_strip       (read_strip),
    .read_position    (read_position),
    .read_header      (read_header),
    .read_last_beat   (read_last_beat),
    .read_block_first (read_block_first),
    .read_block_last  (read_block_last),
    .bank_read_enable (bank_read_enable),
    .bank_read_addr   (bank_read_addr),
    .bank_read_data   (bank_read_data),
    .lane_valid       (in_valid),
    .lane_first       (in_first),
    .lane_blk_first   (in_blk_first),
    .lane_res         (in_res),
    .lane_qp          (in_qp),
    .lane_pos         (in_pos),
    .lane_strip0      (in_strip0),
    .lane_tag         (in_tag)
  );

  rdoq_line_history u_history (
    .clk          (feed_clk),
    .rst_n        (rst_n),
    .write_valid  (sel_valid[LANES-1]),
    .write_pos    (sel_pos[5*(LANES-1) +: 5]),
    .write_sig    (loop_sig[LANES-1]),
    .read_pos     (sel_pos[4:0]),
    .read_strip0  (sel_strip0[0]),
    .neighbor_sig (neighbor_sig)
  );

  // decision lanes
  assign nb_sig = {loop_sig[LANES-2:0], neighbor_sig};

  generate
    for (genvar k = 0; k < LANES; k++) begin : g_lane
      rdoq_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk[k])
      );

      rdoq_lane #(
        .TAG_W (TAG_W)
      ) u_lane (
        .clk          (lane_clk[k]),
        .rst_n        (rst_n),
        .in_valid     (in_valid[k]),
        .in_first     (in_first[k]),
        .in_blk_first (in_blk_first[k]),
        .in_res       (in_res[16*k +: 16]),
        .in_qp        (in_qp[6*k +: 6]),
        .in_pos       (in_pos[5*k +: 5]),
        .in_strip0    (in_strip0[k]),
        .in_tag       (in_tag[TAG_W*k +: TAG_W]),
        .tables       (tables),
        .nb_sig       (nb_sig[k]),
        .sel_valid    (sel_valid[k]),
        .sel_pos      (sel_pos[5*k +: 5]),
        .sel_strip0   (sel_strip0[k]),
        .loop_sig     (loop_sig[k]),
        .out_valid    (lane_valid[k]),
        .out_diff     (lane_diff[16*k +: 16]),
        .out_rec      (lane_rec[16*k +: 16]),
        .out_cost     (lane_cost[32*k +: 32]),
        .out_acc      (lane_acc[32*k +: 32]),
        .out_tag      (lane_tag[TAG_W*k +: TAG_W])
      );
    end
  endgenerate

  // output side
  rdoq_rec_out #(
    .LANES (LANES),
    .TAG_W (TAG_W)
  ) u_rec_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .pipe_en       (pipe_en),
    .lane_valid    (lane_valid),
    .lane_rec      (lane_rec),
    .lane_tag      (lane_tag),
    .blk_start     (blk_start),
    .blk_hdr       (blk_hdr),
    .rec_tvalid    (rec_tvalid),
    .rec_tdata     (rec_tdata),
    .rec_tlast     (rec_tlast),
    .rec_tready    (rec_tready),
    .stall_req     (rec_stall),
    .rec_last_done (rec_last_done)
  );

  rdoq_cost #(
    .LANES (LANES),
    .TAG_W (TAG_W)
  ) u_cost (
    .clk           (clk),
    .rst_n         (rst_n),
    .pipe_en       (pipe_en),
    .lane_valid    (lane_valid),
    .lane_acc      (lane_acc),
    .lane_tag      (lane_tag),
    .blk_start     (blk_start),
    .blk_hdr       (blk_hdr),
    .rec_last_done (rec_last_done),
    .cost_valid    (cost_valid),
    .cost_data     (cost_data),
    .cost_ready    (cost_ready),
    .stall_req     (cost_stall),
    .cost_issued   (cost_issued)
  );

  rdoq_level_collect #(
    .LANES       (LANES),
    .TAG_W       (TAG_W)
  ) u_level (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .pipe_en     (pipe_en),
    .lane_valid  (lane_valid),
    .lane_diff   (lane_diff),
    .lane_tag    (lane_tag),
    .blk_start   (blk_start),
    .blk_hdr     (blk_hdr),
    .lvl_tvalid  (lvl_tvalid),
    .lvl_tready  (lvl_tready),
    .lvl_tdata   (lvl_tdata),
    .lvl_tuser   (lvl_tuser),
    .lvl_tlast   (lvl_tlast),
    .stall_req   (level_stall)
  );

endmodule
