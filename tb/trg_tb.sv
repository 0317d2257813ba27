`timescale 1ns / 1ps

module trg_tb;

  import trg_pkg::*;
  import trg_model_pkg::*;
  import trg_bench_pkg::*;

  typedef enum int {
    TAPS_IDLE,
    TAPS_RANDOM,
    TAPS_QUIET
  } tap_mode_t;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic [2047:0] tap_window;
  logic [127:0] tap_hit_addr;
  logic [95:0] tap_action;
  logic [7:0] tap_hit;
  logic [7:0] tap_valid;
  logic trig_out;
  logic ring_in_valid;
  logic ring_in_start;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_start;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  trg dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .tap_window(tap_window),
    .tap_hit_addr(tap_hit_addr),
    .tap_action(tap_action),
    .tap_hit(tap_hit),
    .tap_valid(tap_valid),
    .trig_out(trig_out),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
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
  trg_model model;
  int seed;

  // core side
  tap_t tap_driven;
  logic core_rst_driven;
  tap_mode_t tap_mode;
  tap_t injected [longint];
  tap_t quiet_tap;
  tap_t match_tap;
  longint match_first;
  longint match_last;
  logic checking;
  int triggers_seen;
  longint expected_trigger [$];
  longint expected_tap_edge [$];
  int expected_delay [$];
  int worst_latency = 0;
  longint trigger_edges [$];
  logic allow_free_triggers;
  logic core_rst_applied;

  // comparator sweep
  int sweep_delay [STAGES];
  int sweep_offset [STAGES][6];
  logic [31:0] sweep_value [STAGES][6];
  logic [31:0] sweep_mask [STAGES][6];
  tap_t sweep_stream [$];
  longint sweep_base;

  // ring side
  ring_entry_t send_queue [$];
  ring_entry_t last_sent;
  logic ring_rst_wanted;
  ring_request first_after_reset;
  logic record_headers;
  logic [31:0] recorded_headers [$];

  // taps

  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  function automatic tap_t random_tap();
    tap_t tap;
    for (int i = 0; i < 64; i++) tap.window[32 * i +: 32] = random_word();
    for (int i = 0; i < 4; i++) tap.hit_addr[32 * i +: 32] = random_word();
    for (int i = 0; i < 3; i++) tap.action[32 * i +: 32] = random_word();
    tap.hit = random_word();
    tap.valid = random_word() | random_word() | random_word();
    return tap;
  endfunction

  function automatic tap_t next_tap(longint tap_edge);
    if (injected.exists(tap_edge)) return injected[tap_edge];
    if (tap_edge >= match_first && tap_edge <= match_last) return match_tap;
    case (tap_mode)
      TAPS_RANDOM: return random_tap();
      TAPS_QUIET: return quiet_tap;
      default: return '0;
    endcase
  endfunction

  // core domain: the model takes the edge just passed, then the next tap is driven
  always @(negedge core_clk) begin
    log.core_edge++;
    log.edge_time[log.core_edge % 4096] = $realtime - core_high;
    node.core_clock(tap_driven, core_rst_applied);
    check_trigger();
    node.collect_answers();

    tap_driven = next_tap(log.core_edge + 1);
    injected.delete(log.core_edge + 1);
    {tap_window, tap_hit_addr, tap_action, tap_hit, tap_valid} = tap_driven;
    core_rst_applied = core_rst_driven;
    core_rst_n = core_rst_applied;
  end

  function void check_trigger();
    int kept;
    logic predicted;
    if (!checking) return;
    if (trig_out !== 1'b0 && trig_out !== 1'b1) begin
      log.fail("trig_out is unknown");
      return;
    end
    predicted = 1'b0;
    foreach (model.hypotheses[h]) predicted |= model.hypotheses[h].trig;
    kept = model.observe_trigger(trig_out);
    if (kept == 0) begin
      log.fail($sformatf("trig_out is %0b, the model predicts %0b", trig_out, predicted));
      model.hypotheses.push_back(model.reset_state());
      checking = 1'b0;
      return;
    end
    if (trig_out) begin
      triggers_seen++;
      trigger_edges.push_back(log.core_edge);
      if (expected_trigger.size() == 0) begin
        if (!allow_free_triggers) log.fail("trigger with no triggering packet outstanding");
      end else begin
        log.expect_equal("trigger edge", log.core_edge, expected_trigger[0]);
        if (log.core_edge - expected_tap_edge[0] + 1 - expected_delay[0] > worst_latency) worst_latency = int'(log.core_edge - expected_tap_edge[0] + 1 - expected_delay[0]);
        void'(expected_trigger.pop_front());
        void'(expected_tap_edge.pop_front());
        void'(expected_delay.pop_front());
      end
    end
  endfunction

  // a triggering packet at tap edge t of a stage with delay d must raise trig_out on edge t + 5 + d
  task automatic expect_trigger_from(longint tap_edge, int line_delay);
    expected_trigger.push_back(tap_edge + 5 + line_delay);
    expected_tap_edge.push_back(tap_edge);
    expected_delay.push_back(line_delay);
  endtask

  // ring side

  function ring_entry_t idle_word();
    ring_entry_t entry;
    entry.word = '0;
    entry.owner = null;
    return entry;
  endfunction

  always @(negedge ring_clk) begin
    ring_entry_t entry;
    log.ring_cycle++;
    log.ring_edge_time = $realtime - RING_PERIOD / 2;

    // the first transfer after a ring reset is the one sampled on the second edge
    if (first_after_reset != null && ring_rst_n && log.ring_cycle == node.ring_reset_high_cycle + 1) begin
      send_frame(first_after_reset.header, first_after_reset.data, first_after_reset);
      first_after_reset = null;
    end

    if (send_queue.size() > 0) entry = send_queue.pop_front();
    else entry = idle_word();
    ring_in_valid = entry.word.valid;
    ring_in_start = entry.word.start;
    ring_in_data = entry.word.data;
    node.ring_clock(entry.word, '{ring_out_valid, ring_out_start, ring_out_data}, checking, entry.owner);
    if (checking && record_headers && ring_out_valid === 1'b1 && ring_out_start === 1'b1) recorded_headers.push_back(ring_out_data);

    // every frame for this unit carries the request that the bench made for it
    if (checking && last_sent.owner == null && last_sent.word.valid && last_sent.word.start && !last_sent.word.data[31] &&
        last_sent.word.data[23:20] == 0 && entry.word.valid && !entry.word.start) begin
      log.fail("a request for this node that the bench did not make");
    end
    last_sent = entry;

    if (ring_rst_wanted != ring_rst_n) begin
      node.ring_pin(log.ring_cycle, ring_rst_wanted);
      ring_rst_n = ring_rst_wanted;
    end
  end

  // ring transactions

  function automatic void send_frame(logic [31:0] header, logic [31:0] data, ring_request owner);
    ring_entry_t entry;
    entry.word = '{1'b1, 1'b1, header};
    entry.owner = owner;
    send_queue.push_back(entry);
    entry.word = '{1'b1, 1'b0, data};
    send_queue.push_back(entry);
  endfunction

  task automatic send_idle(int cycles);
    repeat (cycles) send_queue.push_back(idle_word());
  endtask

  function automatic ring_request new_request(logic [3:0] opcode, logic [15:0] address, logic [31:0] data, logic [3:0] hop = 0);
    ring_request req;
    req = new({opcode, 4'd0, hop, 4'd0, address}, data);
    return req;
  endfunction

  function automatic ring_request make_request(logic [3:0] opcode, logic [15:0] address, logic [31:0] data, logic [3:0] hop = 0);
    ring_request req;
    req = new_request(opcode, address, data, hop);
    send_frame(req.header, data, req);
    return req;
  endfunction

  task automatic wait_request(ring_request req, int limit = 400);
    repeat (limit) begin
      if (req.done) return;
      @(posedge ring_clk);
    end
    if (!req.optional) log.fail($sformatf("no response to the request for 0x%h", req.address()));
    node.give_up(req);
  endtask

  task automatic access(logic [3:0] opcode, logic [15:0] address, logic [31:0] data, output logic [3:0] status, output logic [31:0] result);
    ring_request req;
    req = make_request(opcode, address, data);
    wait_request(req);
    status = req.status;
    result = req.result;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data, logic [3:0] expected = STATUS_OK);
    logic [3:0] status;
    logic [31:0] result;
    access(OPCODE_WRITE, address, data, status, result);
    if (status != expected) log.fail($sformatf("write of 0x%h got status %0d, %0d wanted by the test", address, status, expected));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] result, input logic [3:0] expected = STATUS_OK);
    logic [3:0] status;
    access(OPCODE_READ, address, 0, status, result);
    if (status != expected) log.fail($sformatf("read of 0x%h got status %0d, %0d wanted by the test", address, status, expected));
  endtask

  task automatic arm();
    write_register(ADDR_CONTROL, 1);
  endtask

  task automatic disarm();
    write_register(ADDR_CONTROL, 0);
  endtask

  task automatic core_cycles(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic ring_cycles(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // register helpers

  task automatic set_stage(int s, int line_delay, int freeze_offset, int word0 = 0, int word1 = 1, int word2 = 2);
    write_register(stage_config_address(s), {5'd0, 3'(word2), 1'b0, 3'(word1), 1'b0, 3'(word0), 3'd0, 5'(freeze_offset), 3'd0, 5'(line_delay)});
  endtask

  task automatic set_comparator(int s, int k, int byte_offset, logic [31:0] value, logic [31:0] mask);
    write_register(compare_address(s, k, 0), byte_offset);
    write_register(compare_address(s, k, 1), value);
    write_register(compare_address(s, k, 2), mask);
  endtask

  task automatic set_level(int l, logic [63:0] value, logic [63:0] mask, int prescale);
    write_register(level_address(l, 0), value[31:0]);
    write_register(level_address(l, 1), value[63:32]);
    write_register(level_address(l, 2), mask[31:0]);
    write_register(level_address(l, 3), mask[63:32]);
    write_register(level_address(l, 4), prescale);
  endtask

  task automatic clear_levels();
    for (int l = 0; l < LEVELS; l++) set_level(l, 0, 0, 1);
  endtask

  function automatic int group_width();
    return model.comparators + 2;
  endfunction

  // aligned-vector bit of stage s: comparator k, or group_width() - 2 for the table hit, - 1 for valid
  function automatic logic [63:0] vector_bit(int s, int bit_index);
    return 64'd1 << (group_width() * s + bit_index);
  endfunction

  // the window of stage s of a tap, holding value at byte offset
  function automatic tap_t place_field(tap_t tap, int s, int byte_offset, logic [31:0] value);
    logic [511:0] doubled;
    logic [255:0] rotated;
    doubled = {2{tap.window[256 * s +: 256]}} >> (8 * byte_offset);
    rotated = doubled[255:0];
    rotated[31:0] = value;
    doubled = {2{rotated}} << (8 * byte_offset);
    tap.window[256 * s +: 256] = doubled[511:256];
    return tap;
  endfunction

  task automatic inject(longint tap_edge, tap_t tap);
    injected[tap_edge] = tap;
  endtask

  task automatic wait_trigger(int limit);
    int seen;
    seen = triggers_seen;
    repeat (limit) begin
      if (triggers_seen != seen) return;
      @(negedge core_clk);
    end
    log.fail("no trigger");
  endtask

  task automatic check_no_trigger(int cycles);
    int seen;
    seen = triggers_seen;
    core_cycles(cycles);
    if (triggers_seen != seen) log.fail("unexpected trigger");
  endtask

  // resets

  task automatic reset_core(int cycles);
    @(negedge core_clk);
    core_rst_driven = 1'b0;
    core_cycles(cycles);
    core_rst_driven = 1'b1;
  endtask

  task automatic reset_ring(int cycles);
    ring_rst_wanted = 1'b0;
    ring_cycles(cycles);
    ring_rst_wanted = 1'b1;
  endtask

  task automatic start_up();
    logic [31:0] result;
    core_rst_driven = 1'b0;
    ring_rst_wanted = 1'b0;
    core_cycles(8);
    ring_cycles(3);
    core_rst_driven = 1'b1;
    ring_rst_wanted = 1'b1;
    ring_cycles(3);
    checking = 1'b1;
    ring_cycles(12);
    read_register(ADDR_STATUS, result);
    if (result[27:24] < 3 || result[27:24] > 6) log.fail($sformatf("STATUS reports %0d comparators", result[27:24]));
    model.comparators = result[27:24];
  endtask

  // readout

  task automatic check_entry(int s, int depth, int words = 4);
    logic [3:0] status;
    logic [31:0] result;
    for (int w = 0; w < 4; w++) begin
      if (w < words || w == 3) access(OPCODE_READ, snapshot_address(s, depth, w), 0, status, result);
    end
  endtask

  function automatic core_state_t only_state();
    if (model.hypotheses.size() != 1) log.fail($sformatf("the model holds %0d readings of the core", model.hypotheses.size()));
    return model.hypotheses[0];
  endfunction

  // runs

  task automatic run_workload();
    logic [31:0] result;
    logic [127:0] entry;
    logic known;
    int line_delay [STAGES];
    longint first_tap;
    longint last_tap;
    longint trigger_tap;
    int vectors;
    core_state_t state;
    tap_t packet;

    for (int s = 0; s < STAGES; s++) begin
      line_delay[s] = 4 * s;
      set_stage(s, line_delay[s], 0, s % 8, (s + 3) % 8, 7);
      for (int k = 0; k < model.comparators; k++) begin
        set_comparator(s, k, (7 * s + 5 * k) % 32, random_word(), 32'h0000_0007 << (4 * k));
      end
    end
    set_comparator(5, 1, 12, 32'hC0DE_F00D, 32'hFFFF_FFFF);
    set_level(0, vector_bit(1, 0) | vector_bit(1, group_width() - 1), vector_bit(1, 0) | vector_bit(1, group_width() - 1), 12);
    set_level(1, vector_bit(5, 1) | vector_bit(5, group_width() - 2), vector_bit(5, 1) | vector_bit(5, group_width() - 2), 1);
    write_register(ADDR_SEQUENCE, 1);
    write_register(ADDR_POST_TRIGGER, 200);

    tap_mode = TAPS_RANDOM;
    arm();
    core_cycles(420);
    packet = random_tap();
    packet.valid[5] = 1'b1;
    packet.hit[5] = 1'b1;
    packet = place_field(packet, 5, 12, 32'hC0DE_F00D);
    trigger_tap = log.core_edge + 2;
    inject(trigger_tap, packet);
    expect_trigger_from(trigger_tap, line_delay[5]);
    wait_trigger(100);
    core_cycles(260);
    tap_mode = TAPS_IDLE;

    read_register(ADDR_STATUS, result);
    log.expect_equal("frozen stages", result[15:8], 8'hFF);
    for (int s = 0; s < STAGES; s++) begin
      read_register(stage_config_address(s) + 1, result);
      log.expect_equal("stage entries", result[8:0], 256);
    end

    state = only_state();
    vectors = 0;
    first_tap = state.stage[0].last_tap;
    last_tap = state.stage[0].last_tap;
    for (int s = 0; s < STAGES; s++) begin
      for (int depth = 0; depth < BUFFER_DEPTH; depth++) begin
        int errors_before;
        errors_before = log.errors;
        check_entry(s, depth);
        if (log.errors == errors_before) begin
          vectors++;
          if (state.stage[s].last_tap - depth < first_tap) first_tap = state.stage[s].last_tap - depth;
          if (state.stage[s].last_tap > last_tap) last_tap = state.stage[s].last_tap;
        end
      end
    end
    entry = model.snapshot_entry(state, 5, 200 + line_delay[5] + 4, known);
    log.expect_equal("triggering packet at count + d + 4", entry[123:0], model.entry_of(packet, 5) & {124{1'b1}});
    $display("FIGURE vectors_per_cycle %0.3f", real'(vectors) / real'(last_tap - first_tap + 1));
    $display("FIGURE cycles %0d", log.core_edge);
  endtask

  // hits left in a 31-stage line at disarm must not trigger after re-arm
  task automatic run_rearm();
    tap_t packet;
    tap_t plain;
    longint trigger_tap;

    set_stage(2, 31, 0);
    set_stage(6, 0, 0);
    set_comparator(2, 0, 4, 32'h5A5A_1234, 32'hFFFF_FFFF);
    set_comparator(6, 0, 0, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    set_level(0, vector_bit(2, 0) | vector_bit(6, 0), vector_bit(2, 0) | vector_bit(6, 0), 1);
    write_register(ADDR_SEQUENCE, 0);

    plain = '0;
    plain.valid = 8'hFF;
    packet = place_field(plain, 2, 4, 32'h5A5A_1234);
    quiet_tap = packet;
    tap_mode = TAPS_QUIET;
    arm();
    core_cycles(60);
    disarm();
    core_cycles(10);
    quiet_tap = plain;

    set_level(0, vector_bit(2, 0), vector_bit(2, 0), 1);
    arm();
    check_no_trigger(80);
    trigger_tap = log.core_edge + 2;
    inject(trigger_tap, packet);
    expect_trigger_from(trigger_tap, 31);
    wait_trigger(60);
    check_no_trigger(40);

    // once more with the hits and re-arm while still armed
    quiet_tap = packet;
    disarm();
    set_level(0, vector_bit(2, 0) | vector_bit(6, 0), vector_bit(2, 0) | vector_bit(6, 0), 1);
    arm();
    core_cycles(50);
    quiet_tap = plain;
    write_register(level_address(0, 2), vector_bit(2, 0), STATUS_ARMED);
    disarm();
    set_level(0, vector_bit(2, 0), vector_bit(2, 0), 2);
    arm();
    arm();
    check_no_trigger(60);
    trigger_tap = log.core_edge + 2;
    inject(trigger_tap, packet);
    inject(trigger_tap + 3, packet);
    expect_trigger_from(trigger_tap + 3, 31);
    wait_trigger(60);
    disarm();

    rearm_while_counting();
    rearm_on_trigger();
  endtask

  function automatic tap_t trigger_packet();
    tap_t packet;
    packet = random_tap();
    packet.valid[3] = 1'b1;
    return place_field(packet, 3, 8, 32'hC0FF_EE03);
  endfunction

  function automatic logic fired_on(longint trigger_edge);
    foreach (trigger_edges[i]) begin
      if (trigger_edges[i] == trigger_edge) return 1'b1;
    end
    return 1'b0;
  endfunction

  // a re-arm while the stages count towards their freeze abandons that snapshot
  task automatic rearm_while_counting();
    int counts [2];
    int stage_list [2];
    int offsets [2];
    tap_t packet;
    longint packet_tap;
    longint first_trigger;
    longint header_edge;
    logic [31:0] result;
    logic [127:0] entry;
    int flag_depth;

    counts = '{255, 200};
    stage_list = '{3, 5};
    offsets = '{31, 0};
    for (int s = 0; s < STAGES; s++) set_stage(s, 0, 0);
    set_stage(3, 0, 31, 4, 1, 6);
    set_comparator(3, 0, 8, 32'hC0FF_EE03, 32'hFFFF_FFFF);
    set_level(0, vector_bit(3, 0), vector_bit(3, 0), 1);
    write_register(ADDR_SEQUENCE, 0);
    tap_mode = TAPS_RANDOM;

    foreach (counts[c]) begin
      write_register(ADDR_POST_TRIGGER, counts[c]);
      arm();
      core_cycles(300);
      packet_tap = log.core_edge + 2;
      inject(packet_tap, trigger_packet());
      expect_trigger_from(packet_tap, 0);
      wait_trigger(40);
      first_trigger = trigger_edges[$];

      // re-arm about 100 cycles after the trigger
      core_cycles(85);
      header_edge = log.core_edge;
      arm();
      read_register(ADDR_STATUS, result);
      log.expect_equal("triggered after a re-arm", result[1], 0);
      log.expect_equal("frozen stages after a re-arm", result[15:8], 0);
      read_register(stage_config_address(3) + 1, result);
      if (result[8:0] > log.core_edge - header_edge) log.fail($sformatf("%0d entries %0d cycles after a re-arm", result[8:0], log.core_edge - header_edge));

      // every stage would have frozen from the first trigger by now
      if (first_trigger + 400 > log.core_edge) core_cycles(int'(first_trigger + 400 - log.core_edge));
      read_register(ADDR_STATUS, result);
      log.expect_equal("triggered long after a re-arm", result[1], 0);
      log.expect_equal("frozen stages long after a re-arm", result[15:8], 0);
      log.expect_equal("capturing stages long after a re-arm", result[23:16], 8'hFF);

      // second trigger
      packet = trigger_packet();
      packet_tap = log.core_edge + 2;
      inject(packet_tap, packet);
      expect_trigger_from(packet_tap, 0);
      wait_trigger(40);
      core_cycles(counts[c] + 31 + 10);
      read_register(ADDR_STATUS, result);
      log.expect_equal("frozen stages after the second trigger", result[15:8], 8'hFF);
      foreach (stage_list[i]) begin
        flag_depth = counts[c] + offsets[i];
        if (flag_depth < BUFFER_DEPTH) begin
          read_register(snapshot_address(stage_list[i], flag_depth, 3), result);
          log.expect_equal("trigger flag at count + offset", result[30], 1);
        end
        if (flag_depth + 4 < BUFFER_DEPTH) begin
          for (int w = 0; w < 4; w++) begin
            read_register(snapshot_address(stage_list[i], flag_depth + 4, w), result);
            entry[32 * w +: 32] = result;
          end
          log.expect_equal("triggering packet at count + offset + 4", entry[123:0], model.entry_of(packet, stage_list[i]) & {124{1'b1}});
        end
      end
      disarm();
    end
  endtask

  // re-arms around a trigger T, first far from it to measure the latency from the write to E, then aimed
  // at E - T = 1, 0 and -1 until E has fallen on T and on T + 1. With a count and offset of 0, a second
  // trigger T2 leaves T2 - 1 - E entries, which gives E.
  task automatic rearm_on_trigger();
    ring_request arming;
    longint trigger_tap;
    longint second_tap;
    longint arm_edge;
    logic [31:0] result;
    int hits [2];
    int latency;
    int lead;

    for (int s = 0; s < STAGES; s++) set_stage(s, 0, 0);
    write_register(ADDR_POST_TRIGGER, 0);
    allow_free_triggers = 1'b1;
    tap_mode = TAPS_RANDOM;
    hits = '{0, 0};
    latency = 0;
    for (int i = 0; i < 12; i++) begin
      if (hits[0] > 0 && hits[1] > 0) break;
      arm();
      core_cycles(40);
      ring_cycles(1);
      trigger_edges.delete();
      arming = make_request(OPCODE_WRITE, ADDR_CONTROL, 1);
      if (i == 0) lead = 4;
      else if (i == 1) lead = latency + 3;
      else lead = latency - 5 + (i % 3) - 1;
      trigger_tap = log.core_edge + lead;
      inject(trigger_tap, trigger_packet());
      wait_request(arming);
      read_register(ADDR_STATUS, result);
      log.expect_equal("triggered after a re-arm", result[1], 0);
      log.expect_equal("frozen stages after a re-arm", result[15:8], 0);
      log.expect_equal("capturing stages after a re-arm", result[23:16], 8'hFF);

      core_cycles(40);
      second_tap = log.core_edge + 2;
      inject(second_tap, trigger_packet());
      expect_trigger_from(second_tap, 0);
      wait_trigger(40);
      core_cycles(3);
      read_register(stage_config_address(3) + 1, result);
      arm_edge = second_tap + 5 - 1 - result[8:0];
      log.expect_equal("trig_out from a trigger raised before the re-arm", fired_on(trigger_tap + 5), arm_edge >= trigger_tap + 5);
      read_register(snapshot_address(3, result[8:0] - 1, 3), result);
      log.expect_equal("start flag at depth entries - 1", result[31], 1);
      if (arm_edge - trigger_tap - 5 == 0) hits[0]++;
      if (arm_edge - trigger_tap - 5 == 1) hits[1]++;
      if (i == 0) latency = int'(arm_edge - trigger_tap) + lead;
      disarm();
    end
    $display("re-arm on the trigger edge %0d times, on the edge after it %0d times", hits[0], hits[1]);
    if (hits[0] == 0) log.fail("no re-arm fell on the trigger edge");
    if (hits[1] == 0) log.fail("no re-arm fell on the edge after the trigger");
    allow_free_triggers = 1'b0;
  endtask

  // the triggering packet lies at depth count + 35 with offsets 31 - d
  task automatic run_freeze();
    int stage_list [3];
    int line_delay [3];
    int counts [4];
    tap_t packet [3];
    longint packet_tap;
    logic [31:0] result;
    logic [127:0] entry;
    logic known;
    core_state_t state;

    stage_list = '{1, 4, 6};
    line_delay = '{30, 16, 3};
    counts = '{0, 220, 225, 255};

    // the other stages freeze count + 31 entries after the trigger, which reaches 256 at a count of 225
    for (int s = 0; s < STAGES; s++) set_stage(s, 3 * s, 31, 7 - s, s, (s + 4) % 8);
    for (int i = 0; i < 3; i++) begin
      set_stage(stage_list[i], line_delay[i], 31 - line_delay[i], 3, 0, 5);
      set_comparator(stage_list[i], 2, 28 + i, 32'h1357_9BDF + i, 32'hFFFF_FFFF);
    end
    set_level(0, vector_bit(1, 2) | vector_bit(4, 2) | vector_bit(6, 2),
              vector_bit(1, 2) | vector_bit(4, 2) | vector_bit(6, 2), 1);
    write_register(ADDR_SEQUENCE, 0);

    foreach (counts[c]) begin
      write_register(ADDR_POST_TRIGGER, counts[c]);
      tap_mode = TAPS_RANDOM;
      arm();
      core_cycles(300);
      packet_tap = log.core_edge + 2;
      for (int i = 0; i < 3; i++) begin
        packet[i] = random_tap();
        packet[i].valid[stage_list[i]] = 1'b1;
        packet[i] = place_field(packet[i], stage_list[i], 28 + i, 32'h1357_9BDF + i);
        inject(packet_tap + 30 - line_delay[i], packet[i]);
      end
      expect_trigger_from(packet_tap, line_delay[0]);
      wait_trigger(100);
      read_register(ADDR_STATUS, result);
      core_cycles(counts[c] + 80);
      tap_mode = TAPS_IDLE;
      read_register(ADDR_STATUS, result);
      log.expect_equal("frozen stages", result[15:8], 8'hFF);
      state = only_state();
      for (int s = 0; s < STAGES; s++) begin
        read_register(stage_config_address(s) + 1, result);
        check_entry(s, 0);
        check_entry(s, 255);
      end
      for (int i = 0; i < 3; i++) begin
        int s;
        int flag_depth;
        s = stage_list[i];
        flag_depth = counts[c] + 31 - line_delay[i];
        for (int depth = 0; depth < 2; depth++) check_entry(s, depth);
        if (flag_depth < BUFFER_DEPTH) begin
          check_entry(s, flag_depth);
          entry = model.snapshot_entry(state, s, flag_depth, known);
          log.expect_equal("trigger flag at count + offset", entry[126], 1);
        end
        if (counts[c] + 35 < BUFFER_DEPTH) begin
          check_entry(s, counts[c] + 34);
          check_entry(s, counts[c] + 35);
          entry = model.snapshot_entry(state, s, counts[c] + 35, known);
          log.expect_equal("triggering packet at count + 35", entry[123:0], model.entry_of(packet[i], s) & {124{1'b1}});
        end
        check_entry(s, 255);
      end
      disarm();
    end

    stale_entries();
  endtask

  // a re-arm over full, frozen stages, and the earliest trigger
  task automatic stale_entries();
    logic [31:0] result;

    read_register(ADDR_STATUS, result);
    log.expect_equal("frozen stages before the re-arm", result[15:8], 8'hFF);
    for (int s = 0; s < STAGES; s++) set_stage(s, 3 * s, 0, 7 - s, s, (s + 4) % 8);
    write_register(ADDR_POST_TRIGGER, 0);
    set_level(0, 0, 0, 1);
    write_register(ADDR_SEQUENCE, 0);
    allow_free_triggers = 1'b1;
    tap_mode = TAPS_RANDOM;
    arm();
    wait_trigger(120);
    core_cycles(4);
    tap_mode = TAPS_IDLE;
    read_register(ADDR_STATUS, result);
    log.expect_equal("frozen stages after the earliest trigger", result[15:8], 8'hFF);

    // the trigger is raised on E + 37, so the stages write on E + 3 to E + 38
    for (int s = 0; s < STAGES; s++) begin
      read_register(stage_config_address(s) + 1, result);
      log.expect_equal("entries after the earliest trigger", result[8:0], 36);
      read_register(snapshot_address(s, 35, 3), result);
      log.expect_equal("start flag at depth entries - 1", result[31], 1);
      read_register(snapshot_address(s, 0, 3), result);
      log.expect_equal("trigger flag at depth 0", result[30], 1);
    end

    // a core reset empties every stage
    reset_core(2);
    ring_cycles(12);
    for (int s = 0; s < STAGES; s++) begin
      read_register(stage_config_address(s) + 1, result);
      log.expect_equal("STAGE_STATUS after a core reset", result, 0);
    end
    read_register(ADDR_STATUS, result);
    log.expect_equal("frozen stages after a core reset", result[15:8], 0);
    allow_free_triggers = 1'b0;
  endtask

  // a write must leave every other register as it was
  task automatic read_configuration();
    logic [31:0] result;
    for (int l = 0; l < LEVELS; l++) begin
      for (int field = 0; field < 5; field++) read_register(level_address(l, field), result);
    end
    for (int s = 0; s < STAGES; s++) begin
      read_register(stage_config_address(s), result);
      for (int k = 0; k < model.comparators; k++) begin
        for (int field = 0; field < 3; field++) read_register(compare_address(s, k, field), result);
      end
    end
    read_register(ADDR_SEQUENCE, result);
    read_register(ADDR_POST_TRIGGER, result);
  endtask

  task automatic run_registers();
    logic [31:0] result;
    logic [31:0] value;
    logic [15:0] address;
    logic [3:0] status;
    ring_request first;
    ring_request second;
    int c;
    logic [15:0] unmapped [$];

    c = model.comparators;

    // every configuration register, written and read back
    for (int s = 0; s < STAGES; s++) begin
      value = random_word();
      write_register(stage_config_address(s), value);
      read_register(stage_config_address(s), result);
      for (int k = 0; k < c; k++) begin
        for (int field = 0; field < 3; field++) begin
          write_register(compare_address(s, k, field), random_word());
          read_register(compare_address(s, k, field), result);
        end
      end
      read_register(stage_config_address(s) + 1, result);
    end
    for (int l = 0; l < LEVELS; l++) begin
      for (int field = 0; field < 5; field++) begin
        write_register(level_address(l, field), random_word());
        read_register(level_address(l, field), result);
      end
    end
    write_register(ADDR_SEQUENCE, 32'hFFFF_FFFE);
    read_register(ADDR_SEQUENCE, result);
    write_register(ADDR_POST_TRIGGER, 32'h1234_56AB);
    read_register(ADDR_POST_TRIGGER, result);
    read_register(ADDR_OCCURRENCE, result);
    read_register(ADDR_CONTROL, result);
    read_configuration();

    // addresses that are not mapped, read-only registers and the snapshot space
    unmapped = '{16'h0005, 16'h000F, 16'h0015, 16'h0017, 16'h002D, 16'h0030, 16'h00FF, 16'h0102, 16'h0107,
                 16'h010B, 16'h0200, 16'h7FFF, 16'hA000, 16'hFFFF};
    unmapped.push_back(compare_address(3, c, 0));
    unmapped.push_back(compare_address(7, 5, 2));
    foreach (unmapped[i]) begin
      read_register(unmapped[i], result, STATUS_BAD_REQUEST);
      write_register(unmapped[i], 32'h1, STATUS_BAD_REQUEST);
    end
    write_register(ADDR_STATUS, 1, STATUS_BAD_REQUEST);
    write_register(ADDR_OCCURRENCE, 1, STATUS_BAD_REQUEST);
    write_register(stage_config_address(2) + 1, 1, STATUS_BAD_REQUEST);
    write_register(snapshot_address(4, 17, 2), 1, STATUS_BAD_REQUEST);
    foreach (unmapped[i]) begin
      if (i < 3) begin
        access(4'h0 + 3 * i, ADDR_SEQUENCE, 0, status, result);
        log.expect_equal("bad opcode status", status, STATUS_BAD_REQUEST);
      end
    end
    access(4'h7, ADDR_CONTROL, 1, status, result);
    log.expect_equal("bad opcode status", status, STATUS_BAD_REQUEST);

    // armed: configuration writes refused, snapshot reads capturing
    write_register(ADDR_SEQUENCE, 0);
    clear_levels();
    set_level(0, 64'hFFFF_FFFF_FFFF, 64'hFFFF_FFFF_FFFF, 1);
    write_register(ADDR_POST_TRIGGER, 4);
    tap_mode = TAPS_RANDOM;
    arm();
    write_register(ADDR_SEQUENCE, 3, STATUS_ARMED);
    write_register(stage_config_address(5), 32'h0707_0707, STATUS_ARMED);
    write_register(compare_address(6, 1, 1), 32'h5555_5555, STATUS_ARMED);
    write_register(level_address(2, 4), 77, STATUS_ARMED);
    read_register(ADDR_SEQUENCE, result);
    read_register(stage_config_address(5), result);
    read_register(snapshot_address(3, 9, 1), result, STATUS_CAPTURING);
    read_register(ADDR_STATUS, result);
    read_register(stage_config_address(3) + 1, result);
    access(OPCODE_WRITE, ADDR_STATUS, 1, status, result);
    access(OPCODE_WRITE, snapshot_address(0, 0, 0), 1, status, result);

    // the node holds one request; the second is answered busy at once
    first = make_request(OPCODE_READ, ADDR_STATUS, 0);
    second = make_request(OPCODE_READ, ADDR_SEQUENCE, 0);
    wait_request(first);
    wait_request(second);
    log.expect_equal("second request status", second.status, STATUS_BUSY);
    first = make_request(OPCODE_WRITE, ADDR_POST_TRIGGER, 9);
    send_idle(1);
    second = make_request(4'h5, ADDR_SEQUENCE, 0);
    wait_request(first);
    wait_request(second);
    log.expect_equal("busy errors_before bad opcode", second.status, STATUS_BUSY);
    disarm();

    // a frozen stage reads while the unit is still armed
    allow_free_triggers = 1'b1;
    write_register(level_address(0, 2), 0);
    write_register(level_address(0, 3), 0);
    arm();
    core_cycles(80);
    read_register(ADDR_STATUS, result);
    read_register(snapshot_address(2, 0, 0), result);
    read_register(snapshot_address(2, 4, 3), result);
    read_register(snapshot_address(7, 1, 2), result);
    read_register(ADDR_OCCURRENCE, result);
    disarm();
    read_register(ADDR_CONTROL, result);

    // not ready while the core is in reset
    fork
      reset_core(40);
      begin
        core_cycles(30);
        read_register(ADDR_SEQUENCE, result, STATUS_NOT_READY);
      end
    join
    ring_cycles(14);
    read_register(ADDR_SEQUENCE, result);
    log.expect_equal("SEQUENCE after a core reset", result, 0);
  endtask

  function automatic ring_entry_t foreign_word(logic start, logic [31:0] data);
    ring_entry_t entry;
    entry.word = '{1'b1, start, data};
    entry.owner = null;
    return entry;
  endfunction

  // frames for other nodes: responses, and requests with a hop count left
  task automatic send_foreign_frame();
    logic [31:0] header;
    header = random_word();
    header[19:16] = 0;
    if (header[0]) begin
      header[31:28] = header[1] ? 4'h9 : 4'hA;
    end else begin
      header[31:28] = header[1] ? OPCODE_READ : OPCODE_WRITE;
      header[27:24] = 0;
      if (header[23:20] == 0) header[23:20] = 1;
    end
    send_queue.push_back(foreign_word(1'b1, header));
    send_queue.push_back(foreign_word(1'b0, random_word()));
  endtask

  task automatic run_ring_gaps();
    ring_request held;
    ring_request probe;
    int gaps [4];
    logic [31:0] result;

    write_register(ADDR_POST_TRIGGER, 8'h5C);
    set_stage(3, 7, 9);
    gaps = '{2, 3, 2, 4};
    foreach (gaps[g]) begin
      held = make_request(OPCODE_READ, (g % 2 == 0) ? ADDR_POST_TRIGGER : snapshot_address(3, g, 1), 0);
      send_foreign_frame();
      probe = make_request(g == 1 ? 4'h6 : OPCODE_READ, stage_config_address(3), 0);
      for (int f = 0; f < 14; f++) begin
        send_foreign_frame();
        send_idle(f % 2);
      end
      send_idle(gaps[g]);
      for (int f = 0; f < 4; f++) begin
        send_foreign_frame();
        send_idle(1);
      end
      wait_request(held);
      wait_request(probe);
      log.expect_equal("probe status", probe.status, STATUS_BUSY);
      if (held.status != STATUS_OK) log.fail("held request not answered OK");
      while (send_queue.size() > 0) ring_cycles(1);
    end

    // two responses pending in turn, with a request for another node between
    held = make_request(OPCODE_WRITE, ADDR_SEQUENCE, 2);
    send_foreign_frame();
    send_foreign_frame();
    send_idle(1);
    send_foreign_frame();
    send_idle(2);
    probe = make_request(OPCODE_READ, ADDR_SEQUENCE, 0);
    for (int f = 0; f < 12; f++) send_foreign_frame();
    send_idle(3);
    send_foreign_frame();
    wait_request(held);
    wait_request(probe);
    read_register(ADDR_SEQUENCE, result);
    log.expect_equal("SEQUENCE", result, 2);
    if (node.frames_passed < 60) log.fail("too few passing frames checked");

    ring_hop_counts();
    same_address_responses();
    lone_words();
    own_answers();
  endtask

  task automatic send_word(logic start, logic [31:0] data);
    send_queue.push_back(foreign_word(start, data));
  endtask

  // an idle cycle whose data bits are not zero, so that a node taking a lone header would pick them up
  task automatic send_idle_carrying(logic [31:0] data);
    ring_entry_t entry;
    entry = idle_word();
    entry.word.data = data;
    send_queue.push_back(entry);
  endtask

  task automatic drain_ring();
    while (send_queue.size() > 0) ring_cycles(1);
    ring_cycles(3);
  endtask

  // hop counts of passing frames
  task automatic ring_hop_counts();
    foreach (node.passing_response_hops[h]) begin
      node.passing_response_hops[h] = 0;
      node.passing_request_hops[h] = 0;
    end
    for (int hop = 0; hop < 16; hop++) begin
      send_word(1'b1, {(hop % 2) ? 4'h9 : 4'hA, 4'(hop % 6), 4'(hop), 4'd0, 16'(random_word())});
      send_word(1'b0, random_word());
      if (hop > 0) begin
        send_word(1'b1, {(hop % 2) ? OPCODE_WRITE : OPCODE_READ, 4'd0, 4'(hop), 4'd0, 16'(random_word())});
        send_word(1'b0, random_word());
      end
      send_idle(hop % 2);
    end
    drain_ring();
    for (int hop = 0; hop < 16; hop++) begin
      if (node.passing_response_hops[hop] == 0) log.fail($sformatf("no response with hop count %0d passed", hop));
      if (hop > 0 && node.passing_request_hops[hop] == 0) log.fail($sformatf("no request with hop count %0d passed", hop));
    end
  endtask

  // own and passing responses on one address
  task automatic same_address_responses();
    ring_request held;
    logic [15:0] address;
    logic [31:0] own_header;
    logic [31:0] foreign_header;
    int own;
    int foreign;

    address = snapshot_address(3, 5, 2);
    own_header = {4'h9, STATUS_OK, 4'd0, 4'd0, address};
    foreign_header = {4'h9, STATUS_OK, 4'd1, 4'd0, address};
    recorded_headers.delete();
    record_headers = 1'b1;
    held = make_request(OPCODE_READ, address, 0);
    send_word(1'b1, {4'h9, STATUS_OK, 4'd0, 4'd0, address});
    send_word(1'b0, random_word());
    wait_request(held);
    drain_ring();
    record_headers = 1'b0;
    log.expect_equal("status of the own snapshot read", held.status, STATUS_OK);
    own = 0;
    foreign = 0;
    foreach (recorded_headers[i]) begin
      if (recorded_headers[i] == own_header) own++;
      if (recorded_headers[i] == foreign_header) foreign++;
    end
    log.expect_equal("own responses with hop count 0", own, 1);
    log.expect_equal("passing responses with hop count 1", foreign, 1);
  endtask

  // words that form no frame
  task automatic lone_words();
    ring_request probe;
    ring_request held;
    logic [31:0] result;
    int dropped;

    write_register(ADDR_SEQUENCE, 1);
    dropped = node.dropped_words;

    // requests for this unit, the last one right before a whole frame
    send_word(1'b1, {OPCODE_WRITE, 4'd0, 4'd0, 4'd0, ADDR_CONTROL});
    send_idle_carrying(32'h1);
    send_idle(1);
    send_word(1'b1, {OPCODE_WRITE, 4'd0, 4'd0, 4'd0, ADDR_SEQUENCE});
    send_idle_carrying(32'h3);
    send_word(1'b1, {OPCODE_WRITE, 4'd0, 4'd0, 4'd0, ADDR_SEQUENCE});
    probe = make_request(OPCODE_READ, ADDR_SEQUENCE, 0);
    wait_request(probe);
    log.expect_equal("status of a frame behind a lone header", probe.status, STATUS_OK);
    log.expect_equal("SEQUENCE read behind a lone header", probe.result, 1);

    // data words alone and behind a frame
    send_idle(1);
    send_word(1'b0, 32'h0000_0003);
    send_idle(1);
    send_foreign_frame();
    send_word(1'b0, 32'h0000_0003);
    send_word(1'b0, 32'h0000_0001);
    send_idle(2);

    // foreign headers, a response and a request with hops left, the last two right before a frame
    send_word(1'b1, {4'h9, STATUS_OK, 4'd2, 4'd0, 16'h0042});
    send_idle(1);
    send_word(1'b1, {OPCODE_READ, 4'd0, 4'd3, 4'd0, 16'h0043});
    send_idle_carrying(32'h2);
    send_word(1'b1, {4'hA, STATUS_BUSY, 4'd0, 4'd0, 16'h0044});
    send_foreign_frame();
    send_word(1'b1, {OPCODE_WRITE, 4'd0, 4'd1, 4'd0, ADDR_SEQUENCE});
    probe = make_request(OPCODE_WRITE, ADDR_SEQUENCE, 2);
    wait_request(probe);
    log.expect_equal("status of a write behind a lone header", probe.status, STATUS_OK);
    drain_ring();
    log.expect_equal("dropped words", node.dropped_words - dropped, 10);

    read_register(ADDR_CONTROL, result);
    log.expect_equal("CONTROL after a lone write header", result, 0);
    read_register(ADDR_SEQUENCE, result);
    log.expect_equal("SEQUENCE after lone write headers", result, 2);

    // dropped words between single idle cycles leave no gap for a held response
    held = make_request(OPCODE_READ, ADDR_SEQUENCE, 0);
    for (int f = 0; f < 5; f++) send_foreign_frame();
    for (int i = 0; i < 6; i++) begin
      send_idle(1);
      send_word(i % 2 == 0, (i % 2 == 0) ? {4'h9, STATUS_OK, 4'(i), 4'd0, 16'h0045} : random_word());
    end
    send_foreign_frame();
    wait_request(held);
    log.expect_equal("status of a response held past dropped words", held.status, STATUS_OK);
    drain_ring();
  endtask

  // own answers of every kind
  task automatic own_answers();
    ring_request held;
    ring_request probe;
    logic [31:0] result;
    int held_before;
    int immediate_before [16];

    held_before = node.held_responses;
    immediate_before = node.immediate_status;
    held = make_request(OPCODE_READ, ADDR_SEQUENCE, 0);
    probe = make_request(OPCODE_READ, ADDR_POST_TRIGGER, 0);
    wait_request(held);
    wait_request(probe);
    log.expect_equal("status behind a held request", probe.status, STATUS_BUSY);
    probe = make_request(4'h3, ADDR_SEQUENCE, 0);
    wait_request(probe);
    log.expect_equal("status of an unknown opcode", probe.status, STATUS_BAD_REQUEST);
    fork
      reset_core(40);
      begin
        core_cycles(20);
        read_register(ADDR_SEQUENCE, result, STATUS_NOT_READY);
      end
    join
    ring_cycles(12);
    read_register(ADDR_SEQUENCE, result);
    if (node.held_responses == held_before) log.fail("no held response checked");
    if (node.immediate_status[STATUS_BUSY] == immediate_before[STATUS_BUSY]) log.fail("no BUSY answer checked");
    if (node.immediate_status[STATUS_BAD_REQUEST] == immediate_before[STATUS_BAD_REQUEST]) log.fail("no BAD_REQUEST answer checked");
    if (node.immediate_status[STATUS_NOT_READY] == immediate_before[STATUS_NOT_READY]) log.fail("no NOT_READY answer checked");
  endtask

  // core reset soon after a completed request, with an odd and an even count of completed requests. A
  // pulse of one cycle may be missed, but only as a whole.
  task automatic reset_after_request();
    ring_request last;
    logic [31:0] result;
    logic [15:0] address;
    logic [31:0] value;
    logic [15:0] other_address;
    logic [31:0] other_value;
    logic taken;
    int phases [3];
    int seen;

    phases = '{0, 2, 5};
    for (int control = 0; control < 2; control++) begin
      address = control ? ADDR_CONTROL : ADDR_POST_TRIGGER;
      value = control ? 32'h1 : 32'hA5;
      other_address = control ? ADDR_POST_TRIGGER : ADDR_SEQUENCE;
      other_value = control ? 32'h5A : 32'h2;
      for (int parity = 0; parity < 2; parity++) begin
        for (int length = 2; length > 0; length--) begin
          foreach (phases[p]) begin
            seen = triggers_seen;
            write_register(other_address, other_value);
            if ((node.completed_requests + 1) % 2 != parity) read_register(ADDR_STATUS, result);
            last = make_request(OPCODE_WRITE, address, value);
            while (!last.done) core_cycles(1);
            log.expect_equal("status of the write before the reset", last.status, STATUS_OK);
            core_cycles(phases[p]);
            reset_core(length);
            ring_cycles(12);

            read_register(other_address, result);
            taken = (result == 0);
            if (!taken) log.expect_equal("register kept through a missed reset", result, other_value);
            if (length > 1 && !taken) log.fail("a core reset of two cycles was missed");
            read_register(ADDR_STATUS, result);
            log.expect_equal("armed after a core reset", result[0], control && !taken);
            read_register(address, result);
            log.expect_equal("register written before a core reset", result, taken ? 0 : value);
            write_register(ADDR_SEQUENCE, 1, (control && !taken) ? STATUS_ARMED : STATUS_OK);
            if (control && !taken) disarm();
            core_cycles(40);
            if (triggers_seen != seen) log.fail("trigger after a core reset");
          end
        end
      end
    end
  endtask

  task automatic run_core_reset();
    ring_request inflight;
    logic [31:0] result;
    int lengths [3];
    reset_after_request();
    lengths = '{1, 2, 20};
    foreach (lengths[i]) begin
      for (int phase = 0; phase < 4; phase++) begin
        write_register(ADDR_POST_TRIGGER, 8'h40 + phase);
        inflight = make_request(OPCODE_READ, ADDR_POST_TRIGGER, 0);
        ring_cycles(2 + phase % 2);
        core_cycles(phase);
        reset_core(lengths[i]);
        wait_request(inflight, 40);
        core_cycles(2);
        ring_cycles(12);
        read_register(ADDR_POST_TRIGGER, result);
        log.expect_equal("POST_TRIGGER after a core reset", result, 0);
      end
    end
  endtask

  task automatic run_resets();
    logic [31:0] result;
    ring_request inflight;
    ring_request first;

    set_stage(0, 2, 0);
    set_level(0, vector_bit(0, 0), vector_bit(0, 0), 0);
    set_comparator(0, 0, 0, 32'h0BAD_CAFE, 32'hFFFF_FFFF);
    write_register(ADDR_POST_TRIGGER, 7);
    tap_mode = TAPS_RANDOM;
    arm();

    // ring reset alone, with frames and a request in flight
    for (int f = 0; f < 6; f++) send_foreign_frame();
    inflight = make_request(OPCODE_READ, ADDR_STATUS, 0);
    for (int f = 0; f < 3; f++) send_foreign_frame();
    ring_cycles(15);
    reset_ring(2);
    send_queue.delete();
    first = new_request(OPCODE_READ, ADDR_POST_TRIGGER, 0);
    first_after_reset = first;
    wait_request(inflight, 30);
    wait_request(first);
    log.expect_equal("first request after a ring reset", first.status, STATUS_OK);
    read_register(ADDR_STATUS, result);
    log.expect_equal("armed after a ring reset", result[0], 1);
    log.expect_equal("capturing stages after a ring reset", result[23:16], 8'hFF);

    // core reset alone, with frames passing and taps coming
    for (int f = 0; f < 4; f++) send_foreign_frame();
    inflight = make_request(OPCODE_READ, ADDR_OCCURRENCE, 0);
    for (int f = 0; f < 20; f++) begin
      send_foreign_frame();
      send_idle(f % 3);
    end
    ring_cycles(6);
    fork
      reset_core(6);
      begin
        core_cycles(3);
        quiet_tap = place_field('1, 0, 0, 32'h0BAD_CAFE);
        tap_mode = TAPS_QUIET;
      end
    join
    first = make_request(OPCODE_READ, ADDR_CONTROL, 0);
    wait_request(inflight, 60);
    wait_request(first);
    check_no_trigger(60);
    ring_cycles(12);
    read_register(ADDR_STATUS, result);
    log.expect_equal("STATUS after a core reset", result[23:0], 0);
    read_register(stage_config_address(0), result);
    log.expect_equal("STAGE_CONFIG after a core reset", result, 0);
    read_register(stage_config_address(0) + 1, result);
    tap_mode = TAPS_RANDOM;
    arm();
    core_cycles(50);
    read_register(stage_config_address(4) + 1, result);
    disarm();
    tap_mode = TAPS_IDLE;

    // ring reset while the core executes a read, which is then answered once or dropped; the pin falls
    // as early as the data word, because the core starts the read about one ring cycle after the node takes it
    write_register(ADDR_POST_TRIGGER, 8'h3C);
    for (int lag = 0; lag < 6; lag++) begin
      inflight = make_request(OPCODE_READ, ADDR_POST_TRIGGER, 0);
      inflight.optional = 1'b1;
      while (send_queue.size() > 1) ring_cycles(1);
      ring_cycles(lag);
      reset_ring(2);
      wait_request(inflight, 30);
      ring_cycles(12);
      read_register(ADDR_POST_TRIGGER, result);
      log.expect_equal("POST_TRIGGER after a ring reset", result, 8'h3C);
    end

    // a request taken while the ring side still clears its handshake, and a core reset before it is issued
    for (int lag = 0; lag < 4; lag++) begin
      first = new_request(OPCODE_READ, ADDR_STATUS, 0);
      first_after_reset = first;
      fork
        reset_ring(2);
        begin
          wait (first_after_reset == null);
          ring_cycles(lag);
          reset_core(2);
        end
      join
      wait_request(first, 60);
      if (first.status == NO_ANSWER) log.fail("a request held across a core reset was not answered");
      ring_cycles(12);
      read_register(ADDR_STATUS, result);
    end
  endtask

  task automatic run_compare();
    int offsets [8][4];
    logic [63:0] value;
    logic [63:0] mask;
    int c;
    c = model.comparators;
    allow_free_triggers = 1'b1;
    offsets = '{'{0, 29, 30, 31}, '{28, 31, 1, 15}, '{30, 2, 29, 7}, '{31, 28, 0, 20},
                '{3, 29, 24, 30}, '{29, 31, 11, 6}, '{16, 30, 28, 31}, '{8, 29, 31, 27}};
    tap_mode = TAPS_RANDOM;
    for (int s = 0; s < STAGES; s++) begin
      set_stage(s, (11 * s) % 32, 0, s % 8, 7 - s % 8, (s + 4) % 8);
      for (int k = 0; k < c; k++) begin
        logic [31:0] compare_mask;
        compare_mask = (32'd1 << ((5 * k + s) % 32)) | (32'd1 << ((13 * k + 7 * s + 3) % 32));
        if (k == 3) compare_mask = 32'h8000_0001;
        set_comparator(s, k, offsets[s][k % 4], random_word(), compare_mask);
      end
      value = vector_bit(s, 0) | vector_bit(s, group_width() - 1);
      mask = vector_bit(s, 0) | vector_bit(s, 1) | vector_bit(s, group_width() - 1);
      set_level(0, value, mask, 2);
      value = vector_bit(s, 2) | ((c > 3) ? vector_bit(s, 3) : 0);
      mask = vector_bit(s, 2) | ((c > 3) ? vector_bit(s, 3) : 0);
      set_level(1, value, mask, 2);
      set_level(2, vector_bit(s, group_width() - 2), vector_bit(s, group_width() - 2) | vector_bit((s + 1) % 8, group_width() - 1), 1);
      write_register(ADDR_SEQUENCE, 2);
      arm();
      wait_trigger(1500);
      disarm();
    end
    allow_free_triggers = 1'b0;
    tap_mode = TAPS_IDLE;
    compare_bits();
  endtask

  function automatic tap_t copy_stage(tap_t into, tap_t from, int s);
    into.window[256 * s +: 256] = from.window[256 * s +: 256];
    into.hit_addr[16 * s +: 16] = from.hit_addr[16 * s +: 16];
    into.action[12 * s +: 12] = from.action[12 * s +: 12];
    into.hit[s] = from.hit[s];
    into.valid[s] = from.valid[s];
    return into;
  endfunction

  function automatic logic level_matches(tap_t tap, int l);
    logic [63:0] vector;
    logic [7:0] bits;
    vector = '0;
    for (int s = 0; s < STAGES; s++) begin
      bits = model.hits_of(tap, s);
      for (int b = 0; b < group_width(); b++) vector[group_width() * s + b] = bits[b];
    end
    return model.level_match(l, vector);
  endfunction

  // every offset, field bit, value bit and mask bit of every comparator; one level counts the taps on
  // which all comparators of all stages hit, so a single wrong hit moves the trigger
  task automatic compare_bits();
    logic [31:0] result;
    int last;
    int matching;
    for (int round = 0; round < 34; round++) begin
      last = round % LEVELS;
      configure_compare(round, last);
      matching = build_compare_stream(round, last);
      write_register(level_address(last, 4), matching);
      arm();
      sweep_base = log.core_edge + 40;
      foreach (sweep_stream[i]) inject(sweep_base + i, sweep_stream[i]);
      expect_trigger_from(sweep_base + sweep_stream.size() - 1 - sweep_delay[0], sweep_delay[0]);
      wait_trigger(sweep_stream.size() + 80);
      disarm();
      read_register(stage_config_address(round % 8) + 1, result);
    end
  endtask

  // offsets step through 0 to 31 with full masks, then two rounds take a random mask and its complement
  task automatic configure_compare(int round, int last);
    logic [63:0] value;
    logic [63:0] mask;
    for (int s = 0; s < STAGES; s++) begin
      if (round % 4 == 0) begin
        sweep_delay[s] = (5 * s + 9 * round / 4) % 32;
        set_stage(s, sweep_delay[s], s, s % 8, (s + 5) % 8, (s + 2) % 8);
      end
      for (int k = 0; k < model.comparators; k++) begin
        sweep_offset[s][k] = (round + 32 * k / model.comparators + 3 * s) % 32;
        write_register(compare_address(s, k, 0), sweep_offset[s][k]);
        if (round % 4 == 0) begin
          sweep_value[s][k] = random_word();
          write_register(compare_address(s, k, 1), sweep_value[s][k]);
        end
        if (round == 0) sweep_mask[s][k] = '1;
        if (round == 32) sweep_mask[s][k] = random_word();
        if (round == 33) sweep_mask[s][k] = ~sweep_mask[s][k];
        if (round == 0 || round >= 32) write_register(compare_address(s, k, 2), sweep_mask[s][k]);
      end
    end

    // earlier levels match every cycle and pass at once
    for (int l = 0; l < last; l++) set_level(l, 0, 0, 1);
    value = 0;
    for (int s = 0; s < STAGES; s++) begin
      for (int k = 0; k < model.comparators; k++) value |= vector_bit(s, k);
      if (round % 2 == 0) value |= vector_bit(s, group_width() - 1);
    end
    mask = (round % 2 == 0) ? (64'd1 << (STAGES * group_width())) - 1 : value;
    write_register(level_address(last, 0), value[31:0]);
    write_register(level_address(last, 1), value[63:32]);
    write_register(level_address(last, 2), mask[31:0]);
    write_register(level_address(last, 3), mask[63:32]);
    write_register(ADDR_SEQUENCE, last);
  endtask

  // patterns: exact fields, single flipped bits, all ignored bits flipped, a stage not valid, a table hit
  // and exact fields again; returns how many of them match the last level
  function automatic int build_compare_stream(int round, int last);
    logic [31:0] flip [STAGES][6];
    logic full_mask;
    int bits;
    int singles;
    int ignored;
    int total;
    int index;
    int matching;
    int slot;
    tap_t pattern;

    full_mask = round < 32;
    bits = full_mask ? 4 : 32;
    singles = STAGES * model.comparators * bits;
    ignored = full_mask ? 0 : 2;
    total = 4 + singles + ignored + STAGES + 2;
    sweep_stream.delete();
    repeat (total + LINE_DEPTH) sweep_stream.push_back('0);
    matching = 0;
    for (int p = 0; p < total; p++) begin
      foreach (flip[s, k]) flip[s][k] = '0;
      index = p - 4;
      if (index >= 0 && index < singles) begin
        flip[index / (model.comparators * bits)][(index / bits) % model.comparators] =
          32'd1 << (full_mask ? 8 * (index % bits) + round % 8 : index % bits);
      end
      index = index - singles;
      if (index >= 0 && index < ignored) begin
        foreach (flip[s, k]) flip[s][k] = ~sweep_mask[s][k];
      end
      index = index - ignored;
      pattern = compare_pattern(flip);
      if (index >= 0 && index < STAGES) pattern.valid[index] = 1'b0;
      if (index == STAGES) pattern.hit[round % 8] = 1'b1;
      matching += level_matches(pattern, last);

      // the stages take the taps of one packet at their own delays
      for (int s = 0; s < STAGES; s++) begin
        slot = p + LINE_DEPTH - sweep_delay[s];
        sweep_stream[slot] = copy_stage(sweep_stream[slot], pattern, s);
      end
    end
    return matching;
  endfunction

  function automatic tap_t compare_pattern(logic [31:0] flip [STAGES][6]);
    tap_t tap;
    tap = random_tap();
    tap.valid = '1;
    tap.hit = '0;
    for (int s = 0; s < STAGES; s++) begin
      for (int k = 0; k < model.comparators; k++) begin
        tap = place_field(tap, s, sweep_offset[s][k], sweep_value[s][k] ^ flip[s][k]);
      end
    end
    return tap;
  endfunction

  task automatic run_prescale();
    logic [31:0] result;
    int prescales [4][4];
    allow_free_triggers = 1'b1;
    prescales = '{'{1, 1, 1, 1}, '{3, 7, 1, 1}, '{1, 2, 5, 1}, '{4, 1, 3, 2}};
    tap_mode = TAPS_RANDOM;
    for (int last = 0; last < LEVELS; last++) begin
      for (int l = 0; l < LEVELS; l++) set_level(l, 0, 0, prescales[last][l]);
      write_register(ADDR_SEQUENCE, last);
      arm();
      wait_trigger(200);
      read_register(ADDR_STATUS, result);
      disarm();
    end

    // valid bits under a mask, then a long prescale
    set_level(0, vector_bit(3, group_width() - 1), vector_bit(3, group_width() - 1), 50);
    write_register(ADDR_SEQUENCE, 0);
    arm();
    wait_trigger(200);
    disarm();
    set_level(0, 0, 0, 2500);
    set_level(1, 0, vector_bit(6, group_width() - 1), 3);
    write_register(ADDR_SEQUENCE, 1);
    arm();
    core_cycles(600);
    read_register(ADDR_OCCURRENCE, result);
    read_register(ADDR_STATUS, result);
    wait_trigger(2500);
    disarm();

    // 0 stands for 2^20, and the largest N
    set_level(0, 0, 0, 0);
    write_register(ADDR_SEQUENCE, 0);
    arm();
    check_no_trigger(300);
    read_register(ADDR_OCCURRENCE, result);
    disarm();
    set_level(0, 0, 0, 20'hFFFFF);
    arm();
    check_no_trigger(200);
    read_register(ADDR_OCCURRENCE, result);
    read_register(level_address(0, 4), result);
    disarm();
  endtask

  // matching taps on count consecutive edges from a few edges ahead; returns the last of them
  function automatic longint send_matches(longint count);
    match_first = log.core_edge + 4;
    match_last = match_first + count - 1;
    return match_last;
  endfunction

  // a prescale of 0 stands for 2^20: the level must advance on exactly the 2^20-th match of the stage's
  // valid bit, and the next level counts from 0 again. This run takes 2^20 cycles.
  task automatic run_prescale_wrap();
    logic [31:0] result;
    logic [63:0] valid_bit;
    longint last_tap;
    int line_delay;

    line_delay = 17;
    set_stage(6, line_delay, 0);
    clear_levels();
    valid_bit = vector_bit(6, group_width() - 1);
    set_level(0, valid_bit, valid_bit, 0);
    set_level(1, valid_bit, valid_bit, 3);
    write_register(ADDR_SEQUENCE, 1);
    match_tap = '0;
    match_tap.valid[6] = 1'b1;
    tap_mode = TAPS_IDLE;
    arm();
    core_cycles(60);

    // one match short
    last_tap = send_matches(20'hFFFFF);
    core_cycles(int'(last_tap - log.core_edge) + line_delay + 10);
    read_register(ADDR_OCCURRENCE, result);
    log.expect_equal("OCCURRENCE after 2^20 - 1 matches", result, 20'hFFFFF);
    read_register(ADDR_STATUS, result);
    log.expect_equal("level after 2^20 - 1 matches", result[3:2], 0);
    log.expect_equal("triggered after 2^20 - 1 matches", result[1], 0);

    // the 2^20-th match
    last_tap = send_matches(1);
    core_cycles(int'(last_tap - log.core_edge) + line_delay + 10);
    read_register(ADDR_STATUS, result);
    log.expect_equal("level after 2^20 matches", result[3:2], 1);
    read_register(ADDR_OCCURRENCE, result);
    log.expect_equal("OCCURRENCE of level 1 before its first match", result, 0);

    // level 1 counts afresh and triggers on its third match
    last_tap = send_matches(2);
    core_cycles(int'(last_tap - log.core_edge) + line_delay + 10);
    read_register(ADDR_OCCURRENCE, result);
    log.expect_equal("OCCURRENCE after two matches of level 1", result, 2);
    last_tap = send_matches(1);
    expect_trigger_from(last_tap, line_delay);
    wait_trigger(int'(last_tap - log.core_edge) + line_delay + 10);
    read_register(ADDR_STATUS, result);
    log.expect_equal("triggered after the third match of level 1", result[1], 1);
    disarm();
  endtask

  // the disarm keeps its distance from the arm while the prescale walks the trigger across it
  task automatic run_disarm_trigger();
    logic [31:0] result;
    int lowest;
    int highest;
    int coincident;

    allow_free_triggers = 1'b1;
    clear_levels();
    write_register(ADDR_SEQUENCE, 0);
    write_register(ADDR_POST_TRIGGER, 0);
    tap_mode = TAPS_RANDOM;

    // without a trigger, the count at the disarm is the prescale that would trigger on its edge
    set_level(0, 0, 0, 1000);
    arm();
    ring_cycles(25);
    disarm();
    read_register(ADDR_OCCURRENCE, result);
    lowest = result - 6;
    highest = result + 6;

    coincident = 0;
    for (int prescale = lowest; prescale <= highest; prescale++) begin
      write_register(level_address(0, 4), prescale);
      arm();
      ring_cycles(25);
      disarm();
      read_register(ADDR_STATUS, result);
      read_register(stage_config_address(1) + 1, result);
      if (model.all_disarmed_on_trigger()) coincident++;
      read_register(snapshot_address(1, 0, 3), result);
    end
    $display("disarm on the trigger edge: %0d times", coincident);
    if (coincident == 0) log.fail("no disarm fell on a trigger edge");
  endtask

  task automatic run_random();
    logic [31:0] result;
    logic [63:0] value;
    logic [63:0] mask;
    int c;
    c = model.comparators;
    allow_free_triggers = 1'b1;
    tap_mode = TAPS_RANDOM;
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < STAGES; s++) begin
        set_stage(s, $urandom_range(31), $urandom_range(31), $urandom_range(7), $urandom_range(7), $urandom_range(7));
        for (int k = 0; k < c; k++) set_comparator(s, k, $urandom_range(31), random_word(), random_word() & random_word() & random_word());
      end
      for (int l = 0; l < LEVELS; l++) begin
        mask = 0;
        repeat (2) mask |= vector_bit($urandom_range(7), $urandom_range(group_width() - 1));
        value = {random_word(), random_word()} & mask;
        set_level(l, value, mask, $urandom_range(1, 3));
      end
      write_register(ADDR_SEQUENCE, $urandom_range(3));
      write_register(ADDR_POST_TRIGGER, $urandom_range(40));
      arm();
      core_cycles(300 + $urandom_range(200));
      read_register(ADDR_STATUS, result);
      for (int s = 0; s < STAGES; s += 3) begin
        read_register(stage_config_address(s) + 1, result);
        check_entry(s, $urandom_range(20));
      end
      disarm();
      check_entry($urandom_range(7), $urandom_range(255));
    end
  endtask

  // window word 0 of stage s carries the edge that samples the tap, with s in bits 31:28
  function automatic logic [31:0] stamp(longint tap_edge, int s);
    return 32'(tap_edge) ^ (32'(s) << 28);
  endfunction

  function automatic tap_t stamped_tap(longint tap_edge);
    tap_t tap;
    tap = '0;
    tap.valid = '1;
    for (int s = 0; s < STAGES; s++) tap.window[256 * s +: 32] = stamp(tap_edge, s);
    return tap;
  endfunction

  task automatic stamp_taps(longint first_edge, longint last_edge);
    for (longint tap_edge = first_edge; tap_edge <= last_edge; tap_edge++) inject(tap_edge, stamped_tap(tap_edge));
  endtask

  // the pin is sampled low on edges first_edge to first_edge + edges - 1. It changes after a rising edge,
  // because a change on the falling edge races the bench's edge count.
  task automatic reset_core_on(longint first_edge, int edges);
    @(posedge core_clk);
    while (log.core_edge < first_edge - 2) @(posedge core_clk);
    if (log.core_edge != first_edge - 2) log.fail($sformatf("core reset for edge %0d comes too late", first_edge));
    core_rst_driven = 1'b0;
    repeat (edges) @(posedge core_clk);
    core_rst_driven = 1'b1;
  endtask

  // word 0 of the place written on write_edge, read after a core reset has set the write pointer to 0. The
  // first write after arming is on edge E + 3, to place 0.
  task automatic check_place(int s, longint arm_edge, longint write_edge, int edges);
    logic [31:0] result;
    logic [31:0] expected;
    string length;
    int depth;
    depth = BUFFER_DEPTH - 1 - model.wrap(write_edge - arm_edge - 3, BUFFER_DEPTH);
    expected = stamp(write_edge - 2, s);
    read_register(snapshot_address(s, depth, 0), result);
    length = $sformatf("%0d edge", edges);
    if (edges > 1) length = {length, "s"};
    if (result !== expected) begin
      log.fail($sformatf("stage %0d depth %0d reads 0x%08h, expected 0x%08h, after a core reset of %s",
                         s, depth, result, expected, length));
    end
  endtask

  // one arming over stamped taps, and a core reset whose pin is first sampled low lag edges after the
  // trigger. Level 0 matches on every edge from E + 37, so the trigger on edge E + 36 + N gives the arming edge E.
  task automatic reset_while_capturing(int post_count, int offsets [STAGES], int lag, int edges);
    logic [31:0] result;
    int prescale;
    longint trigger_edge;
    longint arm_edge;
    longint first_low;
    longint last_write;
    int seen;

    prescale = 300;
    set_level(0, 0, 0, prescale);
    write_register(ADDR_SEQUENCE, 0);
    write_register(ADDR_POST_TRIGGER, post_count);
    for (int s = 0; s < STAGES; s++) set_stage(s, 0, offsets[s], 0, 1, 2);

    seen = trigger_edges.size();
    stamp_taps(log.core_edge + 4, log.core_edge + 1200);
    arm();
    wait_trigger(600);
    if (trigger_edges.size() == seen) return;
    trigger_edge = trigger_edges[$];
    arm_edge = trigger_edge - ARM_BLIND_CYCLES - prescale;

    first_low = trigger_edge + lag;
    reset_core_on(first_low, edges);
    ring_cycles(12);
    read_register(ADDR_STATUS, result);

    // newest entry and the two places after it
    for (int s = 0; s < STAGES; s++) begin
      // the last write falls on the edge before the core enters reset, or on the stage's freeze
      last_write = first_low + 1;
      if (trigger_edge + 1 + post_count + offsets[s] < last_write) last_write = trigger_edge + 1 + post_count + offsets[s];
      check_place(s, arm_edge, last_write, edges);
      check_place(s, arm_edge, last_write - 255, edges);
      check_place(s, arm_edge, last_write - 254, edges);
    end
  endtask

  // the buffers keep their entries through a core reset while stages capture
  task automatic run_reset_capture();
    int offsets [STAGES];
    allow_free_triggers = 1'b1;

    // every stage capturing with a wrapped buffer
    offsets = '{31, 31, 31, 31, 31, 31, 31, 31};
    reset_while_capturing(255, offsets, 3, 1);
    reset_while_capturing(255, offsets, 120, 2);
    reset_while_capturing(255, offsets, 270, 3);

    // stages 0, 2 and 6 frozen, stage 3 freezing on the edge before the core enters reset, and stages 4 and 7
    // due to freeze on the edges that the reset takes
    offsets = '{0, 31, 6, 12, 13, 31, 10, 14};
    reset_while_capturing(8, offsets, 20, 1);
    reset_while_capturing(8, offsets, 20, 2);
    allow_free_triggers = 1'b0;
  endtask

  initial begin
    log = new("workload");
    fork
      log.watchdog();
    join_none
    node = new("", log);
    model = node.model;
    checking = 1'b0;
    triggers_seen = 0;
    tap_mode = TAPS_IDLE;
    tap_driven = '0;
    quiet_tap = '0;
    match_tap = '0;
    match_first = 0;
    match_last = -1;
    core_rst_driven = 1'b0;
    core_rst_applied = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_rst_wanted = 1'b0;
    allow_free_triggers = 1'b0;
    first_after_reset = null;
    last_sent = idle_word();
    record_headers = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = '0;
    {tap_window, tap_hit_addr, tap_action, tap_hit, tap_valid} = '0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    start_up();
    case (log.test_name)
      "workload": run_workload();
      "rearm": run_rearm();
      "freeze": run_freeze();
      "registers": run_registers();
      "ring_gaps": run_ring_gaps();
      "core_reset": run_core_reset();
      "resets": run_resets();
      "compare": run_compare();
      "prescale": run_prescale();
      "disarm_trigger": run_disarm_trigger();
      "random": run_random();
      "prescale_wrap": run_prescale_wrap();
      "reset_capture": run_reset_capture();
      default: log.fail("unknown test");
    endcase
    ring_cycles(40);
    if (expected_trigger.size() != 0) log.fail("a triggering packet did not trigger");

    // latency in core cycles beyond the line delay, worst over the run's triggers
    if (worst_latency > 0) $display("FIGURE trigger_latency_cycles %0d", worst_latency);
    $display("frames passed %0d, held responses %0d, NOT_READY answers %0d, words dropped %0d", node.frames_passed,
             node.held_responses, node.immediate_status[STATUS_NOT_READY], node.dropped_words);
    log.finish();
  end

endmodule
