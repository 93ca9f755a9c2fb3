`timescale 1ns/1ps

module crossing_hold_tb;

  localparam int PHASES = 16;
  localparam int CLK_PERIOD_PS = 941;
  localparam int RESET_CYCLES = 4;
  localparam int FRAME_SPACING = 16;
  localparam int RING_DELAY = 12;
  localparam int FIRST_OFFSET = -12;
  localparam int PAST_CAPTURE = 3;
  localparam int REPORT_LIMIT = 20;

  localparam logic [15:0] ADDR_STAGE0 = 16'h0010;
  localparam logic [15:0] HEADER_READ = 16'h0000;
  localparam logic [15:0] HEADER_WRITE = 16'h0200;
  localparam logic [15:0] DONE = 16'h0800;
  localparam logic [15:0] REFUSED = 16'h0400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 16'd0;
  wire trig_valid;
  wire [7:0] trig_symbol;
  wire [15:0] trig_zscore;
  wire [31:0] trig_seq;
  wire trig_source;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire [7:0] scan_out;

  nutmeg_fre dut (
    .clk(clk),
    .rst_n(rst_n),
    .tick_valid(1'b0),
    .tick_symbol(8'd0),
    .tick_price(32'd0),
    .tick_seq(32'd0),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .trig_valid(trig_valid),
    .trig_symbol(trig_symbol),
    .trig_zscore(trig_zscore),
    .trig_seq(trig_seq),
    .trig_source(trig_source),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_out(scan_out)
  );

  // clocks
  initial forever begin
    #0.471 clk = 1'b1;
    #0.470 clk = 1'b0;
  end

  // the ring clock is held low between cases and restarted a set delay after
  // a clk rising edge, so that every case of one phase meets the same edges
  int ring_phase_ps = 0;
  bit ring_realign = 1'b0;

  initial begin
    #3.37;
    forever begin
      if (ring_realign) begin
        @(posedge clk);
        #(ring_phase_ps / 1000.0);
        ring_realign = 1'b0;
      end
      ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
      #5.0;
    end
  end

  // edge counts
  longint clk_edge = 0;
  longint ring_edge = 0;

  // crossing monitor
  // signals are read at a clock edge before that edge's updates, so a change
  // of the answer is seen one clk edge after the edge that made it
  int violations = 0;
  string case_label = "power-up";
  logic [16:0] answer_before = 'x;
  bit acknowledge_before = 1'b0;
  bit request_before = 1'b0;
  bit capture_pending = 1'b0;
  logic [16:0] answer_held = 'x;
  longint rise_edge = -1;
  longint capture_edge = -1;
  longint rises[$];

  function automatic void violation(string message);
    violations++;
    if (violations <= REPORT_LIMIT)
      $display("VIOLATION %0.3f ns %s: %s", $realtime, case_label, message);
  endfunction

  always @(posedge clk) begin
    logic [16:0] answer_now;
    bit acknowledge_now;
    clk_edge++;
    answer_now = dut.u_bridge.answer;
    acknowledge_now = dut.u_bridge.acknowledge_q === 1'b1;

    if (answer_now !== answer_before) begin
      if (acknowledge_before && request_before)
        violation($sformatf("answer changed from %h to %h with request and acknowledge high",
                            answer_before, answer_now));
      else if (capture_pending)
        violation($sformatf("answer changed from %h to %h after the acknowledge rose and before the ring took it",
                            answer_held, answer_now));
    end

    // the acknowledge rose at the previous edge, with its answer
    if (acknowledge_now && !acknowledge_before) begin
      rise_edge = clk_edge - 1;
      rises.push_back(rise_edge);
      capture_pending = 1'b1;
      answer_held = answer_now;
    end

    answer_before = answer_now;
    acknowledge_before = acknowledge_now;
    request_before = dut.u_ring.request_q === 1'b1;
  end

  longint ring_edge_clk [64];

  always @(posedge ring_clk) begin
    ring_edge++;
    ring_edge_clk[ring_edge % 64] = clk_edge;
    if (dut.u_ring.answer_capture === 1'b1) begin
      if (!capture_pending)
        violation("the ring took an answer with no acknowledge pending");
      else if (dut.u_bridge.answer !== answer_held)
        violation($sformatf("the ring took %h, the acknowledge rose with %h", dut.u_bridge.answer, answer_held));
      capture_pending = 1'b0;
      capture_edge = clk_edge;
    end
  end

  // frames leaving the ring
  logic [15:0] run_words[$];
  logic [47:0] frames_out[$];

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1)
      run_words.push_back(ring_out_data);
    else if (run_words.size() > 0) begin
      if (run_words.size() == 3)
        frames_out.push_back({run_words[0], run_words[1], run_words[2]});
      else
        violation($sformatf("a run of %0d words left the ring", run_words.size()));
      run_words.delete();
    end
  end

  // stimulus
  task automatic ring_frame(logic [15:0] header, logic [15:0] address, logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_data = address;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;
    repeat (FRAME_SPACING - 4)
      @(negedge ring_clk);
  endtask

  task automatic core_reset_at(longint first_low);
    while (clk_edge < first_low - 1)
      @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  // results
  longint rise_after = 0;
  longint capture_after = 0;
  int cases = 0;
  int data_answers = 0;
  int refused_answers = 0;
  int capture_least = 1000;
  int capture_most = -1;
  int rise_least = 1000;
  int rise_most = -1;

  // a write of STAGE0 and its read; a cut case holds rst_n low for the least
  // length, first sampled offset clk edges after the read's acknowledge rose
  task automatic access_pair(int phase, bit cut, int offset);
    logic [15:0] value;
    logic [15:0] carried;
    longint start_edge;
    longint start_ring;
    longint frame_end;
    logic [15:0] frame [3];
    bit rose;

    value = 16'hA5A5 ^ 16'(cases * 16'h0123);
    carried = ~value;
    cases++;

    // restart the ring clock at the phase
    @(negedge ring_clk);
    ring_phase_ps = (2 * phase + 1) * CLK_PERIOD_PS / (2 * PHASES);
    if (cut)
      case_label = $sformatf("phase %0d ps, reset at offset %0d", ring_phase_ps, offset);
    else
      case_label = $sformatf("phase %0d ps, no reset", ring_phase_ps);
    ring_realign = 1'b1;
    @(posedge ring_clk);
    #0;
    start_edge = clk_edge;
    start_ring = ring_edge;
    rises.delete();
    frames_out.delete();

    fork
      begin
        ring_frame(HEADER_WRITE, ADDR_STAGE0, value);
        ring_frame(HEADER_READ, ADDR_STAGE0, carried);
      end
      if (cut)
        core_reset_at(start_edge + rise_after + offset);
    join

    // the read's data word leaves 14 ring edges after its header
    while (ring_edge < start_ring + FRAME_SPACING + RING_DELAY + 4)
      @(negedge ring_clk);
    @(negedge ring_clk);

    // measure the read's handshake on an uncut case
    if (!cut) begin
      frame_end = ring_edge_clk[(start_ring + FRAME_SPACING + 4) % 64];
      rise_after = rise_edge - start_edge;
      capture_after = capture_edge - rise_edge;
      if (capture_after < capture_least)
        capture_least = capture_after;
      if (capture_after > capture_most)
        capture_most = capture_after;
      if (rise_edge - frame_end < rise_least)
        rise_least = rise_edge - frame_end;
      if (rise_edge - frame_end > rise_most)
        rise_most = rise_edge - frame_end;
      $display("crossing_hold_tb: phase %0d ps, acknowledge %0d clk edges after the frame's end, answer taken %0d edges later",
               ring_phase_ps, rise_edge - frame_end, capture_after);
    end else if (offset >= 0) begin
      rose = 1'b0;
      foreach (rises[index])
        if (rises[index] == start_edge + rise_after)
          rose = 1'b1;
      if (!rose)
        violation("the read's acknowledge did not rise at the edge measured without a reset");
    end

    if (frames_out.size() != 2) begin
      violation($sformatf("%0d frames left the ring, expected 2", frames_out.size()));
      return;
    end

    // the write must be served, since every reset has ended well before it
    {frame[0], frame[1], frame[2]} = frames_out[0];
    if (frame[0] !== (HEADER_WRITE | DONE) || frame[1] !== ADDR_STAGE0 || frame[2] !== value)
      violation($sformatf("write of STAGE0 came back as %h %h %h", frame[0], frame[1], frame[2]));

    // the read: its data with refused clear, or refused with its own data word
    {frame[0], frame[1], frame[2]} = frames_out[1];
    if (frame[0] === (HEADER_READ | DONE) && frame[1] === ADDR_STAGE0 && frame[2] === value)
      data_answers++;
    else if (frame[0] === (HEADER_READ | DONE | REFUSED) && frame[1] === ADDR_STAGE0 && frame[2] === carried)
      refused_answers++;
    else
      violation($sformatf("read of STAGE0 after a write of %h came back as %h %h %h",
                          value, frame[0], frame[1], frame[2]));

    // outcome against the reset's offset
    if (cut && offset >= 0 && frame[0] !== (HEADER_READ | DONE))
      violation("a read whose acknowledge rose before the core reset came back refused");
    if (cut && offset < 0 && frame[0] !== (HEADER_READ | DONE | REFUSED))
      violation("a read cut by a core reset before its acknowledge came back served");
  endtask

  initial begin
    // both resets from power-up
    repeat (RESET_CYCLES)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2)
      @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (FRAME_SPACING)
      @(negedge ring_clk);

    // every phase: one uncut pair to find the edges, then every offset
    for (int phase = 0; phase < PHASES; phase++) begin
      access_pair(phase, 1'b0, 0);
      for (int offset = FIRST_OFFSET; offset <= capture_after + PAST_CAPTURE; offset++)
        access_pair(phase, 1'b1, offset);
    end

    $display("crossing_hold_tb: %0d phases, acknowledge %0d to %0d clk edges after the frame's end, answer taken %0d to %0d edges later",
             PHASES, rise_least, rise_most, capture_least, capture_most);
    $display("crossing_hold_tb: %0d cases, %0d data answers, %0d refused answers, %0d violations",
             cases, data_answers, refused_answers, violations);
    $display("CROSSING HOLD DONE");
    $finish;
  end

  initial begin
    #1000000.0;
    $display("crossing_hold_tb: watchdog");
    $finish;
  end

endmodule
