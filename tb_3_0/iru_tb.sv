// Self-checking top-level testbench for iru with 1,024-sample chirps, driven by the model's case files

module iru_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_START_NS = 13.377;
  localparam int CHIRP_SAMPLES = 1024;
  localparam int CHIRP_PERIOD_CYCLES = 59000;
  localparam int ITERATION_LIMIT_CYCLES = 10700;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int CHIRP_LIMIT_CYCLES = 80000;
  localparam int CORE_RESET_CYCLES = 6;
  localparam int RING_RESET_CYCLES = 5;
  localparam int UPDATE_SPACING = 12;
  localparam int SHOWN_ERRORS = 12;
  localparam logic [60:0] RING_RESET_VALUE = {8'h40, 16'd2048, 4'd4, 3'd4, {5{6'd16}}};
  localparam logic [60:0] READBACK_PATTERN = 61'h1d3c_5a96_f0e1_2b47;

  // Bounds of the interface: transfer to transfer in mid-chirp with in_valid
  // held high, and rst_n release to in_ready after a core reset
  localparam int TRANSFER_INTERVAL_LIMIT = 12;
  localparam int FETCH_CLK_CYCLES = 9;
  localparam int FETCH_RING_CYCLES = 6;

  // Update spacing of the interface, in ring_clk cycles: always ignored up to
  // SPACING_IGNORED after a taken update, always taken from SPACING_TAKEN on,
  // and either in the first RELEASE_WINDOW cycles after a core release.
  // Release 1.0 allowed RELEASE_WINDOW_1_0 when an update was under way at
  // the release, and +release=1.0 judges by that rule.
  localparam int SPACING_IGNORED = 4;
  localparam int SPACING_TAKEN = 10;
  localparam int RELEASE_WINDOW = 10;
  localparam int RELEASE_WINDOW_1_0 = 13;
  int release_window_after_update = RELEASE_WINDOW;

  // Reset races. An update ten ring_clk edges after a taken one is always
  // taken, so edges 0 to 9 span the handshake. The reset comes 1 ns after its
  // edge, so the first phase puts a clk edge between the update and the reset.
  localparam int RACE_EDGES = 10;
  localparam int RACE_PHASES = 4;
  localparam real RACE_PHASE_NS[RACE_PHASES] = '{0.5, 1.5, 3.5, 5.5};
  localparam real RACE_PHASE_TOLERANCE_NS = 0.15;
  localparam real RACE_RESET_DELAY_NS = 1.0;
  localparam real STAGING_DELAY_NS = 100.0;

  // Update races outside reset_race, in case file order within each kind.
  // An update edge from 120 ns before a chirp's first transfer to 20 ns after it.
  localparam int FIRST_POINTS = 41;
  localparam real FIRST_FROM_NS = -120.0;
  localparam real FIRST_STEP_NS = 3.5;
  localparam real FIRST_TOLERANCE_NS = 0.3;

  // A second update at these spacings after a taken one. In the last case it
  // is the second cycle of a two-cycle pulse.
  localparam int SPACING_POINTS = 5;
  localparam int SPACING_CYCLES[SPACING_POINTS] = '{4, 5, 9, 10, 1};
  localparam bit SPACING_PULSE[SPACING_POINTS] = '{0, 0, 0, 0, 1};

  // An update during a core reset, released 12 ring_clk cycles later or at
  // the second clk falling edge after the update
  localparam int DURING_POINTS = 2;
  localparam int DURING_RELEASE_CYCLES = 12;

  // An update at edge n after a core release. From the seventh point on, the
  // release comes RELEASE_PRIOR_CLK clk falling edges after a taken update,
  // which spans that update's handshake from its request to its idle. At a
  // negative count the release comes that many clk periods before the update
  // edge, which is then the first edge after the release.
  localparam int RELEASE_POINTS = 17;
  localparam int RELEASE_EDGES[RELEASE_POINTS] = '{1, 4, 6, 9, 10, 11, 11, 14, 11, 11, 11, 11, 11, 11, 11, 11, 11};
  localparam int RELEASE_PRIOR_CLK[RELEASE_POINTS] = '{0, 0, 0, 0, 0, 0, 2, 2, 4, 6, 12, 17, 23, 28, 34, -1, -2};

  // A core reset from ring_clk cycle 8 of a 24-cycle ring reset
  localparam int NESTED_RING_CYCLES = 24;
  localparam int NESTED_CORE_FROM = 8;

  // In backpressure, out_ready stays low at the out_last of chirp 1 until
  // chirp 2 has arrived and then for 26,000 cycles, enough to process it at
  // two iterations of at most 10,700 cycles
  localparam int HELD_LAST_BLOCK = 1;
  localparam int HELD_LAST_CYCLES = 26000;
  localparam int HELD_FOLLOW_CYCLES = 1;

  typedef enum int {RACE_RING, RACE_CORE, RACE_FIRST, RACE_SPACING, RACE_DURING, RACE_RELEASE} race_kind_t;
  localparam int RACE_KINDS = 6;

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
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // Run options
  string test_name = "";
  int    seed = 1;
  real   period_ns = 7.042;

  typedef enum int {PACE_PLANNED, PACE_BRISK, PACE_SPACED, PACE_BACK_TO_BACK, PACE_RANDOM} pace_t;
  pace_t pace = PACE_BRISK;
  bit    random_out_ready = 1'b0;
  bit    ring_variety = 1'b0;

  // Case file contents
  byte         record_kind[$];
  logic [63:0] record_value[$];
  logic        record_last[$];
  bit          record_mid[$];
  int          previous_first_sample[$];
  int          previous_last_sample[$];
  logic [34:0] expected_word[$];
  int          block_chirp[$];
  int          block_first[$];
  int          block_record[$];
  longint      block_last_in[$];
  longint      block_first_out[$];
  longint      block_last_out[$];
  int          block_alternative[$];
  int          block_race[$];
  int          block_gaps[$];
  logic [60:0] chirp_settings[int];
  longint      chirp_first_in[int];
  int          ring_jobs[$];
  int          chirp_count = 0;
  string       tokens[$];

  // Scoreboard
  longint cycle = 0;
  longint last_progress = 0;
  longint cycle_limit = 0;
  longint last_in_cycle = 0;
  int     in_count = 0;
  int     block_index = 0;
  int     sample_index = 0;
  int     chirps_checked = 0;
  int     chirps_dropped = 0;
  int     samples_compared = 0;
  int     mismatches = 0;
  int     errors_shown = 0;
  int     other_errors = 0;
  bit     powered_up = 1'b0;
  bit     reset_checks_on = 1'b0;
  bit     hold_pending = 1'b0;
  logic [34:0] hold_word = '0;
  int     hold_errors = 0;
  int     unknown_errors = 0;
  int     idle_errors = 0;
  int     reset_errors = 0;
  int     unexpected_samples = 0;
  longint output_stalls = 0;
  longint input_stalls = 0;
  bit     transfer_mid = 1'b0;
  bit     offer_held = 1'b0;
  longint previous_transfer = -1;
  int     longest_interval = 0;
  realtime last_in_time = 0.0;
  int     sample_wait = 0;
  int     longest_hold_off = 0;
  bit     previous_repaired = 1'b0;
  int     new_misses = 0;
  int     old_misses = 0;
  int     first_miss = -1;
  logic [34:0] first_miss_word = '0;

  // Ring state as the interface describes it
  logic [60:0] shift_model = '0;
  logic [60:0] holding_model = RING_RESET_VALUE;
  logic [60:0] staging_model = RING_RESET_VALUE;
  int     ring_edges = 0;
  bit     ring_checks_on = 1'b0;
  int     ring_errors = 0;
  int     ring_done_record = -1;
  bit     ring_updating = 1'b0;
  bit     ring_jobs_finished = 1'b0;
  realtime core_release_time = 0.0;
  realtime last_update_time = -1000.0;
  realtime clk_rise_time = 0.0;

  // Races, in case file order
  race_kind_t race_kind[$];
  int     race_point[$];
  int     race_edge[$];
  real    race_phase_ns[$];
  real    race_delay_ns[$];
  int     race_outcomes[RACE_KINDS][3];
  real    first_latest_new = -1.0e9;
  real    first_earliest_old = 1.0e9;

  // Fetch after a core reset
  bit     fetch_pending = 1'b0;
  bit     fetch_after_ring = 1'b0;
  realtime fetch_from = 0.0;
  real    longest_fetch_ns = 0.0;
  int     fetches = 0;

  // Held out_last
  int     held_last_state = 0;
  longint held_last_from = -1;
  longint held_last_to = -1;
  longint held_next_arrived = -1;

  // Driver state
  int done_record = -1;
  int driver_record = -1;
  bit driver_finished = 1'b0;

  int unsigned input_rng = 32'h1;
  int unsigned output_rng = 32'h2;
  int unsigned ring_rng = 32'h3;

  // Reports
  function automatic void show_error(string message);
    errors_shown++;
    if (errors_shown <= SHOWN_ERRORS) $display("ERROR %0t ns: %s", $realtime, message);
    else if (errors_shown == SHOWN_ERRORS + 1) $display("ERROR further errors are counted but not shown");
  endfunction

  function automatic void report_error(string message);
    other_errors++;
    show_error(message);
  endfunction

  function automatic int error_count();
    return other_errors + hold_errors + reset_errors + unknown_errors + idle_errors + ring_errors + unexpected_samples;
  endfunction

  function automatic string sample_text(logic [34:0] word);
    return $sformatf("%h last %b repaired %b overflow %b", word[34:3], word[2], word[1], word[0]);
  endfunction

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_below(ref int unsigned state, input int limit);
    return int'(next_random(state) % limit);
  endfunction

  // Case file reading
  function automatic void split_tokens(string line);
    int start = 0;
    tokens.delete();
    for (int i = 0; i <= line.len(); i++) begin
      byte c = i < line.len() ? line.getc(i) : 8'd32;
      if (c == 8'd32 || c == 8'd9 || c == 8'd10 || c == 8'd13) begin
        if (i > start) tokens.push_back(line.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic bit parse_number(string text, int base, output logic [63:0] value);
    value = '0;
    if (text.len() == 0 || text.len() > 16) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte c = text.getc(i);
      int digit;
      if (c >= "0" && c <= "9") digit = int'(c) - "0";
      else if (base == 16 && c >= "a" && c <= "f") digit = int'(c) - "a" + 10;
      else if (base == 16 && c >= "A" && c <= "F") digit = int'(c) - "A" + 10;
      else return 1'b0;
      value = value * base + 64'(digit);
    end
    return 1'b1;
  endfunction

  function automatic bit read_cases(string path);
    int fd;
    int line_number = 0;
    int outputs_left = 0;
    int current_chirp_first = -1;
    int last_sample = -1;
    bit first_pending = 1'b0;
    bit chirp_open = 1'b0;
    int pending_race = -1;
    bit chirp_taking = 1'b0;
    bit mid = 1'b0;
    string line;
    logic [63:0] values[4];

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s", path);
      return 1'b0;
    end

    while (!$feof(fd)) begin
      string kind;
      bit ok = 1'b1;
      line = "";
      if ($fgets(line, fd) == 0) break;
      line_number++;
      split_tokens(line);
      if (tokens.size() == 0) continue;
      kind = tokens[0];
      if (kind.getc(0) == "#") continue;
      for (int i = 1; i < tokens.size() && i <= 4 && kind != "X" && !(kind == "U" && i == 2); i++)
        ok &= parse_number(tokens[i], (kind == "C" || kind == "E" || kind == "A") ? 10 : 16, values[i-1]);

      if (outputs_left > 0 && kind != "O") begin
        $display("ERROR %s line %0d: %0d O records missing", path, line_number, outputs_left);
        return 1'b0;
      end

      case (kind)
        "S": begin
          ok &= tokens.size() == 2 && values[0][63:61] == 0;
          previous_first_sample.push_back(current_chirp_first);
          previous_last_sample.push_back(chirp_open ? -1 : last_sample);
          ring_jobs.push_back(record_kind.size());
          record_kind.push_back("S");
          record_value.push_back(values[0]);
        end
        "C": begin
          ok &= tokens.size() == 2;
          first_pending = 1'b1;
          chirp_open = 1'b1;
          chirp_taking = 1'b1;
          chirp_count++;
          record_kind.push_back("C");
          record_value.push_back(values[0]);
        end
        "I": begin
          ok &= tokens.size() == 3 && values[0][63:32] == 0 && values[1] <= 1;
          mid = chirp_taking && !first_pending;
          if (first_pending) current_chirp_first = record_kind.size();
          first_pending = 1'b0;
          last_sample = record_kind.size();
          if (values[1][0]) chirp_open = 1'b0;
          record_kind.push_back("I");
          record_value.push_back(values[0]);
        end
        "X": begin
          ok &= tokens.size() == 2 && (tokens[1] == "core" || tokens[1] == "ring" || tokens[1] == "nested");
          if (tokens[1] != "core") ring_jobs.push_back(record_kind.size());
          if (tokens[1] != "ring") chirp_taking = 1'b0;
          record_kind.push_back(tokens[1] == "ring" ? "R" : tokens[1] == "nested" ? "N" : "X");
          record_value.push_back('0);
        end
        "U": begin
          race_kind_t race_as;
          int points_before = 0;
          case (tokens[2])
            "ring": race_as = RACE_RING;
            "core": race_as = RACE_CORE;
            "first": race_as = RACE_FIRST;
            "spacing": race_as = RACE_SPACING;
            "during": race_as = RACE_DURING;
            "release": race_as = RACE_RELEASE;
            default: ok = 1'b0;
          endcase
          ok &= tokens.size() == 3 && values[0][63:61] == 0 && pending_race < 0;
          foreach (race_kind[i]) if (race_kind[i] == race_as) points_before++;
          pending_race = race_kind.size();
          race_kind.push_back(race_as);
          race_point.push_back(points_before);
          race_edge.push_back(-1);
          race_phase_ns.push_back(0.0);
          race_delay_ns.push_back(0.0);
          record_kind.push_back("U");
          record_value.push_back(values[0]);
        end
        "E": begin
          ok &= tokens.size() == 2;
          chirp_taking = 1'b0;
          if (block_race.size() > 0 && block_race[block_race.size() - 1] >= 0
              && block_alternative[block_alternative.size() - 1] < 0) begin
            $display("ERROR %s line %0d: the chirp before has no A block", path, line_number);
            return 1'b0;
          end
          block_chirp.push_back(int'(values[0]));
          block_first.push_back(expected_word.size());
          block_record.push_back(record_kind.size());
          block_last_in.push_back(0);
          block_first_out.push_back(0);
          block_last_out.push_back(0);
          block_alternative.push_back(-1);
          block_race.push_back(pending_race);
          block_gaps.push_back(0);
          pending_race = -1;
          outputs_left = CHIRP_SAMPLES;
          record_kind.push_back("E");
          record_value.push_back(64'(block_chirp.size() - 1));
        end
        "A": begin
          ok &= tokens.size() == 2 && block_chirp.size() > 0;
          if (ok) ok &= block_chirp[block_chirp.size() - 1] == int'(values[0])
                        && block_race[block_race.size() - 1] >= 0
                        && block_alternative[block_alternative.size() - 1] < 0;
          if (ok) block_alternative[block_alternative.size() - 1] = expected_word.size();
          outputs_left = CHIRP_SAMPLES;
          record_kind.push_back("A");
          record_value.push_back(values[0]);
        end
        "O": begin
          ok &= tokens.size() == 5 && outputs_left > 0 && values[0][63:32] == 0
                && values[1] <= 1 && values[2] <= 1 && values[3] <= 1;
          expected_word.push_back({values[0][31:0], values[1][0], values[2][0], values[3][0]});
          outputs_left--;
        end
        default: ok = 1'b0;
      endcase

      if (kind != "O" && ok) begin
        record_last.push_back(kind == "I" ? values[1][0] : 1'b0);
        record_mid.push_back(kind == "I" && mid);
      end
      if (!ok) begin
        $display("ERROR %s line %0d cannot be read: %s", path, line_number, line);
        return 1'b0;
      end
    end
    $fclose(fd);

    if (outputs_left > 0) begin
      $display("ERROR %s ends %0d O records short", path, outputs_left);
      return 1'b0;
    end
    if (pending_race >= 0 || (block_race.size() > 0 && block_race[block_race.size() - 1] >= 0
                              && block_alternative[block_alternative.size() - 1] < 0)) begin
      $display("ERROR %s ends with a race whose chirp or A block is missing", path);
      return 1'b0;
    end
    for (int kind = 0; kind < RACE_KINDS; kind++) begin
      int count = 0;
      foreach (race_kind[i]) if (race_kind[i] == kind) count++;
      if (count != 0 && count != race_points(kind)) begin
        $display("ERROR %s has %0d races of the kind %s, the testbench has %0d points", path, count,
                 race_kind_text(kind), race_points(kind));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Settings fields
  function automatic int iterations_of(logic [60:0] settings);
    return settings[32:30] > 5 ? 5 : int'(settings[32:30]);
  endfunction

  function automatic bit used_k_all_63(logic [60:0] settings);
    for (int t = 0; t < iterations_of(settings); t++)
      if (settings[29 - 6*t -: 6] != 6'd63) return 1'b0;
    return 1'b1;
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.042;
    #0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ring clock, started off the clk edges
  initial begin
    #(RING_START_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Core side monitor
  function automatic string race_text(int race);
    int point = race_point[race];
    string side = race_delay_ns[race] < 0.0 ? "before" : "after";
    case (race_kind[race])
      RACE_RING, RACE_CORE:
        return $sformatf("%s reset at edge %0d after the update (%0.1f ns), clk rising %0.2f ns after that edge",
                         race_kind[race] == RACE_RING ? "ring" : "core", race_edge[race], race_delay_ns[race],
                         race_phase_ns[race]);
      RACE_FIRST:
        return $sformatf("update edge %0.2f ns %s the chirp's first transfer",
                         race_delay_ns[race] < 0.0 ? -race_delay_ns[race] : race_delay_ns[race], side);
      RACE_SPACING:
        return SPACING_PULSE[point] ? "second cycle of a two-cycle update pulse, a bit shifted in after it"
                                    : $sformatf("second update %0d ring_clk cycles after a taken one", race_edge[race]);
      RACE_DURING:
        return $sformatf("update during a core reset, released %0.1f ns after the update edge", race_delay_ns[race]);
      default:
        if (RELEASE_PRIOR_CLK[point] == 0)
          return $sformatf("update at ring_clk edge %0d after a core release", race_edge[race]);
        else if (race_delay_ns[race] >= 0.0)
          return $sformatf("update at ring_clk edge %0d after a core release that came %0.1f ns after a taken update",
                           race_edge[race], race_delay_ns[race]);
        else
          return $sformatf("update at ring_clk edge %0d after a core release that came %0.1f ns before a taken update",
                           race_edge[race], -race_delay_ns[race]);
    endcase
  endfunction

  // The ring may cut a transfer only before the staging register must hold
  // the new value. A core reset never loses it. The other kinds follow the
  // interface's update timing and spacing.
  function automatic void judge_race(int block);
    int race = block_race[block];
    int point = race_point[race];
    int outcome = new_misses == 0 ? 0 : old_misses == 0 ? 1 : 2;
    bit new_allowed = 1'b1;
    bit old_allowed = 1'b0;
    bit allowed;
    string name = outcome == 0 ? "new settings" : outcome == 1 ? "old settings" : "neither";
    string rule;

    case (race_kind[race])
      RACE_RING: old_allowed = race_delay_ns[race] < STAGING_DELAY_NS;
      RACE_FIRST: begin
        new_allowed = race_delay_ns[race] <= 0.0;
        old_allowed = race_delay_ns[race] > -STAGING_DELAY_NS;
        if (outcome == 0 && race_delay_ns[race] > first_latest_new) first_latest_new = race_delay_ns[race];
        if (outcome == 1 && race_delay_ns[race] < first_earliest_old) first_earliest_old = race_delay_ns[race];
      end
      RACE_SPACING: begin
        new_allowed = race_edge[race] > SPACING_IGNORED;
        old_allowed = race_edge[race] < SPACING_TAKEN;
      end
      RACE_RELEASE: begin
        new_allowed = !(RELEASE_PRIOR_CLK[point] > 0 && race_edge[race] <= SPACING_IGNORED);
        old_allowed = race_edge[race] <= (RELEASE_PRIOR_CLK[point] > 0 ? release_window_after_update : RELEASE_WINDOW);
      end
      default: ;
    endcase
    allowed = (outcome == 0 && new_allowed) || (outcome == 1 && old_allowed);
    if (new_allowed && old_allowed) rule = "either allowed";
    else if (new_allowed) rule = "only the new allowed";
    else rule = "only the old allowed";

    race_outcomes[race_kind[race]][outcome]++;
    $display("RACE %0d chirp %0d: %s: %s (%s)", race, block_chirp[block], race_text(race), name, rule);
    if (race_edge[race] < 0)
      report_error($sformatf("race %0d was never driven", race));
    else if (outcome == 2)
      report_error($sformatf("chirp %0d after the %s matches neither settings, first at sample %0d: got %s, new %s, old %s",
                             block_chirp[block], race_text(race), first_miss, sample_text(first_miss_word),
                             sample_text(expected_word[block_first[block] + first_miss]),
                             sample_text(expected_word[block_alternative[block] + first_miss])));
    else if (!allowed)
      report_error($sformatf("chirp %0d after the %s ran with the %s", block_chirp[block], race_text(race), name));
  endfunction

  task automatic take_output(logic [34:0] word);
    logic [34:0] expected;
    int chirp;

    if (block_index >= block_chirp.size()) begin
      unexpected_samples++;
      if (unexpected_samples <= 3) show_error($sformatf("output sample %s with no chirp expected", sample_text(word)));
      return;
    end

    chirp = block_chirp[block_index];
    expected = expected_word[block_first[block_index] + sample_index];
    samples_compared++;
    if (sample_index == 0) begin
      block_first_out[block_index] = cycle;
      previous_repaired = 1'b0;
      new_misses = 0;
      old_misses = 0;
      first_miss = -1;
    end
    if (word[1] === 1'b1 && !previous_repaired) block_gaps[block_index]++;
    previous_repaired = word[1] === 1'b1;

    if (block_alternative[block_index] >= 0) begin
      if (word !== expected) begin
        if (new_misses == 0 && old_misses == 0) begin
          first_miss = sample_index;
          first_miss_word = word;
        end
        new_misses++;
      end
      if (word !== expected_word[block_alternative[block_index] + sample_index]) begin
        if (new_misses == 0 && old_misses == 0) begin
          first_miss = sample_index;
          first_miss_word = word;
        end
        old_misses++;
      end
    end else if (word !== expected) begin
      mismatches++;
      if (mismatches <= SHOWN_ERRORS)
        $display("MISMATCH chirp %0d sample %0d: got %s, expected %s",
                 chirp, sample_index, sample_text(word), sample_text(expected));
    end

    if (word[2] === 1'b1 && sample_index != CHIRP_SAMPLES - 1)
      report_error($sformatf("chirp %0d ends with out_last after %0d samples", chirp, sample_index + 1));
    else if (sample_index == CHIRP_SAMPLES - 1 && word[2] !== 1'b1)
      report_error($sformatf("chirp %0d has no out_last on sample %0d", chirp, CHIRP_SAMPLES - 1));

    if (word[2] === 1'b1 || sample_index == CHIRP_SAMPLES - 1) begin
      block_last_out[block_index] = cycle;
      if (block_alternative[block_index] >= 0) judge_race(block_index);
      chirps_checked++;
      block_index++;
      sample_index = 0;
    end else begin
      sample_index++;
    end
  endtask

  always @(posedge clk) begin
    logic [34:0] word;
    cycle = cycle + 1;
    clk_rise_time = $realtime;
    word = {out_data, out_last, out_repaired, out_overflow};

    if (rst_n !== 1'b1) begin
      if (reset_checks_on) begin
        if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
          reset_errors++;
          if (reset_errors <= 3)
            show_error($sformatf("in_ready %b out_valid %b during core reset", in_ready, out_valid));
        end
      end
      hold_pending = 1'b0;
      sample_wait = 0;
      previous_transfer = -1;
    end else begin
      // out_data is undefined while out_valid is 0, the flags are 0
      if (powered_up && ((^{in_ready, out_valid, scan_out}) === 1'bx
                         || (out_valid === 1'b1 && (^word) === 1'bx))) begin
        unknown_errors++;
        if (unknown_errors <= 3)
          show_error($sformatf("unknown output: in_ready %b out_valid %b out %s scan_out %b",
                                 in_ready, out_valid, sample_text(word), scan_out));
      end else if (powered_up && out_valid === 1'b0 && word[2:0] !== 3'b000) begin
        idle_errors++;
        if (idle_errors <= 3)
          show_error($sformatf("flags while out_valid is 0: last %b repaired %b overflow %b", word[2], word[1], word[0]));
      end

      if (hold_pending && (out_valid !== 1'b1 || word !== hold_word)) begin
        hold_errors++;
        if (hold_errors <= 3)
          show_error($sformatf("output changed while out_ready was low: %s, then out_valid %b %s",
                                 sample_text(hold_word), out_valid, sample_text(word)));
      end
      hold_pending = out_valid === 1'b1 && out_ready === 1'b0;
      hold_word = word;
      if (hold_pending) output_stalls++;
      if (in_valid === 1'b1 && in_ready !== 1'b1) begin
        input_stalls++;
        sample_wait++;
      end

      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        if (sample_wait > longest_hold_off) longest_hold_off = sample_wait;
        if (transfer_mid && offer_held && previous_transfer >= 0) begin
          int interval;
          interval = int'(cycle - previous_transfer);
          if (interval > longest_interval) longest_interval = interval;
          if (interval > TRANSFER_INTERVAL_LIMIT)
            report_error($sformatf("input sample %0d was taken %0d cycles after the one before in mid-chirp, at most %0d allowed",
                                   in_count, interval, TRANSFER_INTERVAL_LIMIT));
        end
        previous_transfer = cycle;
        offer_held = 1'b1;
        sample_wait = 0;
        in_count++;
        last_in_cycle = cycle;
        last_in_time = $realtime;
        last_progress = cycle;
      end else if (in_valid !== 1'b1) begin
        offer_held = 1'b0;
      end

      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        take_output(word);
        last_progress = cycle;
      end else if (out_valid === 1'b1 && block_index >= block_chirp.size()) begin
        unexpected_samples++;
        if (unexpected_samples <= 3) show_error("out_valid high with no chirp expected");
      end
    end
  end

  // Ring side monitor: ring_out shows bit 0 of the shift register
  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_edges = 0;
      shift_model = '0;
      if (ring_checks_on && ring_out !== 1'b0) begin
        ring_errors++;
        if (ring_errors <= 3) show_error($sformatf("ring_out %b during ring reset", ring_out));
      end
    end else begin
      ring_edges++;
      if (ring_checks_on && ring_out !== shift_model[0]) begin
        ring_errors++;
        if (ring_errors <= 3)
          show_error($sformatf("ring_out %b, shift register bit 0 is %b", ring_out, shift_model[0]));
      end
      if (ring_shift === 1'b1 && ring_edges >= 3) shift_model = {ring_in, shift_model[60:1]};
    end
  end

  // Fetch after a core reset: in_ready rises only once the ring is out of
  // reset, and within the interface's bound of the later release
  always @(posedge rst_n) begin
    fetch_pending = 1'b1;
    fetch_after_ring = 1'b0;
    fetch_from = $realtime;
  end

  always @(posedge ring_rst_n) begin
    if (fetch_pending) begin
      fetch_after_ring = 1'b1;
      fetch_from = $realtime;
    end
  end

  always @(posedge in_ready) begin
    if (fetch_pending && rst_n === 1'b1) begin
      real elapsed;
      real limit;
      elapsed = $realtime - fetch_from;
      limit = FETCH_CLK_CYCLES * period_ns + FETCH_RING_CYCLES * RING_PERIOD_NS;
      fetch_pending = 1'b0;
      fetches++;
      if (elapsed > longest_fetch_ns) longest_fetch_ns = elapsed;
      $display("FETCH %0d: in_ready %0.2f ns after the %s release", fetches, elapsed,
               fetch_after_ring ? "ring reset's" : "core reset's");
      if (ring_rst_n !== 1'b1)
        report_error("in_ready rose during a ring reset");
      else if (fetch_after_ring && ring_edges < 3)
        report_error($sformatf("in_ready rose %0d ring_clk edges after the ring reset, before the ring takes requests",
                               ring_edges));
      else if (elapsed > limit)
        report_error($sformatf("in_ready rose %0.2f ns after the %s release, at most %0.2f ns allowed", elapsed,
                               fetch_after_ring ? "ring reset's" : "core reset's", limit));
    end
  end

  // Input pacing
  function automatic int planned_offset(int index);
    return (index / 5) * 284 + (index % 5) * 57;
  endfunction

  function automatic int input_gap();
    int draw;
    case (pace)
      PACE_BACK_TO_BACK: return 0;
      PACE_BRISK, PACE_SPACED: return random_below(input_rng, 2) == 0 ? 0 : 1 + random_below(input_rng, 7);
      PACE_RANDOM: begin
        draw = random_below(input_rng, 100);
        if (draw < 50) return 0;
        if (draw < 80) return 1 + random_below(input_rng, 8);
        if (draw < 99) return 9 + random_below(input_rng, 90);
        return 100 + random_below(input_rng, 900);
      end
      default: return 0;
    endcase
  endfunction

  task automatic idle_input();
    in_valid = 1'b0;
    in_data = next_random(input_rng);
    in_last = 1'(next_random(input_rng));
  endtask

  task automatic wait_cycles(longint count);
    for (longint i = 0; i < count; i++) begin
      idle_input();
      @(negedge clk);
    end
  endtask

  // Offer one sample at a falling edge and return at the falling edge after its transfer
  task automatic transfer(logic [31:0] data, logic last);
    int count = in_count;
    in_valid = 1'b1;
    in_data = data;
    in_last = last;
    do @(negedge clk); while (in_count == count);
  endtask

  // Wait until every chirp that closed before the record has left
  task automatic wait_for_outputs(int record);
    while (block_index < block_chirp.size() && block_record[block_index] < record) begin
      idle_input();
      @(negedge clk);
    end
  endtask

  function automatic void drop_pending(int reset_record);
    while (block_index < block_chirp.size() && block_record[block_index] < reset_record) begin
      chirps_dropped++;
      block_index++;
    end
    sample_index = 0;
  endfunction

  task automatic drive_inputs();
    longint chirp_start = -1;
    longint target;
    int index_in_chirp = 0;
    int last_ring_record = -1;
    bit chirp_pending = 1'b0;
    bit core_reset_pending = 1'b0;
    int core_reset_record = -1;
    int core_resets = 0;
    int current_chirp = -1;
    int races = 0;
    int first_race = -1;
    logic [60:0] first_value = '0;

    for (int r = 0; r < record_kind.size(); r++) begin
      driver_record = r;
      case (record_kind[r])
        "S": last_ring_record = r;
        "C": begin
          chirp_pending = 1'b1;
          current_chirp = int'(record_value[r]);
        end
        "X": begin
          core_reset_pending = 1'b1;
          core_reset_record = r;
        end
        "R", "N": begin
          last_ring_record = r;
          while (ring_done_record < r) begin
            idle_input();
            @(negedge clk);
          end
        end
        "U": begin
          while (ring_done_record < last_ring_record) begin
            idle_input();
            @(negedge clk);
          end
          wait_for_outputs(r);
          case (race_kind[races])
            RACE_FIRST: begin
              first_value = record_value[r][60:0];
              ring_load(first_value);
              first_race = races;
            end
            RACE_SPACING: spacing_race(races, record_value[r][60:0]);
            RACE_DURING: during_race(r, races, record_value[r][60:0]);
            RACE_RELEASE: release_race(r, races, record_value[r][60:0]);
            default: report_error($sformatf("race %0d of record %0d has no place in this run", races, r));
          endcase
          races++;
        end
        "E": begin
          int block = int'(record_value[r]);
          block_last_in[block] = last_in_cycle;
        end
        "I": if (first_race >= 0) begin
          if (!chirp_pending) report_error($sformatf("race %0d is not followed by a chirp", first_race));
          first_race_transfer(first_race, first_value, record_value[r][31:0], record_last[r]);
          first_race = -1;
          chirp_start = last_in_cycle;
          chirp_first_in[current_chirp] = last_in_cycle;
          chirp_settings[current_chirp] = staging_model;
          chirp_pending = 1'b0;
          index_in_chirp = 1;
        end else begin
          bit starts_chirp = chirp_pending || core_reset_pending;

          // Pace
          if (pace == PACE_SPACED && chirp_pending) wait_for_outputs(r);
          if (pace == PACE_PLANNED) begin
            if (chirp_pending) begin
              target = chirp_start < 0 ? cycle + 1 : chirp_start + 64'(CHIRP_PERIOD_CYCLES);
              index_in_chirp = 0;
            end else begin
              target = chirp_start + 64'(planned_offset(index_in_chirp));
            end
            while (cycle + 1 < target) begin
              idle_input();
              @(negedge clk);
            end
          end else if (!(core_reset_pending)) begin
            wait_cycles(64'(input_gap()));
          end

          // Settings for a new chirp must be in place before its first sample
          if (starts_chirp) begin
            while (ring_done_record < last_ring_record) begin
              idle_input();
              @(negedge clk);
            end
          end

          if (core_reset_pending) begin
            // Every other core reset waits until an earlier chirp is part way out
            if (core_resets % 2 == 0) begin
              while (block_index < block_chirp.size() && block_record[block_index] < core_reset_record
                     && sample_index < 64) begin
                idle_input();
                @(negedge clk);
              end
            end
            while (ring_updating) begin
              idle_input();
              @(negedge clk);
            end
            core_resets++;
            rst_n = 1'b0;
            in_valid = 1'b1;
            in_data = record_value[r][31:0];
            in_last = record_last[r];
            drop_pending(core_reset_record);
            staging_model = holding_model;
            repeat (CORE_RESET_CYCLES) @(negedge clk);
            rst_n = 1'b1;
            core_release_time = $realtime;
            core_reset_pending = 1'b0;
          end

          transfer_mid = record_mid[r];
          transfer(record_value[r][31:0], record_last[r]);

          if (chirp_pending) begin
            chirp_start = last_in_cycle;
            chirp_first_in[current_chirp] = last_in_cycle;
            chirp_settings[current_chirp] = staging_model;
          end
          chirp_pending = 1'b0;
          index_in_chirp++;

          if (pace != PACE_BACK_TO_BACK) idle_input();
        end
        default: ;
      endcase
      done_record = r;
    end

    if (core_reset_pending) begin
      idle_input();
      rst_n = 1'b0;
      drop_pending(core_reset_record);
      staging_model = holding_model;
      repeat (CORE_RESET_CYCLES) @(negedge clk);
      rst_n = 1'b1;
      core_release_time = $realtime;
    end
    idle_input();
    driver_record = record_kind.size();
    driver_finished = 1'b1;
  endtask

  // Output pacing
  task automatic drive_out_ready();
    int mode = 0;
    int window = 0;
    int follow = 0;
    forever begin
      @(negedge clk);

      // Held out_last, then a few cycles of out_ready high to see the next chirp follow
      if (random_out_ready && held_last_state == 0 && block_index == HELD_LAST_BLOCK
          && out_valid === 1'b1 && out_last === 1'b1) begin
        held_last_state = 1;
        held_last_from = cycle;
      end
      if (held_last_state == 1) begin
        out_ready = 1'b0;
        if (held_next_arrived < 0 && HELD_LAST_BLOCK + 1 < block_chirp.size()
            && done_record >= block_record[HELD_LAST_BLOCK + 1])
          held_next_arrived = cycle;
        if (held_next_arrived >= 0 && cycle - held_next_arrived >= HELD_LAST_CYCLES) begin
          held_last_state = 2;
          held_last_to = cycle;
          out_ready = 1'b1;
          follow = 4;
        end
      end else if (follow > 0) begin
        out_ready = 1'b1;
        follow--;
      end else if (!random_out_ready) begin
        out_ready = 1'b1;
      end else begin
        if (window == 0) begin
          mode = random_below(output_rng, 8);
          window = mode == 7 ? 1000 + random_below(output_rng, 6000) : 200 + random_below(output_rng, 3000);
        end
        window--;
        case (mode)
          0, 1: out_ready = 1'b1;
          2, 3: out_ready = random_below(output_rng, 8) != 0;
          4, 5: out_ready = random_below(output_rng, 2) != 0;
          6: out_ready = random_below(output_rng, 8) == 0;
          default: out_ready = 1'b0;
        endcase
      end
    end
  endtask

  // Register ring
  task automatic ring_idle();
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_in = 1'(next_random(ring_rng));
  endtask

  task automatic ring_load(logic [60:0] value);
    @(negedge ring_clk);
    for (int b = 0; b < 61; b++) begin
      if (ring_variety && random_below(ring_rng, 4) == 0) begin
        ring_idle();
        @(negedge ring_clk);
      end
      ring_in = value[b];
      ring_shift = 1'b1;
      @(negedge ring_clk);
    end
    ring_idle();
  endtask

  // Wait until an update is sure to be taken, then pulse it at the next edge
  task automatic ring_pulse_update();
    @(negedge ring_clk);
    forever begin
      if (rst_n === 1'b1 && $realtime - core_release_time >= UPDATE_SPACING * RING_PERIOD_NS
          && $realtime - last_update_time >= UPDATE_SPACING * RING_PERIOD_NS) break;
      @(negedge ring_clk);
    end
    ring_updating = 1'b1;
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(posedge ring_clk);
    last_update_time = $realtime;
    @(negedge ring_clk);
    ring_idle();
  endtask

  task automatic ring_settings_job(int record, int job);
    logic [60:0] value = record_value[record][60:0];
    int s = 0;
    int late;

    for (int j = 0; j < job; j++) if (record_kind[ring_jobs[j]] == "S") s++;

    // Between chirps, every other update waits until the previous chirp is being processed
    if (ring_variety && s % 2 == 1 && previous_last_sample[s] >= 0) begin
      while (done_record < previous_last_sample[s]) @(negedge ring_clk);
      repeat (1500) @(negedge clk);
      @(negedge ring_clk);
    end else begin
      while (done_record < previous_first_sample[s]) @(negedge ring_clk);
      repeat (random_below(ring_rng, 256)) @(negedge clk);
      @(negedge ring_clk);
    end

    ring_load(value);
    ring_pulse_update();
    holding_model = value;
    staging_model = value;

    // A second update 2 to 4 cycles after a taken one must be ignored. The bits
    // shifted in before it make the shift register differ from the taken value.
    if (ring_variety) begin
      late = 2 + s % 3;
      for (int j = 1; j < late; j++) begin
        ring_in = ~value[60];
        ring_shift = 1'b1;
        @(negedge ring_clk);
      end
      ring_shift = 1'b0;
      ring_update = 1'b1;
      @(negedge ring_clk);
      ring_idle();
    end

    #(100.0);
    ring_updating = 1'b0;
  endtask

  task automatic ring_reset_job(int record, int resets_before);
    bit during_update = resets_before % 2 == 0;

    while (driver_record < record) @(negedge ring_clk);

    // The update carries the settings that the core already has, so either outcome of the cut transfer is correct
    if (during_update) begin
      ring_load(staging_model);
      ring_pulse_update();
      holding_model = staging_model;
      repeat ((resets_before / 2) % 3) @(negedge ring_clk);
    end else begin
      @(negedge ring_clk);
    end

    ring_rst_n = 1'b0;
    #1;
    if (ring_out !== 1'b0) begin
      ring_errors++;
      show_error($sformatf("ring_out %b just after ring reset", ring_out));
    end
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    holding_model = RING_RESET_VALUE;
    ring_updating = 1'b0;

    // Accesses at the first two edges after the release are ignored, the third is taken
    ring_in = 1'b1;
    ring_shift = 1'b1;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_in = 1'b1;
    ring_shift = 1'b1;
    @(negedge ring_clk);
    ring_idle();
    last_update_time = $realtime;
  endtask

  // Update at the edge after the first taken shift, for a value that the shift register already holds
  task automatic ring_quick_update(logic [60:0] value);
    ring_updating = 1'b1;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_idle();
    last_update_time = $realtime;
    holding_model = value;
    staging_model = value;
    #(100.0);
    ring_updating = 1'b0;
  endtask

  // Core reset and release inside a long ring reset
  task automatic ring_nested_job(int record);
    while (driver_record < record) @(negedge ring_clk);
    while (block_index < block_chirp.size() && block_record[block_index] < record) @(negedge ring_clk);

    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (NESTED_CORE_FROM) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b0;
    drop_pending(record);
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    core_release_time = $realtime;
    repeat (NESTED_RING_CYCLES - NESTED_CORE_FROM) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    holding_model = RING_RESET_VALUE;
    staging_model = RING_RESET_VALUE;
    repeat (3) @(negedge ring_clk);
    last_update_time = $realtime;
  endtask

  // Update races in the ring and core reset runs
  //
  // An update at this moment is sure to be taken
  function automatic bit update_safe(realtime moment);
    return rst_n === 1'b1 && moment - core_release_time >= UPDATE_SPACING * RING_PERIOD_NS
           && moment - last_update_time >= UPDATE_SPACING * RING_PERIOD_NS;
  endfunction

  // Bits to shift into a register that holds taken until it holds value
  function automatic int shift_count(logic [60:0] taken, logic [60:0] value);
    for (int k = 0; k <= 8; k++)
      if ((taken >> k) == (value & ({61{1'b1}} >> k))) return k;
    return -1;
  endfunction

  task automatic first_race_transfer(int race, logic [60:0] value, logic [31:0] data, logic last);
    real target = FIRST_FROM_NS + FIRST_STEP_NS * race_point[race];
    realtime update_at;
    realtime first_at;
    realtime edge_at;
    realtime update_edge;
    realtime first_time;
    int count = in_count;

    // An update edge two ring_clk cycles ahead, and the clk edge that lies
    // the wanted time after it
    forever begin
      idle_input();
      @(negedge ring_clk);
      update_at = $realtime + 1.5 * RING_PERIOD_NS;
      first_at = update_at - target;
      edge_at = first_at - FIRST_TOLERANCE_NS + phase_after(first_at - FIRST_TOLERANCE_NS);
      if (update_safe(update_at) && edge_at <= first_at + FIRST_TOLERANCE_NS
          && edge_at - period_ns > $realtime && in_ready === 1'b1)
        break;
    end

    transfer_mid = 1'b0;
    fork
      begin
        @(negedge ring_clk);
        ring_shift = 1'b0;
        ring_update = 1'b1;
        @(posedge ring_clk);
        update_edge = $realtime;
        @(negedge ring_clk);
        ring_idle();
      end
      begin
        while ($realtime < edge_at - period_ns / 2.0 - 0.001) begin
          idle_input();
          @(negedge clk);
        end
        in_valid = 1'b1;
        in_data = data;
        in_last = last;
        do @(negedge clk); while (in_count == count);
        first_time = last_in_time;
        idle_input();
      end
    join

    race_edge[race] = race_point[race];
    race_delay_ns[race] = update_edge - first_time;
    last_update_time = update_edge;
    holding_model = value;
    staging_model = value;
  endtask

  // The settings in force are taken again, then a second update comes at
  // the point's spacing. The bits that make it differ are shifted in at the
  // edges before it, so that a second update which the ring took late, after
  // the handshake, would load the old value. After a two-cycle pulse they are
  // shifted in behind it, so that a second cycle taken late would load them.
  task automatic spacing_race(int race, logic [60:0] value);
    int point = race_point[race];
    int spacing = SPACING_CYCLES[point];
    bit pulse = SPACING_PULSE[point];
    logic [60:0] taken = holding_model;
    int shifts = shift_count(taken, value);
    realtime first_edge;

    if (shifts < 1 || (!pulse && shifts >= spacing) || (pulse && spacing != 1))
      report_error($sformatf("race %0d: the value is %0d shifts from the one in force", race, shifts));
    ring_load(taken);
    @(negedge ring_clk);
    while (!update_safe($realtime + RING_PERIOD_NS / 2.0)) @(negedge ring_clk);
    ring_update = 1'b1;
    @(posedge ring_clk);
    first_edge = $realtime;
    last_update_time = $realtime;

    if (pulse) begin
      @(posedge ring_clk);
      for (int e = 1; e <= shifts; e++) begin
        @(negedge ring_clk);
        ring_idle();
        ring_in = value[60 - shifts + e];
        ring_shift = 1'b1;
        @(posedge ring_clk);
      end
    end else begin
      for (int e = 1; e <= spacing; e++) begin
        @(negedge ring_clk);
        ring_idle();
        if (e == spacing) begin
          ring_update = 1'b1;
        end else if (e >= spacing - shifts) begin
          ring_in = value[60 - spacing + e + 1];
          ring_shift = 1'b1;
        end
        @(posedge ring_clk);
      end
      last_update_time = $realtime;
    end

    // Time for an update taken late to land before the chirp
    @(negedge ring_clk);
    ring_idle();
    while ($realtime < first_edge + UPDATE_SPACING * RING_PERIOD_NS) @(negedge ring_clk);
    #(STAGING_DELAY_NS);

    race_edge[race] = spacing;
    staging_model = value;
  endtask

  // The update comes in the first ring_clk cycle after the reset has lasted
  // its six clk cycles
  task automatic during_race(int record, int race, logic [60:0] value);
    realtime update_edge;

    ring_load(value);
    @(negedge ring_clk);
    while (!update_safe($realtime + 2.0 * RING_PERIOD_NS)) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b0;
    drop_pending(record);
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(posedge ring_clk);
    update_edge = $realtime;
    last_update_time = $realtime;
    holding_model = value;
    staging_model = value;

    if (race_point[race] == 0) begin
      @(negedge ring_clk);
      ring_idle();
      repeat (DURING_RELEASE_CYCLES - 1) @(negedge ring_clk);
      @(negedge clk);
    end else begin
      repeat (2) @(negedge clk);
    end
    rst_n = 1'b1;
    core_release_time = $realtime;
    if (ring_update) begin
      @(negedge ring_clk);
      ring_idle();
    end

    race_edge[race] = race_point[race];
    race_delay_ns[race] = core_release_time - update_edge;
  endtask

  // The release comes early in a ring_clk cycle, so the update for edge n is
  // set up at the falling edge before it
  task automatic release_race(int record, int race, logic [60:0] value);
    int point = race_point[race];
    int edge_count = RELEASE_EDGES[point];
    int prior_clk = RELEASE_PRIOR_CLK[point];
    bit prior = prior_clk != 0;
    int first_edge = prior_clk < 0 ? 2 : 1;
    logic [60:0] taken = holding_model;
    int shifts = prior ? shift_count(taken, value) : 0;
    realtime prior_edge = 0.0;

    if (shifts < 0 || shifts >= edge_count)
      report_error($sformatf("race %0d: the value is %0d shifts from the one in force", race, shifts));
    ring_load(prior ? taken : value);
    @(negedge ring_clk);
    while (!update_safe($realtime + 2.0 * RING_PERIOD_NS)) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b0;
    drop_pending(record);
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    if (prior_clk > 0) begin
      @(negedge ring_clk);
      ring_update = 1'b1;
      @(posedge ring_clk);
      prior_edge = $realtime;
      last_update_time = $realtime;
      repeat (prior_clk) @(negedge clk);
    end else if (prior_clk < 0) begin
      @(negedge ring_clk);
      ring_update = 1'b1;
      #(RING_PERIOD_NS / 2.0 + prior_clk * period_ns);
    end else begin
      @(posedge ring_clk);
      @(negedge clk);
    end
    rst_n = 1'b1;
    core_release_time = $realtime;
    if (prior_clk < 0) begin
      @(posedge ring_clk);
      prior_edge = $realtime;
      last_update_time = $realtime;
    end

    for (int e = first_edge; e <= edge_count; e++) begin
      @(negedge ring_clk);
      ring_idle();
      if (e == edge_count) begin
        ring_update = 1'b1;
      end else if (e >= edge_count - shifts) begin
        ring_in = value[60 - edge_count + e + 1];
        ring_shift = 1'b1;
      end
      @(posedge ring_clk);
    end
    last_update_time = $realtime;
    @(negedge ring_clk);
    ring_idle();
    #(STAGING_DELAY_NS);

    race_edge[race] = edge_count;
    race_delay_ns[race] = core_release_time - prior_edge;
    staging_model = value;
  endtask

  task automatic drive_ring();
    int resets = 0;
    for (int job = 0; job < ring_jobs.size(); job++) begin
      int record = ring_jobs[job];
      if (record_kind[record] == "S") begin
        ring_settings_job(record, job);
      end else if (record_kind[record] == "N") begin
        ring_nested_job(record);
      end else begin
        ring_reset_job(record, resets);
        resets++;
        if (job + 1 < ring_jobs.size() && record_kind[ring_jobs[job + 1]] == "S"
            && record_value[ring_jobs[job + 1]][60:0] == shift_model && rst_n === 1'b1) begin
          ring_done_record = record;
          job++;
          record = ring_jobs[job];
          ring_quick_update(record_value[record][60:0]);
        end
      end
      ring_done_record = record;
    end
    ring_jobs_finished = 1'b1;
  endtask

  // Races
  //
  // Time from a moment to the next clk rising edge, which comes at an odd
  // multiple of half the period
  function automatic real phase_after(realtime moment);
    real turns = (moment - period_ns / 2.0) / period_ns;
    real rest = period_ns * (1.0 - (turns - $floor(turns)));
    return rest >= period_ns ? 0.0 : rest;
  endfunction

  task automatic core_reset_now(int record);
    idle_input();
    rst_n = 1'b0;
    drop_pending(record);
    staging_model = holding_model;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic ring_reset_now();
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    holding_model = RING_RESET_VALUE;
    repeat (3) @(negedge ring_clk);
  endtask

  // Point p of a reset kind is edge p mod RACE_EDGES at phase p / RACE_EDGES
  task automatic race_case(int record, int race, int point);
    logic [60:0] value = record_value[record][60:0];
    int edge_count = point % RACE_EDGES;
    real target = RACE_PHASE_NS[(point / RACE_EDGES) % RACE_PHASES];
    real phase;
    realtime update_edge;
    realtime reset_edge;

    ring_load(value);

    // Update at the edge that puts the reset edge at the wanted phase
    forever begin
      @(negedge ring_clk);
      phase = phase_after($realtime + RING_PERIOD_NS * (0.5 + edge_count));
      if (rst_n === 1'b1 && $realtime - core_release_time >= UPDATE_SPACING * RING_PERIOD_NS
          && $realtime - last_update_time >= UPDATE_SPACING * RING_PERIOD_NS
          && phase >= target - RACE_PHASE_TOLERANCE_NS && phase <= target + RACE_PHASE_TOLERANCE_NS)
        break;
    end
    ring_update = 1'b1;
    @(posedge ring_clk);
    update_edge = $realtime;
    last_update_time = $realtime;
    holding_model = value;
    fork
      begin
        @(negedge ring_clk);
        ring_idle();
      end
    join_none

    repeat (edge_count) @(posedge ring_clk);
    reset_edge = $realtime;
    #(RACE_RESET_DELAY_NS);
    race_edge[race] = edge_count;
    race_delay_ns[race] = $realtime - update_edge;
    race_phase_ns[race] = clk_rise_time > reset_edge ? clk_rise_time - reset_edge
                                                     : clk_rise_time + period_ns - reset_edge;
    if (race_kind[race] == RACE_RING) ring_reset_now();
    else core_reset_now(record);
  endtask

  task automatic drive_race();
    int races = 0;
    int points[2] = '{0, 0};
    bit chirp_pending = 1'b0;

    for (int r = 0; r < record_kind.size(); r++) begin
      driver_record = r;
      case (record_kind[r])
        "X": begin
          wait_for_outputs(r);
          core_reset_now(r);
        end
        "S": begin
          wait_for_outputs(r);
          ring_load(record_value[r][60:0]);
          ring_pulse_update();
          holding_model = record_value[r][60:0];
          staging_model = record_value[r][60:0];
        end
        "U": begin
          wait_for_outputs(r);
          if (race_kind[races] != RACE_RING && race_kind[races] != RACE_CORE)
            report_error($sformatf("race %0d of record %0d has no place in a reset race run", races, r));
          race_case(r, races, points[race_kind[races] == RACE_RING ? 0 : 1]);
          points[race_kind[races] == RACE_RING ? 0 : 1]++;
          races++;
        end
        "C": chirp_pending = 1'b1;
        "I": begin
          transfer_mid = record_mid[r];
          transfer(record_value[r][31:0], record_last[r]);
          chirp_pending = 1'b0;
        end
        "E": begin
          int block = int'(record_value[r]);
          block_last_in[block] = last_in_cycle;
        end
        "A": ;
        default: report_error($sformatf("record %0d of kind %c has no place in a race run", r, record_kind[r]));
      endcase
      done_record = r;
    end

    for (int kind = 0; kind < 2; kind++)
      if (points[kind] != RACE_EDGES * RACE_PHASES)
        report_error($sformatf("%0d %s reset races, %0d expected", points[kind], kind == 0 ? "ring" : "core",
                               RACE_EDGES * RACE_PHASES));
    idle_input();
    driver_record = record_kind.size();
    driver_finished = 1'b1;
    ring_jobs_finished = 1'b1;
  endtask

  task automatic ring_readback();
    logic [60:0] seen = '0;
    ring_load(READBACK_PATTERN);
    for (int b = 0; b < 61; b++) begin
      seen[b] = ring_out;
      ring_in = 1'b0;
      ring_shift = 1'b1;
      @(negedge ring_clk);
    end
    ring_idle();
    if (seen !== READBACK_PATTERN) begin
      ring_errors++;
      show_error($sformatf("ring readback %h, shifted in %h", seen, READBACK_PATTERN));
    end
  endtask

  // Watchdog
  task automatic watchdog();
    forever begin
      @(negedge clk);
      if (cycle - last_progress > 64'(WATCHDOG_CYCLES) || cycle > cycle_limit) begin
        report_error($sformatf("watchdog: no progress at cycle %0d (record %0d of %0d, chirp %0d of %0d)",
                               cycle, driver_record, record_kind.size(), block_index, block_chirp.size()));
        finish_run();
      end
    end
  endtask

  // Figures and verdict
  task automatic report_workload();
    int longest = -1;
    int latency_low = -1;
    int latency_high = -1;
    longint spacing_low = -1;
    longint spacing_high = -1;
    string gaps = "";

    for (int b = 0; b < block_index && b < block_chirp.size(); b++) begin
      int chirp = block_chirp[b];
      int taken = int'(block_last_out[b] - block_last_in[b]);
      int latency = int'(block_first_out[b] - block_last_in[b]);
      logic [60:0] settings = chirp_settings.exists(chirp) ? chirp_settings[chirp] : 'x;

      $display("iru_tb workload: chirp %0d: iterations %0d, K %0d %0d %0d %0d %0d, guard %0d, %0d gaps, output from %0d to %0d cycles after the last input",
               chirp, settings[32:30], settings[29:24], settings[23:18], settings[17:12], settings[11:6], settings[5:0],
               settings[36:33], block_gaps[b], latency, taken);
      if (iterations_of(settings) != 5) report_error($sformatf("workload chirp %0d is not at five iterations", chirp));
      if (block_gaps[b] == 0) report_error($sformatf("workload chirp %0d has no gap to repair", chirp));
      if (taken > longest) longest = taken;
      if (latency_low < 0 || latency < latency_low) latency_low = latency;
      if (latency > latency_high) latency_high = latency;
      gaps = {gaps, $sformatf(" %0d", block_gaps[b])};
      if (b > 0 && chirp_first_in.exists(chirp) && chirp_first_in.exists(block_chirp[b - 1])) begin
        longint spacing = chirp_first_in[chirp] - chirp_first_in[block_chirp[b - 1]];
        if (spacing_low < 0 || spacing < spacing_low) spacing_low = spacing;
        if (spacing > spacing_high) spacing_high = spacing;
      end
    end

    $display("iru_tb workload: chirps %0d in a row, first samples %0d to %0d cycles apart, %0d dropped",
             chirps_checked, spacing_low, spacing_high, chirps_dropped);
    $display("iru_tb workload: gaps per chirp%s", gaps);
    if (block_chirp.size() < 8) report_error($sformatf("%0d chirps, the sustained workload needs eight", block_chirp.size()));
    if (chirps_dropped != 0 || chirps_checked != block_chirp.size())
      report_error($sformatf("%0d of %0d chirps left the block", chirps_checked, block_chirp.size()));

    if (longest < 0) begin
      report_error("chirp_cycles cannot be measured");
    end else begin
      $display("FIGURE chirp_cycles %0d", longest);
      $display("iru_tb workload: longest chirp %0d cycles from its last input to its last output, below %0d required",
               longest, CHIRP_PERIOD_CYCLES);
      $display("iru_tb workload: one iteration at the largest K at most %0d cycles, the first output coming %0d cycles after the last input over five iterations",
               (latency_high + 4) / 5, latency_high);
      if (longest >= CHIRP_PERIOD_CYCLES)
        report_error($sformatf("chirp_cycles %0d not below %0d", longest, CHIRP_PERIOD_CYCLES));
      if (latency_low != latency_high)
        report_error($sformatf("first output from %0d to %0d cycles after the last input at the same settings",
                               latency_low, latency_high));
    end

    // At the planned rate in_ready is high whenever a sample comes
    $display("iru_tb workload: longest input hold-off %0d cycles, none allowed at the planned rate", longest_hold_off);
    if (longest_hold_off > 0)
      report_error($sformatf("an input sample was held off %0d cycles at the planned rate", longest_hold_off));
  endtask

  // A five-iteration chirp at K 63 directly followed by a four-iteration one,
  // neither of them waiting for the read-out of the chirp before
  task automatic report_iteration();
    int iteration_cycles = -1;
    int five_chirp = -1;
    int four_chirp = -1;

    for (int b = 0; b + 1 < block_index && b + 1 < block_chirp.size() && iteration_cycles < 0; b++) begin
      int five = block_chirp[b];
      int four = block_chirp[b + 1];
      if (!chirp_settings.exists(five) || !chirp_settings.exists(four)) continue;
      if (iterations_of(chirp_settings[five]) != 5 || !used_k_all_63(chirp_settings[five])
          || expected_word[block_first[b]][0]) continue;
      if (iterations_of(chirp_settings[four]) != 4 || !used_k_all_63(chirp_settings[four])
          || expected_word[block_first[b + 1]][0]) continue;
      if (b > 0 && block_last_out[b - 1] >= block_last_in[b]) continue;
      if (block_last_out[b] >= block_last_in[b + 1]) continue;
      iteration_cycles = int'((block_first_out[b] - block_last_in[b]) - (block_first_out[b + 1] - block_last_in[b + 1]));
      five_chirp = five;
      four_chirp = four;
    end

    if (iteration_cycles < 0) begin
      report_error("iteration_cycles cannot be measured: no five-iteration chirp at K 63 followed by a four-iteration one");
    end else begin
      $display("FIGURE iteration_cycles %0d", iteration_cycles);
      $display("iru_tb %s: one iteration at the largest K takes %0d cycles, chirp %0d at five iterations against chirp %0d at four, at most %0d required",
               test_name, iteration_cycles, five_chirp, four_chirp, ITERATION_LIMIT_CYCLES);
      if (iteration_cycles > ITERATION_LIMIT_CYCLES)
        report_error($sformatf("iteration_cycles %0d above %0d", iteration_cycles, ITERATION_LIMIT_CYCLES));
    end
  endtask

  function automatic string race_kind_text(int kind);
    case (kind)
      RACE_RING: return "ring reset after an update";
      RACE_CORE: return "core reset after an update";
      RACE_FIRST: return "update against a first transfer";
      RACE_SPACING: return "second update after a taken one";
      RACE_DURING: return "update during a core reset";
      default: return "update after a core release";
    endcase
  endfunction

  function automatic int race_points(int kind);
    case (kind)
      RACE_RING, RACE_CORE: return RACE_EDGES * RACE_PHASES;
      RACE_FIRST: return FIRST_POINTS;
      RACE_SPACING: return SPACING_POINTS;
      RACE_DURING: return DURING_POINTS;
      default: return RELEASE_POINTS;
    endcase
  endfunction

  // The chirp after the held one must be taken and processed during the hold,
  // and the one after that must start
  task automatic report_held_last();
    int next = HELD_LAST_BLOCK + 1;
    int after = HELD_LAST_BLOCK + 2;
    longint follow_cycles;

    if (held_last_state != 2 || after >= block_index || !chirp_first_in.exists(block_chirp[after])) begin
      report_error($sformatf("out_last of chirp %0d was never held with two chirps after it", HELD_LAST_BLOCK));
      return;
    end
    follow_cycles = block_first_out[next] - block_last_out[HELD_LAST_BLOCK];
    $display("iru_tb %s: out_last of chirp %0d held %0d cycles, chirp %0d complete %0d cycles before the release, chirp %0d started %0d cycles before the release, chirp %0d following out_last after %0d cycles",
             test_name, block_chirp[HELD_LAST_BLOCK], held_last_to - held_last_from, block_chirp[next],
             held_last_to - held_next_arrived, block_chirp[after], held_last_to - chirp_first_in[block_chirp[after]],
             block_chirp[next], follow_cycles);
    if (held_last_to - held_last_from < 100)
      report_error($sformatf("out_last held only %0d cycles", held_last_to - held_last_from));
    if (chirp_first_in[block_chirp[after]] > held_last_to)
      report_error($sformatf("chirp %0d started only after out_last of chirp %0d was released", block_chirp[after],
                             block_chirp[HELD_LAST_BLOCK]));
    if (follow_cycles > HELD_FOLLOW_CYCLES)
      report_error($sformatf("chirp %0d left %0d cycles after the held out_last, so it was not processed during the hold",
                             block_chirp[next], follow_cycles));
  endtask

  task automatic report_races();
    for (int kind = 0; kind < RACE_KINDS; kind++) begin
      int count = race_outcomes[kind][0] + race_outcomes[kind][1] + race_outcomes[kind][2];
      if (count > 0)
        $display("iru_tb %s: %s at %0d points, next chirp with the new settings %0d times, the old %0d, neither %0d",
                 test_name, race_kind_text(kind), count, race_outcomes[kind][0], race_outcomes[kind][1],
                 race_outcomes[kind][2]);
    end
    if (race_outcomes[RACE_FIRST][0] + race_outcomes[RACE_FIRST][1] > 0)
      $display("iru_tb %s: new settings up to %0.2f ns from the update edge to the first transfer, old settings from %0.2f ns",
               test_name, first_latest_new, first_earliest_old);
  endtask

  task automatic finish_run();
    $display("iru_tb %s: %0d of %0d chirps checked, %0d dropped at core resets, %0d samples compared, %0d mismatches",
             test_name, chirps_checked, block_chirp.size(), chirps_dropped, samples_compared, mismatches);
    $display("iru_tb %s: %0d input samples in %0d cycles, a sample held off %0d cycles at the input and %0d at the output",
             test_name, in_count, cycle, input_stalls, output_stalls);
    $display("iru_tb %s: longest time from one transfer to the next in mid-chirp with in_valid held high %0d cycles, at most %0d allowed",
             test_name, longest_interval, TRANSFER_INTERVAL_LIMIT);
    $display("iru_tb %s: %0d fetches after a core reset, in_ready at most %0.2f ns after the release, at most %0.2f ns allowed",
             test_name, fetches, longest_fetch_ns, FETCH_CLK_CYCLES * period_ns + FETCH_RING_CYCLES * RING_PERIOD_NS);

    if (test_name == "workload") report_workload();
    if (test_name == "settings") report_iteration();
    if (test_name == "backpressure") report_held_last();
    report_races();

    $display("iru_tb %s: errors %0d hold, %0d reset, %0d unknown, %0d idle flags, %0d ring, %0d unexpected output, %0d other",
             test_name, hold_errors, reset_errors, unknown_errors, idle_errors, ring_errors, unexpected_samples,
             other_errors);
    if (error_count() == 0 && mismatches == 0 && chirps_checked + chirps_dropped == block_chirp.size())
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Run
  initial begin
    string path;
    string release_name;
    string cases_folder;

    $timeformat(-9, 3, "", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("release=%s", release_name) && release_name == "1.0")
      release_window_after_update = RELEASE_WINDOW_1_0;
    input_rng = 32'h9e37_79b9 ^ seed;
    output_rng = 32'h7f4a_7c15 ^ (seed * 3);
    ring_rng = 32'h2545_f491 ^ (seed * 7);
    void'(next_random(input_rng));
    void'(next_random(output_rng));
    void'(next_random(ring_rng));

    case (test_name)
      "workload": pace = PACE_PLANNED;
      "backpressure": begin
        pace = PACE_RANDOM;
        random_out_ready = 1'b1;
      end
      "fast_input", "reset_race": pace = PACE_BACK_TO_BACK;
      "settings": pace = PACE_SPACED;
      "ring": ring_variety = 1'b1;
      default: pace = PACE_BRISK;
    endcase

    if (test_name == "") begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("cases=%s", cases_folder)) cases_folder = "tests/cases_3_0";
    path = {cases_folder, "/", test_name, ".txt"};
    if (!read_cases(path)) begin
      $display("BENCH FAIL");
      $finish;
    end
    $display("iru_tb %s: seed %0d, clk %0.3f ns, ring_clk %0.1f ns, %0d chirps, %0d expected, %0d ring jobs",
             test_name, seed, period_ns, RING_PERIOD_NS, chirp_count, block_chirp.size(), ring_jobs.size());
    cycle_limit = 64'(chirp_count + 4) * CHIRP_LIMIT_CYCLES + 64'(record_kind.size()) * 4;

    // Both resets together at power-up, with both clocks running
    fork
      watchdog();
    join_none
    repeat (2) @(posedge clk);
    reset_checks_on = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_checks_on = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    core_release_time = $realtime;
    powered_up = 1'b1;

    if (test_name == "reset_race") begin
      fork
        drive_race();
        drive_out_ready();
      join_none
    end else begin
      fork
        drive_inputs();
        drive_ring();
        drive_out_ready();
      join_none
    end

    wait (driver_finished && ring_jobs_finished);
    while (block_index < block_chirp.size()) @(negedge clk);
    ring_readback();
    repeat (2000) @(negedge clk);
    finish_run();
  end

endmodule
