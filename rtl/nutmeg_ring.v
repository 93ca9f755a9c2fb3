module nutmeg_ring (
  input         ring_clk,
  input         ring_rst_n,
  input         scan_en,
  input         ring_in_valid,
  input  [15:0] ring_in_data,
  output        ring_out_valid,
  output [15:0] ring_out_data,
  output        request,
  output [32:0] request_payload,
  input         acknowledge,
  input  [16:0] response_payload
);

  // reset register
  reg ring_reset;

  always @(posedge ring_clk) begin
    ring_reset <= !ring_rst_n;
  end

  // input registers
  reg        input_valid;
  reg        input_live;
  reg [15:0] input_data;

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      input_valid <= 1'b0;
      input_live <= 1'b0;
    end else begin
      input_valid <= ring_in_valid;
      input_live <= 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    input_data <= ring_in_data;
  end

  // framer
  // reset loads the saturated length, so that a run already under way is
  // never taken as a frame and the first header follows a live idle cycle
  reg [2:0] run_length;

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      run_length <= 3'd4;
    end else if (input_live) begin
      if (!input_valid) begin
        run_length <= 3'd0;
      end else if (run_length != 3'd4) begin
        run_length <= run_length + 3'd1;
      end
    end
  end

  // forwarding delay
  wire         delay_clk;
  reg          delay_enable;
  reg  [11:1]  delay_valid;
  reg  [175:0] delay_data;
  reg          ring_out_valid_q;
  reg  [15:0]  ring_out_data_q;

  wire [15:0] stage2_word = delay_data[31:16];
  wire [15:0] stage3_word = delay_data[47:32];
  wire [15:0] stage11_word = delay_data[175:160];
  wire        stage4_write = delay_data[57];

  // header decode, header in stage 3 when the idle cycle ends a run
  reg  [3:0] frame_position;
  reg        request_q;
  wire       acknowledge_sync;

  wire [3:0] header_hop = stage3_word[15:12];
  wire       header_done = stage3_word[11];
  wire       frame_complete = input_live && !input_valid && (run_length == 3'd3);
  wire       frame_passing = frame_complete && !header_done && (header_hop != 4'd0);
  wire       frame_own = frame_complete && !header_done && (header_hop == 4'd0);
  // the answer registers serve one frame at a time, so a new access also
  // waits until the executed frame's data word has left
  wire       access_busy = request_q || acknowledge_sync || (frame_position != 4'd0);
  wire       access_begin = frame_own && !access_busy;

  wire [15:0] header_word = frame_passing ? {header_hop - 4'd1, stage3_word[11:0]} :
                            frame_own ? {header_hop, 1'b1, access_busy, stage3_word[9:0]} :
                            stage3_word;

  // the pin term opens the gate for the edge that moves a new word out of
  // the input register, which is not gated
  always @(posedge ring_clk) begin
    delay_enable <= ring_reset || ring_in_valid || input_valid || (delay_valid != 11'b0);
  end

  nutmeg_clock_gate u_delay_gate (
    .clk       (ring_clk),
    .enable    (delay_enable),
    .scan_en   (scan_en),
    .gated_clk (delay_clk)
  );

  always @(posedge delay_clk) begin
    if (ring_reset) begin
      delay_valid <= 11'b0;
    end else begin
      delay_valid <= {delay_valid[10:1], input_valid};
    end
  end

  always @(posedge delay_clk) begin
    delay_data <= {delay_data[159:48], header_word, delay_data[31:0], input_data};
  end

  // executed frame, stage of its header until its data word leaves
  reg         answered;
  reg         answer_refused;
  reg  [15:0] answer_data;
  reg         read_merge;

  wire header_leaving = (frame_position == 4'd11);
  wire data_leaving = (frame_position == 4'd13);

  always @(posedge delay_clk) begin
    if (ring_reset) begin
      frame_position <= 4'd0;
    end else if (access_begin) begin
      frame_position <= 4'd4;
    end else if (data_leaving) begin
      frame_position <= 4'd0;
    end else if (frame_position != 4'd0) begin
      frame_position <= frame_position + 4'd1;
    end
  end

  // an answer that comes after the header has left is discarded, so the data
  // word is merged only when the header went out without refused
  always @(posedge delay_clk) begin
    if (ring_reset) begin
      read_merge <= 1'b0;
    end else if (header_leaving) begin
      read_merge <= answered && !answer_refused && !stage11_word[9];
    end
  end

  // output stage
  always @(posedge delay_clk) begin
    if (ring_reset) begin
      ring_out_valid_q <= 1'b0;
    end else begin
      ring_out_valid_q <= delay_valid[11];
    end
  end

  always @(posedge delay_clk) begin
    if (ring_reset || !delay_valid[11]) begin
      ring_out_data_q <= 16'h0000;
    end else if (header_leaving) begin
      ring_out_data_q <= {stage11_word[15:11], !answered || answer_refused, stage11_word[9:0]};
    end else if (data_leaving && read_merge) begin
      ring_out_data_q <= answer_data;
    end else begin
      ring_out_data_q <= stage11_word;
    end
  end

  // handshake
  wire        access_clk;
  reg         access_enable;
  reg         acknowledge_seen;
  reg  [32:0] request_payload_q;

  wire access_start = (frame_position == 4'd4);
  wire answer_capture = request_q && acknowledge_sync && !acknowledge_seen;
  wire request_next = access_start || (request_q && !acknowledge_sync);

  nutmeg_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  always @(posedge ring_clk) begin
    acknowledge_seen <= acknowledge_sync;
  end

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      request_q <= 1'b0;
    end else begin
      request_q <= request_next;
    end
  end

  always @(posedge ring_clk) begin
    access_enable <= ring_reset || access_begin || request_next;
  end

  nutmeg_clock_gate u_access_gate (
    .clk       (ring_clk),
    .enable    (access_enable),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  // the payload keeps its value through a ring reset, since the core side may
  // still be reading it until the acknowledge falls
  always @(posedge access_clk) begin
    if (access_start) begin
      request_payload_q <= {stage4_write, stage3_word, stage2_word};
    end
  end

  always @(posedge access_clk) begin
    if (ring_reset || access_start) begin
      answered <= 1'b0;
    end else if (answer_capture) begin
      answered <= 1'b1;
    end
  end

  always @(posedge access_clk) begin
    if (answer_capture) begin
      answer_refused <= response_payload[16];
      answer_data <= response_payload[15:0];
    end
  end

  assign ring_out_valid = ring_out_valid_q;
  assign ring_out_data = ring_out_data_q;
  assign request = request_q;
  assign request_payload = request_payload_q;

endmodule
