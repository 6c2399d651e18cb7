`timescale 1ns/1ps

module mac_ingress_stall_tb;

  reg clk_core = 1'b0;
  reg div_sync = 1'b0;
  reg core_rst_n = 1'b0;
  wire clk_q;
  wire rst_n;
  wire q_rst_n;

  always #0.444 clk_core = ~clk_core;

  port_clock u_port_clock (
    .clk_core   (clk_core),
    .scan_clk   (1'b0),
    .scan_mode  (1'b0),
    .div_sync   (div_sync),
    .core_rst_n (core_rst_n),
    .clk_q      (clk_q),
    .rst_n      (rst_n),
    .q_rst_n    (q_rst_n)
  );

  reg [63:0] mac_tdata = 64'd0;
  reg [7:0] mac_tkeep = 8'd0;
  reg mac_tvalid = 1'b0;
  reg mac_tlast = 1'b0;
  reg mac_tuser = 1'b0;
  wire mac_tready;
  wire fifo_valid;
  wire [63:0] fifo_data;
  wire [7:0] fifo_keep;
  wire fifo_last;
  wire fifo_user;
  reg fifo_ready = 1'b0;

  mac_ingress dut (
    .clk_q      (clk_q),
    .q_rst_n    (q_rst_n),
    .clk        (clk_core),
    .rst_n      (rst_n),
    .mac_tdata  (mac_tdata),
    .mac_tkeep  (mac_tkeep),
    .mac_tvalid (mac_tvalid),
    .mac_tlast  (mac_tlast),
    .mac_tuser  (mac_tuser),
    .mac_tready (mac_tready),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_data),
    .fifo_keep  (fifo_keep),
    .fifo_last  (fifo_last),
    .fifo_user  (fifo_user),
    .fifo_ready (fifo_ready)
  );

  integer errors = 0;
  integer accepted = 0;
  integer popped = 0;
  integer core_cycle = 0;
  integer source_on = 0;
  integer sink_on = 1;
  integer first_accept = -1;
  integer first_valid = -1;

  function [73:0] beat;
    input integer number;
    reg [31:0] tag;
    begin
      tag = number * 32'h6b43a9b5;
      beat = {tag[7], tag[3], tag[23:16], number[31:0], ~tag};
    end
  endfunction

  // source on clk_q, every cycle while on
  always @(posedge clk_q) begin
    if (mac_tvalid && mac_tready) begin
      if (first_accept < 0) begin
        first_accept = core_cycle;
      end
      accepted = accepted + 1;
    end
    if (mac_tvalid && !mac_tready) begin
      mac_tvalid <= 1'b1;
    end else if (source_on) begin
      mac_tvalid <= 1'b1;
      {mac_tuser, mac_tlast, mac_tkeep, mac_tdata} <= beat(accepted);
    end else begin
      mac_tvalid <= 1'b0;
    end
  end

  // sink on clk_core, beats in order
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (rst_n && fifo_valid && first_valid < 0) begin
      first_valid = core_cycle;
    end
    if (rst_n && fifo_valid && fifo_ready) begin
      if ({fifo_user, fifo_last, fifo_keep, fifo_data} !== beat(popped)) begin
        errors = errors + 1;
        $display("FAIL beat %0d: got %h expected %h", popped, {fifo_user, fifo_last, fifo_keep, fifo_data}, beat(popped));
      end
      popped = popped + 1;
    end
    fifo_ready <= sink_on;
  end

  task core_cycles;
    input integer count;
    begin
      repeat (count) @(negedge clk_core);
    end
  endtask

  integer k;
  integer resumed;

  initial begin
    core_cycles(4);
    div_sync = 1'b1;
    core_cycles(1);
    div_sync = 1'b0;
    core_cycles(70);
    core_rst_n = 1'b1;
    while (!(rst_n && q_rst_n)) @(negedge clk_core);

    // the parser stops with the fifo empty, then beats arrive at every clk_q phase
    for (k = 0; k < 8; k = k + 1) begin
      source_on = 0;
      sink_on = 1;
      core_cycles(40);
      sink_on = 0;
      core_cycles(2 + k);
      first_accept = -1;
      first_valid = -1;
      source_on = 1;
      core_cycles(200);

      // the oldest beat waits on the output without fifo_ready
      if (first_valid < 0 || first_valid - first_accept > 8) begin
        errors = errors + 1;
        $display("FAIL stall %0d: beat taken at cycle %0d, fifo_valid at %0d with fifo_ready low", k, first_accept, first_valid);
      end

      // sixteen entries and the output register hold 17 beats
      if (accepted - popped != 17 || mac_tready) begin
        errors = errors + 1;
        $display("FAIL stall %0d: %0d beats held with the parser stopped, 17 expected", k, accepted - popped);
      end

      // the parser resumes and takes a beat on every clk_core cycle
      source_on = 0;
      resumed = popped;
      sink_on = 1;
      core_cycles(18);
      if (popped - resumed != 17) begin
        errors = errors + 1;
        $display("FAIL stall %0d: %0d beats in the first 17 cycles after the parser resumed", k, popped - resumed);
      end
    end

    core_cycles(100);
    if (popped != accepted) begin
      errors = errors + 1;
      $display("FAIL %0d beats accepted, %0d delivered", accepted, popped);
    end

    $display("mac_ingress stall: %0d beats, %0d errors", accepted, errors);
    if (errors == 0) begin
      $display("PASS mac_ingress_stall_tb");
    end else begin
      $display("FAIL mac_ingress_stall_tb");
    end
    $finish;
  end

endmodule
