module nutmeg_slot_scheduler #(
  parameter GROUPS = 2
) (
  input        clk,
  input        reset,
  input        scan_en,
  input        running,
  input        tick_live,
  input  [1:0] sweep_credit,
  input        full_pass,
  input        start,
  output       tick_accept,
  output       tick_rejected,
  output       token_issue,
  output       token_commit,
  output [8:0] credit,
  output [7:0] sweep_member
);

  localparam QUIET_SLOTS = 8 * GROUPS;

  // accepted ticks and issued tokens of the previous GROUPS - 1 slots, newest in bit 0
  reg [GROUPS-2:0] tick_history;
  reg [GROUPS-2:0] token_history;
  reg [8:0]        credit_q;
  reg [5:0]        quiet_count;
  reg              refill_armed;
  reg [7:0]        member;

  wire recent_tick = |tick_history;
  wire recent_token = |token_history;

  assign tick_accept = tick_live & running & ~recent_tick;
  assign tick_rejected = tick_live & ~tick_accept;
  assign token_issue = running & ~tick_accept & ~recent_tick & ~recent_token & (credit_q != 9'd0);

  // the oldest token commits unless a tick has taken part of its slot
  generate
    if (GROUPS > 2) begin : long_slot
      assign token_commit = token_history[GROUPS-2] & ~tick_accept & ~(|tick_history[GROUPS-3:0]);
    end else begin : short_slot
      assign token_commit = token_history[GROUPS-2] & ~tick_accept;
    end
  endgenerate

  wire [GROUPS-2:0] tick_shift;
  wire [GROUPS-2:0] token_shift;

  generate
    if (GROUPS > 2) begin : long_history
      assign tick_shift = {tick_history[GROUPS-3:0], tick_accept};
      assign token_shift = {token_history[GROUPS-3:0], token_issue};
    end else begin : short_history
      assign tick_shift = tick_accept;
      assign token_shift = token_issue;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      tick_history <= {(GROUPS-1){1'b0}};
      token_history <= {(GROUPS-1){1'b0}};
    end else begin
      tick_history <= tick_shift;
      token_history <= token_shift;
    end
  end

  // quiet refill
  wire quiet_reached = running & ~tick_accept & (quiet_count == QUIET_SLOTS[5:0] - 6'd1);
  wire refill = quiet_reached & refill_armed;

  always @(posedge clk) begin
    if (reset) begin
      quiet_count <= 6'd0;
    end else if (start) begin
      quiet_count <= 6'd0;
    end else if (running) begin
      if (tick_accept) begin
        quiet_count <= 6'd0;
      end else if (quiet_count != QUIET_SLOTS[5:0]) begin
        quiet_count <= quiet_count + 6'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      refill_armed <= 1'b0;
    end else if (tick_accept) begin
      refill_armed <= 1'b1;
    end else if (refill) begin
      refill_armed <= 1'b0;
    end
  end

  // sweep credit, saturating at a full pass
  wire [9:0] credit_added = {1'b0, credit_q} + {8'd0, sweep_credit};

  always @(posedge clk) begin
    if (reset) begin
      credit_q <= 9'd0;
    end else if (full_pass | refill) begin
      credit_q <= 9'd256;
    end else if (token_commit) begin
      credit_q <= credit_q - 9'd1;
    end else if (tick_accept) begin
      credit_q <= (credit_added > 10'd256) ? 9'd256 : credit_added[8:0];
    end
  end

  // the member can only advance one slot after a token reaches the commit position
  reg  member_enable;
  wire clk_member;

  always @(posedge clk) begin
    member_enable <= reset | token_shift[GROUPS-2];
  end

  nutmeg_clock_gate u_gate_member (
    .clk       (clk),
    .enable    (member_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_member)
  );

  always @(posedge clk_member) begin
    if (reset) begin
      member <= 8'd0;
    end else if (token_commit) begin
      member <= member + 8'd1;
    end
  end

  assign credit = credit_q;
  assign sweep_member = member;

endmodule
