module rdoq_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,

  input  logic         res_tvalid,
  output logic         res_tready,
  input  logic [127:0] res_tdata,
  input  logic [10:0]  res_tuser,
  input  logic         res_tlast,

  output logic [7:0]   bank_write_enable,
  output logic [47:0]  bank_write_addr,
  output logic [511:0] bank_write_data,

  input  logic         release_valid,
  input  logic         release_slot,
  output logic [1:0]   slot_full,
  output logic         fill_done,
  output logic         fill_slot,
  output logic [21:0]  slot_header,
  output logic [13:0]  slot_last_beat,
  output logic [10:0]  fill_header,
  output logic [6:0]   fill_last_beat,

  output logic         block_accepted,
  output logic         framing_error
);

  logic         ready_q;
  logic         in_block_q;
  logic         dropping_q;
  logic         write_slot_q;
  logic [6:0]   beat_index_q;
  logic [6:0]   beat_mask_q;
  logic [10:0]  header_q;

  logic         beat_valid_q;
  logic         beat_first_q;
  logic         beat_last_q;
  logic         beat_slot_q;
  logic [6:0]   beat_number_q;
  logic [127:0] beat_data_q;

  logic [1:0]   full_q;
  logic [10:0]  slot_header_q [2];
  logic [6:0]   slot_last_q [2];
  logic         error_event_q;
  logic         error_pulse_q;

  logic         accept;
  logic         store;
  logic         count_last;
  logic         block_end;
  logic         tlast_early;
  logic         tlast_missing;
  logic         in_block_next;
  logic         dropping_next;
  logic [6:0]   new_mask;
  logic         drain;
  logic         beat_valid_next;
  logic         beat_slot_next;
  logic [1:0]   full_next;

  logic [4:0]   row;
  logic [2:0]   column_group;
  logic [2:0]   first_bank;
  logic         narrow;
  logic [63:0]  even_word;
  logic [63:0]  odd_word;

  // acceptance and framing
  assign accept = res_tvalid & ready_q;
  assign store = accept & ~dropping_q;
  assign count_last = &(beat_index_q | ~beat_mask_q);
  assign block_end = store & (res_tlast | (in_block_q & count_last));
  assign tlast_early = store & res_tlast & ~(in_block_q & count_last);
  assign tlast_missing = store & in_block_q & count_last & ~res_tlast;
  assign block_accepted = store & ~in_block_q;
  // beats less one, the shift wraps to zero for a 32x32 block
  assign new_mask = (7'd2 << ({1'b0, res_tuser[1:0]} + {1'b0, res_tuser[3:2]})) - 7'd1;

  always_comb begin
    in_block_next = in_block_q;
    dropping_next = dropping_q;
    if (accept & dropping_q) begin
      dropping_next = ~res_tlast;
    end else if (store & ~in_block_q) begin
      in_block_next = ~res_tlast;
    end else if (block_end) begin
      in_block_next = 1'b0;
      dropping_next = tlast_missing;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block_q <= 1'b0;
      dropping_q <= 1'b0;
      write_slot_q <= 1'b0;
      beat_index_q <= '0;
    end else begin
      in_block_q <= in_block_next;
      dropping_q <= dropping_next;
      if (block_end) begin
        write_slot_q <= ~write_slot_q;
      end
      if (store) begin
        beat_index_q <= in_block_q ? beat_index_q + 7'd1 : 7'd1;
      end
    end
  end

  // the mask loads whenever no block is open, which keeps res_tvalid off its path
  always_ff @(posedge clk) begin
    if (block_accepted) begin
      header_q <= res_tuser;
    end
    if (!in_block_q) begin
      beat_mask_q <= new_mask;
    end
  end

  // beat register, drained when its slot is free
  assign drain = beat_valid_q & ~full_q[beat_slot_q];
  assign beat_valid_next = store | (beat_valid_q & ~drain);
  assign beat_slot_next = store ? write_slot_q : beat_slot_q;
  assign fill_done = drain & beat_last_q;
  assign fill_slot = beat_slot_q;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      full_next[s] = full_q[s];
      if (release_valid && release_slot == s[0]) begin
        full_next[s] = 1'b0;
      end
      if (fill_done && beat_slot_q == s[0]) begin
        full_next[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_slot_q <= 1'b0;
      full_q <= '0;
      ready_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_valid_next;
      beat_slot_q <= beat_slot_next;
      full_q <= full_next;
      ready_q <= dropping_next | ((~beat_valid_next | ~full_next[beat_slot_next]) & (in_block_next | enable));
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      beat_first_q <= ~in_block_q;
      beat_last_q <= block_end;
      beat_number_q <= in_block_q ? beat_index_q : 7'd0;
      beat_data_q <= res_tdata;
    end
  end

  assign res_tready = ready_q;

  // slot records for the engine and the feed
  always_ff @(posedge clk) begin
    if (drain && beat_first_q) begin
      slot_header_q[beat_slot_q] <= header_q;
    end
    if (fill_done) begin
      slot_last_q[beat_slot_q] <= beat_number_q;
    end
  end

  assign slot_full = full_q;
  assign slot_header = {slot_header_q[1], slot_header_q[0]};
  assign slot_last_beat = {slot_last_q[1], slot_last_q[0]};
  assign fill_header = header_q;
  assign fill_last_beat = beat_number_q;

  // bank write: a beat covers two words in banks first_bank and first_bank + 1
  assign narrow = header_q[1:0] == 2'd0;

  always_comb begin
    case (header_q[1:0])
      2'd0: begin
        row = {beat_number_q[3:0], 1'b0};
        column_group = 3'd0;
      end
      2'd1: begin
        row = beat_number_q[4:0];
        column_group = 3'd0;
      end
      2'd2: begin
        row = beat_number_q[5:1];
        column_group = {1'b0, beat_number_q[0], 1'b0};
      end
      default: begin
        row = beat_number_q[6:2];
        column_group = {beat_number_q[1:0], 1'b0};
      end
    endcase
  end

  assign first_bank = row[2:0] + column_group;
  assign even_word = first_bank[0] ? beat_data_q[127:64] : beat_data_q[63:0];
  assign odd_word = first_bank[0] ? beat_data_q[63:0] : beat_data_q[127:64];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] offset;
      offset = b[2:0] - first_bank;
      bank_write_enable[b] = drain & (offset < 3'd2);
      bank_write_addr[6*b +: 6] = {beat_slot_q, row[4:1], narrow ? b[0] : row[0]};
      bank_write_data[64*b +: 64] = b[0] ? odd_word : even_word;
    end
  end

  // framing error, held two cycles for the lite_clk domain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_event_q <= 1'b0;
      error_pulse_q <= 1'b0;
    end else begin
      error_event_q <= tlast_early | tlast_missing;
      error_pulse_q <= tlast_early | tlast_missing | error_event_q;
    end
  end

  assign framing_error = error_pulse_q;

endmodule
