package nutmeg_fre_model_pkg;

  localparam int LANES = 6;
  localparam int GROUPS = 12 / LANES;
  localparam int LATENCY = 19 + 2 * GROUPS;
  localparam int QUIET_SLOTS = 8 * GROUPS;
  localparam int FULL_CREDIT = 256;
  localparam int FACTORS = 12;
  localparam int SYMBOLS = 256;

  // register map
  localparam int ADDR_CONTROL = 'h0000;
  localparam int ADDR_STATUS = 'h0001;
  localparam int ADDR_SWEEP_CREDIT = 'h0002;
  localparam int ADDR_UPPER = 'h0003;
  localparam int ADDR_LOWER = 'h0004;
  localparam int ADDR_CREDIT = 'h0005;
  localparam int ADDR_SWEEP_MEMBER = 'h0006;
  localparam int ADDR_TICK_COUNT = 'h0008;
  localparam int ADDR_DROP_COUNT = 'h0009;
  localparam int ADDR_TRIGGER_COUNT = 'h000A;
  localparam int ADDR_SWEEP_COUNT = 'h000B;
  localparam int ADDR_LAST_SEQ_LO = 'h000C;
  localparam int ADDR_LAST_SEQ_HI = 'h000D;
  localparam int ADDR_STAGE = 'h0010;
  localparam int ADDR_TABLE_WRITE = 'h0020;
  localparam int ADDR_TABLE_READ = 'h0021;
  localparam int ADDR_ACC_WRITE = 'h0022;
  localparam int ADDR_ACC_READ = 'h0023;

  localparam int TABLE_WEIGHTS = 0;
  localparam int TABLE_LOADINGS = 1;
  localparam int TABLE_SCALES = 2;
  localparam int TABLE_STATE = 3;

  localparam int CONTROL_START = 1;
  localparam int CONTROL_STOP = 2;
  localparam int CONTROL_FULL_PASS = 4;
  localparam int CONTROL_CLEAR = 8;
  localparam int CONTROL_LOAD = 16;

  localparam int STATE_STOPPED = 0;
  localparam int STATE_RUNNING = 1;
  localparam int STATE_STOPPING = 2;

  // commands whose slot follows the ring handshake
  localparam int COMMAND_NONE = 0;
  localparam int COMMAND_START = 1;
  localparam int COMMAND_STOP = 2;
  localparam int COMMAND_FULL_PASS = 3;

  // ored into any of the above when the write also loads thresholds
  localparam int COMMAND_LOAD = 4;

  // readable registers
  localparam int READABLE = 24;

  localparam longint NEVER = -(longint'(1) <<< 40);
  localparam int HISTORY_CYCLES = 6000;

  typedef struct {
    longint cycle;
    int symbol;
    int zscore;
    longint seq;
    int source;
  } trigger_t;

  typedef struct {
    int index;
    longint cycle;
    int value;
  } change_t;

  typedef struct {
    longint slot;
    int symbol;
  } tick_record_t;

  // fixed-point arithmetic
  function automatic longint round_half_even(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift == 0)
      return value;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint top;
    longint bottom;
    top = (longint'(1) <<< (bits - 1)) - 1;
    bottom = -(longint'(1) <<< (bits - 1));
    if (value > top)
      return top;
    if (value < bottom)
      return bottom;
    return value;
  endfunction

  function automatic longint narrow(longint value, int shift, int bits);
    return saturate(round_half_even(value, shift), bits);
  endfunction

  function automatic longint sign_extend(longint pattern, int bits);
    longint mask;
    mask = (longint'(1) <<< bits) - 1;
    pattern = pattern & mask;
    if (pattern[bits-1])
      return pattern - (longint'(1) <<< bits);
    return pattern;
  endfunction

  function automatic int reciprocal_of(longint reference_price);
    longint numerator;
    longint quotient;
    longint remainder;
    numerator = longint'(1) <<< 30;
    quotient = numerator / reference_price;
    remainder = numerator % reference_price;
    if (2 * remainder > reference_price || (2 * remainder == reference_price && quotient[0]))
      quotient = quotient + 1;
    return int'(quotient);
  endfunction

  // score arithmetic, shared by ticks and tokens
  function automatic longint return_of(longint price_change, int reciprocal);
    return narrow(price_change * longint'(reciprocal), 14, 16);
  endfunction

  function automatic longint snapshot_of(longint accumulator);
    return narrow(accumulator, 14, 16);
  endfunction

  function automatic longint factor_term_of(longint factor_sum);
    return narrow(factor_sum, 14, 16);
  endfunction

  function automatic longint residual_of(longint cumulative, longint factor_term);
    return narrow(cumulative - factor_term, 0, 16);
  endfunction

  function automatic longint zscore_of(longint residual, int inverse_volatility);
    return narrow(residual * longint'(inverse_volatility), 12, 16);
  endfunction

  class nutmeg_fre_model;

    // tables
    int weight [SYMBOLS][FACTORS];
    int loading [SYMBOLS][FACTORS];
    int reciprocal [SYMBOLS];
    int inverse_volatility [SYMBOLS];
    bit tick_enable [SYMBOLS];
    bit trigger_enable [SYMBOLS];
    longint last_price [SYMBOLS];
    int cumulative [SYMBOLS];
    int symbol_ticks [SYMBOLS];
    bit state_unknown [SYMBOLS];
    longint accumulator [FACTORS];

    // registers
    int state;
    int sweep_credit;
    int upper;
    int lower;
    int stage [FACTORS];
    int tick_count;
    int drop_count;
    int trigger_count;
    int sweep_count;
    longint last_seq;

    // slot scheduler
    int credit;
    int quiet;
    bit armed;
    int member;
    longint last_accepted;
    longint token_slot;
    bit token_live;
    trigger_t token_trigger;
    longint drain_end;

    // reset
    bit in_reset;
    longint ignore_until;
    tick_record_t recent_ticks[$];

    // outputs
    longint now;
    trigger_t compares[$];
    trigger_t expected[$];
    trigger_t maybe[$];
    longint trigger_due[$];
    change_t history[$];
    int history_base [READABLE];
    int current [READABLE];
    string problems[$];

    function new();
      foreach (weight[symbol, factor]) begin
        weight[symbol][factor] = 0;
        loading[symbol][factor] = 0;
      end
      foreach (reciprocal[symbol]) begin
        reciprocal[symbol] = 0;
        inverse_volatility[symbol] = 0;
        tick_enable[symbol] = 0;
        trigger_enable[symbol] = 0;
        last_price[symbol] = 0;
        cumulative[symbol] = 0;
        symbol_ticks[symbol] = 0;
        state_unknown[symbol] = 1;
      end
      now = 0;
      in_reset = 0;
      ignore_until = NEVER;
      clear_registers();
      for (int index = 0; index < READABLE; index++) begin
        history_base[index] = register_value(index);
        current[index] = history_base[index];
      end
    endfunction

    function nutmeg_fre_model copy();
      nutmeg_fre_model other;
      other = new();
      other.weight = weight;
      other.loading = loading;
      other.reciprocal = reciprocal;
      other.inverse_volatility = inverse_volatility;
      other.tick_enable = tick_enable;
      other.trigger_enable = trigger_enable;
      other.last_price = last_price;
      other.cumulative = cumulative;
      other.symbol_ticks = symbol_ticks;
      other.state_unknown = state_unknown;
      other.accumulator = accumulator;
      other.state = state;
      other.sweep_credit = sweep_credit;
      other.upper = upper;
      other.lower = lower;
      other.stage = stage;
      other.tick_count = tick_count;
      other.drop_count = drop_count;
      other.trigger_count = trigger_count;
      other.sweep_count = sweep_count;
      other.last_seq = last_seq;
      other.credit = credit;
      other.quiet = quiet;
      other.armed = armed;
      other.member = member;
      other.last_accepted = last_accepted;
      other.token_slot = token_slot;
      other.token_live = token_live;
      other.token_trigger = token_trigger;
      other.drain_end = drain_end;
      other.in_reset = in_reset;
      other.ignore_until = ignore_until;
      other.recent_ticks = recent_ticks;
      other.now = now;
      other.compares = compares;
      other.expected = expected;
      other.maybe = maybe;
      other.trigger_due = trigger_due;
      other.history = history;
      other.history_base = history_base;
      other.current = current;
      other.problems = problems;
      return other;
    endfunction

    // core reset values
    function void clear_registers();
      foreach (accumulator[factor])
        accumulator[factor] = 0;
      state = STATE_STOPPED;
      sweep_credit = 2;
      upper = 'h7FFF;
      lower = -'h8000;
      foreach (stage[index])
        stage[index] = 0;
      tick_count = 0;
      drop_count = 0;
      trigger_count = 0;
      sweep_count = 0;
      last_seq = 0;
      credit = 0;
      quiet = 0;
      armed = 0;
      member = 0;
      last_accepted = NEVER;
      token_slot = NEVER;
      token_live = 0;
      drain_end = NEVER;
    endfunction

    // rst_n sampled low at edge cycle
    function void core_reset(longint cycle);
      if (!in_reset) begin
        trigger_t kept[$];
        foreach (expected[index])
          if (expected[index].cycle <= cycle + 2)
            kept.push_back(expected[index]);
        foreach (compares[index])
          if (compares[index].cycle <= cycle + 2 && judged(compares[index]))
            kept.push_back(compares[index]);
        maybe = kept;
        expected.delete();
        compares.delete();
        trigger_due.delete();

        // a tick whose write-back may not have been made leaves its row unknown
        foreach (recent_ticks[index])
          if (recent_ticks[index].slot >= cycle - LATENCY)
            state_unknown[recent_ticks[index].symbol] = 1;
        recent_ticks.delete();
      end
      in_reset = 1;
      now = cycle;
      ignore_until = cycle + 1;
      clear_registers();
      note_all(cycle);
    endfunction

    function int readable_index(int address);
      case (address)
        ADDR_STATUS: return 0;
        ADDR_SWEEP_CREDIT: return 1;
        ADDR_UPPER: return 2;
        ADDR_LOWER: return 3;
        ADDR_CREDIT: return 4;
        ADDR_SWEEP_MEMBER: return 5;
        ADDR_TICK_COUNT: return 6;
        ADDR_DROP_COUNT: return 7;
        ADDR_TRIGGER_COUNT: return 8;
        ADDR_SWEEP_COUNT: return 9;
        ADDR_LAST_SEQ_LO: return 10;
        ADDR_LAST_SEQ_HI: return 11;
        default: begin
          if (address >= ADDR_STAGE && address < ADDR_STAGE + FACTORS)
            return 12 + address - ADDR_STAGE;
          return -1;
        end
      endcase
    endfunction

    function int register_value(int index);
      case (index)
        0: return state;
        1: return sweep_credit;
        2: return upper & 'hFFFF;
        3: return lower & 'hFFFF;
        4: return credit;
        5: return member;
        6: return tick_count;
        7: return drop_count;
        8: return trigger_count;
        9: return sweep_count;
        10: return int'(last_seq & 'hFFFF);
        11: return int'((last_seq >> 16) & 'hFFFF);
        default: return stage[index - 12];
      endcase
    endfunction

    // record every readable register that changed
    function void note_all(longint cycle);
      while (trigger_due.size() > 0 && trigger_due[0] <= cycle) begin
        trigger_count = (trigger_count + 1) & 'hFFFF;
        void'(trigger_due.pop_front());
      end
      for (int index = 0; index < READABLE; index++) begin
        int value;
        value = register_value(index);
        if (current[index] != value) begin
          change_t entry;
          entry.index = index;
          entry.cycle = cycle;
          entry.value = value;
          history.push_back(entry);
          current[index] = value;
        end
      end
      while (history.size() > 0 && history[0].cycle < cycle - longint'(HISTORY_CYCLES)) begin
        change_t oldest;
        oldest = history.pop_front();
        history_base[oldest.index] = oldest.value;
      end
    endfunction

    // values a read may return if the register was sampled between two cycles
    function void read_allowed(int address, longint first, longint last, ref int values[$]);
      int index;
      int value;
      values.delete();
      index = readable_index(address);
      if (index < 0)
        return;
      value = history_base[index];
      foreach (history[position])
        if (history[position].index == index && history[position].cycle <= first)
          value = history[position].value;
      values.push_back(value);
      foreach (history[position])
        if (history[position].index == index && history[position].cycle > first && history[position].cycle <= last)
          values.push_back(history[position].value);
    endfunction

    // scoring of one member against the current state
    function void score(int symbol, output int zscore, output bit fires);
      longint factor_sum;
      longint factor_term;
      longint residual;
      longint z;
      factor_sum = 0;
      for (int factor = 0; factor < FACTORS; factor++)
        factor_sum += longint'(loading[symbol][factor]) * snapshot_of(accumulator[factor]);
      factor_term = factor_term_of(factor_sum);
      residual = residual_of(cumulative[symbol], factor_term);
      z = zscore_of(residual, inverse_volatility[symbol]);
      zscore = int'(z) & 'hFFFF;
      fires = trigger_enable[symbol] && (z >= upper || z <= lower);
      if (state_unknown[symbol] && trigger_enable[symbol])
        problems.push_back($sformatf("symbol %0d scored at cycle %0d with price state unknown", symbol, now));
    endfunction

    function void send(trigger_t trigger);
      expected.push_back(trigger);
      trigger_due.push_back(trigger.cycle);
    endfunction

    // the thresholds in force in the cycle before the trigger registers
    function bit judged(trigger_t trigger);
      longint z;
      z = sign_extend(trigger.zscore, 16);
      return trigger_enable[trigger.symbol] && (z >= upper || z <= lower);
    endfunction

    function bit triggers_pending();
      return compares.size() > 0 || expected.size() > 0;
    endfunction

    function void load_thresholds();
      upper = int'(sign_extend(stage[0], 16));
      lower = int'(sign_extend(stage[1], 16));
    endfunction

    function void process_tick(longint slot, int symbol, longint price, longint seq);
      longint price_change;
      longint ret;
      trigger_t trigger;
      int zscore;
      bit fires;

      if (state_unknown[symbol])
        problems.push_back($sformatf("tick of symbol %0d at cycle %0d with price state unknown", symbol, slot));

      // price state
      price_change = price - last_price[symbol];
      ret = return_of(price_change, reciprocal[symbol]);
      cumulative[symbol] = int'(narrow(cumulative[symbol] + ret, 0, 16));
      if (symbol_ticks[symbol] < 'hFFFF)
        symbol_ticks[symbol] = symbol_ticks[symbol] + 1;
      last_price[symbol] = price;
      recent_ticks.push_back('{slot: slot, symbol: symbol});
      while (recent_ticks.size() > 0 && recent_ticks[0].slot < slot - 4 * LATENCY)
        void'(recent_ticks.pop_front());

      // projection
      for (int factor = 0; factor < FACTORS; factor++)
        accumulator[factor] = narrow(accumulator[factor] + ret * longint'(weight[symbol][factor]), 0, 40);

      tick_count = (tick_count + 1) & 'hFFFF;
      last_seq = seq;

      // own slot
      score(symbol, zscore, fires);
      trigger.cycle = slot + LATENCY;
      trigger.symbol = symbol;
      trigger.zscore = zscore;
      trigger.seq = seq;
      trigger.source = 0;
      compares.push_back(trigger);
    endfunction

    // a token would be issued at slot if no tick were accepted there
    function bit token_possible(longint slot);
      return state == STATE_RUNNING && credit > 0 &&
             slot - last_accepted >= GROUPS && slot - token_slot >= GROUPS;
    endfunction

    // one clk edge with the sampled tick ports, rst_n high
    function void step(longint slot, bit tick_valid, int symbol, longint price, longint seq);
      bit accepted;
      int credit_add;
      int credit_take;

      now = slot;
      in_reset = 0;
      accepted = 0;
      credit_add = 0;
      credit_take = 0;

      if (state == STATE_STOPPING && slot >= drain_end)
        state = STATE_STOPPED;

      // tick acceptance
      if (tick_valid && slot > ignore_until) begin
        if (state != STATE_RUNNING)
          drop_count = (drop_count + 1) & 'hFFFF;
        else if (slot - last_accepted < GROUPS)
          drop_count = (drop_count + 1) & 'hFFFF;
        else begin
          accepted = 1;
          last_accepted = slot;
          if (token_live && slot - token_slot < GROUPS) begin
            token_live = 0;
            token_slot = NEVER;
          end
          credit_add = sweep_credit;
          quiet = 0;
          armed = 1;
          if (!tick_enable[symbol])
            drop_count = (drop_count + 1) & 'hFFFF;
          else
            process_tick(slot, symbol, price, seq);
        end
      end

      // token commit
      if (token_live && token_slot + GROUPS - 1 == slot) begin
        token_live = 0;
        credit_take = 1;
        member = (member + 1) % SYMBOLS;
        sweep_count = (sweep_count + 1) & 'hFFFF;
        compares.push_back(token_trigger);
      end

      // token issue
      if (!accepted && token_possible(slot)) begin
        int zscore;
        bit fires;
        token_live = 1;
        token_slot = slot;
        score(member, zscore, fires);
        token_trigger.cycle = slot + LATENCY;
        token_trigger.symbol = member;
        token_trigger.zscore = zscore;
        token_trigger.seq = last_seq;
        token_trigger.source = 1;
      end

      // credit and quiet refill
      credit = credit + credit_add - credit_take;
      if (credit > FULL_CREDIT)
        credit = FULL_CREDIT;
      if (state == STATE_RUNNING && !accepted) begin
        if (quiet < QUIET_SLOTS)
          quiet = quiet + 1;
        if (quiet == QUIET_SLOTS && armed) begin
          credit = FULL_CREDIT;
          armed = 0;
        end
      end

      // threshold compare of the scores whose triggers register at the next edge
      while (compares.size() > 0 && compares[0].cycle <= slot + 1) begin
        trigger_t trigger;
        trigger = compares.pop_front();
        if (judged(trigger))
          send(trigger);
      end

      note_all(slot);
    endfunction

    // commands, applied before the slot is stepped
    function void apply_command(int command, longint slot);
      if (command & COMMAND_LOAD)
        load_thresholds();
      case (command & ~COMMAND_LOAD)
        COMMAND_START: begin
          state = STATE_RUNNING;
          quiet = 0;
        end
        COMMAND_STOP: begin
          state = STATE_STOPPING;
          drain_end = slot + LATENCY;
        end
        COMMAND_FULL_PASS:
          credit = FULL_CREDIT;
        default: ;
      endcase
    endfunction

    function bit table_row_write(int table_number, int row);
      case (table_number)
        TABLE_WEIGHTS:
          for (int factor = 0; factor < FACTORS; factor++)
            weight[row][factor] = int'(sign_extend(stage[factor], 16));
        TABLE_LOADINGS:
          for (int factor = 0; factor < FACTORS; factor++)
            loading[row][factor] = int'(sign_extend(stage[factor], 16));
        TABLE_SCALES: begin
          reciprocal[row] = stage[0];
          inverse_volatility[row] = stage[1];
          tick_enable[row] = stage[2][0];
          trigger_enable[row] = stage[2][1];
        end
        TABLE_STATE: begin
          last_price[row] = longint'(stage[0]) | (longint'(stage[1]) << 16);
          cumulative[row] = int'(sign_extend(stage[2], 16));
          symbol_ticks[row] = stage[3];
          state_unknown[row] = 0;
        end
        default: return 1;
      endcase
      return 0;
    endfunction

    function bit table_row_read(int table_number, int row);
      case (table_number)
        TABLE_WEIGHTS:
          for (int factor = 0; factor < FACTORS; factor++)
            stage[factor] = weight[row][factor] & 'hFFFF;
        TABLE_LOADINGS:
          for (int factor = 0; factor < FACTORS; factor++)
            stage[factor] = loading[row][factor] & 'hFFFF;
        TABLE_SCALES: begin
          stage[0] = reciprocal[row];
          stage[1] = inverse_volatility[row];
          stage[2] = {trigger_enable[row], tick_enable[row]};
        end
        TABLE_STATE: begin
          if (state_unknown[row])
            problems.push_back($sformatf("price state row %0d read back while unknown", row));
          stage[0] = int'(last_price[row] & 'hFFFF);
          stage[1] = int'((last_price[row] >> 16) & 'hFFFF);
          stage[2] = cumulative[row] & 'hFFFF;
          stage[3] = symbol_ticks[row];
        end
        default: return 1;
      endcase
      return 0;
    endfunction

    // one ring access executed in the core; returns refused, and a command
    // whose slot is left to the handshake
    function bit access(bit write, int address, int data, longint cycle, output int command);
      bit refused;
      bit stopped;
      int factor;
      command = COMMAND_NONE;
      refused = 0;
      stopped = state == STATE_STOPPED;
      data = data & 'hFFFF;

      if (!write) begin
        refused = readable_index(address) < 0;
      end else begin
        case (address)
          ADDR_CONTROL: begin
            if (data[0] && data[1])
              refused = 1;
            else if (data[3] && !stopped)
              refused = 1;
            else begin
              if (data[3])
                foreach (accumulator[index])
                  accumulator[index] = 0;
              if (data[2]) begin
                if (stopped)
                  credit = FULL_CREDIT;
                else if (state == STATE_RUNNING)
                  command = COMMAND_FULL_PASS;
                else
                  problems.push_back("full pass while stopping is not specified");
              end
              if (data[0]) begin
                if (stopped)
                  command = COMMAND_START;
                else if (state == STATE_STOPPING)
                  problems.push_back("start while stopping is not specified");
              end
              if (data[1] && state == STATE_RUNNING) begin
                if (command != COMMAND_NONE)
                  problems.push_back("stop together with full pass is not modelled");
                command = COMMAND_STOP;
              end
              if (data[4]) begin
                if (stopped && command == COMMAND_NONE)
                  load_thresholds();
                else
                  command = command | COMMAND_LOAD;
              end
            end
          end
          ADDR_SWEEP_CREDIT: begin
            if (!stopped || data[1:0] == 3)
              refused = 1;
            else
              sweep_credit = data[1:0];
          end
          ADDR_UPPER: begin
            if (!stopped)
              refused = 1;
            else
              upper = int'(sign_extend(data, 16));
          end
          ADDR_LOWER: begin
            if (!stopped)
              refused = 1;
            else
              lower = int'(sign_extend(data, 16));
          end
          ADDR_TABLE_WRITE: begin
            if (!stopped || data[15:12] > 3)
              refused = 1;
            else
              void'(table_row_write(data[15:12], data[7:0]));
          end
          ADDR_TABLE_READ: begin
            if (!stopped || data[15:12] > 3)
              refused = 1;
            else
              void'(table_row_read(data[15:12], data[7:0]));
          end
          ADDR_ACC_WRITE: begin
            factor = data[3:0];
            if (!stopped || factor > 11)
              refused = 1;
            else
              accumulator[factor] = sign_extend(longint'(stage[0]) | (longint'(stage[1]) << 16) |
                                                (longint'(stage[2] & 'hFF) << 32), 40);
          end
          ADDR_ACC_READ: begin
            factor = data[3:0];
            if (!stopped || factor > 11)
              refused = 1;
            else begin
              stage[0] = int'(accumulator[factor] & 'hFFFF);
              stage[1] = int'((accumulator[factor] >>> 16) & 'hFFFF);
              stage[2] = int'((accumulator[factor] >>> 32) & 'hFFFF);
            end
          end
          default: begin
            if (address >= ADDR_STAGE && address < ADDR_STAGE + FACTORS)
              stage[address - ADDR_STAGE] = data;
            else
              refused = 1;
          end
        endcase
      end
      note_all(cycle);
      return refused;
    endfunction

  endclass

endpackage
