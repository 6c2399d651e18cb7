`timescale 1ns/1ps

module realigner_stream_tb;

  localparam FRAMES = 900;
  localparam DIRECTED = 12;
  localparam BYTES = 1 << 20;

  localparam [1:0] MODE_RAW = 2'd0;
  localparam [1:0] MODE_MACSEC = 2'd1;
  localparam [1:0] MODE_ESP = 2'd2;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.444 clk = ~clk;

  reg in_valid = 1'b0;
  reg [127:0] in_data = 128'd0;
  reg [4:0] in_bytes = 5'd0;
  reg in_last = 1'b0;
  reg [1:0] in_mode = 2'd0;
  reg in_header = 1'b0;
  reg [2:0] in_status = 3'd0;
  wire in_ready;
  wire out_valid;
  wire [127:0] out_data;
  wire [4:0] out_bytes;
  wire out_last;
  wire [2:0] out_status;
  reg out_ready = 1'b0;

  realigner dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (1'b0),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_bytes   (in_bytes),
    .in_last    (in_last),
    .in_mode    (in_mode),
    .in_header  (in_header),
    .in_status  (in_status),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_bytes  (out_bytes),
    .out_last   (out_last),
    .out_status (out_status),
    .out_ready  (out_ready)
  );

  // frame bytes, with DA and SA kept apart for macsec
  reg [7:0] data_byte [0:BYTES-1];
  reg [7:0] head_byte [0:12*FRAMES-1];
  integer frame_start [0:FRAMES-1];
  integer frame_length [0:FRAMES-1];
  reg [1:0] frame_mode [0:FRAMES-1];
  reg [2:0] frame_status [0:FRAMES-1];
  integer expect_length [0:FRAMES-1];
  reg [2:0] expect_status [0:FRAMES-1];

  integer seed = 11;
  integer errors = 0;
  integer cycle = 0;

  function integer pick;
    input integer range;
    begin
      pick = $unsigned($random(seed)) % range;
    end
  endfunction

  // frame generation with the expected output of each frame
  integer f;
  integer k;
  integer fill;
  integer choice;
  integer pad;
  integer pad_bad;
  integer esp_frames;

  task make_frame;
    input integer index;
    input [1:0] mode;
    input integer length;
    input integer pad_choice;
    begin
      frame_start[index] = fill;
      frame_length[index] = length;
      frame_mode[index] = mode;
      for (k = 0; k < length; k = k + 1) begin
        data_byte[fill + k] = pick(256);
      end
      for (k = 0; k < 12; k = k + 1) begin
        head_byte[12 * index + k] = pick(256);
      end
      choice = pick(100);
      if (mode == MODE_RAW) begin
        frame_status[index] = (choice < 60) ? 3'd1 : (choice < 85) ? 3'd2 : (choice < 93) ? 3'd5 : 3'd6;
      end else begin
        frame_status[index] = (choice < 70) ? 3'd0 : (choice < 80) ? 3'd3 : (choice < 90) ? 3'd5 : 3'd6;
      end
      expect_status[index] = frame_status[index];
      if (mode == MODE_MACSEC) begin
        expect_length[index] = length + 12;
      end else if (mode == MODE_RAW) begin
        expect_length[index] = length;
      end else begin
        pad = pad_choice;
        data_byte[fill + length - 2] = pad;
        pad_bad = (pad + 2 >= length);
        if (pad_bad || frame_status[index] == 3'd5 || frame_status[index] == 3'd6) begin
          expect_length[index] = length;
        end else begin
          expect_length[index] = length - pad - 2;
        end
        if (pad_bad && frame_status[index] == 3'd0) begin
          expect_status[index] = 3'd6;
        end
      end
      fill = fill + length;
    end
  endtask

  // a pad length that leaves payload when one fits, else one that reaches the start
  function integer pad_for;
    input integer length;
    input integer want_bad;
    integer limit;
    begin
      limit = (length - 3 > 255) ? 255 : length - 3;
      if (limit < 0 || (want_bad && length - 2 <= 255)) begin
        pad_for = length - 2 + pick(256 - (length - 2));
      end else begin
        pad_for = pick(limit + 1);
      end
    end
  endfunction

  integer length;
  reg [1:0] mode;

  initial begin
    fill = 0;

    // a long ESP frame whose record waits, then one-word ESP frames back to back
    make_frame(0, MODE_ESP, 300, 40);
    for (f = 1; f < 6; f = f + 1) begin
      make_frame(f, MODE_ESP, 4 + 2 * f, 1);
    end
    make_frame(6, MODE_ESP, 250, 10);
    make_frame(7, MODE_ESP, 16, 3);
    make_frame(8, MODE_ESP, 3, 0);
    make_frame(9, MODE_ESP, 14, 255);
    make_frame(10, MODE_MACSEC, 9, 0);
    make_frame(11, MODE_ESP, 2, 0);

    for (f = DIRECTED; f < FRAMES; f = f + 1) begin
      choice = pick(100);
      mode = (choice < 60) ? MODE_ESP : (choice < 80) ? MODE_MACSEC : MODE_RAW;
      choice = pick(100);
      if (choice < 40) begin
        length = 2 + pick(15);
      end else if (choice < 65) begin
        length = 17 + pick(48);
      end else if (choice < 90) begin
        length = 65 + pick(236);
      end else begin
        length = 301 + pick(1200);
      end
      make_frame(f, mode, length, pad_for(length, pick(100) < 15));
    end
  end

  // source, a presented word stays until accepted
  integer send_frame = 0;
  integer send_word = 0;
  integer source_rate = 100;
  integer base;
  integer count;
  integer lane;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (in_valid && !in_ready) begin
      in_valid <= 1'b1;
    end else begin
      if (in_valid) begin
        if (in_last) begin
          send_frame = send_frame + 1;
          send_word = 0;
        end else begin
          send_word = send_word + 1;
        end
      end
      if (send_frame < FRAMES && pick(100) < source_rate) begin
        in_valid <= 1'b1;
        in_mode <= frame_mode[send_frame];
        in_status <= pick(8);
        in_data <= {$random(seed), $random(seed), $random(seed), $random(seed)};
        if (frame_mode[send_frame] == MODE_MACSEC && send_word == 0) begin
          // header word first, DA and SA in bytes 0 to 11
          in_header <= 1'b1;
          in_bytes <= 5'd16;
          in_last <= 1'b0;
          for (lane = 0; lane < 12; lane = lane + 1) begin
            in_data[8 * lane +: 8] <= head_byte[12 * send_frame + lane];
          end
        end else begin
          base = 16 * (send_word - (frame_mode[send_frame] == MODE_MACSEC ? 1 : 0));
          count = frame_length[send_frame] - base;
          if (count > 16) begin
            count = 16;
          end
          in_header <= 1'b0;
          in_bytes <= count;
          in_last <= (base + count == frame_length[send_frame]);
          if (base + count == frame_length[send_frame]) begin
            in_status <= frame_status[send_frame];
          end
          for (lane = 0; lane < 16; lane = lane + 1) begin
            if (lane < count) begin
              in_data[8 * lane +: 8] <= data_byte[frame_start[send_frame] + base + lane];
            end
          end
        end
      end else begin
        in_valid <= 1'b0;
        in_last <= 1'b0;
      end
    end
  end

  // sink and checker
  integer sink_rate = 100;
  integer take_frame = 0;
  integer take_byte = 0;
  integer late_words = 0;
  integer expected;
  reg [7:0] want;
  integer column;

  function [7:0] expect_byte;
    input integer index;
    input integer position;
    begin
      if (frame_mode[index] == MODE_MACSEC) begin
        expect_byte = (position < 12) ? head_byte[12 * index + position] : data_byte[frame_start[index] + position - 12];
      end else begin
        expect_byte = data_byte[frame_start[index] + position];
      end
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      out_ready <= (pick(100) < sink_rate);
    end

    // at most 3 words once out_ready is seen low
    if (out_ready) begin
      late_words = 0;
    end else if (out_valid) begin
      late_words = late_words + 1;
      if (late_words > 3) begin
        errors = errors + 1;
        $display("FAIL word %0d after out_ready fell", late_words);
      end
    end

    if (rst_n && out_valid) begin
      if (take_frame >= FRAMES) begin
        errors = errors + 1;
        $display("FAIL word after the last frame at cycle %0d", cycle);
      end else begin
        expected = expect_length[take_frame] - take_byte;
        if (expected > 16) begin
          expected = 16;
        end
        if (out_bytes != expected || out_last != (take_byte + expected == expect_length[take_frame])) begin
          errors = errors + 1;
          $display("FAIL frame %0d byte %0d: %0d bytes, last %b, expected %0d of %0d", take_frame, take_byte, out_bytes, out_last, expected, expect_length[take_frame]);
        end
        for (column = 0; column < 16; column = column + 1) begin
          want = (column < expected) ? expect_byte(take_frame, take_byte + column) : 8'd0;
          if (out_data[8 * column +: 8] !== want) begin
            errors = errors + 1;
            $display("FAIL frame %0d byte %0d: %h expected %h", take_frame, take_byte + column, out_data[8 * column +: 8], want);
          end
        end
        if (out_status !== (out_last ? expect_status[take_frame] : 3'd0)) begin
          errors = errors + 1;
          $display("FAIL frame %0d: status %0d, expected %0d on its last word", take_frame, out_status, expect_status[take_frame]);
        end
        if (out_last) begin
          take_frame = take_frame + 1;
          take_byte = 0;
        end else begin
          take_byte = take_byte + 16;
        end
      end
      if (errors > 20) begin
        $display("FAIL realigner_stream_tb: too many errors");
        $finish;
      end
    end
  end

  // reset while an ESP last word is presented, which loses the frames in flight
  integer reset_cycles = 64;
  integer resets = 0;

  task reset_in_traffic;
    begin
      @(negedge clk);
      while (send_frame < FRAMES - 1 && !(in_valid && in_last && in_mode == MODE_ESP)) @(negedge clk);
      if (send_frame < FRAMES - 1) begin
        rst_n = 1'b0;
        repeat (reset_cycles) @(negedge clk);
        send_frame = send_frame + 1;
        send_word = 0;
        take_frame = send_frame;
        take_byte = 0;
        rst_n = 1'b1;
        resets = resets + 1;
      end
    end
  endtask

  // rate phases, full rate in and out first
  initial begin
    if ($value$plusargs("reset_cycles=%d", reset_cycles)) begin
      $display("realigner: resets of %0d cycles", reset_cycles);
    end
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    while (send_frame < DIRECTED) @(posedge clk);
    sink_rate = 40;
    while (send_frame < DIRECTED + 100) @(posedge clk);
    while (send_frame < FRAMES) begin
      source_rate = (pick(4) == 0) ? 100 : 30 + pick(70);
      sink_rate = (pick(3) == 0) ? 100 : 10 + pick(80);
      repeat (200 + pick(800)) @(posedge clk);
      if (pick(3) == 0) begin
        reset_in_traffic;
      end
    end
    sink_rate = 100;
    while (take_frame < FRAMES && cycle < 2000000) @(posedge clk);
    repeat (50) @(posedge clk);
    if (take_frame != FRAMES) begin
      errors = errors + 1;
      $display("FAIL %0d of %0d frames out after %0d cycles", take_frame, FRAMES, cycle);
    end
    esp_frames = 0;
    for (f = 0; f < FRAMES; f = f + 1) begin
      esp_frames = esp_frames + (frame_mode[f] == MODE_ESP);
    end
    $display("realigner: %0d frames (%0d ESP), %0d bytes in, %0d resets, %0d cycles, %0d errors", FRAMES, esp_frames, fill, resets, cycle, errors);
    if (errors == 0) begin
      $display("PASS realigner_stream_tb");
    end else begin
      $display("FAIL realigner_stream_tb");
    end
    $finish;
  end

endmodule
