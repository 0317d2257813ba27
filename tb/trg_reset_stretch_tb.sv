`timescale 1ns / 1ps

module trg_reset_stretch_tb;

  import trg_pkg::*;
  import trg_model_pkg::*;
  import trg_bench_pkg::*;

  localparam realtime MARGIN = 0.001;
  localparam int EARLY_RING_CYCLES = 3;
  localparam int LATE_RING_CYCLES = 10;
  localparam int RELEASE_RING_CYCLES = 10;
  localparam int LEAD_RING_CYCLES = 6;
  localparam int TAIL_RING_CYCLES = 12;
  localparam int RESET_LENGTHS = 2;

  typedef enum int {
    CROSSING_NONE,
    CROSSING_WORST,
    CROSSING_RANDOM
  } crossing_mode_t;

  typedef struct {
    int offset;
    int length;
  } sweep_point_t;

  // one synchronized bit as its first stage may see it
  class crossing_line;
    realtime moments [$];
    logic values [$];

    function new(logic value);
      moments.push_back(-1000.0);
      values.push_back(value);
    endfunction

    function void note(logic value);
      moments.push_back($realtime);
      values.push_back(value);
      while (moments.size() > 2 && moments[1] < $realtime - 50.0) begin
        void'(moments.pop_front());
        void'(values.pop_front());
      end
    endfunction

    // a change at the moment itself counts as later
    function logic value_before(realtime moment);
      logic value;
      value = values[0];
      foreach (moments[i]) begin
        if (moments[i] < moment) value = values[i];
      end
      return value;
    endfunction
  endclass

  // ports
  logic core_clk;
  logic core_rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic trig_out;
  logic ring_in_valid;
  logic ring_in_start;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_start;
  logic [31:0] ring_out_data;
  logic [15:0] scan_out;

  trg dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .tap_window('0),
    .tap_hit_addr('0),
    .tap_action('0),
    .tap_hit('0),
    .tap_valid('0),
    .trig_out(trig_out),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  realtime core_high;

  trg_bench_clocks clocks (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_high(core_high)
  );

  bench_log log;
  node_check node;
  int seed;
  logic checking;

  // run settings
  crossing_mode_t crossing_mode;
  string crossing_name;
  realtime window;
  int phases;
  int max_errors;
  int first_offset;
  int last_offset;

  // core reset pin
  logic core_rst_held;
  logic core_rst_applied;
  longint reset_edge;
  int reset_cycles;

  // ring side
  ring_entry_t timed [longint];
  logic ring_rst_wanted;
  int responses;

  // crossing model
  logic crossing_on;
  crossing_line not_ready_line;
  crossing_line response_line;
  crossing_line request_line;
  logic not_ready_pick;
  logic response_pick;
  logic request_pick;
  int samples_in_window;
  int samples_held_back;
  logic [31:0] coin_state;

  // what the trial measured
  logic measuring;
  realtime not_ready_rise;
  realtime trial_width;
  int trial_seen;

  // run totals
  int trials;
  int answered_before;
  int answered_after;
  int answered_write;
  int answered_not_ready;
  int unanswered;
  int extra_answers;
  int late_probes;
  int latest_answer;
  int latest_probe;
  int missed [RESET_LENGTHS];
  realtime width_high [RESET_LENGTHS];
  int seen_low [RESET_LENGTHS];
  int seen_high [RESET_LENGTHS];

  // core domain: the model takes the edge just passed, then the pin for the next edge is driven
  always @(negedge core_clk) begin
    longint next_edge;
    log.core_edge++;
    log.edge_time[log.core_edge % 4096] = $realtime - core_high;
    node.core_clock('0, core_rst_applied);
    node.collect_answers();

    next_edge = log.core_edge + 1;
    core_rst_applied = !(core_rst_held || (next_edge >= reset_edge && next_edge < reset_edge + reset_cycles));
    core_rst_n = core_rst_applied;
  end

  // ring domain
  always @(negedge ring_clk) begin
    ring_entry_t entry;
    log.ring_cycle++;
    log.ring_edge_time = $realtime - RING_PERIOD / 2;

    entry.word = '0;
    entry.owner = null;
    if (timed.exists(log.ring_cycle)) begin
      entry = timed[log.ring_cycle];
      timed.delete(log.ring_cycle);
    end
    ring_in_valid = entry.word.valid;
    ring_in_start = entry.word.start;
    ring_in_data = entry.word.data;
    node.ring_clock(entry.word, '{ring_out_valid, ring_out_start, ring_out_data}, checking, entry.owner);

    // no frame passes in this bench, so every header on ring_out is an answer of the node
    if (checking && ring_out_valid === 1'b1 && ring_out_start === 1'b1) responses++;
    if (measuring && dut.ring_node.core_in_reset === 1'b1) trial_seen++;

    if (ring_rst_wanted != ring_rst_n) begin
      node.ring_pin(log.ring_cycle, ring_rst_wanted);
      ring_rst_n = ring_rst_wanted;
    end
  end

  // crossing model
  // Simulation has no metastability, so the bench supplies it at three first stages: core_not_ready and
  // response_toggle into the ring, request_toggle into the core. When the input changed within the window before
  // a sampling edge, the flop may take the old value or the new one. The worst case reads the indication as 0
  // and a toggle as its old value, and otherwise each such sample is a coin toss from the seed. The choice is
  // forced into the flop at the next falling edge, before the second stage reads it.
  function automatic logic coin();
    coin_state ^= coin_state << 13;
    coin_state ^= coin_state >> 17;
    coin_state ^= coin_state << 5;
    return coin_state[0];
  endfunction

  function automatic logic resolve(crossing_line line, logic indication);
    logic old_value;
    logic new_value;
    logic pick;
    old_value = line.value_before($realtime - window);
    new_value = line.value_before($realtime);
    if (old_value === new_value) return new_value;
    samples_in_window++;
    if (crossing_mode == CROSSING_WORST) pick = indication ? 1'b0 : old_value;
    else pick = coin() ? old_value : new_value;
    if (pick !== new_value) samples_held_back++;
    return pick;
  endfunction

  always @(dut.ring_node.u_bridge.core_not_ready) begin
    if (not_ready_line != null) not_ready_line.note(dut.ring_node.u_bridge.core_not_ready);
    if (dut.ring_node.u_bridge.core_not_ready === 1'b1) not_ready_rise = $realtime;
    else if (measuring && dut.ring_node.u_bridge.core_not_ready === 1'b0) trial_width = $realtime - not_ready_rise;
  end

  always @(dut.ring_node.u_bridge.response_toggle) begin
    if (response_line != null) response_line.note(dut.ring_node.u_bridge.response_toggle);
  end

  always @(dut.ring_node.request_toggle) begin
    if (request_line != null) request_line.note(dut.ring_node.request_toggle);
  end

  always @(posedge ring_clk) begin
    if (crossing_on) begin
      not_ready_pick = resolve(not_ready_line, 1'b1);
      response_pick = resolve(response_line, 1'b0);
    end
  end

  always @(negedge ring_clk) begin
    if (crossing_on) begin
      force dut.ring_node.u_not_ready_sync.first_stage = not_ready_pick;
      release dut.ring_node.u_not_ready_sync.first_stage;
      force dut.ring_node.u_response_sync.first_stage = response_pick;
      release dut.ring_node.u_response_sync.first_stage;
    end
  end

  always @(posedge core_clk) begin
    if (crossing_on) request_pick = resolve(request_line, 1'b0);
  end

  always @(negedge core_clk) begin
    if (crossing_on) begin
      force dut.ring_node.u_bridge.u_request_sync.first_stage = request_pick;
      release dut.ring_node.u_bridge.u_request_sync.first_stage;
    end
  end

  // ring transactions

  task automatic ring_cycles(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  function automatic void place_frame(longint cycle, ring_request req);
    ring_entry_t entry;
    if (timed.exists(cycle) || timed.exists(cycle + 1)) log.fail($sformatf("ring cycle %0d is taken twice", cycle));
    entry.owner = req;
    entry.word = '{1'b1, 1'b1, req.header};
    timed[cycle] = entry;
    entry.word = '{1'b1, 1'b0, req.data};
    timed[cycle + 1] = entry;
  endfunction

  function automatic ring_request new_request(logic [3:0] opcode, logic [15:0] address, logic [31:0] data);
    ring_request req;
    req = new({opcode, 12'd0, address}, data);
    return req;
  endfunction

  task automatic wait_answer(ring_request req, longint last_cycle);
    while (!req.done && log.ring_cycle <= last_cycle) ring_cycles(1);
  endtask

  task automatic access(logic [3:0] opcode, logic [15:0] address, logic [31:0] data, output ring_request req);
    req = new_request(opcode, address, data);
    place_frame(log.ring_cycle + 2, req);
    wait_answer(req, log.ring_cycle + 2 + READY_RING_CYCLES);
    if (!req.done) log.fail($sformatf("no answer to the request for 0x%h", address));
  endtask

  // a dropped request keeps the node busy for good, so a ring reset clears it before the sweep goes on
  task automatic clear_ring();
    ring_rst_wanted = 1'b0;
    ring_cycles(2);
    ring_rst_wanted = 1'b1;
    ring_cycles(20);
    timed.delete();
  endtask

  // clock edges

  function automatic longint edge_at_or_before(realtime moment);
    longint n;
    n = log.core_edge;
    while (log.core_edge_time(n + 1) <= moment + MARGIN) n++;
    while (log.core_edge_time(n) > moment + MARGIN) n--;
    return n;
  endfunction

  // where the ring edge that samples a word of this cycle falls within its core cycle
  function automatic int phase_bin(longint cycle);
    realtime sample;
    real fraction;
    int bin;
    sample = log.ring_sample_time(cycle);
    fraction = (sample - log.core_edge_time(edge_at_or_before(sample))) / log.core_period;
    bin = int'($floor(fraction * phases));
    if (bin < 0) bin = 0;
    if (bin >= phases) bin = phases - 1;
    return bin;
  endfunction

  // trials

  // The reset pin is low for the given number of core edges, the first of them offset core cycles after the
  // core edge at or before the ring edge that samples the request header. The first request after the reset
  // reaches ring_in in the first ring cycle that starts 10 ring cycles after the pin is first sampled high,
  // or once the request in flight is answered, if that is later.
  task automatic run_trial(longint header_cycle, int offset, int length, int bin, int first_responses);
    ring_request inflight;
    ring_request probe;
    longint header_edge;
    longint release_edge;
    longint probe_cycle;
    longint last_cycle;
    realtime header_time;
    realtime release_time;
    logic [31:0] value;
    logic reading;
    int latency;
    int expected;

    value = 32'(1 + trials % 255);
    reading = (offset + bin) % 2 == 0;
    header_time = log.ring_sample_time(header_cycle);
    header_edge = edge_at_or_before(header_time);
    reset_edge = header_edge + offset;
    reset_cycles = length;
    release_edge = reset_edge + length;
    release_time = log.core_edge_time(release_edge);
    if (reset_edge <= log.core_edge + 1) log.fail("reset placed in the past");

    probe_cycle = header_cycle + 2;
    while (log.ring_sample_time(probe_cycle) - RING_PERIOD < release_time + RELEASE_RING_CYCLES * RING_PERIOD - MARGIN) probe_cycle++;
    last_cycle = header_cycle + READY_RING_CYCLES;
    if (probe_cycle > last_cycle) last_cycle = probe_cycle;

    // the request in flight
    if (reading) inflight = new_request(OPCODE_READ, ADDR_POST_TRIGGER, 0);
    else inflight = new_request(OPCODE_WRITE, level_address(1, 4), 32'(trials * 7 + 3));
    // the node checker opens a request on its data word and would not mark one whose header came before the pin fell
    inflight.not_ready_allowed = 1'b1;
    place_frame(header_cycle, inflight);
    trial_seen = 0;
    trial_width = 0;
    measuring = 1'b1;
    wait_answer(inflight, last_cycle);

    if (!inflight.done) begin
      unanswered++;
      log.fail($sformatf("request for 0x%h with its header in ring cycle %0d was not answered within %0d ring cycles, %s, core_not_ready high for %.3f ns and seen by the ring for %0d ring cycles",
                         inflight.address(), header_cycle, last_cycle - header_cycle, reset_text(length, offset), trial_width,
                         trial_seen));
      measuring = 1'b0;
      note_reset(length);
      reset_edge = -1;
      clear_ring();
      return;
    end

    latency = int'(log.ring_cycle - 1 - header_cycle);
    if (latency > latest_answer) latest_answer = latency;
    if (inflight.status == STATUS_NOT_READY) begin
      answered_not_ready++;
      log.expect_equal("data of a NOT_READY answer", inflight.result, 0);
      if (log.ring_edge_time - RING_PERIOD < log.core_edge_time(reset_edge)) log.fail({"NOT_READY left before the reset pin was sampled low, ", reset_text(length, offset)});
    end else if (inflight.status != STATUS_OK) begin
      log.fail($sformatf("request in flight answered with status %0d, %s", inflight.status, reset_text(length, offset)));
    end else if (!reading) begin
      answered_write++;
    end else if (inflight.result == value) begin
      answered_before++;
    end else if (inflight.result == 0) begin
      answered_after++;
    end else begin
      log.fail($sformatf("read of POST_TRIGGER returned 0x%h, neither 0x%h nor 0, %s", inflight.result, value, reset_text(length, offset)));
    end

    // the first request after the reset
    if (probe_cycle <= log.ring_cycle + 1) begin
      probe_cycle = log.ring_cycle + 2;
      late_probes++;
    end
    probe = new_request(OPCODE_READ, ADDR_POST_TRIGGER, 0);
    place_frame(probe_cycle, probe);
    wait_answer(probe, probe_cycle + READY_RING_CYCLES);
    measuring = 1'b0;
    note_reset(length);
    if (!probe.done) begin
      log.fail($sformatf("no answer to the first request after the release, %s", reset_text(length, offset)));
      reset_edge = -1;
      clear_ring();
      return;
    end
    latency = int'(log.ring_cycle - 1 - probe_cycle);
    if (latency > latest_probe) latest_probe = latency;
    if (probe.status != STATUS_OK) begin
      log.fail($sformatf("first request after the release, %0d ring cycles after it, answered with status %0d, %s",
                         int'((log.ring_sample_time(probe_cycle) - release_time) / RING_PERIOD), probe.status, reset_text(length, offset)));
    end else begin
      log.expect_equal("POST_TRIGGER read after a core reset", probe.result, 0);
    end

    // nothing more may leave the node
    ring_cycles(TAIL_RING_CYCLES);
    expected = 3;
    if (responses - first_responses > expected) begin
      extra_answers += responses - first_responses - expected;
      log.fail($sformatf("%0d answers to %0d requests, %s", responses - first_responses, expected, reset_text(length, offset)));
    end
    reset_edge = -1;
  endtask

  function automatic string reset_text(int length, int offset);
    return $sformatf("%s core reset at offset %0d", (length == 1) ? "one-cycle" : "two-cycle", offset);
  endfunction

  function automatic void note_reset(int length);
    int index;
    index = length - 1;
    if (trial_seen == 0) missed[index]++;
    if (trial_seen < seen_low[index]) seen_low[index] = trial_seen;
    if (trial_seen > seen_high[index]) seen_high[index] = trial_seen;
    if (trial_width > width_high[index]) width_high[index] = trial_width;
  endfunction

  // Every sweep point is run once in every phase bin. The phase of the ring edges walks across the core
  // cycle from one ring cycle to the next, so each trial takes the first header cycle whose bin still has
  // points left.
  task automatic run_sweep();
    sweep_point_t pending [][$];
    sweep_point_t point;
    ring_request setup;
    longint header_cycle;
    int remaining;
    int first_responses;
    int bin;
    logic found;

    pending = new[phases];
    remaining = 0;
    for (int b = 0; b < phases; b++) begin
      for (int length = 1; length <= RESET_LENGTHS; length++) begin
        for (int offset = first_offset; offset <= last_offset; offset++) begin
          pending[b].push_back('{offset, length});
          remaining++;
        end
      end
    end

    while (remaining > 0 && log.errors < max_errors) begin
      first_responses = responses;
      access(OPCODE_WRITE, ADDR_POST_TRIGGER, 32'(1 + trials % 255), setup);
      if (setup.status != STATUS_OK) log.fail($sformatf("POST_TRIGGER write before a trial answered with status %0d", setup.status));

      found = 1'b0;
      header_cycle = log.ring_cycle + LEAD_RING_CYCLES;
      while (!found) begin
        bin = phase_bin(header_cycle);
        if (pending[bin].size() > 0) found = 1'b1;
        else header_cycle++;
      end
      point = pending[bin].pop_front();
      remaining--;
      run_trial(header_cycle, point.offset, point.length, bin, first_responses);
      trials++;
    end
  endtask

  task automatic start_up();
    ring_request status_read;
    core_rst_held = 1'b1;
    ring_rst_wanted = 1'b0;
    repeat (8) @(negedge core_clk);
    ring_cycles(3);
    core_rst_held = 1'b0;
    ring_rst_wanted = 1'b1;
    ring_cycles(3);
    checking = 1'b1;
    ring_cycles(12);
    access(OPCODE_READ, ADDR_STATUS, 0, status_read);
    if (status_read.status != STATUS_OK) log.fail("STATUS read after start-up failed");
  endtask

  function automatic string length_text(int index);
    if (seen_high[index] < seen_low[index]) return "none run";
    return $sformatf("core_not_ready high for %.3f ns, seen by the ring for %0d to %0d ring cycles, missed %0d times",
                     width_high[index], seen_low[index], seen_high[index], missed[index]);
  endfunction

  function automatic void summary();
    string stopped;
    stopped = "";
    if (log.errors >= max_errors) stopped = " (stopped at the error limit)";
    $display("stretch: period %.3f ns, window %.3f ns (%s), seed %0d, %0d resets%s at offsets %0d to %0d core cycles in %0d clock phases; answers %0d OK before the reset, %0d OK after it, %0d writes OK, %0d NOT_READY, %0d missing, %0d extra; one-cycle resets: %s; two-cycle resets: %s; %0d samples in the window, %0d held back; latest answer %0d ring cycles after its header, first request after the release within %0d, %0d of them sent late",
             log.core_period, window, crossing_name, seed, trials, stopped,
             first_offset, last_offset, phases, answered_before, answered_after, answered_write, answered_not_ready, unanswered,
             extra_answers, length_text(0), length_text(1), samples_in_window, samples_held_back, latest_answer, latest_probe,
             late_probes);
  endfunction

  initial begin
    real window_ns;
    not_ready_line = new(1'bx);
    response_line = new(1'bx);
    request_line = new(1'bx);
    log = new("reset_stretch");
    fork
      log.watchdog();
    join_none
    node = new("", log);
    checking = 1'b0;
    measuring = 1'b0;
    crossing_on = 1'b0;
    core_rst_held = 1'b1;
    core_rst_applied = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_rst_wanted = 1'b0;
    reset_edge = -1;
    reset_cycles = 0;
    responses = 0;
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = '0;
    not_ready_pick = 1'b0;
    response_pick = 1'b0;
    request_pick = 1'b0;
    samples_in_window = 0;
    samples_held_back = 0;
    trials = 0;
    answered_before = 0;
    answered_after = 0;
    answered_write = 0;
    answered_not_ready = 0;
    unanswered = 0;
    extra_answers = 0;
    late_probes = 0;
    latest_answer = 0;
    latest_probe = 0;
    not_ready_rise = 0;
    foreach (missed[i]) begin
      missed[i] = 0;
      width_high[i] = 0;
      seen_low[i] = 1000000;
      seen_high[i] = 0;
    end

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    coin_state = 32'h9E37_79B9 ^ 32'(seed);
    if (!$value$plusargs("crossing=%s", crossing_name)) crossing_name = "worst";
    case (crossing_name)
      "none": crossing_mode = CROSSING_NONE;
      "worst": crossing_mode = CROSSING_WORST;
      "random": crossing_mode = CROSSING_RANDOM;
      default: begin
        log.fail($sformatf("unknown crossing model %s", crossing_name));
        crossing_mode = CROSSING_NONE;
      end
    endcase
    if ($value$plusargs("window_ns=%f", window_ns)) window = window_ns;
    else window = log.core_period;
    if (!$value$plusargs("phases=%d", phases)) phases = 8;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
    first_offset = -int'($floor(EARLY_RING_CYCLES * RING_PERIOD / log.core_period));
    last_offset = int'($ceil(LATE_RING_CYCLES * RING_PERIOD / log.core_period));

    start_up();
    crossing_on = crossing_mode != CROSSING_NONE;

    run_sweep();
    ring_cycles(40);
    summary();
    log.finish();
  end

endmodule
