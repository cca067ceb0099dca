// One element of the sorting chain. Every cycle it takes two candidate bins
// from its upstream neighbour, keeps the strongest of those and its held bin,
// and passes the other two down through its output registers. A bin is
// {magnitude[16:0], index[9:0]}. It is stronger if its magnitude is larger
// or, at equal magnitude, if its index is lower. The sample word of a bin is
// not carried: the engine reads it back from the forward result.
module iru_sort_element #(
  parameter bit PASS_DOWN = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [1:0]       in_valid,
  input  logic [1:0][26:0] in_bin,
  output logic [1:0]       out_valid,
  output logic [1:0][26:0] out_bin,
  output logic             held_valid,
  output logic [26:0]      held_bin
);

  // Sort keys
  function automatic logic [26:0] sort_key(input logic [26:0] bin);
    return {bin[26:10], ~bin[9:0]};
  endfunction

  // An invalid bin loses to every valid one. The valid bits gate the compare
  // so that the unreset data of an empty slot never decides.
  function automatic logic at_least(input logic valid, input logic [26:0] bin, input logic other_valid,
                                    input logic [26:0] other_bin);
    return !other_valid | (valid & (sort_key(bin) >= sort_key(other_bin)));
  endfunction

  // Three compares in parallel
  logic held_over_a;
  logic held_over_b;
  logic a_over_b;
  logic keep_held;
  logic keep_a;
  logic keep_b;

  assign held_over_a = at_least(held_valid, held_bin, in_valid[0], in_bin[0]);
  assign held_over_b = at_least(held_valid, held_bin, in_valid[1], in_bin[1]);
  assign a_over_b = at_least(in_valid[0], in_bin[0], in_valid[1], in_bin[1]);

  assign keep_held = held_over_a & held_over_b;
  assign keep_a = !held_over_a & a_over_b;
  assign keep_b = !keep_held & !keep_a;

  // Held bin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= !clear & (held_valid | (|in_valid));
  end

  always_ff @(posedge clk) begin
    if (!keep_held)
      held_bin <= keep_a ? in_bin[0] : in_bin[1];
  end

  // Bins passed down
  //
  // A displaced held bin takes the lane of the candidate that beat it.
  if (PASS_DOWN) begin : g_pass_down
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        out_valid <= '0;
      else if (clear)
        out_valid <= '0;
      else begin
        out_valid[0] <= keep_a ? held_valid : in_valid[0];
        out_valid[1] <= keep_b ? held_valid : in_valid[1];
      end
    end

    always_ff @(posedge clk) begin
      out_bin[0] <= keep_a ? held_bin : in_bin[0];
      out_bin[1] <= keep_b ? held_bin : in_bin[1];
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_order
      held_not_weaker: assert property (@(posedge clk) disable iff (!rst_n)
        out_valid[lane] |-> held_valid && sort_key(held_bin) >= sort_key(out_bin[lane]));
    end
  end else begin : g_last
    assign out_valid = '0;
    assign out_bin = '0;
  end

endmodule
