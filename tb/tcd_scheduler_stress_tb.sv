module tcd_scheduler_stress_tb;
  parameter int ENGINES = 2;

  // The first decision of a window is written 129 cycles after its dispatch, and the equalizer
  // reads it 8 cycles before arrival + L, so a window dispatched later than this leaves it late.
  localparam int DISPATCH_BUDGET = 704 - 8 - 129;
  localparam int HISTORY = 1024;

  logic clk = 1'b0;
  always #5 clk = !clk;

  // inputs of the unit
  logic        core_reset = 1'b1;
  logic [9:0]  cycle_count = '0;
  logic [7:0]  port_enable = '0;
  logic        pin_valid [2];
  logic [2:0]  pin_port [2];
  longint      pin_cycle [2];

  initial begin
    pin_valid[0] = 1'b0;
    pin_valid[1] = 1'b0;
    pin_port[0] = '0;
    pin_port[1] = '0;
  end

  always_ff @(posedge clk)
    cycle_count <= core_reset ? 10'd0 : cycle_count + 10'd1;

  // The valid, port and time fields of the branch-metric path are modelled cycle for cycle, with
  // acceptance by the enable of the cycle after the arrival edge, so that the unit sees its inputs
  // as in racer_tcd. The real branch-metric units run beside the model and are compared with it.
  logic       sample_valid [2];
  logic [2:0] sample_port [2];
  logic [9:0] sample_time [2];
  longint     sample_cycle [2];
  logic       other_sample_valid;
  logic [2:0] other_sample_port;
  logic       accept [2];
  logic       metric_valid [2];
  logic [2:0] metric_port [2];
  logic [9:0] metric_time [2];
  logic       subset_valid [2];
  logic [2:0] subset_port [2];
  logic [9:0] subset_time [2];
  logic       entry_valid [2];
  logic [2:0] entry_port [2];
  logic [9:0] entry_time [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      sample_valid[lane] <= core_reset ? 1'b0 : pin_valid[lane];
      sample_port[lane] <= pin_port[lane];
      sample_time[lane] <= cycle_count;
      sample_cycle[lane] <= pin_cycle[lane];
      metric_valid[lane] <= core_reset ? 1'b0 : accept[lane];
      metric_port[lane] <= sample_port[lane];
      metric_time[lane] <= sample_time[lane];
      subset_valid[lane] <= core_reset ? 1'b0 : metric_valid[lane];
      subset_port[lane] <= metric_port[lane];
      subset_time[lane] <= metric_time[lane];
      entry_valid[lane] <= core_reset ? 1'b0 : subset_valid[lane];
      entry_port[lane] <= subset_port[lane];
      entry_time[lane] <= subset_time[lane];
    end
    other_sample_valid <= pin_valid[0];
    other_sample_port <= pin_port[0];
  end

  always_comb begin
    accept[0] = sample_valid[0] && port_enable[sample_port[0]];
    accept[1] = sample_valid[1] && port_enable[sample_port[1]]
                && !(other_sample_valid && other_sample_port == sample_port[1]);
  end

  // real branch-metric units
  logic        bmu_valid [2];
  logic [2:0]  bmu_port [2];
  logic [63:0] bmu_entry [2];
  logic [7:0]  bmu_accepted [2];
  logic        bmu_dropped [2];
  longint      crosscheck_errors = 0;

  tcd_bmu #(.LANE(0)) bmu0 (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (1'b0),
    .lane_valid      (pin_valid[0]),
    .lane_port       (pin_port[0]),
    .lane_sample     (32'd0),
    .other_valid     (pin_valid[1]),
    .other_port      (pin_port[1]),
    .port_enable     (port_enable),
    .cycle_count     (cycle_count),
    .symbol_valid    (bmu_valid[0]),
    .symbol_port     (bmu_port[0]),
    .symbol_entry    (bmu_entry[0]),
    .symbol_accepted (bmu_accepted[0]),
    .symbol_dropped  (bmu_dropped[0])
  );

  tcd_bmu #(.LANE(1)) bmu1 (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (1'b0),
    .lane_valid      (pin_valid[1]),
    .lane_port       (pin_port[1]),
    .lane_sample     (32'd0),
    .other_valid     (pin_valid[0]),
    .other_port      (pin_port[0]),
    .port_enable     (port_enable),
    .cycle_count     (cycle_count),
    .symbol_valid    (bmu_valid[1]),
    .symbol_port     (bmu_port[1]),
    .symbol_entry    (bmu_entry[1]),
    .symbol_accepted (bmu_accepted[1]),
    .symbol_dropped  (bmu_dropped[1])
  );

  always @(posedge clk)
    for (int lane = 0; lane < 2; lane++)
      if (bmu_valid[lane] != entry_valid[lane]
          || (entry_valid[lane] && (bmu_port[lane] != entry_port[lane]
                                    || bmu_entry[lane][tcd_pkg::ENTRY_TIME_LSB +: tcd_pkg::ENTRY_TIME_WIDTH] != entry_time[lane]))) begin
        crosscheck_errors++;
        if (crosscheck_errors <= 10)
          $display("CROSSCHECK lane %0d model %0d/%0d/%0d bmu %0d/%0d/%0d", lane, entry_valid[lane], entry_port[lane],
                   entry_time[lane], bmu_valid[lane], bmu_port[lane], bmu_entry[lane][tcd_pkg::ENTRY_TIME_LSB +: tcd_pkg::ENTRY_TIME_WIDTH]);
      end

  // unit under test
  logic [1:0] symbol_valid;
  logic [7:0] write_count [8];
  logic       dispatch_valid;
  logic [1:0] dispatch_engine;
  logic [2:0] dispatch_port;
  logic [6:0] dispatch_start;
  logic [5:0] dispatch_count;
  logic       dispatch_early;
  logic       dispatch_parity;
  logic [7:0] backward_read;
  logic [7:0] forward_read;
  logic [6:0] backward_slot [8];
  logic [6:0] forward_slot [8];

  assign symbol_valid = {entry_valid[1], entry_valid[0]};

  tcd_scheduler #(.ENGINES(ENGINES)) dut (
    .clk             (clk),
    .core_reset      (core_reset),
    .cycle_count     (cycle_count),
    .port_enable     (port_enable),
    .symbol_valid    (symbol_valid),
    .symbol_port     (entry_port),
    .symbol_arrival  (entry_time),
    .write_count     (write_count),
    .dispatch_valid  (dispatch_valid),
    .dispatch_engine (dispatch_engine),
    .dispatch_port   (dispatch_port),
    .dispatch_start  (dispatch_start),
    .dispatch_count  (dispatch_count),
    .dispatch_early  (dispatch_early),
    .dispatch_parity (dispatch_parity),
    .backward_read   (backward_read),
    .forward_read    (forward_read),
    .backward_slot   (backward_slot),
    .forward_slot    (forward_slot)
  );

  // random numbers
  longint unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // run control
  typedef enum {RESETTING, RUNNING, DRAINING} stage_t;

  stage_t stage;
  int     scenario;
  int     variants;
  int     variant;
  longint run_length;
  int     disable_period;
  int     enable_wait;
  int     reset_left;
  longint last_cycle;
  longint cycle;
  longint run_end;
  longint drain_start;
  longint idle_since;
  longint total_cycles;

  // sources
  bit     source_on [8];
  longint base [8];
  longint symbol_index [8];
  int     extra_wait [8];
  int     wait_mode [8];
  int     wait_phase [8];
  bit     random_ties;
  bit     pauses;
  longint sent_cycle [8][128];
  longint sent_count [8];
  longint rate_violations;
  longint skipped;

  // enables as the core sees them
  bit     enable [8];
  longint rise_at [8];
  longint fabric_at [8];
  longint earliest_rise [8];
  longint last_software_fall [8];
  bit     software_pulse [8];
  logic [7:0] fabric_hit;
  longint disable_violations;
  longint enable_violations;
  longint software_falls;
  longint fabric_resets;

  // scenario schedule
  longint aligned_base;
  longint next_fall;
  int     fall_width;
  int     width_mode;
  longint round_fall;
  longint round_fabric;
  longint next_round_index;
  int     rounds_left;
  bit     random_fabric;
  bit     exact_period;
  bit     common_schedule;
  longint common_fall;
  longint port_fall [8];
  int     lane_rank [8];

  // four ready windows of one port
  int     target;
  int     rival;
  int     rival_lead;
  longint rival_fall;
  longint window_first;
  int     fall_offset;
  int     rise_delay;
  int     symbol_wait;
  int     fabric_offset;
  longint target_fall;
  longint target_rise;

  // checks of one run
  longint arrival [8][HISTORY];
  longint accepted [8];
  longint next_decided [8];
  longint dispatches;
  longint lost_symbols;
  longint lost_events;
  longint tail_lost;
  longint mismatches;
  longint bad_counts;
  longint over_budget;
  longint first_over;
  longint first_lost;
  longint max_latency;
  longint max_latency_full;
  longint max_latency_early;
  string  worst;
  int     max_occupancy [8];
  longint stamp_errors;
  longint write_count_errors;

  // totals over the runs
  longint total_accepted;
  longint total_dispatches;
  longint total_lost_symbols;
  longint total_lost_events;
  longint total_tail_lost;
  longint total_mismatches;
  longint total_bad_counts;
  longint total_over_budget;
  longint total_max_latency;
  longint total_max_latency_full;
  longint total_max_latency_early;
  string  total_worst;
  int     total_max_occupancy [8];
  longint occupancy4_runs;
  longint total_rule_violations;
  longint total_skipped;
  longint total_model_errors;
  longint total_falls;
  longint total_fabric_resets;

  function automatic longint nominal(int port, longint index);
    return base[port] + (72 * index) / 10;
  endfunction

  // first symbol of the aligned stream whose nominal time is at or after the given cycle
  function automatic longint index_at(longint time_value);
    longint index;
    index = ((time_value - aligned_base) * 10) / 72;
    if (index < 0)
      index = 0;
    while (aligned_base + (72 * index) / 10 < time_value)
      index++;
    return index;
  endfunction

  function automatic void choose_wait(int port);
    case (wait_mode[port])
      0: extra_wait[port] = 0;
      1: extra_wait[port] = random_range(0, 3);
      2: extra_wait[port] = (symbol_index[port] % 32 == longint'(wait_phase[port])) ? 0 : 3;
      default: extra_wait[port] = 3;
    endcase
  endfunction

  function automatic void advance(int port);
    symbol_index[port]++;
    if (pauses) begin
      if (random_word() % 400 == 0)
        base[port] += (random_word() % 2 == 0) ? random_range(1, 16) : random_range(30, 700);
      if (random_word() % 5000 == 0) begin
        wait_mode[port] = random_range(0, 3);
        wait_phase[port] = random_range(0, 31);
      end
    end
    choose_wait(port);
  endfunction

  // rate rule of the symbol lanes
  function automatic void record_sent(int port, longint time_value);
    longint count;
    count = sent_count[port];
    for (longint back = 1; back < 128 && back <= count; back++) begin
      longint previous;
      previous = sent_cycle[port][(count - back) % 128];
      if (time_value - previous < (72 * back) / 10 - 3)
        rate_violations++;
    end
    sent_cycle[port][count % 128] = time_value;
    sent_count[port] = count + 1;
  endfunction

  // A symbol may go from its nominal time to three cycles later. It waits for its chosen extra
  // delay unless the lanes of the next cycles could not take every symbol due by then, in which
  // case the earliest due go now.
  function automatic void drive_lanes(bit active);
    int     chosen [2];
    int     chosen_count;
    longint due [8];
    int     tie_rank [8];
    bit     pending [8];
    bit     eligible [8];
    bit     wanted [8];
    int     needed;

    chosen_count = 0;
    for (int port = 0; port < 8; port++) begin
      pending[port] = 1'b0;
      eligible[port] = 1'b0;
      wanted[port] = 1'b0;
      if (active && source_on[port]) begin
        longint nominal_time;
        nominal_time = nominal(port, symbol_index[port]);
        while (nominal_time + 3 < cycle) begin
          skipped++;
          advance(port);
          nominal_time = nominal(port, symbol_index[port]);
        end
        if (nominal_time <= cycle + 3) begin
          pending[port] = 1'b1;
          due[port] = nominal_time + 3;
          tie_rank[port] = random_ties ? int'(random_word() % 1024) : lane_rank[port];
          eligible[port] = cycle >= nominal_time;
          wanted[port] = cycle >= nominal_time + extra_wait[port];
        end
      end
    end

    needed = 0;
    for (int horizon = 0; horizon < 4; horizon++) begin
      int count;
      count = 0;
      for (int port = 0; port < 8; port++)
        if (pending[port] && due[port] <= cycle + horizon)
          count++;
      if (count - 2 * horizon > needed)
        needed = count - 2 * horizon;
    end

    for (int pick = 0; pick < 2; pick++) begin
      int best;
      best = -1;
      for (int port = 0; port < 8; port++)
        if (eligible[port] && (wanted[port] || pick < needed)
            && (best < 0 || due[port] < due[best] || (due[port] == due[best] && tie_rank[port] < tie_rank[best])))
          best = port;
      if (best >= 0) begin
        eligible[best] = 1'b0;
        chosen[chosen_count] = best;
        chosen_count++;
      end
    end

    if (chosen_count == 2 && random_ties && random_word() % 2 == 0) begin
      int swap;
      swap = chosen[0];
      chosen[0] = chosen[1];
      chosen[1] = swap;
    end

    for (int lane = 0; lane < 2; lane++) begin
      if (lane < chosen_count) begin
        pin_valid[lane] <= 1'b1;
        pin_port[lane] <= 3'(chosen[lane]);
        pin_cycle[lane] <= cycle;
        record_sent(chosen[lane], cycle);
        advance(chosen[lane]);
      end else begin
        pin_valid[lane] <= 1'b0;
        pin_port[lane] <= 3'(random_range(0, 7));
        pin_cycle[lane] <= -1;
      end
    end
  endfunction

  // software disable of one port, low for width cycles or until further notice (0)
  function automatic void software_fall(int port, int width);
    if (!enable[port])
      return;
    if (cycle - last_software_fall[port] < disable_period)
      disable_violations++;
    last_software_fall[port] = cycle;
    software_falls++;
    enable[port] = 1'b0;
    software_pulse[port] = 1'b1;
    rise_at[port] = width > 0 ? cycle + width : -1;
  endfunction

  // Each enable falls in the core two or three edges after a fabric reset, so the ports can see
  // the reset one cycle apart.
  function automatic void fabric_reset();
    fabric_resets++;
    for (int port = 0; port < 8; port++)
      fabric_at[port] = cycle + random_range(0, 1);
  endfunction

  // returns the ports that rose after a software pulse
  function automatic logic [7:0] apply_enables();
    logic [7:0] software_rise;
    software_rise = '0;
    fabric_hit = '0;
    for (int port = 0; port < 8; port++) begin
      if (fabric_at[port] == cycle) begin
        fabric_hit[port] = 1'b1;
        enable[port] = 1'b0;
        rise_at[port] = -1;
        software_pulse[port] = 1'b0;
        earliest_rise[port] = cycle + enable_wait;
        fabric_at[port] = -1;
      end
      if (rise_at[port] == cycle) begin
        if (cycle < earliest_rise[port])
          enable_violations++;
        enable[port] = 1'b1;
        rise_at[port] = -1;
        software_rise[port] = software_pulse[port];
        software_pulse[port] = 1'b0;
      end
    end
    return software_rise;
  endfunction

  function automatic int pick_width();
    case (width_mode)
      0: return 1;
      1: return 2;
      2: return 3;
      3: return 4;
      default: return random_range(1, 4);
    endcase
  endfunction

  // start of a run, in the first cycle out of reset
  function automatic void setup();
    for (int port = 0; port < 8; port++) begin
      source_on[port] = 1'b0;
      base[port] = 0;
      symbol_index[port] = 0;
      wait_mode[port] = 0;
      wait_phase[port] = 0;
      extra_wait[port] = 0;
      sent_count[port] = 0;
      enable[port] = 1'b0;
      rise_at[port] = -1;
      fabric_at[port] = -1;
      earliest_rise[port] = -1000000;
      last_software_fall[port] = -1000000;
      software_pulse[port] = 1'b0;
      accepted[port] = 0;
      next_decided[port] = 0;
      max_occupancy[port] = 0;
      port_fall[port] = -1;
      lane_rank[port] = port;
    end
    random_ties = 1'b0;
    pauses = 1'b0;
    random_fabric = 1'b0;
    exact_period = 1'b0;
    dispatches = 0;
    lost_symbols = 0;
    lost_events = 0;
    tail_lost = 0;
    mismatches = 0;
    bad_counts = 0;
    over_budget = 0;
    first_over = -1;
    first_lost = -1;
    max_latency = -1;
    max_latency_full = -1;
    max_latency_early = -1;
    worst = "";
    rate_violations = 0;
    skipped = 0;
    disable_violations = 0;
    enable_violations = 0;
    software_falls = 0;
    fabric_resets = 0;
    stamp_errors = 0;
    write_count_errors = 0;
    round_fabric = -1;
    round_fall = -1;
    next_fall = -1;

    case (scenario)
      // aligned full rate, every enable falls 1 to 8 cycles after symbol 64
      1: begin
        int offset;
        int preroll_mode;
        longint first;
        offset = 1 + variant % 8;
        aligned_base = 24 + (variant / 8) % 4;
        preroll_mode = (variant / 32) % 3;
        first = 40;
        for (int port = 0; port < 8; port++) begin
          int preroll;
          source_on[port] = 1'b1;
          base[port] = aligned_base;
          preroll = preroll_mode == 0 ? 0 : preroll_mode == 1 ? 1 : random_range(0, 3);
          if (preroll > 0) begin
            rise_at[port] = 4;
            port_fall[port] = nominal(port, preroll);
          end
        end
        next_round_index = first;
        round_fall = aligned_base + (72 * (first + 64)) / 10 + offset;
        run_end = round_fall + 8;
      end

      // rounds of a short disable, a fabric reset and a re-enable at the earliest allowed
      2: begin
        aligned_base = 24 + random_range(0, 7);
        for (int port = 0; port < 8; port++) begin
          source_on[port] = 1'b1;
          base[port] = aligned_base;
          rise_at[port] = nominal(port, 4) - 2;
        end
        round_fall = nominal(0, 4 + 64) + random_range(1, 8);
        rounds_left = int'(run_length);
        run_end = -1;
      end

      // aligned, every port disabled on a fixed grid
      3, 4: begin
        aligned_base = 24 + variant % 4;
        width_mode = (variant / 4) % 5;
        for (int port = 0; port < 8; port++) begin
          source_on[port] = 1'b1;
          base[port] = aligned_base;
          rise_at[port] = nominal(port, 4) - 2;
        end
        next_fall = nominal(0, 4) + random_range(2, disable_period + 1);
        run_end = run_length;
      end

      // The target, the last port of its engine, closes window 0 full and then closes three more
      // by a disable, a re-enable and a fabric reset. With aligned ports alone the full window is
      // dispatched a few cycles before the fabric reset can close the fourth, so another port of
      // the engine may be disabled shortly before, and the second window that it closes then
      // takes an engine slot ahead of the target.
      7: begin
        int choice;
        int contention;
        int rivals [$];

        // sweep digits, the fastest first
        choice = variant;
        fall_offset = choice % 4;
        choice /= 4;
        rise_delay = 3 + choice % 4;
        choice /= 4;
        symbol_wait = choice % 4;
        choice /= 4;
        fabric_offset = choice % 3;
        choice /= 3;
        target = 7 - choice % ENGINES;
        choice /= ENGINES;
        for (int port = 0; port < target; port++)
          if (port % ENGINES == target % ENGINES)
            rivals.push_back(port);

        // no rival, or one disabled 45 to 55 cycles before the full windows close
        contention = choice % 34;
        rival = contention == 0 ? -1 : rivals[(contention - 1) % 3 % rivals.size()];
        rival_lead = contention == 0 ? 0 : 45 + (contention - 1) / 3;
        aligned_base = 24 + random_range(0, 3);
        window_first = 4;
        for (int port = 0; port < 8; port++) begin
          source_on[port] = 1'b1;
          base[port] = aligned_base;
          rise_at[port] = nominal(port, window_first) - 2;
          lane_rank[port] = 2 * port;
        end

        // the target's full window closes 3 cycles late, the last in the lanes
        lane_rank[target] = 100;
        target_fall = -1;
        target_rise = -1;
        rival_fall = rival < 0 ? -1 : nominal(rival, window_first + 55) - rival_lead;
        run_end = -1;
      end

      // random phases and lane waits, per-port or common disables
      default: begin
        random_ties = 1'b1;
        pauses = scenario == 5;
        random_fabric = scenario == 5;
        exact_period = scenario != 5;
        for (int port = 0; port < 8; port++) begin
          source_on[port] = 1'b1;
          base[port] = random_range(8, 80);
          wait_mode[port] = random_range(0, 3);
          wait_phase[port] = random_range(0, 31);
          rise_at[port] = random_range(4, 100);
          port_fall[port] = rise_at[port] + random_range(1, 600);
        end
        common_schedule = random_word() % 2 == 0;
        if (common_schedule)
          for (int port = 0; port < 8; port++)
            port_fall[port] = -1;
        common_fall = 100 + random_range(1, 600);
        run_end = run_length;
      end
    endcase

    for (int port = 0; port < 8; port++)
      choose_wait(port);
  endfunction

  function automatic int random_width();
    if (random_word() % 10 < 7)
      return random_range(1, 4);
    if (random_word() % 3 < 2)
      return random_range(5, 40);
    return random_range(100, 1000);
  endfunction

  // enables for this cycle
  function automatic void control();
    logic [7:0] software_rise;

    case (scenario)
      1: begin
        for (int port = 0; port < 8; port++)
          if (port_fall[port] == cycle)
            software_fall(port, 0);
        if (cycle == 100)
          for (int port = 0; port < 8; port++)
            rise_at[port] = nominal(port, next_round_index) - 2;
        if (cycle == round_fall)
          for (int port = 0; port < 8; port++)
            software_fall(port, 0);
        software_rise = apply_enables();
      end

      2: begin
        if (cycle == round_fall) begin
          fall_width = random_range(1, 4);
          for (int port = 0; port < 8; port++)
            software_fall(port, fall_width);
          round_fabric = cycle + fall_width + random_range(20, 60);
        end
        if (round_fabric >= 0 && cycle == round_fabric)
          fabric_reset();
        if (round_fabric >= 0 && cycle == round_fabric + 2) begin
          longint index;
          round_fabric = -1;
          index = index_at(cycle - 1 + enable_wait + 2 + random_range(0, 8));
          for (int port = 0; port < 8; port++)
            rise_at[port] = nominal(port, index) - 2;
          rounds_left--;
          if (rounds_left > 0)
            round_fall = nominal(0, index + 64) + random_range(1, 8);
          else
            run_end = cycle + 8;
        end
        software_rise = apply_enables();
      end

      3, 4: begin
        if (cycle == next_fall) begin
          fall_width = pick_width();
          for (int port = 0; port < 8; port++)
            software_fall(port, fall_width);
          round_fall = cycle;
          next_fall = cycle + disable_period;

          // A fabric reset either follows the re-enable closely, or it is placed so that the
          // ports come back 1 to 67 cycles before the next disable, which closes a short window.
          if (scenario == 4 && random_word() % 3 == 0) begin
            if (random_word() % 2 == 0)
              round_fabric = cycle + fall_width + random_range(1, 60);
            else
              round_fabric = next_fall - random_range(1, 64) - enable_wait - 4;
            if (round_fabric <= cycle + fall_width)
              round_fabric = cycle + fall_width + 1;
          end
        end
        if (round_fabric >= 0 && cycle == round_fabric)
          fabric_reset();
        if (round_fabric >= 0 && cycle == round_fabric + 2) begin
          longint rise;
          round_fabric = -1;
          rise = cycle - 1 + enable_wait + random_range(0, 3);
          for (int port = 0; port < 8; port++)
            rise_at[port] = rise;
          while (next_fall <= rise)
            next_fall += disable_period;
        end
        software_rise = apply_enables();
      end

      7: begin
        if (cycle == rival_fall)
          software_fall(rival, 3);

        // The target's disable is counted from the send of the window's 65th symbol, which opens
        // its newer window. From the disable on, the target takes the place in the lanes that sends
        // its symbols symbol_wait cycles after their nominal time.
        if (target_fall < 0 && sent_count[target] > window_first + 64)
          target_fall = sent_cycle[target][(window_first + 64) % 128] + 2 + fall_offset;
        if (cycle == target_fall) begin
          int others;
          software_fall(target, rise_delay);
          target_rise = cycle + rise_delay;
          others = 0;
          for (int port = 0; port < 8; port++)
            if (port != target) begin
              if (others == 2 * symbol_wait)
                lane_rank[target] = 2 * port - 1;
              others++;
            end
        end

        // fabric reset after the first symbol sent into the re-enable
        if (target_rise >= 0 && round_fabric < 0
            && sent_cycle[target][(sent_count[target] - 1) % 128] >= target_rise - 1)
          round_fabric = sent_cycle[target][(sent_count[target] - 1) % 128] + 2 + fabric_offset;
        if (cycle == round_fabric) begin
          fabric_reset();
          run_end = cycle + 8;
        end
        software_rise = apply_enables();
      end

      default: begin
        // common schedule, one cycle of skew between ports unless exact
        if (common_schedule && cycle == common_fall) begin
          fall_width = exact_period ? random_range(2, 4) : random_width();
          for (int port = 0; port < 8; port++)
            port_fall[port] = cycle + (exact_period ? 0 : random_range(0, 1));
          common_fall = cycle + disable_period + ((exact_period || random_word() % 2 == 0) ? 0 : 1 + random_range(0, 600));
        end

        // per-port disables
        for (int port = 0; port < 8; port++)
          if (port_fall[port] == cycle) begin
            int width;
            if (common_schedule)
              width = fall_width;
            else if (exact_period)
              width = random_range(2, 4);
            else
              width = random_width();
            if (enable[port] && cycle - last_software_fall[port] >= disable_period)
              software_fall(port, width);
            if (common_schedule)
              port_fall[port] = -1;
            else if (enable[port] || rise_at[port] >= 0)
              port_fall[port] = cycle + disable_period + ((exact_period || random_word() % 2 == 0) ? 0 : random_range(0, 600));
            else
              port_fall[port] = cycle + random_range(1, 300);
            if (!common_schedule && port_fall[port] < last_software_fall[port] + disable_period)
              port_fall[port] = last_software_fall[port] + disable_period;
          end

        // fabric resets, at random or shortly after a software re-enable
        if (random_fabric && (random_word() % 3000 == 0 || cycle == round_fabric))
          fabric_reset();
        software_rise = apply_enables();
        for (int port = 0; port < 8; port++)
          if (fabric_hit[port])
            rise_at[port] = cycle + enable_wait + ((random_word() % 2 == 0) ? random_range(0, 3) : random_range(0, 400));
        if (random_fabric && software_rise != 0 && random_word() % 4 == 0)
          round_fabric = cycle + random_range(1, 60);
      end
    endcase
  endfunction

  // checks of the cycle that just ended
  function automatic void monitor();
    for (int lane = 0; lane < 2; lane++)
      if (accept[lane]) begin
        int port;
        port = int'(sample_port[lane]);
        if (sample_cycle[lane][9:0] != sample_time[lane])
          stamp_errors++;
        arrival[port][accepted[port] % HISTORY] = sample_cycle[lane];
        accepted[port]++;
      end

    if (dispatch_valid) begin
      int     port;
      longint index;
      longint latency;
      port = int'(dispatch_port);
      index = next_decided[port];

      // a window that starts later than the next undecided symbol lost the symbols between
      if (index[6:0] != dispatch_start) begin
        longint found;
        found = -1;
        for (longint candidate = index + 1; candidate < accepted[port] && candidate < index + HISTORY; candidate++)
          if (candidate[6:0] == dispatch_start) begin
            found = candidate;
            break;
          end
        if (found >= 0) begin
          lost_symbols += found - index;
          lost_events++;
          if (first_lost < 0)
            first_lost = last_cycle;
          $display("LOST cycle %0d port %0d expected slot %0d got %0d", last_cycle, port, next_decided[port] % 128,
                   dispatch_start);
        end else begin
          mismatches++;
          $display("MISMATCH cycle %0d port %0d expected slot %0d got %0d", last_cycle, port, next_decided[port] % 128,
                   dispatch_start);
        end
        index = found;
      end

      if (index >= 0) begin
        if (dispatch_count == 0 || dispatch_count > 56 || index + longint'(dispatch_count) > accepted[port])
          bad_counts++;
        latency = last_cycle - arrival[port][index % HISTORY];
        if (latency > DISPATCH_BUDGET) begin
          over_budget++;
          if (first_over < 0)
            first_over = last_cycle;
        end
        if (latency > max_latency) begin
          max_latency = latency;
          worst = $sformatf("port %0d slot %0d count %0d early %0d a0 %0d d %0d", port, dispatch_start, dispatch_count,
                            dispatch_early, arrival[port][index % HISTORY], last_cycle);
        end
        if (dispatch_early && latency > max_latency_early)
          max_latency_early = latency;
        if (!dispatch_early && latency > max_latency_full)
          max_latency_full = latency;
        next_decided[port] = index + (dispatch_count > 32 ? 32 : longint'(dispatch_count));
      end
      dispatches++;
    end

    // ready queue occupancy
    for (int port = 0; port < 8; port++) begin
      int occupancy;
      occupancy = 0;
      for (int entry = 0; entry < $size(dut.ready_valid, 2); entry++)
        occupancy += int'(dut.ready_valid[port][entry]);
      if (occupancy > max_occupancy[port])
        max_occupancy[port] = occupancy;
    end
  endfunction

  function automatic bit unit_idle();
    for (int port = 0; port < 8; port++) begin
      if (dut.open_valid[port][0] || dut.open_valid[port][1])
        return 1'b0;
      for (int entry = 0; entry < $size(dut.ready_valid, 2); entry++)
        if (dut.ready_valid[port][entry])
          return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string occupancy_text(int values [8]);
    string text;
    text = "";
    for (int port = 0; port < 8; port++)
      text = {text, $sformatf("%0d", values[port])};
    return text;
  endfunction

  function automatic void finish_run();
    longint accepted_run;
    int     deepest;
    accepted_run = 0;
    for (int port = 0; port < 8; port++) begin
      tail_lost += accepted[port] - next_decided[port];
      if (write_count[port] != accepted[port][7:0])
        write_count_errors++;
      accepted_run += accepted[port];
    end
    $display("RUN scenario %0d variant %0d cycles %0d accepted %0d dispatches %0d max_d_a0 %0d (full %0d early %0d) over_budget %0d first_over %0d first_lost %0d occupancy %s lost_events %0d lost_symbols %0d tail_lost %0d mismatches %0d bad_counts %0d falls %0d fabric %0d rate/disable/enable violations %0d/%0d/%0d skipped %0d worst: %s",
             scenario, variant, last_cycle, accepted_run, dispatches, max_latency, max_latency_full, max_latency_early,
             over_budget, first_over, first_lost, occupancy_text(max_occupancy), lost_events, lost_symbols, tail_lost,
             mismatches, bad_counts, software_falls, fabric_resets, rate_violations, disable_violations,
             enable_violations, skipped, worst);
    if (scenario == 7)
      $display("SEQUENCE variant %0d base %0d target %0d rival %0d rival_lead %0d fall_offset %0d rise_delay %0d symbol_wait %0d fabric_offset %0d target_occupancy %0d",
               variant, aligned_base, target, rival, rival_lead, fall_offset, rise_delay, symbol_wait, fabric_offset,
               max_occupancy[target]);

    total_accepted += accepted_run;
    total_dispatches += dispatches;
    total_lost_symbols += lost_symbols;
    total_lost_events += lost_events;
    total_tail_lost += tail_lost;
    total_mismatches += mismatches;
    total_bad_counts += bad_counts;
    total_over_budget += over_budget;
    total_rule_violations += rate_violations + disable_violations + enable_violations;
    total_skipped += skipped;
    total_model_errors += stamp_errors + write_count_errors;
    total_falls += software_falls;
    total_fabric_resets += fabric_resets;
    if (max_latency > total_max_latency) begin
      total_max_latency = max_latency;
      total_worst = $sformatf("variant %0d %s", variant, worst);
    end
    if (max_latency_full > total_max_latency_full)
      total_max_latency_full = max_latency_full;
    if (max_latency_early > total_max_latency_early)
      total_max_latency_early = max_latency_early;
    deepest = 0;
    for (int port = 0; port < 8; port++) begin
      if (max_occupancy[port] > total_max_occupancy[port])
        total_max_occupancy[port] = max_occupancy[port];
      if (max_occupancy[port] > deepest)
        deepest = max_occupancy[port];
    end
    if (deepest >= 4)
      occupancy4_runs++;
  endfunction

  function automatic void finish_all();
    $display("WORST %s", total_worst);
    $display("SUMMARY scenario %0d engines %0d depth %0d disable_period %0d enable_wait %0d runs %0d cycles %0d accepted %0d dispatches %0d budget %0d max_d_a0 %0d full %0d early %0d over_budget %0d max_occupancy %s occupancy4_runs %0d lost_events %0d lost_symbols %0d tail_lost %0d mismatches %0d bad_counts %0d software_falls %0d fabric_resets %0d stimulus_rule_violations %0d skipped %0d model_errors %0d",
             scenario, ENGINES, $size(dut.ready_valid, 2), disable_period, enable_wait, variants, total_cycles,
             total_accepted, total_dispatches, DISPATCH_BUDGET, total_max_latency, total_max_latency_full, total_max_latency_early,
             total_over_budget, occupancy_text(total_max_occupancy), occupancy4_runs, total_lost_events, total_lost_symbols,
             total_tail_lost, total_mismatches, total_bad_counts, total_falls, total_fabric_resets,
             total_rule_violations, total_skipped, total_model_errors + crosscheck_errors);
  endfunction

  // plusargs
  initial begin
    longint seed;
    if (!$value$plusargs("scenario=%d", scenario))
      scenario = 1;
    if (!$value$plusargs("variants=%d", variants))
      variants = 1;
    if (!$value$plusargs("length=%d", run_length))
      run_length = 100000;
    if (!$value$plusargs("disable_period=%d", disable_period))
      disable_period = 512;
    if (!$value$plusargs("enable_wait=%d", enable_wait))
      enable_wait = 256;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'hD1B54A32D192ED03);
    for (int warm = 0; warm < 20; warm++)
      void'(random_word());
    variant = 0;
    stage = RESETTING;
    reset_left = 6;
    total_cycles = 0;
    total_max_latency = -1;
    total_max_latency_full = -1;
    total_max_latency_early = -1;
    for (int port = 0; port < 8; port++)
      total_max_occupancy[port] = 0;
    occupancy4_runs = 0;
    last_cycle = -1;
  end

  always @(posedge clk) begin
    if (!core_reset) begin
      if (cycle_count != last_cycle[9:0])
        stamp_errors++;
      monitor();
      total_cycles++;
      cycle = last_cycle + 1;
    end else begin
      cycle = 0;
    end

    case (stage)
      RESETTING: begin
        pin_valid[0] <= 1'b0;
        pin_valid[1] <= 1'b0;
        port_enable <= '0;
        if (reset_left > 0) begin
          core_reset <= 1'b1;
          reset_left--;
        end else begin
          core_reset <= 1'b0;
          stage = RUNNING;
          setup();
        end
      end

      RUNNING: begin
        control();
        for (int port = 0; port < 8; port++)
          port_enable[port] <= enable[port];
        drive_lanes(1'b1);

        // the drain is a fabric reset, which software may cause at any time
        if (run_end >= 0 && cycle >= run_end) begin
          stage = DRAINING;
          drain_start = cycle;
          idle_since = -1;
          fabric_reset();
        end
      end

      DRAINING: begin
        for (int port = 0; port < 8; port++)
          if (fabric_at[port] == cycle) begin
            enable[port] = 1'b0;
            fabric_at[port] = -1;
          end
        for (int port = 0; port < 8; port++)
          port_enable[port] <= enable[port];
        drive_lanes(1'b0);
        if (!unit_idle())
          idle_since = -1;
        else if (idle_since < 0)
          idle_since = cycle;
        if ((idle_since >= 0 && cycle - idle_since >= 400 && cycle - drain_start >= 600) || cycle - drain_start > 100000) begin
          finish_run();
          variant++;
          if (variant >= variants) begin
            finish_all();
            $finish;
          end
          stage = RESETTING;
          reset_left = 6;
        end
      end
    endcase
    last_cycle = cycle;
  end
endmodule
