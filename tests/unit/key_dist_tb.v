`timescale 1ns/1ps
`default_nettype none

module key_dist_tb;

    localparam [3:0] OP_WR_KEY = 4'd1;
    localparam [3:0] OP_WR_CTX = 4'd2;
    localparam [3:0] OP_RD_REQ = 4'd6;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          kd_start = 1'b0;
    reg  [1:0]   kd_port = 2'd0;
    reg  [8:0]   kd_index = 9'd0;
    reg  [2:0]   kd_flags = 3'd0;
    wire         kd_busy;
    wire [3:0]   key_valid;
    wire [2:0]   key_beat;
    wire [127:0] key_data;
    wire         wb_req;
    wire [8:0]   wb_index;
    reg          wb_ack = 1'b0;
    reg  [63:0]  wb_next_pn = 64'd0;
    reg  [3:0]   tbl_op = 4'd0;
    reg  [3:0]   tbl_table = 4'd0;
    reg  [8:0]   tbl_index = 9'd0;
    reg  [255:0] tbl_data = 256'd0;
    reg          kd_tbl_valid = 1'b0;
    wire         kd_tbl_ack;
    wire [255:0] kd_tbl_rdata;

    always #0.5 clk = ~clk;

    key_dist dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .kd_start     (kd_start),
        .kd_port      (kd_port),
        .kd_index     (kd_index),
        .kd_flags     (kd_flags),
        .kd_busy      (kd_busy),
        .key_valid    (key_valid),
        .key_beat     (key_beat),
        .key_data     (key_data),
        .wb_req       (wb_req),
        .wb_index     (wb_index),
        .wb_ack       (wb_ack),
        .wb_next_pn   (wb_next_pn),
        .tbl_op       (tbl_op),
        .tbl_table    (tbl_table),
        .tbl_index    (tbl_index),
        .tbl_data     (tbl_data),
        .kd_tbl_valid (kd_tbl_valid),
        .kd_tbl_ack   (kd_tbl_ack),
        .kd_tbl_rdata (kd_tbl_rdata)
    );

    integer errors = 0;
    integer dispatches = 0;
    integer ring_ops = 0;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("FAIL t=%0t %0s", $time, message);
        end
    endtask

    reg [255:0] model_key [0:511];
    reg [255:0] model_context [0:511];
    reg [63:0]  model_next [0:511];
    reg         model_written [0:511];

    function [63:0] bottom;
        input [63:0] next;
        begin
            bottom = (next >= 64'd64) ? next - 64'd64 : 64'd0;
        end
    endfunction

    // window source: answers each request after 2 to 15 cycles
    integer window_delay = 0;
    reg [8:0] window_for;
    reg window_busy = 1'b0;
    integer window_requests = 0;

    // reg_ring merges the table answers with an OR, so the key unit's answer must be zero
    // outside its acknowledge cycle (specification, Register ring).
    always @(posedge clk) begin
        if (rst_n && !kd_tbl_ack && (kd_tbl_rdata !== 256'd0))
            fail("table answer not zero outside the acknowledge");
    end

    always @(posedge clk) begin
        wb_ack <= 1'b0;
        if (wb_req) begin
            if (window_busy)
                fail("second window request outstanding");
            window_busy <= 1'b1;
            window_for <= wb_index;
            window_delay <= 2 + $unsigned($random) % 14;
            window_requests = window_requests + 1;
        end else if (window_busy) begin
            if (window_delay == 0) begin
                wb_ack <= 1'b1;
                wb_next_pn <= model_next[window_for];
                window_busy <= 1'b0;
            end else begin
                window_delay <= window_delay - 1;
            end
        end
    end

    reg [8:0] kd_index_held;
    always @(posedge clk)
        if (kd_start)
            kd_index_held <= kd_index;

    // beat checker for the dispatch in progress
    reg         expecting = 1'b0;
    reg [1:0]   expect_port;
    reg [8:0]   expect_index;
    reg [2:0]   expect_flags;
    integer     next_beat;
    reg [127:0] expect_data;
    reg         start_seen = 1'b0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (start_seen && !kd_busy)
                fail("kd_busy low after kd_start");
            start_seen <= kd_start;
            if (kd_start) begin
                if (expecting)
                    fail("kd_start before the last beat");
                expecting <= 1'b1;
                expect_port <= kd_port;
                expect_index <= kd_index;
                expect_flags <= kd_flags;
                next_beat = 0;
            end
            if (wb_req && wb_index !== kd_index_held)
                fail("window request index");
            if (key_valid != 4'd0) begin
                if (!expecting || key_valid != (4'd1 << expect_port)) begin
                    fail("key_valid to the wrong port");
                end else begin
                    case (next_beat)
                        0: expect_data = model_key[expect_index][255:128];
                        1: expect_data = model_key[expect_index][127:0];
                        2: expect_data = model_context[expect_index][255:128];
                        3: expect_data = model_context[expect_index][127:0];
                        default: expect_data = {61'd0, expect_flags, bottom(model_next[expect_index])};
                    endcase
                    if (key_beat !== next_beat)
                        fail("beat number");
                    if (key_data !== expect_data)
                        fail("beat data");
                    next_beat = next_beat + 1;
                    if (next_beat == 5) begin
                        expecting <= 1'b0;
                        dispatches = dispatches + 1;
                    end
                end
            end
            if (!kd_busy && expecting && next_beat < 5 && !kd_start)
                fail("kd_busy low before the last beat");
        end
    end

    reg [255:0] last_rdata;

    task ring_op;
        input [3:0]   op;
        input [3:0]   table_number;
        input [8:0]   index;
        input [255:0] data;
        integer wait_cycles;
        begin
            @(posedge clk);
            tbl_op <= op;
            tbl_table <= table_number;
            tbl_index <= index;
            tbl_data <= data;
            kd_tbl_valid <= 1'b1;
            wait_cycles = 0;
            @(posedge clk);
            while (!kd_tbl_ack && wait_cycles < 200) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!kd_tbl_ack)
                fail("ring operation never acknowledged");
            last_rdata = kd_tbl_rdata;
            kd_tbl_valid <= 1'b0;
            tbl_data <= {256{1'bx}};
            tbl_index <= 9'bx;
            ring_ops = ring_ops + 1;
            if (op == OP_WR_KEY)
                model_key[index] = data;
            else if (op == OP_WR_CTX)
                model_context[index] = data;
            else if (last_rdata !== (table_number == 4'd1 ? model_context[index] : model_key[index]))
                fail("ring read data");
        end
    endtask

    // the lookup side starts a dispatch only while kd_busy is low
    task automatic dispatch;
        input [1:0] port;
        input [8:0] index;
        input [2:0] flags;
        begin
            @(posedge clk);
            while (kd_busy)
                @(posedge clk);
            kd_start <= 1'b1;
            kd_port <= port;
            kd_index <= index;
            kd_flags <= flags;
            @(posedge clk);
            kd_start <= 1'b0;
            kd_index <= 9'bx;
        end
    endtask

    function [255:0] random_word;
        input integer dummy;
        begin
            random_word = {$random, $random, $random, $random, $random, $random, $random, $random};
        end
    endfunction

    integer i;
    integer k;
    reg running = 1'b0;
    reg [8:0] busy_index = 9'd0;
    reg [8:0] other;

    initial begin
        for (i = 0; i < 512; i = i + 1) begin
            model_written[i] = 1'b0;
            model_next[i] = {$random, $random} >> ($unsigned($random) % 64);
        end
        model_next[0] = 64'd0;
        model_next[1] = 64'd1;
        model_next[2] = 64'd63;
        model_next[3] = 64'd64;
        model_next[4] = 64'd65;
        model_next[256] = 64'h1_0000_0005;
        model_next[257] = 64'hFFFF_FFFF_FFFF_FFFF;
        model_next[258] = 64'h0000_0000_0000_0080;
        model_next[259] = 64'h0000_0008_0000_0005;
        model_next[260] = 64'h0000_0008_0000_0000;
        model_next[261] = 64'h8000_0000_0000_0000;
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;

        // fill both banks of both tables, read some back
        for (i = 0; i < 512; i = i + 1) begin
            ring_op(OP_WR_KEY, 4'd0, i, random_word(0));
            ring_op(OP_WR_CTX, 4'd0, i, random_word(0));
        end
        for (i = 0; i < 512; i = i + 37) begin
            ring_op(OP_RD_REQ, 4'd0, i, 256'd0);
            ring_op(OP_RD_REQ, 4'd1, i, 256'd0);
        end

        // window bottom corner cases
        for (i = 0; i < 5; i = i + 1)
            dispatch(i % 4, i, i);
        dispatch(2'd1, 9'd256, 3'd7);
        dispatch(2'd2, 9'd257, 3'd5);
        dispatch(2'd3, 9'd258, 3'd2);
        dispatch(2'd0, 9'd259, 3'd1);
        dispatch(2'd1, 9'd260, 3'd3);
        dispatch(2'd2, 9'd261, 3'd4);

        // back-to-back dispatches with ring reads and writes of other indices alongside
        running = 1'b1;
        fork
            begin
                for (k = 0; k < 400; k = k + 1) begin
                    busy_index = $unsigned($random) % 512;
                    dispatch($random, busy_index, $random);
                    if (k % 3 == 0)
                        repeat ($unsigned($random) % 4) @(posedge clk);
                end
                running = 1'b0;
            end
            begin
                while (running) begin
                    other = $unsigned($random) % 512;
                    if (other != busy_index) begin
                        case ($unsigned($random) % 4)
                            0: ring_op(OP_WR_KEY, 4'd0, other, random_word(0));
                            1: ring_op(OP_WR_CTX, 4'd0, other, random_word(0));
                            2: ring_op(OP_RD_REQ, 4'd0, other, 256'd0);
                            default: ring_op(OP_RD_REQ, 4'd1, other, 256'd0);
                        endcase
                    end
                    repeat ($unsigned($random) % 6) @(posedge clk);
                end
            end
        join
        repeat (30) @(posedge clk);
        if (expecting)
            fail("last dispatch incomplete");

        $display("dispatches: %0d, window requests: %0d, ring operations: %0d", dispatches, window_requests, ring_ops);
        if (dispatches != 411 || window_requests != 411)
            fail("dispatch count");
        if (errors == 0)
            $display("PASS key_dist_tb");
        else
            $display("FAIL key_dist_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #100000;
        $display("FAIL key_dist_tb: timeout");
        $finish;
    end

endmodule

`default_nettype wire
