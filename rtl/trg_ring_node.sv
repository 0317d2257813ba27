module trg_ring_node
  import trg_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_clk,
  input  logic        core_reset,

  // ring
  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_start,
  output logic [31:0] ring_out_data,

  // access engine
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [3:0]  access_status,
  input  logic [31:0] access_rdata
);

  localparam int CLEAR_CYCLES = 8;

  typedef enum logic [2:0] {
    FREE,
    TAKEN,
    WAITING,
    ISSUED,
    READY,
    SENDING
  } hold_state_t;

  hold_state_t hold_state;

  logic        input_valid;
  logic        input_start;
  logic [31:0] input_data;
  logic        forward_pending;
  logic        answer_pending;

  logic        ring_clear;
  logic [3:0]  clear_count;
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        response_seen;
  logic [3:0]  response_status;
  logic [31:0] response_data;

  logic        response_toggle;
  logic [3:0]  result_status;
  logic [31:0] result_data;
  logic        core_not_ready;
  logic        response_sync;
  logic        core_in_reset;

  logic        header;
  logic        header_taken;
  logic        header_passes;
  logic [3:0]  header_opcode;
  logic        opcode_known;
  logic        answer_now;
  logic [3:0]  answer_status;
  logic        hold_now;
  logic        send_now;
  logic        issue_now;
  logic        response_arrived;
  logic [3:0]  passing_hops;
  logic [31:0] passing_header;
  logic [31:0] answer_header;
  logic [31:0] held_header;

  // core crossing
  trg_ring_bridge u_bridge (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .request_toggle(request_toggle),
    .ring_clear(ring_clear),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .response_toggle(response_toggle),
    .result_status(result_status),
    .result_data(result_data),
    .core_not_ready(core_not_ready),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_status(access_status),
    .access_rdata(access_rdata)
  );

  trg_sync u_response_sync (
    .clock(ring_clk),
    .reset(1'b0),
    .data_in(response_toggle),
    .data_out(response_sync)
  );

  trg_sync u_not_ready_sync (
    .clock(ring_clk),
    .reset(1'b0),
    .data_in(core_not_ready),
    .data_out(core_in_reset)
  );

  // ring clear
  // the handshake is cleared one cycle behind the ring reset and for eight cycles after it,
  // so that the core sees the clear before the request toggle moves back
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      clear_count <= 4'(CLEAR_CYCLES);
      ring_clear <= 1'b1;
    end else begin
      ring_clear <= clear_count != 0;
      if (clear_count != 0) begin
        clear_count <= clear_count - 1'b1;
      end
    end
  end

  // input stage
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      input_valid <= 1'b0;
      input_start <= 1'b0;
      input_data <= '0;
    end else begin
      input_valid <= ring_in_valid;
      input_start <= ring_in_start;
      input_data <= ring_in_data;
    end
  end

  // frame decode
  // a header counts only when the word behind it on ring_in is its data word
  assign header = input_valid && input_start && ring_in_valid && !ring_in_start;
  assign header_opcode = input_data[31:28];
  assign header_taken = header && !header_opcode[OPCODE_RESPONSE_BIT] && input_data[23:20] == 4'd0;
  assign header_passes = header && !header_taken;
  assign opcode_known = header_opcode == OPCODE_READ || header_opcode == OPCODE_WRITE;

  always_comb begin
    if (core_in_reset) begin
      answer_status = STATUS_NOT_READY;
    end else if (hold_state != FREE) begin
      answer_status = STATUS_BUSY;
    end else begin
      answer_status = STATUS_BAD_REQUEST;
    end
  end

  assign answer_now = header_taken && (core_in_reset || hold_state != FREE || !opcode_known);
  assign hold_now = header_taken && !answer_now;
  assign send_now = hold_state == READY && !input_valid && !ring_in_valid;

  // a response counts the nodes that it passes, so that the master can tell the units apart
  assign passing_hops = header_opcode[OPCODE_RESPONSE_BIT]
                      ? (input_data[23:20] == 4'hF ? 4'hF : input_data[23:20] + 4'd1)
                      : input_data[23:20] - 4'd1;
  assign passing_header = {input_data[31:24], passing_hops, input_data[19:0]};
  assign answer_header = {1'b1, header_opcode[2:0], answer_status, 8'h00, input_data[15:0]};
  assign held_header = {1'b1, request_write ? OPCODE_WRITE[2:0] : OPCODE_READ[2:0], response_status, 8'h00,
                        request_address};

  // output stage
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_start <= 1'b0;
      ring_out_data <= '0;
    end else if (hold_state == SENDING) begin
      ring_out_valid <= 1'b1;
      ring_out_start <= 1'b0;
      ring_out_data <= response_data;
    end else if (answer_pending) begin
      ring_out_valid <= 1'b1;
      ring_out_start <= 1'b0;
      ring_out_data <= '0;
    end else if (forward_pending) begin
      ring_out_valid <= 1'b1;
      ring_out_start <= 1'b0;
      ring_out_data <= input_data;
    end else if (header_passes) begin
      ring_out_valid <= 1'b1;
      ring_out_start <= 1'b1;
      ring_out_data <= passing_header;
    end else if (answer_now) begin
      ring_out_valid <= 1'b1;
      ring_out_start <= 1'b1;
      ring_out_data <= answer_header;
    end else if (send_now) begin
      ring_out_valid <= 1'b1;
      ring_out_start <= 1'b1;
      ring_out_data <= held_header;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_start <= 1'b0;
      ring_out_data <= '0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      forward_pending <= 1'b0;
      answer_pending <= 1'b0;
    end else begin
      forward_pending <= header_passes;
      answer_pending <= answer_now;
    end
  end

  // held request
  assign issue_now = (hold_state == TAKEN || hold_state == WAITING) && !core_in_reset && !ring_clear && !ring_reset;
  assign response_arrived = hold_state == ISSUED && !core_in_reset && response_sync != response_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      hold_state <= FREE;
    end else begin
      case (hold_state)
        FREE: begin
          if (hold_now) begin
            hold_state <= TAKEN;
          end
        end
        TAKEN, WAITING, ISSUED: begin
          if (core_in_reset || response_arrived) begin
            hold_state <= READY;
          end else if (issue_now) begin
            hold_state <= ISSUED;
          end else if (hold_state == TAKEN) begin
            hold_state <= WAITING;
          end
        end
        READY: begin
          if (send_now) begin
            hold_state <= SENDING;
          end
        end
        default: begin
          hold_state <= FREE;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      request_toggle <= 1'b0;
    end else if (issue_now) begin
      request_toggle <= ~request_toggle;
    end
  end

  // the held request stays put from the toggle until the response is back
  always_ff @(posedge ring_clk) begin
    if (hold_now) begin
      request_write <= header_opcode == OPCODE_WRITE;
      request_address <= input_data[15:0];
    end else if (ring_clear && hold_state == FREE) begin
      request_write <= 1'b0;
      request_address <= '0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (hold_state == TAKEN && !ring_reset) begin
      request_data <= input_data;
    end else if (ring_clear && hold_state == FREE) begin
      request_data <= '0;
    end
  end

  // response capture
  always_ff @(posedge ring_clk) begin
    if (hold_state != ISSUED || core_in_reset || response_arrived) begin
      response_seen <= response_sync;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      response_status <= '0;
      response_data <= '0;
    end else if (response_arrived) begin
      response_status <= result_status;
      response_data <= result_status == STATUS_OK && !request_write ? result_data : '0;
    end else if (core_in_reset && (hold_state == TAKEN || hold_state == WAITING || hold_state == ISSUED)) begin
      response_status <= STATUS_NOT_READY;
      response_data <= '0;
    end
  end

endmodule
