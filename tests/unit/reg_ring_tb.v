`timescale 1ns/1ps
`default_nettype none

module reg_ring_tb;

    localparam ACCEPTED = 32'h4000_0000;
    localparam BUSY = 32'h8000_0000;
    localparam BADOP = 32'hC000_0004;
    localparam FULL = 32'hffff_ffff;
    localparam LOG = 16384;

    reg         clk = 1'b0;
    reg         ring_clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         rst_ring_n = 1'b0;
    reg  [31:0] ring_in_data = 32'd0;
    reg         ring_in_valid = 1'b0;
    wire [31:0] ring_out_data;
    wire        ring_out_valid;
    wire        ring_rst_n;
    wire        ring_core_rst_n;
    reg         lkp_init_done = 1'b0;

    wire [3:0]   tbl_op;
    wire [3:0]   tbl_table;
    wire [8:0]   tbl_index;
    wire [255:0] tbl_data;
    wire         lkp_tbl_valid;
    reg          lkp_tbl_ack = 1'b0;
    reg  [3:0]   lkp_tbl_result = 4'd0;
    reg  [255:0] lkp_tbl_rdata = 256'd0;
    wire         kd_tbl_valid;
    reg          kd_tbl_ack = 1'b0;
    reg  [255:0] kd_tbl_rdata = 256'd0;
    wire         rc_tbl_valid;
    reg          rc_tbl_ack = 1'b0;
    reg  [255:0] rc_tbl_rdata = 256'd0;
    reg          sb_set_valid = 1'b0;
    reg  [1:0]   sb_set_port = 2'd0;
    reg  [8:0]   sb_set_index = 9'd0;
    reg          sb_clear_valid = 1'b0;
    reg  [1:0]   sb_clear_port = 2'd0;
    reg          ans_valid = 1'b0;
    reg  [1:0]   ans_port = 2'd0;
    reg  [1:0]   ans_code = 2'd0;

    integer errors = 0;

    always #0.444444 clk = ~clk;
    always #5.0 ring_clk = ~ring_clk;

    // resets as clock_reset makes them
    sync_cell u_ring_rst (.clk(ring_clk), .d(rst_ring_n), .q(ring_rst_n));
    sync_cell u_ring_core_rst (.clk(clk), .d(rst_ring_n), .q(ring_core_rst_n));

    reg_ring dut (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .ring_in_data    (ring_in_data),
        .ring_in_valid   (ring_in_valid),
        .ring_out_data   (ring_out_data),
        .ring_out_valid  (ring_out_valid),
        .clk             (clk),
        .rst_n           (rst_n),
        .ring_core_rst_n (ring_core_rst_n),
        .test_en         (1'b0),
        .lkp_init_done   (lkp_init_done),
        .tbl_op          (tbl_op),
        .tbl_table       (tbl_table),
        .tbl_index       (tbl_index),
        .tbl_data        (tbl_data),
        .lkp_tbl_valid   (lkp_tbl_valid),
        .lkp_tbl_ack     (lkp_tbl_ack),
        .lkp_tbl_result  (lkp_tbl_result),
        .lkp_tbl_rdata   (lkp_tbl_rdata),
        .kd_tbl_valid    (kd_tbl_valid),
        .kd_tbl_ack      (kd_tbl_ack),
        .kd_tbl_rdata    (kd_tbl_rdata),
        .rc_tbl_valid    (rc_tbl_valid),
        .rc_tbl_ack      (rc_tbl_ack),
        .rc_tbl_rdata    (rc_tbl_rdata),
        .sb_set_valid    (sb_set_valid),
        .sb_set_port     (sb_set_port),
        .sb_set_index    (sb_set_index),
        .sb_clear_valid  (sb_clear_valid),
        .sb_clear_port   (sb_clear_port),
        .ans_valid       (ans_valid),
        .ans_port        (ans_port),
        .ans_code        (ans_code)
    );

    // ring log, one entry per ring_clk edge
    integer     edge_count = 0;
    reg         in_logged [0:LOG-1];
    reg  [31:0] out_data_log [0:LOG-1];
    reg         out_logged [0:LOG-1];
    reg         reset_log [0:LOG-1];
    reg  [31:0] expect_data [0:LOG-1];
    reg  [31:0] expect_mask [0:LOG-1];
    integer     i;

    initial begin
        for (i = 0; i < LOG; i = i + 1) begin
            in_logged[i] = 1'b0;
            out_logged[i] = 1'b0;
            reset_log[i] = 1'b0;
            expect_data[i] = 32'd0;
            expect_mask[i] = 32'd0;
        end
    end

    always @(posedge ring_clk) begin
        edge_count = edge_count + 1;
        in_logged[edge_count] = ring_in_valid & ring_rst_n;
        reset_log[edge_count] = ~ring_rst_n;
        out_logged[edge_count] = ring_out_valid;
        out_data_log[edge_count] = ring_out_data;
    end

    // message driver
    reg  [31:0] tx_word [0:31];
    reg  [31:0] tx_expect [0:31];
    reg  [31:0] tx_mask [0:31];

    function [31:0] header;
        input [3:0] op;
        input [3:0] hops;
        input       done;
        input [3:0] table_id;
        input [8:0] index;
        begin
            header = {op, hops, done, 10'd0, table_id, index};
        end
    endfunction

    task send;
        input integer count;
        integer k;
        begin
            for (k = 0; k < count; k = k + 1) begin
                @(negedge ring_clk);
                ring_in_valid = 1'b1;
                ring_in_data = tx_word[k];
                expect_data[edge_count + 1] = tx_expect[k];
                expect_mask[edge_count + 1] = tx_mask[k];
            end
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data = $random;
        end
    endtask

    // executed here: header gets done, data as sent, trailer as status
    task prepare;
        input [3:0] op;
        input [3:0] table_id;
        input [8:0] index;
        input integer count;
        input [31:0] status;
        integer k;
        begin
            tx_word[0] = header(op, 4'd0, 1'b0, table_id, index);
            tx_expect[0] = header(op, 4'd0, 1'b1, table_id, index);
            tx_mask[0] = FULL;
            for (k = 1; k <= count; k = k + 1) begin
                tx_word[k] = {index[7:0], 4'h4, k[3:0], 8'h5a, k[7:0]};
                tx_expect[k] = tx_word[k];
                tx_mask[k] = FULL;
            end
            tx_word[count + 1] = 32'h0bad_cafe;
            tx_expect[count + 1] = status;
            tx_mask[count + 1] = FULL;
        end
    endtask

    task idle;
        input integer cycles;
        begin
            repeat (cycles) @(negedge ring_clk);
        end
    endtask

    task fail;
        input [8*64-1:0] text;
        begin
            $display("FAIL %0s at %0t", text, $time);
            errors = errors + 1;
        end
    endtask

    // table models
    reg  [255:0] key_table [0:511];
    reg  [255:0] ctx_table [0:511];
    reg  [127:0] rpl_table [0:511];
    reg  [63:0]  lookup_keys [0:7];
    reg  [7:0]   lookup_used;
    reg  [63:0]  sci_table [0:3];
    integer      lkp_delay = 3;
    integer      kd_delay = 5;
    integer      rc_delay = 4;
    integer      kd_writes = 0;
    integer      lkp_writes = 0;
    integer      j;
    reg  [8:0]   held_index [0:3];
    reg  [3:0]   held_used = 4'd0;

    task check_stable;
        input        valid;
        input [3:0]  op;
        input [8:0]  index;
        input [255:0] data;
        begin
            if (valid & ((tbl_op !== op) | (tbl_index !== index) | (tbl_data !== data))) begin
                fail("table request changed while valid");
            end
        end
    endtask

    initial begin : lookup_model
        reg [3:0] op;
        reg [8:0] index;
        reg [255:0] data;
        reg aborted;
        reg found;
        integer slot;
        lookup_used = 8'd0;
        forever begin
            @(posedge clk);
            if (lkp_tbl_valid === 1'b1) begin
                op = tbl_op;
                index = tbl_index;
                data = tbl_data;
                aborted = 1'b0;
                repeat (lkp_delay) begin
                    @(posedge clk);
                    aborted = aborted | ~rst_n;
                    check_stable(lkp_tbl_valid & ~aborted, op, index, data);
                end
                if (!aborted) begin
                found = 1'b0;
                slot = -1;
                for (j = 0; j < 8; j = j + 1) begin
                    if (lookup_used[j] & (lookup_keys[j] == data[63:0])) begin
                        found = 1'b1;
                        slot = j;
                    end
                end
                lkp_tbl_result <= 4'd0;
                lkp_tbl_rdata <= {tbl_table, 3'd0, index, 240'h1234};
                if (op == 4'd4) begin
                    if (found) begin
                        lkp_tbl_result <= 4'd2;
                    end else begin
                        lookup_keys[index[2:0]] = data[63:0];
                        lookup_used[index[2:0]] = 1'b1;
                        lkp_writes = lkp_writes + 1;
                    end
                end else if (op == 4'd5) begin
                    if (found) begin
                        lookup_used[slot] = 1'b0;
                        lkp_writes = lkp_writes + 1;
                    end else begin
                        lkp_tbl_result <= 4'd3;
                    end
                end else if (op == 4'd8) begin
                    sci_table[index[1:0]] = data[63:0];
                    lkp_writes = lkp_writes + 1;
                end
                lkp_tbl_ack <= 1'b1;
                @(posedge clk);
                lkp_tbl_ack <= 1'b0;
                // the lookup unit drives its answer only in the acknowledge cycle
                lkp_tbl_rdata <= 256'd0;
                @(posedge clk);
                if (lkp_tbl_valid !== 1'b0) begin
                    fail("lookup valid held after ack");
                end
                end
            end
        end
    end

    initial begin : key_model
        reg [3:0] op;
        reg [8:0] index;
        reg [255:0] data;
        reg aborted;
        forever begin
            @(posedge clk);
            if (kd_tbl_valid === 1'b1) begin
                op = tbl_op;
                index = tbl_index;
                data = tbl_data;
                for (j = 0; j < 4; j = j + 1) begin
                    if (held_used[j] & (held_index[j] == index) & (op != 4'd6)) begin
                        fail("key write raised for a held index");
                    end
                end
                aborted = 1'b0;
                repeat (kd_delay) begin
                    @(posedge clk);
                    aborted = aborted | ~rst_n;
                    check_stable(kd_tbl_valid & ~aborted, op, index, data);
                end
                if (!aborted) begin
                if (op == 4'd1) begin
                    key_table[index] = data;
                    kd_writes = kd_writes + 1;
                end else if (op == 4'd2) begin
                    ctx_table[index] = data;
                    kd_writes = kd_writes + 1;
                end
                kd_tbl_rdata <= (tbl_table == 4'd0) ? key_table[index] : ctx_table[index];
                kd_tbl_ack <= 1'b1;
                @(posedge clk);
                kd_tbl_ack <= 1'b0;
                // the key unit drives its answer only in the acknowledge cycle
                kd_tbl_rdata <= 256'd0;
                @(posedge clk);
                end
            end
        end
    end

    initial begin : replay_model
        reg [3:0] op;
        reg [8:0] index;
        reg [255:0] data;
        reg aborted;
        forever begin
            @(posedge clk);
            if (rc_tbl_valid === 1'b1) begin
                op = tbl_op;
                index = tbl_index;
                data = tbl_data;
                for (j = 0; j < 4; j = j + 1) begin
                    if (held_used[j] & (held_index[j] == index) & (op != 4'd6)) begin
                        fail("replay write raised for a held index");
                    end
                end
                aborted = 1'b0;
                repeat (rc_delay) begin
                    @(posedge clk);
                    aborted = aborted | ~rst_n;
                    check_stable(rc_tbl_valid & ~aborted, op, index, data);
                end
                if (!aborted) begin
                if (op == 4'd3) begin
                    rpl_table[index] = data[127:0];
                end
                rc_tbl_rdata <= {128'd0, rpl_table[index]};
                rc_tbl_ack <= 1'b1;
                @(posedge clk);
                rc_tbl_ack <= 1'b0;
                // the replay unit drives its answer only in the acknowledge cycle
                rc_tbl_rdata <= 256'd0;
                @(posedge clk);
                end
            end
        end
    end

    task hold_index;
        input [1:0] port;
        input [8:0] index;
        begin
            @(posedge clk);
            sb_set_valid <= 1'b1;
            sb_set_port <= port;
            sb_set_index <= index;
            held_index[port] = index;
            held_used[port] = 1'b1;
            @(posedge clk);
            sb_set_valid <= 1'b0;
        end
    endtask

    task release_port;
        input [1:0] port;
        begin
            @(posedge clk);
            held_used[port] = 1'b0;
            sb_clear_valid <= 1'b1;
            sb_clear_port <= port;
            @(posedge clk);
            sb_clear_valid <= 1'b0;
        end
    endtask

    task answer;
        input [1:0] port;
        input [1:0] code;
        begin
            @(posedge clk);
            ans_valid <= 1'b1;
            ans_port <= port;
            ans_code <= code;
            @(posedge clk);
            ans_valid <= 1'b0;
        end
    endtask

    // read back through RD_REQ and RD_DATA, expected data in read_expect
    reg  [255:0] read_expect;

    task read_back;
        input [3:0] table_id;
        input [8:0] index;
        integer k;
        begin
            prepare(4'd6, table_id, index, 0, ACCEPTED);
            send(2);
            idle(12);
            prepare(4'd7, 4'd0, 9'd0, 8, ACCEPTED);
            for (k = 1; k <= 8; k = k + 1) begin
                tx_expect[k] = read_expect[256 - 32 * k +: 32];
            end
            send(10);
            idle(2);
        end
    endtask

    reg  [255:0] key_word;
    integer      writes_before;

    initial begin
        for (j = 0; j < 512; j = j + 1) begin
            key_table[j] = 256'd0;
            ctx_table[j] = 256'd0;
            rpl_table[j] = 128'd0;
        end

        // both resets, lookup tables still clearing
        idle(10);
        rst_n = 1'b1;
        rst_ring_n = 1'b1;
        idle(4);

        // forwarding of foreign messages
        tx_word[0] = header(4'd1, 4'd3, 1'b0, 4'd0, 9'd17);
        tx_expect[0] = header(4'd1, 4'd2, 1'b0, 4'd0, 9'd17);
        tx_mask[0] = FULL;
        for (j = 1; j < 10; j = j + 1) begin
            tx_word[j] = 32'h1111_0000 + j;
            tx_expect[j] = tx_word[j];
            tx_mask[j] = FULL;
        end
        send(10);
        tx_word[0] = header(4'd4, 4'd0, 1'b1, 4'd0, 9'd17);
        tx_expect[0] = tx_word[0];
        send(5);
        tx_word[0] = header(4'd12, 4'd1, 1'b0, 4'd0, 9'd3);
        tx_expect[0] = header(4'd12, 4'd0, 1'b0, 4'd0, 9'd3);
        send(3);
        if (kd_writes != 0) begin
            fail("foreign message executed");
        end

        // write while the lookup tables clear
        prepare(4'd1, 4'd0, 9'd5, 8, BUSY);
        send(10);
        idle(20);
        if (kd_writes != 0) begin
            fail("write taken before lkp_init_done");
        end
        lkp_init_done = 1'b1;
        idle(4);

        // key write and read back
        prepare(4'd1, 4'd0, 9'd261, 8, ACCEPTED);
        key_word = {tx_word[1], tx_word[2], tx_word[3], tx_word[4], tx_word[5], tx_word[6], tx_word[7], tx_word[8]};
        send(10);
        idle(10);
        if (key_table[261] !== key_word) begin
            fail("key word not written");
        end
        read_expect = key_word;
        read_back(4'd0, 9'd261);

        // second write while the first is held gets BUSY and changes nothing
        kd_delay = 600;
        prepare(4'd2, 4'd0, 9'd7, 8, ACCEPTED);
        send(10);
        prepare(4'd1, 4'd0, 9'd8, 8, BUSY);
        send(10);
        prepare(4'd6, 4'd2, 9'd8, 0, BUSY);
        send(2);
        prepare(4'd6, 4'd6, 9'd0, 0, ACCEPTED);
        send(2);
        read_expect = {224'd0, 32'h8000_0000};
        prepare(4'd7, 4'd0, 9'd0, 8, ACCEPTED);
        for (j = 1; j <= 8; j = j + 1) begin
            tx_expect[j] = read_expect[256 - 32 * j +: 32];
        end
        send(10);
        idle(80);
        if (key_table[8] !== 256'd0) begin
            fail("busy write changed the table");
        end
        if (kd_writes != 2) begin
            fail("held write did not complete");
        end
        kd_delay = 5;

        // back to back messages in one valid run
        prepare(4'd8, 4'd0, 9'd2, 2, ACCEPTED);
        for (j = 0; j < 4; j = j + 1) begin
            tx_word[4 + j] = tx_word[j];
            tx_expect[4 + j] = (j == 3) ? BUSY : tx_expect[j];
            tx_mask[4 + j] = FULL;
        end
        send(8);
        idle(10);
        if (sci_table[2] !== {tx_word[1], tx_word[2]}) begin
            fail("sci not written");
        end

        // unknown opcodes and tables
        tx_word[0] = header(4'd0, 4'd0, 1'b0, 4'd0, 9'd0);
        tx_expect[0] = header(4'd0, 4'd0, 1'b1, 4'd0, 9'd0);
        tx_word[1] = 32'h1234_5678;
        tx_expect[1] = tx_word[1];
        tx_word[2] = 32'h0000_0001;
        tx_expect[2] = BADOP;
        send(3);
        prepare(4'd6, 4'd9, 9'd0, 0, BADOP);
        send(2);

        // insert and delete results in table 6
        prepare(4'd4, 4'd0, 9'd3, 3, ACCEPTED);
        tx_word[1] = 32'h4000_0001;
        tx_word[2] = 32'hfeed_0000;
        tx_word[3] = 32'h0000_0042;
        for (j = 1; j <= 3; j = j + 1) begin
            tx_expect[j] = tx_word[j];
        end
        send(5);
        idle(10);
        if (!lookup_used[3] | (lookup_keys[3] !== 64'hfeed_0000_0000_0042)) begin
            fail("insert not applied");
        end
        send(5);
        idle(10);
        read_expect = {224'd0, 32'h0000_0002};
        read_back(4'd6, 9'd0);
        prepare(4'd5, 4'd0, 9'd3, 3, ACCEPTED);
        tx_word[1] = 32'h4000_0001;
        tx_word[2] = 32'hfeed_0000;
        tx_word[3] = 32'h0000_0043;
        for (j = 1; j <= 3; j = j + 1) begin
            tx_expect[j] = tx_word[j];
        end
        send(5);
        idle(10);
        read_expect = {224'd0, 32'h0000_0003};
        read_back(4'd6, 9'd0);

        // RD_DATA right after RD_REQ finds the buffer busy
        prepare(4'd6, 4'd1, 9'd7, 0, ACCEPTED);
        send(2);
        prepare(4'd7, 4'd0, 9'd0, 8, BUSY);
        send(10);
        idle(10);

        // counters of one port
        answer(2'd1, 2'd0);
        answer(2'd1, 2'd0);
        answer(2'd1, 2'd2);
        answer(2'd1, 2'd3);
        answer(2'd0, 2'd1);
        read_expect = {128'd0, 32'd1, 32'd1, 32'd0, 32'd2};
        read_back(4'd5, 9'd1);

        // scoreboard holds a write back until the index is released
        hold_index(2'd2, 9'd300);
        writes_before = kd_writes;
        prepare(4'd1, 4'd0, 9'd300, 8, ACCEPTED);
        send(10);
        idle(30);
        if (kd_writes != writes_before) begin
            fail("write to a held index went ahead");
        end
        release_port(2'd2);
        idle(10);
        if (kd_writes != writes_before + 1) begin
            fail("write did not resume after release");
        end

        // replay word write and read
        prepare(4'd3, 4'd0, 9'd44, 4, ACCEPTED);
        send(6);
        idle(10);
        read_expect = {128'd0, tx_word[1], tx_word[2], tx_word[3], tx_word[4]};
        read_back(4'd2, 9'd44);

        // ring reset alone in the middle of a message
        writes_before = kd_writes;
        // Three messages run back to back so that words still arrive after the
        // reset ends. Those must pass unchanged, and none may execute.
        prepare(4'd1, 4'd0, 9'd99, 8, ACCEPTED);
        for (j = 0; j < 30; j = j + 1) begin
            tx_word[j] = tx_word[j % 10];
            tx_expect[j] = tx_word[j];
            tx_mask[j] = FULL;
        end
        tx_expect[0] = header(4'd1, 4'd0, 1'b1, 4'd0, 9'd99);
        fork
            send(30);
            begin
                idle(2);
                rst_ring_n = 1'b0;
                idle(8);
                rst_ring_n = 1'b1;
            end
        join
        idle(2);

        if (kd_writes != writes_before) begin
            fail("cut message executed");
        end

        // a message in the first cycle after a ring reset ends
        rst_ring_n = 1'b0;
        idle(8);
        rst_ring_n = 1'b1;
        @(posedge ring_rst_n);
        writes_before = kd_writes;
        prepare(4'd1, 4'd0, 9'd100, 8, ACCEPTED);
        key_word = {tx_word[1], tx_word[2], tx_word[3], tx_word[4], tx_word[5], tx_word[6], tx_word[7], tx_word[8]};
        send(10);
        idle(10);
        if (kd_writes != writes_before + 1) begin
            fail("first message after ring reset lost");
        end
        if (key_table[100] !== key_word) begin
            fail("first write after ring reset lost");
        end

        // ring reset while a write is issued in the core
        kd_delay = 300;
        writes_before = kd_writes;
        prepare(4'd2, 4'd0, 9'd101, 8, ACCEPTED);
        send(10);
        idle(3);
        rst_ring_n = 1'b0;
        idle(8);
        rst_ring_n = 1'b1;
        idle(30);
        if (kd_writes != writes_before + 1) begin
            fail("issued write did not finish across ring reset");
        end
        kd_delay = 5;
        prepare(4'd2, 4'd0, 9'd102, 8, ACCEPTED);
        send(10);
        idle(10);
        if (kd_writes != writes_before + 2) begin
            fail("handshake stuck after ring reset");
        end

        // core reset alone with a write held: the write is dropped, and after the
        // table clear writes stay BUSY until the reset report has been read
        kd_delay = 50;
        writes_before = kd_writes;
        prepare(4'd1, 4'd0, 9'd103, 8, ACCEPTED);
        send(10);
        rst_n = 1'b0;
        lkp_init_done = 1'b0;
        key_table[103] = 256'd0;
        idle(8);
        rst_n = 1'b1;
        prepare(4'd1, 4'd0, 9'd104, 8, BUSY);
        send(10);
        idle(4);
        lkp_init_done = 1'b1;
        idle(12);
        if (kd_writes != writes_before) begin
            fail("held write executed after core reset");
        end
        kd_delay = 5;
        prepare(4'd1, 4'd0, 9'd104, 8, BUSY);
        send(10);
        idle(10);
        if (kd_writes != writes_before) begin
            fail("write taken before the reset report was read");
        end
        read_expect = key_table[261];
        read_back(4'd0, 9'd261);
        read_expect = {224'd0, 32'h4000_0000};
        read_back(4'd6, 9'd0);
        prepare(4'd1, 4'd0, 9'd104, 8, ACCEPTED);
        key_word = {tx_word[1], tx_word[2], tx_word[3], tx_word[4], tx_word[5], tx_word[6], tx_word[7], tx_word[8]};
        send(10);
        idle(10);
        if (key_table[104] !== key_word) begin
            fail("first write after the reset report");
        end
        read_expect = {224'd0, 32'h0000_0000};
        read_back(4'd6, 9'd0);

        // an INSERT held through a core reset is dropped and leaves the last result alone
        lkp_delay = 60;
        writes_before = lkp_writes;
        prepare(4'd4, 4'd0, 9'd6, 3, ACCEPTED);
        tx_word[1] = 32'h4000_0001;
        tx_word[2] = 32'hfeed_0000;
        tx_word[3] = 32'h0000_0066;
        for (j = 1; j <= 3; j = j + 1) begin
            tx_expect[j] = tx_word[j];
        end
        send(5);
        idle(1);
        rst_n = 1'b0;
        lkp_init_done = 1'b0;
        idle(8);
        rst_n = 1'b1;
        idle(4);
        lkp_init_done = 1'b1;
        idle(80);
        lkp_delay = 3;
        if (lkp_writes != writes_before) begin
            fail("held insert executed after core reset");
        end
        read_expect = {224'd0, 32'h4000_0000};
        read_back(4'd6, 9'd0);
        read_expect = {224'd0, 32'h0000_0000};
        read_back(4'd6, 9'd0);

        idle(20);
        check_log;
        if (errors == 0) begin
            $display("PASS reg_ring_tb");
        end else begin
            $display("FAIL reg_ring_tb errors=%0d", errors);
        end
        $finish;
    end

    // Every accepted input word must leave two ring_clk edges later, unless a
    // reset cut it, and nothing may leave without an input word.
    task check_log;
        integer c;
        integer words;
        begin
            words = 0;
            for (c = 3; c < edge_count; c = c + 1) begin
                if (out_logged[c]) begin
                    words = words + 1;
                    if (!in_logged[c - 2]) begin
                        fail("output word without input");
                    end else if ((out_data_log[c] & expect_mask[c - 2]) !== (expect_data[c - 2] & expect_mask[c - 2])) begin
                        $display("edge %0d: out %h expected %h", c, out_data_log[c], expect_data[c - 2]);
                        fail("output word differs");
                    end
                end
                if (in_logged[c] & ~reset_log[c + 1] & ~reset_log[c + 2] & ~out_logged[c + 2]) begin
                    fail("input word not forwarded");
                end
            end
            $display("ring words checked %0d", words);
        end
    endtask

    initial begin
        #400000;
        fail("timeout");
        $finish;
    end

endmodule

`default_nettype wire
