module nutmeg_ring_bridge (
  input         clk,
  input         reset,
  input         scan_en,
  input         request,
  input  [32:0] request_payload,
  output        acknowledge,
  output [16:0] response_payload,
  output        access_ahead,
  output        access,
  output        access_write,
  output [15:0] access_address,
  output [15:0] access_data,
  input         access_done,
  input         access_refused,
  input  [15:0] access_read_data
);

  // request synchronizer
  wire request_sync;
  reg  request_seen;

  nutmeg_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  always @(posedge clk) begin
    request_seen <= request_sync;
  end

  // holdoff after a core reset
  // a frame that the ring took before or during a core reset raises its
  // request up to two ring_clk cycles later, which can be after a short reset
  // has ended, so requests are refused for 31 cycles after reset
  wire      holdoff_clk;
  reg       holdoff_enable;
  reg [4:0] holdoff_count;
  wire      holdoff = holdoff_count != 5'd0;

  always @(posedge clk) begin
    holdoff_enable <= reset || (holdoff_count > 5'd1);
  end

  nutmeg_clock_gate u_holdoff_gate (
    .clk       (clk),
    .enable    (holdoff_enable),
    .scan_en   (scan_en),
    .gated_clk (holdoff_clk)
  );

  always @(posedge holdoff_clk) begin
    if (reset) begin
      holdoff_count <= 5'd31;
    end else begin
      holdoff_count <= holdoff_count - 5'd1;
    end
  end

  // handshake states
  reg starting;
  reg access_q;
  reg waiting;
  reg refusing;
  reg acknowledge_q;

  wire idle = !starting && !waiting && !refusing && !acknowledge_q;
  wire request_rise = request_sync && !request_seen;
  wire answer_ready = waiting && access_done;
  wire start_next = idle && request_rise && !holdoff;
  wire wait_next = starting || (waiting && !access_done);

  // a request that is already high when the states fall idle has been
  // pending across a core reset, and it is refused without an access so that
  // a reset never replays one
  wire refuse_next = idle && request_sync && (request_seen || holdoff);

  always @(posedge clk) begin
    if (reset) begin
      starting <= 1'b0;
      access_q <= 1'b0;
      waiting <= 1'b0;
      refusing <= 1'b0;
    end else begin
      starting <= start_next;
      access_q <= starting;
      waiting <= wait_next;
      refusing <= refuse_next;
    end
  end

  // a core reset keeps an acknowledge that the ring's request still holds
  // up, so the ring may be sampling its answer: the request is then not
  // refused a second time after the reset, and the answer stays as it is
  // until the ring has taken it and lowered the request
  always @(posedge clk) begin
    if (reset) begin
      acknowledge_q <= acknowledge_q && request_sync;
    end else if (answer_ready || refusing) begin
      acknowledge_q <= 1'b1;
    end else if (!request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  // clock gate enables
  wire capture_clk;
  wire answer_clk;
  reg  capture_enable;
  reg  answer_enable;

  always @(posedge clk) begin
    capture_enable <= reset || start_next;
    answer_enable <= reset || wait_next || refuse_next;
  end

  nutmeg_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  nutmeg_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (answer_enable),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  // request capture, qualified by the synchronized request
  reg [32:0] captured;

  always @(posedge capture_clk) begin
    if (starting) begin
      captured <= request_payload;
    end
  end

  // the answer is not cleared by reset: it is written only at the edge that
  // raises the acknowledge, and holds until the acknowledge next rises
  reg [16:0] answer;

  always @(posedge answer_clk) begin
    if (refusing) begin
      answer <= {1'b1, 16'h0000};
    end else if (answer_ready) begin
      answer <= {access_refused, access_read_data};
    end
  end

  assign acknowledge = acknowledge_q;
  assign response_payload = answer;
  assign access_ahead = starting;
  assign access = access_q;
  assign access_write = captured[32];
  assign access_address = captured[31:16];
  assign access_data = captured[15:0];

endmodule
