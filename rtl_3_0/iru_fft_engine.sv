// FFT engine of the repair core. It runs one pass at a time on command from
// the sequencer: an iteration of the 1,024-point transform (ten forward stages
// and ten inverse stages, the first of which takes only the kept bins of the
// forward result) or the read-out of the merged chirp. A stage issues one
// butterfly per cycle, reads one work-bank pair and writes the other
// WRITE_DELAY cycles later, and the next stage issues from the cycle after its
// last write, so every turnaround is WRITE_DELAY cycles.
module iru_fft_engine (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,

  // Passes
  input  logic             command_valid,
  output logic             command_ready,
  input  logic             command_readout,
  input  logic             command_merge,
  input  logic [5:0]       command_keep,
  output logic             idle,

  // Chirp in process
  input  logic             buffer_select,
  input  logic [10:0]      chirp_length,
  input  logic [3:0]       gap_count,
  input  logic [7:0][9:0]  gap_first,
  input  logic [7:0][9:0]  gap_last,

  // Chirp buffer reads
  output logic [1:0]       chirp_read_enable,
  output logic [8:0]       chirp_read_address,
  input  logic [1:0][63:0] chirp_read_data,

  // Work banks
  output logic [3:0]       bank_request,
  output logic [3:0]       bank_write,
  output logic [3:0][8:0]  bank_address,
  output logic [3:0][31:0] bank_write_data,
  input  logic [3:0][31:0] bank_read_data,

  // Sorting chain
  output logic             sorter_active,
  output logic             sorter_clear,
  output logic [1:0]       candidate_valid,
  output logic [1:0][9:0]  candidate_index,
  output logic [1:0][31:0] candidate_data,
  output logic             candidate_last,
  input  logic             kept_valid,
  input  logic [4:0]       kept_rank,
  output logic             lookup_enable,
  output logic [5:0]       lookup_count,
  output logic [8:0]       lookup_word,
  input  logic [1:0]       lookup_kept,

  // Read-out words
  input  logic             word_space,
  output logic             word_request,
  output logic             word_valid,
  output logic [63:0]      word_data,
  output logic [1:0]       word_repaired,
  output logic             word_last
);

  // Pipeline depths
  //
  // A read issued in cycle t returns in t + READ_LATENCY, its operands enter
  // the butterfly from registers in t + OPERAND_DELAY, together with the
  // twiddle, and the result is written in t + WRITE_DELAY.
  localparam int READ_LATENCY = 3;
  localparam int OPERAND_DELAY = READ_LATENCY + 1;
  localparam int WRITE_DELAY = OPERAND_DELAY + iru_pkg::BUTTERFLY_LATENCY;

  // Butterfly operand positions
  //
  // The butterfly index gets a zero inserted at the bit of the stage span h
  // to give p, and q = p + h. below has every bit under that one set.
  function automatic logic [9:0] position_p(input logic [8:0] butterfly, input logic [9:0] span, input logic [9:0] below);
    return ({butterfly, 1'b0} & ~(below | span)) | ({1'b0, butterfly} & below);
  endfunction

  function automatic logic in_gap(input logic [9:0] sample, input logic [3:0] count,
                                  input logic [7:0][9:0] first, input logic [7:0][9:0] last);
    logic hit;
    hit = 1'b0;
    for (int gap = 0; gap < 8; gap++)
      hit = hit | (4'(gap) < count && sample >= first[gap] && sample <= last[gap]);
    return hit;
  endfunction

  function automatic logic [8:0] reverse_bits(input logic [8:0] value);
    logic [8:0] reversed;
    for (int bit_index = 0; bit_index < 9; bit_index++)
      reversed[bit_index] = value[8 - bit_index];
    return reversed;
  endfunction

  // Pass state
  logic       busy;
  logic       readout;
  logic       inverse;
  logic [3:0] stage;
  logic       issuing;
  logic [9:0] count;
  logic [8:0] index;
  logic       merge;
  logic [5:0] keep;
  logic       keep_any;
  logic [4:0] final_rank;
  logic       kept_settled;

  // Stage geometry, set up as each stage starts
  //
  // The span halves from stage to stage going forward and doubles going
  // back, and every stage reads the pair that the one before wrote.
  logic       first_stage;
  logic       sort_stage;
  logic       lookup_stage;
  logic       last_stage;
  logic [9:0] span;
  logic [9:0] below;
  logic [3:0] twiddle_shift;
  logic       source_pair;
  logic       target_pair;

  assign target_pair = !source_pair;

  // Tokens in flight
  logic [WRITE_DELAY:1]          butterfly_valid;
  logic [WRITE_DELAY:1][8:0]     butterfly_index;
  logic [READ_LATENCY:1]         read_valid;
  logic [READ_LATENCY:1]         read_readout;
  logic [READ_LATENCY:1]         read_second;
  logic [READ_LATENCY:1]         read_parity;
  logic [READ_LATENCY:1]         read_last;
  logic [READ_LATENCY:1]         read_buffer;
  logic [READ_LATENCY:1][1:0]    read_gap;
  logic [READ_LATENCY:1][1:0]    read_zero;

  // Issue
  logic advance;
  logic read_now;
  logic butterfly_now;
  logic issue_end;

  assign advance = issuing && (!readout || word_space);
  assign read_now = advance && !(first_stage && count[9]);
  assign butterfly_now = issuing && !readout && !(first_stage && count == 10'd0);
  assign issue_end = advance && (first_stage ? count[9] : count[8:0] == 9'd511);

  // Turnarounds
  //
  // A stage hands over when nothing is left to write after this cycle. The
  // last forward stage also waits until the sorter has announced the last
  // kept rank, K + 2 cycles after its last write, so that every element that
  // the first inverse stage looks up has settled and every port sees the
  // same cycles as when the kept bins were scattered.
  logic drained;
  logic settle_last;
  logic settle_done;
  logic stage_end;
  logic pass_end;
  logic start;

  assign drained = !issuing && !(|butterfly_valid[WRITE_DELAY-1:1]) && !(|read_valid[READ_LATENCY-1:1]);
  assign settle_done = !keep_any || kept_settled || settle_last;
  assign stage_end = busy && drained && (!sort_stage || settle_done);
  assign pass_end = busy && drained && (readout || last_stage);
  assign command_ready = !busy || pass_end;
  assign start = command_valid && command_ready;
  assign idle = !busy && !(|butterfly_valid) && !(|read_valid);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      count <= '0;
      index <= '0;
    end else if (start) begin
      busy <= 1'b1;
      issuing <= 1'b1;
      count <= '0;
      index <= '0;
    end else if (pass_end) begin
      busy <= 1'b0;
    end else if (stage_end) begin
      issuing <= 1'b1;
      count <= '0;
      index <= '0;
    end else if (advance) begin
      issuing <= !issue_end;
      count <= count + 10'd1;
      index <= index + 9'(butterfly_now);
    end
  end

  // The pass settings and the stage geometry change only as a pass or a
  // stage starts, so they take a clock gated by those two events.
  logic stage_clock;

  iru_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (start || stage_end),
    .test_enable(test_enable),
    .gated_clock(stage_clock)
  );

  always_ff @(posedge stage_clock or negedge reset_n) begin
    if (!reset_n) begin
      readout <= 1'b0;
      inverse <= 1'b0;
      stage <= '0;
      merge <= 1'b0;
      keep <= '0;
      keep_any <= 1'b0;
      final_rank <= '0;
    end else if (start) begin
      readout <= command_readout;
      inverse <= 1'b0;
      stage <= '0;
      merge <= command_merge;
      keep <= command_keep;
      keep_any <= command_keep != 6'd0;
      final_rank <= command_keep == 6'd0 ? 5'd0 : 5'(command_keep - 6'd1);
    end else if (stage_end && !pass_end) begin
      inverse <= inverse | sort_stage;
      stage <= sort_stage ? 4'd0 : stage + 4'd1;
    end
  end

  always_ff @(posedge stage_clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      sort_stage <= 1'b0;
      lookup_stage <= 1'b0;
      last_stage <= 1'b0;
      span <= '0;
      below <= '0;
      twiddle_shift <= '0;
      source_pair <= 1'b0;
    end else if (start) begin
      first_stage <= !command_readout;
      sort_stage <= 1'b0;
      lookup_stage <= 1'b0;
      last_stage <= 1'b0;
      span <= 10'd512;
      below <= 10'd511;
      twiddle_shift <= 4'd0;
      source_pair <= 1'b0;
    end else if (stage_end) begin
      first_stage <= 1'b0;
      sort_stage <= !inverse && stage == 4'd8;
      lookup_stage <= sort_stage;
      last_stage <= inverse && stage == 4'd8;
      source_pair <= !source_pair;
      if (sort_stage) begin
        span <= 10'd1;
        below <= 10'd0;
        twiddle_shift <= 4'd9;
      end else if (inverse) begin
        span <= span << 1;
        below <= {below[8:0], 1'b1};
        twiddle_shift <= twiddle_shift - 4'd1;
      end else begin
        span <= span >> 1;
        below <= below >> 1;
        twiddle_shift <= twiddle_shift + 4'd1;
      end
    end
  end

  // Butterfly issue
  logic [9:0] issue_p;
  logic [9:0] issue_q;
  logic       issue_swap;

  assign issue_p = position_p(index, span, below);
  assign issue_q = issue_p | span;
  assign issue_swap = ^index;

  // Chirp and merge reads
  //
  // The first forward stage reads word w and word w + 256 on alternate
  // cycles, the read-out reads the words in order.
  logic [8:0] chirp_word;
  logic [9:0] chirp_sample;

  assign chirp_word = readout ? count[8:0] : {count[0], count[8:1]};
  assign chirp_sample = {chirp_word, 1'b0};

  assign chirp_read_enable[0] = read_now && (readout || first_stage) && !buffer_select;
  assign chirp_read_enable[1] = read_now && (readout || first_stage) && buffer_select;
  assign chirp_read_address = chirp_word;
  assign word_request = read_now && readout;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      butterfly_valid <= '0;
      read_valid <= '0;
    end else begin
      butterfly_valid <= {butterfly_valid[WRITE_DELAY-1:1], butterfly_now};
      read_valid <= {read_valid[READ_LATENCY-1:1], read_now && (readout || first_stage)};
    end
  end

  // Datapath clock
  logic engine_clock;

  iru_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (busy || (|butterfly_valid) || (|read_valid)),
    .test_enable(test_enable),
    .gated_clock(engine_clock)
  );

  always_ff @(posedge engine_clock) begin
    butterfly_index <= {butterfly_index[WRITE_DELAY-1:1], index};
    read_readout <= {read_readout[READ_LATENCY-1:1], readout};
    read_second <= {read_second[READ_LATENCY-1:1], count[0]};
    read_parity <= {read_parity[READ_LATENCY-1:1], ^chirp_word};
    read_last <= {read_last[READ_LATENCY-1:1], chirp_word == 9'd511};
    read_buffer <= {read_buffer[READ_LATENCY-1:1], buffer_select};
    read_gap <= {read_gap[READ_LATENCY-1:1],
                 in_gap(chirp_sample | 10'd1, gap_count, gap_first, gap_last),
                 in_gap(chirp_sample, gap_count, gap_first, gap_last)};
    read_zero <= {read_zero[READ_LATENCY-1:1],
                  {1'b0, chirp_sample | 10'd1} >= chirp_length,
                  {1'b0, chirp_sample} >= chirp_length};
  end

  // Work bank reads
  logic [3:0]      stage_request;
  logic [3:0]      merge_request;
  logic [3:0]      read_request;
  logic [3:0][8:0] read_address;

  always_comb begin
    stage_request = '0;
    merge_request = '0;
    read_address = '0;
    if (butterfly_now && !first_stage) begin
      stage_request[{source_pair, 1'b0}] = 1'b1;
      stage_request[{source_pair, 1'b1}] = 1'b1;
      read_address[{source_pair, 1'b0}] = issue_swap ? issue_q[9:1] : issue_p[9:1];
      read_address[{source_pair, 1'b1}] = issue_swap ? issue_p[9:1] : issue_q[9:1];
    end
    if (read_now && (readout || first_stage) && merge) begin
      merge_request[1:0] = 2'b11;
      read_address[0] = chirp_word;
      read_address[1] = chirp_word;
    end
  end

  assign read_request = stage_request | merge_request;

  // Merge
  //
  // Pair P holds sample 2w in bank XOR(w) at word w. Samples at or beyond the
  // chirp's length read as zero.
  logic [63:0] stored_word;
  logic [31:0] result_low;
  logic [31:0] result_high;
  logic [31:0] merged_low;
  logic [31:0] merged_high;

  assign stored_word = chirp_read_data[read_buffer[READ_LATENCY]];
  assign result_low = read_parity[READ_LATENCY] ? bank_read_data[1] : bank_read_data[0];
  assign result_high = read_parity[READ_LATENCY] ? bank_read_data[0] : bank_read_data[1];

  always_comb begin
    merged_low = stored_word[31:0];
    merged_high = stored_word[63:32];
    if (merge && read_gap[READ_LATENCY][0])
      merged_low = result_low;
    if (merge && read_gap[READ_LATENCY][1])
      merged_high = result_high;
    if (read_zero[READ_LATENCY][0])
      merged_low = '0;
    if (read_zero[READ_LATENCY][1])
      merged_high = '0;
  end

  assign word_valid = read_valid[READ_LATENCY] && read_readout[READ_LATENCY];
  assign word_data = {merged_high, merged_low};
  assign word_repaired = read_gap[READ_LATENCY];
  assign word_last = read_last[READ_LATENCY];

  // First-stage word hold
  //
  // Butterfly (2w, 2w+512) takes the held word w and the arriving word
  // w + 256, and (2w+1, 2w+513) follows from the held halves. Both
  // registers load only while the first stage reads, so each has a clock
  // gate of its own rather than a hold mux on the engine clock.
  logic [63:0] held_word;
  logic [31:0] held_high;
  logic        first_word_arrives;
  logic        held_word_clock;
  logic        held_high_clock;

  assign first_word_arrives = read_valid[READ_LATENCY] && !read_readout[READ_LATENCY];

  iru_clock_gate u_held_word_gate (
    .clk        (clk),
    .enable     (first_word_arrives && !read_second[READ_LATENCY]),
    .test_enable(test_enable),
    .gated_clock(held_word_clock)
  );

  iru_clock_gate u_held_high_gate (
    .clk        (clk),
    .enable     (first_word_arrives && read_second[READ_LATENCY]),
    .test_enable(test_enable),
    .gated_clock(held_high_clock)
  );

  always_ff @(posedge held_word_clock)
    held_word <= {merged_high, merged_low};

  always_ff @(posedge held_high_clock)
    held_high <= merged_high;

  // Butterfly operands
  //
  // Each operand is an AND-OR of its sources into a register, with one-hot
  // selects decoded a cycle ahead from the tokens. The register keeps the
  // wires from the banks out of the butterfly's first adder. In the first
  // stage operand b of an even butterfly is the arriving sample
  // 2w+512 after the merge, taken straight from a chirp buffer or pair P.
  //
  // In the first inverse stage, which has span 1, butterfly j reads the
  // forward results at storage positions 2j and 2j + 1, bins
  // {0, bitrev9(j)} and {1, bitrev9(j)}, and an operand whose bin is not
  // among the first K of the sorter is selected from nothing, so that it
  // enters as zero. The kept set is looked up in the cycle before the
  // operands are registered, beside the banks' registered data.
  logic [8:0] ahead_index;
  logic       ahead_high;
  logic       ahead_merged;
  logic [1:0] ahead_kept;
  logic [3:0] ahead_a_bank;
  logic [3:0] ahead_b_bank;
  logic [1:0] ahead_b_chirp;

  assign ahead_index = butterfly_index[READ_LATENCY-1];
  assign ahead_high = first_stage ? ahead_index[0] : ^ahead_index;
  assign ahead_merged = merge && read_gap[READ_LATENCY-1][0];

  assign lookup_enable = lookup_stage && butterfly_valid[READ_LATENCY-1];
  assign lookup_count = keep;
  assign lookup_word = reverse_bits(ahead_index);
  assign ahead_kept = lookup_stage ? lookup_kept : 2'b11;

  always_comb begin
    ahead_a_bank = '0;
    ahead_b_bank = '0;
    ahead_b_chirp = '0;
    if (!first_stage) begin
      ahead_a_bank[{source_pair, ahead_high}] = ahead_kept[0];
      ahead_b_bank[{source_pair, !ahead_high}] = ahead_kept[1];
    end else if (!ahead_high && !read_zero[READ_LATENCY-1][0]) begin
      if (ahead_merged)
        ahead_b_bank[{1'b0, read_parity[READ_LATENCY-1]}] = 1'b1;
      else
        ahead_b_chirp[read_buffer[READ_LATENCY-1]] = 1'b1;
    end
  end

  logic [3:0] select_a_bank;
  logic [3:0] select_b_bank;
  logic [1:0] select_b_chirp;
  logic       select_held_low;
  logic       select_held_high;

  always_ff @(posedge engine_clock) begin
    select_a_bank <= ahead_a_bank;
    select_b_bank <= ahead_b_bank;
    select_b_chirp <= ahead_b_chirp;
    select_held_low <= first_stage && !ahead_high;
    select_held_high <= first_stage && ahead_high;
  end

  logic [31:0] gathered_a;
  logic [31:0] gathered_b;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        operand_inverse;

  always_comb begin
    gathered_a = ({32{select_held_low}} & held_word[31:0]) | ({32{select_held_high}} & held_word[63:32]);
    gathered_b = {32{select_held_high}} & held_high;
    for (int bank = 0; bank < 4; bank++) begin
      gathered_a = gathered_a | ({32{select_a_bank[bank]}} & bank_read_data[bank]);
      gathered_b = gathered_b | ({32{select_b_bank[bank]}} & bank_read_data[bank]);
    end
    for (int buffer = 0; buffer < 2; buffer++)
      gathered_b = gathered_b | ({32{select_b_chirp[buffer]}} & chirp_read_data[buffer][31:0]);
  end

  always_ff @(posedge engine_clock) begin
    operand_a <= gathered_a;
    operand_b <= gathered_b;
    operand_inverse <= inverse;
  end

  logic [8:0] twiddle_index;

  always_ff @(posedge engine_clock) begin
    twiddle_index <= 9'(butterfly_index[OPERAND_DELAY-2] << twiddle_shift);
  end

  // Twiddles, addressed one cycle ahead of the operands
  logic signed [16:0] twiddle_cos;
  logic signed [16:0] twiddle_sin;

  iru_twiddle_rom u_twiddle_rom (
    .clk        (engine_clock),
    .index      (twiddle_index),
    .twiddle_cos(twiddle_cos),
    .twiddle_sin(twiddle_sin)
  );

  logic [31:0] result_x;
  logic [31:0] result_y;

  iru_butterfly u_butterfly (
    .clk        (engine_clock),
    .inverse    (operand_inverse),
    .a          (operand_a),
    .b          (operand_b),
    .twiddle_cos(twiddle_cos),
    .twiddle_sin(twiddle_sin),
    .x          (result_x),
    .y          (result_y)
  );

  // Result write
  //
  // Every token in flight belongs to the current stage, because a stage
  // issues only once the one before has written its last result.
  logic       write_now;
  logic [8:0] write_index;
  logic [9:0] write_p;
  logic [9:0] write_q;
  logic       write_swap;
  logic [31:0] write_x;
  logic [31:0] write_y;

  assign write_now = butterfly_valid[WRITE_DELAY];
  assign write_index = butterfly_index[WRITE_DELAY];
  assign write_p = position_p(write_index, span, below);
  assign write_q = write_p | span;
  assign write_swap = ^write_index;

  assign write_x = result_x;
  assign write_y = result_y;

  logic [3:0]       result_request;
  logic [3:0][8:0]  result_address;
  logic [3:0][31:0] result_data;

  always_comb begin
    result_request = '0;
    result_address = '0;
    result_data = '0;
    if (write_now) begin
      result_request[{target_pair, 1'b0}] = 1'b1;
      result_request[{target_pair, 1'b1}] = 1'b1;
      result_address[{target_pair, 1'b0}] = write_swap ? write_q[9:1] : write_p[9:1];
      result_address[{target_pair, 1'b1}] = write_swap ? write_p[9:1] : write_q[9:1];
      result_data[{target_pair, 1'b0}] = write_swap ? write_y : write_x;
      result_data[{target_pair, 1'b1}] = write_swap ? write_x : write_y;
    end
  end

  // Candidates
  //
  // The last forward stage has span 1, so its butterfly j holds storage
  // positions 2j and 2j+1, whose natural bin indices are bitrev10 of those.
  assign candidate_valid = {2{write_now && sort_stage}};
  assign candidate_index[0] = {1'b0, reverse_bits(write_index)};
  assign candidate_index[1] = {1'b1, reverse_bits(write_index)};
  assign candidate_data[0] = result_x;
  assign candidate_data[1] = result_y;
  assign candidate_last = write_now && sort_stage && write_index == 9'd511;

  // Sorter control
  //
  // The sorter runs from the first cycle of the last forward stage until the
  // first inverse stage has made its last lookup, when it hands over, and is
  // cleared at both ends. Its indices stay as they settled in between.
  logic       sort_first;
  logic       sort_final;

  assign sort_first = issuing && sort_stage && count == 10'd0;
  assign sort_final = sorter_active && lookup_stage && stage_end;
  assign sorter_clear = sort_first || sort_final;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      sorter_active <= 1'b0;
    else if (stage_end && !readout && !inverse && stage == 4'd8)
      sorter_active <= 1'b1;
    else if (sort_final)
      sorter_active <= 1'b0;
  end

  // Rank K - 1 announced: every kept element has settled
  assign settle_last = sorter_active && sort_stage && kept_valid && kept_rank == final_rank;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      kept_settled <= 1'b0;
    else if (start)
      kept_settled <= 1'b0;
    else if (settle_last)
      kept_settled <= 1'b1;
  end

  // Bank ports
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_request[bank] = read_request[bank] | result_request[bank];
      bank_write[bank] = result_request[bank];
      bank_address[bank] = result_request[bank] ? result_address[bank] : read_address[bank];
      bank_write_data[bank] = result_data[bank];
    end
  end

  // Checks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_check
    one_access_per_bank: assert property (@(posedge clk) disable iff (!reset_n)
      $onehot0({stage_request[bank], merge_request[bank], result_request[bank]}));
  end

  // The turnaround after the last forward stage counts on rank 0 being
  // announced exactly SORTER_DRAIN_DELAY cycles after the last candidate.
  kept_bins_on_time: assert property (@(posedge clk) disable iff (!reset_n)
    $past(candidate_last, iru_pkg::SORTER_DRAIN_DELAY) |-> kept_valid && kept_rank == 5'd0);

  kept_ranks_in_order: assert property (@(posedge clk) disable iff (!reset_n)
    sorter_active && sort_stage && kept_valid && kept_rank < final_rank |=> kept_valid && kept_rank == $past(kept_rank) + 5'd1);

  // The first inverse stage issues only once rank K - 1 has been announced
  lookup_after_kept_ranks: assert property (@(posedge clk) disable iff (!reset_n)
    issuing && lookup_stage |-> sorter_active && (!keep_any || kept_settled));

endmodule
