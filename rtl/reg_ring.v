`default_nettype none

module reg_ring (
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire [31:0]  ring_in_data,
    input  wire         ring_in_valid,
    output reg  [31:0]  ring_out_data,
    output reg          ring_out_valid,
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_core_rst_n,
    input  wire         test_en,
    input  wire         lkp_init_done,
    output wire [3:0]   tbl_op,
    output wire [3:0]   tbl_table,
    output wire [8:0]   tbl_index,
    output wire [255:0] tbl_data,
    output wire         lkp_tbl_valid,
    input  wire         lkp_tbl_ack,
    input  wire [3:0]   lkp_tbl_result,
    input  wire [255:0] lkp_tbl_rdata,
    output wire         kd_tbl_valid,
    input  wire         kd_tbl_ack,
    input  wire [255:0] kd_tbl_rdata,
    output wire         rc_tbl_valid,
    input  wire         rc_tbl_ack,
    input  wire [255:0] rc_tbl_rdata,
    input  wire         sb_set_valid,
    input  wire [1:0]   sb_set_port,
    input  wire [8:0]   sb_set_index,
    input  wire         sb_clear_valid,
    input  wire [1:0]   sb_clear_port,
    input  wire         ans_valid,
    input  wire [1:0]   ans_port,
    input  wire [1:0]   ans_code
);

    localparam OP_WR_KEY = 4'd1;
    localparam OP_WR_CTX = 4'd2;
    localparam OP_WR_RPL = 4'd3;
    localparam OP_INSERT = 4'd4;
    localparam OP_DELETE = 4'd5;
    localparam OP_RD_REQ = 4'd6;
    localparam OP_RD_DATA = 4'd7;
    localparam OP_WR_SCI = 4'd8;

    localparam ST_ACCEPTED = 2'd1;
    localparam ST_BUSY = 2'd2;
    localparam ST_ERROR = 2'd3;
    localparam REASON_BADOP = 4'd4;

    // input stage
    reg         in_valid;
    reg  [31:0] in_data;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= ring_in_valid;
        end
    end

    always @(posedge ring_clk) begin
        in_data <= ring_in_data;
    end

    // message framing
    reg         resync;
    reg         in_message;
    reg  [3:0]  word_count;
    reg         msg_known;
    reg  [3:0]  msg_trailer;
    reg         msg_execute;
    reg  [3:0]  msg_op;
    reg  [3:0]  msg_table;
    reg         msg_capture;
    reg         msg_read_ok;

    wire        header;
    wire        body;
    wire [3:0]  head_op;
    wire [3:0]  head_hops;
    wire        head_done;
    wire [3:0]  head_table;
    wire        head_execute;
    reg  [3:0]  head_length;
    reg         head_known;
    wire        head_write;
    wire        head_core_read;
    wire        trailer;
    wire        data_word;
    wire        msg_write;

    assign header = in_valid & ~in_message & ~resync;
    assign body = in_valid & in_message;
    assign head_op = in_data[31:28];
    assign head_hops = in_data[27:24];
    assign head_done = in_data[23];
    assign head_table = in_data[12:9];
    assign head_execute = ~head_done & (head_hops == 4'd0);

    always @(*) begin
        head_known = 1'b1;
        case (head_op)
            OP_WR_KEY: head_length = 4'd8;
            OP_WR_CTX: head_length = 4'd8;
            OP_WR_RPL: head_length = 4'd4;
            OP_INSERT: head_length = 4'd3;
            OP_DELETE: head_length = 4'd3;
            OP_RD_REQ: head_length = 4'd0;
            OP_RD_DATA: head_length = 4'd8;
            OP_WR_SCI: head_length = 4'd2;
            default: begin
                head_length = 4'd0;
                head_known = 1'b0;
            end
        endcase
    end

    assign head_write = (head_op == OP_WR_KEY) | (head_op == OP_WR_CTX) | (head_op == OP_WR_RPL) | (head_op == OP_INSERT) | (head_op == OP_DELETE) | (head_op == OP_WR_SCI);
    assign head_core_read = (head_op == OP_RD_REQ) & (head_table <= 4'd5);

    // An unknown opcode has no length, so its message runs to the end of the
    // valid run. The input pin gives one word of lookahead for that.
    assign trailer = msg_known ? (word_count == msg_trailer) : ~ring_in_valid;
    assign data_word = body & ~trailer;
    assign msg_write = (msg_op == OP_WR_KEY) | (msg_op == OP_WR_CTX) | (msg_op == OP_WR_RPL) | (msg_op == OP_INSERT) | (msg_op == OP_DELETE) | (msg_op == OP_WR_SCI);

    // A message that runs across the end of a ring reset is passed on unchanged
    // up to the next gap on the input pin, so that its data words are never
    // taken for headers. A message that starts after the reset is parsed.
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            resync <= ring_in_valid;
        end else if (!ring_in_valid) begin
            resync <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            in_message <= 1'b0;
            msg_known <= 1'b0;
            msg_execute <= 1'b0;
        end else if (header) begin
            in_message <= 1'b1;
            msg_known <= head_known;
            msg_execute <= head_execute;
        end else if (~in_valid | trailer) begin
            in_message <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (header) begin
            word_count <= 4'd1;
            msg_trailer <= head_length + 4'd1;
            msg_op <= head_op;
            msg_table <= head_table;
        end else if (body) begin
            word_count <= word_count + 4'd1;
        end
    end

    // handshake state, ring side
    reg         ring_req;
    reg         read_valid;
    reg         read_local;
    reg         local_busy;
    reg         local_reset;
    reg  [3:0]  local_result;
    reg  [3:0]  last_result;
    wire        core_ack;
    wire        ack_sync;
    wire        init_done;
    wire        handshake_busy;
    wire [3:0]  core_result;
    wire [255:0] read_buffer;

    sync_cell u_ack_sync (
        .clk (ring_clk),
        .d   (core_ack),
        .q   (ack_sync)
    );

    sync_cell u_init_sync (
        .clk (ring_clk),
        .d   (lkp_init_done),
        .q   (init_done)
    );

    assign handshake_busy = ring_req | ack_sync;

    // rst_n reset report
    // The lookup clear after every rst_n pulls the synchronized init_done low, which
    // marks the reset here. Writes stay BUSY until the report has been read with
    // table 6, and a write held through the reset is dropped by the core unexecuted.
    reg          init_done_q;
    reg          reset_seen;
    reg          held_lost;
    wire         reset_mark;

    assign reset_mark = init_done_q & ~init_done;

    // holding registers
    // These are never reset. A ring reset can leave a table access finishing in
    // the core, and it still reads them.
    reg  [3:0]   hold_op;
    reg  [3:0]   hold_table;
    reg  [8:0]   hold_index;
    reg  [255:0] hold_data;
    reg          hold_insert_delete;
    wire         hold_load;

    assign hold_load = header & head_execute & ~handshake_busy & (head_write | head_core_read);

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            msg_capture <= 1'b0;
            msg_read_ok <= 1'b0;
        end else if (header) begin
            msg_capture <= hold_load;
            msg_read_ok <= read_valid;
        end
    end

    wire         hold_shift;
    wire         hold_clk;

    assign hold_shift = data_word & msg_execute & msg_capture & msg_write;

    always @(posedge ring_clk) begin
        if (hold_load) begin
            hold_op <= head_op;
            hold_insert_delete <= (head_op == OP_INSERT) | (head_op == OP_DELETE);
            hold_table <= head_table;
            hold_index <= in_data[8:0];
        end
    end

    clock_gate u_hold_gate (
        .clk     (ring_clk),
        .en      (hold_load | hold_shift),
        .test_en (test_en),
        .gclk    (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_data <= hold_load ? 256'd0 : {hold_data[223:0], in_data};
    end

    // trailer status
    reg  [1:0]  status;
    reg  [3:0]  reason;
    reg         issue;
    reg         snapshot;

    always @(*) begin
        status = ST_ACCEPTED;
        reason = 4'd0;
        issue = 1'b0;
        snapshot = 1'b0;
        if (msg_write) begin
            if (msg_capture & init_done & ~reset_seen) begin
                issue = 1'b1;
            end else begin
                status = ST_BUSY;
            end
        end else if (msg_op == OP_RD_REQ) begin
            if (msg_table <= 4'd5) begin
                if (msg_capture) begin
                    issue = 1'b1;
                end else begin
                    status = ST_BUSY;
                end
            end else if (msg_table == 4'd6) begin
                if (handshake_busy & (hold_op == OP_RD_REQ)) begin
                    status = ST_BUSY;
                end else begin
                    snapshot = 1'b1;
                end
            end else begin
                status = ST_ERROR;
                reason = REASON_BADOP;
            end
        end else if (msg_op == OP_RD_DATA) begin
            if (!msg_read_ok) begin
                status = ST_BUSY;
            end
        end else begin
            status = ST_ERROR;
            reason = REASON_BADOP;
        end
    end

    wire        finish;

    assign finish = body & trailer & msg_execute;

    // request and read buffer
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            init_done_q <= 1'b0;
            reset_seen <= 1'b0;
            held_lost <= 1'b0;
        end else begin
            init_done_q <= init_done;
            if (reset_mark) begin
                reset_seen <= 1'b1;
            end else if (finish & snapshot) begin
                reset_seen <= 1'b0;
            end
            if (reset_mark & ring_req) begin
                held_lost <= 1'b1;
            end else if (~ring_req) begin
                held_lost <= 1'b0;
            end
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_req <= 1'b0;
            read_valid <= 1'b0;
            read_local <= 1'b0;
            local_busy <= 1'b0;
            local_reset <= 1'b0;
            local_result <= 4'd0;
            last_result <= 4'd0;
        end else begin
            if (ring_req & ack_sync) begin
                ring_req <= 1'b0;
                if (((hold_op == OP_INSERT) | (hold_op == OP_DELETE)) & ~held_lost) begin
                    last_result <= core_result;
                end
                if (hold_op == OP_RD_REQ) begin
                    read_valid <= 1'b1;
                    read_local <= 1'b0;
                end
            end else if (finish & issue) begin
                ring_req <= 1'b1;
                if (msg_op == OP_RD_REQ) begin
                    read_valid <= 1'b0;
                end
            end
            if (finish & snapshot) begin
                read_valid <= 1'b1;
                read_local <= 1'b1;
                local_busy <= handshake_busy;
                local_reset <= reset_seen;
                local_result <= last_result;
            end
        end
    end

    // output stage
    wire [31:0] head_word;
    wire [2:0]  read_slot;
    wire [31:0] read_word;
    wire [31:0] local_word;

    assign head_word = head_done ? in_data : ((head_hops != 4'd0) ? {head_op, head_hops - 4'd1, in_data[23:0]} : {in_data[31:24], 1'b1, in_data[22:0]});

    // first data word carries bits 255:224
    assign read_slot = 3'd0 - word_count[2:0];
    assign local_word = {local_busy, local_reset, 26'd0, local_result};
    assign read_word = read_local ? ((read_slot == 3'd0) ? local_word : 32'd0) : read_buffer[32 * read_slot +: 32];

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= in_valid;
        end
    end

    always @(posedge ring_clk) begin
        if (header) begin
            ring_out_data <= head_word;
        end else if (finish) begin
            ring_out_data <= {status, 26'd0, reason};
        end else if (data_word & msg_execute & (msg_op == OP_RD_DATA) & msg_read_ok) begin
            ring_out_data <= read_word;
        end else begin
            ring_out_data <= in_data;
        end
    end

    // table request outputs
    // The INSERT and DELETE layout is selected by a register of its own, loaded with the opcode:
    // decoded from hold_op, the select was the top's worst path into the key SRAMs' write data
    // on r33's routed layout (-47.0 ps at SS against the crossing's bound of one clk_core period).
    assign tbl_op = hold_op;
    assign tbl_table = hold_table;
    assign tbl_index = hold_index;
    assign tbl_data = hold_insert_delete ? {185'd0, hold_data[66:64], hold_data[95:94], hold_data[93:92], hold_data[63:0]} : hold_data;

    // core side
    wire         index_held;
    wire [127:0] counter_data;

    ring_scoreboard u_scoreboard (
        .clk         (clk),
        .rst_n       (rst_n),
        .set_valid   (sb_set_valid),
        .set_port    (sb_set_port),
        .set_index   (sb_set_index),
        .clear_valid (sb_clear_valid),
        .clear_port  (sb_clear_port),
        .query_index (hold_index),
        .query_held  (index_held)
    );

    ring_counters u_counters (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_en   (test_en),
        .ans_valid (ans_valid),
        .ans_port  (ans_port),
        .ans_code  (ans_code),
        .read_port (hold_index[1:0]),
        .read_data (counter_data)
    );

    ring_request u_request (
        .clk             (clk),
        .rst_n           (rst_n),
        .ring_core_rst_n (ring_core_rst_n),
        .test_en         (test_en),
        .ring_req        (ring_req),
        .hold_op         (hold_op),
        .hold_table      (hold_table),
        .lkp_init_done   (lkp_init_done),
        .index_held      (index_held),
        .counter_data    (counter_data),
        .core_ack        (core_ack),
        .core_result     (core_result),
        .read_buffer     (read_buffer),
        .lkp_tbl_valid   (lkp_tbl_valid),
        .lkp_tbl_ack     (lkp_tbl_ack),
        .lkp_tbl_result  (lkp_tbl_result),
        .lkp_tbl_rdata   (lkp_tbl_rdata),
        .kd_tbl_valid    (kd_tbl_valid),
        .kd_tbl_ack      (kd_tbl_ack),
        .kd_tbl_rdata    (kd_tbl_rdata),
        .rc_tbl_valid    (rc_tbl_valid),
        .rc_tbl_ack      (rc_tbl_ack),
        .rc_tbl_rdata    (rc_tbl_rdata)
    );

endmodule

`default_nettype wire
