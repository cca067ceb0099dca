// Read-out of the repaired chirp. Merged words from the engine wait in a small
// store and leave as single samples through the output register, low half
// first. The engine may only request a word while the store has room for
// every word already on its way, so back-pressure never drops one.
module iru_output (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,

  // Words from the engine
  output logic        word_space,
  input  logic        word_request,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [1:0]  word_repaired,
  input  logic        word_last,
  input  logic        word_overflow,

  // Output stream
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last,
  output logic        out_repaired,
  output logic        out_overflow
);

  // A word holds its place for six cycles, from its request until its second
  // sample is loaded, so three places keep the stream at one sample per
  // cycle. The fourth keeps the pointers plain binary.
  localparam int DEPTH = 4;

  // Word store
  logic [DEPTH-1:0][63:0] store_data;
  logic [DEPTH-1:0][1:0]  store_repaired;
  logic [DEPTH-1:0]       store_last;
  logic [DEPTH-1:0]       store_overflow;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             stored;
  logic [2:0]             reserved;
  logic                   second_half;

  logic store_clock;

  iru_clock_gate u_store_gate (
    .clk        (clk),
    .enable     (word_valid),
    .test_enable(test_enable),
    .gated_clock(store_clock)
  );

  // The gate opens only for an arriving word, so the store needs no enable of its own.
  always_ff @(posedge store_clock) begin
    store_data[write_pointer] <= word_data;
    store_repaired[write_pointer] <= word_repaired;
    store_last[write_pointer] <= word_last;
    store_overflow[write_pointer] <= word_overflow;
  end

  // Sample selection
  logic advance;
  logic available;
  logic take;
  logic release_word;

  assign advance = !out_valid || out_ready;
  assign available = stored != 3'd0;
  assign take = advance && available;
  assign release_word = take && second_half;
  assign word_space = reserved < 3'(DEPTH);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      reserved <= '0;
      second_half <= 1'b0;
    end else begin
      if (word_valid)
        write_pointer <= write_pointer + 2'd1;
      if (release_word)
        read_pointer <= read_pointer + 2'd1;
      if (take)
        second_half <= !second_half;
      stored <= stored + 3'(word_valid) - 3'(release_word);
      reserved <= reserved + 3'(word_request) - 3'(release_word);
    end
  end

  // Output register
  //
  // The sample sits behind its own clock gate, opened whenever the register
  // is free or being taken, so that out_ready reaches only the gate's enable
  // and not a mux at every bit. With the store empty it loads a stale sample
  // and out_valid drops. The flags are qualified with a stored word, because
  // the store has no reset and its unwritten places are unknown after power-up. out_valid stays on the free clock with an enable of
  // its own, so that it falls during reset even in a simulation that starts
  // with the gate closed.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      out_valid <= 1'b0;
    else if (advance)
      out_valid <= available;
  end

  logic output_clock;

  iru_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(test_enable),
    .gated_clock(output_clock)
  );

  always_ff @(posedge output_clock or negedge reset_n) begin
    if (!reset_n) begin
      out_data <= '0;
      out_last <= 1'b0;
      out_repaired <= 1'b0;
      out_overflow <= 1'b0;
    end else begin
      out_data <= second_half ? store_data[read_pointer][63:32] : store_data[read_pointer][31:0];
      out_last <= available && second_half && store_last[read_pointer];
      // A gap sample is flagged in every chirp that is not itself flagged
      out_repaired <= available && store_repaired[read_pointer][second_half] && !store_overflow[read_pointer];
      out_overflow <= available && store_overflow[read_pointer];
    end
  end

  // Checks
  no_word_without_request: assert property (@(posedge clk) disable iff (!reset_n)
    word_valid |-> stored < reserved);

  store_never_overruns: assert property (@(posedge clk) disable iff (!reset_n)
    word_request |-> reserved < 3'(DEPTH));

endmodule
