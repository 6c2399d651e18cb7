`timescale 1ns/1ps
`default_nettype none

module hash_lookup_tb;

    localparam [3:0] OP_INSERT = 4'd4;
    localparam [3:0] OP_DELETE = 4'd5;
    localparam [3:0] OP_RD_REQ = 4'd6;
    localparam [3:0] OP_WR_SCI = 4'd8;

    localparam [3:0] RESULT_OK       = 4'd0;
    localparam [3:0] RESULT_FULL     = 4'd1;
    localparam [3:0] RESULT_EXISTS   = 4'd2;
    localparam [3:0] RESULT_NOTFOUND = 4'd3;

    localparam integer KEYS = 512;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg  [3:0]   sa_req_valid = 4'd0;
    reg  [7:0]   sa_req_kind = 8'd0;
    reg  [263:0] sa_req_key = 264'd0;
    wire [3:0]   sa_rsp_valid;
    wire         sa_rsp_hit;
    wire [8:0]   sa_rsp_index;
    wire         kd_start;
    wire [1:0]   kd_port;
    wire [8:0]   kd_index;
    wire [2:0]   kd_flags;
    wire         kd_busy;
    wire         sb_set_valid;
    wire [1:0]   sb_set_port;
    wire [8:0]   sb_set_index;
    reg  [3:0]   tbl_op = 4'd0;
    reg  [3:0]   tbl_table = 4'd0;
    reg  [8:0]   tbl_index = 9'd0;
    reg  [255:0] tbl_data = 256'd0;
    reg          lkp_tbl_valid = 1'b0;
    wire         lkp_tbl_ack;
    wire [3:0]   lkp_tbl_result;
    wire [255:0] lkp_tbl_rdata;
    wire         lkp_init_done;

    always #0.5 clk = ~clk;

    hash_lookup dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .sa_req_valid   (sa_req_valid),
        .sa_req_kind    (sa_req_kind),
        .sa_req_key     (sa_req_key),
        .sa_rsp_valid   (sa_rsp_valid),
        .sa_rsp_hit     (sa_rsp_hit),
        .sa_rsp_index   (sa_rsp_index),
        .kd_start       (kd_start),
        .kd_port        (kd_port),
        .kd_index       (kd_index),
        .kd_flags       (kd_flags),
        .kd_busy        (kd_busy),
        .sb_set_valid   (sb_set_valid),
        .sb_set_port    (sb_set_port),
        .sb_set_index   (sb_set_index),
        .tbl_op         (tbl_op),
        .tbl_table      (tbl_table),
        .tbl_index      (tbl_index),
        .tbl_data       (tbl_data),
        .lkp_tbl_valid  (lkp_tbl_valid),
        .lkp_tbl_ack    (lkp_tbl_ack),
        .lkp_tbl_result (lkp_tbl_result),
        .lkp_tbl_rdata  (lkp_tbl_rdata),
        .lkp_init_done  (lkp_init_done)
    );

    integer errors = 0;
    integer moves = 0;
    integer fulls = 0;
    integer lookups_done = 0;
    integer lookups_during_install = 0;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("FAIL t=%0t %0s", $time, message);
        end
    endtask

    // reference hashes, bit-serial crc over {4'b0, kind, an, key}
    function [7:0] crc8;
        input [71:0] data;
        input [7:0]  poly;
        integer i;
        reg [7:0] c;
        begin
            c = 8'd0;
            for (i = 71; i >= 0; i = i - 1)
                c = {c[6:0], 1'b0} ^ ((c[7] ^ data[i]) ? poly : 8'd0);
            crc8 = c;
        end
    endfunction

    function [7:0] hash_of;
        input       way;
        input [1:0] kind;
        input [1:0] an;
        input [63:0] key;
        begin
            hash_of = crc8({4'd0, kind, an, key}, way ? 8'h9B : 8'h07);
        end
    endfunction

    // catalogue check values of the two polynomials over "123456789"
    wire [7:0] check0;
    wire [7:0] check1;
    lookup_crc8 #(.POLY(8'h07)) u_check0 (.data("123456789"), .crc(check0));
    lookup_crc8 #(.POLY(8'h9B)) u_check1 (.data("123456789"), .crc(check1));

    // key dispatch busy model
    integer busy_count = 0;
    assign kd_busy = (busy_count != 0);
    // reg_ring merges the table answers with an OR, so the lookup unit's answer must be zero
    // outside its acknowledge cycle (specification, Register ring).
    always @(posedge clk) begin
        if (rst_n && !lkp_tbl_ack && (lkp_tbl_rdata !== 256'd0))
            fail("table answer not zero outside the acknowledge");
    end

    always @(posedge clk) begin
        if (kd_start) begin
            if (kd_busy)
                fail("kd_start while kd_busy");
            busy_count <= 3 + ($unsigned($random) % 9);
        end else if (busy_count != 0) begin
            busy_count <= busy_count - 1;
        end
    end

    // response monitor
    reg [3:0] pending = 4'd0;
    always @(posedge clk) begin
        if (rst_n) begin
            if ((sa_rsp_valid & (sa_rsp_valid - 4'd1)) != 4'd0)
                fail("more than one response valid");
            if ((sa_rsp_valid & ~pending) != 4'd0)
                fail("response without a pending request");
            if (sb_set_valid !== ((|sa_rsp_valid) & sa_rsp_hit))
                fail("sb_set_valid not with a hit response");
            if (kd_start !== ((|sa_rsp_valid) & sa_rsp_hit))
                fail("kd_start not with a hit response");
            if (sb_set_valid && ((4'd1 << sb_set_port) != sa_rsp_valid || sb_set_index != sa_rsp_index))
                fail("scoreboard port or index");
            if (kd_start && ((4'd1 << kd_port) != sa_rsp_valid || kd_index != sa_rsp_index))
                fail("key dispatch port or index");
            if ((|sa_rsp_valid) && !lkp_init_done)
                fail("response before the table clear finished");
        end
    end

    // table contents as installed
    reg  [1:0]  model_kind [0:KEYS-1];
    reg  [1:0]  model_an [0:KEYS-1];
    reg  [63:0] model_key [0:KEYS-1];
    reg  [2:0]  model_flags [0:KEYS-1];
    reg         model_present [0:KEYS-1];
    integer     installed = 0;

    reg [3:0]   last_result;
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
            lkp_tbl_valid <= 1'b1;
            wait_cycles = 0;
            @(posedge clk);
            while (!lkp_tbl_ack && wait_cycles < 2000) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!lkp_tbl_ack)
                fail("ring operation never acknowledged");
            last_result = lkp_tbl_result;
            last_rdata = lkp_tbl_rdata;
            lkp_tbl_valid <= 1'b0;
            tbl_op <= 4'hF;
            tbl_data <= {256{1'bx}};
        end
    endtask

    task read_word;
        input       way;
        input [7:0] address;
        begin
            ring_op(OP_RD_REQ, way ? 4'd4 : 4'd3, {1'b0, address}, 256'd0);
        end
    endtask

    function [255:0] entry_data;
        input [2:0]  flags;
        input [1:0]  kind;
        input [1:0]  an;
        input [63:0] key;
        begin
            entry_data = {185'd0, flags, kind, an, key};
        end
    endfunction

    // partition side of one port: request held until answered, dropped for two cycles after
    task automatic lookup;
        input [1:0]  port;
        input [1:0]  kind;
        input [1:0]  an;
        input [63:0] key;
        input        expect_hit;
        input [8:0]  expect_index;
        input [2:0]  expect_flags;
        integer wait_cycles;
        reg got_hit;
        reg [8:0] got_index;
        reg [2:0] got_flags;
        begin
            @(posedge clk);
            sa_req_kind[2*port +: 2] <= kind;
            sa_req_key[66*port +: 66] <= {an, key};
            sa_req_valid[port] <= 1'b1;
            pending[port] <= 1'b1;
            wait_cycles = 0;
            @(posedge clk);
            while (!sa_rsp_valid[port] && wait_cycles < 5000) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
            end
            got_hit = sa_rsp_hit;
            got_index = sa_rsp_index;
            got_flags = kd_flags;
            if (!sa_rsp_valid[port])
                fail("lookup never answered");
            else if (got_hit !== expect_hit)
                fail("lookup hit/miss wrong");
            else if (expect_hit && (got_index !== expect_index || got_flags !== expect_flags))
                fail("lookup index or flags wrong");
            pending[port] <= 1'b0;
            @(posedge clk);
            sa_req_valid[port] <= 1'b0;
            sa_req_key[66*port +: 66] <= {66{1'bx}};
            @(posedge clk);
            lookups_done = lookups_done + 1;
        end
    endtask

    task automatic lookup_model;
        input [1:0] port;
        input integer n;
        begin
            if (model_kind[n] == 2'd1)
                lookup(port, 2'd1, 2'd0, model_key[n], model_present[n], n, model_flags[n]);
            else
                lookup(port, 2'd0, model_an[n], model_key[n], model_present[n], n, model_flags[n]);
        end
    endtask

    // FULL only when no occupant can move one or two levels
    reg [255:0] word0;
    reg [255:0] word1;
    reg [255:0] away;
    reg [127:0] occupant;
    reg [127:0] second_occupant;
    integer slot;
    integer second_slot;

    task check_full;
        input integer n;
        begin
            read_word(1'b0, hash_of(1'b0, model_kind[n], model_an[n], model_key[n]));
            word0 = last_rdata;
            read_word(1'b1, hash_of(1'b1, model_kind[n], model_an[n], model_key[n]));
            word1 = last_rdata;
            if (!(word0[255] & word0[127] & word1[255] & word1[127]))
                fail("FULL with a free slot");
            for (slot = 0; slot < 4; slot = slot + 1) begin
                occupant = (slot < 2) ? word0[128*slot +: 128] : word1[128*(slot-2) +: 128];
                read_word(slot < 2, hash_of(slot < 2, occupant[126:125], occupant[124:123], occupant[63:0]));
                away = last_rdata;
                if (!(away[255] & away[127]))
                    fail("FULL although an occupant could move");
                for (second_slot = 0; second_slot < 2; second_slot = second_slot + 1) begin
                    second_occupant = away[128*second_slot +: 128];
                    read_word(slot >= 2, hash_of(slot >= 2, second_occupant[126:125], second_occupant[124:123], second_occupant[63:0]));
                    if (!(last_rdata[255] & last_rdata[127]))
                        fail("FULL although a two-level move was possible");
                end
            end
        end
    endtask

    task insert_model;
        input integer n;
        reg was_full;
        begin
            read_word(1'b0, hash_of(1'b0, model_kind[n], model_an[n], model_key[n]));
            word0 = last_rdata;
            read_word(1'b1, hash_of(1'b1, model_kind[n], model_an[n], model_key[n]));
            word1 = last_rdata;
            was_full = word0[255] & word0[127] & word1[255] & word1[127];
            ring_op(OP_INSERT, 4'd0, n, entry_data(model_flags[n], model_kind[n], model_an[n], model_key[n]));
            if (last_result == RESULT_OK) begin
                model_present[n] = 1'b1;
                if (was_full)
                    moves = moves + 1;
            end else if (last_result == RESULT_FULL) begin
                fulls = fulls + 1;
                check_full(n);
            end else begin
                fail("insert result");
            end
        end
    endtask

    // whole table: every entry in its own bucket, each installed key exactly once
    integer address;
    integer way;
    integer found [0:KEYS-1];
    integer n;
    reg [127:0] entry;

    task scan_table;
        integer valid_entries;
        begin
            valid_entries = 0;
            for (n = 0; n < KEYS; n = n + 1)
                found[n] = 0;
            for (way = 0; way < 2; way = way + 1) begin
                for (address = 0; address < 256; address = address + 1) begin
                    read_word(way, address);
                    for (slot = 0; slot < 2; slot = slot + 1) begin
                        entry = last_rdata[128*slot +: 128];
                        if (entry[127]) begin
                            valid_entries = valid_entries + 1;
                            if (hash_of(way, entry[126:125], entry[124:123], entry[63:0]) != address)
                                fail("entry outside its bucket");
                            if (entry[110:64] != 47'd0)
                                fail("entry reserved bits");
                            n = entry[119:111];
                            found[n] = found[n] + 1;
                            if (!model_present[n] || entry[63:0] != model_key[n] || entry[126:125] != model_kind[n] || entry[124:123] != model_an[n] || entry[122:120] != model_flags[n])
                                fail("entry contents");
                        end else if (entry != 128'd0) begin
                            fail("free entry not zero");
                        end
                    end
                end
            end
            for (n = 0; n < KEYS; n = n + 1)
                if (found[n] != (model_present[n] ? 1 : 0))
                    fail("installed key not exactly once");
            $display("table scan: %0d valid entries", valid_entries);
        end
    endtask

    // lookups of installed keys running beside the installs
    reg install_running = 1'b0;
    integer pick;

    task automatic background;
        input [1:0] port;
        integer choice;
        integer snapshot;
        begin
            while (install_running) begin
                snapshot = installed;
                if (snapshot > 0) begin
                    choice = $unsigned($random) % snapshot;
                    if (model_present[choice]) begin
                        lookup_model(port, choice);
                        lookups_during_install = lookups_during_install + 1;
                    end
                end
                repeat ($unsigned($random) % 40) @(posedge clk);
            end
        end
    endtask

    task set_esp;
        input integer n;
        input [63:0] spi;
        begin
            model_kind[n] = 2'd1;
            model_an[n] = 2'd0;
            model_key[n] = spi;
        end
    endtask

    integer seed;
    integer i;
    integer j;
    integer init_cycles;
    reg unique_key;
    reg [63:0] sci;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 7;

        // keys, half MACsec with random association numbers, half ESP
        for (i = 0; i < KEYS; i = i + 1) begin
            unique_key = 1'b0;
            while (!unique_key) begin
                if ($random(seed) & 1) begin
                    model_kind[i] = 2'd1;
                    model_an[i] = 2'd0;
                    model_key[i] = {32'd0, $random(seed)};
                end else begin
                    model_kind[i] = 2'd0;
                    model_an[i] = $random(seed);
                    model_key[i] = {$random(seed), $random(seed)};
                end
                unique_key = 1'b1;
                for (j = 0; j < i; j = j + 1)
                    if (model_kind[j] == model_kind[i] && model_an[j] == model_an[i] && model_key[j] == model_key[i])
                        unique_key = 1'b0;
            end
            model_flags[i] = $random(seed);
            model_present[i] = 1'b0;
        end

        repeat (8) @(posedge clk);
        #0.1;
        if (check0 !== 8'hF4 || check1 !== 8'hEA)
            fail("hash check values");

        // table clear after reset, a lookup waits for it
        rst_n <= 1'b1;
        fork
            lookup(2'd1, 2'd1, 2'd0, 64'h1234, 1'b0, 9'd0, 3'd0);
            begin
                init_cycles = 0;
                @(posedge clk);
                while (!lkp_init_done) begin
                    @(posedge clk);
                    init_cycles = init_cycles + 1;
                end
            end
        join
        if (init_cycles < 256)
            fail("table clear shorter than 256 cycles");
        $display("table clear: %0d cycles", init_cycles);

        // 512 installs with lookups on all four ports
        install_running = 1'b1;
        fork
            background(2'd0);
            background(2'd1);
            background(2'd2);
            background(2'd3);
            begin
                for (i = 0; i < KEYS; i = i + 1) begin
                    insert_model(i);
                    installed = i + 1;
                end
                install_running = 1'b0;
            end
        join
        $display("installs: %0d ok, %0d with a move, %0d FULL, %0d lookups alongside", KEYS - fulls, moves, fulls, lookups_during_install);
        if (moves == 0)
            fail("no install needed a move");
        if (fulls != 0)
            fail("512 random keys did not all fit");

        for (i = 0; i < KEYS; i = i + 1)
            lookup_model(i % 4, i);
        scan_table;

        // insert of a present key
        ring_op(OP_INSERT, 4'd0, 9'd3, entry_data(model_flags[5], model_kind[5], model_an[5], model_key[5]));
        if (last_result != RESULT_EXISTS)
            fail("insert of a present key");

        // delete, lookups miss, second delete not found, install again
        for (i = 0; i < KEYS; i = i + 8) begin
            ring_op(OP_DELETE, 4'd0, 9'd0, entry_data(3'd0, model_kind[i], model_an[i], model_key[i]));
            if (last_result != RESULT_OK)
                fail("delete of a present key");
            model_present[i] = 1'b0;
        end
        for (i = 0; i < 64; i = i + 1)
            lookup_model(i % 4, i);
        ring_op(OP_DELETE, 4'd0, 9'd0, entry_data(3'd0, model_kind[8], model_an[8], model_key[8]));
        if (last_result != RESULT_NOTFOUND)
            fail("delete of an absent key");
        scan_table;
        for (i = 0; i < KEYS; i = i + 16)
            insert_model(i);
        for (i = 0; i < KEYS; i = i + 1)
            lookup_model((i + 1) % 4, i);

        // point-to-point MACsec: kind 2 uses the port's SCI register
        sci = 64'h0011_2233_4455_0001;
        ring_op(OP_WR_SCI, 4'd0, 9'd2, {192'd0, sci});
        ring_op(OP_DELETE, 4'd0, 9'd0, entry_data(3'd0, model_kind[8], model_an[8], model_key[8]));
        model_kind[8] = 2'd0;
        model_an[8] = 2'd1;
        model_key[8] = sci;
        model_flags[8] = 3'd2;
        insert_model(8);
        lookup(2'd2, 2'd2, 2'd1, 64'd0, 1'b1, 9'd8, 3'd2);
        lookup(2'd2, 2'd2, 2'd3, 64'd0, 1'b0, 9'd0, 3'd0);
        lookup(2'd1, 2'd2, 2'd1, 64'd0, 1'b0, 9'd0, 3'd0);
        lookup(2'd0, 2'd0, 2'd1, sci, 1'b1, 9'd8, 3'd2);

        // every reset clears the table
        @(posedge clk);
        rst_n <= 1'b0;
        repeat (10) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);
        if (lkp_init_done)
            fail("init done right after reset");
        for (i = 0; i < KEYS; i = i + 1)
            model_present[i] = 1'b0;
        for (i = 0; i < 32; i = i + 1)
            lookup_model(i % 4, i);

        // five ESP keys with one bucket pair: the fifth finds no room
        model_kind[0] = 2'd1;
        model_kind[1] = 2'd1;
        model_kind[2] = 2'd1;
        model_kind[3] = 2'd1;
        model_kind[4] = 2'd1;
        model_key[0] = 64'h2afc;
        model_key[1] = 64'ha043;
        model_key[2] = 64'h13f82;
        model_key[3] = 64'h1b53d;
        model_key[4] = 64'h20000;
        for (i = 0; i < 5; i = i + 1) begin
            model_an[i] = 2'd0;
            if (hash_of(1'b0, 2'd1, 2'd0, model_key[i]) != 8'd53 || hash_of(1'b1, 2'd1, 2'd0, model_key[i]) != 8'd207)
                fail("bucket pair of the FULL keys");
        end
        fulls = 0;
        for (i = 0; i < 5; i = i + 1)
            insert_model(i);
        if (fulls != 1 || model_present[4])
            fail("fifth key of one bucket pair not FULL");
        for (i = 0; i < 5; i = i + 1)
            lookup_model(i % 4, i);
        ring_op(OP_DELETE, 4'd0, 9'd0, entry_data(3'd0, model_kind[2], model_an[2], model_key[2]));
        model_present[2] = 1'b0;
        insert_model(4);
        if (!model_present[4])
            fail("insert after delete");
        for (i = 0; i < 5; i = i + 1)
            lookup_model(i % 4, i);
        scan_table;

        // two-level moves: the first with slot 0 of way 0, the second only after slot 0 found no room
        for (i = 0; i < 2; i = i + 1) begin
            @(posedge clk);
            rst_n <= 1'b0;
            repeat (10) @(posedge clk);
            rst_n <= 1'b1;
            for (j = 0; j < KEYS; j = j + 1)
                model_present[j] = 1'b0;
            set_esp(0, 64'h4c);
            set_esp(1, 64'h14b);
            set_esp(2, 64'hd6f);
            set_esp(3, 64'h87d0);
            set_esp(4, 64'h20);
            set_esp(5, 64'h127);
            set_esp(6, 64'h7f5a);
            set_esp(7, 64'hf5e5);
            set_esp(8, 64'h2afc);
            set_esp(9, 64'h2a);
            set_esp(10, 64'h20000);
            moves = 0;
            fulls = 0;
            for (j = 0; j < 10; j = j + 1)
                insert_model(j);
            pick = (i == 0) ? 0 : 4;
            ring_op(OP_DELETE, 4'd0, 9'd0, entry_data(3'd0, model_kind[pick], model_an[pick], model_key[pick]));
            model_present[pick] = 1'b0;
            insert_model(10);
            if (moves != 1 || fulls != 0)
                fail("two-level move did not happen");
            if (i == 0) begin
                read_word(1'b0, 8'd0);
                if (last_rdata[127:0] != {1'b1, 2'd1, 2'd0, model_flags[2], 9'd2, 47'd0, model_key[2]})
                    fail("second occupant not moved to way 0");
                read_word(1'b1, 8'd207);
                if (last_rdata[127:0] != {1'b1, 2'd1, 2'd0, model_flags[8], 9'd8, 47'd0, model_key[8]})
                    fail("first occupant not moved to way 1");
                read_word(1'b0, 8'd53);
                if (last_rdata[127:0] != {1'b1, 2'd1, 2'd0, model_flags[10], 9'd10, 47'd0, model_key[10]})
                    fail("new entry not in the freed slot");
            end else begin
                read_word(1'b0, 8'd3);
                if (last_rdata[127:0] != {1'b1, 2'd1, 2'd0, model_flags[6], 9'd6, 47'd0, model_key[6]})
                    fail("second occupant not moved to way 0");
                read_word(1'b1, 8'd163);
                if (last_rdata[127:0] != {1'b1, 2'd1, 2'd0, model_flags[9], 9'd9, 47'd0, model_key[9]})
                    fail("first occupant not moved to way 1");
                read_word(1'b0, 8'd53);
                if (last_rdata[255:128] != {1'b1, 2'd1, 2'd0, model_flags[10], 9'd10, 47'd0, model_key[10]})
                    fail("new entry not in the freed slot");
            end
            for (j = 0; j < 11; j = j + 1)
                lookup_model(j % 4, j);
            scan_table;
        end

        $display("lookups: %0d", lookups_done);
        if (errors == 0)
            $display("PASS hash_lookup_tb");
        else
            $display("FAIL hash_lookup_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL hash_lookup_tb: timeout");
        $finish;
    end

endmodule

`default_nettype wire
