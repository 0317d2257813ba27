module trg_stage
  import trg_pkg::*;
#(
  parameter int COMPARATORS = 4,
  parameter int STAGE = 0
) (
  input  logic                     clock,
  input  logic                     core_reset,
  input  logic                     scan_en,

  // tap pins of this stage
  input  logic [WINDOW_BITS-1:0]   tap_window,
  input  logic [HIT_ADDR_BITS-1:0] tap_hit_addr,
  input  logic [ACTION_BITS-1:0]   tap_action,
  input  logic                     tap_hit,
  input  logic                     tap_valid,

  // configuration bus
  input  logic                     command_valid,
  input  logic                     command_control,
  input  logic                     command_write,
  input  logic                     command_snapshot,
  input  logic [2:0]               command_stage,
  input  logic [9:0]               command_address,
  input  logic [31:0]              command_data,
  output logic [31:0]              response,

  input  logic [7:0]               post_trigger_count,
  input  logic                     trigger,
  output logic [COMPARATORS+1:0]   aligned,
  output logic                     capturing,
  output logic                     frozen
);

  localparam int HITS = COMPARATORS + 2;

  logic                                      stage_reset;
  logic                                      stage_armed;
  logic                                      pipeline_clock;

  logic                                      request_valid;
  logic                                      request_control;
  logic                                      request_write;
  logic                                      request_snapshot;
  logic [9:0]                                request_address;
  logic [31:0]                               request_data;
  logic [1:0]                                read_step;
  logic [31:0]                               register_value;
  logic [31:0]                               register_read;
  logic [31:0]                               read_value;
  logic                                      register_write;
  logic                                      arm;
  logic                                      disarm;

  logic [DELAY_BITS-1:0]                     delay;
  logic [OFFSET_BITS-1:0]                    freeze_offset;
  logic [2:0][2:0]                           word_select;
  logic [COMPARATORS-1:0][OFFSET_BITS-1:0]   compare_offset;
  logic [COMPARATORS-1:0][FIELD_BITS-1:0]    compare_value;
  logic [COMPARATORS-1:0][FIELD_BITS-1:0]    compare_mask;

  logic [WINDOW_BITS-1:0]                    window;
  logic [HIT_ADDR_BITS-1:0]                  hit_address;
  logic [ACTION_BITS-1:0]                    action;
  logic                                      table_hit;
  logic                                      valid;
  logic [COMPARATORS-1:0][FIELD_BITS-1:0]    selected;
  logic [COMPARATORS-1:0][FIELD_BITS-1:0]    field;
  logic                                      field_table_hit;
  logic                                      field_valid;
  logic [COMPARATORS-1:0]                    compare_hit;
  logic [HITS-1:0]                           hits;

  logic [ENTRY_BITS-1:0]                     snapshot;
  logic [3:0][31:0]                          snapshot_words;
  logic [ENTRY_COUNT_BITS-1:0]               entries;

  // reset and bus registers of the column
  always_ff @(posedge clock) begin
    stage_reset <= core_reset;
  end

  always_ff @(posedge clock) begin
    if (stage_reset) begin
      request_valid <= 1'b0;
      request_control <= 1'b0;
      request_write <= 1'b0;
      request_snapshot <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      request_valid <= command_valid & (command_stage == 3'(STAGE));
      request_control <= command_control;
      request_write <= command_write;
      request_snapshot <= command_snapshot;
      request_address <= command_address;
      request_data <= command_data;
    end
  end

  assign arm = request_control & request_data[0];
  assign disarm = request_control & ~request_data[0];
  assign register_write = request_valid & request_write & ~request_snapshot;

  // configuration registers
  always_ff @(posedge clock) begin
    if (stage_reset) begin
      stage_armed <= 1'b0;
      delay <= '0;
      freeze_offset <= '0;
      word_select <= '0;
      compare_offset <= '0;
      compare_value <= '0;
      compare_mask <= '0;
    end else begin
      if (request_control) begin
        stage_armed <= request_data[0];
      end
      if (register_write & (request_address[4:0] == 5'd0)) begin
        delay <= request_data[4:0];
        freeze_offset <= request_data[12:8];
        word_select[0] <= request_data[18:16];
        word_select[1] <= request_data[22:20];
        word_select[2] <= request_data[26:24];
      end
      for (int k = 0; k < COMPARATORS; k++) begin
        if (register_write & (request_address[4:0] == 5'(8 + 4 * k))) begin
          compare_offset[k] <= request_data[4:0];
        end
        if (register_write & (request_address[4:0] == 5'(9 + 4 * k))) begin
          compare_value[k] <= request_data;
        end
        if (register_write & (request_address[4:0] == 5'(10 + 4 * k))) begin
          compare_mask[k] <= request_data;
        end
      end
    end
  end

  // pipeline gate, held open in reset so that the synchronous reset reaches every register behind it
  trg_clock_gate pipeline_gate (
    .clock(clock),
    .enable(stage_armed | stage_reset),
    .test_enable(scan_en),
    .gated_clock(pipeline_clock)
  );

  // tap registers
  always_ff @(posedge pipeline_clock) begin
    if (stage_reset) begin
      window <= '0;
      hit_address <= '0;
      action <= '0;
      table_hit <= 1'b0;
      valid <= 1'b0;
    end else begin
      window <= tap_window;
      hit_address <= tap_hit_addr;
      action <= tap_action;
      table_hit <= tap_hit;
      valid <= tap_valid;
    end
  end

  // field registers
  for (genvar k = 0; k < COMPARATORS; k++) begin : gen_field
    trg_field_select field_select (
      .window(window),
      .offset(compare_offset[k]),
      .field(selected[k])
    );
  end

  always_ff @(posedge pipeline_clock) begin
    if (stage_reset) begin
      field <= '0;
      field_table_hit <= 1'b0;
      field_valid <= 1'b0;
    end else begin
      field <= selected;
      field_table_hit <= table_hit;
      field_valid <= valid;
    end
  end

  // hit register
  for (genvar k = 0; k < COMPARATORS; k++) begin : gen_compare
    trg_comparator comparator (
      .field(field[k]),
      .value(compare_value[k]),
      .mask(compare_mask[k]),
      .valid(field_valid),
      .hit(compare_hit[k])
    );
  end

  always_ff @(posedge pipeline_clock) begin
    if (stage_reset) begin
      hits <= '0;
    end else begin
      hits <= {field_valid, field_table_hit & field_valid, compare_hit};
    end
  end

  trg_align_line #(
    .WIDTH(HITS)
  ) align_line (
    .clock(pipeline_clock),
    .reset(stage_reset),
    .delay(delay),
    .hits(hits),
    .aligned(aligned)
  );

  trg_capture capture (
    .clock(clock),
    .core_reset(core_reset),
    .reset(stage_reset),
    .scan_en(scan_en),
    .window(window),
    .hit_address(hit_address),
    .action(action),
    .table_hit(table_hit),
    .valid(valid),
    .word_select(word_select),
    .freeze_offset(freeze_offset),
    .post_trigger_count(post_trigger_count),
    .arm(arm),
    .disarm(disarm),
    .trigger(trigger),
    .read_start(request_valid & ~request_write & request_snapshot),
    .read_depth(request_address[9:2]),
    .read_data(snapshot),
    .capturing(capturing),
    .frozen(frozen),
    .entries(entries)
  );

  // register read
  always_comb begin
    register_value = '0;
    if (request_address[4:0] == 5'd0) begin
      register_value[4:0] = delay;
      register_value[12:8] = freeze_offset;
      register_value[18:16] = word_select[0];
      register_value[22:20] = word_select[1];
      register_value[26:24] = word_select[2];
    end
    if (request_address[4:0] == 5'd1) begin
      register_value[8:0] = entries;
      register_value[16] = capturing;
      register_value[17] = frozen;
    end
    for (int k = 0; k < COMPARATORS; k++) begin
      if (request_address[4:0] == 5'(8 + 4 * k)) begin
        register_value[4:0] = compare_offset[k];
      end
      if (request_address[4:0] == 5'(9 + 4 * k)) begin
        register_value = compare_value[k];
      end
      if (request_address[4:0] == 5'(10 + 4 * k)) begin
        register_value = compare_mask[k];
      end
    end
  end

  // the register word is taken one edge early to keep the decode out of the response path
  always_ff @(posedge clock) begin
    if (stage_reset) begin
      register_read <= '0;
    end else begin
      register_read <= register_value;
    end
  end

  assign snapshot_words = snapshot;
  assign read_value = request_snapshot ? snapshot_words[request_address[1:0]] : register_read;

  // read response, zero unless this stage answers so that the engine can merge the columns
  // a snapshot word leaves the memory two edges after the read starts
  always_ff @(posedge clock) begin
    if (stage_reset) begin
      read_step <= '0;
      response <= '0;
    end else begin
      read_step <= {read_step[0], request_valid & ~request_write};
      response <= read_step[1] ? read_value : '0;
    end
  end

endmodule
