`timescale 1ns/1ps

module nutmeg_fre_tb;
  import nutmeg_fre_model_pkg::*;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.37;
  localparam int RING_DELAY = 12;
  localparam int FRAME_SPACING = 16;
  localparam int READ_LAG = 64;
  localparam int ERROR_LIMIT = 60;

  // clk edges from the ring edge that ends a frame to its command's slot
  localparam int EFFECT_FIRST = 28;
  localparam int EFFECT_LAST = 29;
  localparam int EFFECT_PROBE = 2 * LATENCY + 8;

  // the answer is raised two clk edges after the effect edge, so a core reset
  // first sampled this late finds the access answered at every ring phase
  localparam int ANSWERED_LAST = EFFECT_LAST + 2;

  // ring expectations
  localparam int EXPECT_IDLE = 0;
  localparam int EXPECT_WORD = 1;
  localparam int EXPECT_HEADER = 2;
  localparam int EXPECT_READ = 3;
  localparam int EXPECT_RESET = 4;
  localparam int EXPECT_ANY = 5;

  // outcome of an access
  localparam int SERVED = 0;
  localparam int REFUSED = 1;
  localparam int EITHER = 2;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tick_valid = 1'b0;
  logic [7:0] tick_symbol = 8'd0;
  logic [31:0] tick_price = 32'd0;
  logic [31:0] tick_seq = 32'd0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 16'd0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire trig_valid;
  wire [7:0] trig_symbol;
  wire [15:0] trig_zscore;
  wire [31:0] trig_seq;
  wire trig_source;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire [7:0] scan_out;

  nutmeg_fre dut (
    .clk(clk),
    .rst_n(rst_n),
    .tick_valid(tick_valid),
    .tick_symbol(tick_symbol),
    .tick_price(tick_price),
    .tick_seq(tick_seq),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .trig_valid(trig_valid),
    .trig_symbol(trig_symbol),
    .trig_zscore(trig_zscore),
    .trig_seq(trig_seq),
    .trig_source(trig_source),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 0.941;
  real clk_low_ns = 0.471;
  real clk_high_ns = 0.470;

  initial begin
    int total_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    total_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ns = (total_ps / 2) / 1000.0;
    clk_low_ns = (total_ps - total_ps / 2) / 1000.0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // run state
  longint cycle = -1;
  longint ring_cycle = -1;
  nutmeg_fre_model model;
  string test_name = "workload";
  string test_list[$];
  string running_test = "";
  bit test_finished = 1'b0;
  int errors = 0;
  bit run_finished = 1'b0;
  bit trace = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR %0.3f ns clk %0d ring %0d: %s", $realtime, cycle, ring_cycle, message);
  endfunction

  function automatic void check_equal(string what, longint got, longint want);
    if (got != want)
      fail($sformatf("%s: got %0d (0x%0h), expected %0d (0x%0h)", what, got, got, want, want));
  endfunction

  // random numbers
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic longint unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % longint'(limit));
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit random_chance(int percent);
    return random_below(100) < percent;
  endfunction

  // core side

  longint monitored_cycle = -1;
  bit core_reset_seen = 1'b0;
  bit core_in_reset = 1'b0;
  bit core_reset_done_once = 1'b0;
  longint core_reset_first_cycle = NEVER;
  real core_reset_start_ns = -1.0e9;
  real core_reset_end_ns = -1.0e9;
  longint captured_slot [longint];

  // The slot at which start, stop and full pass act follows the ring handshake. The
  // model replays the window from the command's frame with the command at each
  // candidate slot and keeps the first that explains every trigger seen, on the
  // first mismatch or when STATUS shows the new state. Runs give these commands
  // either with every score triggering or with nothing depending on the slot
  // (credit 0, refill disarmed, no ticks until STATUS reads running).
  typedef struct {
    bit valid;
    int symbol;
    longint price;
    longint seq;
  } tick_input_t;

  bit window_open = 1'b0;
  int window_command = COMMAND_NONE;
  longint window_first = 0;
  longint window_status_from = NEVER;
  longint window_status_until = NEVER;
  longint window_settle_from = NEVER;
  nutmeg_fre_model window_checkpoint;
  tick_input_t window_log[$];
  trigger_t window_observed[$];
  longint stopped_reported_cycle = NEVER;
  int aligned_stopped_commits = 0;

  // effect edges of the commands whose slot the triggers fix to one edge
  int effect_placed = 0;
  int effect_spans = 0;
  int effect_min = 1000000;
  int effect_max = -1000000;

  // trigger statistics
  int tick_triggers = 0;
  int sweep_triggers = 0;
  longint first_sweep_trigger = NEVER;
  longint last_sweep_trigger = NEVER;
  int measured_latency = -1;
  longint rate_first_slot = -NEVER;
  longint rate_last_slot = -NEVER;
  int rate_ticks = 0;
  int latency_samples = 0;

  function automatic void report_problems();
    while (model.problems.size() > 0)
      fail($sformatf("model: %s", model.problems.pop_front()));
  endfunction

  function automatic void window_start(int command);
    if (window_open)
      fail("bench: a command was given while another is pending");
    window_open = 1'b1;
    window_command = command;
    window_first = cycle + 1;
    window_status_from = cycle;
    window_status_until = cycle + 1000000;
    window_settle_from = NEVER;
    window_checkpoint = model.copy();
    window_log.delete();
    window_observed.delete();
    if ((command & ~COMMAND_LOAD) == COMMAND_START)
      stopped_reported_cycle = NEVER;
  endfunction

  function automatic void window_close();
    window_open = 1'b0;
    window_settle_from = NEVER;
    window_status_until = cycle + 2 * LATENCY + READ_LAG;
    window_log.delete();
    window_observed.delete();
  endfunction

  function automatic bit same_trigger(trigger_t first, trigger_t second);
    return first.cycle == second.cycle && first.symbol == second.symbol &&
           first.zscore == second.zscore && first.seq == second.seq && first.source == second.source;
  endfunction

  function automatic string describe(trigger_t trigger);
    return $sformatf("cycle %0d symbol %0d zscore 0x%04h seq 0x%08h source %0d",
                     trigger.cycle, trigger.symbol, trigger.zscore, trigger.seq, trigger.source);
  endfunction

  // replay the window with the command at slot; true when it explains every trigger up to last
  function automatic bit window_try(longint slot, longint replay_until, longint last, output nutmeg_fre_model trial,
                                    output int stopped_commits);
    int position;
    int sweeps;
    trial = window_checkpoint.copy();
    stopped_commits = 0;
    for (longint step_slot = window_first; step_slot <= replay_until; step_slot++) begin
      tick_input_t input_ports;
      if (step_slot == slot)
        trial.apply_command(window_command, step_slot);
      input_ports = window_log[step_slot - window_first];
      sweeps = trial.sweep_count;
      trial.step(step_slot, input_ports.valid, input_ports.symbol, input_ports.price, input_ports.seq);
      if (trial.state != STATE_RUNNING && trial.sweep_count != sweeps)
        stopped_commits++;
    end
    while (trial.expected.size() > 0 && trial.expected[0].cycle < window_first)
      void'(trial.expected.pop_front());
    position = 0;
    while (trial.expected.size() > 0 && trial.expected[0].cycle <= last) begin
      if (position >= window_observed.size())
        return 0;
      if (!same_trigger(trial.expected[0], window_observed[position]))
        return 0;
      void'(trial.expected.pop_front());
      position++;
    end
    return position == window_observed.size();
  endfunction

  // The first slot that explains the triggers is the earliest the command can
  // have taken, so it must not lie after the last effect edge. Where every
  // later candidate fails, that slot is the command's own edge and is measured.
  function automatic void effect_measure(longint slot, longint latest_slot, longint last);
    nutmeg_fre_model other;
    int stopped_commits;
    longint limit;
    longint latest_fit;
    int edges;
    edges = int'(slot - (window_first - 1));
    if (edges > EFFECT_LAST)
      fail($sformatf("command %0d took effect %0d clk edges or more after the frame's end, specified %0d to %0d",
                     window_command, edges, EFFECT_FIRST, EFFECT_LAST));
    limit = latest_slot < cycle ? latest_slot : cycle;
    if (limit - slot > EFFECT_PROBE)
      return;
    latest_fit = slot;
    for (longint later = slot + 1; later <= limit; later++)
      if (window_try(later, cycle, last, other, stopped_commits))
        latest_fit = later;
    if (latest_fit - (window_first - 1) < EFFECT_FIRST)
      fail($sformatf("command %0d took effect %0d clk edges or fewer after the frame's end, specified %0d to %0d",
                     window_command, latest_fit - (window_first - 1), EFFECT_FIRST, EFFECT_LAST));
    if (latest_fit != slot) begin
      effect_spans++;
      return;
    end
    effect_placed++;
    if (edges < effect_min)
      effect_min = edges;
    if (edges > effect_max)
      effect_max = edges;
    if (trace)
      $display("trace %0d command %0d placed %0d clk edges after the frame's end", slot, window_command, edges);
  endfunction

  function automatic bit window_align(longint latest_slot, longint last);
    nutmeg_fre_model trial;
    int stopped_commits;
    if (window_log.size() != cycle - window_first + 1) begin
      fail("bench: window log out of step");
      return 0;
    end
    for (longint slot = window_first; slot <= latest_slot && slot <= cycle; slot++) begin
      if (window_try(slot, cycle, last, trial, stopped_commits)) begin
        effect_measure(slot, latest_slot, last);
        aligned_stopped_commits = stopped_commits;
        model = trial;
        report_problems();
        window_close();
        return 1;
      end
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n !== 1'b1) begin
      if (!core_in_reset) begin
        core_reset_start_ns = $realtime;
        core_reset_first_cycle = cycle;
        if (window_open)
          window_close();
      end
      core_in_reset = 1'b1;
      core_reset_seen = 1'b1;
      if (trace)
        $display("trace %0d reset, tick %0d symbol %0d", cycle, tick_valid, tick_symbol);
      model.core_reset(cycle);
    end else if (core_reset_seen) begin
      if (core_in_reset) begin
        core_reset_end_ns = $realtime;
        core_reset_done_once = 1'b1;
      end
      core_in_reset = 1'b0;
      if (tick_valid)
        captured_slot[tick_seq] = cycle;
      if (trace && tick_valid)
        $display("trace %0d tick symbol %0d price %0d seq 0x%08h", cycle, tick_symbol, tick_price, tick_seq);
      if (window_open && cycle >= window_first) begin
        tick_input_t input_ports;
        input_ports.valid = tick_valid;
        input_ports.symbol = tick_symbol;
        input_ports.price = tick_price;
        input_ports.seq = tick_seq;
        window_log.push_back(input_ports);
        if (cycle - window_first > 8000) begin
          fail($sformatf("command %0d given at cycle %0d had no visible effect", window_command, window_first));
          window_close();
        end
      end
      model.step(cycle, tick_valid, tick_symbol, tick_price, tick_seq);
      report_problems();
    end
  end

  // trigger monitor
  always @(negedge clk) begin
    if (core_reset_seen && !run_finished)
      check_triggers(cycle);
  end

  function automatic void check_triggers(longint now_cycle);
    trigger_t seen;
    trigger_t want;
    bit seen_valid;
    bit zero_fields;
    bit has_expected;
    bit matched;

    monitored_cycle = now_cycle;
    seen_valid = trig_valid;
    seen.cycle = now_cycle;
    seen.symbol = trig_symbol;
    seen.zscore = trig_zscore;
    seen.seq = trig_seq;
    seen.source = trig_source;
    zero_fields = trig_symbol == 8'd0 && trig_zscore == 16'd0 && trig_seq == 32'd0 && trig_source == 1'b0;

    // outputs before the first reset has acted are not judged
    if (core_in_reset && !core_reset_done_once && now_cycle <= core_reset_first_cycle + 2)
      return;

    // first cycles of a core reset follow the pipeline or are already 0
    while (model.maybe.size() > 0 && model.maybe[0].cycle < now_cycle)
      void'(model.maybe.pop_front());
    if (model.maybe.size() > 0 && model.maybe[0].cycle == now_cycle) begin
      want = model.maybe.pop_front();
      if (!(seen_valid && same_trigger(seen, want)) && !(!seen_valid && zero_fields))
        fail($sformatf("trigger at reset entry: expected %s or nothing, got valid %0d %s",
                       describe(want), seen_valid, describe(seen)));
      return;
    end

    if (!seen_valid && !zero_fields)
      fail($sformatf("trigger fields not 0 while trig_valid is 0: %s", describe(seen)));
    if (seen_valid && stopped_reported_cycle != NEVER && now_cycle > stopped_reported_cycle)
      fail($sformatf("trigger after stopped was reported at cycle %0d: %s", stopped_reported_cycle, describe(seen)));
    if (window_open && seen_valid && now_cycle >= window_first)
      window_observed.push_back(seen);

    while (model.expected.size() > 0 && model.expected[0].cycle < now_cycle) begin
      fail($sformatf("bench: expected trigger left unchecked: %s", describe(model.expected[0])));
      void'(model.expected.pop_front());
    end
    has_expected = model.expected.size() > 0 && model.expected[0].cycle == now_cycle;
    if (has_expected)
      want = model.expected[0];
    matched = has_expected ? (seen_valid && same_trigger(seen, want)) : !seen_valid;

    if (matched) begin
      if (has_expected)
        void'(model.expected.pop_front());
    end else if (window_open && (window_command & COMMAND_LOAD)) begin
      // A load shows LATENCY - 1 slots ahead of its own slot, before a stop or full
      // pass in the same write can show, so its slot is chosen only once every slot
      // up to the first mismatch has reached the trigger ports.
      if (window_settle_from == NEVER)
        window_settle_from = now_cycle;
      if (has_expected)
        void'(model.expected.pop_front());
    end else if (window_open && window_align(now_cycle, now_cycle)) begin
      matched = 1'b1;
    end else begin
      if (has_expected)
        fail($sformatf("trigger mismatch: expected %s, got %s", describe(want),
                       seen_valid ? describe(seen) : "nothing"));
      else
        fail($sformatf("unexpected trigger: %s", describe(seen)));
      if (has_expected)
        void'(model.expected.pop_front());
    end
    if (window_open && window_settle_from != NEVER && now_cycle >= window_settle_from + LATENCY + GROUPS)
      if (!window_align(window_settle_from, now_cycle)) begin
        fail($sformatf("no slot for command %0d explains the triggers seen", window_command));
        window_close();
      end

    if (seen_valid)
      count_trigger(seen);
    if (trace && seen_valid)
      $display("trace %0d trigger %s", now_cycle, describe(seen));
  endfunction

  function automatic void count_trigger(trigger_t seen);
    if (seen.source == 0) begin
      tick_triggers++;
      if (seen.cycle - LATENCY >= rate_first_slot && seen.cycle - LATENCY <= rate_last_slot)
        rate_ticks++;
      if (captured_slot.exists(seen.seq)) begin
        int latency;
        latency = int'(seen.cycle - captured_slot[seen.seq]);
        captured_slot.delete(seen.seq);
        if (measured_latency < 0)
          measured_latency = latency;
        if (latency != measured_latency)
          fail($sformatf("tick latency %0d differs from the first measured %0d", latency, measured_latency));
        if (latency != LATENCY)
          fail($sformatf("tick latency %0d, specified %0d", latency, LATENCY));
        latency_samples++;
      end
    end else begin
      sweep_triggers++;
      if (first_sweep_trigger == NEVER)
        first_sweep_trigger = seen.cycle;
      last_sweep_trigger = seen.cycle;
    end
  endfunction

  // ring side

  typedef struct {
    longint edge_index;
    int kind;
    int data;
    int access;
  } ring_expect_t;

  typedef struct {
    int id;
    bit write;
    int header;
    int address;
    int data;
    longint start;
    longint first_cycle;
    real finalize_ns;
    int outcome;
    bit reset_at_finalize;
    bit header_seen;
    int seen_header;
  } access_t;

  typedef struct {
    bit valid;
    int data;
    int id;
  } ring_word_t;

  typedef struct {
    int id;
    bit write;
    int address;
    int data;
  } ring_request_t;

  bit ring_reset_seen = 1'b0;
  bit ring_in_reset = 1'b0;
  longint ring_ignore_until = NEVER;
  longint ring_edge_cycle [64];
  ring_expect_t ring_expect [64];
  ring_expect_t ring_expect_old [64];
  access_t access_log [int];
  int access_count = 0;

  bit ring_previous_valid = 1'b0;
  bit ring_waiting_idle = 1'b1;
  bit ring_run_acting = 1'b0;
  longint ring_run_start = 0;
  int ring_run_words[$];
  longint ring_last_exec_start = NEVER;

  ring_word_t ring_queue[$];
  ring_request_t request_queue[$];
  int next_request = 1;
  longint request_edge [int];
  int frame_at_edge [longint];
  bit response_done [int];
  bit abandoned [int];
  int response_header [int];
  int response_data [int];
  int noise_percent = 0;
  int noise_junk = 1;
  bit thresholds_open = 1'b0;
  bit dense_gaps = 1'b0;
  bit staging_open = 1'b0;
  bit cut_open = 1'b0;

  initial begin
    for (int index = 0; index < 64; index++) begin
      ring_expect[index].edge_index = NEVER;
      ring_expect[index].kind = EXPECT_ANY;
      ring_expect[index].data = 0;
      ring_expect[index].access = -1;
      ring_expect_old[index] = ring_expect[index];
      ring_edge_cycle[index] = 0;
    end
  end

  function automatic void ring_set(longint edge_index, int kind, int data, int access);
    ring_expect[edge_index & 63].edge_index = edge_index;
    ring_expect[edge_index & 63].kind = kind;
    ring_expect[edge_index & 63].data = data;
    ring_expect[edge_index & 63].access = access;
  endfunction

  function automatic int header_word(int hop, bit done, bit refused, bit write);
    return (hop << 12) | (int'(done) << 11) | (int'(refused) << 10) | (int'(write) << 9);
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_edge(ring_cycle, ring_rst_n !== 1'b1, ring_in_valid === 1'b1, ring_in_data);
  end

  function automatic void ring_edge(longint edge_index, bit reset_low, bit valid, int data);
    ring_edge_cycle[edge_index & 63] = cycle;
    if (reset_low) begin
      if (!ring_in_reset) begin
        for (int offset = 0; offset <= RING_DELAY; offset++) begin
          longint target;
          target = edge_index + offset;
          if (offset <= 2) begin
            if (ring_expect[target & 63].edge_index == target && ring_expect[target & 63].kind != EXPECT_RESET)
              ring_expect_old[target & 63] = ring_expect[target & 63];
            else begin
              ring_expect_old[target & 63].edge_index = target;
              ring_expect_old[target & 63].kind = EXPECT_IDLE;
            end
            ring_set(target, ring_reset_seen ? EXPECT_RESET : EXPECT_ANY, 0, -1);
          end else
            ring_set(target, EXPECT_IDLE, 0, -1);
        end
      end else
        ring_set(edge_index + RING_DELAY, EXPECT_IDLE, 0, -1);
      ring_in_reset = 1'b1;
      ring_reset_seen = 1'b1;
      ring_ignore_until = edge_index + 1;
      ring_previous_valid = 1'b0;
      ring_waiting_idle = 1'b1;
      ring_run_acting = 1'b0;
      ring_run_words.delete();
      ring_last_exec_start = NEVER;
      return;
    end
    if (!ring_reset_seen)
      return;
    ring_in_reset = 1'b0;

    // the ignored edge after ring reset is not the idle cycle that the framer waits for
    if (edge_index <= ring_ignore_until) begin
      ring_set(edge_index + RING_DELAY, EXPECT_IDLE, 0, -1);
      ring_previous_valid = 1'b0;
      return;
    end

    if (valid) begin
      if (!ring_previous_valid) begin
        ring_run_start = edge_index;
        ring_run_acting = !ring_waiting_idle;
        ring_run_words.delete();
      end
      ring_run_words.push_back(data & 'hFFFF);
      ring_set(edge_index + RING_DELAY, EXPECT_WORD, data & 'hFFFF, -1);
    end else begin
      if (ring_previous_valid)
        ring_run_end();
      ring_waiting_idle = 1'b0;
      ring_set(edge_index + RING_DELAY, EXPECT_IDLE, 0, -1);
    end
    ring_previous_valid = valid;
  endfunction

  function automatic void ring_run_end();
    int header;
    if (!ring_run_acting || ring_run_words.size() != 3)
      return;
    header = ring_run_words[0];
    if (header[11])
      return;
    if (header[15:12] != 0) begin
      ring_set(ring_run_start + RING_DELAY, EXPECT_WORD, header - 'h1000, -1);
      return;
    end
    ring_execute(ring_run_start, header, ring_run_words[1], ring_run_words[2]);
  endfunction

  function automatic void ring_execute(longint start, int header, int address, int data);
    access_t entry;
    int command;
    entry.id = frame_at_edge.exists(start) ? frame_at_edge[start] : -1;
    entry.write = header[9];
    entry.header = header;
    entry.address = address;
    entry.data = data;
    entry.start = start;
    entry.first_cycle = ring_edge_cycle[start & 63];
    entry.finalize_ns = $realtime;
    entry.reset_at_finalize = core_in_reset;
    entry.header_seen = 1'b0;
    entry.seen_header = 0;

    if (start - ring_last_exec_start < 8) begin
      entry.outcome = REFUSED;
    end else if (start - ring_last_exec_start < FRAME_SPACING) begin
      fail("bench: frames to this engine spaced between 8 and 15 ring cycles");
      entry.outcome = EITHER;
    end else if (core_in_reset) begin
      entry.outcome = REFUSED;
      ring_last_exec_start = start;
    end else if ($realtime - core_reset_end_ns < FRAME_SPACING * RING_PERIOD_NS) begin
      entry.outcome = EITHER;
      ring_last_exec_start = start;
      if (entry.write && address != ADDR_CONTROL && !(address >= ADDR_STAGE && address < ADDR_STAGE + FACTORS) &&
          !cut_open)
        fail("bench: a table write was sent just after a core reset");
    end else begin
      if (window_open && entry.write)
        fail("bench: a write was sent while a command is pending");
      entry.outcome = model.access(entry.write, address, data, cycle, command) ? REFUSED : SERVED;
      report_problems();
      if (command != COMMAND_NONE)
        window_start(command);
      ring_last_exec_start = start;
    end

    access_log[access_count] = entry;
    ring_set(start + RING_DELAY, EXPECT_HEADER, 0, access_count);
    if (!entry.write)
      ring_set(start + RING_DELAY + 2, EXPECT_READ, 0, access_count);
    access_count++;
  endfunction

  // refusal outcome as it stands when the header leaves
  function automatic int access_outcome(int index);
    access_t entry;
    entry = access_log[index];
    if (entry.reset_at_finalize) begin
      if (core_in_reset || core_reset_end_ns >= entry.finalize_ns + 6.0 * period_ns)
        return REFUSED;
      return EITHER;
    end
    if (core_reset_start_ns > entry.finalize_ns - 2.0 * period_ns)
      return EITHER;
    return entry.outcome;
  endfunction

  function automatic bit read_value_allowed(int index, int value, output string allowed_text);
    access_t entry;
    int values[$];
    longint first;
    longint last;
    entry = access_log[index];
    first = entry.first_cycle - READ_LAG;
    last = ring_edge_cycle[(entry.start + RING_DELAY) & 63];
    model.read_allowed(entry.address, first, last, values);
    if (entry.address == ADDR_STATUS &&
        (window_open || (last >= window_status_from && first <= window_status_until))) begin
      values.push_back(STATE_STOPPED);
      values.push_back(STATE_RUNNING);
      values.push_back(STATE_STOPPING);
    end
    if ((entry.address == ADDR_UPPER || entry.address == ADDR_LOWER) && window_open &&
        (window_command & COMMAND_LOAD))
      values.push_back(window_checkpoint.stage[entry.address == ADDR_UPPER ? 0 : 1]);
    if ((entry.address == ADDR_UPPER || entry.address == ADDR_LOWER) && thresholds_open) begin
      allowed_text = " any";
      return 1;
    end
    if (entry.address >= ADDR_STAGE && entry.address < ADDR_STAGE + FACTORS && staging_open) begin
      allowed_text = " any";
      return 1;
    end
    allowed_text = "";
    foreach (values[position]) begin
      allowed_text = {allowed_text, $sformatf(" 0x%04h", values[position])};
      if (values[position] == value)
        return 1;
    end
    return 0;
  endfunction

  // check one expectation; kind RESET is handled by the caller
  function automatic bit ring_entry_ok(ring_expect_t entry, bit valid, int data, output string want);
    int outcome;
    int base;
    access_t access_entry;
    string allowed_text;
    bit refused_seen;
    want = "";
    case (entry.kind)
      EXPECT_IDLE: begin
        want = "idle";
        return !valid && data == 0;
      end
      EXPECT_WORD: begin
        want = $sformatf("word 0x%04h", entry.data);
        return valid && data == entry.data;
      end
      EXPECT_HEADER: begin
        access_entry = access_log[entry.access];
        outcome = access_outcome(entry.access);
        base = access_entry.header | 'h800;
        want = $sformatf("header 0x%04h", outcome == REFUSED ? base | 'h400 : base);
        if (outcome == EITHER)
          want = {want, " with refused either way"};
        return valid && ((outcome != REFUSED && data == base) || (outcome != SERVED && data == (base | 'h400)));
      end
      EXPECT_READ: begin
        access_entry = access_log[entry.access];
        if (access_entry.header_seen)
          refused_seen = access_entry.seen_header[10];
        else
          refused_seen = access_outcome(entry.access) == REFUSED;
        if (refused_seen) begin
          want = $sformatf("refused read keeping data 0x%04h", access_entry.data);
          return valid && data == access_entry.data;
        end
        if (!valid) begin
          want = $sformatf("read data of 0x%04h", access_entry.address);
          return 0;
        end
        if (read_value_allowed(entry.access, data, allowed_text))
          return 1;
        want = $sformatf("read of 0x%04h, one of%s", access_entry.address, allowed_text);
        return 0;
      end
      default: return 1;
    endcase
  endfunction

  always @(negedge ring_clk) begin
    if (ring_reset_seen && !run_finished) begin
      check_ring(ring_cycle);
      check_overdue();
    end
    drive_ring();
  end

  function automatic void check_ring(longint edge_index);
    ring_expect_t entry;
    string want;
    string want_old;
    bit valid;
    int data;
    bit ok;
    entry = ring_expect[edge_index & 63];
    valid = ring_out_valid;
    data = ring_out_data;
    if (entry.edge_index != edge_index) begin
      fail($sformatf("bench: no ring expectation for edge %0d", edge_index));
      return;
    end
    if (entry.kind == EXPECT_RESET) begin
      ok = (!valid && data == 0) || ring_entry_ok(ring_expect_old[edge_index & 63], valid, data, want_old);
      want = {"idle or ", want_old};
      if (ok)
        entry = ring_expect_old[edge_index & 63];
    end else
      ok = ring_entry_ok(entry, valid, data, want);
    if (!ok)
      fail($sformatf("ring_out at ring edge %0d: expected %s, got valid %0d data 0x%04h", edge_index, want, valid, data));

    // answers for the requester
    if (entry.kind == EXPECT_HEADER && valid) begin
      access_log[entry.access].header_seen = 1'b1;
      access_log[entry.access].seen_header = data;
      if (access_log[entry.access].write && access_log[entry.access].id >= 0)
        answer(access_log[entry.access].id, data, access_log[entry.access].data);
    end
    if (entry.kind == EXPECT_READ && valid) begin
      access_t access_entry;
      access_entry = access_log[entry.access];
      if (access_entry.id >= 0)
        answer(access_entry.id, access_entry.header_seen ? access_entry.seen_header : 0, data);
      if (ok && access_entry.address == ADDR_STATUS && access_entry.header_seen && !access_entry.seen_header[10])
        status_seen(data, ring_edge_cycle[(access_entry.start + RING_DELAY) & 63]);
      if (ok && (access_entry.address == ADDR_UPPER || access_entry.address == ADDR_LOWER) &&
          access_entry.header_seen && !access_entry.seen_header[10])
        threshold_seen(access_entry.address, data, ring_edge_cycle[(access_entry.start + RING_DELAY) & 63]);
      access_log.delete(entry.access);
    end else if (entry.kind == EXPECT_HEADER && access_log.exists(entry.access) && access_log[entry.access].write)
      access_log.delete(entry.access);
  endfunction

  function automatic void answer(int id, int header, int data);
    response_done[id] = 1'b1;
    response_header[id] = header;
    response_data[id] = data;
  endfunction

  // a threshold read after a load, departing at cycle last
  function automatic void threshold_seen(int address, int value, longint last);
    int loaded;
    int held;
    if (!window_open || !(window_command & COMMAND_LOAD) || thresholds_open)
      return;
    loaded = window_checkpoint.stage[address == ADDR_UPPER ? 0 : 1];
    held = window_checkpoint.register_value(window_checkpoint.readable_index(address));
    if (value == loaded) begin
      if (!window_align(last, monitored_cycle)) begin
        fail($sformatf("no slot for command %0d explains the triggers seen", window_command));
        window_close();
      end
    end else if (value == held)
      fail($sformatf("register 0x%04h still read 0x%04h after a load of 0x%04h", address, value, loaded));
  endfunction

  // a STATUS value that the engine reported by departure cycle last
  function automatic void status_seen(int value, longint last);
    if (window_open) begin
      if (((window_command & ~COMMAND_LOAD) == COMMAND_START && value == STATE_RUNNING) ||
          ((window_command & ~COMMAND_LOAD) == COMMAND_STOP && value == STATE_STOPPED)) begin
        if (!window_align(last, monitored_cycle))
          fail($sformatf("no slot for command %0d explains the triggers seen", window_command));
      end
    end
    if (value == STATE_STOPPED && !window_open) begin
      foreach (model.expected[index])
        if (model.expected[index].cycle > last)
          fail($sformatf("STATUS reported stopped at cycle %0d with a trigger due at cycle %0d",
                         last, model.expected[index].cycle));
      foreach (model.compares[index])
        if (model.compares[index].cycle > last)
          fail($sformatf("STATUS reported stopped at cycle %0d with a score compared at cycle %0d",
                         last, model.compares[index].cycle - 1));
      if (stopped_reported_cycle == NEVER)
        stopped_reported_cycle = last;
    end
  endfunction

  function automatic void drive_ring();
    ring_word_t word;
    if (ring_queue.size() == 0 && request_queue.size() > 0)
      expand_request(request_queue.pop_front());
    if (ring_queue.size() > 0) begin
      word = ring_queue.pop_front();
      ring_in_valid = word.valid;
      ring_in_data = word.valid ? word.data[15:0] : 16'd0;
      if (word.id >= 0) begin
        frame_at_edge[ring_cycle + 1] = word.id;
        request_edge[word.id] = ring_cycle + 1;
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 16'd0;
    end
  endfunction

  // ring requests

  function automatic void push_word(bit valid, int data, int id);
    ring_word_t word;
    word.valid = valid;
    word.data = data & 'hFFFF;
    word.id = id;
    ring_queue.push_back(word);
  endfunction

  // the rest of a frame slot: idle, or traffic that this engine only forwards
  function automatic void push_gap(int length);
    int used;
    used = 0;
    if (dense_gaps) begin
      // a frame for another engine or an answer in every four cycles
      while (used + 4 <= length) begin
        push_word(1'b0, 0, -1);
        if (random_chance(70))
          push_word(1'b1, header_word(random_between(1, 15), 1'b0, 1'b0, random_below(2)), -1);
        else
          push_word(1'b1, header_word(random_below(16), 1'b1, random_below(2), random_below(2)), -1);
        push_word(1'b1, random_below(65536), -1);
        push_word(1'b1, random_below(65536), -1);
        used += 4;
      end
    end
    if (random_chance(noise_percent) && !dense_gaps) begin
      int kind;
      int words;
      push_word(1'b0, 0, -1);
      used = 1;
      kind = random_below(noise_junk ? 4 : 2);
      case (kind)
        0: begin
          push_word(1'b1, header_word(random_between(1, 15), 1'b0, 1'b0, random_below(2)), -1);
          push_word(1'b1, random_below(65536), -1);
          push_word(1'b1, random_below(65536), -1);
          used += 3;
        end
        1: begin
          push_word(1'b1, header_word(random_below(16), 1'b1, random_below(2), random_below(2)), -1);
          push_word(1'b1, random_below(65536), -1);
          push_word(1'b1, random_below(65536), -1);
          used += 3;
        end
        2: begin
          words = random_between(1, 2);
          push_word(1'b1, header_word(0, 1'b0, 1'b0, 1'b1), -1);
          if (words == 2)
            push_word(1'b1, ADDR_STAGE + random_below(12), -1);
          used += words;
        end
        default: begin
          words = random_between(4, 5);
          push_word(1'b1, header_word(0, 1'b0, 1'b0, 1'b1), -1);
          push_word(1'b1, ADDR_STAGE + random_below(12), -1);
          for (int index = 2; index < words; index++)
            push_word(1'b1, random_below(65536), -1);
          used += words;
        end
      endcase
    end
    while (used < length) begin
      push_word(1'b0, 0, -1);
      used++;
    end
  endfunction

  function automatic void expand_request(ring_request_t request);
    push_word(1'b1, header_word(0, 1'b0, 1'b0, request.write), request.id);
    push_word(1'b1, request.address, -1);
    push_word(1'b1, request.data, -1);
    push_gap(FRAME_SPACING - 3);
  endfunction

  function automatic int ring_post(bit write, int address, int data);
    ring_request_t request;
    request.id = next_request++;
    request.write = write;
    request.address = address;
    request.data = data;
    request_queue.push_back(request);
    return request.id;
  endfunction

  // a request whose answer is overdue is failed here, once for all requesters
  function automatic void check_overdue();
    foreach (request_edge[id])
      if (!response_done.exists(id) && !abandoned.exists(id) && ring_cycle > request_edge[id] + RING_DELAY + 10) begin
        fail($sformatf("no answer to ring request %0d sent at ring edge %0d", id, request_edge[id]));
        answer(id, header_word(0, 1'b1, 1'b1, 1'b0), 0);
      end
  endfunction

  // the frame will be lost to a ring reset
  function automatic void abandon(int id);
    abandoned[id] = 1'b1;
  endfunction

  task automatic ring_wait(int id, output int header, output int data);
    while (!response_done.exists(id))
      @(negedge ring_clk);
    header = response_header[id];
    data = response_data[id];
    request_edge.delete(id);
    response_done.delete(id);
  endtask

  task automatic ring_access(bit write, int address, int data, output bit refused, output int value);
    int id;
    int header;
    id = ring_post(write, address, data);
    ring_wait(id, header, value);
    refused = header[10];
  endtask

  task automatic write_register(int address, int data);
    bit refused;
    int value;
    ring_access(1'b1, address, data, refused, value);
    if (refused)
      fail($sformatf("write of 0x%04h to 0x%04h refused", data & 'hFFFF, address));
  endtask

  task automatic write_refused(int address, int data);
    bit refused;
    int value;
    ring_access(1'b1, address, data, refused, value);
    if (!refused)
      fail($sformatf("write of 0x%04h to 0x%04h was not refused", data & 'hFFFF, address));
  endtask

  task automatic read_register(int address, output int value);
    bit refused;
    ring_access(1'b0, address, 'h5A5A, refused, value);
    if (refused)
      fail($sformatf("read of 0x%04h refused", address));
  endtask

  task automatic read_refused(int address);
    bit refused;
    int value;
    ring_access(1'b0, address, 'h1234, refused, value);
    if (!refused)
      fail($sformatf("read of 0x%04h was not refused", address));
  endtask

  task automatic read_expect(int address, int want);
    int value;
    read_register(address, value);
    check_equal($sformatf("register 0x%04h", address), value, want);
  endtask

  task automatic write_stage(int index, int value);
    if (model.stage[index] != (value & 'hFFFF))
      write_register(ADDR_STAGE + index, value & 'hFFFF);
  endtask

  task automatic table_write(int table_number, int row);
    write_register(ADDR_TABLE_WRITE, (table_number << 12) | row);
  endtask

  task automatic ring_idle(int count);
    repeat (count)
      @(negedge ring_clk);
  endtask

  task automatic ring_drain();
    while (ring_queue.size() > 0 || request_queue.size() > 0)
      @(negedge ring_clk);
    ring_idle(RING_DELAY + 4);
  endtask

  // engine commands

  task automatic wait_status(int want);
    int value;
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_register(ADDR_STATUS, value);
      if (value == want)
        return;
    end
    fail($sformatf("STATUS never read %0d", want));
  endtask

  task automatic engine_start(int extra);
    write_register(ADDR_CONTROL, CONTROL_START | extra);
    wait_status(STATE_RUNNING);
    if (window_open)
      fail("start was not aligned");
  endtask

  task automatic engine_stop();
    write_register(ADDR_CONTROL, CONTROL_STOP);
    wait_status(STATE_STOPPED);
    if (window_open)
      fail("stop was not aligned");
  endtask

  task automatic set_thresholds(int upper, int lower);
    write_register(ADDR_UPPER, upper & 'hFFFF);
    write_register(ADDR_LOWER, lower & 'hFFFF);
  endtask

  // ticks

  longint reference [SYMBOLS];
  bit want_tick [SYMBOLS];
  bit want_trigger [SYMBOLS];
  int want_volatility [SYMBOLS];
  int want_cumulative [SYMBOLS];
  int want_count [SYMBOLS];
  int active = SYMBOLS;
  longint next_seq = 64'h0000_1000;
  int spread_ppm = 3000;
  int jump_percent = 0;

  task automatic clk_idle(int count);
    repeat (count)
      @(negedge clk);
  endtask

  function automatic longint take_seq();
    next_seq = (next_seq + 1 + random_below(3)) & 64'hFFFF_FFFF;
    return next_seq;
  endfunction

  function automatic longint price_for(int symbol);
    longint base;
    longint move;
    longint price;
    base = model.last_price[symbol];
    if (base < 16400 || base > 64'h7FFF_FFFF)
      base = reference[symbol];
    move = base * random_between(-spread_ppm, spread_ppm) / 1000000;
    if (random_chance(jump_percent))
      move = base * random_between(-300000, 300000) / 1000000;
    price = base + move;
    if (price < 16400)
      price = 16400;
    return price & 64'hFFFF_FFFF;
  endfunction

  // present a tick for the next edge and return at the negedge after it
  task automatic tick_with(int symbol, longint price, longint seq);
    tick_valid = 1'b1;
    tick_symbol = symbol[7:0];
    tick_price = price[31:0];
    tick_seq = seq[31:0];
    @(posedge clk);
    @(negedge clk);
    tick_valid = 1'b0;
    tick_symbol = 8'd0;
    tick_price = 32'd0;
    tick_seq = 32'd0;
  endtask

  task automatic tick(int symbol);
    tick_with(symbol, price_for(symbol), take_seq());
  endtask

  task automatic tick_then_idle(int symbol, int gap);
    tick(symbol);
    if (gap > 1)
      clk_idle(gap - 1);
  endtask

  function automatic bit sweep_done();
    return model.credit == 0 && !model.armed && !model.token_live && !model.triggers_pending();
  endfunction

  task automatic wait_sweep_done();
    int waited;
    waited = 0;
    while (!sweep_done()) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        fail("the sweep did not finish");
        return;
      end
    end
    clk_idle(4);
  endtask

  task automatic wait_triggers_out();
    int waited;
    waited = 0;
    while (model.triggers_pending() || model.token_live) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        fail("triggers still pending");
        return;
      end
    end
    clk_idle(2);
  endtask

  // table loading

  function automatic int random_weight();
    if (random_chance(3))
      return random_chance(50) ? 'h7FFF : -'h8000;
    return random_between(-20000, 20000);
  endfunction

  // symbols from active on are disabled and share one scale row, so they load
  // with one frame each
  function automatic void configure_symbols(int tick_percent, int trigger_percent, int group, int count);
    longint group_price;
    int group_volatility;
    active = count;
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      if (symbol % group == 0) begin
        group_price = longint'(random_between(20000, 2000000)) * longint'(random_between(1, 5));
        group_volatility = random_between('h0100, 'h3000);
      end
      reference[symbol] = symbol < active ? group_price : 1000000;
      want_volatility[symbol] = symbol < active ? group_volatility : 'h0100;
      want_tick[symbol] = symbol < active && random_chance(tick_percent);
      want_trigger[symbol] = symbol < active && random_chance(trigger_percent);
      want_cumulative[symbol] = 0;
      want_count[symbol] = 0;
    end
  endfunction

  function automatic int random_symbol();
    return random_below(active);
  endfunction

  task automatic load_scales(int first, int last);
    for (int row = first; row <= last; row++) begin
      write_stage(0, reciprocal_of(reference[row]));
      write_stage(1, want_volatility[row]);
      write_stage(2, {want_trigger[row], want_tick[row]});
      table_write(TABLE_SCALES, row);
    end
  endtask

  task automatic load_state(int first, int last);
    for (int row = first; row <= last; row++) begin
      write_stage(0, int'(reference[row] & 'hFFFF));
      write_stage(1, int'((reference[row] >> 16) & 'hFFFF));
      write_stage(2, want_cumulative[row]);
      write_stage(3, want_count[row]);
      table_write(TABLE_STATE, row);
    end
  endtask

  // weight row r and loading row (first + last - r) share one staging row,
  // and one staging word changes per row
  task automatic load_factors(int first, int last);
    for (int factor = 0; factor < FACTORS; factor++)
      write_stage(factor, random_weight());
    for (int row = first; row <= last; row++) begin
      write_stage((row * 5) % FACTORS, random_weight());
      table_write(TABLE_WEIGHTS, row);
      table_write(TABLE_LOADINGS, first + last - row);
    end
  endtask

  task automatic load_all();
    load_factors(0, active - 1);
    load_scales(0, SYMBOLS - 1);
    load_state(0, active - 1);
  endtask

  // resets

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    clk_idle(length);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_idle(length);
    ring_rst_n = 1'b1;
  endtask

  // from the first edge sampled high: an idle cycle, then the queue again
  task automatic ring_restart();
    @(posedge ring_clk);
    #1;
    ring_queue.delete();
    push_word(1'b0, 0, -1);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    while (ring_cycle < 3)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_idle(2);
    @(negedge clk);
    rst_n = 1'b1;
    clk_idle(8);
    ring_idle(FRAME_SPACING + 2);
  endtask

  // reload rows whose write-back a core reset may have cut off
  task automatic reload_unknown_state();
    for (int row = 0; row < SYMBOLS; row++)
      if (model.state_unknown[row] && want_tick[row]) begin
        if (trace)
          $display("trace reload of symbol %0d", row);
        load_state_row_as(row, reference[row], 0, 0);
      end
  endtask

  task automatic load_state_row_as(int row, longint price, int cumulative, int count);
    write_stage(0, int'(price & 'hFFFF));
    write_stage(1, int'((price >> 16) & 'hFFFF));
    write_stage(2, cumulative & 'hFFFF);
    write_stage(3, count & 'hFFFF);
    table_write(TABLE_STATE, row);
  endtask

  // arithmetic unit checks

  task automatic unit_checks();
    nutmeg_fre_model sample;
    int zscore;
    bit fires;

    // rounding
    check_equal("rhe(5, 1)", round_half_even(5, 1), 2);
    check_equal("rhe(7, 1)", round_half_even(7, 1), 4);
    check_equal("rhe(-5, 1)", round_half_even(-5, 1), -2);
    check_equal("rhe(-3, 2)", round_half_even(-3, 2), -1);

    // return ties and saturation with a reciprocal of 2^13
    check_equal("return tie 0.5", return_of(1, 8192), 0);
    check_equal("return tie 1.5", return_of(3, 8192), 2);
    check_equal("return tie 2.5", return_of(5, 8192), 2);
    check_equal("return tie -0.5", return_of(-1, 8192), 0);
    check_equal("return tie -1.5", return_of(-3, 8192), -2);
    check_equal("return tie -2.5", return_of(-5, 8192), -2);
    check_equal("return saturates high", return_of(1000000, 65472), 32767);
    check_equal("return saturates low", return_of(-1000000, 65472), -32768);
    check_equal("return of a full-scale change", return_of(64'hFFFF_FFFF, 65535), 32767);
    check_equal("return of a full-scale fall", return_of(-64'hFFFF_FFFF, 65535), -32768);

    // references
    check_equal("reciprocal of $1.6385", reciprocal_of(16385), 65532);
    check_equal("reciprocal of $1.64", reciprocal_of(16400), 65472);
    check_equal("reciprocal of $5", reciprocal_of(50000), 21475);
    check_equal("reciprocal of $100", reciprocal_of(1000000), 1074);
    check_equal("reciprocal of $1,000", reciprocal_of(10000000), 107);
    check_equal("one unit at $1.64", return_of(1, 65472), 4);
    check_equal("$1 at $1,000", return_of(10000, 107), 65);
    check_equal("$1 at $100", return_of(10000, 1074), 656);

    // cumulative and accumulator saturation
    check_equal("cumulative saturates high", narrow(32000 + 1000, 0, 16), 32767);
    check_equal("cumulative saturates low", narrow(-32000 - 1000, 0, 16), -32768);
    check_equal("accumulator saturates high", narrow((longint'(1) << 39) - 10 + 100, 0, 40), (longint'(1) << 39) - 1);
    check_equal("accumulator saturates low", narrow(-(longint'(1) << 39) - 1, 0, 40), -(longint'(1) << 39));

    // snapshot
    check_equal("snapshot tie 0.5", snapshot_of(1 << 13), 0);
    check_equal("snapshot tie 1.5", snapshot_of(3 << 13), 2);
    check_equal("snapshot tie -0.5", snapshot_of(-(1 << 13)), 0);
    check_equal("snapshot tie -1.5", snapshot_of(-(3 << 13)), -2);
    check_equal("snapshot saturates high", snapshot_of(longint'(1) << 29), 32767);
    check_equal("snapshot saturates low", snapshot_of(-(longint'(1) << 29) - (1 << 14)), -32768);

    // factor term and residual
    check_equal("factor term tie 2.5", factor_term_of(5 << 13), 2);
    check_equal("factor term tie -2.5", factor_term_of(-(5 << 13)), -2);
    check_equal("factor term saturates", factor_term_of(805306368), 32767);
    check_equal("cumulative 0.25 less factor sum 0.75", residual_of(16384, factor_term_of(805306368)) & 'hFFFF, 'hC001);
    check_equal("residual saturates high", residual_of(32767, -32768), 32767);
    check_equal("residual saturates low", residual_of(-32768, 32767), -32768);

    // z-score, including inverse volatility above 128.0
    check_equal("z tie 0.5", zscore_of(1, 2048), 0);
    check_equal("z tie 1.5", zscore_of(3, 2048), 2);
    check_equal("z tie -0.5", zscore_of(-1, 2048), 0);
    check_equal("z tie -1.5", zscore_of(-3, 2048), -2);
    check_equal("z at volatility 128.5", zscore_of(256, 'h8080), 2056);
    check_equal("z at volatility 128.5, negative", zscore_of(-256, 'h8080), -2056);
    check_equal("z at volatility 255.996", zscore_of(100, 'hFFFF), 1600);
    check_equal("z saturates high", zscore_of(32767, 'hFFFF), 32767);
    check_equal("z saturates low", zscore_of(-32768, 'hFFFF), -32768);

    // a tick through the model
    sample = new();
    sample.reciprocal[7] = 1074;
    sample.inverse_volatility[7] = 'h0200;
    sample.tick_enable[7] = 1'b1;
    sample.trigger_enable[7] = 1'b1;
    sample.last_price[7] = 1000000;
    sample.state_unknown[7] = 1'b0;
    sample.weight[7][0] = 'h4000;
    sample.loading[7][0] = 'h2000;
    sample.upper = 0;
    sample.lower = 0;
    sample.state = STATE_RUNNING;
    sample.step(100, 1'b1, 7, 1010000, 'h55);
    check_equal("model return into cumulative", sample.cumulative[7], 656);
    check_equal("model accumulator", sample.accumulator[0], 656 * 'h4000);
    // f = 656, s = 656 * 0x2000, p = 328, e = 328, z = 328 * 512 / 4096 = 41
    check_equal("model score count", sample.compares.size(), 1);
    if (sample.compares.size() == 1) begin
      check_equal("model trigger cycle", sample.compares[0].cycle, 100 + LATENCY);
      check_equal("model trigger zscore", sample.compares[0].zscore, 41);
    end

    // a load at slot s judges the score of slot s - (LATENCY - 1), not that of slot s - LATENCY
    for (int offset = LATENCY - 1; offset <= LATENCY; offset++) begin
      nutmeg_fre_model loaded;
      loaded = sample.copy();
      loaded.upper = 'h7FFF;
      loaded.lower = -'h8000;
      loaded.stage[0] = 41;
      loaded.stage[1] = 'h8000;
      for (longint slot = 101; slot <= 100 + LATENCY; slot++) begin
        if (slot == 100 + offset)
          loaded.apply_command(COMMAND_LOAD, slot);
        loaded.step(slot, 1'b0, 0, 0, 0);
      end
      check_equal($sformatf("triggers of a load %0d slots after the score", offset), loaded.expected.size(),
                  offset == LATENCY - 1);
    end
    sample.score(7, zscore, fires);
    check_equal("model rescore", zscore, 41);

    // scheduler: a token in the next slot is cancelled and retried
    sample.credit = 4;
    sample.step(101, 1'b0, 0, 0, 0);
    check_equal("no token right after a tick", sample.token_live, 0);
    sample.step(102, 1'b0, 0, 0, 0);
    check_equal("token issued", sample.token_live, 1);
    sample.step(103, 1'b1, 7, 1010000, 'h56);
    check_equal("token cancelled", sample.token_live, 0);
    check_equal("member kept", sample.member, 0);
    check_equal("credit after the cancelling tick", sample.credit, 6);
    sample.step(104, 1'b0, 0, 0, 0);
    check_equal("no token a slot after the tick", sample.token_live, 0);
    sample.step(105, 1'b0, 0, 0, 0);
    sample.step(106, 1'b0, 0, 0, 0);
    check_equal("token retried and committed", sample.member, 1);
    check_equal("credit after commit", sample.credit, 5);
    if (errors != 0)
      $display("ERROR unit checks of the model failed");
  endtask

  // figures

  task automatic figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endtask

  // tests

  task automatic test_workload();
    int ticks;
    int credit_before;
    int credit_after;
    int sweeps_before;
    int sweeps_after;
    int member_before;
    int member_after;
    real window_start_ns;
    real window_end_ns;

    configure_symbols(100, 100, 8, 64);
    noise_percent = 20;
    load_all();
    set_thresholds(0, 0);
    engine_start(0);

    ticks = 1800;
    window_start_ns = 0.0;
    window_end_ns = 0.0;
    fork
      begin
        @(negedge clk);
        for (int index = 0; index < ticks; index++) begin
          if (index == 200) begin
            window_start_ns = $realtime;
            rate_first_slot = cycle + 1;
          end
          tick_then_idle(random_symbol(), GROUPS);
        end
        window_end_ns = $realtime;
        rate_last_slot = cycle;
      end
      begin
        while (model.tick_count < 400)
          @(negedge ring_clk);
        read_register(ADDR_CREDIT, credit_before);
        read_register(ADDR_SWEEP_COUNT, sweeps_before);
        read_register(ADDR_SWEEP_MEMBER, member_before);
        read_expect(ADDR_STATUS, STATE_RUNNING);
        while (model.tick_count < 1500)
          @(negedge ring_clk);
        read_register(ADDR_CREDIT, credit_after);
        read_register(ADDR_SWEEP_COUNT, sweeps_after);
        read_register(ADDR_SWEEP_MEMBER, member_after);
      end
    join

    // credit is full and untouched, and the sweep had no slot
    check_equal("CREDIT at full rate, before", credit_before, FULL_CREDIT);
    check_equal("CREDIT at full rate, after", credit_after, FULL_CREDIT);
    check_equal("SWEEP_COUNT at full rate", sweeps_after, sweeps_before);
    check_equal("SWEEP_MEMBER at full rate", member_after, member_before);

    // ticks captured in the window, counted from their triggers, over the window's clk time
    clk_idle(LATENCY + 2);
    figure("lanes", LANES);
    figure("mticks_per_s", 1000.0 * rate_ticks / ((rate_last_slot - rate_first_slot + 1) * period_ns));
    figure("latency_cycles", measured_latency);
    figure("workload_start_ns", window_start_ns);
    figure("workload_end_ns", window_end_ns);
    if (latency_samples < ticks)
      fail($sformatf("only %0d of %0d ticks gave a measured latency", latency_samples, ticks));

    wait_sweep_done();
    read_expect(ADDR_CREDIT, 0);
    read_expect(ADDR_TICK_COUNT, ticks);
    read_expect(ADDR_DROP_COUNT, 0);
    // seven members before the refill, then the full pass
    read_expect(ADDR_SWEEP_COUNT, QUIET_SLOTS / GROUPS - 1 + FULL_CREDIT);
    read_register(ADDR_TRIGGER_COUNT, credit_after);
    read_register(ADDR_LAST_SEQ_LO, credit_after);
    read_register(ADDR_LAST_SEQ_HI, credit_after);
    engine_stop();
  endtask

  task automatic test_quarter();
    int ticks;
    real window_start_ns;
    real window_end_ns;
    int value;

    configure_symbols(100, 100, 8, 64);
    load_all();
    set_thresholds('h0800, -'h0800);
    engine_start(0);

    ticks = 700;
    @(negedge clk);
    for (int index = 0; index < ticks; index++) begin
      if (index == 40)
        window_start_ns = $realtime;
      tick_then_idle(random_symbol(), 4 * GROUPS);
      if (index == 40)
        check_equal("credit with no backlog", model.credit, 0);
    end
    window_end_ns = $realtime;
    figure("quarter_start_ns", window_start_ns);
    figure("quarter_end_ns", window_end_ns);

    // two members a tick, so no backlog builds up
    read_register(ADDR_SWEEP_COUNT, value);
    wait_sweep_done();
    read_expect(ADDR_SWEEP_COUNT, (2 * ticks + FULL_CREDIT) & 'hFFFF);
    read_expect(ADDR_TICK_COUNT, ticks);
    read_expect(ADDR_CREDIT, 0);
    engine_stop();
  endtask

  task automatic test_idle();
    real window_start_ns;

    configure_symbols(0, 0, 8, 16);
    for (int symbol = 0; symbol < 16; symbol++) begin
      want_tick[symbol] = 1'b1;
      want_trigger[symbol] = 1'b1;
    end
    load_scales(0, SYMBOLS - 1);
    load_factors(0, 15);
    load_state(0, 15);
    set_thresholds('h0400, -'h0400);
    engine_start(0);

    // a short burst, then the pass that follows it
    @(negedge clk);
    for (int index = 0; index < 40; index++)
      tick_then_idle(random_below(16), random_between(2, 6));
    wait_sweep_done();
    read_expect(ADDR_CREDIT, 0);
    read_expect(ADDR_STATUS, STATE_RUNNING);
    ring_drain();

    window_start_ns = $realtime;
    clk_idle(3000);
    figure("idle_start_ns", window_start_ns);
    figure("idle_end_ns", $realtime);
    if (model.triggers_pending() || model.credit != 0)
      fail("the idle window was not idle");
    read_expect(ADDR_TICK_COUNT, 40);
    engine_stop();
  endtask

  task automatic test_sweep();
    int value;
    int in_flight_stops;
    int pinned_starts;
    int quiet_starts;

    configure_symbols(100, 100, 8, SYMBOLS);
    load_all();
    set_thresholds(0, 0);

    // a full pass ordered while stopped, used from start
    write_register(ADDR_CONTROL, CONTROL_FULL_PASS | CONTROL_START);
    wait_status(STATE_RUNNING);
    while (sweep_triggers < FULL_CREDIT)
      @(negedge clk);
    figure("sweep_cycles", last_sweep_trigger - first_sweep_trigger + GROUPS);
    check_equal("sweep triggers", sweep_triggers, FULL_CREDIT);
    clk_idle(8);
    read_expect(ADDR_CREDIT, 0);
    read_expect(ADDR_SWEEP_MEMBER, 0);
    read_expect(ADDR_SWEEP_COUNT, FULL_CREDIT);
    read_expect(ADDR_TRIGGER_COUNT, FULL_CREDIT);
    read_expect(ADDR_TICK_COUNT, 0);
    read_expect(ADDR_LAST_SEQ_LO, 0);

    // a full pass while running, with ticks among the tokens
    write_register(ADDR_CONTROL, CONTROL_FULL_PASS);
    while (window_open)
      @(negedge clk);
    for (int index = 0; index < 60; index++)
      tick_then_idle(random_below(64), random_between(3, 12));
    wait_sweep_done();
    read_expect(ADDR_CREDIT, 0);
    read_register(ADDR_SWEEP_MEMBER, value);
    read_register(ADDR_SWEEP_COUNT, value);
    read_expect(ADDR_TICK_COUNT, 60);
    engine_stop();

    // a pass with one credit a tick and no refill left over
    write_register(ADDR_SWEEP_CREDIT, 1);
    read_expect(ADDR_SWEEP_CREDIT, 1);
    write_register(ADDR_CONTROL, CONTROL_FULL_PASS);
    read_expect(ADDR_CREDIT, FULL_CREDIT);
    write_register(ADDR_SWEEP_CREDIT, 0);
    engine_start(0);
    while (model.credit > 100)
      @(negedge clk);
    for (int index = 0; index < 30; index++)
      tick_then_idle(random_symbol(), random_between(2, 5));
    wait_sweep_done();
    engine_stop();
    read_expect(ADDR_CREDIT, 0);
    read_expect(ADDR_SWEEP_CREDIT, 0);

    // Stops against ticks three cadences apart with two credits a tick, so that
    // the credit stays at 2 or less and a stop can find a token in flight. A
    // start on a credit of 1 or 2 with the refill armed issues a token in its
    // own slot, which fixes that slot, and the first token after the refill
    // then shows where the quiet count ended. A quiet count above 0 at the stop
    // also shows whether the start restarted it.
    write_register(ADDR_SWEEP_CREDIT, 2);
    in_flight_stops = 0;
    pinned_starts = 0;
    quiet_starts = 0;
    for (int attempt = 0; attempt < 40 && (in_flight_stops < 2 || pinned_starts < 2 || quiet_starts < 1);
         attempt++) begin
      bit pinned;
      bit stopping;
      pinned = model.credit > 0 && model.credit < QUIET_SLOTS / GROUPS && model.armed;
      if (pinned) begin
        pinned_starts++;
        if (model.quiet > 0)
          quiet_starts++;
      end
      engine_start(0);
      wait_sweep_done();
      stopping = 1'b0;
      fork
        begin
          @(negedge clk);
          while (!stopping || model.state != STATE_STOPPED || window_open)
            tick_then_idle(random_symbol(), 3 * GROUPS);
        end
        begin
          ring_idle(random_between(1, 9));
          stopping = 1'b1;
          engine_stop();
        end
      join
      if (aligned_stopped_commits > 0)
        in_flight_stops++;
      read_register(ADDR_CREDIT, value);
      read_register(ADDR_SWEEP_MEMBER, value);
      read_register(ADDR_SWEEP_COUNT, value);
    end
    if (in_flight_stops < 2)
      fail($sformatf("%0d stops committed a token once stopping, 2 wanted", in_flight_stops));
    if (pinned_starts < 2 || quiet_starts < 1)
      fail($sformatf("%0d starts on a small credit with the refill armed, %0d of them after quiet slots; 2 and 1 wanted",
                     pinned_starts, quiet_starts));
    $display("sweep: %0d stops committed a token once stopping, %0d starts on a small credit, %0d after quiet slots",
             in_flight_stops, pinned_starts, quiet_starts);
  endtask

  // same-symbol ticks and ticks against sweep tokens
  task automatic test_hazards();
    int value;
    int sweeps;
    int symbol;
    int other;

    configure_symbols(100, 100, 4, 64);
    for (int row = 56; row < 64; row++)
      want_tick[row] = 1'b0;
    load_all();
    set_thresholds(0, 0);
    engine_start(0);
    @(negedge clk);

    // one symbol twice, one to eight cycles apart
    for (int gap = 1; gap <= 8; gap++) begin
      symbol = random_below(56);
      tick_then_idle(symbol, gap);
      tick_then_idle(symbol, 40);
    end

    // chains of one symbol at the cadence, interleaved pairs, and three cycles
    symbol = random_below(56);
    other = random_below(56);
    for (int index = 0; index < 5; index++)
      tick_then_idle(symbol, GROUPS);
    clk_idle(40);
    for (int index = 0; index < 6; index++)
      tick_then_idle(index % 2 ? other : symbol, GROUPS);
    clk_idle(40);
    for (int index = 0; index < 6; index++)
      tick_then_idle(index % 3 == 2 ? other : symbol, 3);
    clk_idle(40);
    tick_then_idle(symbol, 1);
    tick_then_idle(symbol, 1);
    tick_then_idle(symbol, 40);
    wait_sweep_done();

    // tokens: a full pass, then ticks placed against the token slots
    write_register(ADDR_CONTROL, CONTROL_FULL_PASS);
    while (window_open)
      @(negedge clk);
    for (int index = 0; index < 64; index++) begin
      int kind;
      int member;
      while (!model.token_possible(cycle + 1) || model.member >= 56)
        @(negedge clk);
      member = model.member;
      kind = index % 8;
      case (kind)
        // the tick takes the slot where the token would be issued
        0: tick_then_idle(member, 4);
        // the token is issued and the member ticks in the next slot, cancelling it
        1: begin
          clk_idle(1);
          tick_then_idle(member, 5);
        end
        // another symbol cancels the token
        2: begin
          clk_idle(1);
          tick_then_idle((member + 17) % 56, 5);
        end
        // the member ticks right after its token committed
        3: begin
          clk_idle(2);
          tick_then_idle(member, 5);
        end
        // the member ticks a slot before the token of the member after it
        4: begin
          tick_then_idle((member + 1) % 56, 1);
          tick_then_idle((member + 1) % 56, 6);
        end
        // a tick with its enable clear still takes the slot and cancels
        5: begin
          clk_idle(1);
          tick_then_idle(56 + random_below(8), 5);
        end
        // the member ticks while its write-back is in flight for the next token
        6: begin
          tick_then_idle(member, GROUPS);
          tick_then_idle(member, 3);
        end
        default: clk_idle(random_between(1, 6));
      endcase
    end

    // three cycles apart no token survives
    wait_sweep_done();
    value = model.tick_count;
    write_register(ADDR_CONTROL, CONTROL_FULL_PASS);
    while (window_open)
      @(negedge clk);
    fork
      begin
        for (int index = 0; index < 1200; index++)
          tick_then_idle(random_below(56), 3);
      end
      begin
        while (model.tick_count < value + 40)
          @(negedge ring_clk);
        read_register(ADDR_SWEEP_COUNT, sweeps);
        read_register(ADDR_SWEEP_MEMBER, value);
        ring_idle(100);
        read_expect(ADDR_SWEEP_COUNT, sweeps);
        read_expect(ADDR_SWEEP_MEMBER, value);
        read_expect(ADDR_CREDIT, FULL_CREDIT);
      end
    join
    wait_sweep_done();
    engine_stop();
    read_register(ADDR_TICK_COUNT, value);
    read_register(ADDR_DROP_COUNT, value);
    read_register(ADDR_TRIGGER_COUNT, value);
    read_register(ADDR_SWEEP_COUNT, value);
  endtask

  // stop under load, refusals while running, writes once stopped
  task automatic test_stop();
    int value;
    bit stopping;
    int drops;

    configure_symbols(100, 100, 8, 64);
    load_all();
    set_thresholds(0, 0);
    engine_start(0);

    stopping = 1'b0;
    fork
      begin
        @(negedge clk);
        while (!stopping || model.state != STATE_STOPPED || window_open)
          tick_then_idle(random_symbol(), GROUPS);
        for (int index = 0; index < 20; index++)
          tick_then_idle(random_symbol(), GROUPS);
      end
      begin
        while (model.tick_count < 300)
          @(negedge ring_clk);
        read_expect(ADDR_CREDIT, FULL_CREDIT);
        read_expect(ADDR_STATUS, STATE_RUNNING);
        read_register(ADDR_TICK_COUNT, value);
        read_register(ADDR_LAST_SEQ_LO, value);

        // stopped-only accesses are refused while running
        write_refused(ADDR_TABLE_WRITE, (TABLE_WEIGHTS << 12) | 5);
        write_refused(ADDR_TABLE_READ, (TABLE_SCALES << 12) | 5);
        write_refused(ADDR_UPPER, 'h1000);
        write_refused(ADDR_LOWER, 'hF000);
        write_refused(ADDR_SWEEP_CREDIT, 1);
        write_refused(ADDR_ACC_WRITE, 3);
        write_refused(ADDR_ACC_READ, 3);
        write_refused(ADDR_CONTROL, CONTROL_CLEAR);
        write_refused(ADDR_CONTROL, CONTROL_CLEAR | CONTROL_FULL_PASS);
        write_refused(ADDR_CONTROL, CONTROL_START | CONTROL_STOP);
        read_expect(ADDR_STATUS, STATE_RUNNING);
        for (int index = 0; index < 4; index++)
          read_expect(ADDR_STAGE + index, model.stage[index]);
        write_register(ADDR_CONTROL, CONTROL_START);
        write_register(ADDR_STAGE + 4, 'hBEEF);
        read_expect(ADDR_STAGE + 4, 'hBEEF);
        read_expect(ADDR_UPPER, 0);
        read_expect(ADDR_SWEEP_CREDIT, 2);

        // stop with ticks at full rate and a saturated credit
        stopping = 1'b1;
        write_register(ADDR_CONTROL, CONTROL_STOP);
        wait_status(STATE_STOPPED);
      end
    join
    clk_idle(LATENCY + 4);

    read_expect(ADDR_STATUS, STATE_STOPPED);
    read_expect(ADDR_CREDIT, FULL_CREDIT);
    read_register(ADDR_DROP_COUNT, drops);
    if (drops < 20)
      fail($sformatf("DROP_COUNT %0d after ticks while stopping and stopped", drops));
    read_register(ADDR_TICK_COUNT, value);
    read_register(ADDR_TRIGGER_COUNT, value);
    read_register(ADDR_LAST_SEQ_HI, value);

    // the weight row whose write was refused while running
    write_register(ADDR_TABLE_READ, (TABLE_WEIGHTS << 12) | 5);
    for (int factor = 0; factor < FACTORS; factor++)
      read_expect(ADDR_STAGE + factor, model.stage[factor]);

    // table writes and readback once stopped
    for (int factor = 0; factor < FACTORS; factor++)
      write_stage(factor, random_weight());
    table_write(TABLE_WEIGHTS, 77);
    table_write(TABLE_LOADINGS, 78);
    for (int factor = 0; factor < FACTORS; factor++)
      write_stage(factor, 0);
    write_register(ADDR_TABLE_READ, (TABLE_WEIGHTS << 12) | 77);
    for (int factor = 0; factor < FACTORS; factor++)
      read_expect(ADDR_STAGE + factor, model.weight[77][factor] & 'hFFFF);
    write_register(ADDR_TABLE_READ, (TABLE_STATE << 12) | 9);
    for (int index = 0; index < 4; index++)
      read_expect(ADDR_STAGE + index, model.stage[index]);
    write_register(ADDR_TABLE_READ, (TABLE_SCALES << 12) | 200);
    for (int index = 0; index < 3; index++)
      read_expect(ADDR_STAGE + index, model.stage[index]);
    write_register(ADDR_ACC_READ, 5);
    for (int index = 0; index < 3; index++)
      read_expect(ADDR_STAGE + index, model.stage[index]);

    // credit register limits
    write_refused(ADDR_SWEEP_CREDIT, 3);
    read_expect(ADDR_SWEEP_CREDIT, 2);
    write_register(ADDR_SWEEP_CREDIT, 1);
    read_expect(ADDR_SWEEP_CREDIT, 1);

    // ticks while stopped are counted
    @(negedge clk);
    for (int index = 0; index < 7; index++)
      tick_then_idle(random_symbol(), random_between(1, 3));
    clk_idle(10);
    read_expect(ADDR_DROP_COUNT, (drops + 7) & 'hFFFF);

    // a core reset ends the day; the engine comes back stopped and clear
    core_reset(4);
    clk_idle(20);
    ring_idle(FRAME_SPACING + 2);
    read_expect(ADDR_STATUS, STATE_STOPPED);
    read_expect(ADDR_CREDIT, 0);
    read_expect(ADDR_SWEEP_CREDIT, 2);
    read_expect(ADDR_UPPER, 'h7FFF);
    read_expect(ADDR_LOWER, 'h8000);
    read_expect(ADDR_TICK_COUNT, 0);
    read_expect(ADDR_DROP_COUNT, 0);
    read_expect(ADDR_STAGE + 4, 0);
    write_register(ADDR_ACC_READ, 5);
    read_expect(ADDR_STAGE + 0, 0);
    read_expect(ADDR_STAGE + 2, 0);

    // the next day, with the price state reloaded
    load_state(0, active - 1);
    set_thresholds('h0600, -'h0600);
    engine_start(0);
    @(negedge clk);
    for (int index = 0; index < 200; index++)
      tick_then_idle(random_symbol(), random_between(2, 5));
    wait_sweep_done();
    engine_stop();
  endtask

  // Accesses at the least spacing, each read in the frame right after the
  // write or command that it checks, with frames for other engines in every gap.
  task automatic back_to_back();
    int ids [$];
    int wants [$];
    int header;
    int value;

    ring_drain();
    dense_gaps = 1'b1;
    ids.push_back(ring_post(1'b1, ADDR_STAGE + 9, 'h9191));
    ids.push_back(ring_post(1'b0, ADDR_STAGE + 9, 0));
    ids.push_back(ring_post(1'b1, ADDR_UPPER, 'h1357));
    ids.push_back(ring_post(1'b0, ADDR_UPPER, 0));
    ids.push_back(ring_post(1'b1, ADDR_LOWER, 'hE531));
    ids.push_back(ring_post(1'b0, ADDR_LOWER, 0));
    ids.push_back(ring_post(1'b1, ADDR_STAGE + 0, 'h0246));
    ids.push_back(ring_post(1'b1, ADDR_STAGE + 1, 'hFDB9));
    ids.push_back(ring_post(1'b1, ADDR_CONTROL, CONTROL_LOAD));
    ids.push_back(ring_post(1'b0, ADDR_UPPER, 0));
    ids.push_back(ring_post(1'b0, ADDR_LOWER, 0));
    ids.push_back(ring_post(1'b1, ADDR_SWEEP_CREDIT, 1));
    ids.push_back(ring_post(1'b0, ADDR_SWEEP_CREDIT, 0));
    ids.push_back(ring_post(1'b1, ADDR_STAGE + 2, 'h00C3));
    ids.push_back(ring_post(1'b1, ADDR_ACC_WRITE, 7));
    ids.push_back(ring_post(1'b1, ADDR_STAGE + 1, 'h1111));
    ids.push_back(ring_post(1'b1, ADDR_ACC_READ, 7));
    ids.push_back(ring_post(1'b0, ADDR_STAGE + 1, 0));
    ids.push_back(ring_post(1'b0, ADDR_STAGE + 2, 0));
    ids.push_back(ring_post(1'b1, ADDR_STAGE + 3, 'h3333));
    ids.push_back(ring_post(1'b1, ADDR_TABLE_WRITE, (TABLE_LOADINGS << 12) | 170));
    ids.push_back(ring_post(1'b1, ADDR_STAGE + 3, 'h4444));
    ids.push_back(ring_post(1'b1, ADDR_TABLE_READ, (TABLE_LOADINGS << 12) | 170));
    ids.push_back(ring_post(1'b0, ADDR_STAGE + 3, 0));
    ids.push_back(ring_post(1'b1, ADDR_CONTROL, CONTROL_START | CONTROL_STOP));
    ids.push_back(ring_post(1'b0, ADDR_STATUS, 0));
    ids.push_back(ring_post(1'b1, ADDR_CONTROL, CONTROL_START));
    ids.push_back(ring_post(1'b0, ADDR_STATUS, 0));
    ids.push_back(ring_post(1'b1, ADDR_CONTROL, CONTROL_STOP));
    ids.push_back(ring_post(1'b0, ADDR_STATUS, 0));

    // -1 for a write served, -2 for one refused, else the value read
    wants = '{-1, 'h9191, -1, 'h1357, -1, 'hE531, -1, -1, -1, 'h0246, 'hFDB9, -1, 1,
              -1, -1, -1, -1, 'hFDB9, 'hFFC3, -1, -1, -1, -1, 'h3333,
              -2, STATE_STOPPED, -1, STATE_RUNNING, -1, STATE_STOPPED};
    foreach (ids[index]) begin
      ring_wait(ids[index], header, value);
      if (wants[index] == -2)
        check_equal($sformatf("refused bit of back-to-back access %0d", index), header[10], 1);
      else
        check_equal($sformatf("refused bit of back-to-back access %0d", index), header[10], 0);
      if (wants[index] >= 0)
        check_equal($sformatf("back-to-back read %0d", index), value, wants[index]);
    end
    dense_gaps = 1'b0;
    ring_drain();
  endtask

  // register map, ring framing and ring resets
  task automatic test_ring();
    int value;
    bit refused;
    int id;
    int first_id;
    int header;
    int patterns [6] = '{'h0000, 'hFFFF, 'h8000, 'h7FFF, 'hA5A5, 'h5A5A};
    int rows [4] = '{0, 85, 170, 255};

    noise_percent = 60;

    // every address
    for (int address = 0; address < 'h28; address++) begin
      ring_access(1'b0, address, 'h0F0F, refused, value);
      check_equal($sformatf("read of 0x%04h refused", address), refused, model.readable_index(address) < 0);
    end
    read_refused('h0100);
    read_refused('h8001);
    read_refused('hFFFF);
    write_refused('h0007, 1);
    write_refused('h001C, 1);
    write_refused('h4000, 1);
    write_refused(ADDR_STATUS, 1);
    write_refused(ADDR_CREDIT, 5);
    write_refused(ADDR_SWEEP_MEMBER, 5);
    write_refused(ADDR_TICK_COUNT, 5);
    write_refused(ADDR_DROP_COUNT, 5);
    write_refused(ADDR_TRIGGER_COUNT, 5);
    write_refused(ADDR_SWEEP_COUNT, 5);
    write_refused(ADDR_LAST_SEQ_LO, 5);
    write_refused(ADDR_LAST_SEQ_HI, 5);
    read_refused(ADDR_CONTROL);
    read_refused(ADDR_TABLE_WRITE);
    read_refused(ADDR_TABLE_READ);
    read_refused(ADDR_ACC_WRITE);
    read_refused(ADDR_ACC_READ);

    // thresholds, credit and staging
    foreach (patterns[index]) begin
      int pattern;
      pattern = patterns[index];
      write_register(ADDR_UPPER, pattern);
      write_register(ADDR_LOWER, pattern ^ 'hFFFF);
      write_register(ADDR_STAGE + index * 2, pattern);
      write_register(ADDR_STAGE + index * 2 + 1, pattern ^ 'h3C3C);
      read_expect(ADDR_UPPER, pattern);
      read_expect(ADDR_LOWER, pattern ^ 'hFFFF);
    end
    for (int index = 0; index < FACTORS; index++)
      read_expect(ADDR_STAGE + index, model.stage[index]);
    for (int credit = 0; credit < 4; credit++) begin
      if (credit == 3)
        write_refused(ADDR_SWEEP_CREDIT, credit);
      else
        write_register(ADDR_SWEEP_CREDIT, credit);
      read_expect(ADDR_SWEEP_CREDIT, credit == 3 ? 2 : credit);
    end

    // table and accumulator numbers out of range
    for (int table_number = 4; table_number < 16; table_number += 5) begin
      write_refused(ADDR_TABLE_WRITE, (table_number << 12) | 3);
      write_refused(ADDR_TABLE_READ, (table_number << 12) | 3);
    end
    write_refused(ADDR_ACC_WRITE, 12);
    write_refused(ADDR_ACC_READ, 15);
    write_refused(ADDR_CONTROL, CONTROL_START | CONTROL_STOP);
    read_expect(ADDR_STATUS, STATE_STOPPED);

    // refused writes to read-only and unlisted addresses change nothing
    for (int index = 0; index < FACTORS; index++)
      read_expect(ADDR_STAGE + index, model.stage[index]);
    read_expect(ADDR_STATUS, STATE_STOPPED);
    read_expect(ADDR_CREDIT, model.credit);
    read_expect(ADDR_SWEEP_MEMBER, model.member);
    read_expect(ADDR_TICK_COUNT, model.tick_count);
    read_expect(ADDR_SWEEP_COUNT, model.sweep_count);
    read_expect(ADDR_LAST_SEQ_HI, int'((model.last_seq >> 16) & 'hFFFF));

    // accumulators round trip
    for (int factor = 0; factor < FACTORS; factor++) begin
      longint pattern;
      pattern = (longint'(random_next()) >>> 24);
      if (factor == 0)
        pattern = (longint'(1) << 39) - 1;
      if (factor == 1)
        pattern = -(longint'(1) << 39);
      write_stage(0, int'(pattern & 'hFFFF));
      write_stage(1, int'((pattern >> 16) & 'hFFFF));
      write_stage(2, int'((pattern >> 32) & 'hFFFF) | 'hA500);
      write_register(ADDR_ACC_WRITE, factor);
    end
    // factors above 11 neither write an accumulator nor load staging
    write_stage(0, 'hD00D);
    write_stage(1, 'h0BAD);
    write_stage(2, 'h0055);
    for (int factor = 12; factor < 16; factor++) begin
      write_refused(ADDR_ACC_WRITE, factor);
      write_refused(ADDR_ACC_READ, factor);
    end
    for (int index = 0; index < 3; index++)
      read_expect(ADDR_STAGE + index, model.stage[index]);
    for (int factor = 0; factor < FACTORS; factor++) begin
      write_stage(0, 'h1111);
      write_register(ADDR_ACC_READ, factor);
      for (int index = 0; index < 3; index++)
        read_expect(ADDR_STAGE + index, model.stage[index]);
    end

    // table rows round trip, staging words of other tables untouched
    for (int table_number = 0; table_number < 4; table_number++) begin
      foreach (rows[position]) begin
        int row;
        row = rows[position];
        for (int index = 0; index < FACTORS; index++)
          write_stage(index, random_below(65536));
        table_write(table_number, row);
      end
      foreach (rows[position]) begin
        int row;
        row = rows[position];
        for (int index = 0; index < FACTORS; index++)
          write_stage(index, 'hFFFF - index);
        write_register(ADDR_TABLE_READ, (table_number << 12) | row);
        for (int index = 0; index < FACTORS; index++)
          read_expect(ADDR_STAGE + index, model.stage[index]);
      end
    end

    // table numbers above 3 neither write a row nor load staging
    for (int index = 0; index < FACTORS; index++)
      write_stage(index, 'hC000 + index);
    for (int table_number = 4; table_number < 16; table_number++) begin
      write_refused(ADDR_TABLE_WRITE, (table_number << 12) | rows[1]);
      write_refused(ADDR_TABLE_READ, (table_number << 12) | rows[2]);
    end
    for (int index = 0; index < FACTORS; index += 4)
      read_expect(ADDR_STAGE + index, 'hC000 + index);
    for (int table_number = 0; table_number < 4; table_number++) begin
      write_register(ADDR_TABLE_READ, (table_number << 12) | rows[1]);
      for (int index = 0; index < FACTORS; index += 3)
        read_expect(ADDR_STAGE + index, model.stage[index]);
    end

    // clear accumulators
    write_register(ADDR_CONTROL, CONTROL_CLEAR);
    write_register(ADDR_ACC_READ, 0);
    read_expect(ADDR_STAGE + 0, 0);
    read_expect(ADDR_STAGE + 2, 0);

    // a second frame inside the open handshake is refused and not executed
    noise_percent = 0;
    ring_drain();
    write_register(ADDR_STAGE + 5, 'h1357);
    ring_drain();
    first_id = next_request++;
    push_word(1'b1, header_word(0, 1'b0, 1'b0, 1'b0), first_id);
    push_word(1'b1, ADDR_STAGE + 5, -1);
    push_word(1'b1, 0, -1);
    push_word(1'b0, 0, -1);
    id = next_request++;
    push_word(1'b1, header_word(0, 1'b0, 1'b0, 1'b1), id);
    push_word(1'b1, ADDR_STAGE + 5, -1);
    push_word(1'b1, 'h2468, -1);
    push_gap(FRAME_SPACING);
    ring_wait(first_id, header, value);
    check_equal("first frame answered", value, 'h1357);
    ring_wait(id, header, value);
    check_equal("frame in an open handshake refused", header[10], 1);
    read_expect(ADDR_STAGE + 5, 'h1357);

    back_to_back();

    // running: start and stop without effect when repeated
    write_register(ADDR_CONTROL, CONTROL_STOP);
    engine_start(0);
    write_register(ADDR_CONTROL, CONTROL_START);
    read_expect(ADDR_STATUS, STATE_RUNNING);
    write_refused(ADDR_CONTROL, CONTROL_CLEAR | CONTROL_START);
    write_refused(ADDR_TABLE_WRITE, 0);
    write_refused(ADDR_UPPER, 0);
    write_register(ADDR_STAGE + 7, 'h0777);
    read_expect(ADDR_STAGE + 7, 'h0777);
    engine_stop();
    write_register(ADDR_CONTROL, CONTROL_STOP);
    read_expect(ADDR_STATUS, STATE_STOPPED);

    // ring resets at each word of a frame and through the handshake
    noise_percent = 30;
    noise_junk = 0;
    for (int offset = 0; offset < 12; offset++) begin
      int length;
      longint header_edge;
      length = offset % 3 == 0 ? 4 : 4 + offset % 5;
      ring_drain();
      id = ring_post(1'b0, ADDR_STAGE + 5, 'h0000);
      abandon(id);
      while (!request_edge.exists(id))
        @(negedge ring_clk);
      header_edge = request_edge[id];
      while (ring_cycle < header_edge + offset - 1)
        @(negedge ring_clk);
      ring_rst_n = 1'b0;
      ring_idle(length);
      ring_rst_n = 1'b1;

      // queue from the first edge at which the reset is sampled high
      @(posedge ring_clk);
      #1;
      ring_queue.delete();
      if (offset == 7) begin
        // a frame right on the edge after the ignored one is part of a run that began before the idle
        push_word(1'b1, header_word(0, 1'b0, 1'b0, 1'b1), -1);
        push_word(1'b1, ADDR_STAGE + 5, -1);
        push_word(1'b1, 'h9999, -1);
        push_gap(FRAME_SPACING);
      end else
        push_word(1'b0, 0, -1);
      read_expect(ADDR_STAGE + 5, 'h1357);
    end
    noise_junk = 1;
  endtask

  // accesses cut by a reset

  // STAGE0, STAGE5 and STAGE11 of the two weight rows that the cut writes alternate between
  localparam int CUT_ROW = 200;
  localparam int CUT_WORDS [3] = '{0, 5, 11};
  localparam int CUT_ROWS [2][3] = '{'{'h1A01, 'h5A5A, 'h1A0B}, '{'h2B01, 'h5A5A, 'h2B0B}};

  task automatic cut_row_load(int pattern);
    for (int factor = 0; factor < FACTORS; factor++)
      write_stage(factor, 0);
    for (int index = 0; index < 3; index++)
      write_stage(CUT_WORDS[index], CUT_ROWS[pattern][index]);
    table_write(TABLE_WEIGHTS, CUT_ROW);
  endtask

  // read the cut row back and return which pattern it holds, -1 for neither
  task automatic cut_row_read(output int pattern);
    int seen [3];
    staging_open = 1'b1;
    write_register(ADDR_TABLE_READ, (TABLE_WEIGHTS << 12) | CUT_ROW);
    foreach (seen[index])
      read_register(ADDR_STAGE + CUT_WORDS[index], seen[index]);
    staging_open = 1'b0;
    pattern = -1;
    for (int candidate = 0; candidate < 2; candidate++)
      if (seen[0] == CUT_ROWS[candidate][0] && seen[1] == CUT_ROWS[candidate][1] && seen[2] == CUT_ROWS[candidate][2])
        pattern = candidate;
    if (pattern < 0) begin
      fail($sformatf("weight row %0d reads 0x%04h 0x%04h 0x%04h, neither the row before its write nor the one written",
                     CUT_ROW, seen[0], seen[1], seen[2]));
      pattern = 0;
    end

    // the model follows the engine
    for (int factor = 0; factor < FACTORS; factor++) begin
      model.weight[CUT_ROW][factor] = 0;
      model.stage[factor] = 0;
    end
    for (int index = 0; index < 3; index++) begin
      model.weight[CUT_ROW][CUT_WORDS[index]] = int'(sign_extend(CUT_ROWS[pattern][index], 16));
      model.stage[CUT_WORDS[index]] = CUT_ROWS[pattern][index];
    end
    model.note_all(cycle);
  endtask

  // A table write or a STAGE5 read, then a core reset from offset clk cycles
  // after the frame's end. The reset has the least length, or lasts until the
  // next frame (at the least spacing) ends in its first cycle after the reset.
  task automatic cut_by_core_reset(bit write, bit to_next, int offset, ref int held);
    int id;
    int next_id;
    int header;
    int value;
    int next_header;
    int next_value;
    int stage_value;
    int pattern;
    int quarter;
    longint frame_end;
    longint next_end;

    while (ring_queue.size() > 0 || request_queue.size() > 0)
      @(negedge ring_clk);
    stage_value = 'h0500 + (offset & 'hFF) + 1;
    if (write) begin
      for (int index = 0; index < 3; index++)
        write_stage(CUT_WORDS[index], CUT_ROWS[1 - held][index]);
      id = ring_post(1'b1, ADDR_TABLE_WRITE, (TABLE_WEIGHTS << 12) | CUT_ROW);
      next_id = ring_post(1'b1, ADDR_STAGE + 6, 'h6000 + (offset & 'hFF));
    end else begin
      write_register(ADDR_STAGE + 5, stage_value);
      id = ring_post(1'b0, ADDR_STAGE + 5, 'h1234);
      next_id = ring_post(1'b0, ADDR_UPPER, 'h4321);
    end
    while (!request_edge.exists(id))
      @(negedge ring_clk);
    frame_end = clk_cycle_at(request_edge[id] + 3, quarter);
    next_end = clk_cycle_at(request_edge[id] + FRAME_SPACING + 3, quarter);
    while (cycle < frame_end + offset - 1)
      @(negedge clk);
    rst_n = 1'b0;
    if (to_next) begin
      while (cycle < next_end - 1)
        @(negedge clk);
    end else
      clk_idle(4);
    rst_n = 1'b1;
    ring_wait(id, header, value);
    ring_wait(next_id, next_header, next_value);

    if (trace)
      $display("trace cut %s %s offset %0d: refused %0d, next refused %0d", write ? "write" : "read",
               to_next ? "to next" : "least", offset, header[10], next_header[10]);

    // the cut access: refused when the reset came first, served when the answer did, executed once or not at all
    if (offset <= 0 && !header[10])
      fail($sformatf("an access whose frame ended %0d clk cycles after a core reset began was not refused", -offset));
    if (offset >= ANSWERED_LAST && header[10])
      fail($sformatf("an access answered before a core reset began %0d clk cycles after its frame's end came back refused",
                     offset));

    // the next access
    if (to_next && !next_header[10])
      fail("an access whose frame ended in the first clk cycle after a core reset was not refused");
    if (!to_next && next_header[10])
      fail($sformatf("an access framed %0d clk cycles after a core reset ended was refused",
                     next_end - (frame_end + offset + 4)));
    if (write) begin
      if (!next_header[10]) begin
        model.stage[6] = 'h6000 + (offset & 'hFF);
        model.note_all(cycle);
      end
      read_expect(ADDR_STAGE + 6, next_header[10] ? 0 : 'h6000 + (offset & 'hFF));
      cut_row_read(pattern);
      if (!header[10] && pattern == held)
        fail("a table write answered as executed across a core reset left the row as it was");
      held = pattern;
    end else begin
      if (!header[10])
        check_equal("STAGE5 read answered across a core reset", value, stage_value);
      if (!next_header[10])
        check_equal("UPPER read after a core reset", next_value, 'h7FFF);
      read_expect(ADDR_STAGE + 5, 0);
    end
  endtask

  // A write or read of STAGE7 with a ring reset of the least length sampled
  // first at ring edge offset after the header, then two reads of STAGE7 from
  // the first frame that the ring takes again. Returns the quarter of the clk
  // period in which the frame ended.
  task automatic cut_by_ring_reset(bit write, int offset, int part, output int quarter);
    int id;
    int held;
    int first;
    int second;
    int delay;
    longint header_edge;
    longint frame_end;

    // the header goes out two edges after the idle cycles, since the queue is empty
    ring_drain();
    held = model.stage[7];
    delay = 0;
    for (int candidate = 7; candidate >= 0; candidate--) begin
      void'(clk_cycle_at(ring_cycle + candidate + 2 + 3, quarter));
      if (quarter == part)
        delay = candidate;
    end
    ring_idle(delay);
    #1;
    id = ring_post(write, ADDR_STAGE + 7, held ^ 'h0F0F);
    abandon(id);
    while (!request_edge.exists(id))
      @(negedge ring_clk);
    header_edge = request_edge[id];
    frame_end = clk_cycle_at(header_edge + 3, quarter);
    while (ring_cycle < header_edge + offset - 1)
      @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_idle(4);
    ring_rst_n = 1'b1;
    ring_restart();
    staging_open = 1'b1;
    read_register(ADDR_STAGE + 7, first);
    staging_open = 1'b0;
    if (first != held && (!write || offset <= 3 || first != (held ^ 'h0F0F)))
      fail($sformatf("STAGE7 reads 0x%04h after a ring reset in a %s of 0x%04h, held 0x%04h", first,
                     write ? "write" : "read", held ^ 'h0F0F, held));
    model.stage[7] = first;
    model.note_all(cycle);
    read_register(ADDR_STAGE + 7, second);
    check_equal("STAGE7 read again after a ring reset", second, first);
  endtask

  // each reset alone and together, in traffic and at the handshake
  task automatic test_resets();
    int value;
    int id;
    int header;
    longint header_edge;

    configure_symbols(0, 0, 8, 64);
    for (int symbol = 0; symbol < 64; symbol++) begin
      want_tick[symbol] = 1'b1;
      want_trigger[symbol] = 1'b1;
    end
    load_scales(0, SYMBOLS - 1);
    load_factors(0, 63);
    load_state(0, 63);
    set_thresholds(0, 0);
    engine_start(0);

    // core reset of the least length in mid-traffic, ticks held through it
    @(negedge clk);
    for (int index = 0; index < 120; index++)
      tick_then_idle(random_below(64), random_between(2, 5));
    rst_n = 1'b0;
    for (int index = 0; index < 4; index++)
      tick_then_idle(random_below(64), 1);
    rst_n = 1'b1;
    tick_then_idle(random_below(64), 1);
    tick_then_idle(random_below(64), 1);
    clk_idle(40);
    ring_idle(FRAME_SPACING + 2);
    read_expect(ADDR_DROP_COUNT, 1);
    read_expect(ADDR_STATUS, STATE_STOPPED);
    read_expect(ADDR_CREDIT, 0);
    read_expect(ADDR_SWEEP_MEMBER, 0);
    read_expect(ADDR_TICK_COUNT, 0);
    read_expect(ADDR_TRIGGER_COUNT, 0);
    read_expect(ADDR_SWEEP_COUNT, 0);
    read_expect(ADDR_LAST_SEQ_LO, 0);
    read_expect(ADDR_LAST_SEQ_HI, 0);
    read_expect(ADDR_UPPER, 'h7FFF);
    read_expect(ADDR_LOWER, 'h8000);
    read_expect(ADDR_SWEEP_CREDIT, 2);
    for (int index = 0; index < FACTORS; index++)
      read_expect(ADDR_STAGE + index, 0);
    write_register(ADDR_ACC_READ, 11);
    read_expect(ADDR_STAGE + 0, 0);
    read_expect(ADDR_STAGE + 1, 0);
    read_expect(ADDR_STAGE + 2, 0);

    // restart with the cut rows reloaded; tokens carry tag 0 until a tick
    reload_unknown_state();
    set_thresholds(0, 0);
    write_register(ADDR_CONTROL, CONTROL_FULL_PASS | CONTROL_START);
    wait_status(STATE_RUNNING);
    clk_idle(100);
    for (int index = 0; index < 80; index++)
      tick_then_idle(random_below(64), random_between(2, 6));

    // ring reset alone in traffic: the core carries on
    fork
      for (int index = 0; index < 200; index++)
        tick_then_idle(random_below(64), random_between(2, 6));
      begin
        id = ring_post(1'b0, ADDR_TICK_COUNT, 0);
        abandon(id);
        ring_idle(5);
        ring_reset(4);
        ring_restart();
        read_register(ADDR_STATUS, value);
        check_equal("STATUS after a ring reset", value, STATE_RUNNING);
      end
    join

    // both resets together, with a read in flight
    id = ring_post(1'b0, ADDR_SWEEP_COUNT, 0);
    abandon(id);
    while (!request_edge.exists(id))
      @(negedge ring_clk);
    ring_idle(2);
    fork
      ring_reset(4);
      core_reset(4);
    join
    ring_restart();
    clk_idle(30);
    ring_idle(FRAME_SPACING + 2);
    read_expect(ADDR_STATUS, STATE_STOPPED);
    read_expect(ADDR_CREDIT, 0);

    // core reset across a pending start: refused and never executed
    write_stage(3, 'h0033);
    ring_drain();
    id = ring_post(1'b1, ADDR_CONTROL, CONTROL_START | CONTROL_FULL_PASS);
    while (!request_edge.exists(id))
      @(negedge ring_clk);
    header_edge = request_edge[id];
    while (ring_cycle < header_edge + 1)
      @(negedge ring_clk);
    rst_n = 1'b0;
    ring_idle(20);
    @(negedge clk);
    rst_n = 1'b1;
    ring_wait(id, header, value);
    check_equal("start across a core reset refused", header[10], 1);
    ring_idle(FRAME_SPACING);
    read_expect(ADDR_STATUS, STATE_STOPPED);
    @(negedge clk);
    for (int index = 0; index < 5; index++)
      tick_then_idle(random_below(64), 3);
    ring_idle(FRAME_SPACING);
    read_expect(ADDR_STATUS, STATE_STOPPED);
    read_expect(ADDR_DROP_COUNT, 5);
    read_expect(ADDR_CREDIT, 0);

    // a shorter core reset that starts with the request
    ring_drain();
    id = ring_post(1'b1, ADDR_CONTROL, CONTROL_START);
    while (!request_edge.exists(id))
      @(negedge ring_clk);
    header_edge = request_edge[id];
    while (ring_cycle < header_edge + 2)
      @(negedge ring_clk);
    @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b0;
    ring_idle(2);
    @(negedge clk);
    rst_n = 1'b1;
    ring_wait(id, header, value);
    ring_idle(FRAME_SPACING);
    read_expect(ADDR_STATUS, STATE_STOPPED);
    clk_idle(50);
    read_expect(ADDR_STATUS, STATE_STOPPED);

    // least-length core resets at each point of a read handshake
    for (int delay = 0; delay < 140; delay += 7) begin
      write_register(ADDR_STAGE + 6, 'h0660 + delay);
      ring_drain();
      id = ring_post(1'b0, ADDR_STAGE + 6, 'h0101);
      while (!request_edge.exists(id))
        @(negedge ring_clk);
      header_edge = request_edge[id];
      while (ring_cycle < header_edge + 2)
        @(negedge ring_clk);
      @(posedge ring_clk);
      clk_idle(delay);
      core_reset(4);
      ring_wait(id, header, value);
      ring_idle(FRAME_SPACING);
      read_expect(ADDR_STAGE + 6, 0);
    end

    // least-length ring resets at each point of a handshake; a write of the value already held,
    // or a read when the core is reset as well
    for (int delay = 0; delay < 14; delay++) begin
      bit both;
      both = delay % 4 == 3;
      ring_drain();
      write_register(ADDR_STAGE + 8, 'h0808);
      ring_drain();
      id = ring_post(!both, ADDR_STAGE + 8, 'h0808);
      abandon(id);
      while (!request_edge.exists(id))
        @(negedge ring_clk);
      header_edge = request_edge[id];
      while (ring_cycle < header_edge + delay - 1)
        @(negedge ring_clk);
      fork
        begin
          ring_rst_n = 1'b0;
          ring_idle(4);
          ring_rst_n = 1'b1;
        end
        if (both)
          core_reset(4);
      join
      ring_restart();
      ring_idle(FRAME_SPACING);
      read_expect(ADDR_STAGE + 8, both ? 0 : 'h0808);
    end

    // A table write and a read cut by a core reset in each clk cycle from the
    // frame's end until the answer has reached the ring, and the next frame.
    begin
      int held;
      int refused_writes;
      cut_row_load(0);
      held = 0;
      cut_open = 1'b1;
      refused_writes = 0;
      for (int offset = -4; offset <= 56; offset++)
        for (int variant = 0; variant < 4; variant++) begin
          int held_before;
          held_before = held;
          cut_by_core_reset(variant < 2, variant % 2, offset, held);
          if (variant < 2 && held == held_before)
            refused_writes++;
        end
      cut_open = 1'b0;
      $display("resets: 244 accesses cut by a core reset, %0d of 122 table writes not executed", refused_writes);
    end

    // The same accesses cut by a ring reset at each ring edge from the header
    // through the handshake, with the frame's end in each quarter of the clk period.
    begin
      bit covered [2][16][4];
      int missing;
      int quarter;
      int attempts;
      write_register(ADDR_STAGE + 7, 'h7A7A);
      foreach (covered[kind, offset, part])
        covered[kind][offset][part] = 1'b0;
      attempts = 0;
      for (int kind = 0; kind < 2; kind++)
        for (int offset = 1; offset <= 14; offset++)
          for (int part = 0; part < 4; part++)
            if (!covered[kind][offset][part]) begin
              cut_by_ring_reset(kind == 0, offset, part, quarter);
              covered[kind][offset][quarter] = 1'b1;
              attempts++;
            end
      missing = 0;
      foreach (covered[kind, offset, part])
        if (offset >= 1 && offset <= 14 && !covered[kind][offset][part])
          missing++;
      if (missing > 0)
        fail($sformatf("ring resets across an access missed %0d pairs of ring edge and clk quarter", missing));
      $display("resets: %0d accesses cut by a ring reset, %0d of 112 pairs of ring edge and clk quarter missed",
               attempts, missing);
    end

    // the engine works again after the resets
    reload_unknown_state();
    set_thresholds(0, 0);
    engine_start(0);
    @(negedge clk);
    for (int index = 0; index < 150; index++)
      tick_then_idle(random_below(64), random_between(2, 4));
    wait_sweep_done();
    engine_stop();
  endtask

  // arithmetic at its limits
  task automatic test_limits();
    int value;
    longint accumulators [FACTORS];
    int crafted;
    int loads [6] = '{'h2000, 'h6000, -'h2000, -'h6000, 'h7FFF, -'h8000};
    int cumulatives [8] = '{0, 1, -1, 'h4000, 'h7FFF, -'h8000, 3, -3};
    int volatilities [6] = '{'h0100, 'h0800, 'h8080, 'hC000, 'hFFFF, 'h7FFF};
    int changes [8] = '{1, 3, 5, -1, -3, -5, 2, -2};

    // factor snapshots: ties, saturation, and f = 0.25 twice for cumulative 0.25 against factor sum 0.75
    accumulators[0] = longint'(1) << 14;
    accumulators[1] = longint'(3) << 13;
    accumulators[2] = longint'(1) << 13;
    accumulators[3] = -(longint'(3) << 13);
    accumulators[4] = longint'(1) << 29;
    accumulators[5] = -(longint'(1) << 29) - (longint'(1) << 14);
    accumulators[6] = longint'(5) << 13;
    accumulators[7] = -(longint'(5) << 13);
    accumulators[8] = (longint'(1) << 39) - 1;
    accumulators[9] = -(longint'(1) << 39);
    accumulators[10] = longint'(1) << 28;
    accumulators[11] = longint'(1) << 28;
    for (int factor = 0; factor < FACTORS; factor++) begin
      write_stage(0, int'(accumulators[factor] & 'hFFFF));
      write_stage(1, int'((accumulators[factor] >> 16) & 'hFFFF));
      write_stage(2, int'((accumulators[factor] >> 32) & 'hFF));
      write_register(ADDR_ACC_WRITE, factor);
    end

    // crafted members: loadings pick factors, cumulative and volatility set the rest
    configure_symbols(0, 0, 8, 64);
    crafted = 48;
    for (int member = 0; member < crafted; member++) begin
      int factor;
      int load;
      factor = member % FACTORS;
      load = loads[member % 6];
      for (int index = 0; index < FACTORS; index++)
        write_stage(index, 0);
      write_stage(factor, load);
      if (member == 40) begin
        write_stage(10, 'h6000);
        write_stage(11, 'h6000);
      end
      table_write(TABLE_LOADINGS, member);
      want_tick[member] = 1'b1;
      want_trigger[member] = 1'b1;
      want_cumulative[member] = cumulatives[member % 8];
      want_volatility[member] = volatilities[member % 6];
    end
    want_cumulative[40] = 'h4000;
    want_volatility[40] = 'h0100;
    load_scales(0, SYMBOLS - 1);
    load_state(0, crafted - 1);
    set_thresholds(0, 0);

    // one pass scores every crafted member
    engine_start(CONTROL_FULL_PASS);
    wait_sweep_done();
    engine_stop();

    // threshold boundaries against the crafted scores
    for (int round = 0; round < 3; round++) begin
      int zscore;
      bit fires;
      int member;
      member = random_below(crafted);
      model.score(member, zscore, fires);
      zscore = int'(sign_extend(zscore, 16));
      if (round == 0)
        set_thresholds(zscore, zscore - 1);
      else if (round == 1)
        set_thresholds(zscore + 1, zscore);
      else
        set_thresholds(zscore + 1, zscore - 1);
      engine_start(CONTROL_FULL_PASS);
      wait_sweep_done();
      engine_stop();
    end

    // snapshot rounding and bounds in every factor
    for (int member = 0; member < crafted; member++)
      want_volatility[member] = 'h4000;
    load_scales(0, crafted - 1);
    set_thresholds(0, 0);
    for (int pattern = 0; pattern < 17; pattern++) begin
      longint snapshot;
      if (pattern < 13)
        snapshot = (longint'(5) << 13) | (longint'(1) << pattern);
      else if (pattern == 13)
        snapshot = longint'(5) << 13;
      else if (pattern == 14)
        snapshot = longint'(7) << 13;
      else if (pattern == 15)
        snapshot = (longint'(1) << 29) - (longint'(1) << 13);
      else
        snapshot = -(longint'(1) << 29) - (longint'(1) << 14);
      write_stage(0, int'(snapshot & 'hFFFF));
      write_stage(1, int'((snapshot >> 16) & 'hFFFF));
      write_stage(2, int'((snapshot >> 32) & 'hFF));
      for (int factor = 0; factor < FACTORS; factor++)
        write_register(ADDR_ACC_WRITE, factor);
      engine_start(CONTROL_FULL_PASS);
      wait_sweep_done();
      engine_stop();
    end

    // returns: ties at a reciprocal of 2^13, saturation, $1.64 and $1,000
    for (int symbol = 48; symbol < 64; symbol++) begin
      want_tick[symbol] = 1'b1;
      want_trigger[symbol] = 1'b1;
      want_volatility[symbol] = 'h0400;
      want_cumulative[symbol] = 0;
      want_count[symbol] = 0;
      reference[symbol] = 131072;
    end
    reference[56] = 16400;
    reference[57] = 16400;
    reference[58] = 10000000;
    reference[59] = 10000000;
    reference[60] = 16385;
    want_cumulative[61] = 32000;
    want_cumulative[62] = -32000;
    want_count[63] = 'hFFFE;
    reference[63] = 64'hFFFF_0000;
    load_scales(48, 63);
    load_state(48, 63);
    // loadings are SRAM contents that no reset clears (specification,
    // reset section): rows 48 to 63 are written as zero, not assumed
    for (int factor = 0; factor < FACTORS; factor++)
      write_stage(factor, 0);
    for (int row = 48; row < 64; row++)
      table_write(TABLE_LOADINGS, row);
    for (int factor = 0; factor < FACTORS; factor++)
      write_stage(factor, factor % 2 ? 'h7FFF : -'h8000);
    for (int row = 48; row < 64; row++)
      table_write(TABLE_WEIGHTS, row);
    for (int factor = 0; factor < FACTORS; factor++) begin
      write_stage(0, 0);
      write_stage(1, 0);
      write_stage(2, 0);
      write_register(ADDR_ACC_WRITE, factor);
    end
    set_thresholds(0, 0);
    engine_start(0);
    @(negedge clk);
    foreach (changes[index]) begin
      int change;
      change = changes[index];
      tick_with(48 + index, 131072 + change, take_seq());
      clk_idle(3);
    end
    tick_with(56, 16401, take_seq());
    clk_idle(3);
    tick_with(57, 16300, take_seq());
    clk_idle(3);
    tick_with(58, 10010000, take_seq());
    clk_idle(3);
    tick_with(59, 9950000, take_seq());
    clk_idle(3);
    tick_with(60, 16385 + 200, take_seq());
    clk_idle(3);
    tick_with(61, 131072 + 40000, take_seq());
    clk_idle(3);
    tick_with(62, 131072 - 40000, take_seq());
    clk_idle(3);
    tick_with(63, 0, take_seq());
    clk_idle(3);
    tick_with(63, 64'hFFFF_FFFF, take_seq());
    clk_idle(3);
    tick_with(63, 64'hFFFF_FFFF, take_seq());
    clk_idle(3);
    tick_with(49, 1000000000, take_seq());
    clk_idle(3);
    tick_with(49, 1, take_seq());
    clk_idle(3);
    wait_sweep_done();
    engine_stop();
    write_register(ADDR_TABLE_READ, (TABLE_STATE << 12) | 63);
    read_expect(ADDR_STAGE + 3, 'hFFFF);
    read_expect(ADDR_STAGE + 2, model.stage[2]);
    write_register(ADDR_TABLE_READ, (TABLE_STATE << 12) | 61);
    read_expect(ADDR_STAGE + 2, model.stage[2]);

    // accumulators driven into saturation by ticks
    for (int factor = 0; factor < FACTORS; factor++) begin
      accumulators[factor] = factor % 2 ? (longint'(1) << 39) - 3000 : -(longint'(1) << 39) + 3000;
      write_stage(0, int'(accumulators[factor] & 'hFFFF));
      write_stage(1, int'((accumulators[factor] >> 16) & 'hFFFF));
      write_stage(2, int'((accumulators[factor] >> 32) & 'hFF));
      write_register(ADDR_ACC_WRITE, factor);
    end
    engine_start(0);
    @(negedge clk);
    for (int index = 0; index < 12; index++)
      tick_with(50 + index % 4, model.last_price[50 + index % 4] + 3000, take_seq());
    wait_sweep_done();
    engine_stop();
    for (int factor = 0; factor < 3; factor++) begin
      write_register(ADDR_ACC_READ, factor);
      read_expect(ADDR_STAGE + 0, model.stage[0]);
      read_expect(ADDR_STAGE + 1, model.stage[1]);
      read_expect(ADDR_STAGE + 2, model.stage[2]);
    end
    read_register(ADDR_TICK_COUNT, value);
  endtask

  // two trading days and the quiet refill
  task automatic test_days();
    int value;
    int members;
    bit ticked [SYMBOLS];

    configure_symbols(100, 100, 8, 64);
    load_all();
    set_thresholds('h0500, -'h0500);
    engine_start(0);

    // day one
    foreach (ticked[symbol])
      ticked[symbol] = 1'b0;
    @(negedge clk);
    for (int index = 0; index < 300; index++) begin
      int symbol;
      symbol = random_symbol();
      ticked[symbol] = 1'b1;
      tick_then_idle(symbol, random_between(2, 10));
    end

    // after the last tick the refill orders one pass and the sweep then stops
    clk_idle(QUIET_SLOTS + 4);
    check_equal("credit after the quiet refill", model.credit > 200, 1);
    read_register(ADDR_SWEEP_COUNT, members);
    wait_sweep_done();
    read_expect(ADDR_CREDIT, 0);
    read_register(ADDR_SWEEP_COUNT, value);
    clk_idle(600);
    read_expect(ADDR_CREDIT, 0);
    read_expect(ADDR_SWEEP_COUNT, value);
    engine_stop();

    // start of day two
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      if (ticked[symbol]) begin
        reference[symbol] = model.last_price[symbol];
        load_state_row_as(symbol, reference[symbol], 0, 0);
      end
    end
    for (int symbol = 0; symbol < SYMBOLS; symbol++)
      if (ticked[symbol])
        load_scales(symbol, symbol);
    write_register(ADDR_CONTROL, CONTROL_CLEAR);
    write_register(ADDR_ACC_READ, 4);
    read_expect(ADDR_STAGE + 0, 0);
    read_expect(ADDR_STAGE + 1, 0);
    read_expect(ADDR_STAGE + 2, 0);
    engine_start(0);

    // day two
    @(negedge clk);
    for (int index = 0; index < 300; index++)
      tick_then_idle(random_symbol(), random_between(2, 10));
    wait_sweep_done();
    engine_stop();

    // a third day whose clear and start share one write
    for (int symbol = 0; symbol < active; symbol++)
      if (model.symbol_ticks[symbol] != 0)
        load_state_row_as(symbol, model.last_price[symbol], 0, 0);
    engine_start(CONTROL_CLEAR);
    @(negedge clk);
    for (int index = 0; index < 100; index++)
      tick_then_idle(random_symbol(), random_between(2, 6));
    wait_sweep_done();
    engine_stop();
  endtask

  // random traffic and configurations
  task automatic test_random();
    int value;
    int epochs;
    int hot [8];
    int addresses [12] = '{ADDR_STATUS, ADDR_CREDIT, ADDR_SWEEP_MEMBER, ADDR_TICK_COUNT, ADDR_DROP_COUNT,
                           ADDR_TRIGGER_COUNT, ADDR_SWEEP_COUNT, ADDR_LAST_SEQ_LO, ADDR_LAST_SEQ_HI,
                           ADDR_STAGE + 1, ADDR_UPPER, ADDR_SWEEP_CREDIT};
    int refusable [4] = '{ADDR_TABLE_WRITE, ADDR_UPPER, ADDR_LOWER, ADDR_ACC_WRITE};

    configure_symbols(90, 75, 4, 80);
    noise_percent = 25;
    jump_percent = 2;
    load_all();
    epochs = 4;
    for (int epoch = 0; epoch < epochs; epoch++) begin
      bit traffic_done;
      int length;

      // configuration while stopped
      set_thresholds(random_between('h0200, 'h1800), -random_between('h0200, 'h1800));
      if (random_chance(30))
        write_refused(ADDR_SWEEP_CREDIT, 3);
      write_register(ADDR_SWEEP_CREDIT, random_below(3));
      for (int change = 0; change < 6; change++) begin
        int row;
        row = random_symbol();
        case (random_below(4))
          0: begin
            write_stage(random_below(FACTORS), random_weight());
            table_write(random_below(2), row);
          end
          1: begin
            want_trigger[row] = !want_trigger[row];
            load_scales(row, row);
          end
          2: begin
            int index;
            index = random_below(4);
            write_register(ADDR_TABLE_READ, (random_below(4) << 12) | row);
            read_expect(ADDR_STAGE + index, model.stage[index]);
          end
          default: begin
            write_register(ADDR_ACC_READ, random_below(FACTORS));
            read_expect(ADDR_STAGE + 2, model.stage[2]);
          end
        endcase
      end
      for (int index = 0; index < 8; index++)
        hot[index] = random_symbol();
      engine_start(0);

      // traffic with ring accesses alongside
      traffic_done = 1'b0;
      length = random_between(600, 1200);
      fork
        begin
          @(negedge clk);
          for (int index = 0; index < length; index++) begin
            int gap;
            int symbol;
            int pick;
            pick = random_below(100);
            gap = pick < 40 ? GROUPS : pick < 55 ? 1 : pick < 70 ? 3 : pick < 90 ? random_between(4, 10) : random_between(11, 40);
            symbol = random_chance(50) ? hot[random_below(8)] : random_symbol();
            tick_then_idle(symbol, gap);
          end
          traffic_done = 1'b1;
        end
        begin
          while (!traffic_done) begin
            int address;
            address = addresses[random_below(12)];
            case (random_below(5))
              0: write_register(ADDR_STAGE + random_below(FACTORS), random_below(65536));
              1: write_refused(refusable[random_below(4)], 1);
              default: read_register(address, value);
            endcase
          end
        end
      join

      // a core reset in the traffic of one epoch
      if (epoch == 2) begin
        @(negedge clk);
        for (int index = 0; index < 50; index++)
          tick_then_idle(hot[random_below(8)], random_between(1, 4));
        core_reset(random_between(4, 9));
        clk_idle(20);
        ring_idle(FRAME_SPACING + 2);
        read_expect(ADDR_STATUS, STATE_STOPPED);
        reload_unknown_state();
        continue;
      end

      wait_sweep_done();
      engine_stop();
      read_register(ADDR_TICK_COUNT, value);
      read_register(ADDR_DROP_COUNT, value);
      read_register(ADDR_TRIGGER_COUNT, value);
      read_register(ADDR_SWEEP_COUNT, value);
      read_register(ADDR_SWEEP_MEMBER, value);
      read_register(ADDR_LAST_SEQ_LO, value);
      read_register(ADDR_LAST_SEQ_HI, value);
      if (random_chance(50))
        write_register(ADDR_CONTROL, CONTROL_CLEAR);
    end
  endtask

  // threshold loads

  // z-score bands: every score in flight lies strictly between the two pairs
  localparam int FLIP_UPPER [2] = '{'h0600, 'h0400};
  localparam int FLIP_LOWER [2] = '{-'h0600, -'h0400};
  localparam int CROSS_UPPER [2] = '{'h0100, 'h0800};
  localparam int CROSS_LOWER [2] = '{-'h0800, 'h0400};
  localparam int THRESHOLD_SYMBOLS = 16;

  int band_low = 0;
  int band_high = 0;
  bit band_both_signs = 1'b0;
  bit band_traffic_on = 1'b0;
  int tick_parity = 0;

  // With loadings 0, a reciprocal of 2^13 and an inverse volatility of 16.0 the
  // z-score equals the cumulative return, which moves by half the price change.
  task automatic tick_at(int symbol, int zscore);
    tick_with(symbol, model.last_price[symbol] + 2 * (longint'(zscore) - model.cumulative[symbol]), take_seq());
  endtask

  // ticks at the cadence, on clk cycles of the wanted parity
  task automatic band_traffic();
    @(negedge clk);
    while (band_traffic_on || window_open) begin
      int zscore;
      while ((cycle + 1) % GROUPS != tick_parity)
        clk_idle(1);
      zscore = random_between(band_low, band_high);
      if (band_both_signs && random_chance(50))
        zscore = -zscore;
      tick_at(random_below(THRESHOLD_SYMBOLS), zscore);
    end
  endtask

  // a tick in every clk cycle, aimed as band_traffic aims them
  bit dense_traffic_on = 1'b0;

  task automatic dense_traffic();
    @(negedge clk);
    while (dense_traffic_on || window_open) begin
      int zscore;
      zscore = random_between(band_low, band_high);
      if (band_both_signs && random_chance(50))
        zscore = -zscore;
      tick_at(random_below(THRESHOLD_SYMBOLS), zscore);
    end
  endtask

  // until the pending command has been placed
  task automatic wait_window(int limit);
    int waited;
    waited = 0;
    while (window_open && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic use_band(bit crossing);
    band_low = crossing ? CROSS_UPPER[0] + 1 : FLIP_UPPER[1] + 1;
    band_high = crossing ? CROSS_LOWER[1] - 1 : FLIP_UPPER[0] - 1;
    band_both_signs = !crossing;
  endtask

  // Only members 0 to 15 can trigger, so a start with the refill armed may show
  // nothing for up to a full pass. Its slot is chosen from the first member
  // that triggers, ahead of any STATUS read.
  task automatic start_placed(int extra);
    int waited;
    write_register(ADDR_CONTROL, CONTROL_START | extra);
    waited = 0;
    while (window_open && waited < 2 * FULL_CREDIT * GROUPS + 4 * QUIET_SLOTS) begin
      @(negedge clk);
      waited++;
    end
    wait_status(STATE_RUNNING);
    if (window_open)
      fail("start was not aligned");
  endtask

  task automatic stage_pair(int upper, int lower);
    write_stage(0, upper);
    write_stage(1, lower);
  endtask

  task automatic read_thresholds(int upper, int lower);
    read_expect(ADDR_UPPER, upper & 'hFFFF);
    read_expect(ADDR_LOWER, lower & 'hFFFF);
  endtask

  // clk cycle in which ring edge edge_index falls, and the quarter of the clk period
  function automatic longint clk_cycle_at(longint edge_index, output int quarter);
    longint period_ps;
    longint since_ps;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    since_ps = $rtoi(RING_PHASE_NS * 1000.0 + 0.5) + edge_index * $rtoi(RING_PERIOD_NS * 1000.0 + 0.5) -
               (period_ps - period_ps / 2);
    quarter = int'((since_ps % period_ps) * 4 / period_ps);
    return since_ps / period_ps;
  endfunction

  // Once a frame's header edge is known, put the ticks on the parity against the
  // clk cycle of the frame's end that this quarter of the clk period has not had.
  // Rows 4 to 7 keep the loads back to the first pair apart.
  task automatic place_ticks(int id, int row, ref bit covered [8][GROUPS], output longint frame_end);
    int quarter;
    int parity;
    while (!request_edge.exists(id))
      @(negedge ring_clk);
    frame_end = clk_cycle_at(request_edge[id] + 3, quarter);
    parity = 0;
    while (parity < GROUPS - 1 && covered[row + quarter][parity])
      parity++;
    covered[row + quarter][parity] = 1'b1;
    tick_parity = int'((frame_end + parity) % GROUPS);
  endtask

  function automatic bit all_covered(bit covered [8][GROUPS], int rows);
    for (int row = 0; row < rows; row++)
      for (int parity = 0; parity < GROUPS; parity++)
        if (!covered[row][parity])
          return 0;
    return 1;
  endfunction

  task automatic write_answered(int id);
    int header;
    int value;
    longint frame_edge;
    longint frame_end;
    int quarter;
    frame_edge = request_edge[id] + 3;
    frame_end = clk_cycle_at(frame_edge, quarter);
    ring_wait(id, header, value);
    if (header[10])
      fail("a load of thresholds was refused");
    check_equal("clk cycle of a frame's end", ring_edge_cycle[frame_edge & 63], frame_end);
  endtask

  // loads alone in traffic, from one pair to the other and back
  task automatic loads_in_traffic(bit crossing, ref int pair);
    bit covered [8][GROUPS];
    int rows;
    int loads;
    int id;
    longint frame_end;
    foreach (covered[row, parity])
      covered[row][parity] = 1'b0;
    rows = crossing ? 8 : 4;
    loads = 0;
    while (!all_covered(covered, rows) && loads < 60) begin
      pair = 1 - pair;
      stage_pair(crossing ? CROSS_UPPER[pair] : FLIP_UPPER[pair], crossing ? CROSS_LOWER[pair] : FLIP_LOWER[pair]);
      ring_idle(loads % 8);
      id = ring_post(1'b1, ADDR_CONTROL, CONTROL_LOAD);
      place_ticks(id, crossing && pair == 0 ? 4 : 0, covered, frame_end);
      write_answered(id);
      read_thresholds(crossing ? CROSS_UPPER[pair] : FLIP_UPPER[pair], crossing ? CROSS_LOWER[pair] : FLIP_LOWER[pair]);
      if (window_open)
        fail("a load in traffic was never placed");
      loads++;
    end
    if (!all_covered(covered, rows))
      fail("loads in traffic missed a parity or a quarter of the clk period");
    $display("thresholds: %0d loads alone in traffic, %s pairs", loads, crossing ? "crossing" : "flipping");
  endtask

  task automatic test_thresholds();
    int pair;
    int id;
    int header;
    int value;
    int loads;
    int loaded;
    bit covered [8][GROUPS];
    longint frame_end;

    // crafted symbols whose z-score is the cumulative return
    noise_percent = 20;
    configure_symbols(0, 0, 8, THRESHOLD_SYMBOLS);
    for (int symbol = 0; symbol < THRESHOLD_SYMBOLS; symbol++) begin
      reference[symbol] = 131072;
      want_volatility[symbol] = 'h1000;
      want_tick[symbol] = 1'b1;
      want_trigger[symbol] = 1'b1;
    end
    load_scales(0, SYMBOLS - 1);
    for (int factor = 0; factor < FACTORS; factor++)
      write_stage(factor, 0);
    for (int row = 0; row < THRESHOLD_SYMBOLS; row++) begin
      table_write(TABLE_WEIGHTS, row);
      table_write(TABLE_LOADINGS, row);
    end
    load_state(0, THRESHOLD_SYMBOLS - 1);
    write_register(ADDR_CONTROL, CONTROL_CLEAR);
    write_register(ADDR_SWEEP_CREDIT, 0);
    use_band(1'b0);
    pair = 0;
    set_thresholds(FLIP_UPPER[pair], FLIP_LOWER[pair]);

    // stopped: a load alone, and a refused one
    pair = 1;
    stage_pair(FLIP_UPPER[pair], FLIP_LOWER[pair]);
    write_register(ADDR_CONTROL, CONTROL_LOAD);
    read_thresholds(FLIP_UPPER[pair], FLIP_LOWER[pair]);
    stage_pair(FLIP_UPPER[0], FLIP_LOWER[0]);
    write_refused(ADDR_CONTROL, CONTROL_LOAD | CONTROL_START | CONTROL_STOP);
    read_thresholds(FLIP_UPPER[pair], FLIP_LOWER[pair]);

    // running: refused loads in traffic, then loads alone at each parity and quarter
    start_placed(0);
    band_traffic_on = 1'b1;
    fork
      band_traffic();
      begin
        ring_idle(FRAME_SPACING);
        write_refused(ADDR_CONTROL, CONTROL_LOAD | CONTROL_START | CONTROL_STOP);
        write_refused(ADDR_CONTROL, CONTROL_LOAD | CONTROL_CLEAR);
        read_thresholds(FLIP_UPPER[pair], FLIP_LOWER[pair]);
        loads_in_traffic(1'b0, pair);

        // crossing pairs: every score triggers with either pair and none with a mixed one
        use_band(1'b1);
        pair = 0;
        stage_pair(CROSS_UPPER[pair], CROSS_LOWER[pair]);
        write_register(ADDR_CONTROL, CONTROL_LOAD);
        read_thresholds(CROSS_UPPER[pair], CROSS_LOWER[pair]);
        loads_in_traffic(1'b1, pair);
        band_traffic_on = 1'b0;
      end
    join
    use_band(1'b0);
    pair = 1 - pair;
    stage_pair(FLIP_UPPER[pair], FLIP_LOWER[pair]);
    write_register(ADDR_CONTROL, CONTROL_LOAD);
    read_thresholds(FLIP_UPPER[pair], FLIP_LOWER[pair]);
    engine_stop();

    // a load with each stop, at each parity and quarter
    foreach (covered[row, parity])
      covered[row][parity] = 1'b0;
    loads = 0;
    while (!all_covered(covered, 4) && loads < 40) begin
      pair = 1 - pair;
      stage_pair(FLIP_UPPER[pair], FLIP_LOWER[pair]);
      start_placed(0);
      band_traffic_on = 1'b1;
      fork
        band_traffic();
        begin
          ring_idle(4 + loads % 8);
          id = ring_post(1'b1, ADDR_CONTROL, CONTROL_STOP | CONTROL_LOAD);
          place_ticks(id, 0, covered, frame_end);
          write_answered(id);
          wait_status(STATE_STOPPED);
          band_traffic_on = 1'b0;
        end
      join
      read_thresholds(FLIP_UPPER[pair], FLIP_LOWER[pair]);
      loads++;
    end
    if (!all_covered(covered, 4))
      fail("loads with stop missed a parity or a quarter of the clk period");
    $display("thresholds: %0d loads with stop", loads);

    // Starts with a tick offered in every clk cycle, so that the first tick
    // accepted marks the start's slot. Each start loads the pair under which
    // every tick triggers and each stop loads the other one back.
    loaded = effect_placed;
    for (int round = 0; round < 24; round++) begin
      stage_pair(FLIP_UPPER[1], FLIP_LOWER[1]);
      ring_idle(round % 8);
      dense_traffic_on = 1'b1;
      fork
        dense_traffic();
        begin
          write_register(ADDR_CONTROL, CONTROL_START | CONTROL_LOAD);
          wait_window(4 * LATENCY);
          read_expect(ADDR_STATUS, STATE_RUNNING);
          read_thresholds(FLIP_UPPER[1], FLIP_LOWER[1]);
          stage_pair(FLIP_UPPER[0], FLIP_LOWER[0]);
          write_register(ADDR_CONTROL, CONTROL_STOP | CONTROL_LOAD);
          read_expect(ADDR_STATUS, STATE_STOPPED);
          wait_window(4 * LATENCY);
          dense_traffic_on = 1'b0;
        end
      join
      read_thresholds(FLIP_UPPER[0], FLIP_LOWER[0]);
    end
    pair = 0;
    if (effect_placed - loaded < 20)
      fail($sformatf("only %0d of 24 starts with a tick in every cycle were placed to one clk edge",
                     effect_placed - loaded));
    $display("thresholds: %0d of 24 starts placed by the first tick accepted", effect_placed - loaded);

    // a load with start, then one with a full pass while ticks are in flight
    pair = 1 - pair;
    stage_pair(FLIP_UPPER[pair], FLIP_LOWER[pair]);
    start_placed(CONTROL_LOAD);
    read_thresholds(FLIP_UPPER[pair], FLIP_LOWER[pair]);
    wait_sweep_done();
    pair = 1 - pair;
    stage_pair(FLIP_UPPER[pair], FLIP_LOWER[pair]);
    band_traffic_on = 1'b1;
    fork
      band_traffic();
      begin
        ring_idle(FRAME_SPACING);
        write_register(ADDR_CONTROL, CONTROL_FULL_PASS | CONTROL_LOAD);
        band_traffic_on = 1'b0;
      end
    join
    read_thresholds(FLIP_UPPER[pair], FLIP_LOWER[pair]);
    wait_sweep_done();
    read_register(ADDR_SWEEP_COUNT, value);
    read_register(ADDR_SWEEP_MEMBER, value);
    engine_stop();

    // A core reset against a load while stopped, from a reset that ends before the
    // frame does to one that begins well after the load has acted, 28 or 29 clk
    // cycles after the frame's end. The reset wins, and a load that reaches the
    // core after the reset has ended is refused.
    loaded = 0;
    for (int offset = -8; offset <= 40; offset++) begin
      stage_pair('h0123 + offset, 'h0456 + offset);
      ring_drain();
      id = ring_post(1'b1, ADDR_CONTROL, CONTROL_LOAD);
      while (!request_edge.exists(id))
        @(negedge ring_clk);
      frame_end = clk_cycle_at(request_edge[id] + 3, value);
      while (cycle < frame_end + offset - 1)
        @(negedge clk);
      rst_n = 1'b0;
      clk_idle(4);
      rst_n = 1'b1;
      ring_wait(id, header, value);
      if (offset <= -4 && !header[10])
        fail($sformatf("a load ending %0d clk cycles after a core reset was not refused", -offset - 4));
      if (!header[10])
        loaded++;
      clk_idle(40);
      ring_idle(FRAME_SPACING + 2);
      read_thresholds('h7FFF, -'h8000);
    end
    $display("thresholds: 49 loads against a core reset, %0d answered as executed", loaded);

    // a core reset of the least length after a write or read of UPPER or LOWER,
    // whose address and data the ring bridge still holds: the reset restores both.
    for (int last = 0; last < 4; last++) begin
      int address;
      address = last % 2 == 0 ? ADDR_UPPER : ADDR_LOWER;
      write_register(last % 2 == 0 ? ADDR_LOWER : ADDR_UPPER, 'h0321 + last);
      write_register(address, 'h0321 + last);
      if (last >= 2)
        read_expect(address, 'h0321 + last);
      ring_drain();
      core_reset(4);
      clk_idle(40);
      ring_idle(FRAME_SPACING + 2);
      read_thresholds('h7FFF, -'h8000);
    end

    // A ring reset at each word of a load's frame and through its handshake. The
    // load acts once or not at all, so both thresholds read old or both new.
    loaded = 0;
    for (int offset = 0; offset < 14; offset++) begin
      int held [2];
      int seen [2];
      held[0] = model.upper & 'hFFFF;
      held[1] = model.lower & 'hFFFF;
      ring_drain();
      stage_pair(held[0] ^ 'h0101, held[1] ^ 'h0202);
      ring_drain();
      id = ring_post(1'b1, ADDR_CONTROL, CONTROL_LOAD);
      abandon(id);
      while (!request_edge.exists(id))
        @(negedge ring_clk);
      while (ring_cycle < request_edge[id] + offset - 1)
        @(negedge ring_clk);
      ring_rst_n = 1'b0;
      ring_idle(4);
      ring_rst_n = 1'b1;
      ring_restart();
      ring_idle(FRAME_SPACING);
      thresholds_open = 1'b1;
      read_register(ADDR_UPPER, seen[0]);
      read_register(ADDR_LOWER, seen[1]);
      thresholds_open = 1'b0;
      if (seen[0] == (held[0] ^ 'h0101) && seen[1] == (held[1] ^ 'h0202))
        loaded++;
      else if (seen[0] != held[0] || seen[1] != held[1])
        fail($sformatf("thresholds 0x%04h and 0x%04h after a ring reset in a load from 0x%04h and 0x%04h",
                       seen[0], seen[1], held[0], held[1]));
      model.upper = int'(sign_extend(seen[0], 16));
      model.lower = int'(sign_extend(seen[1], 16));
      model.note_all(cycle);
    end
    $display("thresholds: 14 loads against a ring reset, %0d executed", loaded);
  endtask

  // run

  task automatic finish_run();
    int waited;
    waited = 0;
    while ((model.triggers_pending() || window_open) && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    ring_drain();
    clk_idle(LATENCY + 4);
    if (window_open)
      fail("a command is still pending at the end of the run");
    if (model.triggers_pending())
      fail($sformatf("%0d triggers still expected at the end of the run",
                     model.expected.size() + model.compares.size()));
    if (effect_placed > 0) begin
      figure("effect_edges_min", effect_min);
      figure("effect_edges_max", effect_max);
      $display("effect edges: %0d commands placed to one clk edge, %0d to a span", effect_placed, effect_spans);
      if (effect_min < EFFECT_FIRST || effect_max > EFFECT_LAST)
        fail($sformatf("commands took effect %0d to %0d clk edges after the frame's end, specified %0d to %0d",
                       effect_min, effect_max, EFFECT_FIRST, EFFECT_LAST));
    end
    run_finished = 1'b1;
    $display("run %s: %0d tick triggers, %0d sweep triggers, %0d clk cycles", test_name, tick_triggers,
             sweep_triggers, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    int seed;
    longint limit_ns;
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    foreach (test_name[index])
      random_state = random_state ^ (longint'(test_name[index]) << (8 * (index % 7)));
    repeat (8)
      void'(random_next());

    unit_checks();
    power_up();

    // tests of one run, comma separated, in order
    begin
      int first;
      first = 0;
      for (int index = 0; index <= test_name.len(); index++)
        if (index == test_name.len() || test_name[index] == ",") begin
          test_list.push_back(test_name.substr(first, index - 1));
          first = index + 1;
        end
    end
    foreach (test_list[index])
      if (!known_test(test_list[index])) begin
        fail($sformatf("unknown test %s", test_list[index]));
        finish_run();
      end
    foreach (test_list[index]) begin
      running_test = test_list[index];
      test_finished = 1'b0;
      -> run_start;
      wait (test_finished);
    end
    finish_run();
  end

  // one process per test keeps each test's code in its own routine
  event run_start;

  function automatic bit known_test(string name);
    return name == "workload" || name == "quarter" || name == "idle" || name == "sweep" || name == "hazards" ||
           name == "stop" || name == "ring" || name == "resets" || name == "limits" || name == "days" ||
           name == "random" || name == "thresholds";
  endfunction

  initial forever begin
    @(run_start);
    if (running_test == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial forever begin
    @(run_start);
    if (running_test == "quarter") begin
      test_quarter();
      test_finished = 1'b1;
    end
  end

  initial forever begin
    @(run_start);
    if (running_test == "idle") begin
      test_idle();
      test_finished = 1'b1;
    end
  end

  initial forever begin
    @(run_start);
    if (running_test == "sweep") begin
      test_sweep();
      test_finished = 1'b1;
    end
  end

  initial forever begin
    @(run_start);
    if (running_test == "hazards") begin
      test_hazards();
      test_finished = 1'b1;
    end
  end

  initial forever begin
    @(run_start);
    if (running_test == "stop") begin
      test_stop();
      test_finished = 1'b1;
    end
  end

  initial forever begin
    @(run_start);
    if (running_test == "ring") begin
      test_ring();
      test_finished = 1'b1;
    end
  end

  initial forever begin
    @(run_start);
    if (running_test == "resets") begin
      test_resets();
      test_finished = 1'b1;
    end
  end

  initial forever begin
    @(run_start);
    if (running_test == "limits") begin
      test_limits();
      test_finished = 1'b1;
    end
  end

  initial forever begin
    @(run_start);
    if (running_test == "days") begin
      test_days();
      test_finished = 1'b1;
    end
  end

  initial forever begin
    @(run_start);
    if (running_test == "random") begin
      test_random();
      test_finished = 1'b1;
    end
  end

  initial forever begin
    @(run_start);
    if (running_test == "thresholds") begin
      test_thresholds();
      test_finished = 1'b1;
    end
  end

  // watchdog
  initial begin
    #(1000000.0);
    $display("ERROR watchdog: run %s still going at %0.1f ns", test_name, $realtime);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // error limit
  always @(negedge ring_clk) begin
    if (errors > 200) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  end

endmodule
