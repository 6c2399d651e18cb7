`timescale 1ns/1ps

module aes256_ctr_latency_tb;

  localparam VECTORS = 64;
  localparam LATENCY = 28;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg [255:0] key = 256'd0;
  reg blk_valid = 1'b0;
  reg [127:0] blk_in = 128'd0;
  reg res_ready = 1'b1;
  wire blk_ready;
  wire res_valid;
  wire [127:0] res_block;

  always #0.444 clk = ~clk;

  aes256_ctr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .key       (key),
    .blk_valid (blk_valid),
    .blk_in    (blk_in),
    .blk_ready (blk_ready),
    .res_valid (res_valid),
    .res_block (res_block),
    .res_ready (res_ready)
  );

  reg [127:0] vector [0:4 * VECTORS - 1];
  reg [8*256-1:0] vector_file;

  integer errors = 0;
  integer seed = 19;
  integer cycle = 0;
  integer sent = 0;
  integer received = 0;
  integer gap_rate = 0;
  integer accept_cycle [0:VECTORS - 1];
  integer latency;
  integer shortest = 1000;
  integer longest = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // driver, with an idle gap of random length before some blocks
  always @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
    end else begin
      if (blk_valid && blk_ready) begin
        accept_cycle[sent] = cycle;
        sent = sent + 1;
      end
      if (blk_valid && !blk_ready) begin
        blk_valid <= 1'b1;
      end else if (sent < VECTORS && ($unsigned($random(seed)) % 100) >= gap_rate) begin
        blk_valid <= 1'b1;
        key <= {vector[4 * sent], vector[4 * sent + 1]};
        blk_in <= vector[4 * sent + 2];
      end else begin
        blk_valid <= 1'b0;
      end
    end
  end

  // every result in order, set by the LATENCY-th edge after the accepting one
  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      latency = cycle - 1 - accept_cycle[received];
      if (latency < shortest) begin
        shortest = latency;
      end
      if (latency > longest) begin
        longest = latency;
      end
      if (latency != LATENCY) begin
        errors = errors + 1;
        $display("FAIL block %0d out %0d cycles after its accept, %0d expected", received, latency, LATENCY);
      end
      if (res_block !== vector[4 * received + 3]) begin
        errors = errors + 1;
        $display("FAIL block %0d: got %h expected %h", received, res_block, vector[4 * received + 3]);
      end
      received = received + 1;
    end
  end

  task run_pass;
    input integer gaps;
    begin
      sent = 0;
      received = 0;
      gap_rate = gaps;
      rst_n = 1'b0;
      repeat (4) @(posedge clk);
      rst_n <= 1'b1;
      while (received < VECTORS && cycle < 100000) @(posedge clk);
      repeat (40) @(posedge clk);
      if (received != VECTORS) begin
        errors = errors + 1;
        $display("FAIL only %0d of %0d results", received, VECTORS);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $display("FAIL no +vectors file");
      $finish;
    end
    $readmemh(vector_file, vector);

    // back to back, then with gaps that move blocks between the two entry stages
    run_pass(0);
    run_pass(90);
    run_pass(97);
    $display("aes256_ctr latency: %0d to %0d cycles over %0d blocks, %0d errors", shortest, longest, 3 * VECTORS, errors);
    if (errors == 0) begin
      $display("PASS aes256_ctr_latency_tb");
    end else begin
      $display("FAIL aes256_ctr_latency_tb");
    end
    $finish;
  end

endmodule
