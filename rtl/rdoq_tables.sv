module rdoq_tables (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         request,
  input  logic [4:0]   write_index,
  input  logic [15:0]  write_data,
  input  logic [1:0]   write_strobe,
  output logic         acknowledge,
  output logic         core_reset,

  input  logic [4:0]   read_index,
  output logic [15:0]  read_data,

  output logic [415:0] tables
);

  logic [15:0] entry_q [26];
  logic        acknowledge_q;
  logic        core_reset_q;
  logic        write_now;
  logic        entry_clk;

  // four-phase handshake, the entry is written as the acknowledge rises
  assign write_now = rst_n & request & ~acknowledge_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request;
    end
  end

  always_ff @(posedge clk) begin
    core_reset_q <= ~rst_n;
  end

  // the entries are clocked only in the cycle of a table write, which is rare once the tables are loaded
  rdoq_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int e = 0; e < 26; e++) begin
      if (write_now && write_index == 5'(e) && write_strobe[0]) begin
        entry_q[e][7:0] <= write_data[7:0];
      end
      if (write_now && write_index == 5'(e) && write_strobe[1]) begin
        entry_q[e][15:8] <= write_data[15:8];
      end
    end
  end

  assign acknowledge = acknowledge_q;
  assign core_reset = core_reset_q;

  always_comb begin
    read_data = '0;
    for (int e = 0; e < 26; e++) begin
      if (read_index == 5'(e)) begin
        read_data = entry_q[e];
      end
    end
  end

  generate
    for (genvar e = 0; e < 26; e++) begin : g_entry
      assign tables[16*e +: 16] = entry_q[e];
    end
  endgenerate

endmodule
