`timescale 1ns / 1ps

package trg_bench_pkg;

  import trg_pkg::*;
  import trg_model_pkg::*;

  localparam realtime RING_PERIOD = 4.0;
  localparam int RING_HISTORY = 64;
  localparam int READY_RING_CYCLES = 24;
  localparam int NODE_CYCLES = 2;
  localparam logic [3:0] NO_ANSWER = 4'hF;

  typedef enum int {
    SEND_NONE,
    SEND_FORWARD_DATA,
    SEND_RESPONSE_DATA,
    SEND_IMMEDIATE_DATA,
    SEND_TAKEN_IDLE
  } second_word_t;

  typedef struct packed {
    logic valid;
    logic start;
    logic [31:0] data;
  } ring_word_t;

  typedef struct packed {
    logic [31:0] header;
    logic [31:0] data;
    logic may_be_lost;
  } frame_record_t;

  typedef struct packed {
    logic [31:0] header;
    longint cycle;
  } taken_t;

  // register map

  function automatic logic [15:0] stage_config_address(int s);
    return ADDR_STAGE_BASE + 16'h20 * s;
  endfunction

  function automatic logic [15:0] compare_address(int s, int k, int field);
    return ADDR_STAGE_BASE + 16'h20 * s + 16'h8 + 4 * k + field;
  endfunction

  function automatic logic [15:0] level_address(int l, int field);
    return ADDR_LEVEL_BASE + 8 * l + field;
  endfunction

  function automatic logic [15:0] snapshot_address(int s, int depth, int word);
    return ADDR_SNAPSHOT_BASE + 16'h400 * s + 4 * depth + word;
  endfunction

  // the run, its clock edges and its failures
  class bench_log;
    string test_name;
    int errors;
    longint core_edge;
    longint ring_cycle;
    realtime core_period;
    realtime edge_time [4096];
    realtime ring_edge_time;

    function new(string default_test);
      real period_ns;
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
      if (!$value$plusargs("test=%s", test_name)) test_name = default_test;
      core_period = period_ns;
      errors = 0;
      core_edge = 0;
      ring_cycle = 0;
      ring_edge_time = 0;
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL %s: %s (core edge %0d, ring cycle %0d, %0t)", test_name, message, core_edge, ring_cycle, $realtime);
    endfunction

    function void expect_equal(string what, longint got, longint expected);
      if (got != expected) fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, expected));
    endfunction

    function void finish();
      $display("run %s: %0d errors", test_name, errors);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endfunction

    task watchdog();
      #2ms;
      fail("watchdog");
      finish();
    endtask

    function longint edge_before(realtime moment);
      longint n;
      n = core_edge;
      while (n > 0 && core_edge - n < 4000 && edge_time[n % 4096] >= moment) n--;
      return n;
    endfunction

    // the ring edge that samples a word driven in ring cycle n
    function realtime ring_sample_time(longint n);
      return ring_edge_time + (n - ring_cycle + 1) * RING_PERIOD;
    endfunction

    function realtime core_edge_time(longint n);
      return edge_time[core_edge % 4096] + (n - core_edge) * core_period;
    endfunction
  endclass

  // a request as the node sees it, and what it was answered
  class ring_request;
    logic [31:0] header;
    logic [31:0] data;
    logic optional;
    logic not_ready_allowed;
    logic held;
    logic done;
    realtime header_time;
    logic answers [response_t];
    logic [3:0] status;
    logic [31:0] result;

    function new(logic [31:0] header, logic [31:0] data);
      this.header = header;
      this.data = data;
      optional = 1'b0;
      not_ready_allowed = 1'b0;
      held = 1'b0;
      done = 1'b0;
      header_time = 0;
      status = NO_ANSWER;
      result = '0;
    endfunction

    function logic [3:0] opcode();
      return header[31:28];
    endfunction

    function logic [15:0] address();
      return header[15:0];
    endfunction

    function logic write();
      return opcode() == OPCODE_WRITE;
    endfunction

    function logic control();
      return write() && address() == ADDR_CONTROL;
    endfunction

    function logic accepts(logic [3:0] got_status, logic [31:0] got_data);
      if (got_status == STATUS_NOT_READY && not_ready_allowed && got_data == 0) return 1'b1;
      foreach (answers[answer]) begin
        if (answer.status == got_status && ((answer.data ^ got_data) & answer.care) == 0) return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

  typedef struct {
    ring_word_t word;
    ring_request owner;
  } ring_entry_t;

  // the node rules and the reference model of one unit
  class node_check;
    string prefix;
    bench_log log;
    trg_model model;
    logic comparators_known;

    realtime core_reset_low_time;
    realtime core_reset_high_time;
    longint ring_reset_low_cycle;
    longint ring_reset_high_cycle;

    ring_entry_t history [RING_HISTORY];
    second_word_t second_word;
    ring_request second_owner;
    logic [3:0] second_status;
    logic [31:0] second_header;
    ring_request held_request;
    ring_request open_requests [$];

    frame_record_t departed [$];
    taken_t taken [$];
    logic [31:0] lone_headers [$];
    logic [31:0] cut_headers [$];
    int frames_passed;
    int dropped_words;
    int held_responses;
    int completed_requests;
    int immediate_status [16];
    int passing_response_hops [16];
    int passing_request_hops [16];

    function new(string prefix, bench_log log);
      ring_entry_t idle;
      this.prefix = prefix;
      this.log = log;
      model = new();
      comparators_known = 1'b0;
      core_reset_low_time = -1;
      core_reset_high_time = -2;
      ring_reset_low_cycle = 0;
      ring_reset_high_cycle = -1;
      idle.word = '0;
      idle.owner = null;
      foreach (history[i]) history[i] = idle;
      second_word = SEND_NONE;
      second_owner = null;
      held_request = null;
      frames_passed = 0;
      dropped_words = 0;
      held_responses = 0;
      completed_requests = 0;
      foreach (immediate_status[i]) begin
        immediate_status[i] = 0;
        passing_response_hops[i] = 0;
        passing_request_hops[i] = 0;
      end
    endfunction

    function void fail(string message);
      log.fail({prefix, message});
    endfunction

    function void expect_equal(string what, longint got, longint expected);
      if (got != expected) fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, expected));
    endfunction

    // core side

    // the core edge just passed, with the tap and reset pin that it sampled
    function void core_clock(tap_t tap, logic reset_pin_n);
      model.clock(tap, reset_pin_n);
      if (reset_pin_n == 1'b0 && core_reset_low_time < core_reset_high_time) begin
        core_reset_low_time = log.edge_time[log.core_edge % 4096];
        mark_core_reset();
      end
      if (reset_pin_n == 1'b1 && core_reset_high_time < core_reset_low_time) begin
        core_reset_high_time = log.edge_time[log.core_edge % 4096];
        mark_core_reset();
      end
    endfunction

    // every open request collects what the core may answer at this edge
    function void collect_answers();
      response_t answers [$];
      foreach (open_requests[r]) begin
        answers.delete();
        foreach (model.hypotheses[h]) model.predict(open_requests[r].write(), open_requests[r].address(), model.hypotheses[h], answers);
        foreach (answers[a]) open_requests[r].answers[answers[a]] = 1'b1;
      end
    endfunction

    // a core reset disturbs every request in flight
    function void mark_core_reset();
      foreach (open_requests[r]) begin
        open_requests[r].optional = 1'b1;
        open_requests[r].not_ready_allowed = 1'b1;
      end
      if (held_request != null) begin
        held_request.optional = 1'b1;
        held_request.not_ready_allowed = 1'b1;
      end
    endfunction

    // 2: NOT_READY certain, 1: NOT_READY allowed, 0: NOT_READY wrong
    function int not_ready_class(realtime sampled);
      realtime start_certain;
      if (core_reset_low_time < 0) return 0;
      if (sampled < core_reset_low_time) return 0;
      if (core_reset_high_time >= core_reset_low_time && sampled >= core_reset_high_time + 11 * RING_PERIOD) return 0;
      start_certain = core_reset_low_time + 2 * log.core_period + 3 * RING_PERIOD;
      if (sampled >= start_certain &&
          (core_reset_high_time < core_reset_low_time || sampled <= core_reset_high_time + 18 * log.core_period)) return 2;
      return 1;
    endfunction

    // ring side

    function void ring_pin(longint cycle, logic value);
      if (value) ring_reset_high_cycle = cycle + 1;
      else ring_reset_low_cycle = cycle + 1;
    endfunction

    function logic in_ring_reset(longint cycle);
      return ring_reset_low_cycle >= 0 && cycle >= ring_reset_low_cycle &&
             (ring_reset_high_cycle < ring_reset_low_cycle || cycle <= ring_reset_high_cycle + 2);
    endfunction

    function void close_request(ring_request req);
      foreach (open_requests[r]) begin
        if (open_requests[r] == req) begin
          open_requests.delete(r);
          break;
        end
      end
    endfunction

    // the bench stops waiting for a request, so the node owes it nothing more
    function void give_up(ring_request req);
      req.done = 1'b1;
      close_request(req);
      if (held_request == req) held_request = null;
    endfunction

    function void finish_request(ring_request req, logic [3:0] status, logic [31:0] result);
      req.status = status;
      req.result = result;
      req.done = 1'b1;
      if (req.held && status != STATUS_NOT_READY) completed_requests++;
      if (req.control()) void'(model.finish_control(status == STATUS_OK && req.held, log.edge_before(log.ring_edge_time)));
      close_request(req);
    endfunction

    function void check_response_header(ring_request req, logic [31:0] header);
      expect_equal("response opcode", header[31:28], {1'b1, req.header[30:28]});
      expect_equal("response hop count", header[23:20], 0);
      expect_equal("response bits 19:16", header[19:16], 0);
      expect_equal("response address", header[15:0], req.address());
    endfunction

    // the words on ring_in and ring_out at the start of the ring cycle. A bench that drives ring_in itself passes
    // the request that it made as the owner, and otherwise the request is made from the words.
    function void ring_clock(ring_word_t in_word, ring_word_t out_word, logic checking, ring_request owner = null);
      ring_entry_t header;
      ring_entry_t entry;
      ring_request opening;
      longint cycle;
      cycle = log.ring_cycle;
      if (checking) check_output(out_word);

      // a header for this node opens its request once its data word follows
      header = history[(cycle + RING_HISTORY - 1) % RING_HISTORY];
      if (header.word.valid && header.word.start && header.word.data[23:20] == 0 &&
          (header.word.data[31:28] == OPCODE_READ || header.word.data[31:28] == OPCODE_WRITE) &&
          in_word.valid && !in_word.start) begin
        opening = header.owner;
        if (opening == null) begin
          opening = new(header.word.data, in_word.data);
          history[(cycle + RING_HISTORY - 1) % RING_HISTORY].owner = opening;
        end
        if (!opening.done) begin
          opening.header_time = log.ring_edge_time;
          if (not_ready_class(log.ring_edge_time) != 0) begin
            opening.optional = 1'b1;
            opening.not_ready_allowed = 1'b1;
          end
          open_requests.push_back(opening);
          if (opening.control()) model.start_control(in_word.data[0]);
        end
      end
      entry.word = in_word;
      entry.owner = owner;
      history[cycle % RING_HISTORY] = entry;
    endfunction

    // immediate answers of the node, in order of precedence
    function void take_request(ring_entry_t header, ring_word_t out);
      ring_request req;
      int not_ready;
      logic [3:0] immediate;
      logic busy_allowed;
      req = header.owner;
      if (req == null) begin
        req = new(header.word.data, '0);
        req.header_time = log.ring_edge_time - RING_PERIOD;
      end
      taken.push_back('{header.word.data, log.ring_cycle - NODE_CYCLES});
      not_ready = not_ready_class(log.ring_edge_time - RING_PERIOD);
      busy_allowed = 1'b0;
      immediate = NO_ANSWER;
      if (held_request != null) begin
        busy_allowed = held_request.optional;
        if (!held_request.optional) immediate = STATUS_BUSY;
      end
      if (immediate == NO_ANSWER && header.word.data[31:28] != OPCODE_READ && header.word.data[31:28] != OPCODE_WRITE) begin
        immediate = STATUS_BAD_REQUEST;
      end

      if (!out.valid) begin
        if (not_ready == 2) fail("request taken while the core is in reset, NOT_READY expected");
        if (immediate != NO_ANSWER && !(busy_allowed && immediate == STATUS_BAD_REQUEST)) begin
          fail($sformatf("request held, status %0d expected at once", immediate));
        end
        req.held = 1'b1;
        if (held_request != null) begin
          if (!held_request.done) begin
            held_request.done = 1'b1;
            close_request(held_request);
          end
        end
        held_request = req;
        if (not_ready != 0) begin
          req.optional = 1'b1;
          req.not_ready_allowed = 1'b1;
        end
        second_word = SEND_TAKEN_IDLE;
        return;
      end

      if (!out.start) fail("immediate response without a header");
      check_response_header(req, out.data);
      immediate_status[out.data[27:24]]++;
      second_status = out.data[27:24];
      if (not_ready == 2) begin
        expect_equal("status during a core reset", out.data[27:24], STATUS_NOT_READY);
      end else if (!(out.data[27:24] == STATUS_NOT_READY && not_ready == 1) &&
                   !(out.data[27:24] == STATUS_BUSY && busy_allowed)) begin
        if (immediate == NO_ANSWER) fail($sformatf("immediate status %0d where the request should be held", out.data[27:24]));
        else expect_equal("immediate status", out.data[27:24], immediate);
      end
      second_owner = req;
      second_header = out.data;
      second_word = SEND_IMMEDIATE_DATA;
    endfunction

    // a held request's answer against the model
    function void check_answer(ring_request req, logic [3:0] status, logic [31:0] data);
      // the first STATUS read tells the model how many comparators the design has
      if (!comparators_known && req.address() == ADDR_STATUS && status == STATUS_OK) begin
        model.comparators = data[27:24];
        comparators_known = 1'b1;
      end else if (!req.accepts(status, data)) begin
        fail($sformatf("response to %s 0x%h: status %0d data 0x%h is not what the model allows",
                       req.write() ? "write" : "read", req.address(), status, data));
      end else if (!req.write() && !req.optional) begin
        model.observe_read(req.address(), status, data);
      end
      if (req.write() && status == STATUS_OK && !req.control()) model.apply_write(req.address(), req.data);
      if (held_request == req) held_request = null;
      held_responses++;
    endfunction

    // every word leaves two ring cycles after it arrived, unless the node takes or replaces it
    function void check_output(ring_word_t out);
      ring_entry_t word;
      ring_entry_t next;
      ring_word_t expected;
      longint cycle;
      cycle = log.ring_cycle;
      word = history[(cycle + RING_HISTORY - 2) % RING_HISTORY];
      next = history[(cycle + RING_HISTORY - 1) % RING_HISTORY];

      // ring reset: the two words already in the output stages leave as usual and are judged below, idle or
      // not, in the first two cycles after the pin is sampled low. From the third cycle the output stays idle,
      // a frame whose data word would have left then is recorded as cut, and every record is dropped.
      if (in_ring_reset(cycle) && cycle >= ring_reset_low_cycle + 2) begin
        if (out.valid !== 1'b0) fail("ring_out_valid high during a ring reset");
        if (second_word == SEND_FORWARD_DATA || second_word == SEND_RESPONSE_DATA || second_word == SEND_IMMEDIATE_DATA) begin
          cut_headers.push_back(second_header);
        end
        second_word = SEND_NONE;
        second_owner = null;
        if (held_request != null) held_request.done = 1'b1;
        held_request = null;
        open_requests.delete();
        completed_requests = 0;
        return;
      end

      if (out.valid !== 1'b0 && out.valid !== 1'b1) begin
        fail("ring_out_valid is unknown");
        return;
      end
      if (out.valid && $isunknown(out.start)) begin
        fail("ring_out_start is unknown");
        return;
      end
      // read data of an entry from before arming may be unknown; the model leaves those bits free
      if (out.valid && second_word != SEND_RESPONSE_DATA && $isunknown(out.data)) begin
        fail("ring_out word is unknown");
        return;
      end

      case (second_word)
        SEND_FORWARD_DATA: begin
          second_word = SEND_NONE;
          if (!(out.valid && !out.start && out.data == word.word.data)) begin
            fail($sformatf("passing data word changed: %0b %0b %h, arrived as %h", out.valid, out.start, out.data, word.word.data));
          end else begin
            frames_passed++;
          end
          return;
        end
        SEND_RESPONSE_DATA, SEND_IMMEDIATE_DATA: begin
          if (!(out.valid && !out.start)) begin
            fail("response data word missing");
          end else begin
            if (second_word == SEND_RESPONSE_DATA) check_answer(second_owner, second_status, out.data);
            else expect_equal("immediate response data", out.data, 0);
            departed.push_back('{second_header, out.data, 1'b0});
          end
          second_word = SEND_NONE;
          finish_request(second_owner, second_status, out.data);
          return;
        end
        SEND_TAKEN_IDLE: begin
          second_word = SEND_NONE;
          if (out.valid) fail("ring_out valid in the second cycle of a taken request");
          return;
        end
        default: ;
      endcase

      if (!word.word.valid) begin
        if (!out.valid) begin
          // handles are tested in their own condition, because the simulators may evaluate both sides of &&
          if (held_request != null && !next.word.valid) begin
            if (!held_request.optional &&
                log.ring_edge_time - 2 * RING_PERIOD > held_request.header_time + READY_RING_CYCLES * RING_PERIOD) begin
              fail($sformatf("response to 0x%h not placed in a gap of two idle cycles", held_request.address()));
              held_request.optional = 1'b1;
            end
          end
          return;
        end
        if (held_request == null) begin
          fail($sformatf("unexpected word %0b %h on ring_out", out.start, out.data));
          return;
        end
        if (next.word.valid) fail("response placed in a gap of one idle cycle");
        if (!out.start) fail("response without a header");
        check_response_header(held_request, out.data);
        second_status = out.data[27:24];
        second_header = out.data;
        second_owner = held_request;
        second_word = SEND_RESPONSE_DATA;
        return;
      end

      if (!word.word.start) begin
        if (out.valid) fail("a data word without its header was passed on");
        dropped_words++;
        return;
      end

      if (!next.word.valid || next.word.start) begin
        if (out.valid) fail($sformatf("header %h without its data word left the node as %0b %h", word.word.data, out.start, out.data));
        dropped_words++;
        lone_headers.push_back(word.word.data);
        return;
      end

      // passing hop counts
      expected = word.word;
      if (word.word.data[31]) begin
        if (word.word.data[23:20] != 4'hF) expected.data[23:20] = word.word.data[23:20] + 4'd1;
      end else if (word.word.data[23:20] != 0) begin
        expected.data[23:20] = word.word.data[23:20] - 4'd1;
      end else begin
        take_request(word, out);
        return;
      end
      if (out !== expected) begin
        fail($sformatf("passing header changed: %0b %0b %h, expected %h", out.valid, out.start, out.data, expected.data));
      end else begin
        if (word.word.data[31]) passing_response_hops[word.word.data[23:20]]++;
        else passing_request_hops[word.word.data[23:20]]++;
        second_header = out.data;
        second_word = SEND_FORWARD_DATA;
      end
    endfunction
  endclass

endpackage
