// Test-mode testbench of iru with 1,024-sample chirps: the reset synchronizers' bypass, seen at the ports

module iru_test_mode_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_START_NS = 23.2;
  localparam real WATCHDOG_NS = 400000.0;
  localparam int RESET_CYCLES = 6;
  localparam int IDLE_RING_CYCLES = 16;
  localparam int PHASE_TRIES = 64;
  localparam int CHIRP_SAMPLES = 1024;
  localparam int SHORT_LENGTH = 8;
  localparam int OUTPUT_WAIT_CYCLES = 10000;
  localparam int HOLD_CYCLES = 6;
  localparam int CUT_AT_SAMPLE = 100;
  localparam int QUIET_CYCLES = 300;

  // Bound of the interface from a core release to in_ready
  localparam int FETCH_CLK_CYCLES = 9;
  localparam int FETCH_RING_CYCLES = 6;

  // Settings words for the ring. Bits 0 and 1 of the first are set, so a shift
  // lost at either of the first two edges after the release shows in the read-back.
  localparam logic [60:0] LOAD_SETTINGS = {8'h30, 16'd1500, 4'd3, 3'd2, 6'd12, 6'd10, 6'd8, 6'd6, 6'd7};
  localparam logic [60:0] SECOND_SETTINGS = {8'h58, 16'd3000, 4'd6, 3'd5, 6'd17, 6'd15, 6'd13, 6'd11, 6'd9};

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  wire         in_ready;
  logic [31:0] in_data = '0;
  logic        in_last = 1'b0;
  wire         out_valid;
  logic        out_ready = 1'b0;
  wire  [31:0] out_data;
  wire         out_last;
  wire         out_repaired;
  wire         out_overflow;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  wire         ring_out;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  wire  [7:0]  scan_out;

  iru dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_last      (in_last),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_repaired (out_repaired),
    .out_overflow (out_overflow),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // Checks
  string section = "power-up";
  string failures[$];
  int    checks = 0;
  bit    core_running = 1'b0;
  string latencies = "";

  function automatic void check(bit ok, string message);
    checks++;
    if (!ok) begin
      failures.push_back({section, ": ", message});
      $display("FAIL %0t ns, %s: %s", $realtime, section, message);
    end
  endfunction

  // Clocks
  real     period_ns = 7.042;
  realtime clk_rise = 0.0;
  realtime clk_step = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.042;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    clk_step = $realtime - clk_rise;
    clk_rise = $realtime;
  end

  initial begin
    #(RING_START_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Time from the last clk rising edge at or before a moment, as a fraction
  // of the period
  function automatic real clk_phase(realtime moment);
    real turns = (moment - clk_rise) / clk_step;
    return turns - $floor(turns);
  endfunction

  function automatic bit clear_of_clk(realtime moment, real low, real high);
    return clk_phase(moment) >= low && clk_phase(moment) <= high;
  endfunction

  // Both resets held
  task automatic hold_resets(int cycles);
    int active = 0;
    repeat (cycles) begin
      @(negedge ring_clk);
      if (ring_out !== 1'b0 || in_ready !== 1'b0 || out_valid !== 1'b0) active++;
    end
    check(active == 0, $sformatf("ring_out, in_ready or out_valid not 0 at %0d of %0d ring_clk cycles with both resets low",
                                 active, cycles));
  endtask

  // Ring reset, entered while ring_out shows a 1. The shifts offered during
  // the reset must be ignored.
  task automatic ring_reset_enter();
    int high = 0;
    @(negedge ring_clk);
    if (ring_out === 1'b1) begin
      ring_rst_n = 1'b0;
      #1;
      check(ring_out === 1'b0, $sformatf("ring_out %b 1 ns after ring_rst_n fell, expected 0 at once", ring_out));
    end else begin
      check(1'b0, $sformatf("ring_out %b before the ring reset, where the read-back left a 1 in bit 0", ring_out));
      ring_rst_n = 1'b0;
    end
    ring_in = 1'b1;
    ring_shift = 1'b1;
    repeat (RESET_CYCLES) begin
      @(negedge ring_clk);
      if (ring_out !== 1'b0) high++;
    end
    check(high == 0, $sformatf("ring_out not 0 at %0d of %0d ring_clk cycles of the ring reset with ring_shift and ring_in high",
                               high, RESET_CYCLES));
  endtask

  // Release ring_rst_n at a falling edge of ring_clk with ring_shift already
  // high, shift a settings word in from the first edge on and read it back.
  // The ring takes shifts from edge first_taken after the release, so the
  // bits offered before that are missing from the low end of the word.
  task automatic ring_release_load(logic [60:0] value, int first_taken);
    logic [60:0] model = '0;
    logic [60:0] seen = '0;
    logic [60:0] expected = value & ~((61'd1 << (first_taken - 1)) - 61'd1);
    int wrong = 0;
    int first_wrong = -1;

    @(negedge ring_clk);
    ring_in = value[0];
    ring_shift = 1'b1;
    ring_rst_n = 1'b1;
    for (int b = 0; b < 61; b++) begin
      @(posedge ring_clk);
      if (b + 1 >= first_taken) model = {value[b], model[60:1]};
      @(negedge ring_clk);
      if (ring_out !== model[0]) begin
        wrong++;
        if (first_wrong < 0) first_wrong = b + 1;
      end
      if (b < 60) ring_in = value[b + 1];
    end

    // Read-back, shifting the second word in behind it
    for (int b = 0; b < 61; b++) begin
      seen[b] = ring_out;
      ring_in = SECOND_SETTINGS[b];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;

    check(wrong == 0, $sformatf("ring_out unlike bit 0 of the ring's shift register at %0d of 61 ring_clk edges after the release, first at edge %0d",
                                wrong, first_wrong));
    check(seen === expected, $sformatf("ring read-back %h after shifting %h in across the release of ring_rst_n, expected %h (shifts taken from ring_clk edge %0d on)",
                                       seen, value, expected, first_taken));
    $display("%s: ring read-back %h, expected %h with shifts taken from ring_clk edge %0d after the release", section, seen,
             expected, first_taken);
  endtask

  // Release rst_n so that the core's fetch request meets a known ring_clk
  // edge E. The request is raised at clk edge request_edge after the release:
  // the first with the synchronizer bypassed, the third through it. With
  // after_edge clear, that first clk edge comes before E and the third after
  // it. With after_edge set, rst_n rises before E and the first clk edge
  // comes after it.
  task automatic core_release(string label, int request_edge, bit after_edge);
    realtime ring_edge = 0.0;
    realtime clk_before;
    realtime release_time;
    realtime catch_time = 0.0;
    realtime expected_time = 0.0;
    realtime rise_time = -1.0;
    real limit_ns;
    bit found = 1'b0;
    int unknown = 0;
    string catch_edge;

    // Any earlier handshake is idle by then
    repeat (IDLE_RING_CYCLES) @(posedge ring_clk);

    // E + 80 ns and E + 120 ns, where the ring raises its request in the two
    // modes, are kept clear of clk edges too, so that no clk edge meets a
    // ring_clk edge on the way to in_ready.
    for (int tries = 0; tries < PHASE_TRIES && !found; tries++) begin
      @(posedge ring_clk);
      ring_edge = $realtime + RING_PERIOD_NS;
      found = clear_of_clk(ring_edge, 0.2, 0.8) && clear_of_clk(ring_edge + 2.0 * RING_PERIOD_NS, 0.1, 0.9)
              && clear_of_clk(ring_edge + 3.0 * RING_PERIOD_NS, 0.1, 0.9);
    end
    if (!found) begin
      check(1'b0, $sformatf("%s: no ring_clk edge clear of the clk edges in %0d tries", label, PHASE_TRIES));
      core_running = 1'b0;
      return;
    end
    clk_before = ring_edge - clk_phase(ring_edge) * clk_step;
    if (after_edge) release_time = clk_before + (ring_edge - clk_before) / 2.0;
    else release_time = clk_before - 0.4 * clk_step;
    #(release_time - $realtime);
    rst_n = 1'b1;
    release_time = $realtime;
    limit_ns = FETCH_CLK_CYCLES * clk_step + FETCH_RING_CYCLES * RING_PERIOD_NS;

    fork
      // Fetch as the interface gives it: the request at clk edge
      // request_edge, two ring_clk flops, the ring's request at the next
      // edge, and in_ready 4 clk cycles after that
      begin
        repeat (request_edge) @(posedge clk);
        @(posedge ring_clk);
        catch_time = $realtime;
        repeat (2) @(posedge ring_clk);
        repeat (4) @(posedge clk);
        expected_time = $realtime;
      end

      // in_ready, read between clk edges
      begin
        while (rise_time < 0.0 && $realtime - release_time < 2.0 * limit_ns) begin
          @(negedge clk);
          if (in_ready === 1'b1) rise_time = clk_rise;
          else if (in_ready !== 1'b0) unknown++;
        end
      end
    join

    check(unknown == 0, $sformatf("%s: in_ready unknown at %0d clk cycles after rst_n rose", label, unknown));
    if (rise_time < 0.0) begin
      check(1'b0, $sformatf("%s: in_ready still low %0.1f ns after rst_n rose, expected it at the clk edge %0.3f ns after the release: the core stayed in reset or its fetch was never served",
                            label, $realtime - release_time, expected_time - release_time));
      core_running = 1'b0;
      return;
    end
    core_running = 1'b1;
    latencies = {latencies, $sformatf(", %s %0.3f ns", label, rise_time - release_time)};
    check(rise_time == expected_time,
          $sformatf("%s: in_ready rose at the clk edge %0.3f ns after rst_n, expected %0.3f ns, with the fetch request at clk edge %0d taken at the ring_clk edge %0.3f ns after rst_n",
                    label, rise_time - release_time, expected_time - release_time, request_edge,
                    catch_time - release_time));
    check(rise_time - release_time <= limit_ns,
          $sformatf("%s: in_ready rose %0.3f ns after rst_n, at most %0.3f ns allowed", label, rise_time - release_time,
                    limit_ns));
    catch_edge = catch_time - ring_edge < 1.0 ? "E" : "E + 40 ns";
    $display("%s: %s: rst_n rose %0.3f ns before ring_clk edge E, fetch request at clk edge %0d taken at %s, in_ready %0.3f ns after rst_n",
             section, label, ring_edge - release_time, request_edge, catch_edge, rise_time - release_time);
  endtask

  // Core reset, asserted between clk edges
  task automatic core_reset_enter(string label);
    int active = 0;
    logic was_ready;
    logic was_valid;
    @(negedge clk);
    was_ready = in_ready;
    was_valid = out_valid;
    rst_n = 1'b0;
    #(clk_step / 4.0);
    check(in_ready === 1'b0 && out_valid === 1'b0,
          $sformatf("%s: in_ready %b out_valid %b a quarter clk period after rst_n fell, expected both 0 at once",
                    label, in_ready, out_valid));
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      if (in_ready !== 1'b0 || out_valid !== 1'b0) active++;
    end
    check(active == 0, $sformatf("%s: in_ready or out_valid not 0 at %0d of %0d clk cycles of the core reset",
                                 label, active, RESET_CYCLES));
    $display("%s: %s: in_ready %b and out_valid %b before rst_n fell", section, label, was_ready, was_valid);
  endtask

  // Sample input. The samples share one magnitude, so none is a hit.
  function automatic logic [31:0] sample_word(int index);
    logic [15:0] i_part = 16'h0800 + 16'(index * 16);
    logic [15:0] q_part = 16'h0800 - 16'(index * 16);
    return {i_part, q_part};
  endfunction

  task automatic send_chirp(int length);
    for (int n = 0; n < length; n++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_data = sample_word(n);
      in_last = n == length - 1;
      #(clk_step / 4.0);
      while (in_ready !== 1'b1) begin
        @(negedge clk);
        #(clk_step / 4.0);
      end
      @(posedge clk);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_last = 1'b0;
  endtask

  // Sample output of a short chirp: flagged, zero-filled to 1,024 samples and
  // passed through. Outputs are read between clk edges, where a sample seen
  // with out_ready high is taken at the next rising edge.
  function automatic logic [34:0] expected_output(int index);
    logic [31:0] data = index < SHORT_LENGTH ? sample_word(index) : 32'h0;
    return {data, index == CHIRP_SAMPLES - 1, 1'b0, 1'b1};
  endfunction

  function automatic logic [34:0] output_word();
    return {out_data, out_last, out_repaired, out_overflow};
  endfunction

  function automatic string sample_text(logic [34:0] word);
    return $sformatf("%h last %b repaired %b overflow %b", word[34:3], word[2], word[1], word[0]);
  endfunction

  // Take samples up to stop_at (all 1,024 when negative), then hold the next
  task automatic receive_chirp(string label, int stop_at, output int received);
    int waited = 0;
    int wrong = 0;
    int first_wrong = -1;
    int moved = 0;
    int idle_flags = 0;
    logic [34:0] held;
    logic [34:0] word;

    received = 0;
    out_ready = 1'b0;
    while (out_valid !== 1'b1 && waited < OUTPUT_WAIT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (out_valid !== 1'b1) begin
      check(1'b0, $sformatf("%s: no output sample within %0d clk cycles", label, OUTPUT_WAIT_CYCLES));
      return;
    end

    // Held while out_ready is low
    held = output_word();
    repeat (HOLD_CYCLES) begin
      @(negedge clk);
      if (out_valid !== 1'b1 || output_word() !== held) moved++;
    end
    check(moved == 0, $sformatf("%s: output sample 0 changed at %0d of %0d cycles with out_ready low", label, moved,
                                HOLD_CYCLES));

    out_ready = 1'b1;
    waited = 0;
    while (received < CHIRP_SAMPLES && waited < OUTPUT_WAIT_CYCLES) begin
      if (received == stop_at) begin
        out_ready = 1'b0;
        break;
      end
      word = output_word();
      if (out_valid === 1'b1) begin
        if (word !== expected_output(received)) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = received;
            $display("%s: %s: output sample %0d is %s, expected %s", section, label, received, sample_text(word),
                     sample_text(expected_output(received)));
          end
        end
        received++;
        waited = 0;
      end else begin
        if (word[2:0] !== 3'b000) idle_flags++;
        waited++;
      end
      @(negedge clk);
    end

    check(wrong == 0, $sformatf("%s: %0d of %0d output samples unlike the flagged, zero-filled chirp, first sample %0d",
                                label, wrong, received, first_wrong));
    check(idle_flags == 0, $sformatf("%s: flags set at %0d cycles with out_valid 0", label, idle_flags));
    check(received == (stop_at < 0 ? CHIRP_SAMPLES : stop_at),
          $sformatf("%s: %0d output samples, then none for %0d clk cycles", label, received, OUTPUT_WAIT_CYCLES));
  endtask

  // A chirp passed whole
  task automatic chirp_through();
    int received;
    send_chirp(SHORT_LENGTH);
    receive_chirp("chirp through", -1, received);
    $display("%s: chirp through: %0d samples in, %0d out", section, SHORT_LENGTH, received);
  endtask

  // A chirp cut by a core reset while an output sample is held
  task automatic chirp_cut();
    int received;
    int waited = 0;
    send_chirp(SHORT_LENGTH);
    receive_chirp("chirp cut", CUT_AT_SAMPLE, received);
    if (received != CUT_AT_SAMPLE) return;
    while (out_valid !== 1'b1 && waited < OUTPUT_WAIT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    check(out_valid === 1'b1, $sformatf("chirp cut: out_valid %b at output sample %0d before the core reset", out_valid,
                                        CUT_AT_SAMPLE));
    core_reset_enter("core reset during the output");
  endtask

  // out_valid stays low after a core reset until a new chirp has been processed
  task automatic output_quiet(string label);
    int active = 0;
    repeat (QUIET_CYCLES) begin
      @(negedge clk);
      if (out_valid !== 1'b0 || {out_last, out_repaired, out_overflow} !== 3'b000) active++;
    end
    check(active == 0, $sformatf("%s: out_valid or a flag not 0 at %0d of %0d clk cycles with no chirp sent",
                                 label, active, QUIET_CYCLES));
  endtask

  // Verdict. Verilator stops at the first $error, so the failed checks are
  // raised with $error only after the verdict line.
  task automatic finish_run();
    $display("iru_test_mode_tb: clk %0.3f ns, ring_clk %0.1f ns, in_ready after rst_n rose%s", period_ns,
             RING_PERIOD_NS, latencies);
    $display("iru_test_mode_tb: %0d checks, %0d failed", checks, failures.size());
    if (failures.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      foreach (failures[i]) $error("%s", failures[i]);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    check(1'b0, $sformatf("watchdog: the run did not end within %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  // Run
  initial begin
    $timeformat(-9, 3, "", 0);

    // Power-up with both resets asserted and both clocks running
    section = "functional mode";
    ring_in = 1'b1;
    ring_shift = 1'b1;
    @(posedge ring_clk);
    hold_resets(RESET_CYCLES);

    // Functional mode for comparison, both releases through the synchronizers
    ring_release_load(LOAD_SETTINGS, 3);
    core_release("functional release", 3, 1'b0);
    core_reset_enter("functional core reset");
    ring_reset_enter();

    // Test mode, entered with both resets asserted
    section = "test mode";
    scan_mode = 1'b1;
    hold_resets(2);
    ring_release_load(LOAD_SETTINGS, 1);
    core_release("release before E", 1, 1'b0);
    if (core_running) begin
      core_reset_enter("core reset");
      core_release("release just before E", 1, 1'b1);
    end
    if (core_running) begin
      chirp_through();
      chirp_cut();
      core_release("release after a cut chirp", 1, 1'b0);
      output_quiet("after the cut chirp");
    end else begin
      $display("%s: core checks after the release skipped, since in_ready never rose", section);
    end
    ring_reset_enter();

    finish_run();
  end

endmodule
