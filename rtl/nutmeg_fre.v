module nutmeg_fre #(
  parameter LANES = 6
) (
  input         clk,
  input         rst_n,
  input         tick_valid,
  input  [7:0]  tick_symbol,
  input  [31:0] tick_price,
  input  [31:0] tick_seq,
  input         ring_clk,
  input         ring_rst_n,
  input         ring_in_valid,
  input  [15:0] ring_in_data,
  input         scan_en,
  input  [7:0]  scan_in,
  output        trig_valid,
  output [7:0]  trig_symbol,
  output [15:0] trig_zscore,
  output [31:0] trig_seq,
  output        trig_source,
  output        ring_out_valid,
  output [15:0] ring_out_data,
  output [7:0]  scan_out
);

  localparam GROUPS = 12 / LANES;

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  // register ring and its crossing
  wire        request;
  wire [32:0] request_payload;
  wire        acknowledge;
  wire [16:0] response_payload;
  wire        access_ahead;
  wire        access;
  wire        access_write;
  wire [15:0] access_address;
  wire [15:0] access_data;
  wire        access_done;
  wire        access_refused;
  wire [15:0] access_read_data;
  wire        reset;

  nutmeg_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .request          (request),
    .request_payload  (request_payload),
    .acknowledge      (acknowledge),
    .response_payload (response_payload)
  );

  nutmeg_ring_bridge u_bridge (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .request          (request),
    .request_payload  (request_payload),
    .acknowledge      (acknowledge),
    .response_payload (response_payload),
    .access_ahead     (access_ahead),
    .access           (access),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_refused   (access_refused),
    .access_read_data (access_read_data)
  );

  // control
  wire         reset_done;
  wire         write_allow;
  wire         running;
  wire         front_enable;
  wire         busy;
  wire         start;
  wire         full_pass;
  wire [1:0]   sweep_credit;
  wire [15:0]  upper_threshold;
  wire [15:0]  lower_threshold;
  wire [8:0]   credit;
  wire [7:0]   sweep_member;
  wire         tick_rejected;
  wire         tick_disabled;
  wire         tick_processed;
  wire         token_commit;
  wire [31:0]  last_seq;
  wire [3:0]   table_access_next;
  wire         table_write_next;
  wire         table_bank_next;
  wire [3:0]   table_access;
  wire         table_write;
  wire [7:0]   table_row;
  wire [191:0] staging;
  wire [191:0] weight_by_factor;
  wire [191:0] loading_by_factor;
  wire [33:0]  scale_read_data;
  wire [63:0]  state_read_data_even;
  wire [63:0]  state_read_data_odd;
  wire         accumulator_access_next;
  wire         accumulator_write;
  wire         accumulator_clear;
  wire [11:0]  accumulator_factor;
  wire [39:0]  accumulator_write_data;
  wire [479:0] accumulator_by_factor;

  nutmeg_control u_control (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .reset                   (reset),
    .reset_done              (reset_done),
    .write_allow             (write_allow),
    .access_ahead            (access_ahead),
    .access                  (access),
    .access_write            (access_write),
    .access_address          (access_address),
    .access_data             (access_data),
    .access_done             (access_done),
    .access_refused          (access_refused),
    .access_read_data        (access_read_data),
    .running                 (running),
    .front_enable            (front_enable),
    .busy                    (busy),
    .start                   (start),
    .full_pass               (full_pass),
    .sweep_credit            (sweep_credit),
    .upper_threshold         (upper_threshold),
    .lower_threshold         (lower_threshold),
    .credit                  (credit),
    .sweep_member            (sweep_member),
    .tick_rejected           (tick_rejected),
    .tick_disabled           (tick_disabled),
    .tick_processed          (tick_processed),
    .token_commit            (token_commit),
    .trigger_sent            (trig_valid),
    .last_seq                (last_seq),
    .table_access_next       (table_access_next),
    .table_write_next        (table_write_next),
    .table_bank_next         (table_bank_next),
    .table_access            (table_access),
    .table_write             (table_write),
    .table_row               (table_row),
    .staging                 (staging),
    .weight_read_data        (weight_by_factor),
    .loading_read_data       (loading_by_factor),
    .scale_read_data         (scale_read_data),
    .state_read_data_even    (state_read_data_even),
    .state_read_data_odd     (state_read_data_odd),
    .accumulator_access_next (accumulator_access_next),
    .accumulator_write       (accumulator_write),
    .accumulator_clear       (accumulator_clear),
    .accumulator_factor      (accumulator_factor),
    .accumulator_write_data  (accumulator_write_data),
    .accumulators            (accumulator_by_factor)
  );

  // slot scheduler
  wire       tick_live;
  wire       tick_accept;
  wire       token_issue;

  nutmeg_slot_scheduler #(
    .GROUPS (GROUPS)
  ) u_scheduler (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .running       (running),
    .tick_live     (tick_live),
    .sweep_credit  (sweep_credit),
    .full_pass     (full_pass),
    .start         (start),
    .tick_accept   (tick_accept),
    .tick_rejected (tick_rejected),
    .token_issue   (token_issue),
    .token_commit  (token_commit),
    .credit        (credit),
    .sweep_member  (sweep_member)
  );

  // tick unit and its memories
  wire        state_read_clock_enable_even;
  wire        state_read_clock_enable_odd;
  wire        state_read_even;
  wire        state_read_odd;
  wire [6:0]  state_read_address;
  wire        state_write_clock_enable_even;
  wire        state_write_clock_enable_odd;
  wire        state_write_even;
  wire        state_write_odd;
  wire [6:0]  state_write_address;
  wire [63:0] state_write_data;
  wire        scale_clock_enable;
  wire        scale_enable;
  wire        scale_write;
  wire [7:0]  scale_address;
  wire [33:0] scale_write_data;
  wire        processed5;
  wire        processed6;
  wire        processed7;
  wire [7:0]  symbol6;
  wire [15:0] return7;
  wire        valid7;
  wire        valid8;
  wire        token8;
  wire [7:0]  symbol8;
  wire [31:0] tag8;
  wire [15:0] inverse_volatility8;
  wire        trigger_enable8;
  wire [15:0] cumulative8;
  wire        tick_busy;

  nutmeg_tick_unit #(
    .GROUPS (GROUPS)
  ) u_tick (
    .clk                           (clk),
    .reset                         (reset),
    .reset_done                    (reset_done),
    .write_allow                   (write_allow),
    .scan_en                       (scan_en),
    .tick_valid                    (tick_valid),
    .tick_symbol                   (tick_symbol),
    .tick_price                    (tick_price),
    .tick_seq                      (tick_seq),
    .tick_live                     (tick_live),
    .tick_accept                   (tick_accept),
    .token_issue                   (token_issue),
    .token_member                  (sweep_member),
    .front_enable                  (front_enable),
    .scale_access_next             (table_access_next[2]),
    .state_access_next             (table_access_next[3]),
    .table_write_next              (table_write_next),
    .table_bank_next               (table_bank_next),
    .scale_access                  (table_access[2]),
    .state_access                  (table_access[3]),
    .table_write                   (table_write),
    .table_row                     (table_row),
    .table_data                    (staging[63:0]),
    .state_read_clock_enable_even  (state_read_clock_enable_even),
    .state_read_clock_enable_odd   (state_read_clock_enable_odd),
    .state_read_even               (state_read_even),
    .state_read_odd                (state_read_odd),
    .state_read_address            (state_read_address),
    .state_read_data_even          (state_read_data_even),
    .state_read_data_odd           (state_read_data_odd),
    .state_write_clock_enable_even (state_write_clock_enable_even),
    .state_write_clock_enable_odd  (state_write_clock_enable_odd),
    .state_write_even              (state_write_even),
    .state_write_odd               (state_write_odd),
    .state_write_address           (state_write_address),
    .state_write_data              (state_write_data),
    .scale_clock_enable            (scale_clock_enable),
    .scale_enable                  (scale_enable),
    .scale_write                   (scale_write),
    .scale_address                 (scale_address),
    .scale_write_data              (scale_write_data),
    .scale_read_data               (scale_read_data),
    .processed5                    (processed5),
    .processed6                    (processed6),
    .processed7                    (processed7),
    .symbol6                       (symbol6),
    .return7                       (return7),
    .valid7                        (valid7),
    .valid8                        (valid8),
    .token8                        (token8),
    .symbol8                       (symbol8),
    .tag8                          (tag8),
    .inverse_volatility8           (inverse_volatility8),
    .trigger_enable8               (trigger_enable8),
    .cumulative8                   (cumulative8),
    .tick_processed                (tick_processed),
    .tick_disabled                 (tick_disabled),
    .last_seq                      (last_seq),
    .busy                          (tick_busy)
  );

  nutmeg_regfile_128x64 u_state_even (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_clock_enable  (state_read_clock_enable_even),
    .read_enable        (state_read_even),
    .read_address       (state_read_address),
    .read_data          (state_read_data_even),
    .write_clock_enable (state_write_clock_enable_even),
    .write_enable       (state_write_even),
    .write_address      (state_write_address),
    .write_data         (state_write_data)
  );

  nutmeg_regfile_128x64 u_state_odd (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_clock_enable  (state_read_clock_enable_odd),
    .read_enable        (state_read_odd),
    .read_address       (state_read_address),
    .read_data          (state_read_data_odd),
    .write_clock_enable (state_write_clock_enable_odd),
    .write_enable       (state_write_odd),
    .write_address      (state_write_address),
    .write_data         (state_write_data)
  );

  nutmeg_sram_256x34 u_scale (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (scale_clock_enable),
    .enable       (scale_enable),
    .write        (scale_write),
    .address      (scale_address),
    .write_data   (scale_write_data),
    .read_data    (scale_read_data)
  );

  // projection unit and the weights
  wire              weight_clock_enable;
  wire              weight_enable;
  wire              weight_write;
  wire [7:0]        weight_address;
  wire [127:0]      weight_hi_read;
  wire [63:0]       weight_lo_read;
  wire [127:0]      weight_hi_write;
  wire [63:0]       weight_lo_write;
  wire [15:0]       return_value;
  wire              weight_operand_enable;
  wire [GROUPS-1:0] weight_select;
  wire              projection_enable;
  wire              projection_load;
  wire              product_enable;
  wire              product_load;
  wire [GROUPS-1:0] accumulator_enable;
  wire [GROUPS-1:0] accumulator_update;

  nutmeg_projection_unit #(
    .GROUPS (GROUPS)
  ) u_projection (
    .clk                     (clk),
    .reset                   (reset),
    .write_allow             (write_allow),
    .scan_en                 (scan_en),
    .processed5              (processed5),
    .processed6              (processed6),
    .processed7              (processed7),
    .symbol6                 (symbol6),
    .return7                 (return7),
    .table_access_next       (table_access_next[0]),
    .table_access            (table_access[0]),
    .table_write             (table_write),
    .table_row               (table_row),
    .accumulator_access_next (accumulator_access_next),
    .weight_clock_enable     (weight_clock_enable),
    .weight_enable           (weight_enable),
    .weight_write            (weight_write),
    .weight_address          (weight_address),
    .return_value            (return_value),
    .weight_operand_enable   (weight_operand_enable),
    .weight_select           (weight_select),
    .projection_enable       (projection_enable),
    .projection_load         (projection_load),
    .product_enable          (product_enable),
    .product_load            (product_load),
    .accumulator_enable      (accumulator_enable),
    .accumulator_update      (accumulator_update)
  );

  nutmeg_sram_256x128 u_weight_hi (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (weight_clock_enable),
    .enable       (weight_enable),
    .write        (weight_write),
    .address      (weight_address),
    .write_data   (weight_hi_write),
    .read_data    (weight_hi_read)
  );

  nutmeg_sram_256x64 u_weight_lo (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (weight_clock_enable),
    .enable       (weight_enable),
    .write        (weight_write),
    .address      (weight_address),
    .write_data   (weight_lo_write),
    .read_data    (weight_lo_read)
  );

  // residual unit and the loadings
  wire                  loading_clock_enable;
  wire                  loading_enable;
  wire                  loading_write;
  wire [7:0]            loading_address;
  wire [127:0]          loading_hi_read;
  wire [63:0]           loading_lo_read;
  wire [127:0]          loading_hi_write;
  wire [63:0]           loading_lo_write;
  wire                  snapshot_enable;
  wire                  snapshot_load;
  wire                  loading_operand_enable;
  wire [GROUPS-1:0]     loading_select;
  wire                  loading_product_enable;
  wire                  loading_product_load;
  wire                  lane_sum_enable;
  wire                  lane_sum_load;
  wire [34*LANES-1:0]   lane_sums;
  wire                  residual_valid_ahead;
  wire                  residual_valid;
  wire                  residual_token;
  wire [7:0]            residual_symbol;
  wire [31:0]           residual_tag;
  wire [15:0]           residual_inverse_volatility;
  wire                  residual_trigger_enable;
  wire [15:0]           residual;
  wire                  residual_busy;

  nutmeg_residual_unit #(
    .LANES  (LANES),
    .GROUPS (GROUPS)
  ) u_residual (
    .clk                         (clk),
    .reset                       (reset),
    .write_allow                 (write_allow),
    .scan_en                     (scan_en),
    .valid7                      (valid7),
    .valid8                      (valid8),
    .token8                      (token8),
    .symbol8                     (symbol8),
    .tag8                        (tag8),
    .inverse_volatility8         (inverse_volatility8),
    .trigger_enable8             (trigger_enable8),
    .cumulative8                 (cumulative8),
    .table_access_next           (table_access_next[1]),
    .table_access                (table_access[1]),
    .table_write                 (table_write),
    .table_row                   (table_row),
    .loading_clock_enable        (loading_clock_enable),
    .loading_enable              (loading_enable),
    .loading_write               (loading_write),
    .loading_address             (loading_address),
    .snapshot_enable             (snapshot_enable),
    .snapshot_load               (snapshot_load),
    .loading_operand_enable      (loading_operand_enable),
    .loading_select              (loading_select),
    .loading_product_enable      (loading_product_enable),
    .loading_product_load        (loading_product_load),
    .lane_sum_enable             (lane_sum_enable),
    .lane_sum_load               (lane_sum_load),
    .lane_sums                   (lane_sums),
    .residual_valid_ahead        (residual_valid_ahead),
    .residual_valid              (residual_valid),
    .residual_token              (residual_token),
    .residual_symbol             (residual_symbol),
    .residual_tag                (residual_tag),
    .residual_inverse_volatility (residual_inverse_volatility),
    .residual_trigger_enable     (residual_trigger_enable),
    .residual                    (residual),
    .busy                        (residual_busy)
  );

  nutmeg_sram_256x128 u_loading_hi (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (loading_clock_enable),
    .enable       (loading_enable),
    .write        (loading_write),
    .address      (loading_address),
    .write_data   (loading_hi_write),
    .read_data    (loading_hi_read)
  );

  nutmeg_sram_256x64 u_loading_lo (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (loading_clock_enable),
    .enable       (loading_enable),
    .write        (loading_write),
    .address      (loading_address),
    .write_data   (loading_lo_write),
    .read_data    (loading_lo_read)
  );

  // table fields by factor. Lane 0 is the northmost slice, so the northmost lanes take their fields
  // from the north macros (u_weight_hi and u_loading_lo) and the rest from the south ones.
  genvar factor;
  generate
    for (factor = 0; factor < 12; factor = factor + 1) begin : field
      localparam ORDER = (factor % LANES) * GROUPS + factor / LANES;

      if (ORDER < 8) begin : weight_north
        assign weight_by_factor[16*factor +: 16] = weight_hi_read[16*ORDER +: 16];
        assign weight_hi_write[16*ORDER +: 16] = staging[16*factor +: 16];
      end else begin : weight_south
        assign weight_by_factor[16*factor +: 16] = weight_lo_read[16*(ORDER-8) +: 16];
        assign weight_lo_write[16*(ORDER-8) +: 16] = staging[16*factor +: 16];
      end

      if (ORDER < 4) begin : loading_north
        assign loading_by_factor[16*factor +: 16] = loading_lo_read[16*ORDER +: 16];
        assign loading_lo_write[16*ORDER +: 16] = staging[16*factor +: 16];
      end else begin : loading_south
        assign loading_by_factor[16*factor +: 16] = loading_hi_read[16*(ORDER-4) +: 16];
        assign loading_hi_write[16*(ORDER-4) +: 16] = staging[16*factor +: 16];
      end
    end
  endgenerate

  // factor slices
  genvar lane;
  genvar group;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : slice
      wire [16*GROUPS-1:0] weights;
      wire [16*GROUPS-1:0] loadings;
      wire [GROUPS-1:0]    accumulator_write_group;
      wire [40*GROUPS-1:0] accumulators;

      for (group = 0; group < GROUPS; group = group + 1) begin : owned
        localparam FACTOR = lane + group * LANES;

        assign weights[16*group +: 16] = weight_by_factor[16*FACTOR +: 16];
        assign loadings[16*group +: 16] = loading_by_factor[16*FACTOR +: 16];
        assign accumulator_write_group[group] = accumulator_write & accumulator_factor[FACTOR];
        assign accumulator_by_factor[40*FACTOR +: 40] = accumulators[40*group +: 40];
      end

      nutmeg_factor_slice #(
        .GROUPS (GROUPS)
      ) u_slice (
        .clk                    (clk),
        .reset                  (reset),
        .scan_en                (scan_en),
        .return_value           (return_value),
        .weights                (weights),
        .weight_enable          (weight_operand_enable),
        .weight_select          (weight_select),
        .projection_enable      (projection_enable),
        .projection_load        (projection_load),
        .product_enable         (product_enable),
        .product_load           (product_load),
        .accumulator_enable     (accumulator_enable),
        .accumulator_update     (accumulator_update),
        .accumulator_write      (accumulator_write_group),
        .accumulator_clear      (accumulator_clear),
        .accumulator_write_data (accumulator_write_data),
        .accumulators           (accumulators),
        .snapshot_enable        (snapshot_enable),
        .snapshot_load          (snapshot_load),
        .loadings               (loadings),
        .loading_enable         (loading_operand_enable),
        .loading_select         (loading_select),
        .loading_product_enable (loading_product_enable),
        .loading_product_load   (loading_product_load),
        .lane_sum_enable        (lane_sum_enable),
        .lane_sum_load          (lane_sum_load),
        .lane_sum               (lane_sums[34*lane +: 34])
      );
    end
  endgenerate

  // trigger unit
  wire trigger_busy;

  nutmeg_trigger_unit u_trigger (
    .clk                         (clk),
    .rst_n                       (rst_n),
    .reset                       (reset),
    .scan_en                     (scan_en),
    .residual_valid_ahead        (residual_valid_ahead),
    .residual_valid              (residual_valid),
    .residual_token              (residual_token),
    .residual_symbol             (residual_symbol),
    .residual_tag                (residual_tag),
    .residual_inverse_volatility (residual_inverse_volatility),
    .residual_trigger_enable     (residual_trigger_enable),
    .residual                    (residual),
    .upper_threshold             (upper_threshold),
    .lower_threshold             (lower_threshold),
    .trig_valid                  (trig_valid),
    .trig_symbol                 (trig_symbol),
    .trig_zscore                 (trig_zscore),
    .trig_seq                    (trig_seq),
    .trig_source                 (trig_source),
    .busy                        (trigger_busy)
  );

  assign busy = tick_busy | residual_busy | trigger_busy;

endmodule
