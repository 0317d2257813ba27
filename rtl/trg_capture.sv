module trg_capture
  import trg_pkg::*;
(
  input  logic                        clock,
  input  logic                        core_reset,
  input  logic                        reset,
  input  logic                        scan_en,

  // tap registers
  input  logic [WINDOW_BITS-1:0]      window,
  input  logic [HIT_ADDR_BITS-1:0]    hit_address,
  input  logic [ACTION_BITS-1:0]      action,
  input  logic                        table_hit,
  input  logic                        valid,

  // configuration
  input  logic [2:0][2:0]             word_select,
  input  logic [OFFSET_BITS-1:0]      freeze_offset,
  input  logic [7:0]                  post_trigger_count,

  // control
  input  logic                        arm,
  input  logic                        disarm,
  input  logic                        trigger,
  input  logic                        read_start,
  input  logic [POINTER_BITS-1:0]     read_depth,

  output logic [ENTRY_BITS-1:0]       read_data,
  output logic                        capturing,
  output logic                        frozen,
  output logic [ENTRY_COUNT_BITS-1:0] entries
);

  logic [WINDOW_WORDS-1:0][31:0]  window_words;
  logic                           entry_clock;
  logic                           entry_start;
  logic [ENTRY_BITS-3:0]          entry;
  logic [1:0]                     start_delay;
  logic                           write_enable;
  logic [POINTER_BITS-1:0]        write_pointer;
  logic                           freezing;
  logic [ENTRY_COUNT_BITS-1:0]    freeze_remaining;
  logic [ENTRY_COUNT_BITS-1:0]    extra_entries;
  logic                           trigger_taken;
  logic                           last_write;
  logic                           read_enable;
  logic [POINTER_BITS-1:0]        read_address;
  logic [POINTER_BITS-1:0]        memory_address;

  assign window_words = window;

  // entry gate, also opened for a snapshot read and held open in reset
  trg_clock_gate entry_gate (
    .clock(clock),
    .enable(capturing | read_enable | reset),
    .test_enable(scan_en),
    .gated_clock(entry_clock)
  );

  // entry register
  always_ff @(posedge entry_clock) begin
    if (reset) begin
      entry_start <= 1'b0;
      entry <= '0;
    end else begin
      entry_start <= start_delay[1];
      entry <= {table_hit, valid, action, hit_address, window_words[word_select[2]], window_words[word_select[1]], window_words[word_select[0]]};
    end
  end

  // freeze decision
  assign extra_entries = ENTRY_COUNT_BITS'(post_trigger_count) + ENTRY_COUNT_BITS'(freeze_offset);
  assign trigger_taken = trigger & write_enable & ~freezing;
  assign last_write = trigger_taken ? (extra_entries == '0) : (freezing & (freeze_remaining == ENTRY_COUNT_BITS'(1)));

  // capture state
  // the entries of the two edges after arming come from registers that were gated while disarmed, so writing starts on the third edge
  always_ff @(posedge clock) begin
    if (reset) begin
      capturing <= 1'b0;
      frozen <= 1'b0;
      start_delay <= '0;
      write_enable <= 1'b0;
      freezing <= 1'b0;
      freeze_remaining <= '0;
    end else if (arm) begin
      capturing <= 1'b1;
      frozen <= 1'b0;
      start_delay <= 2'b01;
      write_enable <= 1'b0;
      freezing <= 1'b0;
    end else if (disarm) begin
      capturing <= 1'b0;
      start_delay <= '0;
      write_enable <= 1'b0;
      freezing <= 1'b0;
    end else if (last_write) begin
      capturing <= 1'b0;
      frozen <= 1'b1;
      write_enable <= 1'b0;
      freezing <= 1'b0;
    end else begin
      start_delay <= {start_delay[0], 1'b0};
      write_enable <= write_enable | start_delay[1];
      if (trigger_taken) begin
        freezing <= 1'b1;
        freeze_remaining <= extra_entries;
      end else if (freezing) begin
        freeze_remaining <= freeze_remaining - 1'b1;
      end
    end
  end

  // write pointer and fill count
  always_ff @(posedge clock) begin
    if (reset | arm) begin
      write_pointer <= '0;
      entries <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 1'b1;
      entries <= entries + {{(ENTRY_COUNT_BITS-1){1'b0}}, ~entries[ENTRY_COUNT_BITS-1]};
    end
  end

  // snapshot read, depth 0 being the newest entry
  always_ff @(posedge clock) begin
    if (reset) begin
      read_enable <= 1'b0;
      read_address <= '0;
    end else begin
      read_enable <= read_start;
      if (read_start) begin
        read_address <= write_pointer + ~read_depth;
      end
    end
  end

  assign memory_address = write_enable ? write_pointer : read_address;

  // the trigger flag bypasses the entry register because the flagged entry is written in the cycle in which the trigger is high
  // the macro is held from the edge on which the core domain enters reset, one edge before the column's own reset,
  // until that reset has cleared write_enable, so that no entry is written while the unit goes into reset
  trg_sram memory (
    .clock(entry_clock),
    .hold(core_reset | reset),
    .enable(write_enable | read_enable),
    .write(write_enable),
    .address(memory_address),
    .write_data({entry_start, trigger, entry}),
    .read_data(read_data)
  );

endmodule
