package trg_model_pkg;

  import trg_pkg::*;

  typedef struct packed {
    logic [2047:0] window;
    logic [127:0] hit_addr;
    logic [95:0] action;
    logic [7:0] hit;
    logic [7:0] valid;
  } tap_t;

  typedef enum logic [1:0] {
    STAGE_IDLE,
    STAGE_CAPTURING,
    STAGE_COUNTING,
    STAGE_FROZEN
  } stage_mode_t;

  typedef struct packed {
    stage_mode_t mode;
    logic [8:0] remaining;
    logic [8:0] entries;
    longint last_tap;
  } stage_state_t;

  // one reading of the core domain; several live while a control write is in flight
  typedef struct packed {
    logic armed;
    logic applied;
    logic triggered;
    logic trig;
    logic disarmed_on_trigger;
    logic [1:0] level;
    logic [19:0] count;
    longint arm_edge;
    longint trig_edge;
    longint control_edge;
    stage_state_t [STAGES-1:0] stage;
  } core_state_t;

  typedef struct packed {
    logic [3:0] status;
    logic [31:0] data;
    logic [31:0] care;
  } response_t;

  typedef enum int {
    REG_NONE,
    REG_CONTROL,
    REG_STATUS,
    REG_SEQUENCE,
    REG_POST_TRIGGER,
    REG_OCCURRENCE,
    REG_LEVEL,
    REG_STAGE_CONFIG,
    REG_STAGE_STATUS,
    REG_COMPARE,
    REG_SNAPSHOT
  } register_kind_t;

  typedef struct {
    register_kind_t kind;
    int stage;
    int index;
    int field;
    int depth;
  } register_place_t;

  localparam int HISTORY = 64;
  localparam logic [8:0] ENTRIES_UNKNOWN = 9'h1FF;
  localparam longint LONG_AGO = -1000000;
  localparam int LOG_DEPTH = 1024;

  class trg_model;

    int comparators = 4;

    // configuration
    logic [1:0] last_level;
    logic [7:0] post_count;
    logic [63:0] level_value [LEVELS];
    logic [63:0] level_mask [LEVELS];
    logic [19:0] level_prescale [LEVELS];
    logic [4:0] delay [STAGES];
    logic [4:0] offset [STAGES];
    logic [2:0] word_select [STAGES][3];
    logic [4:0] compare_offset [STAGES][8];
    logic [31:0] compare_value [STAGES][8];
    logic [31:0] compare_mask [STAGES][8];

    // core domain
    core_state_t hypotheses [$];
    logic control_pending;
    logic control_arm;
    longint edge_number;
    logic reset_first;
    logic reset_second;

    logic [7:0] stage_bits [STAGES][HISTORY];
    logic [LEVELS-1:0] level_hits;
    logic [127:0] entry_log [STAGES][LOG_DEPTH];

    function new();
      clear_configuration();
      edge_number = 0;
      reset_first = 1'b0;
      reset_second = 1'b0;
      control_pending = 1'b0;
      control_arm = 1'b0;
      level_hits = '0;
      foreach (stage_bits[s, i]) stage_bits[s][i] = '0;
      foreach (entry_log[s, i]) entry_log[s][i] = '0;
      hypotheses.delete();
      hypotheses.push_back(reset_state());
    endfunction

    function void clear_configuration();
      last_level = '0;
      post_count = '0;
      for (int l = 0; l < LEVELS; l++) begin
        level_value[l] = '0;
        level_mask[l] = '0;
        level_prescale[l] = '0;
      end
      for (int s = 0; s < STAGES; s++) begin
        delay[s] = '0;
        offset[s] = '0;
        for (int w = 0; w < 3; w++) word_select[s][w] = '0;
        for (int k = 0; k < 8; k++) begin
          compare_offset[s][k] = '0;
          compare_value[s][k] = '0;
          compare_mask[s][k] = '0;
        end
      end
    endfunction

    function core_state_t reset_state();
      core_state_t state;
      state = '0;
      state.arm_edge = -1000;
      state.trig_edge = -1000;
      state.control_edge = -1000;
      for (int s = 0; s < STAGES; s++) begin
        state.stage[s].mode = STAGE_IDLE;
        state.stage[s].last_tap = -1000;
      end
      return state;
    endfunction

    function int wrap(longint value, int depth);
      return int'(((value % depth) + depth) % depth);
    endfunction

    function int vector_width();
      return STAGES * (comparators + 2);
    endfunction

    // tap functions

    function logic [31:0] field_of(logic [255:0] window, int byte_offset);
      logic [511:0] doubled;
      doubled = {window, window};
      return doubled[8 * byte_offset +: 32];
    endfunction

    function logic [7:0] hits_of(tap_t tap, int s);
      logic [7:0] bits;
      logic [255:0] window;
      logic [31:0] field;
      window = tap.window[256 * s +: 256];
      bits = '0;
      for (int k = 0; k < comparators; k++) begin
        field = field_of(window, compare_offset[s][k]);
        bits[k] = tap.valid[s] & (((field ^ compare_value[s][k]) & compare_mask[s][k]) == 0);
      end
      bits[comparators] = tap.hit[s] & tap.valid[s];
      bits[comparators + 1] = tap.valid[s];
      return bits;
    endfunction

    function logic [127:0] entry_of(tap_t tap, int s);
      logic [127:0] entry;
      logic [255:0] window;
      window = tap.window[256 * s +: 256];
      entry = '0;
      for (int w = 0; w < 3; w++) entry[32 * w +: 32] = window[32 * word_select[s][w] +: 32];
      entry[111:96] = tap.hit_addr[16 * s +: 16];
      entry[123:112] = tap.action[12 * s +: 12];
      entry[124] = tap.valid[s];
      entry[125] = tap.hit[s];
      return entry;
    endfunction

    function logic [63:0] aligned_vector(longint aligned_edge);
      logic [63:0] vector;
      longint tap_edge;
      int width;
      width = comparators + 2;
      vector = '0;
      for (int s = 0; s < STAGES; s++) begin
        tap_edge = aligned_edge - 3 - delay[s];
        for (int b = 0; b < width; b++) vector[width * s + b] = stage_bits[s][wrap(tap_edge, HISTORY)][b];
      end
      return vector;
    endfunction

    function logic level_match(int l, logic [63:0] vector);
      logic [63:0] used;
      used = (64'd1 << vector_width()) - 1;
      return (((vector ^ level_value[l]) & level_mask[l] & used) == 0);
    endfunction

    function logic [20:0] prescale_of(int l);
      return (level_prescale[l] == 0) ? 21'd1048576 : {1'b0, level_prescale[l]};
    endfunction

    // core edge

    function core_state_t step(core_state_t state, longint n);
      logic fired;
      fired = 1'b0;

      // sequencer
      if (state.armed && !state.triggered && n >= state.arm_edge + 37) begin
        if (level_hits[state.level]) begin
          if ({1'b0, state.count} + 21'd1 == prescale_of(state.level)) begin
            state.count = '0;
            if (state.level == last_level) begin
              fired = 1'b1;
              state.triggered = 1'b1;
              state.trig_edge = n;
            end else begin
              state.level = state.level + 2'd1;
            end
          end else begin
            state.count = state.count + 20'd1;
          end
        end
      end

      // capture
      for (int s = 0; s < STAGES; s++) begin
        if (state.armed && n >= state.arm_edge + 3 &&
            (state.stage[s].mode == STAGE_CAPTURING || state.stage[s].mode == STAGE_COUNTING)) begin
          state.stage[s].last_tap = n - 2;
          if (state.stage[s].entries != 9'd256) state.stage[s].entries = state.stage[s].entries + 9'd1;
          if (state.trig && state.stage[s].mode == STAGE_CAPTURING) begin
            state.stage[s].remaining = {1'b0, post_count} + {4'd0, offset[s]};
            state.stage[s].mode = (state.stage[s].remaining == 0) ? STAGE_FROZEN : STAGE_COUNTING;
          end else if (state.stage[s].mode == STAGE_COUNTING) begin
            state.stage[s].remaining = state.stage[s].remaining - 9'd1;
            if (state.stage[s].remaining == 0) state.stage[s].mode = STAGE_FROZEN;
          end
        end
      end

      state.trig = fired;

      // once the start entry is overwritten and the blind window is over, the arming edge no longer shows
      if (state.armed && state.arm_edge != LONG_AGO && n >= state.arm_edge + 300) begin
        logic settled;
        settled = 1'b1;
        for (int s = 0; s < STAGES; s++) begin
          if (state.stage[s].entries != 9'd256 || state.stage[s].last_tap < state.arm_edge + 257) settled = 1'b0;
        end
        if (settled) state.arm_edge = LONG_AGO;
      end
      return state;
    endfunction

    function core_state_t apply_control(core_state_t state, logic arm, longint n);
      state.applied = 1'b1;
      state.control_edge = n;
      if (arm) begin
        state.armed = 1'b1;
        state.arm_edge = n;
        // a trigger raised on this edge still drives trig_out, but no stage takes it
        state.triggered = 1'b0;
        state.level = '0;
        state.count = '0;
        state.trig_edge = LONG_AGO;
        state.disarmed_on_trigger = 1'b0;
        for (int s = 0; s < STAGES; s++) begin
          state.stage[s].mode = STAGE_CAPTURING;
          state.stage[s].entries = '0;
          state.stage[s].remaining = '0;
          state.stage[s].last_tap = LONG_AGO;
        end
      end else begin
        logic any_frozen;
        any_frozen = 1'b0;
        state.disarmed_on_trigger = state.armed && state.trig;
        state.armed = 1'b0;

        // the disarm edge is known only to within the write's flight, so a stopped stage's count is left open
        for (int s = 0; s < STAGES; s++) begin
          if (state.stage[s].mode == STAGE_FROZEN) begin
            any_frozen = 1'b1;
          end else begin
            state.stage[s].mode = STAGE_IDLE;
            state.stage[s].entries = ENTRIES_UNKNOWN;
            state.stage[s].remaining = '0;
            state.stage[s].last_tap = LONG_AGO;
          end
        end
        if (!any_frozen) state.arm_edge = LONG_AGO;
      end
      return state;
    endfunction

    // the core edge n with the tap and reset pin it samples
    function void clock(tap_t tap, logic reset_pin_n);
      core_state_t next [$];
      core_state_t state;
      logic reset_active;
      logic writing [STAGES];
      logic [63:0] vector;

      edge_number = edge_number + 1;
      reset_active = reset_second;
      reset_second = reset_first;
      reset_first = !reset_pin_n;

      for (int s = 0; s < STAGES; s++) stage_bits[s][wrap(edge_number, HISTORY)] = hits_of(tap, s);
      vector = aligned_vector(edge_number - 2);
      for (int l = 0; l < LEVELS; l++) level_hits[l] = level_match(l, vector);

      foreach (writing[s]) writing[s] = control_pending && control_arm;
      if (reset_active) begin
        clear_configuration();
        hypotheses.delete();
        hypotheses.push_back(reset_state());
        control_pending = 1'b0;
        return;
      end

      foreach (hypotheses[h]) begin
        state = step(hypotheses[h], edge_number);
        next.push_back(state);
        if (control_pending && !state.applied) next.push_back(apply_control(state, control_arm, edge_number));
        for (int s = 0; s < STAGES; s++) begin
          if (state.stage[s].mode == STAGE_CAPTURING || state.stage[s].mode == STAGE_COUNTING) writing[s] = 1'b1;
        end
      end
      for (int s = 0; s < STAGES; s++) begin
        if (writing[s]) entry_log[s][wrap(edge_number, LOG_DEPTH)] = entry_of(tap, s);
      end
      hypotheses.delete();
      add_all(next);
    endfunction

    function void add_all(ref core_state_t states [$]);
      logic seen [core_state_t];
      foreach (hypotheses[h]) seen[hypotheses[h]] = 1'b1;
      foreach (states[i]) begin
        if (!seen.exists(states[i])) begin
          seen[states[i]] = 1'b1;
          hypotheses.push_back(states[i]);
        end
      end
    endfunction

    // keeps the readings that agree with trig_out in the cycle after the last edge
    function int observe_trigger(logic trig_out);
      core_state_t kept [$];
      foreach (hypotheses[h]) begin
        if (hypotheses[h].trig == trig_out) kept.push_back(hypotheses[h]);
      end
      hypotheses = kept;
      return kept.size();
    endfunction

    function void start_control(logic arm);
      core_state_t states [$];
      control_pending = 1'b1;
      control_arm = arm;
      foreach (hypotheses[h]) begin
        hypotheses[h].applied = 1'b0;
        hypotheses[h].control_edge = LONG_AGO;
      end
      states = hypotheses;
      hypotheses.delete();
      add_all(states);
    endfunction

    // the write's response left; edges after latest_edge are too late for it
    function int finish_control(logic answered, longint latest_edge);
      core_state_t kept [$];
      foreach (hypotheses[h]) begin
        if (answered && hypotheses[h].applied && hypotheses[h].control_edge <= latest_edge) begin
          hypotheses[h].applied = 1'b0;
          kept.push_back(hypotheses[h]);
        end
        if (!answered && !hypotheses[h].applied) kept.push_back(hypotheses[h]);
      end
      control_pending = 1'b0;
      foreach (kept[i]) kept[i].control_edge = LONG_AGO;
      hypotheses.delete();
      add_all(kept);
      return hypotheses.size();
    endfunction

    // a disarmed core does not change, so a read answer rules out the readings that disagree
    function void observe_read(logic [15:0] address, logic [3:0] status, logic [31:0] data);
      core_state_t kept [$];
      response_t answers [$];
      foreach (hypotheses[h]) begin
        if (hypotheses[h].armed || control_pending) return;
      end
      foreach (hypotheses[h]) begin
        answers.delete();
        predict(1'b0, address, hypotheses[h], answers);
        foreach (answers[a]) begin
          if (answers[a].status == status && ((answers[a].data ^ data) & answers[a].care) == 0) begin
            kept.push_back(hypotheses[h]);
            break;
          end
        end
      end
      if (kept.size() > 0) hypotheses = kept;
    endfunction

    function logic all_disarmed_on_trigger();
      foreach (hypotheses[h]) begin
        if (!hypotheses[h].disarmed_on_trigger) return 1'b0;
      end
      return hypotheses.size() > 0;
    endfunction

    // register map

    function register_place_t decode(logic [15:0] address);
      register_place_t place;
      int low;
      place.kind = REG_NONE;
      place.stage = 0;
      place.index = 0;
      place.field = 0;
      place.depth = 0;
      if (address >= 16'h8000) begin
        if (address < 16'h8000 + 16'h0400 * STAGES) begin
          place.kind = REG_SNAPSHOT;
          place.stage = (address - 16'h8000) / 16'h0400;
          place.depth = ((address - 16'h8000) % 16'h0400) / 4;
          place.field = address % 4;
        end
      end else if (address >= 16'h0100 && address < 16'h0100 + 16'h0020 * STAGES) begin
        place.stage = (address - 16'h0100) / 16'h0020;
        low = (address - 16'h0100) % 16'h0020;
        if (low == 0) place.kind = REG_STAGE_CONFIG;
        else if (low == 1) place.kind = REG_STAGE_STATUS;
        else if (low >= 8 && (low - 8) % 4 != 3 && (low - 8) / 4 < comparators) begin
          place.kind = REG_COMPARE;
          place.index = (low - 8) / 4;
          place.field = (low - 8) % 4;
        end
      end else if (address >= 16'h0010 && address < 16'h0010 + 8 * LEVELS) begin
        low = (address - 16'h0010) % 8;
        if (low <= 4) begin
          place.kind = REG_LEVEL;
          place.index = (address - 16'h0010) / 8;
          place.field = low;
        end
      end else begin
        case (address)
          16'h0000: place.kind = REG_CONTROL;
          16'h0001: place.kind = REG_STATUS;
          16'h0002: place.kind = REG_SEQUENCE;
          16'h0003: place.kind = REG_POST_TRIGGER;
          16'h0004: place.kind = REG_OCCURRENCE;
          default: place.kind = REG_NONE;
        endcase
      end
      return place;
    endfunction

    function logic writable(register_kind_t kind);
      return kind inside {REG_CONTROL, REG_SEQUENCE, REG_POST_TRIGGER, REG_LEVEL, REG_STAGE_CONFIG, REG_COMPARE};
    endfunction

    function logic [31:0] configuration_value(register_place_t place);
      int width;
      width = vector_width();
      case (place.kind)
        REG_SEQUENCE: return {30'd0, last_level};
        REG_POST_TRIGGER: return {24'd0, post_count};
        REG_LEVEL: begin
          case (place.field)
            0: return level_value[place.index][31:0];
            1: return level_value[place.index][63:32] & ((32'd1 << (width - 32)) - 1);
            2: return level_mask[place.index][31:0];
            3: return level_mask[place.index][63:32] & ((32'd1 << (width - 32)) - 1);
            default: return {12'd0, level_prescale[place.index]};
          endcase
        end
        REG_STAGE_CONFIG: begin
          return {5'd0, word_select[place.stage][2], 1'b0, word_select[place.stage][1], 1'b0,
                  word_select[place.stage][0], 3'd0, offset[place.stage], 3'd0, delay[place.stage]};
        end
        REG_COMPARE: begin
          case (place.field)
            0: return {27'd0, compare_offset[place.stage][place.index]};
            1: return compare_value[place.stage][place.index];
            default: return compare_mask[place.stage][place.index];
          endcase
        end
        default: return '0;
      endcase
    endfunction

    // a configuration write that the unit answered OK
    function void apply_write(logic [15:0] address, logic [31:0] data);
      register_place_t place;
      int width;
      place = decode(address);
      width = vector_width();
      case (place.kind)
        REG_SEQUENCE: last_level = data[1:0];
        REG_POST_TRIGGER: post_count = data[7:0];
        REG_LEVEL: begin
          case (place.field)
            0: level_value[place.index][31:0] = data;
            1: level_value[place.index][63:32] = data & ((32'd1 << (width - 32)) - 1);
            2: level_mask[place.index][31:0] = data;
            3: level_mask[place.index][63:32] = data & ((32'd1 << (width - 32)) - 1);
            default: level_prescale[place.index] = data[19:0];
          endcase
        end
        REG_STAGE_CONFIG: begin
          delay[place.stage] = data[4:0];
          offset[place.stage] = data[12:8];
          word_select[place.stage][0] = data[18:16];
          word_select[place.stage][1] = data[22:20];
          word_select[place.stage][2] = data[26:24];
        end
        REG_COMPARE: begin
          case (place.field)
            0: compare_offset[place.stage][place.index] = data[4:0];
            1: compare_value[place.stage][place.index] = data;
            default: compare_mask[place.stage][place.index] = data;
          endcase
        end
        default: ;
      endcase
    endfunction

    function logic [31:0] status_word(core_state_t state);
      logic [31:0] word;
      word = '0;
      word[0] = state.armed;
      word[1] = state.triggered;
      word[3:2] = state.level;
      for (int s = 0; s < STAGES; s++) begin
        word[8 + s] = (state.stage[s].mode == STAGE_FROZEN);
        word[16 + s] = (state.stage[s].mode == STAGE_CAPTURING || state.stage[s].mode == STAGE_COUNTING);
      end
      word[27:24] = comparators[3:0];
      return word;
    endfunction

    function logic [127:0] snapshot_entry(core_state_t state, int s, int depth, output logic known);
      logic [127:0] entry;
      longint tap_edge;
      known = (depth < state.stage[s].entries) && (state.stage[s].entries != ENTRIES_UNKNOWN);
      tap_edge = state.stage[s].last_tap - depth;
      entry = entry_log[s][wrap(tap_edge, LOG_DEPTH)];
      entry[126] = (tap_edge == state.trig_edge - 1);
      entry[127] = (tap_edge == state.arm_edge + 1);
      return entry;
    endfunction

    // responses that the core domain may give in the state of one reading
    function void predict(logic write, logic [15:0] address, core_state_t state, ref response_t answers [$]);
      register_place_t place;
      response_t answer;
      logic known;
      logic [127:0] entry;
      place = decode(address);
      answer.status = STATUS_OK;
      answer.data = '0;
      answer.care = '1;
      if (write) begin
        if (place.kind == REG_NONE || !writable(place.kind)) begin
          answer.status = STATUS_BAD_REQUEST;
          answers.push_back(answer);
          if (state.armed) begin
            answer.status = STATUS_ARMED;
            answers.push_back(answer);
          end
          return;
        end
        if (place.kind != REG_CONTROL && state.armed) answer.status = STATUS_ARMED;
        answers.push_back(answer);
        return;
      end
      case (place.kind)
        REG_NONE: answer.status = STATUS_BAD_REQUEST;
        REG_CONTROL: answer.data = {31'd0, state.armed};
        REG_STATUS: begin
          answer.data = status_word(state);
          if (state.triggered) answer.care[3:2] = 2'b00;
        end
        REG_OCCURRENCE: begin
          answer.data = {12'd0, state.count};
          if (state.triggered) answer.care = '0;
        end
        REG_STAGE_STATUS: begin
          answer.data = '0;
          answer.data[8:0] = state.stage[place.stage].entries;
          if (state.stage[place.stage].entries == ENTRIES_UNKNOWN) answer.care[8:0] = '0;
          answer.data[16] = (state.stage[place.stage].mode == STAGE_CAPTURING ||
                             state.stage[place.stage].mode == STAGE_COUNTING);
          answer.data[17] = (state.stage[place.stage].mode == STAGE_FROZEN);
        end
        REG_SNAPSHOT: begin
          if (state.stage[place.stage].mode == STAGE_CAPTURING || state.stage[place.stage].mode == STAGE_COUNTING) begin
            answer.status = STATUS_CAPTURING;
          end else begin
            entry = snapshot_entry(state, place.stage, place.depth, known);
            answer.data = entry[32 * place.field +: 32];
            if (!known) begin
              answer.data = '0;
              answer.care = '0;
            end
          end
        end
        default: answer.data = configuration_value(place);
      endcase
      answers.push_back(answer);
    endfunction

  endclass

endpackage
