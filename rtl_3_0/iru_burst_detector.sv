// Burst detector.
// Each sample gives m = |I| + |Q| and the threshold T = max(floor, (multiple
// * A) >> 8), where A is sixteen times the running average of m. A sample is
// a hit when m > T. A non-hit moves A toward 16m, a hit leaves it alone, and
// the first sample after reset and every 64th hit in a row reload A with 16m.
// The hit is ready with hit_valid two cycles after sample_valid.
module iru_burst_detector (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        sample_valid,
  input  logic [31:0] sample,
  input  logic [7:0]  threshold_multiple,
  input  logic [15:0] threshold_floor,
  output logic        hit_valid,
  output logic        hit
);

  function automatic logic [15:0] absolute(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  logic [20:0] average;

  // Stage 1: magnitude and scaled average
  logic        magnitude_clock;
  logic [16:0] magnitude;
  logic [20:0] scaled;
  logic [16:0] magnitude_q;
  logic [20:0] scaled_q;
  logic        stage_valid;

  assign magnitude = 17'(absolute(sample[31:16])) + 17'(absolute(sample[15:0]));
  assign scaled = 21'((29'(threshold_multiple) * 29'(average)) >> 8);

  iru_clock_gate u_magnitude_gate (
    .clk        (clk),
    .enable     (sample_valid),
    .test_enable(test_enable),
    .gated_clock(magnitude_clock)
  );

  always_ff @(posedge magnitude_clock) begin
    magnitude_q <= magnitude;
    scaled_q <= scaled;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      hit_valid <= 1'b0;
    end else begin
      stage_valid <= sample_valid;
      hit_valid <= stage_valid;
    end
  end

  // Stage 2: hit and average update
  logic        first;
  logic [5:0]  run_length;
  logic        is_hit;
  logic        reload;
  logic [20:0] average_next;
  logic        average_clock;

  assign is_hit = ~first & ({4'd0, magnitude_q} > scaled_q) & (magnitude_q > {1'b0, threshold_floor});
  assign reload = first | (is_hit & (run_length == 6'd63));

  always_comb begin
    if (reload) begin
      average_next = {magnitude_q, 4'd0};
    end else if (is_hit) begin
      average_next = average;
    end else begin
      average_next = average - (average >> 4) + 21'(magnitude_q);
    end
  end

  iru_clock_gate u_average_gate (
    .clk        (clk),
    .enable     (stage_valid),
    .test_enable(test_enable),
    .gated_clock(average_clock)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first <= 1'b1;
    end else if (stage_valid) begin
      first <= 1'b0;
    end
  end

  always_ff @(posedge average_clock) begin
    average <= average_next;
    run_length <= (is_hit & ~reload) ? run_length + 6'd1 : 6'd0;
    hit <= is_hit;
  end

endmodule
