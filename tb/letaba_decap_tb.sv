`timescale 1ns/1ps

module letaba_decap_tb;

  localparam int SCRIPT_WORDS = 1 << 18;
  localparam int QUEUE_DEPTH = 4096;
  localparam int FAB_CREDITS = 16;
  localparam int RING_LATENCY = 2;
  localparam int MAC_FIFO_BYTES = 512;
  localparam int RESET_SETTLE = 16;
  localparam longint WATCHDOG_CYCLES = 800000;
  localparam int WAIT_LIMIT = 100000;

  localparam int OP_END = 8'h00;
  localparam int OP_FRAME = 8'h01;
  localparam int OP_RING = 8'h02;
  localparam int OP_WAIT_IDLE = 8'h03;
  localparam int OP_WAIT_CYCLES = 8'h04;
  localparam int OP_WAIT_BEATS = 8'h05;
  localparam int OP_RESET = 8'h06;
  localparam int OP_WAIT_RESET = 8'h07;
  localparam int OP_MODE = 8'h08;
  localparam int OP_POLL_RESULT = 8'h09;
  localparam int OP_COUNTERS = 8'h0A;
  localparam int OP_SCAN = 8'h0B;
  localparam int OP_DIV_SYNC = 8'h0C;
  localparam int OP_RACE = 8'h0D;
  localparam int OP_SCAN_RESET = 8'h0E;
  localparam int OP_PHASE = 8'h10;

  localparam int MAC_SATURATED = 0;
  localparam int MAC_LINE_RATE = 1;
  localparam int MAC_RANDOM = 2;
  localparam int CREDIT_FAST = 0;
  localparam int CREDIT_RANDOM = 1;
  localparam int CREDIT_STALL = 2;
  localparam int CREDIT_HOLD = 3;

  localparam int RING_NONE = 0;
  localparam int RING_ACCEPTED = 1;
  localparam int RING_BUSY = 2;

  localparam int STATUS_GOOD = 0;
  localparam int STATUS_REPLAY_FAIL = 4;

  // dut ports
  reg clk_core = 1'b0;
  reg ring_clk = 1'b0;
  reg scan_clk = 1'b0;
  reg rst_n = 1'b0;
  reg rst_ring_n = 1'b0;
  reg div_sync = 1'b0;
  reg scan_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [39:0] scan_in = 40'd0;
  wire [39:0] scan_out;
  reg [255:0] mac_tdata = 256'd0;
  reg [31:0] mac_tkeep = 32'd0;
  reg [3:0] mac_tvalid = 4'd0;
  reg [3:0] mac_tlast = 4'd0;
  reg [3:0] mac_tuser = 4'd0;
  wire [3:0] mac_tready;
  wire [255:0] fab_tdata;
  wire [31:0] fab_tkeep;
  wire fab_tvalid;
  wire fab_tlast;
  wire [1:0] fab_tid;
  wire [2:0] fab_tuser;
  reg fab_credit = 1'b0;
  reg [519:0] pt_in = 520'd0;
  wire [519:0] pt_out;
  reg [31:0] ring_in_data = 32'd0;
  reg ring_in_valid = 1'b0;
  wire [31:0] ring_out_data;
  wire ring_out_valid;

  letaba_decap dut (
    .clk_core(clk_core),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .rst_ring_n(rst_ring_n),
    .div_sync(div_sync),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mac_tdata(mac_tdata),
    .mac_tkeep(mac_tkeep),
    .mac_tvalid(mac_tvalid),
    .mac_tlast(mac_tlast),
    .mac_tuser(mac_tuser),
    .mac_tready(mac_tready),
    .fab_tdata(fab_tdata),
    .fab_tkeep(fab_tkeep),
    .fab_tvalid(fab_tvalid),
    .fab_tlast(fab_tlast),
    .fab_tid(fab_tid),
    .fab_tuser(fab_tuser),
    .fab_credit(fab_credit),
    .pt_in(pt_in),
    .pt_out(pt_out),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  string test_name;
  reg [31:0] script [0:SCRIPT_WORDS-1];

  bit failed = 1'b0;
  bit keep_going = 1'b0;
  int failures = 0;

  // $finish ends the run only after the current time step, so only the first failure prints.
  // +keep_going lists up to 20 failures for diagnosis, and the run still fails.
  task automatic fail(input string message);
    if (!failed || (keep_going && failures < 20))
      $display("BENCH FAIL at %0d ns: %s", $time, message);
    failed = 1'b1;
    failures++;
    if (!keep_going)
      $finish;
  endtask

  // clocks
  real period_ns = 0.888888;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888888;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // ring_clk is free running and starts at an odd offset to stay asynchronous
  initial begin
    #3.317;
    forever #5.0 ring_clk = ~ring_clk;
  end

  bit scan_clock_on = 1'b0;
  initial begin
    forever begin
      #5.0;
      if (scan_clock_on)
        scan_clk = ~scan_clk;
      else
        scan_clk = 1'b0;
    end
  end

  // divider mirror
  // The dividers load count zero on the third clk_core edge after the edge that
  // samples div_sync high, and clk_q and clk_h rise on the edge after that.
  reg [2:0] sync_pipe = 3'd0;
  reg [1:0] q_count = 2'd0;
  reg h_count = 1'b0;
  bit phase_known = 1'b0;
  longint cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    sync_pipe <= {sync_pipe[1:0], div_sync};
    if (sync_pipe[2] && !scan_mode) begin
      q_count <= 2'd0;
      h_count <= 1'b0;
      phase_known <= 1'b1;
    end else begin
      q_count <= q_count + 2'd1;
      h_count <= ~h_count;
    end
  end

  function automatic bit load_next();
    return sync_pipe[2] && !scan_mode;
  endfunction

  function automatic bit q_rise_next();
    return !load_next() && q_count == 2'd0;
  endfunction

  function automatic bit h_rise_next();
    return !load_next() && h_count == 1'b0;
  endfunction

  // shared state
  int frame_queue [4][QUEUE_DEPTH];
  int queue_write [4];
  int mac_read [4];
  int expect_read [4];
  int mac_mode = MAC_RANDOM;
  int credit_mode = CREDIT_FAST;
  bit core_in_reset = 1'b1;
  bit ring_in_reset = 1'b1;
  bit checks_on = 1'b0;
  bit scan_active = 1'b0;
  longint core_release_cycle = 0;
  int phase_number = 0;
  int frames_done = 0;

  function automatic int word_count(input int bytes);
    return (bytes + 3) / 4;
  endfunction

  function automatic int frame_length(input int address);
    return script[address + 1][15:0];
  endfunction

  function automatic int frame_blocks(input int address);
    return script[address + 1][31:16];
  endfunction

  function automatic int frame_out_length(input int address);
    return script[address + 2];
  endfunction

  function automatic byte frame_byte(input int address, input int offset);
    reg [31:0] word;
    word = script[address + 3 + offset / 4];
    return word[8 * (offset % 4) +: 8];
  endfunction

  function automatic byte out_byte(input int address, input int offset);
    reg [31:0] word;
    word = script[address + 3 + word_count(frame_length(address)) + offset / 4];
    return word[8 * (offset % 4) +: 8];
  endfunction

  // mac drivers
  bit mac_active [4];
  int mac_frame [4];
  int mac_beat [4];
  bit mac_fire [4];
  int mac_delay [4];
  longint mac_beats_total [4];
  longint wire_origin [4];
  longint frame_wire_start [4];
  longint next_wire_start [4];

  function automatic longint wire_bytes(input int port);
    // 10 Gb/s is 1.25 bytes per ns, or 10/9 byte per clk_core cycle
    return ((cycle - wire_origin[port]) * 10) / 9;
  endfunction

  task automatic mac_flush();
    for (int port = 0; port < 4; port++) begin
      mac_active[port] = 1'b0;
      mac_fire[port] = 1'b0;
      mac_read[port] = queue_write[port];
      expect_read[port] = queue_write[port];
    end
    mac_tvalid = 4'd0;
  endtask

  task automatic mac_step();
    for (int port = 0; port < 4; port++) begin
      bit valid;
      bit hold;
      int length;
      hold = mac_tvalid[port] && !mac_fire[port];
      if (mac_fire[port]) begin
        mac_beat[port]++;
        mac_beats_total[port]++;
        if (mac_beat[port] * 8 >= frame_length(mac_frame[port])) begin
          mac_active[port] = 1'b0;
          mac_read[port] = (mac_read[port] + 1) % QUEUE_DEPTH;
        end
      end

      if (!mac_active[port] && mac_read[port] != queue_write[port]) begin
        mac_active[port] = 1'b1;
        mac_frame[port] = frame_queue[port][mac_read[port]];
        mac_beat[port] = 0;
        mac_delay[port] = script[mac_frame[port]][7:0];
        if (mac_mode == MAC_LINE_RATE) begin
          if (next_wire_start[port] < wire_bytes(port))
            next_wire_start[port] = wire_bytes(port);
          frame_wire_start[port] = next_wire_start[port];
          // preamble, start delimiter, fcs and the minimum gap add 24 bytes
          next_wire_start[port] = frame_wire_start[port] + frame_length(mac_frame[port]) + 24;
        end
      end

      valid = 1'b0;
      if (mac_active[port] && mac_delay[port] > 0) begin
        mac_delay[port]--;
      end else if (mac_active[port]) begin
        length = frame_length(mac_frame[port]);
        case (mac_mode)
          MAC_SATURATED: valid = 1'b1;
          MAC_RANDOM: valid = hold || ($urandom % 4 != 0);
          default: begin
            int arrived_end;
            arrived_end = (mac_beat[port] + 1) * 8;
            if (arrived_end > length)
              arrived_end = length;
            valid = hold || frame_wire_start[port] + arrived_end <= wire_bytes(port);
            if (wire_bytes(port) - (frame_wire_start[port] + mac_beat[port] * 8) > MAC_FIFO_BYTES)
              fail($sformatf("port %0d dropped a frame at line rate: the mac fifo of %0d bytes overflowed",
                             port, MAC_FIFO_BYTES));
          end
        endcase
      end

      mac_tvalid[port] = valid;
      if (valid) begin
        int remaining;
        remaining = length - mac_beat[port] * 8;
        for (int i = 0; i < 8; i++)
          mac_tdata[64 * port + 8 * i +: 8] = i < remaining ? frame_byte(mac_frame[port], mac_beat[port] * 8 + i) : 8'h00;
        mac_tkeep[8 * port +: 8] = remaining >= 8 ? 8'hFF : 8'((1 << remaining) - 1);
        mac_tlast[port] = remaining <= 8;
        mac_tuser[port] = remaining <= 8 && script[mac_frame[port]][21];
      end else begin
        mac_tdata[64 * port +: 64] = {$urandom, $urandom};
        mac_tkeep[8 * port +: 8] = 8'($urandom);
        mac_tlast[port] = 1'($urandom);
        mac_tuser[port] = 1'($urandom);
      end
      mac_fire[port] = valid && mac_tready[port] === 1'b1;
    end
  endtask

  // fabric receiver
  int rx_offset [4];
  int rx_mismatch [4];
  longint beats_received = 0;
  longint credits_returned = 0;
  longint credits_usable = 0;
  int credits_owed = 0;
  int credit_delay = 0;
  bit credit_gap = 1'b0;
  longint measure_first [4];
  longint measure_last [4];
  longint measure_blocks [4];
  int measure_frames [4];
  int measure_first_length [4];
  int measure_last_length [4];
  int race_good [4];
  int race_replay [4];
  int race_window_good = 0;
  int race_window_frames = 0;

  task automatic fabric_reset();
    for (int port = 0; port < 4; port++) begin
      rx_offset[port] = 0;
      rx_mismatch[port] = -1;
    end
    beats_received = 0;
    credits_returned = 0;
    credits_usable = 0;
    credits_owed = 0;
    fab_credit = 1'b0;
  endtask

  task automatic fabric_step();
    int port;
    int address;
    int valid_bytes;
    int out_length;
    bit check_data;
    longint credits_before;
    credits_before = credits_returned;
    fab_credit = 1'b0;

    if (fab_tvalid === 1'b1) begin
      port = fab_tid;
      beats_received++;
      // a pulse is registered at its clk_h edge and may be spent from the next edge on
      if (beats_received > FAB_CREDITS + credits_usable)
        fail($sformatf("fabric beat %0d sent without a credit (%0d usable)", beats_received, credits_usable));
      if (expect_read[port] == queue_write[port])
        fail($sformatf("port %0d sent a fabric beat with no frame expected", port));
      address = frame_queue[port][expect_read[port]];
      check_data = script[address][20];
      out_length = frame_out_length(address);

      valid_bytes = 0;
      while (valid_bytes < 32 && fab_tkeep[valid_bytes])
        valid_bytes++;
      if (valid_bytes == 0 || (valid_bytes < 32 && (fab_tkeep >> valid_bytes) != 0))
        fail($sformatf("port %0d fabric tkeep %h is not contiguous from byte 0", port, fab_tkeep));
      if (!fab_tlast && valid_bytes != 32)
        fail($sformatf("port %0d fabric beat with tkeep %h before the last beat", port, fab_tkeep));
      if (!fab_tlast && fab_tuser != 3'd0)
        fail($sformatf("port %0d fabric tuser %0d before the last beat", port, fab_tuser));

      if (check_data) begin
        for (int i = 0; i < valid_bytes; i++) begin
          if ((rx_offset[port] + i >= out_length || fab_tdata[8 * i +: 8] !== out_byte(address, rx_offset[port] + i))
              && rx_mismatch[port] < 0) begin
            reg [255:0] expected_beat;
            expected_beat = 256'd0;
            for (int j = 0; j < valid_bytes && rx_offset[port] + j < out_length; j++)
              expected_beat[8 * j +: 8] = out_byte(address, rx_offset[port] + j);
            $display("port %0d received beat %h, tkeep %h", port, fab_tdata, fab_tkeep);
            $display("port %0d expected beat %h", port, expected_beat);
            rx_mismatch[port] = rx_offset[port] + i;
          end
        end
      end
      rx_offset[port] += valid_bytes;

      if (fab_tlast) begin
        if (rx_mismatch[port] >= 0)
          fail($sformatf("port %0d frame at script word %0d differs from byte %0d on (status %0d, expected %0d; %0d bytes, expected %0d)",
                         port, address, rx_mismatch[port], fab_tuser, script[address][19:17], rx_offset[port],
                         out_length));
        if (check_data && rx_offset[port] != out_length)
          fail($sformatf("port %0d frame at script word %0d has %0d bytes, expected %0d",
                         port, address, rx_offset[port], out_length));
        // a race frame shares its SA and PN with one on another port, and either may pass
        if (script[address][15]) begin
          if (fab_tuser === 3'(STATUS_GOOD)) begin
            race_good[port]++;
            race_window_good++;
          end else if (fab_tuser === 3'(STATUS_REPLAY_FAIL)) begin
            race_replay[port]++;
          end else begin
            fail($sformatf("port %0d race frame at script word %0d has status %0d, expected 0 or 4",
                           port, address, fab_tuser));
          end
          race_window_frames++;
        end else if (fab_tuser !== script[address][19:17]) begin
          fail($sformatf("port %0d frame at script word %0d has status %0d, expected %0d",
                         port, address, fab_tuser, script[address][19:17]));
        end
        if (script[address][16]) begin
          if (measure_frames[port] == 0) begin
            measure_first[port] = cycle;
            measure_first_length[port] = frame_length(address);
          end else begin
            measure_blocks[port] += frame_blocks(address);
          end
          measure_last[port] = cycle;
          measure_last_length[port] = frame_length(address);
          measure_frames[port]++;
        end
        rx_offset[port] = 0;
        rx_mismatch[port] = -1;
        expect_read[port] = (expect_read[port] + 1) % QUEUE_DEPTH;
        frames_done++;
      end
      credits_owed++;
    end

    // credits go back as single-cycle pulses with a low cycle between them
    if (credit_gap) begin
      credit_gap = 1'b0;
    end else if (credits_owed > 0 && credit_mode != CREDIT_HOLD) begin
      if (credit_delay > 0) begin
        credit_delay--;
      end else begin
        fab_credit = 1'b1;
        credits_owed--;
        credits_returned++;
        credit_gap = 1'b1;
        case (credit_mode)
          CREDIT_RANDOM: credit_delay = $urandom % 6;
          CREDIT_STALL: credit_delay = ($urandom % 64 == 0) ? 100 + $urandom % 300 : 0;
          default: credit_delay = 0;
        endcase
      end
    end
    credits_usable = credits_before;
  endtask

  // pass-through bus
  // Both stages are scan flops, so pt_out carries chain data on every edge that samples
  // scan_en high and on the edge after it. The comparison skips those edges.
  reg [519:0] pt_history [0:1];
  reg [1:0] pt_shift_edges = 2'b00;

  always @(posedge clk_core)
    pt_shift_edges <= {pt_shift_edges[0], scan_en};

  task automatic pass_through_step();
    if (checks_on && pt_shift_edges == 2'b00 && pt_out !== pt_history[1])
      fail($sformatf("pt_out differs from pt_in of two clk_core cycles before"));
    pt_history[1] = pt_history[0];
    for (int i = 0; i < 16; i++)
      pt_in[32 * i +: 32] = $urandom;
    pt_in[519:512] = 8'($urandom);
    pt_history[0] = pt_in;
  endtask

  // phase and reset monitors
  reg [3:0] last_tready = 4'd0;
  reg last_fab_tvalid = 1'b0;
  bit q_rose = 1'b0;
  bit h_rose = 1'b0;
  longint core_assert_cycle = 0;

  task automatic monitor_step();
    if (checks_on && phase_known && !scan_active) begin
      if (mac_tready !== last_tready && !q_rose)
        fail($sformatf("mac_tready moved from %b to %b on a clk_core edge that is not a clk_q edge", last_tready, mac_tready));
      if (fab_tvalid !== last_fab_tvalid && !h_rose)
        fail("fab_tvalid moved on a clk_core edge that is not a clk_h edge");
      if (core_in_reset && cycle > core_assert_cycle + RESET_SETTLE) begin
        if (mac_tready !== 4'd0)
          fail($sformatf("mac_tready is %b while rst_n is asserted", mac_tready));
        if (fab_tvalid !== 1'b0)
          fail("fab_tvalid is high while rst_n is asserted");
      end
    end
    last_tready = mac_tready;
    last_fab_tvalid = fab_tvalid;
  endtask

  always @(negedge clk_core) begin
    if (cycle > WATCHDOG_CYCLES)
      fail("watchdog: the run did not finish");
    monitor_step();
    pass_through_step();
    q_rose = q_rise_next();
    h_rose = h_rise_next();
    if (!scan_active && phase_known) begin
      if (q_rise_next()) begin
        if (core_in_reset)
          mac_step_reset();
        else
          mac_step();
      end
      if (h_rise_next()) begin
        if (core_in_reset)
          fab_credit = 1'b0;
        else
          fabric_step();
      end
    end
  end

  // during reset the ports keep offering their next frame, which must not be taken
  task automatic mac_step_reset();
    for (int port = 0; port < 4; port++) begin
      mac_fire[port] = 1'b0;
      if (mac_active[port] && mac_beat[port] == 0)
        mac_tvalid[port] = 1'b1;
    end
    mac_step();
    for (int port = 0; port < 4; port++)
      if (mac_fire[port] && cycle > core_assert_cycle + RESET_SETTLE)
        fail($sformatf("port %0d accepts a beat while rst_n is asserted", port));
    for (int port = 0; port < 4; port++)
      mac_fire[port] = 1'b0;
  endtask

  // ring monitor
  longint ring_cycle = 0;
  reg [31:0] ring_rx_word [0:63];
  longint ring_rx_stamp [0:63];
  int ring_rx_count = 0;
  longint ring_assert_cycle = 0;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_rx_count < 64) begin
        ring_rx_word[ring_rx_count] = ring_out_data;
        ring_rx_stamp[ring_rx_count] = ring_cycle;
      end
      ring_rx_count++;
    end
    if (checks_on && ring_in_reset && ring_cycle > ring_assert_cycle + 3 && ring_out_valid !== 1'b0)
      fail("ring_out_valid is high while rst_ring_n is asserted");
  end

  // ring transactions
  reg [31:0] message [0:63];
  reg [31:0] message_expect [0:63];
  reg [31:0] message_mask [0:63];
  longint message_stamp [0:63];
  int ring_status;

  task automatic ring_send(input int words);
    ring_rx_count = 0;
    for (int i = 0; i < words; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = message[i];
      message_stamp[i] = ring_cycle;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = $urandom;
    for (int i = 0; i < RING_LATENCY + 4; i++)
      @(negedge ring_clk);
  endtask

  task automatic ring_run(input int words, input bit retry, input int want_status, input int want_reason,
                          input bit compare);
    int attempts;
    bit executed;
    attempts = 0;
    executed = !message[0][23] && message[0][27:24] == 4'd0;
    forever begin
      ring_send(words);
      // a message cut by a reset is lost in part, and whatever passes is unchanged
      if (want_status == RING_NONE) begin
        int next;
        if (ring_rx_count >= words)
          fail($sformatf("ring message %h came back whole across a ring reset", message[0]));
        next = 0;
        for (int i = 0; i < ring_rx_count; i++) begin
          while (next < words && ring_rx_word[i] != message[next] &&
                 !(next == 0 && ring_rx_word[i] == (message[0] | 32'h0080_0000)))
            next++;
          if (next == words)
            fail($sformatf("ring word %h that left after a cut message %h is not one of its words",
                           ring_rx_word[i], message[0]));
          next++;
        end
        return;
      end
      if (ring_rx_count != words)
        fail($sformatf("ring message %h came back with %0d of %0d words", message[0], ring_rx_count, words));
      for (int i = 0; i < words; i++)
        if (ring_rx_stamp[i] != message_stamp[i] + RING_LATENCY)
          fail($sformatf("ring word %0d of message %h left after %0d ring_clk cycles", i, message[0],
                         ring_rx_stamp[i] - message_stamp[i]));
      ring_status = ring_rx_word[words - 1][31:30];
      if (executed && retry && ring_status == RING_BUSY && want_status != RING_BUSY) begin
        attempts++;
        if (attempts > 500)
          fail($sformatf("ring message %h stays busy", message[0]));
        for (int i = 0; i < 3; i++)
          @(negedge ring_clk);
        continue;
      end
      if (executed && ring_status != want_status)
        fail($sformatf("ring message %h ended with status %0d, expected %0d", message[0], ring_status, want_status));
      if (compare)
        for (int i = 0; i < words; i++)
          if (((ring_rx_word[i] ^ message_expect[i]) & message_mask[i]) != 0)
            fail($sformatf("ring message %h word %0d is %h, expected %h", message[0], i, ring_rx_word[i],
                           message_expect[i]));
      if (executed && !ring_rx_word[0][23])
        fail($sformatf("ring message %h executed here left without its done bit", message[0]));
      return;
    end
  endtask

  task automatic ring_read(input int table_number, input int index);
    message[0] = (32'd6 << 28) | (table_number << 9) | index;
    message[1] = 32'd0;
    ring_run(2, 1'b1, RING_ACCEPTED, 0, 1'b0);
    message[0] = 32'd7 << 28;
    for (int i = 1; i < 10; i++)
      message[i] = 32'd0;
    ring_run(10, 1'b1, RING_ACCEPTED, 0, 1'b0);
  endtask

  // scripted steps
  task automatic wait_cycles(input int cycles);
    for (int i = 0; i < cycles; i++)
      @(negedge clk_core);
  endtask

  function automatic bit idle();
    for (int port = 0; port < 4; port++)
      if (mac_read[port] != queue_write[port] || expect_read[port] != queue_write[port] || mac_active[port])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle(input int extra);
    int waited;
    waited = 0;
    while (!idle()) begin
      @(negedge clk_core);
      waited++;
      if (waited > WAIT_LIMIT) begin
        for (int port = 0; port < 4; port++)
          $display("port %0d: %0d frames to send (at script word %0d, beat %0d), %0d expected (next at script word %0d, %0d bytes in)",
                   port, (queue_write[port] - mac_read[port] + QUEUE_DEPTH) % QUEUE_DEPTH,
                   frame_queue[port][mac_read[port]], mac_beat[port],
                   (queue_write[port] - expect_read[port] + QUEUE_DEPTH) % QUEUE_DEPTH,
                   frame_queue[port][expect_read[port]], rx_offset[port]);
        fail("frames did not come out");
      end
    end
    wait_cycles(extra);
  endtask

  bit core_reset_busy = 1'b0;
  bit ring_reset_busy = 1'b0;

  task automatic core_release(input int length);
    wait_cycles(length);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_cycle = cycle;
    fabric_reset();
    for (int port = 0; port < 4; port++) begin
      wire_origin[port] = cycle;
      next_wire_start[port] = 0;
    end
    core_reset_busy = 1'b0;
  endtask

  task automatic ring_reset(input int length, input int delay);
    wait_cycles(delay);
    @(negedge ring_clk);
    rst_ring_n = 1'b0;
    ring_in_reset = 1'b1;
    ring_assert_cycle = ring_cycle;
    for (int i = 0; i < length; i++)
      @(negedge ring_clk);
    rst_ring_n = 1'b1;
    ring_in_reset = 1'b0;
    ring_reset_busy = 1'b0;
  endtask

  // rst_n is asserted before this returns, so frames queued next wait through the reset
  task automatic core_assert(input int which, input int length, input int phase, input int delay);
    wait_cycles(delay);
    while (q_count != phase[1:0])
      @(negedge clk_core);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_assert_cycle = cycle;
    mac_flush();
    fabric_reset();
    // the divided domains ran on scan_clk, so the checks resume with this reset
    scan_active = 1'b0;
    last_tready = mac_tready;
    last_fab_tvalid = fab_tvalid;
    for (int port = 0; port < 4; port++) begin
      race_good[port] = 0;
      race_replay[port] = 0;
    end
    fork
      core_release(which[1] ? 64 : length);
    join_none
  endtask

  // a background reset lets the script go on, so rst_n can meet a ring message in flight
  task automatic start_reset(input int which, input int length, input int phase, input int delay,
                             input bit background);
    if (which[1]) begin
      ring_reset_busy = 1'b1;
      fork
        ring_reset(which[0] ? 8 : length, delay);
      join_none
    end
    if (which[0]) begin
      core_reset_busy = 1'b1;
      if (background)
        fork
          core_assert(which, length, phase, delay);
        join_none
      else
        core_assert(which, length, phase, delay);
    end
    @(negedge clk_core);
  endtask

  task automatic scan_shift(input int cycles, input bit sync);
    @(negedge clk_core);
    scan_active = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_clock_on = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      @(negedge scan_clk);
      scan_in = {8'($urandom), $urandom};
      if (sync && i == cycles / 2) begin
        @(negedge clk_core);
        div_sync = 1'b1;
        @(negedge clk_core);
        div_sync = 1'b0;
      end
    end
    scan_clock_on = 1'b0;
    wait_cycles(20);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 40'd0;
    @(negedge clk_core);
  endtask

  // rst_n in scan mode with scan_en low, so the clk_q registers keep their function
  // and move only on scan_clk edges
  task automatic scan_reset(input int cycles);
    @(negedge clk_core);
    scan_active = 1'b1;
    scan_mode = 1'b1;
    wait_cycles(8);
    if (mac_tready !== 4'hF)
      fail($sformatf("mac_tready is %b on entry to scan mode while idle", mac_tready));

    // scan_clk stopped
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    mac_flush();
    fabric_reset();
    wait_cycles(80);
    if (mac_tready !== 4'hF)
      fail($sformatf("mac_tready moved to %b in scan mode with scan_clk stopped", mac_tready));

    // scan_clk running
    scan_clock_on = 1'b1;
    repeat (cycles) @(negedge scan_clk);
    if (mac_tready !== 4'h0)
      fail($sformatf("mac_tready is %b after %0d scan_clk cycles of rst_n in scan mode", mac_tready, cycles));
    rst_n = 1'b1;
    repeat (4) @(negedge scan_clk);
    if (mac_tready !== 4'hF)
      fail($sformatf("mac_tready is %b after the release of rst_n in scan mode", mac_tready));

    scan_clock_on = 1'b0;
    wait_cycles(20);
    scan_mode = 1'b0;
    @(negedge clk_core);
  endtask

  task automatic run_script();
    int pc;
    int op;
    reg [31:0] command;
    pc = 0;
    forever begin
      command = script[pc];
      op = command[31:24];
      case (op)
        OP_END: return;

        OP_FRAME: begin
          int port;
          port = command[23:22];
          if ((queue_write[port] + 1) % QUEUE_DEPTH == mac_read[port])
            fail("frame queue overflow");
          frame_queue[port][queue_write[port]] = pc;
          queue_write[port] = (queue_write[port] + 1) % QUEUE_DEPTH;
          pc += 3 + word_count(frame_length(pc)) + word_count(frame_out_length(pc));
        end

        OP_RING: begin
          int words;
          words = command[15:0];
          for (int i = 0; i < words; i++) begin
            message[i] = script[pc + 1 + i];
            message_expect[i] = script[pc + 1 + words + i];
            message_mask[i] = script[pc + 1 + 2 * words + i];
          end
          ring_run(words, command[23], command[21:20], command[19:16], 1'b1);
          pc += 1 + 3 * words;
        end

        OP_WAIT_IDLE: begin
          wait_idle(command[23:0]);
          pc += 1;
        end

        OP_WAIT_CYCLES: begin
          wait_cycles(command[23:0]);
          pc += 1;
        end

        OP_WAIT_BEATS: begin
          longint target;
          int waited;
          target = mac_beats_total[command[23:22]] + command[15:0];
          waited = 0;
          while (mac_beats_total[command[23:22]] < target) begin
            @(negedge clk_core);
            waited++;
            if (waited > WAIT_LIMIT)
              fail($sformatf("port %0d stopped taking beats", command[23:22]));
          end
          pc += 1;
        end

        OP_RESET: begin
          start_reset(command[23:22], command[15:0], command[21:20], script[pc + 1], command[19]);
          pc += 2;
        end

        OP_WAIT_RESET: begin
          bit ring_was_reset;
          ring_was_reset = ring_reset_busy;
          while (core_reset_busy || ring_reset_busy)
            @(negedge clk_core);
          // the ring domain leaves reset two ring_clk edges after rst_ring_n rises
          if (ring_was_reset)
            for (int i = 0; i < command[23:16]; i++)
              @(negedge ring_clk);
          wait_cycles(command[15:0]);
          pc += 1;
        end

        OP_MODE: begin
          mac_mode = command[23:20];
          credit_mode = command[19:16];
          for (int port = 0; port < 4; port++) begin
            wire_origin[port] = cycle;
            next_wire_start[port] = 0;
          end
          pc += 1;
        end

        OP_POLL_RESULT: begin
          reg [31:0] layout;
          reg [31:0] word;
          int attempts;
          layout = script[pc + 1];
          attempts = 0;
          forever begin
            ring_read(6, 0);
            word = ring_rx_word[1 + layout[26:24]];
            if (!word[layout[12:8]])
              break;
            attempts++;
            if (attempts > 200)
              fail("the last ring result stays busy");
          end
          if (word[layout[4:0] +: 4] != command[3:0])
            fail($sformatf("ring result code %0d, expected %0d", word[layout[4:0] +: 4], command[3:0]));
          pc += 2;
        end

        OP_COUNTERS: begin
          reg [31:0] layout;
          int port;
          int value [4];
          int either;
          port = command[1:0];
          layout = script[pc + 5];
          either = script[pc + 6];
          ring_read(5, port);
          for (int i = 0; i < 4; i++)
            value[i] = ring_rx_word[1 + ((layout >> (12 - 4 * i)) & 15)];
          value[0] -= race_good[port];
          value[2] -= race_replay[port];
          // frames cut in their header count as icv_fail or nosa, so those two are checked as a sum
          if (value[0] != script[pc + 1] || value[2] != script[pc + 3] || value[1] < script[pc + 2] ||
              value[3] < script[pc + 4] || value[1] + value[3] != script[pc + 2] + script[pc + 4] + either)
            fail($sformatf("port %0d counters good %0d, icv_fail %0d, replay_fail %0d, nosa %0d; expected %0d, %0d, %0d, %0d with %0d more in icv_fail or nosa",
                           port, value[0], value[1], value[2], value[3], script[pc + 1], script[pc + 2],
                           script[pc + 3], script[pc + 4], either));
          pc += 7;
        end

        OP_RACE: begin
          if (race_window_frames != command[11:0] || race_window_good != command[23:12])
            fail($sformatf("%0d race frames with %0d passing, expected %0d with %0d", race_window_frames,
                           race_window_good, command[11:0], command[23:12]));
          race_window_frames = 0;
          race_window_good = 0;
          pc += 1;
        end

        OP_SCAN: begin
          scan_shift(command[15:0], command[16]);
          pc += 1;
        end

        OP_SCAN_RESET: begin
          scan_reset(command[15:0]);
          pc += 1;
        end

        OP_DIV_SYNC: begin
          @(negedge clk_core);
          div_sync = 1'b1;
          @(negedge clk_core);
          div_sync = 1'b0;
          wait_cycles(6);
          pc += 1;
        end

        OP_PHASE: begin
          phase_number = command[15:0];
          $display("phase %0d at %0d ns, %0d frames checked", phase_number, $time, frames_done);
          pc += 1;
        end

        default: fail($sformatf("unknown script word %h at %0d", command, pc));
      endcase
    end
  endtask

  // block_cycles is measured per port over the frames marked for it. The clk_core
  // cycles from the fabric beat that ends the first frame to the beat that ends the
  // last are divided by the AES blocks (J0 and one per 16 bytes of ciphertext) of
  // every frame after the first. The figure is the largest of the four ports.
  // A frame ends up to about 80 cycles after its last block, by its length and by the
  // other ports' beats on the fabric, so the workload repeats one sequence of lengths
  // per port with the same blocks on every port and marks the frames from the first of
  // its second repetition to the first of its last. Both ends then see the same frame
  // under the same traffic and their latencies cancel. Unequal end frames fail the run.
  task automatic report_figures();
    real worst;
    worst = 0.0;
    for (int port = 0; port < 4; port++) begin
      if (measure_frames[port] >= 2) begin
        real mean;
        if (measure_first_length[port] != measure_last_length[port])
          fail($sformatf("port %0d measured from the end of a %0d-byte frame to the end of a %0d-byte one",
                         port, measure_first_length[port], measure_last_length[port]));
        mean = real'(measure_last[port] - measure_first[port]) / real'(measure_blocks[port]);
        $display("port %0d: %0d frames, %0d blocks in %0d clk_core cycles, %0.3f cycles per block", port,
                 measure_frames[port], measure_blocks[port], measure_last[port] - measure_first[port], mean);
        if (mean > worst)
          worst = mean;
      end
    end
    if (worst > 0.0)
      $display("FIGURE block_cycles %0.3f", worst);
    // the specification's limit while frames arrive faster than line rate (Throughput)
    if (worst > 14.0)
      fail($sformatf("block_cycles %0.3f is above the limit 14.0", worst));
  endtask

  initial begin
    string path;
    for (int port = 0; port < 4; port++) begin
      queue_write[port] = 0;
      mac_read[port] = 0;
      expect_read[port] = 0;
      mac_active[port] = 1'b0;
      mac_fire[port] = 1'b0;
      mac_beats_total[port] = 0;
      rx_offset[port] = 0;
      rx_mismatch[port] = -1;
      measure_frames[port] = 0;
      measure_blocks[port] = 0;
      mac_delay[port] = 0;
      race_good[port] = 0;
      race_replay[port] = 0;
      wire_origin[port] = 0;
      next_wire_start[port] = 0;
    end
    pt_history[0] = 520'd0;
    pt_history[1] = 520'd0;
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test given");
    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases";
    path = {path, "/", test_name, ".hex"};
    for (int i = 0; i < SCRIPT_WORDS; i++)
      script[i] = 32'hFFFFFFFF;
    $readmemh(path, script);
    if (script[0] == 32'hFFFFFFFF)
      fail({"cannot read ", path});

    // power-up: both resets low, one sync pulse, then release
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_cycles(5);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    wait_cycles(70);
    core_assert_cycle = cycle;
    checks_on = 1'b1;
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    core_in_reset = 1'b0;
    ring_in_reset = 1'b0;
    core_release_cycle = cycle;

    // the ring domain leaves reset two ring_clk edges after rst_ring_n rises
    @(negedge ring_clk);
    @(negedge ring_clk);

    run_script();
    wait_idle(20);
    report_figures();
    $display("%0d frames checked in %0d clk_core cycles", frames_done, cycle);
    if (failed)
      $display("BENCH FAIL: %0d failures", failures);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
