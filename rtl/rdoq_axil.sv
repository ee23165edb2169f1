module rdoq_axil #(
  parameter int LANES = 8
) (
  input  logic        lite_clk,
  input  logic        lite_rst_n,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic        enable,
  input  logic        idle,
  input  logic        framing_error,
  input  logic        core_reset,

  output logic        table_request,
  output logic [4:0]  table_index,
  output logic [15:0] table_write_data,
  output logic [1:0]  table_write_strobe,
  input  logic        table_acknowledge,
  input  logic [15:0] table_read_data
);

  localparam logic [31:0] ID_VALUE = {16'h4B52, 8'h01, 8'(LANES)};

  typedef enum logic [3:0] {
    IDLE,
    WRITE_ACCEPT,
    WRITE_DECODE,
    TABLE_REQUEST,
    TABLE_RELEASE,
    WRITE_RESPONSE,
    READ_ACCEPT,
    READ_DECODE,
    READ_RESPONSE
  } state_t;

  state_t      state_q;
  logic        write_ready_q;
  logic        read_ready_q;
  logic        bvalid_q;
  logic        bresp_error_q;
  logic        rvalid_q;
  logic        rresp_error_q;
  logic [31:0] rdata_q;
  logic [9:0]  addr_q;
  logic [15:0] data_q;
  logic [1:0]  strobe_q;
  logic        enable_q;
  logic        framing_error_q;
  logic        request_q;

  logic        is_id;
  logic        is_ctrl;
  logic        is_status;
  logic        is_table;
  logic        status_clear;
  logic        table_start;
  logic        write_error;

  // register decode on the word address
  assign is_id = addr_q == 10'h000;
  assign is_ctrl = addr_q == 10'h001;
  assign is_status = addr_q == 10'h002;
  assign is_table = addr_q[9:5] == 5'b00010 && addr_q[4:0] < 5'd26;
  assign table_start = is_table && idle && !enable_q && !core_reset;
  assign write_error = (is_status && core_reset) || (is_table && !table_start) || !(is_id || is_ctrl || is_status || is_table);
  assign status_clear = state_q == WRITE_DECODE && is_status && !core_reset && strobe_q[0] && data_q[1];

  // one access at a time, a write ahead of a read offered in the same cycle
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      state_q <= IDLE;
      write_ready_q <= 1'b0;
      read_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_error_q <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_error_q <= 1'b0;
      request_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (axil_awvalid && axil_wvalid) begin
            write_ready_q <= 1'b1;
            state_q <= WRITE_ACCEPT;
          end else if (axil_arvalid) begin
            read_ready_q <= 1'b1;
            state_q <= READ_ACCEPT;
          end
        end

        WRITE_ACCEPT: begin
          if (axil_awvalid && axil_wvalid) begin
            write_ready_q <= 1'b0;
            state_q <= WRITE_DECODE;
          end
        end

        WRITE_DECODE: begin
          bresp_error_q <= write_error;
          if (is_ctrl && strobe_q[0]) begin
            enable_q <= data_q[0];
          end
          if (table_start) begin
            state_q <= TABLE_REQUEST;
          end else begin
            bvalid_q <= 1'b1;
            state_q <= WRITE_RESPONSE;
          end
        end

        // the request rises only after the acknowledge of any earlier transfer has fallen
        TABLE_REQUEST: begin
          if (core_reset) begin
            request_q <= 1'b0;
            bresp_error_q <= 1'b1;
            bvalid_q <= 1'b1;
            state_q <= WRITE_RESPONSE;
          end else if (!request_q && !table_acknowledge) begin
            request_q <= 1'b1;
          end else if (request_q && table_acknowledge) begin
            request_q <= 1'b0;
            state_q <= TABLE_RELEASE;
          end
        end

        TABLE_RELEASE: begin
          if (core_reset) begin
            bresp_error_q <= 1'b1;
            bvalid_q <= 1'b1;
            state_q <= WRITE_RESPONSE;
          end else if (!table_acknowledge) begin
            bvalid_q <= 1'b1;
            state_q <= WRITE_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          if (axil_bready) begin
            bvalid_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        READ_ACCEPT: begin
          if (axil_arvalid) begin
            read_ready_q <= 1'b0;
            state_q <= READ_DECODE;
          end
        end

        READ_DECODE: begin
          rvalid_q <= 1'b1;
          rresp_error_q <= !is_id && !is_ctrl && (core_reset || !(is_status || is_table));
          state_q <= READ_RESPONSE;
        end

        READ_RESPONSE: begin
          if (axil_rready) begin
            rvalid_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // captured address and write data
  always_ff @(posedge lite_clk) begin
    if (state_q == WRITE_ACCEPT && axil_awvalid && axil_wvalid) begin
      addr_q <= axil_awaddr[11:2];
      data_q <= axil_wdata[15:0];
      strobe_q <= axil_wstrb[1:0];
    end
    if (state_q == READ_ACCEPT && axil_arvalid) begin
      addr_q <= axil_araddr[11:2];
    end
  end

  // read data
  always_ff @(posedge lite_clk) begin
    if (state_q == READ_DECODE) begin
      rdata_q <= '0;
      if (is_id) begin
        rdata_q <= ID_VALUE;
      end
      if (is_ctrl) begin
        rdata_q <= {31'd0, enable_q};
      end
      if (is_status && !core_reset) begin
        rdata_q <= {30'd0, framing_error_q, idle};
      end
      if (is_table && !core_reset) begin
        rdata_q <= {16'd0, table_read_data};
      end
    end
  end

  // sticky framing error, a new error wins over a clear
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      framing_error_q <= 1'b0;
    end else if (framing_error) begin
      framing_error_q <= 1'b1;
    end else if (status_clear) begin
      framing_error_q <= 1'b0;
    end
  end

  assign axil_awready = write_ready_q;
  assign axil_wready = write_ready_q;
  assign axil_arready = read_ready_q;
  assign axil_bvalid = bvalid_q;
  assign axil_bresp = {bresp_error_q, 1'b0};
  assign axil_rvalid = rvalid_q;
  assign axil_rresp = {rresp_error_q, 1'b0};
  assign axil_rdata = rdata_q;

  assign enable = enable_q;
  assign table_request = request_q;
  assign table_index = addr_q[4:0];
  assign table_write_data = data_q;
  assign table_write_strobe = strobe_q;

endmodule
