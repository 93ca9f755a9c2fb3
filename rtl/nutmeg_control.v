module nutmeg_control (
  input          clk,
  input          rst_n,
  input          scan_en,

  output         reset,
  output         reset_done,
  output         write_allow,

  input          access_ahead,
  input          access,
  input          access_write,
  input  [15:0]  access_address,
  input  [15:0]  access_data,
  output         access_done,
  output         access_refused,
  output [15:0]  access_read_data,

  output         running,
  output         front_enable,
  input          busy,
  output         start,
  output         full_pass,
  output [1:0]   sweep_credit,
  output [15:0]  upper_threshold,
  output [15:0]  lower_threshold,
  input  [8:0]   credit,
  input  [7:0]   sweep_member,

  input          tick_rejected,
  input          tick_disabled,
  input          tick_processed,
  input          token_commit,
  input          trigger_sent,
  input  [31:0]  last_seq,

  output [3:0]   table_access_next,
  output         table_write_next,
  output         table_bank_next,
  output [3:0]   table_access,
  output         table_write,
  output [7:0]   table_row,
  output [191:0] staging,
  input  [191:0] weight_read_data,
  input  [191:0] loading_read_data,
  input  [33:0]  scale_read_data,
  input  [63:0]  state_read_data_even,
  input  [63:0]  state_read_data_odd,

  output         accumulator_access_next,
  output         accumulator_write,
  output         accumulator_clear,
  output [11:0]  accumulator_factor,
  output [39:0]  accumulator_write_data,
  input  [479:0] accumulators
);

  localparam STOPPED = 2'd0;
  localparam RUNNING = 2'd1;
  localparam STOPPING = 2'd2;

  // reset register
  reg reset_q;
  reg reset_done_q;

  always @(posedge clk) begin
    reset_q <= ~rst_n;
    reset_done_q <= ~reset_q;
  end

  assign reset = reset_q;
  assign reset_done = reset_done_q;
  assign write_allow = rst_n & ~reset_q;

  // address match on the frame that the bridge holds
  wire match_control = access_address == 16'h0000;
  wire match_status = access_address == 16'h0001;
  wire match_sweep_credit = access_address == 16'h0002;
  wire match_upper = access_address == 16'h0003;
  wire match_lower = access_address == 16'h0004;
  wire match_credit = access_address == 16'h0005;
  wire match_member = access_address == 16'h0006;
  wire match_tick_count = access_address == 16'h0008;
  wire match_drop_count = access_address == 16'h0009;
  wire match_trigger_count = access_address == 16'h000a;
  wire match_sweep_count = access_address == 16'h000b;
  wire match_seq_low = access_address == 16'h000c;
  wire match_seq_high = access_address == 16'h000d;
  wire match_stage = (access_address[15:4] == 12'h001) & (access_address[3:0] < 4'd12);
  wire match_table_write = access_address == 16'h0020;
  wire match_table_read = access_address == 16'h0021;
  wire match_acc_write = access_address == 16'h0022;
  wire match_acc_read = access_address == 16'h0023;

  wire match_setting = match_sweep_credit | match_upper | match_lower;
  wire match_table = match_table_write | match_table_read;
  wire match_accumulator = match_acc_write | match_acc_read;

  wire readable = match_status | match_setting | match_credit | match_member | match_tick_count |
                  match_drop_count | match_trigger_count | match_sweep_count | match_seq_low |
                  match_seq_high | match_stage;
  wire writable = match_control | match_setting | match_stage | match_table | match_accumulator;

  // refusal terms of the frame alone
  wire bad_control = match_control & access_data[0] & access_data[1];
  wire bad_credit = match_sweep_credit & (access_data[1:0] == 2'd3);
  wire bad_table = match_table & (access_data[15:12] > 4'd3);
  wire bad_factor = match_accumulator & (access_data[3:0] > 4'd11);
  wire refused_write = ~writable | bad_control | bad_credit | bad_table | bad_factor;
  wire stopped_only_write = match_setting | match_table | match_accumulator | (match_control & access_data[3]);

  // decode registers, loaded in the access cycle
  // Ring fields reach only these registers and the write data, so that
  // neither a compare nor a data select sits between the captured frame and
  // the registers that the access writes.
  reg decode_enable;

  always @(posedge clk) begin
    decode_enable <= reset_q | access_ahead;
  end

  wire clk_decode;

  nutmeg_clock_gate u_gate_decode (
    .clk       (clk),
    .enable    (decode_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_decode)
  );

  reg        select_control;
  reg        select_status;
  reg        select_sweep_credit;
  reg        select_upper;
  reg        select_lower;
  reg        select_credit;
  reg        select_member;
  reg        select_tick_count;
  reg        select_drop_count;
  reg        select_trigger_count;
  reg        select_sweep_count;
  reg        select_seq_low;
  reg        select_seq_high;
  reg        select_stage;
  reg        select_table_write;
  reg        select_table_read;
  reg        select_acc_write;
  reg        select_acc_read;
  reg        write_q;
  reg        frame_refused;
  reg        stopped_only;
  reg        command_start;
  reg        command_stop;
  reg        command_full_pass;
  reg        command_clear;
  reg        command_load;
  reg [11:0] stage_select;
  reg [11:0] factor_select;
  reg [3:0]  table_select;
  reg [7:0]  table_row_q;
  reg        table_bank_q;

  integer index;

  always @(posedge clk_decode) begin
    select_control <= match_control;
    select_status <= match_status;
    select_sweep_credit <= match_sweep_credit;
    select_upper <= match_upper;
    select_lower <= match_lower;
    select_credit <= match_credit;
    select_member <= match_member;
    select_tick_count <= match_tick_count;
    select_drop_count <= match_drop_count;
    select_trigger_count <= match_trigger_count;
    select_sweep_count <= match_sweep_count;
    select_seq_low <= match_seq_low;
    select_seq_high <= match_seq_high;
    select_stage <= match_stage;
    select_table_write <= match_table_write;
    select_table_read <= match_table_read;
    select_acc_write <= match_acc_write;
    select_acc_read <= match_acc_read;
    write_q <= access_write;
    frame_refused <= access_write ? refused_write : ~readable;
    stopped_only <= access_write & stopped_only_write;
    command_start <= access_data[0];
    command_stop <= access_data[1];
    command_full_pass <= access_data[2];
    command_clear <= access_data[3];
    command_load <= access_data[4];
    for (index = 0; index < 12; index = index + 1) begin
      stage_select[index] <= match_stage & (access_address[3:0] == index[3:0]);
      factor_select[index] <= access_data[3:0] == index[3:0];
    end
    for (index = 0; index < 4; index = index + 1) begin
      table_select[index] <= access_data[13:12] == index[1:0];
    end
    table_row_q <= access_data[7:0];
    table_bank_q <= access_data[0];
  end

  wire select_setting = select_sweep_credit | select_upper | select_lower;
  wire select_table = select_table_write | select_table_read;

  // access steps: decode at +1, decision at +2, registers and tables at +3,
  // table and accumulator reads into staging at +4, done
  reg step1;
  reg step2;
  reg step3;
  reg step4;
  reg refused_q;

  always @(posedge clk) begin
    if (reset_q) begin
      step1 <= 1'b0;
      step2 <= 1'b0;
      step3 <= 1'b0;
      step4 <= 1'b0;
    end else begin
      step1 <= access;
      step2 <= step1;
      step3 <= step2;
      step4 <= step3;
    end
  end

  // decision: the engine state term is taken here, at the decision edge
  reg  [1:0] state;
  wire       stopped = state == STOPPED;

  wire refused_next = frame_refused | (stopped_only & ~stopped);
  wire accept_next = step1 & ~refused_next;
  wire accept_write_next = accept_next & write_q;

  always @(posedge clk) begin
    if (step1) begin
      refused_q <= refused_next;
    end
  end

  // accepted writes, decided once and applied from flops
  reg apply_control;
  reg apply_stage;
  reg apply_setting;
  reg apply_acc_write;
  reg apply_acc_read;
  reg apply_acc_read_late;
  reg apply_table_read;
  reg apply_table_read_late;

  always @(posedge clk) begin
    if (reset_q) begin
      apply_control <= 1'b0;
      apply_stage <= 1'b0;
      apply_setting <= 1'b0;
      apply_acc_write <= 1'b0;
      apply_acc_read <= 1'b0;
      apply_acc_read_late <= 1'b0;
      apply_table_read <= 1'b0;
      apply_table_read_late <= 1'b0;
    end else begin
      apply_control <= accept_write_next & select_control;
      apply_stage <= accept_write_next & select_stage;
      apply_setting <= accept_write_next & select_setting;
      apply_acc_write <= accept_write_next & select_acc_write;
      apply_acc_read <= accept_write_next & select_acc_read;
      apply_acc_read_late <= apply_acc_read;
      apply_table_read <= accept_write_next & select_table_read;
      apply_table_read_late <= apply_table_read;
    end
  end

  assign access_done = step4;
  assign access_refused = refused_q;

  // table and accumulator requests, with row, direction and bank from the decode registers
  reg [3:0] table_access_q;

  assign table_access_next = {4{accept_write_next & select_table}} & table_select;
  assign table_write_next = select_table_write;
  assign table_bank_next = table_bank_q;

  always @(posedge clk) begin
    if (reset_q) begin
      table_access_q <= 4'd0;
    end else begin
      table_access_q <= table_access_next;
    end
  end

  assign table_access = table_access_q;
  assign table_write = select_table_write;
  assign table_row = table_row_q;

  assign accumulator_access_next = accept_write_next & (select_acc_write | (select_control & command_clear));
  assign accumulator_write = apply_acc_write;
  assign accumulator_clear = apply_control & command_clear;
  assign accumulator_factor = factor_select;

  // engine state
  wire apply_start = apply_control & command_start;
  wire apply_stop = apply_control & command_stop;

  reg [1:0] state_next;

  always @(*) begin
    state_next = state;
    if (apply_start) begin
      state_next = RUNNING;
    end else if (apply_stop && state == RUNNING) begin
      state_next = STOPPING;
    end else if (state == STOPPING && !busy) begin
      state_next = STOPPED;
    end
  end

  reg running_q;
  reg front_enable_q;

  always @(posedge clk) begin
    if (reset_q) begin
      state <= STOPPED;
      running_q <= 1'b0;
    end else begin
      state <= state_next;
      running_q <= state_next == RUNNING;
    end
  end

  always @(posedge clk) begin
    front_enable_q <= reset_q | (state_next == RUNNING);
  end

  assign running = running_q;
  assign front_enable = front_enable_q;
  assign start = apply_start & (state != RUNNING);

  // ECO 1: load thresholds, decoded under the accepted write as clear is.
  // It takes effect at the edge of the write's start or stop, in every state.
  wire apply_load = apply_control & command_load;
  assign full_pass = apply_control & command_full_pass;

  // clock-gate enables
  reg setting_enable;
  reg staging_enable;
  reg response_enable;
  reg tick_count_enable;
  reg drop_count_enable;
  reg trigger_count_enable;
  reg sweep_count_enable;

  wire staging_next = (accept_write_next & (select_stage | select_acc_read)) | apply_table_read | apply_acc_read;

  always @(posedge clk) begin
    setting_enable <= reset_q | (accept_write_next & (select_setting | (select_control & command_load)));
    staging_enable <= reset_q | staging_next;
    response_enable <= reset_q | step1;
    tick_count_enable <= reset_q | tick_processed;
    drop_count_enable <= reset_q | tick_rejected | tick_disabled;
    trigger_count_enable <= reset_q | trigger_sent;
    sweep_count_enable <= reset_q | token_commit;
  end

  wire clk_setting;
  wire clk_staging;
  wire clk_response;
  wire clk_tick_count;
  wire clk_drop_count;
  wire clk_trigger_count;
  wire clk_sweep_count;

  nutmeg_clock_gate u_gate_setting (
    .clk       (clk),
    .enable    (setting_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_setting)
  );

  nutmeg_clock_gate u_gate_staging (
    .clk       (clk),
    .enable    (staging_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_staging)
  );

  nutmeg_clock_gate u_gate_response (
    .clk       (clk),
    .enable    (response_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_response)
  );

  nutmeg_clock_gate u_gate_tick_count (
    .clk       (clk),
    .enable    (tick_count_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_tick_count)
  );

  nutmeg_clock_gate u_gate_drop_count (
    .clk       (clk),
    .enable    (drop_count_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_drop_count)
  );

  nutmeg_clock_gate u_gate_trigger_count (
    .clk       (clk),
    .enable    (trigger_count_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_trigger_count)
  );

  nutmeg_clock_gate u_gate_sweep_count (
    .clk       (clk),
    .enable    (sweep_count_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_sweep_count)
  );

  // thresholds and sweep credit
  reg [1:0]  sweep_credit_q;
  reg [15:0] upper_q;
  reg [15:0] lower_q;
  reg [191:0] staging_q;

  // A load writes both thresholds at one edge: STAGE0 into UPPER and STAGE1
  // into LOWER. Reset stays first.
  wire        upper_write = (apply_setting & select_upper) | apply_load;
  wire        lower_write = (apply_setting & select_lower) | apply_load;
  wire [15:0] upper_data = apply_load ? staging_q[15:0] : access_data;
  wire [15:0] lower_data = apply_load ? staging_q[31:16] : access_data;

  always @(posedge clk_setting) begin
    if (reset_q) begin
      sweep_credit_q <= 2'd2;
      upper_q <= 16'h7fff;
      lower_q <= 16'h8000;
    end else begin
      if (apply_setting & select_sweep_credit) begin
        sweep_credit_q <= access_data[1:0];
      end
      if (upper_write) begin
        upper_q <= upper_data;
      end
      if (lower_write) begin
        lower_q <= lower_data;
      end
    end
  end

  assign sweep_credit = sweep_credit_q;
  assign upper_threshold = upper_q;
  assign lower_threshold = lower_q;

  // counters, one cycle behind their events
  reg        tick_event;
  reg [1:0]  drop_events;
  reg        trigger_event;
  reg        sweep_event;
  reg [15:0] tick_count;
  reg [15:0] drop_count;
  reg [15:0] trigger_count;
  reg [15:0] sweep_count;

  always @(posedge clk) begin
    if (reset_q) begin
      tick_event <= 1'b0;
      drop_events <= 2'd0;
      trigger_event <= 1'b0;
      sweep_event <= 1'b0;
    end else begin
      tick_event <= tick_processed;
      drop_events <= {1'b0, tick_rejected} + {1'b0, tick_disabled};
      trigger_event <= trigger_sent;
      sweep_event <= token_commit;
    end
  end

  always @(posedge clk_tick_count) begin
    if (reset_q) begin
      tick_count <= 16'd0;
    end else if (tick_event) begin
      tick_count <= tick_count + 16'd1;
    end
  end

  always @(posedge clk_drop_count) begin
    if (reset_q) begin
      drop_count <= 16'd0;
    end else begin
      drop_count <= drop_count + {14'd0, drop_events};
    end
  end

  always @(posedge clk_trigger_count) begin
    if (reset_q) begin
      trigger_count <= 16'd0;
    end else if (trigger_event) begin
      trigger_count <= trigger_count + 16'd1;
    end
  end

  always @(posedge clk_sweep_count) begin
    if (reset_q) begin
      sweep_count <= 16'd0;
    end else if (sweep_event) begin
      sweep_count <= sweep_count + 16'd1;
    end
  end

  // accumulator read, registered before it enters the staging row
  reg [39:0] accumulator_selected;
  integer    factor;

  always @(*) begin
    accumulator_selected = 40'd0;
    for (factor = 0; factor < 12; factor = factor + 1) begin
      if (factor_select[factor]) begin
        accumulator_selected = accumulator_selected | accumulators[40*factor +: 40];
      end
    end
  end

  reg [39:0] accumulator_read;

  always @(posedge clk_staging) begin
    if (apply_acc_read) begin
      accumulator_read <= accumulator_selected;
    end
  end

  // staging row, declared with the thresholds that a load copies from it
  wire [63:0] state_read_data = table_bank_q ? state_read_data_odd : state_read_data_even;
  integer     word;

  always @(posedge clk_staging) begin
    if (reset_q) begin
      staging_q <= 192'd0;
    end else if (apply_stage) begin
      for (word = 0; word < 12; word = word + 1) begin
        if (stage_select[word]) begin
          staging_q[16*word +: 16] <= access_data;
        end
      end
    end else if (apply_acc_read_late) begin
      staging_q[47:0] <= {{8{accumulator_read[39]}}, accumulator_read};
    end else if (apply_table_read_late) begin
      if (table_select[0]) begin
        staging_q <= weight_read_data;
      end
      if (table_select[1]) begin
        staging_q <= loading_read_data;
      end
      if (table_select[2]) begin
        staging_q[47:0] <= {14'd0, scale_read_data};
      end
      if (table_select[3]) begin
        staging_q[63:0] <= state_read_data;
      end
    end
  end

  assign staging = staging_q;
  assign accumulator_write_data = staging_q[39:0];

  // read data, an OR of the one-hot selects
  reg [15:0] read_value;
  integer    read_word;

  always @(*) begin
    read_value = 16'd0;
    if (select_status) begin
      read_value = read_value | {14'd0, state};
    end
    if (select_sweep_credit) begin
      read_value = read_value | {14'd0, sweep_credit_q};
    end
    if (select_upper) begin
      read_value = read_value | upper_q;
    end
    if (select_lower) begin
      read_value = read_value | lower_q;
    end
    if (select_credit) begin
      read_value = read_value | {7'd0, credit};
    end
    if (select_member) begin
      read_value = read_value | {8'd0, sweep_member};
    end
    if (select_tick_count) begin
      read_value = read_value | tick_count;
    end
    if (select_drop_count) begin
      read_value = read_value | drop_count;
    end
    if (select_trigger_count) begin
      read_value = read_value | trigger_count;
    end
    if (select_sweep_count) begin
      read_value = read_value | sweep_count;
    end
    if (select_seq_low) begin
      read_value = read_value | last_seq[15:0];
    end
    if (select_seq_high) begin
      read_value = read_value | last_seq[31:16];
    end
    for (read_word = 0; read_word < 12; read_word = read_word + 1) begin
      if (stage_select[read_word]) begin
        read_value = read_value | staging_q[16*read_word +: 16];
      end
    end
  end

  reg [15:0] read_data_q;

  always @(posedge clk_response) begin
    if (reset_q) begin
      read_data_q <= 16'd0;
    end else if (step2) begin
      read_data_q <= read_value;
    end
  end

  assign access_read_data = read_data_q;

endmodule
