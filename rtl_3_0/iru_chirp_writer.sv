// Chirp writer.
// Each accepted sample goes through the burst detector, then the writer
// blanks it if it is in a gap, pairs it with its even neighbour and writes
// word n/2 of the chirp buffer. A hit at sample n blanks n-G to n+G, so the
// samples before it that are already written are rewritten as zero with the
// bit mask, one word a cycle, before the pair write. in_ready stays low while
// a sample is in this sequence, which takes four cycles or more.
module iru_chirp_writer #(
  parameter int K_MAX = 24
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [31:0]          in_data,
  input  logic                 in_last,
  input  logic [60:0]          staging,
  input  logic                 staging_valid,
  output logic [1:0]           buffer_full,
  input  logic [1:0]           buffer_release,
  output logic [1:0][2:0]      buffer_iterations,
  output logic [1:0][4:0][5:0] buffer_k,
  output logic [1:0]           buffer_flagged,
  output logic [1:0][10:0]     buffer_length,
  output logic [1:0][3:0]      buffer_gap_count,
  output logic [1:0][7:0][9:0] buffer_gap_first,
  output logic [1:0][7:0][9:0] buffer_gap_last,
  output logic [1:0]           chirp_write_enable,
  output logic [8:0]           chirp_write_address,
  output logic [63:0]          chirp_write_data,
  output logic [63:0]          chirp_write_mask
);

  typedef enum logic [2:0] {
    S_READY,
    S_DETECT,
    S_REWRITE,
    S_PAIR,
    S_CLOSE
  } state_t;

  state_t state;
  state_t state_next;

  // Chirp state
  logic        active;
  logic        discard;
  logic        write_buffer;
  logic [9:0]  index;
  logic        last;
  logic [31:0] sample;
  logic [31:0] pair;

  // Settings in force
  logic [7:0]  threshold_multiple;
  logic [15:0] threshold_floor;
  logic [3:0]  guard;

  // Gap tracking
  logic [3:0]  gap_count;
  logic        gap_overflow;
  logic [10:0] blank_until;

  // Write port
  logic        write_enable;
  logic [8:0]  write_address;
  logic        write_low;
  logic        write_zero;
  logic [8:0]  rewrite_end;

  // Input transfer
  logic transfer;
  logic take_sample;
  logic chirp_start;

  assign transfer = in_valid & in_ready;
  assign take_sample = transfer & ~discard;
  assign chirp_start = take_sample & ~active;

  // Detector
  logic detect_start;
  logic hit_valid;
  logic hit;
  logic decide;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      detect_start <= 1'b0;
    end else begin
      detect_start <= take_sample;
    end
  end

  iru_burst_detector u_detector (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_enable       (test_enable),
    .sample_valid      (detect_start),
    .sample            (sample),
    .threshold_multiple(threshold_multiple),
    .threshold_floor   (threshold_floor),
    .hit_valid         (hit_valid),
    .hit               (hit)
  );

  assign decide = (state == S_DETECT) & hit_valid;

  // Blanking decision
  //
  // blank_until is the last sample that earlier hits blank forward. A hit
  // whose widened range reaches blank_until + 1 joins the open gap, and its
  // backward blanking then starts right after blank_until.
  logic        chirp_end;
  logic        gap_open;
  logic        in_forward;
  logic        joins;
  logic        blanked;
  logic        opens;
  logic [10:0] back_start;
  logic        rewrite_needed;
  logic        pair_needed;
  logic        clear_pair;

  assign chirp_end = last | (index == 10'd1023);
  assign gap_open = gap_count != 4'd0;
  assign in_forward = gap_open & ({1'b0, index} <= blank_until);
  assign joins = gap_open & ({1'b0, index} <= blank_until + 11'(guard) + 11'd1);
  assign blanked = hit | in_forward;
  assign opens = hit & ~joins;
  assign pair_needed = index[0] | chirp_end;

  always_comb begin
    if (joins) begin
      back_start = blank_until + 11'd1;
    end else if (index < 10'(guard)) begin
      back_start = 11'd0;
    end else begin
      back_start = {1'b0, index - 10'(guard)};
    end
  end

  assign rewrite_needed = hit & (back_start[10:1] < {1'b0, index[9:1]});
  assign clear_pair = hit & index[0] & (back_start < {1'b0, index});

  // Control
  logic write_enable_next;
  logic [8:0] write_address_next;
  logic write_low_next;
  logic write_zero_next;
  logic close;

  assign close = state == S_CLOSE;

  always_comb begin
    state_next = state;
    write_enable_next = 1'b0;
    write_address_next = write_address;
    write_low_next = 1'b1;
    write_zero_next = 1'b1;

    case (state)
      S_READY: begin
        if (take_sample) begin
          state_next = S_DETECT;
        end
      end

      S_DETECT: begin
        if (decide) begin
          if (rewrite_needed) begin
            state_next = S_REWRITE;
            write_enable_next = 1'b1;
            write_address_next = back_start[9:1];
            write_low_next = ~back_start[0];
          end else if (pair_needed) begin
            state_next = S_PAIR;
            write_enable_next = 1'b1;
            write_address_next = index[9:1];
            write_zero_next = 1'b0;
          end else begin
            state_next = S_READY;
          end
        end
      end

      S_REWRITE: begin
        if (write_address != rewrite_end) begin
          write_enable_next = 1'b1;
          write_address_next = write_address + 9'd1;
        end else if (pair_needed) begin
          state_next = S_PAIR;
          write_enable_next = 1'b1;
          write_address_next = index[9:1];
          write_zero_next = 1'b0;
        end else begin
          state_next = S_READY;
        end
      end

      // An early end fills the rest of the buffer with zeros.
      S_PAIR: begin
        if (!chirp_end) begin
          state_next = S_READY;
        end else if (write_address != 9'd511) begin
          write_enable_next = 1'b1;
          write_address_next = write_address + 9'd1;
        end else begin
          state_next = S_CLOSE;
        end
      end

      S_CLOSE: begin
        state_next = S_READY;
      end
    endcase
  end

  // The chirp after a missing in_last is discarded through the next in_last.
  logic discard_next;
  logic active_next;
  logic write_buffer_next;

  always_comb begin
    discard_next = discard;
    active_next = active;
    write_buffer_next = write_buffer;
    if (transfer & discard & in_last) begin
      discard_next = 1'b0;
    end
    if (chirp_start) begin
      active_next = 1'b1;
    end
    if (close) begin
      active_next = 1'b0;
      discard_next = ~last;
      write_buffer_next = ~write_buffer;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= S_READY;
      in_ready <= 1'b0;
      active <= 1'b0;
      discard <= 1'b0;
      write_buffer <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      state <= state_next;
      in_ready <= (state_next == S_READY) & staging_valid
                  & (discard_next | active_next | ~buffer_full[write_buffer_next]);
      active <= active_next;
      discard <= discard_next;
      write_buffer <= write_buffer_next;
      write_enable <= write_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= write_address_next;
    write_low <= write_low_next;
    write_zero <= write_zero_next;
    if (decide) begin
      rewrite_end <= index[9:1] - 9'd1;
    end
  end

  // Chirp and gap state
  always_ff @(posedge clk) begin
    if (take_sample) begin
      index <= active ? index + 10'd1 : 10'd0;
      last <= in_last;
    end
    if (chirp_start) begin
      gap_count <= 4'd0;
      gap_overflow <= 1'b0;
    end else if (decide & opens) begin
      if (gap_count == 4'd8) begin
        gap_overflow <= 1'b1;
      end else begin
        gap_count <= gap_count + 4'd1;
      end
    end
    if (decide & hit) begin
      blank_until <= {1'b0, index} + 11'(guard);
    end
  end

  // Settings in force
  logic settings_clock;

  iru_clock_gate u_settings_gate (
    .clk        (clk),
    .enable     (chirp_start),
    .test_enable(test_enable),
    .gated_clock(settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    threshold_multiple <= staging[60:53];
    threshold_floor <= staging[52:37];
    guard <= staging[36:33];
  end

  // Sample and pairing registers
  //
  // An even sample moves into the pairing register when it is decided, and a
  // blanked one is cleared, so the pair write needs no further masking. A hit
  // on an odd sample may also clear its even neighbour there.
  logic sample_clock;
  logic pair_clock;
  logic keep_sample;

  assign keep_sample = index[0] & ~blanked;

  iru_clock_gate u_sample_gate (
    .clk        (clk),
    .enable     (take_sample | decide),
    .test_enable(test_enable),
    .gated_clock(sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    if (state == S_READY) begin
      sample <= in_data;
    end else begin
      sample <= sample & {32{keep_sample}};
    end
  end

  iru_clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (decide & (~index[0] | clear_pair)),
    .test_enable(test_enable),
    .gated_clock(pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair <= sample & {32{~index[0] & ~blanked}};
  end

  // Write port
  assign chirp_write_enable = {write_enable & write_buffer, write_enable & ~write_buffer};
  assign chirp_write_address = write_address;
  assign chirp_write_data = write_zero ? 64'd0 : {sample, pair};
  assign chirp_write_mask = {{32{1'b1}}, {32{write_low}}};

  // Buffer state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      buffer_full <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (close && write_buffer == 1'(b)) begin
          buffer_full[b] <= 1'b1;
        end else if (buffer_release[b]) begin
          buffer_full[b] <= 1'b0;
        end
      end
    end
  end

  // Settings and gap list of each buffer
  logic [2:0]      iterations_clamped;
  logic [4:0][5:0] k_clamped;
  logic            entry_write;
  logic [2:0]      entry_index;
  logic            entry_first;

  assign iterations_clamped = (staging[32:30] > 3'd5) ? 3'd5 : staging[32:30];

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      k_clamped[t] = (staging[29 - 6 * t -: 6] > 6'(K_MAX)) ? 6'(K_MAX) : staging[29 - 6 * t -: 6];
    end
  end

  // A new gap takes the next entry. A blanked sample that extends the open
  // gap moves its last sample, unless the list has overflowed.
  assign entry_write = decide & ((opens & (gap_count != 4'd8)) | (blanked & ~opens & ~gap_overflow));
  assign entry_first = opens;
  assign entry_index = opens ? gap_count[2:0] : 3'(gap_count - 4'd1);

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic            selected;
    logic            buffer_clock;
    logic [2:0]      iterations;
    logic [4:0][5:0] k;
    logic            flagged;
    logic [10:0]     length;
    logic [3:0]      count;
    logic [7:0][9:0] gap_first;
    logic [7:0][9:0] gap_last;

    assign selected = write_buffer == 1'(b);

    iru_clock_gate u_buffer_gate (
      .clk        (clk),
      .enable     (selected & (chirp_start | entry_write | close)),
      .test_enable(test_enable),
      .gated_clock(buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      if (chirp_start) begin
        iterations <= iterations_clamped;
        k <= k_clamped;
      end
      if (close) begin
        flagged <= gap_overflow | ~(last & (index == 10'd1023));
        length <= {1'b0, index} + 11'd1;
        count <= gap_count;
      end
      for (int i = 0; i < 8; i++) begin
        if (entry_write && entry_index == 3'(i)) begin
          if (entry_first) begin
            gap_first[i] <= back_start[9:0];
          end
          gap_last[i] <= index;
        end
      end
    end

    assign buffer_iterations[b] = iterations;
    assign buffer_k[b] = k;
    assign buffer_flagged[b] = flagged;
    assign buffer_length[b] = length;
    assign buffer_gap_count[b] = count;
    assign buffer_gap_first[b] = gap_first;
    assign buffer_gap_last[b] = gap_last;
  end

  // Checks
  no_write_on_full: assert property (
    @(posedge clk) disable iff (!reset_n) (chirp_write_enable & buffer_full) == 2'b00
  );

  for (genvar i = 1; i < 8; i++) begin : g_gap_order
    gap_ascending: assert property (
      @(posedge clk) disable iff (!reset_n)
      (close && gap_count > 4'(i)) |->
        (buffer_gap_first[write_buffer][i] > 10'(buffer_gap_last[write_buffer][i - 1] + 10'd1))
        && (buffer_gap_first[write_buffer][i] <= buffer_gap_last[write_buffer][i])
    );
  end

endmodule
