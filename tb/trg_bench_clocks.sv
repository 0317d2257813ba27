`timescale 1ns / 1ps

module trg_bench_clocks (
  // both start low by declaration, so that no simulator sees a falling edge at time 0
  output logic core_clk = 1'b0,
  output logic ring_clk = 1'b0,
  output realtime core_high
);

  import trg_bench_pkg::*;

  realtime core_low;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    core_high = $floor(period_ns * 500.0) / 1000.0;
    core_low = period_ns - core_high;
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  // the ring clock starts at an odd phase so that its edges walk across the core's
  initial begin
    #1.237;
    forever begin
      #(RING_PERIOD / 2) ring_clk = 1'b1;
      #(RING_PERIOD / 2) ring_clk = 1'b0;
    end
  end

endmodule
