`timescale 1ns / 1ps

module trg_ring_tb;

  import trg_pkg::*;
  import trg_model_pkg::*;
  import trg_bench_pkg::*;

  localparam int UNITS = 4;
  localparam int LINK_CYCLES = 1;
  localparam realtime MARGIN = 0.001;

  typedef struct packed {
    int unit;
    longint cycle;
    logic value;
  } pin_change_t;

  // a request as the master sees it
  class master_request;
    int unit;
    logic [3:0] opcode;
    logic [15:0] address;
    logic optional;
    logic answered;
    logic [31:0] response_header;
    logic [3:0] status;
    logic [31:0] result;
    int arrival;

    function new(int unit, logic [3:0] opcode, logic [15:0] address);
      this.unit = unit;
      this.opcode = opcode;
      this.address = address;
      optional = 1'b0;
      answered = 1'b0;
      status = NO_ANSWER;
      result = '0;
      arrival = 0;
    endfunction

    function logic [31:0] header();
      return {opcode, 4'd0, 4'(unit), 4'd0, address};
    endfunction
  endclass

  typedef struct {
    ring_word_t word;
    logic filler;
    frame_record_t expected;
    longint cycle;
  } master_word_t;

  // ports of the four units and their links
  logic core_clk;
  logic ring_clk;
  logic [UNITS-1:0] core_rst_n;
  logic [UNITS-1:0] ring_rst_n;
  logic [UNITS-1:0] trig_out;
  logic [UNITS-1:0] ring_in_valid;
  logic [UNITS-1:0] ring_in_start;
  logic [31:0] ring_in_data [UNITS];
  logic [UNITS-1:0] ring_out_valid;
  logic [UNITS-1:0] ring_out_start;
  logic [31:0] ring_out_data [UNITS];
  logic [15:0] scan_out [UNITS];
  logic master_out_valid;
  logic master_out_start;
  logic [31:0] master_out_data;
  logic master_in_valid;
  logic master_in_start;
  logic [31:0] master_in_data;
  logic [2047:0] idle_window;
  logic [127:0] idle_hit_addr;
  logic [95:0] idle_action;
  logic [7:0] idle_bits;

  for (genvar u = 0; u < UNITS; u++) begin : gen_unit
    trg dut (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n[u]),
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n[u]),
      .tap_window(idle_window),
      .tap_hit_addr(idle_hit_addr),
      .tap_action(idle_action),
      .tap_hit(idle_bits),
      .tap_valid(idle_bits),
      .trig_out(trig_out[u]),
      .ring_in_valid(ring_in_valid[u]),
      .ring_in_start(ring_in_start[u]),
      .ring_in_data(ring_in_data[u]),
      .ring_out_valid(ring_out_valid[u]),
      .ring_out_start(ring_out_start[u]),
      .ring_out_data(ring_out_data[u]),
      .scan_en(1'b0),
      .scan_in(16'h0000),
      .scan_out(scan_out[u])
    );
  end

  realtime core_high;

  trg_bench_clocks clocks (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_high(core_high)
  );

  // every link passes one chip register on the ring clock, as on the chip
  always @(posedge ring_clk) begin
    ring_in_valid[0] <= master_out_valid;
    ring_in_start[0] <= master_out_start;
    ring_in_data[0] <= master_out_data;
    for (int u = 1; u < UNITS; u++) begin
      ring_in_valid[u] <= ring_out_valid[u - 1];
      ring_in_start[u] <= ring_out_start[u - 1];
      ring_in_data[u] <= ring_out_data[u - 1];
    end
    master_in_valid <= ring_out_valid[UNITS - 1];
    master_in_start <= ring_out_start[UNITS - 1];
    master_in_data <= ring_out_data[UNITS - 1];
  end

  bench_log log;
  node_check units [UNITS];
  logic trigger_checked [UNITS];
  logic checking;
  int seed;
  logic [UNITS-1:0] core_rst_applied;
  pin_change_t core_plan [$];
  pin_change_t ring_plan [$];

  // master
  master_word_t send_queue [$];
  master_word_t timed_words [$];
  master_request outstanding [$];
  frame_record_t fillers [$];
  ring_word_t master_header;
  logic [31:0] master_lone_headers [$];
  int master_dropped;
  int arrivals;

  // core domain: the models take the edge just passed, then the reset pins for the next one are driven
  always @(negedge core_clk) begin
    log.core_edge++;
    log.edge_time[log.core_edge % 4096] = $realtime - core_high;
    for (int u = 0; u < UNITS; u++) begin
      units[u].core_clock('0, core_rst_applied[u]);
      if (checking && trigger_checked[u]) check_trigger(u);
      units[u].collect_answers();
    end
    for (int i = core_plan.size() - 1; i >= 0; i--) begin
      if (core_plan[i].cycle == log.core_edge) begin
        core_rst_applied[core_plan[i].unit] = core_plan[i].value;
        core_plan.delete(i);
      end
    end
    core_rst_n = core_rst_applied;
  end

  function automatic void check_trigger(int unit);
    if (trig_out[unit] !== 1'b0 && trig_out[unit] !== 1'b1) begin
      units[unit].fail("trig_out is unknown");
      trigger_checked[unit] = 1'b0;
      return;
    end
    if (units[unit].model.observe_trigger(trig_out[unit]) == 0) begin
      units[unit].fail($sformatf("trig_out is %0b against the model", trig_out[unit]));
      trigger_checked[unit] = 1'b0;
    end
  endfunction

  // ring domain

  function automatic ring_word_t ring_word(logic valid, logic start, logic [31:0] data);
    ring_word_t word;
    word.valid = valid;
    word.start = start;
    word.data = data;
    return word;
  endfunction

  function automatic master_word_t idle_master_word();
    master_word_t word;
    word.word = '0;
    word.filler = 1'b0;
    word.expected = '0;
    word.cycle = -1;
    return word;
  endfunction

  function automatic logic timed_at(longint cycle);
    foreach (timed_words[i]) begin
      if (timed_words[i].cycle == cycle) return 1'b1;
    end
    return 1'b0;
  endfunction

  // timed words come first, and a queued header leaves only when its data word can follow at once
  function automatic master_word_t next_master_word();
    master_word_t word;
    foreach (timed_words[i]) begin
      if (timed_words[i].cycle == log.ring_cycle) begin
        word = timed_words[i];
        timed_words.delete(i);
        if (send_queue.size() > 0) begin
          if (!send_queue[0].word.start) log.fail("a timed word splits a queued frame");
        end
        return word;
      end
    end
    if (send_queue.size() == 0) return idle_master_word();
    if (send_queue[0].word.start && timed_at(log.ring_cycle + 1)) return idle_master_word();
    return send_queue.pop_front();
  endfunction

  // a response with hop count h came from unit UNITS - 1 - h, and anything else is a frame for no unit
  function automatic void take_frame(logic [31:0] header, logic [31:0] data);
    frame_record_t record;
    master_request req;
    int unit;
    logic found;
    if (header[31] && header[23:20] < UNITS) begin
      unit = UNITS - 1 - header[23:20];
      found = 1'b0;
      while (!found && units[unit].departed.size() > 0) begin
        record = units[unit].departed.pop_front();
        if (record.header === {header[31:24], 4'd0, header[19:0]} && record.data === data) found = 1'b1;
        else if (!record.may_be_lost) log.fail($sformatf("response %h %h of unit %0d did not reach the master", record.header, record.data, unit));
      end
      if (!found) begin
        log.fail($sformatf("response %h %h with hop count %0d is none that unit %0d sent", header, data, header[23:20], unit));
        return;
      end
      req = null;
      foreach (outstanding[i]) begin
        if (outstanding[i].unit == unit && outstanding[i].opcode[2:0] == header[30:28] && outstanding[i].address == header[15:0]) begin
          req = outstanding[i];
          outstanding.delete(i);
          break;
        end
      end
      if (req == null) begin
        log.fail($sformatf("response %h from unit %0d answers no request of the master", header, unit));
        return;
      end
      arrivals++;
      req.answered = 1'b1;
      req.response_header = header;
      req.status = header[27:24];
      req.result = data;
      req.arrival = arrivals;
      return;
    end

    found = 1'b0;
    while (!found && fillers.size() > 0) begin
      record = fillers.pop_front();
      if (record.header === header && record.data === data) found = 1'b1;
      else if (!record.may_be_lost) log.fail($sformatf("frame %h %h for no unit did not come back", record.header, record.data));
    end
    if (!found) log.fail($sformatf("frame %h %h came back, but the master did not send it", header, data));
  endfunction

  function automatic void master_receive(ring_word_t word);
    if (word.valid !== 1'b0 && word.valid !== 1'b1) begin
      log.fail("ring word at the master is unknown");
      return;
    end
    if (master_header.valid) begin
      if (word.valid && !word.start) begin
        take_frame(master_header.data, word.data);
        master_header = '0;
        return;
      end
      master_lone_headers.push_back(master_header.data);
      master_header = '0;
    end
    if (word.valid && word.start) master_header = word;
    else if (word.valid) master_dropped++;
  endfunction

  // responses and frames that passed a unit in its ring reset may be gone
  function automatic void mark_losses(int reset_unit);
    foreach (fillers[i]) fillers[i].may_be_lost = 1'b1;
    for (int u = 0; u < reset_unit; u++) begin
      foreach (units[u].departed[i]) units[u].departed[i].may_be_lost = 1'b1;
    end
  endfunction

  always @(negedge ring_clk) begin
    master_word_t word;
    log.ring_cycle++;
    log.ring_edge_time = $realtime - RING_PERIOD / 2;
    for (int u = 0; u < UNITS; u++) begin
      units[u].ring_clock(ring_word(ring_in_valid[u], ring_in_start[u], ring_in_data[u]),
                          ring_word(ring_out_valid[u], ring_out_start[u], ring_out_data[u]), checking);
    end
    if (checking) master_receive(ring_word(master_in_valid, master_in_start, master_in_data));

    for (int i = ring_plan.size() - 1; i >= 0; i--) begin
      if (ring_plan[i].cycle == log.ring_cycle) begin
        ring_rst_n[ring_plan[i].unit] = ring_plan[i].value;
        units[ring_plan[i].unit].ring_pin(log.ring_cycle, ring_plan[i].value);
        ring_plan.delete(i);
      end
    end
    for (int u = 0; u < UNITS; u++) begin
      if (units[u].ring_reset_high_cycle + 2 == log.ring_cycle) mark_losses(u);
    end

    word = next_master_word();
    master_out_valid = word.word.valid;
    master_out_start = word.word.start;
    master_out_data = word.word.data;
    if (word.filler && word.word.valid && !word.word.start) fillers.push_back(word.expected);
  end

  // ring transactions

  function automatic int arrival_cycles(int unit);
    return LINK_CYCLES + unit * (NODE_CYCLES + LINK_CYCLES);
  endfunction

  function automatic void frame_words(logic [31:0] header, logic [31:0] data, output master_word_t first, output master_word_t second);
    first = idle_master_word();
    first.word = ring_word(1'b1, 1'b1, header);
    second = first;
    second.word = ring_word(1'b1, 1'b0, data);
  endfunction

  // requests with hop counts of UNITS or more and responses pass every unit and come back to the master
  function automatic void filler_words(output master_word_t first, output master_word_t second);
    logic [31:0] header;
    logic [31:0] returned;
    header = $urandom();
    header[19:16] = 4'd0;
    if (header[0]) begin
      header[31] = 1'b1;
      returned = header;
      returned[23:20] = (header[23:20] > 4'd15 - UNITS) ? 4'd15 : header[23:20] + 4'(UNITS);
    end else begin
      header[31] = 1'b0;
      header[27:24] = 4'd0;
      if (header[23:20] < UNITS) header[23:20] = header[23:20] + 4'(UNITS);
      returned = header;
      returned[23:20] = header[23:20] - 4'(UNITS);
    end
    frame_words(header, $urandom(), first, second);
    first.filler = 1'b1;
    second.filler = 1'b1;
    second.expected = '{returned, second.word.data, 1'b0};
  endfunction

  function automatic void queue_words(master_word_t first, master_word_t second);
    send_queue.push_back(first);
    send_queue.push_back(second);
  endfunction

  function automatic void queue_filler();
    master_word_t first;
    master_word_t second;
    filler_words(first, second);
    queue_words(first, second);
  endfunction

  // a request that the master waits for, and the two words that carry it
  function automatic master_request new_request(int unit, logic [3:0] opcode, logic [15:0] address, logic [31:0] data,
                                                output master_word_t first, output master_word_t second);
    master_request req;
    req = new(unit, opcode, address);
    outstanding.push_back(req);
    frame_words(req.header(), data, first, second);
    return req;
  endfunction

  function automatic master_request make_request(int unit, logic [3:0] opcode, logic [15:0] address, logic [31:0] data);
    master_request req;
    master_word_t first;
    master_word_t second;
    req = new_request(unit, opcode, address, data, first, second);
    queue_words(first, second);
    return req;
  endfunction

  function automatic logic slots_free(longint cycle);
    return cycle > log.ring_cycle + 1 && !timed_at(cycle) && !timed_at(cycle + 1);
  endfunction

  function automatic void place_words(longint cycle, master_word_t first, master_word_t second);
    if (!slots_free(cycle)) log.fail($sformatf("ring cycles %0d and %0d are not free for a timed frame", cycle, cycle + 1));
    first.cycle = cycle;
    second.cycle = cycle + 1;
    timed_words.push_back(first);
    timed_words.push_back(second);
  endfunction

  // a request whose header the master drives in the given ring cycle
  function automatic master_request place_request(longint cycle, int unit, logic [3:0] opcode, logic [15:0] address, logic [31:0] data);
    master_request req;
    master_word_t first;
    master_word_t second;
    req = new_request(unit, opcode, address, data, first, second);
    place_words(cycle, first, second);
    return req;
  endfunction

  function automatic logic [31:0] place_filler(longint cycle);
    master_word_t first;
    master_word_t second;
    filler_words(first, second);
    place_words(cycle, first, second);
    return second.expected.header;
  endfunction

  task automatic ring_cycles(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic core_cycles(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic drain_ring();
    while (send_queue.size() > 0 || timed_words.size() > 0) ring_cycles(1);
    ring_cycles(3 * UNITS + 4);
  endtask

  task automatic wait_request(master_request req, int limit = 400);
    repeat (limit) begin
      if (req.answered) return;
      @(negedge ring_clk);
    end
    if (!req.optional) log.fail($sformatf("no response from unit %0d to the request for 0x%h", req.unit, req.address));
  endtask

  // a request that can no longer be answered, so that no later response is paired with it
  function automatic void forget(master_request req);
    foreach (outstanding[i]) begin
      if (outstanding[i] == req) begin
        outstanding.delete(i);
        break;
      end
    end
  endfunction

  task automatic access(int unit, logic [3:0] opcode, logic [15:0] address, logic [31:0] data, output logic [3:0] status,
                        output logic [31:0] result);
    master_request req;
    req = make_request(unit, opcode, address, data);
    wait_request(req);
    status = req.status;
    result = req.result;
  endtask

  task automatic write_register(int unit, logic [15:0] address, logic [31:0] data, logic [3:0] expected = STATUS_OK);
    logic [3:0] status;
    logic [31:0] result;
    access(unit, OPCODE_WRITE, address, data, status, result);
    if (status != expected) log.fail($sformatf("write of 0x%h in unit %0d got status %0d, %0d wanted by the test", address, unit, status, expected));
  endtask

  task automatic read_register(int unit, logic [15:0] address, output logic [31:0] result, input logic [3:0] expected = STATUS_OK);
    logic [3:0] status;
    access(unit, OPCODE_READ, address, 0, status, result);
    if (status != expected) log.fail($sformatf("read of 0x%h in unit %0d got status %0d, %0d wanted by the test", address, unit, status, expected));
  endtask

  function automatic void expect_response(master_request req, logic [3:0] status);
    log.expect_equal($sformatf("status from unit %0d", req.unit), req.status, status);
    if (req.answered) log.expect_equal($sformatf("hop count of the response from unit %0d", req.unit), req.response_header[23:20], UNITS - 1 - req.unit);
  endfunction

  // the node of a unit took a request with this header in this ring cycle
  function automatic void expect_taken(int unit, logic [31:0] header, longint cycle);
    foreach (units[unit].taken[i]) begin
      if (units[unit].taken[i].header == header && units[unit].taken[i].cycle == cycle) return;
    end
    log.fail($sformatf("unit %0d did not take the request %h in ring cycle %0d", unit, header, cycle));
  endfunction

  function automatic logic [31:0] stage_config_value(int unit);
    return {5'd0, 3'((unit + 2) % 8), 1'b0, 3'(7 - unit), 1'b0, 3'(unit), 3'd0, 5'(7 * unit), 3'd0, 5'(unit + 3)};
  endfunction

  task automatic start_up();
    logic [31:0] result;
    core_rst_applied = '0;
    ring_rst_n = '0;
    ring_cycles(3);
    for (int u = 0; u < UNITS; u++) begin
      core_plan.push_back('{u, log.core_edge + 2, 1'b1});
      ring_plan.push_back('{u, log.ring_cycle + 2, 1'b1});
    end
    ring_cycles(6);
    checking = 1'b1;
    ring_cycles(12);
    for (int u = 0; u < UNITS; u++) begin
      read_register(u, ADDR_STATUS, result);
      if (result[27:24] < 3 || result[27:24] > 6) log.fail($sformatf("STATUS of unit %0d reports %0d comparators", u, result[27:24]));
    end
  endtask

  // runs

  // the same register in every unit, with the answers paired to their units by hop count alone
  task automatic run_same_address();
    master_request requests [UNITS];
    logic [15:0] addresses [3];
    logic [31:0] values [3][UNITS];
    int orders [string];
    string sent;
    string order;
    int overtaken;
    int unit;

    addresses[0] = ADDR_POST_TRIGGER;
    addresses[1] = ADDR_SEQUENCE;
    addresses[2] = stage_config_address(5);
    for (int u = 0; u < UNITS; u++) begin
      values[0][u] = 32'h51 + 32'h11 * u;
      values[1][u] = u;
      values[2][u] = stage_config_value(u);
    end

    // one write of each address to every unit, in one burst
    foreach (addresses[a]) begin
      for (int u = 0; u < UNITS; u++) requests[u] = make_request(u, OPCODE_WRITE, addresses[a], values[a][u]);
      for (int u = 0; u < UNITS; u++) begin
        wait_request(requests[u]);
        expect_response(requests[u], STATUS_OK);
      end
    end

    // reads in bursts, in both unit orders, with frames for no unit between and behind them. In rounds 0 to 5
    // whether one response overtakes another turns on the answer taking 8 or 9 ring cycles, which the core
    // period decides. Rounds 6 and 7 send the four reads back to back and a train of 24 busy ring cycles behind
    // them: every idle slot that a taken read leaves reaches the units further on before their answers can be
    // ready, so units 0 to 2 wait for the end of the train, where the upstream unit takes the first gap. In
    // round 7, sent 3 2 1 0, unit 0 then overtakes units 1 and 2 at any answer time of 8 ring cycles or more.
    overtaken = 0;
    for (int round = 0; round < 8; round++) begin
      foreach (addresses[a]) begin
        sent = "";
        for (int i = 0; i < UNITS; i++) begin
          unit = (round % 2 == 0) ? i : UNITS - 1 - i;
          sent = {sent, $sformatf("%0d", unit)};
          requests[unit] = make_request(unit, OPCODE_READ, addresses[a], 0);
          if (round < 6) repeat (round / 2) queue_filler();
        end
        if (round >= 4) repeat (12) queue_filler();
        for (int u = 0; u < UNITS; u++) wait_request(requests[u]);
        for (int u = 0; u < UNITS; u++) begin
          expect_response(requests[u], STATUS_OK);
          log.expect_equal($sformatf("0x%h read from unit %0d", addresses[a], u), requests[u].result, values[a][u]);
        end
        order = {$sformatf("round %0d: sent ", round), sent, ", came back ", arrival_order(requests)};
        orders[order] = orders.exists(order) ? orders[order] + 1 : 1;
        if (arrival_order(requests) != sent) overtaken++;
      end
    end
    foreach (orders[o]) $display("units %s: %0d times", o, orders[o]);
    if (overtaken == 0) log.fail("no response overtook another");
  endtask

  function automatic string arrival_order(master_request requests [UNITS]);
    string order;
    int first;
    logic used [UNITS];
    order = "";
    foreach (used[u]) used[u] = 1'b0;
    for (int position = 0; position < UNITS; position++) begin
      first = -1;
      for (int u = 0; u < UNITS; u++) begin
        if (!used[u]) begin
          if (first < 0) first = u;
          else if (requests[u].arrival < requests[first].arrival) first = u;
        end
      end
      used[first] = 1'b1;
      order = {order, $sformatf("%0d", first)};
    end
    return order;
  endfunction

  // the pin of one unit rises so that the edge E first samples it high, and the core leaves reset on E + 2.
  // The two timed reads probe the ends of the window in which NOT_READY is certain: the first ring cycle whose
  // header is sampled at least 2 core cycles after E, as the core leaves reset and its 21-cycle stretch starts,
  // and the last ring cycle sampled within 18 core cycles of E, as the stretch ends. Both are counted in ring
  // cycles, and a two-word frame needs two of them, so a read is placed only where its frame cannot meet
  // another: when the window spans fewer than three ring cycles (at 0.714 ns it may span two), this reset
  // probes the start alone and says so, and the caller probes the end in a second reset. A third read is
  // placed at least 10 ring cycles after E, where the unit must answer.
  task automatic release_core(int unit, logic probe_start, logic probe_end, output logic end_probed);
    master_request first;
    master_request last;
    master_request ready;
    longint release_edge;
    realtime sampled_high;
    longint first_cycle;
    longint last_cycle;
    longint ready_cycle;
    longint end_cycle;

    release_edge = log.core_edge + 80;
    sampled_high = log.core_edge_time(release_edge);
    first_cycle = log.ring_cycle + 1;
    while (log.ring_sample_time(first_cycle) < sampled_high + 2 * log.core_period - MARGIN) first_cycle++;
    last_cycle = first_cycle;
    while (log.ring_sample_time(last_cycle + 1) <= sampled_high + 18 * log.core_period + MARGIN) last_cycle++;
    ready_cycle = last_cycle + 2;
    while (log.ring_sample_time(ready_cycle) - RING_PERIOD < sampled_high + 10 * RING_PERIOD - MARGIN) ready_cycle++;
    end_probed = probe_end && (!probe_start || last_cycle >= first_cycle + 2);
    core_plan.push_back('{unit, release_edge - 1, 1'b1});
    first = null;
    last = null;
    if (probe_start) first = place_request(first_cycle - arrival_cycles(unit), unit, OPCODE_READ, ADDR_SEQUENCE, 0);
    if (end_probed) last = place_request(last_cycle - arrival_cycles(unit), unit, OPCODE_READ, ADDR_STATUS, 0);
    ready = place_request(ready_cycle - arrival_cycles(unit), unit, OPCODE_READ, ADDR_POST_TRIGGER, 0);
    $display("core reset of unit %0d released: window ring cycles %0d to %0d, start probe %0s, end probe %0s, ready read in %0d",
             unit, first_cycle, last_cycle, probe_start ? $sformatf("in %0d", first_cycle) : "none",
             end_probed ? $sformatf("in %0d", last_cycle) : "none", ready_cycle);

    // frames for other units keep passing
    end_cycle = ready_cycle - arrival_cycles(unit) + 6;
    for (longint cycle = log.ring_cycle + 3; cycle < end_cycle; cycle++) begin
      if (slots_free(cycle)) begin
        void'(place_filler(cycle));
        cycle++;
      end
    end

    if (first != null) wait_request(first);
    if (last != null) wait_request(last);
    wait_request(ready);
    if (first != null) begin
      expect_response(first, STATUS_NOT_READY);
      expect_taken(unit, first.header() & 32'hFF0F_FFFF, first_cycle);
    end
    if (last != null) begin
      expect_response(last, STATUS_NOT_READY);
      expect_taken(unit, last.header() & 32'hFF0F_FFFF, last_cycle);
    end
    expect_response(ready, STATUS_OK);
    log.expect_equal($sformatf("POST_TRIGGER of unit %0d after its core reset", unit), ready.result, 0);
    expect_taken(unit, ready.header() & 32'hFF0F_FFFF, ready_cycle);
  endtask

  // a unit in core reset answers NOT_READY at once, ahead of another unit that holds a read of the same address
  task automatic run_core_resets();
    int pairs [4][2];
    int refusing;
    int holding;
    master_request held;
    master_request refused;
    logic [31:0] values [UNITS];
    logic end_probed;
    int second_resets;

    second_resets = 0;
    pairs = '{'{2, 0}, '{0, 3}, '{1, 2}, '{3, 1}};
    foreach (pairs[p]) begin
      refusing = pairs[p][0];
      holding = pairs[p][1];
      for (int u = 0; u < UNITS; u++) begin
        values[u] = 32'h20 * p + 32'h11 * (u + 1);
        write_register(u, ADDR_POST_TRIGGER, values[u]);
      end

      // the core reset falls while frames pass
      repeat (6) queue_filler();
      core_plan.push_back('{refusing, log.core_edge + 4, 1'b0});
      repeat (10) queue_filler();
      drain_ring();
      ring_cycles(4);

      held = make_request(holding, OPCODE_READ, ADDR_POST_TRIGGER, 0);
      refused = make_request(refusing, OPCODE_READ, ADDR_POST_TRIGGER, 0);
      repeat (16) queue_filler();
      wait_request(held);
      wait_request(refused);
      expect_response(refused, STATUS_NOT_READY);
      expect_response(held, STATUS_OK);
      log.expect_equal($sformatf("POST_TRIGGER read from unit %0d", holding), held.result, values[holding]);
      if (held.answered && refused.answered && refused.arrival > held.arrival) begin
        log.fail($sformatf("NOT_READY of unit %0d came after the held response of unit %0d", refusing, holding));
      end
      drain_ring();

      release_core(refusing, 1'b1, 1'b1, end_probed);
      drain_ring();
      if (!end_probed) begin
        // a second core reset for the end of the window
        second_resets++;
        core_plan.push_back('{refusing, log.core_edge + 4, 1'b0});
        repeat (10) queue_filler();
        drain_ring();
        release_core(refusing, 1'b0, 1'b1, end_probed);
        if (!end_probed) log.fail($sformatf("the second core reset of unit %0d did not probe the end of its window", refusing));
        drain_ring();
      end
      read_register(refusing, ADDR_SEQUENCE, values[0]);
      log.expect_equal($sformatf("SEQUENCE of unit %0d after its core reset", refusing), values[0], 0);
    end
    $display("core resets with the end of the window in a second reset: %0d of %0d", second_resets, $size(pairs));
  endtask

  // a ring reset of unit k falls at five points of a train of frames that it forwards. At one of them it cuts
  // a CONTROL write of 0 for the next unit after its header, and the next unit must drop it and stay armed.
  task automatic run_ring_resets();
    master_request candidate;
    master_request first;
    master_request behind;
    logic [31:0] result;
    logic [31:0] cut_header;
    longint base;
    longint at_node;
    longint low_cycle;
    longint high_cycle;
    int next_unit;
    int cuts_before;
    int lone_before;
    int taken_before;
    int candidate_cuts;
    int cuts;
    logic taken;
    logic cut;

    for (int u = 0; u < UNITS; u++) write_register(u, ADDR_SEQUENCE, u);
    for (int k = 0; k < UNITS; k++) begin
      next_unit = k + 1;
      candidate_cuts = 0;
      cuts = 0;
      for (int offset = -2; offset <= 2; offset++) begin
        taken = 1'b0;
        if (next_unit < UNITS) begin
          read_register(next_unit, ADDR_STATUS, result);
          if (!result[0]) write_register(next_unit, ADDR_CONTROL, 1);
        end
        drain_ring();
        cuts_before = units[k].cut_headers.size();
        lone_before = (next_unit < UNITS) ? units[next_unit].lone_headers.size() : master_lone_headers.size();
        taken_before = (next_unit < UNITS) ? units[next_unit].taken.size() : 0;

        // the train: two frames, the candidate, one more frame
        base = log.ring_cycle + 8;
        void'(place_filler(base));
        void'(place_filler(base + 2));
        if (next_unit < UNITS) begin
          candidate = place_request(base + 4, next_unit, OPCODE_WRITE, ADDR_CONTROL, 0);
          candidate.optional = 1'b1;
          cut_header = {OPCODE_WRITE, 12'd0, ADDR_CONTROL};
        end else begin
          cut_header = place_filler(base + 4);
        end
        at_node = base + 4 + arrival_cycles(k);
        low_cycle = at_node + offset;
        high_cycle = low_cycle + 3;
        if (slots_free(base + 6) && base + 7 < high_cycle + 2 - arrival_cycles(k)) void'(place_filler(base + 6));
        ring_plan.push_back('{k, low_cycle, 1'b0});
        ring_plan.push_back('{k, high_cycle, 1'b1});

        // the first transfer after the ring reset, and a frame for the next unit right behind it
        first = place_request(high_cycle + 2 - arrival_cycles(k), k, OPCODE_READ, ADDR_SEQUENCE, 0);
        if (next_unit < UNITS) behind = place_request(high_cycle + 4 - arrival_cycles(k), next_unit, OPCODE_READ, ADDR_STATUS, 0);
        else void'(place_filler(high_cycle + 4 - arrival_cycles(k)));
        wait_request(first);
        expect_response(first, STATUS_OK);
        log.expect_equal($sformatf("SEQUENCE read from unit %0d in the first cycle after its ring reset", k), first.result, k);
        expect_taken(k, {OPCODE_READ, 12'd0, ADDR_SEQUENCE}, high_cycle + 2);
        drain_ring();

        // every cut header must have been dropped by the next unit or the master
        for (int i = cuts_before; i < units[k].cut_headers.size(); i++) begin
          cut = 1'b0;
          if (next_unit < UNITS) begin
            for (int j = lone_before; j < units[next_unit].lone_headers.size(); j++) cut |= units[next_unit].lone_headers[j] == units[k].cut_headers[i];
          end else begin
            for (int j = lone_before; j < master_lone_headers.size(); j++) cut |= master_lone_headers[j] == units[k].cut_headers[i];
          end
          if (!cut) log.fail($sformatf("header %h cut by the ring reset of unit %0d was not dropped behind it", units[k].cut_headers[i], k));
          cuts++;
          if (units[k].cut_headers[i] == cut_header) candidate_cuts++;
        end

        // the next unit holds the write if it came whole, and may then refuse the read behind it as busy
        if (next_unit < UNITS) begin
          taken = 1'b0;
          for (int i = taken_before; i < units[next_unit].taken.size(); i++) taken |= units[next_unit].taken[i].header == cut_header;
          wait_request(behind);
          if (!(taken && behind.status == STATUS_BUSY)) expect_response(behind, STATUS_OK);
          if (taken) wait_request(candidate);
          else forget(candidate);
          read_register(next_unit, ADDR_STATUS, result);
          log.expect_equal($sformatf("unit %0d armed after the ring reset of unit %0d", next_unit, k), result[0], !taken);
        end
        $display("ring reset of unit %0d at offset %0d: %0d headers cut, candidate taken %0b", k, offset,
                 units[k].cut_headers.size() - cuts_before, taken);
      end
      if (cuts == 0) log.fail($sformatf("no ring reset of unit %0d cut a frame that it forwarded", k));
      if (candidate_cuts == 0) log.fail($sformatf("no ring reset of unit %0d cut the frame %h", k, cut_header));
    end
  endtask

  // every frame accounted for at the end of a run
  function automatic void check_totals();
    int passed;
    int held;
    int not_ready;
    int dropped;
    foreach (outstanding[i]) begin
      if (!outstanding[i].optional) log.fail($sformatf("no response from unit %0d to the request for 0x%h", outstanding[i].unit, outstanding[i].address));
    end
    for (int u = 0; u < UNITS; u++) begin
      foreach (units[u].departed[i]) begin
        if (!units[u].departed[i].may_be_lost) log.fail($sformatf("response %h of unit %0d did not reach the master", units[u].departed[i].header, u));
      end
    end
    foreach (fillers[i]) begin
      if (!fillers[i].may_be_lost) log.fail($sformatf("frame %h for no unit did not come back", fillers[i].header));
    end
    passed = 0;
    held = 0;
    not_ready = 0;
    dropped = master_dropped + master_lone_headers.size();
    for (int u = 0; u < UNITS; u++) begin
      passed += units[u].frames_passed;
      held += units[u].held_responses;
      not_ready += units[u].immediate_status[STATUS_NOT_READY];
      dropped += units[u].dropped_words;
    end
    $display("frames passed %0d, held responses %0d, NOT_READY answers %0d, words dropped %0d", passed, held, not_ready, dropped);
  endfunction

  initial begin
    log = new("same_address");
    fork
      log.watchdog();
    join_none
    for (int u = 0; u < UNITS; u++) begin
      units[u] = new($sformatf("unit %0d: ", u), log);
      trigger_checked[u] = 1'b1;
    end
    checking = 1'b0;
    arrivals = 0;
    master_dropped = 0;
    master_header = '0;
    core_rst_applied = '0;
    core_rst_n = '0;
    ring_rst_n = '0;
    master_out_valid = 1'b0;
    master_out_start = 1'b0;
    master_out_data = '0;
    idle_window = '0;
    idle_hit_addr = '0;
    idle_action = '0;
    idle_bits = '0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    start_up();
    case (log.test_name)
      "same_address": run_same_address();
      "core_resets": run_core_resets();
      "ring_resets": run_ring_resets();
      default: log.fail("unknown test");
    endcase
    drain_ring();
    ring_cycles(40);
    check_totals();
    log.finish();
  end

endmodule
