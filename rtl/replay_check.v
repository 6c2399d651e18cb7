`default_nettype none

module replay_check (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   rpl_valid,
    input  wire [3:0]   rpl_hit,
    input  wire [35:0]  rpl_index,
    input  wire [255:0] rpl_pn,
    input  wire [3:0]   rpl_icv_ok,

    output reg          ans_valid,
    output reg  [1:0]   ans_port,
    output reg  [1:0]   ans_code,

    output reg          sb_clear_valid,
    output reg  [1:0]   sb_clear_port,

    input  wire         wb_req,
    input  wire [8:0]   wb_index,
    output reg          wb_ack,
    output reg  [63:0]  wb_next_pn,

    input  wire [3:0]   tbl_op,
    input  wire [3:0]   tbl_table,
    input  wire [8:0]   tbl_index,
    input  wire [255:0] tbl_data,
    input  wire         rc_tbl_valid,
    output wire         rc_tbl_ack,
    output wire [255:0] rc_tbl_rdata
);

    localparam [3:0] OP_WR_RPL = 4'd3;

    localparam [1:0] CODE_GOOD     = 2'd0;
    localparam [1:0] CODE_ICV_FAIL = 2'd1;
    localparam [1:0] CODE_REPLAY   = 2'd2;
    localparam [1:0] CODE_NO_SA    = 2'd3;

    // Every record takes a slot of its port's order queue, in frame order. Records
    // with an SA also enter a two-entry queue for the loop, and their codes come
    // back into a result queue. Records without an SA never enter the loop.
    localparam ORDER_LOG = 5;
    localparam RESULT_LOG = 4;

    reg  [3:0]   queue_filled;
    reg  [3:0]   queue_full;
    reg  [3:0]   write_pointer;
    reg  [3:0]   read_pointer;
    reg  [3:0]   entry0_icv_ok;
    reg  [35:0]  entry0_index;
    reg  [255:0] entry0_pn;
    reg  [3:0]   entry1_icv_ok;
    reg  [35:0]  entry1_index;
    reg  [255:0] entry1_pn;
    wire [3:0]   head_icv_ok = (read_pointer & entry1_icv_ok) | (~read_pointer & entry0_icv_ok);
    reg  [35:0]  head_index;
    reg  [255:0] head_pn;

    reg  [3:0]   order_filled;
    reg  [3:0]   order_head_hit;
    reg  [3:0]   result_filled;
    reg  [7:0]   result_head;

    // loop stages 1 to 5: read request, wait, read data and compare, update, write back
    reg          s1_record;
    reg          s1_read;
    reg          s1_writer;
    reg          s1_window;
    reg          s1_ring;
    reg          s1_ring_write;
    reg  [1:0]   s1_port;
    reg  [8:0]   s1_index;
    reg  [63:0]  s1_pn;

    reg          s2_record;
    reg          s2_read;
    reg          s2_writer;
    reg          s2_window;
    reg          s2_ring;
    reg          s2_ring_write;
    reg  [1:0]   s2_port;
    reg  [8:0]   s2_index;
    reg  [63:0]  s2_pn;
    reg  [3:1]   s2_carry_into;

    reg          s3_record;
    reg          s3_check;
    reg          s3_writer;
    reg          s3_window;
    reg          s3_ring;
    reg          s3_ring_write;
    reg  [1:0]   s3_port;
    reg  [8:0]   s3_index;
    reg  [63:0]  s3_pn;
    reg  [63:0]  s3_pn_next;
    reg          s3_pn_zero;
    reg          s3_from_s5;
    reg          s3_from_s6;

    reg          s4_record;
    reg          s4_check;
    reg          s4_writer;
    reg          s4_bank0_write;
    reg          s4_bank1_write;
    reg          s4_ring;
    reg          s4_ring_write;
    reg  [1:0]   s4_port;
    reg  [8:0]   s4_index;
    reg  [63:0]  s4_pn_next;
    reg          s4_pn_zero;
    reg  [15:0]  s4_distance_low;
    reg          s4_carry_low;
    reg  [47:0]  s4_distance_zero;
    reg  [2:0]   s4_carry_zero;
    reg  [47:0]  s4_distance_one;
    reg  [2:0]   s4_carry_one;
    reg          s4_duplicate;
    reg  [5:0]   s4_behind_low;
    reg  [127:0] s4_state;

    reg          s5_record;
    reg          s5_writer;
    reg          s5_write;
    reg          s5_ring;
    reg  [1:0]   s5_port;
    reg  [1:0]   s5_code;
    reg  [8:0]   s5_index;
    reg  [127:0] s5_state;

    reg  [127:0] s6_state;

    reg          window_pending;
    reg  [8:0]   window_index;
    reg          ring_request;
    reg          ring_taken;
    reg          ring_pending;
    reg          ring_write;
    reg  [8:0]   ring_index;
    reg  [127:0] ring_data;

    wire [127:0] rdata0;
    wire [127:0] rdata1;

    // issue rules: the write of stage 5 owns its bank, and a reader never issues right after a writer,
    // because stage 3 can bypass only from stages 5 and 6. The bank of the coming write is decoded a
    // stage early, since the issue arbiter after it was the top's longest path.
    wire         bank0_write_next = s4_bank0_write;
    wire         bank1_write_next = s4_bank1_write;

    reg  [3:0]   eligible;
    integer      port_number;

    always @* begin
        for (port_number = 0; port_number < 4; port_number = port_number + 1) begin
            eligible[port_number] = queue_filled[port_number];
            if (head_icv_ok[port_number]) begin
                if (head_index[9*port_number + 8] ? bank1_write_next : bank0_write_next)
                    eligible[port_number] = 1'b0;
                if (s1_writer)
                    eligible[port_number] = 1'b0;
            end
        end
    end

    wire         window_blocked = (window_index[8] ? bank1_write_next : bank0_write_next) | s1_writer;
    wire         ring_blocked = ~ring_write & ((ring_index[8] ? bank1_write_next : bank0_write_next) | s1_writer);

    reg  [1:0]   rr_first;
    wire         grant_valid;
    wire [1:0]   grant_port;

    round_robin_arbiter u_arbiter (
        .request     (eligible),
        .first       (rr_first),
        .grant_valid (grant_valid),
        .grant_port  (grant_port)
    );

    wire         issue_window = ~grant_valid & window_pending & ~window_blocked;
    wire         issue_ring = ~grant_valid & ~issue_window & ring_pending & ~ring_blocked;
    wire [3:0]   pop = {4{grant_valid}} & (4'd1 << grant_port);

    wire         grant_checked = head_icv_ok[grant_port];

    // answer order: a port whose head has no SA, or whose head result is back, may answer
    wire [3:0]   answerable = order_filled & (~order_head_hit | result_filled);
    reg  [1:0]   answer_first;
    wire         answer_valid;
    wire [1:0]   answer_port;

    round_robin_arbiter u_answer_arbiter (
        .request     (answerable),
        .first       (answer_first),
        .grant_valid (answer_valid),
        .grant_port  (answer_port)
    );

    wire [3:0]   answer_pop = {4{answer_valid}} & (4'd1 << answer_port);
    wire [3:0]   result_push = {4{s5_record}} & (4'd1 << s5_port);

    // record queues, written and read through pointers so that a pop moves no data
    wire [3:0]   loop_push = rpl_valid & rpl_hit;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_queue
            always @(posedge clk) begin
                if (!rst_n) begin
                    queue_filled[port] <= 1'b0;
                    queue_full[port] <= 1'b0;
                    write_pointer[port] <= 1'b0;
                    read_pointer[port] <= 1'b0;
                end else begin
                    if (loop_push[port])
                        write_pointer[port] <= ~write_pointer[port];
                    if (pop[port])
                        read_pointer[port] <= ~read_pointer[port];
                    if (loop_push[port] & ~pop[port]) begin
                        queue_filled[port] <= 1'b1;
                        queue_full[port] <= queue_filled[port];
                    end else if (pop[port] & ~loop_push[port]) begin
                        queue_filled[port] <= queue_full[port];
                        queue_full[port] <= 1'b0;
                    end
                end
            end

            always @(posedge clk) begin
                if (loop_push[port] & ~write_pointer[port]) begin
                    entry0_icv_ok[port] <= rpl_icv_ok[port];
                    entry0_index[9*port +: 9] <= rpl_index[9*port +: 9];
                    entry0_pn[64*port +: 64] <= rpl_pn[64*port +: 64];
                end
                if (loop_push[port] & write_pointer[port]) begin
                    entry1_icv_ok[port] <= rpl_icv_ok[port];
                    entry1_index[9*port +: 9] <= rpl_index[9*port +: 9];
                    entry1_pn[64*port +: 64] <= rpl_pn[64*port +: 64];
                end
            end

            // order queue, one bit a record: had an SA
            reg  [(1<<ORDER_LOG)-1:0] order_hit;
            reg  [ORDER_LOG:0]        order_write;
            reg  [ORDER_LOG:0]        order_read;

            always @(posedge clk) begin
                if (!rst_n) begin
                    order_write <= {(ORDER_LOG+1){1'b0}};
                    order_read <= {(ORDER_LOG+1){1'b0}};
                end else begin
                    if (rpl_valid[port])
                        order_write <= order_write + 1'b1;
                    if (answer_pop[port])
                        order_read <= order_read + 1'b1;
                end
            end

            always @(posedge clk) begin
                if (rpl_valid[port])
                    order_hit[order_write[ORDER_LOG-1:0]] <= rpl_hit[port];
            end

            always @* begin
                order_filled[port] = (order_write != order_read);
                order_head_hit[port] = order_hit[order_read[ORDER_LOG-1:0]];
            end

            // result queue, codes of the records with an SA in loop order
            reg  [1:0]                result_code [0:(1<<RESULT_LOG)-1];
            reg  [RESULT_LOG:0]       result_write;
            reg  [RESULT_LOG:0]       result_read;

            always @(posedge clk) begin
                if (!rst_n) begin
                    result_write <= {(RESULT_LOG+1){1'b0}};
                    result_read <= {(RESULT_LOG+1){1'b0}};
                end else begin
                    if (result_push[port])
                        result_write <= result_write + 1'b1;
                    if (answer_pop[port] & order_head_hit[port])
                        result_read <= result_read + 1'b1;
                end
            end

            always @(posedge clk) begin
                if (result_push[port])
                    result_code[result_write[RESULT_LOG-1:0]] <= s5_code;
            end

            always @* begin
                result_filled[port] = (result_write != result_read);
                result_head[2*port +: 2] = result_code[result_read[RESULT_LOG-1:0]];
            end

            always @* begin
                head_index[9*port +: 9] = read_pointer[port] ? entry1_index[9*port +: 9] : entry0_index[9*port +: 9];
                head_pn[64*port +: 64] = read_pointer[port] ? entry1_pn[64*port +: 64] : entry0_pn[64*port +: 64];
            end
        end
    endgenerate

    // issue
    always @(posedge clk) begin
        if (!rst_n) begin
            rr_first <= 2'd0;
            window_pending <= 1'b0;
            window_index <= 9'd0;
            ring_request <= 1'b0;
            ring_taken <= 1'b0;
            ring_pending <= 1'b0;
        end else begin
            if (grant_valid)
                rr_first <= grant_port + 2'd1;
            if (wb_req) begin
                window_pending <= 1'b1;
                window_index <= wb_index;
            end else if (issue_window) begin
                window_pending <= 1'b0;
            end
            ring_request <= rc_tbl_valid;
            ring_taken <= ring_request;
            if (issue_ring)
                ring_pending <= 1'b0;
            else if (ring_request & ~ring_taken)
                ring_pending <= 1'b1;
        end
    end

    // The ring request is copied here before it is used, so the held ring bus
    // only loads these registers and never reaches the issue logic. The request itself is
    // registered first, and a request is taken on its rising edge: from reg_ring across the die
    // to these registers' enables it missed setup by 70.4 ps at SS on r33's routed layout. The
    // request falls the cycle after the acknowledge and stays low for several cycles before the
    // next one, so ring_taken, which follows it a cycle later, never misses a request.
    always @(posedge clk) begin
        if (ring_request & ~ring_taken) begin
            ring_write <= (tbl_op == OP_WR_RPL);
            ring_index <= tbl_index;
            ring_data <= tbl_data[127:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_record <= 1'b0;
            s1_read <= 1'b0;
            s1_writer <= 1'b0;
            s1_window <= 1'b0;
            s1_ring <= 1'b0;
            s1_ring_write <= 1'b0;
        end else begin
            s1_record <= grant_valid;
            s1_read <= (grant_valid & grant_checked) | issue_window | (issue_ring & ~ring_write);
            s1_writer <= (grant_valid & grant_checked) | (issue_ring & ring_write);
            s1_window <= issue_window;
            s1_ring <= issue_ring;
            s1_ring_write <= issue_ring & ring_write;
        end
    end

    always @(posedge clk) begin
        s1_port <= grant_port;
        if (grant_valid) begin
            s1_index <= head_index[9*grant_port +: 9];
            s1_pn <= head_pn[64*grant_port +: 64];
        end else if (issue_window) begin
            s1_index <= window_index;
        end else begin
            s1_index <= ring_index;
        end
    end

    // stage 2, pn + 1 in 16-bit groups, bypass selection for stage 3
    genvar       group;
    wire [63:0]  group_increment;
    reg  [63:0]  pn_next;
    integer      increment_group;

    generate
        for (group = 0; group < 4; group = group + 1) begin : g_increment
            prefix_adder #(.WIDTH(16)) u_increment (
                .a         (s2_pn[16*group +: 16]),
                .b         (16'd0),
                .carry_in  (1'b1),
                .sum       (group_increment[16*group +: 16]),
                .carry_out ()
            );
        end
    endgenerate

    always @* begin
        pn_next[15:0] = group_increment[15:0];
        for (increment_group = 1; increment_group < 4; increment_group = increment_group + 1) begin
            if (s2_carry_into[increment_group])
                pn_next[16*increment_group +: 16] = group_increment[16*increment_group +: 16];
            else
                pn_next[16*increment_group +: 16] = s2_pn[16*increment_group +: 16];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            s2_record <= 1'b0;
            s2_read <= 1'b0;
            s2_writer <= 1'b0;
            s2_window <= 1'b0;
            s2_ring <= 1'b0;
            s2_ring_write <= 1'b0;
            s3_record <= 1'b0;
            s3_check <= 1'b0;
            s3_writer <= 1'b0;
            s3_window <= 1'b0;
            s3_ring <= 1'b0;
            s3_ring_write <= 1'b0;
            s3_from_s5 <= 1'b0;
            s3_from_s6 <= 1'b0;
        end else begin
            s2_record <= s1_record;
            s2_read <= s1_read;
            s2_writer <= s1_writer;
            s2_window <= s1_window;
            s2_ring <= s1_ring;
            s2_ring_write <= s1_ring_write;
            s3_record <= s2_record;
            s3_check <= s2_record & s2_writer;
            s3_writer <= s2_writer;
            s3_window <= s2_window;
            s3_ring <= s2_ring;
            s3_ring_write <= s2_ring_write;
            s3_from_s5 <= s2_read & s4_writer & (s4_index == s2_index);
            s3_from_s6 <= s2_read & s5_writer & (s5_index == s2_index);
        end
    end

    always @(posedge clk) begin
        s2_port <= s1_port;
        s2_index <= s1_index;
        s2_pn <= s1_pn;
        s2_carry_into[1] <= &s1_pn[15:0];
        s2_carry_into[2] <= &s1_pn[31:0];
        s2_carry_into[3] <= &s1_pn[47:0];
        s3_port <= s2_port;
        s3_index <= s2_index;
        s3_pn <= s2_pn;
        s3_pn_next <= pn_next;
        s3_pn_zero <= ~|s2_pn;
    end

    // stage 3: newest state of the index, distance of the pn from next pn
    wire [127:0] bank_word = s3_index[8] ? rdata1 : rdata0;
    reg  [127:0] current;

    always @* begin
        if (s3_from_s5)
            current = s5_state;
        else if (s3_from_s6)
            current = s6_state;
        else
            current = bank_word;
    end

    // pn - next pn as carry select over 16-bit groups, the group carries resolved in stage 4
    wire [15:0]  distance_low;
    wire         carry_low;
    wire [47:0]  distance_zero;
    wire [2:0]   carry_zero;
    wire [47:0]  distance_one;
    wire [2:0]   carry_one;

    prefix_adder #(.WIDTH(16)) u_distance_low (
        .a         (s3_pn[15:0]),
        .b         (~current[79:64]),
        .carry_in  (1'b1),
        .sum       (distance_low),
        .carry_out (carry_low)
    );

    generate
        for (group = 0; group < 3; group = group + 1) begin : g_distance
            prefix_adder #(.WIDTH(16)) u_zero (
                .a         (s3_pn[16*group+16 +: 16]),
                .b         (~current[16*group+80 +: 16]),
                .carry_in  (1'b0),
                .sum       (distance_zero[16*group +: 16]),
                .carry_out (carry_zero[group])
            );

            prefix_adder #(.WIDTH(16)) u_one (
                .a         (s3_pn[16*group+16 +: 16]),
                .b         (~current[16*group+80 +: 16]),
                .carry_in  (1'b1),
                .sum       (distance_one[16*group +: 16]),
                .carry_out (carry_one[group])
            );
        end
    endgenerate

    wire [5:0]   behind_low = ~distance_low[5:0];
    wire [63:0]  current_bitmap = current[63:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            s4_record <= 1'b0;
            s4_check <= 1'b0;
            s4_writer <= 1'b0;
            s4_bank0_write <= 1'b0;
            s4_bank1_write <= 1'b0;
            s4_ring <= 1'b0;
            s4_ring_write <= 1'b0;
            wb_ack <= 1'b0;
            wb_next_pn <= 64'd0;
        end else begin
            s4_record <= s3_record;
            s4_check <= s3_check;
            s4_writer <= s3_writer;
            s4_bank0_write <= s3_writer & ~s3_index[8];
            s4_bank1_write <= s3_writer & s3_index[8];
            s4_ring <= s3_ring;
            s4_ring_write <= s3_ring_write;
            wb_ack <= s3_window;
            if (s3_window)
                wb_next_pn <= current[127:64];
        end
    end

    always @(posedge clk) begin
        s4_port <= s3_port;
        s4_index <= s3_index;
        s4_pn_next <= s3_pn_next;
        s4_pn_zero <= s3_pn_zero;
        s4_distance_low <= distance_low;
        s4_carry_low <= carry_low;
        s4_distance_zero <= distance_zero;
        s4_carry_zero <= carry_zero;
        s4_distance_one <= distance_one;
        s4_carry_one <= carry_one;
        s4_duplicate <= current_bitmap[behind_low];
        s4_behind_low <= behind_low;
        s4_state <= current;
    end

    // stage 4: window check and update
    wire [63:0]  old_next = s4_state[127:64];
    wire [63:0]  old_bitmap = s4_state[63:0];
    reg  [3:0]   group_carry;
    reg          high_nonzero;
    reg          high_all_ones;
    integer      group_number;

    always @* begin
        group_carry[0] = s4_carry_low;
        high_nonzero = 1'b0;
        high_all_ones = 1'b1;
        for (group_number = 0; group_number < 3; group_number = group_number + 1) begin
            if (group_carry[group_number]) begin
                group_carry[group_number+1] = s4_carry_one[group_number];
                high_nonzero = high_nonzero | (|s4_distance_one[16*group_number +: 16]);
                high_all_ones = high_all_ones & (&s4_distance_one[16*group_number +: 16]);
            end else begin
                group_carry[group_number+1] = s4_carry_zero[group_number];
                high_nonzero = high_nonzero | (|s4_distance_zero[16*group_number +: 16]);
                high_all_ones = high_all_ones & (&s4_distance_zero[16*group_number +: 16]);
            end
        end
    end

    wire         ahead = group_carry[3];
    wire         ahead_far = high_nonzero | (|s4_distance_low[15:6]) | (&s4_distance_low[5:0]);
    wire         too_old = ~high_all_ones | ~(&s4_distance_low[15:6]);
    wire [63:0]  shifted = {old_bitmap[62:0], 1'b0} << s4_distance_low[5:0];
    wire [63:0]  ahead_bitmap = ahead_far ? 64'd1 : (shifted | 64'd1);
    wire [63:0]  behind_bitmap = old_bitmap | (64'd1 << s4_behind_low);
    wire         pass = ~s4_pn_zero & (ahead | (~too_old & ~s4_duplicate));

    reg  [127:0] update;
    reg  [1:0]   code;

    always @* begin
        if (~s4_check | ~pass)
            update = s4_state;
        else if (ahead)
            update = {s4_pn_next, ahead_bitmap};
        else
            update = {old_next, behind_bitmap};
        if (s4_check)
            code = pass ? CODE_GOOD : CODE_REPLAY;
        else
            code = CODE_ICV_FAIL;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            s5_record <= 1'b0;
            s5_writer <= 1'b0;
            s5_write <= 1'b0;
            s5_ring <= 1'b0;
        end else begin
            s5_record <= s4_record;
            s5_writer <= s4_writer;
            s5_write <= s4_writer & (~s4_check | pass);
            s5_ring <= s4_ring;
        end
    end

    always @(posedge clk) begin
        s5_port <= s4_port;
        s5_index <= s4_index;
        s5_code <= code;
        if (s4_ring_write)
            s5_state <= ring_data;
        else
            s5_state <= update;
    end

    // stage 5 writes back and clears the scoreboard, in record order of each port
    always @(posedge clk) begin
        if (!rst_n) begin
            sb_clear_valid <= 1'b0;
            sb_clear_port <= 2'd0;
        end else begin
            sb_clear_valid <= s5_record;
            if (s5_record)
                sb_clear_port <= s5_port;
        end
    end

    // answers, one a cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            answer_first <= 2'd0;
            ans_valid <= 1'b0;
            ans_port <= 2'd0;
            ans_code <= 2'd0;
        end else begin
            ans_valid <= answer_valid;
            if (answer_valid) begin
                answer_first <= answer_port + 2'd1;
                ans_port <= answer_port;
                ans_code <= order_head_hit[answer_port] ? result_head[2*answer_port +: 2] : CODE_NO_SA;
            end
        end
    end

    always @(posedge clk) begin
        s6_state <= s5_state;
    end

    // The ring answer is zero outside its acknowledge cycle, so that reg_ring takes it without a
    // select: the select from rc_tbl_ack fanned out to 256 bits at the far side of the die was the
    // top's worst setup path (-188.5 ps at SS on the global route of r20).
    assign rc_tbl_ack = s5_ring;
    assign rc_tbl_rdata = {128'd0, s5_state & {128{s5_ring}}};

    // the loop read of stage 1 and write of stage 5 never meet on one bank
    wire         bank0_read = s1_read & ~s1_index[8];
    wire         bank1_read = s1_read & s1_index[8];
    wire         bank0_write = s5_write & ~s5_index[8];
    wire         bank1_write = s5_write & s5_index[8];

    sram_256x128 u_replay_ram0 (
        .clk   (clk),
        .ce    (bank0_read | bank0_write),
        .we    (bank0_write),
        .addr  (bank0_write ? s5_index[7:0] : s1_index[7:0]),
        .wdata (s5_state),
        .rdata (rdata0)
    );

    sram_256x128 u_replay_ram1 (
        .clk   (clk),
        .ce    (bank1_read | bank1_write),
        .we    (bank1_write),
        .addr  (bank1_write ? s5_index[7:0] : s1_index[7:0]),
        .wdata (s5_state),
        .rdata (rdata1)
    );

endmodule

`default_nettype wire
