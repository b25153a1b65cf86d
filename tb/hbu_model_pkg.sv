// ============================================================================
// hbu_model_pkg.sv  Port-level reference model of the HBU
// ============================================================================

package hbu_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int NUM_BANKS      = 8;
  localparam int LINES_PER_BANK = 64;
  localparam int LINES          = NUM_BANKS * LINES_PER_BANK;
  localparam int COUNTERS       = 32;
  localparam int BINS           = LINES * COUNTERS;
  localparam int WINDOW_ENTRIES = 6;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam bit [11:0] REG_ID          = 12'h000;
  localparam bit [11:0] REG_CONTROL     = 12'h004;
  localparam bit [11:0] REG_STATUS      = 12'h008;
  localparam bit [11:0] REG_AGE_LIMIT   = 12'h00C;
  localparam bit [11:0] REG_CONFIG      = 12'h010;
  localparam bit [11:0] REG_EVT_ATOMICS = 12'h020;
  localparam bit [11:0] REG_EVT_BEATS   = 12'h024;
  localparam bit [11:0] REG_EVT_STALLS  = 12'h028;
  localparam bit [11:0] REG_EVT_HITS    = 12'h02C;
  localparam bit [11:0] REG_EVT_UPDATES = 12'h030;
  localparam bit [11:0] REG_EVT_READS   = 12'h034;

  localparam bit [31:0] ID_VALUE     = 32'h4842_5501;
  localparam bit [31:0] CONFIG_VALUE = {20'd0, 4'(WINDOW_ENTRIES), 4'd0, 4'(NUM_BANKS)};

  localparam bit [1:0] RESP_OKAY   = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;

  localparam int CMD_CLEAR       = 0;
  localparam int CMD_FLUSH       = 1;
  localparam int CMD_EVENT_CLEAR = 2;

  localparam int STATUS_CLEAR_BUSY    = 0;
  localparam int STATUS_FLUSH_BUSY    = 1;
  localparam int STATUS_IDLE          = 2;
  localparam int STATUS_READBACK_BUSY = 3;

  // Event counters in register order
  localparam int EVT_ATOMICS = 0;
  localparam int EVT_BEATS   = 1;
  localparam int EVT_STALLS  = 2;
  localparam int EVT_HITS    = 3;
  localparam int EVT_UPDATES = 4;
  localparam int EVT_READS   = 5;
  localparam int EVENTS      = 6;

  typedef bit [1023:0] line_t;

  function automatic bit [11:0] event_address(int index);
    return REG_EVT_ATOMICS + 12'(4 * index);
  endfunction

  function automatic string event_name(int index);
    case (index)
      EVT_ATOMICS: return "EVT_ATOMICS";
      EVT_BEATS:   return "EVT_BEATS";
      EVT_STALLS:  return "EVT_STALLS";
      EVT_HITS:    return "EVT_HITS";
      EVT_UPDATES: return "EVT_UPDATES";
      default:     return "EVT_READS";
    endcase
  endfunction

  function automatic bit [31:0] saturating_add(bit [31:0] count, bit [31:0] increment);
    bit [32:0] sum;
    sum = {1'b0, count} + {1'b0, increment};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // Lane fields of one ingress beat
  function automatic bit [13:0] lane_bin(bit [55:0] addresses, int lane);
    return addresses[14 * lane +: 14];
  endfunction

  function automatic bit [7:0] lane_increment(bit [31:0] increments, int lane);
    return increments[8 * lane +: 8];
  endfunction

  // --------------------------------------------------------------------------
  // Beat splitting
  // --------------------------------------------------------------------------
  // Number of cycles the ingress needs for one beat: the longest prefix of
  // valid lanes whose same-bin sums fit in 8 bits passes per cycle.
  function automatic int split_parts(bit [3:0] valid, bit [55:0] addresses, bit [31:0] increments);
    int parts;
    int first;
    bit fits;
    int sum;
    parts = 0;
    first = 0;
    while (first < 4) begin
      while (first < 4 && !valid[first]) first++;
      if (first == 4) break;
      parts++;
      begin
        int last;
        last = first;
        for (int lane = first + 1; lane < 4; lane++) begin
          if (!valid[lane]) continue;
          fits = 1;
          for (int probe = first; probe <= lane; probe++) begin
            if (!valid[probe]) continue;
            sum = 0;
            for (int other = first; other <= lane; other++)
              if (valid[other] && lane_bin(addresses, other) == lane_bin(addresses, probe))
                sum += lane_increment(increments, other);
            if (sum > 255) fits = 0;
          end
          if (!fits) break;
          last = lane;
        end
        first = last + 1;
      end
    end
    return parts;
  endfunction

  function automatic int distinct_lines(bit [3:0] valid, bit [55:0] addresses);
    int count;
    bit seen;
    count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (!valid[lane]) continue;
      seen = 0;
      for (int other = 0; other < lane; other++)
        if (valid[other] && lane_bin(addresses, other)[13:5] == lane_bin(addresses, lane)[13:5]) seen = 1;
      if (!seen) count++;
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Model of the unit at its ports
  // --------------------------------------------------------------------------
  class hbu_model;

    bit [31:0] counter [BINS];
    bit [31:0] age_limit;

    // Each event counter is known to lie in [low, high]; high also takes
    // events of cycles whose counting the specification leaves open.
    longint unsigned event_low  [EVENTS];
    longint unsigned event_high [EVENTS];
    longint unsigned lines_per_beat;
    bit              hit_rule_valid;
    longint unsigned last_beat_edge;

    // Commands waiting for their sample edge S
    longint unsigned command_edge [$];
    bit [2:0]        command_bits [$];

    function new();
      core_reset();
      ctl_reset();
    endfunction

    // Resets
    function void core_reset();
      foreach (counter[bin]) counter[bin] = 0;
      last_beat_edge = 0;
      clear_events(1);
      command_edge.delete();
      command_bits.delete();
    endfunction

    function void ctl_reset();
      age_limit = 16;
      command_edge.delete();
      command_bits.delete();
    endfunction

    function void clear_events(bit idle);
      for (int index = 0; index < EVENTS; index++) begin
        event_low[index]  = 0;
        event_high[index] = 0;
      end
      lines_per_beat = 0;
      hit_rule_valid = idle;
    endfunction

    function void preload(bit [31:0] value);
      foreach (counter[bin]) counter[bin] = value;
    endfunction

    // Ingress
    function void accept_beat(bit [3:0] valid, bit [55:0] addresses, bit [31:0] increments, bit certain);
      int atomics;
      atomics = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (!valid[lane]) continue;
        atomics++;
        counter[lane_bin(addresses, lane)] = saturating_add(counter[lane_bin(addresses, lane)],
                                                       32'(lane_increment(increments, lane)));
      end
      if (atomics > 0) begin
        count_event(EVT_ATOMICS, atomics, certain);
        count_event(EVT_BEATS, 1, certain);
        lines_per_beat += distinct_lines(valid, addresses);
        if (!certain) hit_rule_valid = 0;
      end
    endfunction

    function void count_event(int index, int amount, bit certain);
      if (certain) event_low[index] += amount;
      event_high[index] += amount;
    endfunction

    function bit event_matches(int index, bit [31:0] value);
      longint unsigned low_word;
      longint unsigned high_word;
      if (event_high[index] - event_low[index] >= 64'h1_0000_0000) return 1;
      low_word  = event_low[index] & 64'hFFFF_FFFF;
      high_word = event_high[index] & 64'hFFFF_FFFF;
      if (low_word <= high_word) return value >= low_word && value <= high_word;
      return value >= low_word || value <= high_word;
    endfunction

    // Readback
    function line_t line_values(int line);
      line_t values;
      for (int index = 0; index < COUNTERS; index++)
        values[32 * index +: 32] = counter[COUNTERS * line + index];
      return values;
    endfunction

    function line_t read_line(int line, bit clear);
      line_t values;
      values = line_values(line);
      if (clear)
        for (int index = 0; index < COUNTERS; index++) counter[COUNTERS * line + index] = 0;
      return values;
    endfunction

    // Commands
    // The core logic samples a command at the ctl_clk edge after the write's
    // later handshake, two core_clk edges on: the sample edge S.
    function longint unsigned sample_edge_of(longint unsigned handshake_edge);
      return handshake_edge + 2;
    endfunction

    function void schedule_command(longint unsigned sample_edge, bit [2:0] bits);
      command_edge.push_back(sample_edge);
      command_bits.push_back(bits);
    endfunction

    function bit [2:0] commands_due(longint unsigned edge_number);
      bit [2:0] bits;
      bits = 0;
      while (command_edge.size() > 0 && command_edge[0] <= edge_number) begin
        void'(command_edge.pop_front());
        bits |= command_bits.pop_front();
      end
      return bits;
    endfunction

    function bit command_pending();
      return command_edge.size() > 0;
    endfunction

    // ------------------------------------------------------------------------
    // All transfers of one core_clk edge
    // ------------------------------------------------------------------------
    // Order at one edge: commands due at their sample edge S are looked up,
    // the beat is applied, the readback request takes its snapshot, and CLEAR
    // zeroes the array last. EVENT_CLEAR zeroes the event counters after the
    // edge's own events, because every event counter reads 0 after S.
    function line_t edge_transfers(longint unsigned edge_number,
                                   bit beat, bit [3:0] valid, bit [55:0] addresses, bit [31:0] increments,
                                   bit stall, bit stall_certain, bit read_done,
                                   bit request, int line, bit clear,
                                   output bit [2:0] commands);
      line_t snapshot;
      longint unsigned previous_beat;
      snapshot      = 0;
      previous_beat = last_beat_edge;
      commands      = commands_due(edge_number);
      if (beat) begin
        accept_beat(valid, addresses, increments, 1);
        last_beat_edge = edge_number;
      end
      if (stall) count_event(EVT_STALLS, 1, stall_certain);
      if (read_done) count_event(EVT_READS, 1, 1);
      if (commands[CMD_EVENT_CLEAR]) clear_events(edge_number > previous_beat + 200);
      if (request) snapshot = read_line(line, clear);
      if (commands[CMD_CLEAR]) foreach (counter[bin]) counter[bin] = 0;
      return snapshot;
    endfunction

    // Registers
    function bit mapped(bit [11:0] address);
      bit [11:0] word;
      word = {address[11:2], 2'b00};
      return word <= REG_CONFIG || (word >= REG_EVT_ATOMICS && word <= REG_EVT_READS);
    endfunction

    // Returns the command bits that the write starts
    function bit [2:0] write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [11:0] word;
      word = {address[11:2], 2'b00};
      if (!strobe[0]) return 0;
      if (word == REG_AGE_LIMIT) begin
        if (data[7:0] == 0) age_limit = 1;
        else if (data[7:0] > 16) age_limit = 16;
        else age_limit = 32'(data[7:0]);
      end
      if (word == REG_CONTROL) return data[2:0];
      return 0;
    endfunction

    function bit [1:0] write_response(bit [11:0] address);
      return mapped(address) ? RESP_OKAY : RESP_SLVERR;
    endfunction

    // Registers whose reads the model predicts exactly
    function bit read_is_fixed(bit [11:0] address);
      bit [11:0] word;
      word = {address[11:2], 2'b00};
      return !mapped(address) || word == REG_ID || word == REG_CONTROL || word == REG_AGE_LIMIT
             || word == REG_CONFIG;
    endfunction

    function bit [31:0] fixed_value(bit [11:0] address);
      bit [11:0] word;
      word = {address[11:2], 2'b00};
      if (!mapped(address)) return 0;
      case (word)
        REG_ID:        return ID_VALUE;
        REG_AGE_LIMIT: return age_limit;
        REG_CONFIG:    return CONFIG_VALUE;
        default:       return 0;
      endcase
    endfunction

  endclass

endpackage
