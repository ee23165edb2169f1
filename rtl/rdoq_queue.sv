module rdoq_queue #(
  parameter int WIDTH = 11,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [DEPTH-1:0] filled
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH:0]   filled_above;
  logic [DEPTH-1:0] tail_hold;
  logic [DEPTH-1:0] tail_shift;

  // Both tails come from registers alone, so that push and pop, which can arrive late, only select.
  assign filled_above = {1'b0, filled};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      tail_shift[i] = filled[i] & ~filled_above[i+1];
      if (i == 0) begin
        tail_hold[i] = ~filled[0];
      end else begin
        tail_hold[i] = ~filled[i] & filled[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (pop && !push) begin
      filled <= filled_above[DEPTH:1];
    end else if (push && !pop) begin
      filled <= filled | tail_hold;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (pop) begin
          if (push && tail_shift[i]) begin
            entry[i] <= push_data;
          end else begin
            entry[i] <= entry[i+1];
          end
        end else if (push && tail_hold[i]) begin
          entry[i] <= push_data;
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (pop) begin
          if (push && tail_shift[i]) begin
            entry[i] <= push_data;
          end
        end else if (push && tail_hold[i]) begin
          entry[i] <= push_data;
        end
      end
    end
  end

  assign head_valid = filled[0];
  assign head_data = entry[0];

endmodule
