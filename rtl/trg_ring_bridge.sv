module trg_ring_bridge (
  input  logic        core_clk,
  input  logic        core_reset,

  // ring side, held stable while the toggles cross
  input  logic        request_toggle,
  input  logic        ring_clear,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        response_toggle,
  output logic [3:0]  result_status,
  output logic [31:0] result_data,
  output logic        core_not_ready,

  // access engine
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [3:0]  access_status,
  input  logic [31:0] access_rdata
);

  // after a one-cycle reset the indication lasts STRETCH_CYCLES core cycles, 15.0 ns at the fastest core
  // clock of 0.714 ns, which covers a ring cycle, the two synchronizer stages and the crossing bound (about
  // 12.7 ns); at 0.909 ns it lasts 19.1 ns and stays under the 10 ring-cycle bound of the interface
  localparam int STRETCH_CYCLES = 21;

  logic       request_sync;
  logic       ring_clear_sync;
  logic [4:0] stretch_count;
  logic       request_seen;
  logic       busy;
  logic       discard;
  logic       issue;

  // ring toggles
  trg_sync u_request_sync (
    .clock(core_clk),
    .reset(1'b0),
    .data_in(request_toggle),
    .data_out(request_sync)
  );

  trg_sync u_ring_clear_sync (
    .clock(core_clk),
    .reset(1'b0),
    .data_in(ring_clear),
    .data_out(ring_clear_sync)
  );

  // stretched reset indication
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stretch_count <= 5'(STRETCH_CYCLES - 1);
      core_not_ready <= 1'b1;
    end else begin
      core_not_ready <= stretch_count != 0;
      if (stretch_count != 0) begin
        stretch_count <= stretch_count - 1'b1;
      end
    end
  end

  // request pickup
  // a toggle that moves while either side is in reset is taken as seen and never issued
  assign issue = !core_not_ready && !ring_clear_sync && !busy && request_sync != request_seen;

  always_ff @(posedge core_clk) begin
    if (core_reset || core_not_ready || ring_clear_sync || issue) begin
      request_seen <= request_sync;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_wdata <= '0;
      busy <= 1'b0;
      discard <= 1'b0;
    end else begin
      access_valid <= issue;

      if (issue) begin
        access_write <= request_write;
        access_address <= request_address;
        access_wdata <= request_data;
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end

      if (access_done) begin
        discard <= 1'b0;
      end else if (busy && ring_clear_sync) begin
        discard <= 1'b1;
      end
    end
  end

  // result return
  // the ring clear resets these, never the core reset: a toggle moved by the core reset
  // would look like a response to the ring before it sees the core reset itself
  always_ff @(posedge core_clk) begin
    if (ring_clear_sync) begin
      response_toggle <= 1'b0;
      result_status <= '0;
      result_data <= '0;
    end else if (!core_reset && busy && access_done && !discard) begin
      response_toggle <= ~response_toggle;
      result_status <= access_status;
      result_data <= access_rdata;
    end
  end

endmodule
