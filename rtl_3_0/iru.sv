// Viborg-IRU interference repair unit, top level
module iru #(
  parameter int K_MAX = 17
) (
  input  logic        clk,
  input  logic        rst_n,

  // Sample input
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_last,

  // Sample output
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last,
  output logic        out_repaired,
  output logic        out_overflow,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The chains are stitched into the netlist after placement.
  assign scan_out = '0;

  // Resets
  logic core_reset_n;
  logic ring_reset_n;

  iru_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset_n_out(core_reset_n)
  );

  iru_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .scan_mode  (scan_mode),
    .reset_n_out(ring_reset_n)
  );

  // Register ring
  logic [60:0] staging;
  logic        staging_valid;

  iru_ring u_ring (
    .ring_clk     (ring_clk),
    .ring_reset_n (ring_reset_n),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .test_enable  (scan_en),
    .staging      (staging),
    .staging_valid(staging_valid)
  );

  // Input side
  logic [1:0]           buffer_full;
  logic [1:0]           buffer_release;
  logic [1:0][2:0]      buffer_iterations;
  logic [1:0][4:0][5:0] buffer_k;
  logic [1:0]           buffer_flagged;
  logic [1:0][10:0]     buffer_length;
  logic [1:0][3:0]      buffer_gap_count;
  logic [1:0][7:0][9:0] buffer_gap_first;
  logic [1:0][7:0][9:0] buffer_gap_last;
  logic [1:0]           chirp_write_enable;
  logic [8:0]           chirp_write_address;
  logic [63:0]          chirp_write_data;
  logic [63:0]          chirp_write_mask;

  iru_chirp_writer #(
    .K_MAX(K_MAX)
  ) u_writer (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .test_enable        (scan_en),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_data            (in_data),
    .in_last            (in_last),
    .staging            (staging),
    .staging_valid      (staging_valid),
    .buffer_full        (buffer_full),
    .buffer_release     (buffer_release),
    .buffer_iterations  (buffer_iterations),
    .buffer_k           (buffer_k),
    .buffer_flagged     (buffer_flagged),
    .buffer_length      (buffer_length),
    .buffer_gap_count   (buffer_gap_count),
    .buffer_gap_first   (buffer_gap_first),
    .buffer_gap_last    (buffer_gap_last),
    .chirp_write_enable (chirp_write_enable),
    .chirp_write_address(chirp_write_address),
    .chirp_write_data   (chirp_write_data),
    .chirp_write_mask   (chirp_write_mask)
  );

  // Processing core
  logic [1:0]       chirp_read_enable;
  logic [8:0]       chirp_read_address;
  logic [1:0][63:0] chirp_read_data;
  logic [3:0]       bank_request;
  logic [3:0]       bank_write;
  logic [3:0][8:0]  bank_address;
  logic [3:0][31:0] bank_write_data;
  logic [3:0][31:0] bank_read_data;

  iru_sequencer #(
    .K_MAX(K_MAX)
  ) u_sequencer (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .test_enable       (scan_en),
    .buffer_full       (buffer_full),
    .buffer_release    (buffer_release),
    .buffer_iterations (buffer_iterations),
    .buffer_k          (buffer_k),
    .buffer_flagged    (buffer_flagged),
    .buffer_length     (buffer_length),
    .buffer_gap_count  (buffer_gap_count),
    .buffer_gap_first  (buffer_gap_first),
    .buffer_gap_last   (buffer_gap_last),
    .chirp_read_enable (chirp_read_enable),
    .chirp_read_address(chirp_read_address),
    .chirp_read_data   (chirp_read_data),
    .bank_request      (bank_request),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .bank_read_data    (bank_read_data),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_last          (out_last),
    .out_repaired      (out_repaired),
    .out_overflow      (out_overflow)
  );

  // Chirp buffers, shared by the writer and the core
  logic [1:0]      chirp_request;
  logic [1:0][8:0] chirp_address;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_chirp_port
    assign chirp_request[buffer] = chirp_write_enable[buffer] | chirp_read_enable[buffer];
    assign chirp_address[buffer] = chirp_write_enable[buffer] ? chirp_write_address : chirp_read_address;

    one_access_per_buffer: assert property (@(posedge clk) disable iff (!core_reset_n)
      !(chirp_write_enable[buffer] && chirp_read_enable[buffer]));
  end

  iru_sram_512x64 u_chirp_buffer0 (
    .clk        (clk),
    .test_enable(scan_en),
    .request    (chirp_request[0]),
    .write      (chirp_write_enable[0]),
    .address    (chirp_address[0]),
    .write_data (chirp_write_data),
    .write_mask (chirp_write_mask),
    .read_data  (chirp_read_data[0])
  );

  iru_sram_512x64 u_chirp_buffer1 (
    .clk        (clk),
    .test_enable(scan_en),
    .request    (chirp_request[1]),
    .write      (chirp_write_enable[1]),
    .address    (chirp_address[1]),
    .write_data (chirp_write_data),
    .write_mask (chirp_write_mask),
    .read_data  (chirp_read_data[1])
  );

  // Work banks, whole words only
  iru_sram_512x32 u_work_bank0 (
    .clk        (clk),
    .test_enable(scan_en),
    .request    (bank_request[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  iru_sram_512x32 u_work_bank1 (
    .clk        (clk),
    .test_enable(scan_en),
    .request    (bank_request[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  iru_sram_512x32 u_work_bank2 (
    .clk        (clk),
    .test_enable(scan_en),
    .request    (bank_request[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  iru_sram_512x32 u_work_bank3 (
    .clk        (clk),
    .test_enable(scan_en),
    .request    (bank_request[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

endmodule
