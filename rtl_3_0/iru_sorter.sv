// Keeps the K_MAX strongest bins of a forward pass, by magnitude and index.
// Candidates enter two per cycle through a magnitude stage into a chain of
// sorting elements, and element k ends up holding the (k+1)-th strongest
// bin. After candidate_last the ranks are announced in order, one per cycle,
// starting iru_pkg::SORTER_DRAIN_DELAY cycles later, each as its element has
// settled. The engine looks the kept set up by bin position: lookup_kept
// tells which of bins {0, lookup_word} and {1, lookup_word} are among the
// first lookup_count ranks. The whole sorter runs on its own gated clock, so
// active must stay high from the cycle of clear through the last lookup.
module iru_sorter #(
  parameter int K_MAX = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             active,
  input  logic             clear,
  input  logic [1:0]       candidate_valid,
  input  logic [1:0][9:0]  candidate_index,
  input  logic [1:0][31:0] candidate_data,
  input  logic             candidate_last,
  output logic             kept_valid,
  output logic [4:0]       kept_rank,
  input  logic             lookup_enable,
  input  logic [5:0]       lookup_count,
  input  logic [8:0]       lookup_word,
  output logic [1:0]       lookup_kept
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
  logic [1:0][26:0] entry_bin;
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
      entry_bin[lane] <= {magnitude(candidate_data[lane]), candidate_index[lane]};
  end

  // Sorting chain
  logic [K_MAX:0][1:0]       chain_valid;
  logic [K_MAX:0][1:0][26:0] chain_bin;
  logic [K_MAX-1:0]          held_valid;
  logic [K_MAX-1:0][26:0]    held_bin;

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

  // Ranks in order
  //
  // Element k settles k + 2 cycles after the last pair entered, and rank k
  // is announced on kept_valid in the cycle after that.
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

  // Kept-set lookup by bin position, from the held indices. Rank k is kept
  // when k is below lookup_count.
  always_comb begin
    lookup_kept = '0;
    for (int k = 0; k < K_MAX; k++)
      if (6'(k) < lookup_count && held_valid[k] && held_bin[k][8:0] == lookup_word)
        lookup_kept[held_bin[k][9]] = 1'b1;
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

  // The lookup is used only once the elements of every rank that it counts
  // hold a bin and have no bin coming in, that is once element
  // lookup_count - 1 has settled.
  logic [K_MAX-1:0] element_fed;
  logic [K_MAX-1:0] rank_counted;

  always_comb begin
    for (int k = 0; k < K_MAX; k++) begin
      element_fed[k] = |chain_valid[k];
      rank_counted[k] = 6'(k) < lookup_count;
    end
  end

  lookup_after_settling: assert property (@(posedge clk) disable iff (!rst_n)
    lookup_enable |-> active && !clear && (element_fed & rank_counted) == '0 && (~held_valid & rank_counted) == '0);

  lookup_count_range: assert property (@(posedge clk) disable iff (!rst_n)
    lookup_enable |-> lookup_count <= 6'(K_MAX));

  drain_delay: assert property (@(posedge clk) disable iff (!rst_n)
    $past(candidate_last && !clear, iru_pkg::SORTER_DRAIN_DELAY) |-> kept_valid && kept_rank == 5'd0);

endmodule
