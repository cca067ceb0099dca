// Chirp and iteration control of the repair core. It takes the chirp buffers
// in turn, hands the engine one pass per iteration and then the read-out,
// each with that buffer's own settings and gap list, and frees the buffer
// once the read-out has fetched the last word. The next pass is offered while
// the current one runs, so iterations follow each other without a gap.
module iru_sequencer #(
  parameter int K_MAX = 24
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,

  // Chirp buffers
  input  logic [1:0]           buffer_full,
  output logic [1:0]           buffer_release,
  input  logic [1:0][2:0]      buffer_iterations,
  input  logic [1:0][4:0][5:0] buffer_k,
  input  logic [1:0]           buffer_flagged,
  input  logic [1:0][10:0]     buffer_length,
  input  logic [1:0][3:0]      buffer_gap_count,
  input  logic [1:0][7:0][9:0] buffer_gap_first,
  input  logic [1:0][7:0][9:0] buffer_gap_last,
  output logic [1:0]           chirp_read_enable,
  output logic [8:0]           chirp_read_address,
  input  logic [1:0][63:0]     chirp_read_data,

  // Work banks
  output logic [3:0]           bank_request,
  output logic [3:0]           bank_write,
  output logic [3:0][8:0]      bank_address,
  output logic [3:0][31:0]     bank_write_data,
  input  logic [3:0][31:0]     bank_read_data,

  // Output stream
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [31:0]          out_data,
  output logic                 out_last,
  output logic                 out_repaired,
  output logic                 out_overflow
);

  localparam logic [1:0] WAITING = 2'd0;
  localparam logic [1:0] ISSUING = 2'd1;
  localparam logic [1:0] FINISHING = 2'd2;

  // Chirp in process
  logic [1:0] state;
  logic       current;
  logic [2:0] passes;
  logic [2:0] iteration;

  logic [2:0]      repair_passes;
  logic [7:0][5:0] keep_table;

  assign repair_passes = buffer_flagged[current] ? 3'd0 : buffer_iterations[current];

  // Padded to eight entries so that every iteration count indexes it
  assign keep_table = {18'd0, buffer_k[current]};

  // Pass commands
  logic       command_valid;
  logic       command_ready;
  logic       command_readout;
  logic       command_merge;
  logic [5:0] command_keep;
  logic       engine_idle;
  logic       command_taken;

  assign command_taken = command_valid && command_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= WAITING;
      current <= 1'b0;
      passes <= '0;
      iteration <= '0;
      command_valid <= 1'b0;
      command_readout <= 1'b0;
      command_merge <= 1'b0;
      command_keep <= '0;
      buffer_release <= '0;
    end else begin
      buffer_release <= '0;
      case (state)
        WAITING: begin
          if (buffer_full[current]) begin
            state <= ISSUING;
            passes <= repair_passes;
            iteration <= 3'd1;
            command_valid <= 1'b1;
            command_readout <= repair_passes == 3'd0;
            command_merge <= 1'b0;
            command_keep <= keep_table[0];
          end
        end
        ISSUING: begin
          if (command_taken) begin
            if (command_readout) begin
              state <= FINISHING;
              command_valid <= 1'b0;
            end else if (iteration == passes) begin
              command_readout <= 1'b1;
              command_merge <= 1'b1;
            end else begin
              command_merge <= 1'b1;
              command_keep <= keep_table[iteration];
              iteration <= iteration + 3'd1;
            end
          end
        end
        default: begin
          if (engine_idle) begin
            state <= WAITING;
            buffer_release[current] <= 1'b1;
            current <= !current;
          end
        end
      endcase
    end
  end

  // Engine, sorting chain and read-out
  logic             sorter_active;
  logic             sorter_clear;
  logic [1:0]       candidate_valid;
  logic [1:0][9:0]  candidate_index;
  logic [1:0][31:0] candidate_data;
  logic             candidate_last;
  logic             kept_valid;
  logic [4:0]       kept_rank;
  logic             lookup_enable;
  logic [5:0]       lookup_count;
  logic [8:0]       lookup_word;
  logic [1:0]       lookup_kept;
  logic             word_space;
  logic             word_request;
  logic             word_valid;
  logic [63:0]      word_data;
  logic [1:0]       word_repaired;
  logic             word_last;

  iru_fft_engine u_engine (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_enable       (test_enable),
    .command_valid     (command_valid),
    .command_ready     (command_ready),
    .command_readout   (command_readout),
    .command_merge     (command_merge),
    .command_keep      (command_keep),
    .idle              (engine_idle),
    .buffer_select     (current),
    .chirp_length      (buffer_length[current]),
    .gap_count         (buffer_gap_count[current]),
    .gap_first         (buffer_gap_first[current]),
    .gap_last          (buffer_gap_last[current]),
    .chirp_read_enable (chirp_read_enable),
    .chirp_read_address(chirp_read_address),
    .chirp_read_data   (chirp_read_data),
    .bank_request      (bank_request),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .bank_read_data    (bank_read_data),
    .sorter_active     (sorter_active),
    .sorter_clear      (sorter_clear),
    .candidate_valid   (candidate_valid),
    .candidate_index   (candidate_index),
    .candidate_data    (candidate_data),
    .candidate_last    (candidate_last),
    .kept_valid        (kept_valid),
    .kept_rank         (kept_rank),
    .lookup_enable     (lookup_enable),
    .lookup_count      (lookup_count),
    .lookup_word       (lookup_word),
    .lookup_kept       (lookup_kept),
    .word_space        (word_space),
    .word_request      (word_request),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_repaired     (word_repaired),
    .word_last         (word_last)
  );

  iru_sorter #(
    .K_MAX(K_MAX)
  ) u_sorter (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_enable    (test_enable),
    .active         (sorter_active),
    .clear          (sorter_clear),
    .candidate_valid(candidate_valid),
    .candidate_index(candidate_index),
    .candidate_data (candidate_data),
    .candidate_last (candidate_last),
    .kept_valid     (kept_valid),
    .kept_rank      (kept_rank),
    .lookup_enable  (lookup_enable),
    .lookup_count   (lookup_count),
    .lookup_word    (lookup_word),
    .lookup_kept    (lookup_kept)
  );

  iru_output u_output (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_enable  (test_enable),
    .word_space   (word_space),
    .word_request (word_request),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_repaired(word_repaired),
    .word_last    (word_last),
    .word_overflow(buffer_flagged[current]),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_repaired (out_repaired),
    .out_overflow (out_overflow)
  );

  // Checks
  buffer_held_while_processed: assert property (@(posedge clk) disable iff (!reset_n)
    state != WAITING |-> buffer_full[current]);

  keep_within_chain: assert property (@(posedge clk) disable iff (!reset_n)
    command_valid |-> command_keep <= 6'(K_MAX));

endmodule
