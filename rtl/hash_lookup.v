`default_nettype none

module hash_lookup (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   sa_req_valid,
    input  wire [7:0]   sa_req_kind,
    input  wire [263:0] sa_req_key,
    output reg  [3:0]   sa_rsp_valid,
    output reg          sa_rsp_hit,
    output reg  [8:0]   sa_rsp_index,

    output reg          kd_start,
    output reg  [1:0]   kd_port,
    output reg  [8:0]   kd_index,
    output reg  [2:0]   kd_flags,
    input  wire         kd_busy,

    output reg          sb_set_valid,
    output reg  [1:0]   sb_set_port,
    output reg  [8:0]   sb_set_index,

    input  wire [3:0]   tbl_op,
    input  wire [3:0]   tbl_table,
    input  wire [8:0]   tbl_index,
    input  wire [255:0] tbl_data,
    input  wire         lkp_tbl_valid,
    output reg          lkp_tbl_ack,
    output reg  [3:0]   lkp_tbl_result,
    output wire [255:0] lkp_tbl_rdata,

    output reg          lkp_init_done
);

    localparam [4:0] ST_INIT       = 5'd0;
    localparam [4:0] ST_IDLE       = 5'd1;
    localparam [4:0] ST_HASH       = 5'd2;
    localparam [4:0] ST_WAIT_A     = 5'd3;
    localparam [4:0] ST_WAIT_B     = 5'd4;
    localparam [4:0] ST_LOOKUP     = 5'd5;
    localparam [4:0] ST_HOLD       = 5'd6;
    localparam [4:0] ST_TABLE      = 5'd7;
    localparam [4:0] ST_RAW        = 5'd8;
    localparam [4:0] ST_WRITE      = 5'd9;
    localparam [4:0] ST_REREAD     = 5'd10;
    localparam [4:0] ST_FIRST_KEY  = 5'd11;
    localparam [4:0] ST_FIRST_HASH = 5'd12;
    localparam [4:0] ST_FIRST_TRY  = 5'd13;
    localparam [4:0] ST_SECOND_KEY = 5'd14;
    localparam [4:0] ST_SECOND_HASH = 5'd15;
    localparam [4:0] ST_SECOND_TRY = 5'd16;
    localparam [4:0] ST_SECOND_COPY = 5'd17;
    localparam [4:0] ST_FIRST_COPY = 5'd18;
    localparam [4:0] ST_REPLACE    = 5'd19;
    localparam [4:0] ST_FINAL      = 5'd20;
    localparam [4:0] ST_REREAD_HOME = 5'd21;

    localparam [3:0] OP_INSERT = 4'd4;
    localparam [3:0] OP_DELETE = 4'd5;
    localparam [3:0] OP_RD_REQ = 4'd6;
    localparam [3:0] OP_WR_SCI = 4'd8;

    localparam [3:0] RESULT_OK       = 4'd0;
    localparam [3:0] RESULT_FULL     = 4'd1;
    localparam [3:0] RESULT_EXISTS   = 4'd2;
    localparam [3:0] RESULT_NOTFOUND = 4'd3;

    localparam [1:0] FILL_ZERO     = 2'd0;
    localparam [1:0] FILL_NEW      = 2'd1;
    localparam [1:0] FILL_OTHER    = 2'd2;
    localparam [1:0] FILL_MOVING   = 2'd3;

    reg  [4:0]   state;
    reg  [4:0]   resume;
    reg  [7:0]   init_count;

    reg  [3:0]   taken;
    reg  [1:0]   rr_first;
    reg          ring_taken;
    reg  [255:0] sci_table;
    integer      sci_port;

    reg          op_lookup;
    reg          op_insert;
    reg  [1:0]   op_port;
    reg  [1:0]   op_kind;
    reg  [1:0]   op_an;
    reg  [63:0]  op_key;
    reg  [2:0]   op_flags;
    reg  [8:0]   op_index;
    reg  [67:0]  hash_key;
    reg  [7:0]   h0_q;
    reg  [7:0]   h1_q;
    reg  [1:0]   candidate;
    reg          second;
    reg  [79:0]  moving;
    reg          raw_way;
    reg  [8:0]   hold_index;
    reg  [2:0]   hold_flags;

    reg          ram_ce0;
    reg          ram_ce1;
    reg          ram_we;
    reg  [7:0]   ram_addr0;
    reg  [7:0]   ram_addr1;
    reg          wd_init;
    reg          wd_way;
    reg          wd_slot;
    reg  [1:0]   wd_mode;

    wire [255:0] rdata0;
    wire [255:0] rdata1;
    wire [255:0] ram_wdata;

    // port arbitration
    wire [3:0]   request = sa_req_valid & ~taken;
    wire         grant_valid;
    wire [1:0]   grant_port;

    round_robin_arbiter u_arbiter (
        .request     (request),
        .first       (rr_first),
        .grant_valid (grant_valid),
        .grant_port  (grant_port)
    );

    wire [1:0]   grant_kind = sa_req_kind[2*grant_port +: 2];
    wire [65:0]  grant_key = sa_req_key[66*grant_port +: 66];
    wire [63:0]  grant_sci = sci_table[64*grant_port +: 64];

    // candidate slots
    wire [127:0] slot0 = rdata0[127:0];
    wire [127:0] slot1 = rdata0[255:128];
    wire [127:0] slot2 = rdata1[127:0];
    wire [127:0] slot3 = rdata1[255:128];

    wire [3:0] match;
    assign match[0] = slot0[127] & (slot0[126:125] == op_kind) & (slot0[124:123] == op_an) & (slot0[63:0] == op_key);
    assign match[1] = slot1[127] & (slot1[126:125] == op_kind) & (slot1[124:123] == op_an) & (slot1[63:0] == op_key);
    assign match[2] = slot2[127] & (slot2[126:125] == op_kind) & (slot2[124:123] == op_an) & (slot2[63:0] == op_key);
    assign match[3] = slot3[127] & (slot3[126:125] == op_kind) & (slot3[124:123] == op_an) & (slot3[63:0] == op_key);

    wire [3:0] free = ~{slot3[127], slot2[127], slot1[127], slot0[127]};

    wire        hit = |match;
    wire [11:0] hit_fields = ({12{match[0]}} & slot0[122:111])
                           | ({12{match[1]}} & slot1[122:111])
                           | ({12{match[2]}} & slot2[122:111])
                           | ({12{match[3]}} & slot3[122:111]);

    reg  [1:0] free_slot;
    reg  [1:0] match_slot;

    always @* begin
        if (free[0])
            free_slot = 2'd0;
        else if (free[1])
            free_slot = 2'd1;
        else if (free[2])
            free_slot = 2'd2;
        else
            free_slot = 2'd3;
    end

    always @* begin
        if (match[0])
            match_slot = 2'd0;
        else if (match[1])
            match_slot = 2'd1;
        else if (match[2])
            match_slot = 2'd2;
        else
            match_slot = 2'd3;
    end

    // move search: the first occupant sits in way candidate[1] of the new entry, the second in the other way
    wire         home_way = candidate[1];
    wire [255:0] home_word = home_way ? rdata1 : rdata0;
    wire [255:0] away_word = home_way ? rdata0 : rdata1;
    wire [127:0] first_occupant = candidate[0] ? home_word[255:128] : home_word[127:0];
    wire [127:0] second_occupant = second ? away_word[255:128] : away_word[127:0];
    wire [1:0]   away_free = ~{away_word[255], away_word[127]};
    wire [1:0]   home_free = ~{home_word[255], home_word[127]};

    // hashes over {kind, an, key} as nine bytes, first byte {4'b0, kind, an}
    wire [71:0]  hash_data = {4'b0000, hash_key};
    wire [7:0]   hash0;
    wire [7:0]   hash1;

    lookup_crc8 #(.POLY(8'h07)) u_hash0 (
        .data (hash_data),
        .crc  (hash0)
    );

    lookup_crc8 #(.POLY(8'h9B)) u_hash1 (
        .data (hash_data),
        .crc  (hash1)
    );

    // write data, read-modify-write of one entry
    wire [127:0] new_entry = {1'b1, op_kind, op_an, op_flags, op_index, 47'd0, op_key};
    wire [255:0] base_word = wd_way ? rdata1 : rdata0;
    wire [255:0] other_base_word = wd_way ? rdata0 : rdata1;
    wire [127:0] other_entry = second ? other_base_word[255:128] : other_base_word[127:0];
    reg  [127:0] fill_entry;

    always @* begin
        case (wd_mode)
            FILL_NEW: fill_entry = new_entry;
            FILL_OTHER: fill_entry = other_entry;
            FILL_MOVING: fill_entry = {1'b1, moving[79:64], 47'd0, moving[63:0]};
            default: fill_entry = 128'd0;
        endcase
    end

    wire [255:0] modified_word = wd_slot ? {fill_entry, base_word[127:0]} : {base_word[255:128], fill_entry};

    assign ram_wdata = wd_init ? 256'd0 : modified_word;

    // The ring answer is zero outside its acknowledge cycle, so that reg_ring merges it without a
    // select (the key unit's select was the top's worst setup path on the routed layout of r26).
    assign lkp_tbl_rdata = (raw_way ? rdata1 : rdata0) & {256{lkp_tbl_ack}};

    // lookup response
    wire        responding = ((state == ST_LOOKUP) & (~hit | ~kd_busy)) | ((state == ST_HOLD) & ~kd_busy);
    wire        respond_hit = (state == ST_HOLD) | hit;
    wire [8:0]  respond_index = (state == ST_HOLD) ? hold_index : hit_fields[8:0];
    wire [2:0]  respond_flags = (state == ST_HOLD) ? hold_flags : hit_fields[11:9];

    always @(posedge clk) begin
        if (!rst_n) begin
            sa_rsp_valid <= 4'd0;
            sa_rsp_hit <= 1'b0;
            sa_rsp_index <= 9'd0;
            kd_start <= 1'b0;
            kd_port <= 2'd0;
            kd_index <= 9'd0;
            kd_flags <= 3'd0;
            sb_set_valid <= 1'b0;
            sb_set_port <= 2'd0;
            sb_set_index <= 9'd0;
        end else begin
            sa_rsp_valid <= {4{responding}} & (4'd1 << op_port);
            kd_start <= responding & respond_hit;
            sb_set_valid <= responding & respond_hit;
            if (responding) begin
                sa_rsp_hit <= respond_hit;
                sa_rsp_index <= respond_index;
                kd_port <= op_port;
                kd_index <= respond_index;
                kd_flags <= respond_flags;
                sb_set_port <= op_port;
                sb_set_index <= respond_index;
            end
        end
    end

    // request bookkeeping
    always @(posedge clk) begin
        if (!rst_n) begin
            taken <= 4'd0;
            rr_first <= 2'd0;
        end else begin
            taken <= taken & sa_req_valid;
            if ((state == ST_IDLE) & grant_valid) begin
                taken[grant_port] <= 1'b1;
                rr_first <= grant_port + 2'd1;
            end
        end
    end

    // ring request stays taken until its ack has been seen
    always @(posedge clk) begin
        if (!rst_n)
            ring_taken <= 1'b0;
        else if (lkp_tbl_ack)
            ring_taken <= 1'b0;
        else if ((state == ST_IDLE) & ~grant_valid & lkp_tbl_valid)
            ring_taken <= 1'b1;
    end

    // a lookup copies the SCI when it is granted, so the register can change at any time
    always @(posedge clk) begin
        if (!rst_n)
            sci_table <= 256'd0;
        else if (lkp_tbl_valid & ~ring_taken & (tbl_op == OP_WR_SCI)) begin
            for (sci_port = 0; sci_port < 4; sci_port = sci_port + 1)
                if (tbl_index[1:0] == sci_port)
                    sci_table[64*sci_port +: 64] <= tbl_data[63:0];
        end
    end

    // operation sequencer
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= ST_INIT;
            resume <= ST_IDLE;
            init_count <= 8'd0;
            lkp_init_done <= 1'b0;
            lkp_tbl_ack <= 1'b0;
            lkp_tbl_result <= RESULT_OK;
            ram_ce0 <= 1'b0;
            ram_ce1 <= 1'b0;
            ram_we <= 1'b0;
            ram_addr0 <= 8'd0;
            ram_addr1 <= 8'd0;
            wd_init <= 1'b1;
            wd_way <= 1'b0;
            wd_slot <= 1'b0;
            wd_mode <= FILL_ZERO;
            raw_way <= 1'b0;
            candidate <= 2'd0;
            op_lookup <= 1'b0;
            op_insert <= 1'b0;
            op_port <= 2'd0;
        end else begin
            ram_ce0 <= 1'b0;
            ram_ce1 <= 1'b0;
            ram_we <= 1'b0;
            wd_init <= 1'b0;
            lkp_tbl_ack <= 1'b0;

            case (state)
                ST_INIT: begin
                    ram_ce0 <= 1'b1;
                    ram_ce1 <= 1'b1;
                    ram_we <= 1'b1;
                    ram_addr0 <= init_count;
                    ram_addr1 <= init_count;
                    wd_init <= 1'b1;
                    init_count <= init_count + 8'd1;
                    if (init_count == 8'd255) begin
                        lkp_init_done <= 1'b1;
                        state <= ST_IDLE;
                    end
                end

                ST_IDLE: begin
                    if (grant_valid) begin
                        op_lookup <= 1'b1;
                        op_port <= grant_port;
                        op_an <= grant_key[65:64];
                        // point-to-point MACsec takes the port's SCI register
                        if (grant_kind == 2'd2) begin
                            op_kind <= 2'd0;
                            op_key <= grant_sci;
                            hash_key <= {2'd0, grant_key[65:64], grant_sci};
                        end else begin
                            op_kind <= grant_kind;
                            op_key <= grant_key[63:0];
                            hash_key <= {grant_kind, grant_key};
                        end
                        state <= ST_HASH;
                    end else if (lkp_tbl_valid & ~ring_taken) begin
                        op_lookup <= 1'b0;
                        op_insert <= (tbl_op == OP_INSERT);
                        op_flags <= tbl_data[70:68];
                        op_kind <= tbl_data[67:66];
                        op_an <= tbl_data[65:64];
                        op_key <= tbl_data[63:0];
                        op_index <= tbl_index;
                        hash_key <= tbl_data[67:0];
                        case (tbl_op)
                            OP_INSERT, OP_DELETE: begin
                                state <= ST_HASH;
                            end
                            OP_RD_REQ: begin
                                raw_way <= (tbl_table == 4'd4);
                                ram_ce0 <= (tbl_table != 4'd4);
                                ram_ce1 <= (tbl_table == 4'd4);
                                ram_addr0 <= tbl_index[7:0];
                                ram_addr1 <= tbl_index[7:0];
                                resume <= ST_RAW;
                                state <= ST_WAIT_A;
                            end
                            default: begin
                                lkp_tbl_ack <= 1'b1;
                                lkp_tbl_result <= RESULT_OK;
                            end
                        endcase
                    end
                end

                ST_HASH: begin
                    h0_q <= hash0;
                    h1_q <= hash1;
                    ram_ce0 <= 1'b1;
                    ram_ce1 <= 1'b1;
                    ram_addr0 <= hash0;
                    ram_addr1 <= hash1;
                    resume <= op_lookup ? ST_LOOKUP : ST_TABLE;
                    state <= ST_WAIT_A;
                end

                ST_WAIT_A: begin
                    state <= ST_WAIT_B;
                end

                ST_WAIT_B: begin
                    state <= resume;
                end

                ST_LOOKUP: begin
                    hold_index <= hit_fields[8:0];
                    hold_flags <= hit_fields[11:9];
                    if (responding)
                        state <= ST_IDLE;
                    else
                        state <= ST_HOLD;
                end

                ST_HOLD: begin
                    if (responding)
                        state <= ST_IDLE;
                end

                ST_RAW: begin
                    lkp_tbl_ack <= 1'b1;
                    lkp_tbl_result <= RESULT_OK;
                    state <= ST_IDLE;
                end

                ST_TABLE: begin
                    if (op_insert & hit) begin
                        lkp_tbl_ack <= 1'b1;
                        lkp_tbl_result <= RESULT_EXISTS;
                        state <= ST_IDLE;
                    end else if (op_insert & (|free)) begin
                        ram_ce0 <= ~free_slot[1];
                        ram_ce1 <= free_slot[1];
                        ram_we <= 1'b1;
                        wd_way <= free_slot[1];
                        wd_slot <= free_slot[0];
                        wd_mode <= FILL_NEW;
                        state <= ST_WRITE;
                    end else if (op_insert) begin
                        candidate <= 2'd0;
                        state <= ST_FIRST_KEY;
                    end else if (hit) begin
                        ram_ce0 <= ~match_slot[1];
                        ram_ce1 <= match_slot[1];
                        ram_we <= 1'b1;
                        wd_way <= match_slot[1];
                        wd_slot <= match_slot[0];
                        wd_mode <= FILL_ZERO;
                        state <= ST_WRITE;
                    end else begin
                        lkp_tbl_ack <= 1'b1;
                        lkp_tbl_result <= RESULT_NOTFOUND;
                        state <= ST_IDLE;
                    end
                end

                ST_WRITE: begin
                    lkp_tbl_ack <= 1'b1;
                    lkp_tbl_result <= RESULT_OK;
                    state <= ST_IDLE;
                end

                // home word of the new entry read again, since a search step may have overwritten the read data
                ST_REREAD: begin
                    ram_ce0 <= ~home_way;
                    ram_ce1 <= home_way;
                    ram_addr0 <= h0_q;
                    ram_addr1 <= h1_q;
                    resume <= ST_FIRST_KEY;
                    state <= ST_WAIT_A;
                end

                // first level: can the occupant of slot candidate go to its other bucket
                ST_FIRST_KEY: begin
                    moving <= {first_occupant[126:111], first_occupant[63:0]};
                    hash_key <= {first_occupant[126:123], first_occupant[63:0]};
                    state <= ST_FIRST_HASH;
                end

                ST_FIRST_HASH: begin
                    ram_ce0 <= home_way;
                    ram_ce1 <= ~home_way;
                    if (home_way)
                        ram_addr0 <= hash0;
                    else
                        ram_addr1 <= hash1;
                    resume <= ST_FIRST_TRY;
                    state <= ST_WAIT_A;
                end

                ST_FIRST_TRY: begin
                    second <= 1'b0;
                    if (|away_free) begin
                        ram_ce0 <= home_way;
                        ram_ce1 <= ~home_way;
                        ram_we <= 1'b1;
                        wd_way <= ~home_way;
                        wd_slot <= ~away_free[0];
                        wd_mode <= FILL_MOVING;
                        state <= ST_FIRST_COPY;
                    end else begin
                        state <= ST_SECOND_KEY;
                    end
                end

                // second level: can an occupant of that bucket go to its own other bucket
                ST_SECOND_KEY: begin
                    hash_key <= {second_occupant[126:123], second_occupant[63:0]};
                    state <= ST_SECOND_HASH;
                end

                ST_SECOND_HASH: begin
                    ram_ce0 <= ~home_way;
                    ram_ce1 <= home_way;
                    if (home_way)
                        ram_addr1 <= hash1;
                    else
                        ram_addr0 <= hash0;
                    resume <= ST_SECOND_TRY;
                    state <= ST_WAIT_A;
                end

                ST_SECOND_TRY: begin
                    if (|home_free) begin
                        ram_ce0 <= ~home_way;
                        ram_ce1 <= home_way;
                        ram_we <= 1'b1;
                        wd_way <= home_way;
                        wd_slot <= ~home_free[0];
                        wd_mode <= FILL_OTHER;
                        state <= ST_SECOND_COPY;
                    end else if (~second) begin
                        second <= 1'b1;
                        state <= ST_SECOND_KEY;
                    end else if (candidate == 2'd3) begin
                        lkp_tbl_ack <= 1'b1;
                        lkp_tbl_result <= RESULT_FULL;
                        state <= ST_IDLE;
                    end else begin
                        candidate <= candidate + 2'd1;
                        state <= ST_REREAD;
                    end
                end

                // each copy is written before the slot it leaves is overwritten
                ST_SECOND_COPY: begin
                    ram_ce0 <= home_way;
                    ram_ce1 <= ~home_way;
                    ram_we <= 1'b1;
                    wd_way <= ~home_way;
                    wd_slot <= second;
                    wd_mode <= FILL_MOVING;
                    resume <= ST_REPLACE;
                    state <= ST_REREAD_HOME;
                end

                ST_REREAD_HOME: begin
                    ram_ce0 <= ~home_way;
                    ram_ce1 <= home_way;
                    ram_addr0 <= h0_q;
                    ram_addr1 <= h1_q;
                    state <= ST_WAIT_A;
                end

                ST_FIRST_COPY: begin
                    ram_ce0 <= ~home_way;
                    ram_ce1 <= home_way;
                    ram_we <= 1'b1;
                    ram_addr0 <= h0_q;
                    ram_addr1 <= h1_q;
                    wd_way <= home_way;
                    wd_slot <= candidate[0];
                    wd_mode <= FILL_NEW;
                    state <= ST_FINAL;
                end

                ST_REPLACE: begin
                    ram_ce0 <= ~home_way;
                    ram_ce1 <= home_way;
                    ram_we <= 1'b1;
                    wd_way <= home_way;
                    wd_slot <= candidate[0];
                    wd_mode <= FILL_NEW;
                    state <= ST_FINAL;
                end

                ST_FINAL: begin
                    lkp_tbl_ack <= 1'b1;
                    lkp_tbl_result <= RESULT_OK;
                    state <= ST_IDLE;
                end

                default: begin
                    state <= ST_IDLE;
                end
            endcase
        end
    end

    // copy writes reuse the bucket address of the read before them, still held in ram_addr0/1
    sram_256x256 u_way0_ram (
        .clk   (clk),
        .ce    (ram_ce0),
        .we    (ram_we),
        .addr  (ram_addr0),
        .wdata (ram_wdata),
        .rdata (rdata0)
    );

    sram_256x256 u_way1_ram (
        .clk   (clk),
        .ce    (ram_ce1),
        .we    (ram_we),
        .addr  (ram_addr1),
        .wdata (ram_wdata),
        .rdata (rdata1)
    );

endmodule

`default_nettype wire
