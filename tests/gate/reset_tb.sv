`timescale 1ns / 100fs

module reset_tb;

  import trg_pkg::*;

  // the level's core period, 0.909 ns unless +period_ns gives another
  function automatic realtime level_period();
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) return period_ns;
    return 0.909;
  endfunction

  realtime core_period = level_period();
  localparam realtime RING_PERIOD = 4.0;
  localparam int ACTED_CYCLES = 4;
  localparam int RESPONSE_TIMEOUT = 200;
  localparam int TRIGGER_TIMEOUT = 400;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [2047:0] tap_window = 'x;
  logic [127:0] tap_hit_addr = 'x;
  logic [95:0] tap_action = 'x;
  logic [7:0] tap_hit = 'x;
  logic [7:0] tap_valid = 'x;
  logic ring_in_valid = 1'b0;
  logic ring_in_start = 1'bx;
  logic [31:0] ring_in_data = 'x;
  wire trig_out;
  wire ring_out_valid;
  wire ring_out_start;
  wire [31:0] ring_out_data;
  wire [15:0] scan_out;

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
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #(core_period / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  int errors = 0;
  int triggers = 0;
  bit traffic = 1'b0;
  bit skip_core_reset;

  // reset state as the checks see it
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  bit core_reset_active = 1'b0;
  bit ring_reset_active = 1'b0;
  int core_low_edges = 0;
  int ring_low_edges = 0;

  // frames seen on ring_out
  logic [31:0] out_header;
  bit out_pending = 1'b0;
  logic [63:0] responses [$];
  int forwarded = 0;

  task automatic fail(string message);
    if (errors < 10) $display("%t: %s", $realtime, message);
    errors++;
  endtask

  // a reset has acted once its pin has been low across enough edges of its own clock
  always @(posedge core_clk) begin
    core_low_edges = core_rst_n === 1'b0 ? core_low_edges + 1 : 0;
    if (core_low_edges >= ACTED_CYCLES) begin
      core_checking = 1'b1;
      core_reset_active = 1'b1;
    end else if (core_rst_n === 1'b1) begin
      core_reset_active = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    ring_low_edges = ring_rst_n === 1'b0 ? ring_low_edges + 1 : 0;
    if (ring_low_edges >= ACTED_CYCLES) begin
      ring_checking = 1'b1;
      ring_reset_active = 1'b1;
    end else if (ring_rst_n === 1'b1) begin
      ring_reset_active = 1'b0;
    end
  end

  // control outputs are checked between edges, when they are settled
  always @(negedge core_clk) begin
    if (core_checking) begin
      if ($isunknown(trig_out)) fail($sformatf("trig_out is %b", trig_out));
      if (core_reset_active && trig_out !== 1'b0) fail("trig_out high during the core reset");
      if (trig_out === 1'b1) begin
        triggers++;
        $display("%t: trig_out high", $realtime);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      if ($isunknown(ring_out_valid)) fail($sformatf("ring_out_valid is %b", ring_out_valid));
      if ($isunknown(ring_out_start)) fail($sformatf("ring_out_start is %b", ring_out_start));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) fail($sformatf("ring_out_data is %h", ring_out_data));
      if (ring_reset_active && ring_out_valid !== 1'b0) fail("ring_out_valid high during the ring reset");
      if (ring_out_valid === 1'b1 && ring_out_start === 1'b0 && out_pending) begin
        if (out_header[31]) responses.push_back({out_header, ring_out_data});
        else forwarded++;
      end
      out_pending = ring_out_valid === 1'b1 && ring_out_start === 1'b1;
      out_header = ring_out_data;
    end
  end

  // random taps while traffic runs, unknown taps otherwise
  always @(negedge core_clk) begin
    if (traffic) begin
      for (int i = 0; i < 64; i++) tap_window[32*i +: 32] = $urandom;
      for (int i = 0; i < 4; i++) tap_hit_addr[32*i +: 32] = $urandom;
      for (int i = 0; i < 3; i++) tap_action[32*i +: 32] = $urandom;
      tap_hit = $urandom;
      tap_valid = $urandom | 8'h01;
    end else begin
      tap_window = 'x;
      tap_hit_addr = 'x;
      tap_action = 'x;
      tap_hit = 'x;
      tap_valid = 'x;
    end
  end

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic send_frame(logic [3:0] opcode, logic [3:0] hop, logic [15:0] address, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_start = 1'b1;
    ring_in_data = {opcode, 4'h0, hop, 4'h0, address};
    @(negedge ring_clk);
    ring_in_start = 1'b0;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_start = 1'bx;
    ring_in_data = 'x;
  endtask

  // one request to this node, answered in its response header's status
  task automatic access(logic [3:0] opcode, logic [15:0] address, logic [31:0] data, output logic [3:0] status,
                        output logic [31:0] read_data);
    int waited = 0;
    responses.delete();
    send_frame(opcode, 4'h0, address, data);
    while (responses.size() == 0 && waited < RESPONSE_TIMEOUT) begin
      ring_cycles(1);
      waited++;
    end
    if (responses.size() == 0) begin
      fail($sformatf("no response to opcode %h at %h", opcode, address));
      status = 'x;
      read_data = 'x;
    end else begin
      status = responses[0][59:56];
      read_data = responses[0][31:0];
    end
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [3:0] status;
    logic [31:0] read_data;
    access(OPCODE_WRITE, address, data, status, read_data);
    if (status !== STATUS_OK) fail($sformatf("write of %h answered with status %h", address, status));
  endtask

  // one level on the valid bit of stage 0, behind the longest alignment delay
  task automatic arm_on_stage_zero();
    logic [3:0] status;
    logic [31:0] read_data;
    int comparators;
    logic [31:0] valid_bit;
    access(OPCODE_READ, ADDR_STATUS, '0, status, read_data);
    if (status !== STATUS_OK) fail($sformatf("STATUS read answered with status %h", status));
    comparators = read_data[27:24];
    $display("%t: arming with %0d comparators per stage", $realtime, comparators);
    valid_bit = 32'd1 << (comparators + 1);
    write_register(ADDR_SEQUENCE, 32'd0);
    write_register(ADDR_LEVEL_BASE, valid_bit);
    write_register(ADDR_LEVEL_BASE + 16'h2, valid_bit);
    write_register(ADDR_LEVEL_BASE + 16'h4, 32'd1);
    write_register(ADDR_STAGE_BASE, 32'd31);
    traffic = 1'b1;
    write_register(ADDR_CONTROL, 32'd1);
  endtask

  task automatic expect_trigger();
    int seen = triggers;
    int waited = 0;
    while (triggers == seen && waited < TRIGGER_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (triggers == seen) fail("no trigger after arming");
  endtask

  initial begin
    logic [3:0] status;
    logic [31:0] read_data;
    int forwarded_before;

    $timeformat(-9, 3, " ns", 12);
    skip_core_reset = $test$plusargs("skip_core_reset");
    if (skip_core_reset) core_rst_n = 1'b1;

    // both resets from an unknown start
    #(12 * RING_PERIOD);
    if (skip_core_reset) core_checking = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;
    ring_cycles(3);
    ring_rst_n = 1'b1;
    ring_cycles(30);

    // arm and trigger
    arm_on_stage_zero();
    expect_trigger();

    // a passing request to the next node
    forwarded_before = forwarded;
    send_frame(OPCODE_READ, 4'h1, ADDR_STATUS, '0);
    ring_cycles(6);
    if (forwarded != forwarded_before + 1) fail("request to the next node not forwarded");

    // core reset alone in mid-traffic, with a request that meets it
    @(negedge core_clk) core_rst_n = 1'b0;
    ring_cycles(1);
    access(OPCODE_READ, ADDR_STATUS, '0, status, read_data);
    if (status !== STATUS_NOT_READY) fail($sformatf("request during the core reset answered with status %h", status));
    @(negedge core_clk) core_rst_n = 1'b1;
    ring_cycles(20);
    traffic = 1'b0;
    ring_cycles(4);
    arm_on_stage_zero();
    expect_trigger();

    // ring reset alone in mid-traffic, while a frame passes
    fork
      send_frame(OPCODE_READ, 4'h1, ADDR_STATUS, '0);
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
      end
    join
    ring_cycles(4);
    ring_rst_n = 1'b1;
    ring_cycles(10);
    access(OPCODE_READ, ADDR_STATUS, '0, status, read_data);
    if (status !== STATUS_OK) fail($sformatf("STATUS read after the ring reset answered with status %h", status));
    ring_cycles(10);

    $display("triggers %0d, errors %0d", triggers, errors);
    if (errors == 0 && triggers == 2) begin
      $display("reset sim PASS");
    end else begin
      $error("reset sim FAIL");
    end
    $finish;
  end

endmodule
