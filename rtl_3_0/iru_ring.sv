// Register ring and its handshake into the core.
// The 61-bit shift register and the holding register run on ring_clk. A taken
// update loads the holding register and raises request, and the core's fetch
// level raises request without a load. The core copies the holding register
// into staging when it sees request and answers with acknowledge (four-phase
// levels). The holding register only changes while the handshake is idle, so
// it is stable whenever the core copies it.
module iru_ring (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        test_enable,
  output logic [60:0] staging,
  output logic        staging_valid
);

  localparam logic [60:0] HOLDING_RESET = {8'h40, 16'd2048, 4'd4, 3'd4, {5{6'd16}}};

  // Shift register
  //
  // The gate also opens during the ring reset. A reset that is already low
  // when simulation starts has no falling edge, so we let the clock edges
  // apply it.
  logic shift_clock;
  logic [60:0] shift_register;

  iru_clock_gate u_shift_gate (
    .clk        (ring_clk),
    .enable     (ring_shift | ~ring_reset_n),
    .test_enable(test_enable),
    .gated_clock(shift_clock)
  );

  always_ff @(posedge shift_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      shift_register <= '0;
    end else begin
      shift_register <= {ring_in, shift_register[60:1]};
    end
  end

  assign ring_out = shift_register[0];

  // Ring side of the handshake
  logic acknowledge;
  logic fetch;
  logic acknowledge_ring;
  logic fetch_ring;
  logic request;
  logic ring_idle;
  logic update_taken;

  iru_sync u_acknowledge_sync (
    .clk     (ring_clk),
    .reset_n (ring_reset_n),
    .data_in (acknowledge),
    .data_out(acknowledge_ring)
  );

  iru_sync u_fetch_sync (
    .clk     (ring_clk),
    .reset_n (ring_reset_n),
    .data_in (fetch),
    .data_out(fetch_ring)
  );

  assign ring_idle = ~request & ~acknowledge_ring;

  // The request register is cleared asynchronously, so idle already reads 1
  // in the first edges of a ring reset. The reset term keeps an update there
  // from loading the holding register while the core may still be copying.
  assign update_taken = ring_idle & ring_update & ring_reset_n;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      request <= 1'b0;
    end else if (ring_idle & (ring_update | fetch_ring)) begin
      request <= 1'b1;
    end else if (acknowledge_ring) begin
      request <= 1'b0;
    end
  end

  // Delayed ring reset
  //
  // These two flops take the synchronized ring reset as data and have no reset
  // of their own. The holding register returns to its reset values only once
  // the reset has been seen at the two edges before, so that a copy which the
  // core started on the old request has long finished. Checking both flops
  // also covers a new reset that follows a short release. This relies on
  // ring_clk running during the ring reset.
  logic [1:0] reset_delay;
  logic holding_reset;

  always_ff @(posedge ring_clk) begin
    reset_delay <= {reset_delay[0], ring_reset_n};
  end

  assign holding_reset = ~ring_reset_n & ~reset_delay[0] & ~reset_delay[1];

  // Holding register
  logic holding_clock;
  logic [60:0] holding;

  iru_clock_gate u_holding_gate (
    .clk        (ring_clk),
    .enable     (update_taken | holding_reset),
    .test_enable(test_enable),
    .gated_clock(holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    holding <= holding_reset ? HOLDING_RESET : shift_register;
  end

  // Core side of the handshake
  //
  // The request synchronizer and acknowledge are kept out of the core reset.
  // They only follow request, so they settle within three clk cycles of the
  // ring reset at power-up. Clearing acknowledge in a core reset that falls
  // inside a transfer would send the ring a second acknowledge pulse for the
  // same request, which it could take as the answer to its next one.
  logic request_core;
  logic copy;

  iru_sync u_request_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .data_in (request),
    .data_out(request_core)
  );

  // Every cycle of a request is a copy, which reloads the same holding value.
  // A transfer still under way at a core release then serves as the fetch, so
  // the ring is free again by the time the next update may come. The gate's
  // enable stays a synchronizer output, never a term of the core reset.
  assign copy = request_core;

  always_ff @(posedge clk) begin
    acknowledge <= request_core;
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fetch <= 1'b0;
      staging_valid <= 1'b0;
    end else begin
      fetch <= ~staging_valid & ~copy;
      if (copy) begin
        staging_valid <= 1'b1;
      end
    end
  end

  // Staging register
  logic staging_clock;

  iru_clock_gate u_staging_gate (
    .clk        (clk),
    .enable     (copy),
    .test_enable(test_enable),
    .gated_clock(staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    staging <= holding;
  end

  // Checks
  update_apart_from_shift: assert property (
    @(posedge ring_clk) disable iff (!ring_reset_n) !(ring_update && ring_shift)
  );

endmodule
