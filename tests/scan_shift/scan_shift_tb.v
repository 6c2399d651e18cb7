`timescale 1ns / 1ps

module scan_shift_tb;

  localparam CHAINS = `CHAINS;
  localparam EXTRA = 128;
  localparam LINE = 8 * 200;

  reg clk_core = 1'b0;
  reg scan_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  `DUT dut (
`ifdef RING_CLK
    .ring_clk(ring_clk),
`endif
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  integer length [0:CHAINS-1];
  reg invert [0:CHAINS-1];
  reg [LINE-1:0] label [0:CHAINS-1];
  reg [31:0] source [0:CHAINS-1];
  reg [31:0] expected [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer errors [0:CHAINS-1];

  function [31:0] advance(input [31:0] state);
    advance = {1'b0, state[31:1]} ^ (state[0] ? 32'h80200003 : 32'h0);
  endfunction

  function [LINE-1:0] chomp(input [LINE-1:0] text);
    begin
      chomp = text;
      while (chomp[7:0] == 8'h0a || chomp[7:0] == 8'h0d || chomp[7:0] == 8'h20)
        chomp = chomp >> 8;
    end
  endfunction

  reg [LINE-1:0] path;
  reg [LINE-1:0] text;
  integer file;
  integer fields;
  integer index;
  integer chain_length;
  integer chain_invert;
  integer chain;
  integer cycle;
  integer shifts;
  integer failures;

  initial begin
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = -1;
      invert[chain] = 1'b0;
      label[chain] = 0;
      checked[chain] = 0;
      errors[chain] = 0;
      source[chain] = 32'h1 + chain * 32'h9e3779b9;
      expected[chain] = source[chain];
    end

    // chain table
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SHIFT FAIL: no +chains=<table>");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SHIFT FAIL: cannot open %0s", path);
      $finish;
    end
    fields = $fscanf(file, "%d %d %d ", index, chain_length, chain_invert);
    while (fields == 3) begin
      text = 0;
      fields = $fgets(text, file);
      text = chomp(text);
      if (index < 0 || index >= CHAINS) begin
        $display("%0s  FAIL", text);
        failures = failures + 1;
      end else begin
        length[index] = chain_length;
        invert[index] = chain_invert[0];
        label[index] = text;
      end
      fields = $fscanf(file, "%d %d %d ", index, chain_length, chain_invert);
    end
    $fclose(file);

    shifts = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (length[chain] > shifts)
        shifts = length[chain];
    shifts = shifts + EXTRA;

    // shift, every clock together
    for (cycle = 0; cycle < shifts; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = source[chain][0];
        source[chain] = advance(source[chain]);
      end
      #5;
      clk_core = 1'b1;
      scan_clk = 1'b1;
      ring_clk = 1'b1;
      #5;
      clk_core = 1'b0;
      scan_clk = 1'b0;
      ring_clk = 1'b0;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (length[chain] > 0 && cycle + 1 >= length[chain]) begin
          if (scan_out[chain] !== (expected[chain][0] ^ invert[chain]))
            errors[chain] = errors[chain] + 1;
          checked[chain] = checked[chain] + 1;
          expected[chain] = advance(expected[chain]);
        end
    end

    // one line a chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 0) begin
        $display("chain %0d  not traced  FAIL", chain);
        failures = failures + 1;
      end else if (length[chain] == 0) begin
        $display("%0s  FAIL", label[chain]);
        failures = failures + 1;
      end else begin
        $display("%0s  %0d flops  %0s  %0d bits  %0d errors  %0s", label[chain], length[chain],
                 invert[chain] ? "inverting" : "direct", checked[chain], errors[chain],
                 errors[chain] == 0 ? "PASS" : "FAIL");
        if (errors[chain] != 0)
          failures = failures + 1;
      end
    end
    if (failures == 0)
      $display("SHIFT PASS");
    else
      $display("SHIFT FAIL: %0d failures", failures);
    $finish;
  end

endmodule
