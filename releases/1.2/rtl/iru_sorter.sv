// Keeps the K_MAX strongest bins of a forward pass. Candidates enter two per
// cycle through a magnitude stage into a chain of sorting elements, and
// element k ends up holding the (k+1)-th strongest bin. After candidate_last
// the kept bins leave in rank order, one per cycle, starting
// iru_pkg::SORTER_DRAIN_DELAY cycles later, each read just as its element
// settles. The whole sorter runs on its own gated clock, so active must stay
// high from the cycle of clear through the last cycle of kept_valid.
module iru_sorter #(
  parameter int K_MAX = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             active,
  input  logic             clear,
  input  logic [1:0]       candidate_valid,
  input  logic [1:0][8:0]  candidate_index,
  input  logic [1:0][31:0] candidate_data,
  input  logic             candidate_last,
  output logic             kept_valid,
  output logic [4:0]       kept_rank,
  output logic [8:0]       kept_index,
  output logic [31:0]      kept_data
);

  // Clock gate
  logic sort_clock;

  iru_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (active),
    .test_enable(test_enable),
    .gated_clock(sort_clock)
  );

  // Magnitude stage
  function automatic logic [16:0] magnitude(input logic [31:0] sample);
    logic signed [16:0] real_part;
    logic signed [16:0] imaginary_part;
    real_part = 17'(signed'(sample[31:16]));
    imaginary_part = 17'(signed'(sample[15:0]));
    return 17'(real_part < 0 ? -real_part : real_part) + 17'(imaginary_part < 0 ? -imaginary_part : imaginary_part);
  endfunction

  logic [1:0]       entry_valid;
  logic [1:0][57:0] entry_bin;
  logic             entry_last;

  always_ff @(posedge sort_clock or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_last <= 1'b0;
    end else begin
      entry_valid <= clear ? 2'b00 : candidate_valid;
      entry_last <= !clear & candidate_last;
    end
  end

  always_ff @(posedge sort_clock) begin
    for (int lane = 0; lane < 2; lane++)
      entry_bin[lane] <= {magnitude(candidate_data[lane]), candidate_index[lane], candidate_data[lane]};
  end

  // Sorting chain
  logic [K_MAX:0][1:0]       chain_valid;
  logic [K_MAX:0][1:0][57:0] chain_bin;
  logic [K_MAX-1:0]          held_valid;
  logic [K_MAX-1:0][57:0]    held_bin;

  assign chain_valid[0] = entry_valid;
  assign chain_bin[0] = entry_bin;

  for (genvar k = 0; k < K_MAX; k++) begin : g_element
    iru_sort_element #(
      .PASS_DOWN(k < K_MAX - 1)
    ) u_element (
      .clk       (sort_clock),
      .rst_n     (rst_n),
      .clear     (clear),
      .in_valid  (chain_valid[k]),
      .in_bin    (chain_bin[k]),
      .out_valid (chain_valid[k+1]),
      .out_bin   (chain_bin[k+1]),
      .held_valid(held_valid[k]),
      .held_bin  (held_bin[k])
    );
  end

  // Read-out in rank order
  //
  // Element k settles k + 2 cycles after the last pair entered, which is
  // exactly when it is read here, so the drain cannot start any earlier.
  logic       reading;
  logic [4:0] read_rank;

  always_ff @(posedge sort_clock or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_rank <= '0;
      kept_valid <= 1'b0;
      kept_rank <= '0;
    end else if (clear) begin
      reading <= 1'b0;
      read_rank <= '0;
      kept_valid <= 1'b0;
      kept_rank <= '0;
    end else begin
      if (entry_last) begin
        reading <= 1'b1;
        read_rank <= '0;
      end else if (reading) begin
        reading <= read_rank != 5'(K_MAX - 1);
        read_rank <= read_rank + 5'd1;
      end
      kept_valid <= reading;
      kept_rank <= read_rank;
    end
  end

  // Ranks beyond K_MAX read zeros so that the read mux has a full 32 entries.
  logic [31:0][40:0] rank_entry;

  always_comb begin
    rank_entry = '0;
    for (int k = 0; k < K_MAX; k++)
      rank_entry[k] = held_bin[k][40:0];
  end

  always_ff @(posedge sort_clock) begin
    kept_index <= rank_entry[read_rank][40:32];
    kept_data <= rank_entry[read_rank][31:0];
  end

  // Usage checks
  k_max_range: assert property (@(posedge clk) K_MAX >= 1 && K_MAX <= 32);

  candidates_while_active: assert property (@(posedge clk) disable iff (!rst_n)
    (|candidate_valid || candidate_last || clear) |-> active);

  gate_open_while_draining: assert property (@(posedge clk) disable iff (!rst_n)
    kept_valid |-> active);

  no_candidates_after_last: assert property (@(posedge clk) disable iff (!rst_n)
    (entry_last || reading) && !clear |-> !(|candidate_valid));

  read_element_holds_bin: assert property (@(posedge sort_clock) disable iff (!rst_n)
    reading |-> held_valid[read_rank]);

  drain_delay: assert property (@(posedge clk) disable iff (!rst_n)
    $past(candidate_last && !clear, iru_pkg::SORTER_DRAIN_DELAY) |-> kept_valid && kept_rank == 5'd0);

endmodule
