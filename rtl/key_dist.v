`default_nettype none

module key_dist (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         kd_start,
    input  wire [1:0]   kd_port,
    input  wire [8:0]   kd_index,
    input  wire [2:0]   kd_flags,
    output reg          kd_busy,

    output reg  [3:0]   key_valid,
    output reg  [2:0]   key_beat,
    output reg  [127:0] key_data,

    output reg          wb_req,
    output reg  [8:0]   wb_index,
    input  wire         wb_ack,
    input  wire [63:0]  wb_next_pn,

    input  wire [3:0]   tbl_op,
    input  wire [3:0]   tbl_table,
    input  wire [8:0]   tbl_index,
    input  wire [255:0] tbl_data,
    input  wire         kd_tbl_valid,
    output reg          kd_tbl_ack,
    output wire [255:0] kd_tbl_rdata
);

    localparam [3:0] OP_WR_KEY = 4'd1;
    localparam [3:0] OP_WR_CTX = 4'd2;

    reg  [1:0]   port;
    reg          bank;
    reg  [2:0]   flags;
    reg  [2:0]   step;
    reg  [63:0]  next_pn;
    reg          next_pn_valid;

    reg          ring_taken;
    reg          ring_write;
    reg          ring_read_wait;
    reg          ring_read_done;
    reg          ring_read_held;
    reg  [255:0] ring_answer;
    reg          ring_table;
    reg          ring_bank;

    reg  [1:0]   key_ce;
    reg  [1:0]   ctx_ce;
    reg          ram_we;
    reg  [7:0]   ram_addr;

    wire [255:0] key_rdata0;
    wire [255:0] key_rdata1;
    wire [255:0] ctx_rdata0;
    wire [255:0] ctx_rdata1;

    // One-hot selects of the beat and ring answer words, registered a cycle ahead. On r33's
    // routed layout the bank and table selects, fanned out to the select inputs along the SRAM
    // row, missed setup by up to 38.5 ps at SS into kd_tbl_rdata and 32.3 ps into key_data.
    reg  [7:0]   beat_select;
    reg  [3:0]   ring_select;

    wire [127:0] beat_word = (key_rdata0[255:128] & {128{beat_select[0]}})
                           | (key_rdata0[127:0] & {128{beat_select[1]}})
                           | (key_rdata1[255:128] & {128{beat_select[2]}})
                           | (key_rdata1[127:0] & {128{beat_select[3]}})
                           | (ctx_rdata0[255:128] & {128{beat_select[4]}})
                           | (ctx_rdata0[127:0] & {128{beat_select[5]}})
                           | (ctx_rdata1[255:128] & {128{beat_select[6]}})
                           | (ctx_rdata1[127:0] & {128{beat_select[7]}});

    // window bottom next pn - 64, its 58-bit decrement split over two cycles
    wire [28:0]  low_decrement;
    wire [28:0]  high_decrement;
    reg  [28:0]  window_low;
    reg  [28:0]  window_high;
    reg          window_low_zero;
    reg          window_high_zero;
    reg          window_ready;

    prefix_adder #(.WIDTH(29)) u_window_low (
        .a         (next_pn[34:6]),
        .b         ({29{1'b1}}),
        .carry_in  (1'b0),
        .sum       (low_decrement),
        .carry_out ()
    );

    prefix_adder #(.WIDTH(29)) u_window_high (
        .a         (next_pn[63:35]),
        .b         ({29{1'b1}}),
        .carry_in  (1'b0),
        .sum       (high_decrement),
        .carry_out ()
    );

    always @(posedge clk) begin
        window_low <= low_decrement;
        window_high <= high_decrement;
        window_low_zero <= ~|next_pn[34:6];
        window_high_zero <= ~|next_pn[63:35];
    end

    wire [28:0]  window_upper = window_low_zero ? window_high : next_pn[63:35];
    wire [63:0]  window_bottom = (window_low_zero & window_high_zero) ? 64'd0 : {window_upper, window_low, next_pn[5:0]};

    wire         ring_issue = ~kd_busy & ~kd_start & kd_tbl_valid & ~ring_taken;
    wire         ring_is_write = (tbl_op == OP_WR_KEY) | (tbl_op == OP_WR_CTX);
    wire         ring_is_context = ring_is_write ? (tbl_op == OP_WR_CTX) : (tbl_table == 4'd1);

    // beat sequence: steps 1 and 2 wait for the read, 3 to 6 send beats 0 to 3, 7 waits for the window
    always @(posedge clk) begin
        if (!rst_n) begin
            kd_busy <= 1'b0;
            step <= 3'd0;
            port <= 2'd0;
            bank <= 1'b0;
            flags <= 3'd0;
            key_valid <= 4'd0;
            key_beat <= 3'd0;
            key_data <= 128'd0;
            wb_req <= 1'b0;
            wb_index <= 9'd0;
            next_pn_valid <= 1'b0;
            window_ready <= 1'b0;
        end else begin
            window_ready <= next_pn_valid & ~kd_start;
            key_valid <= 4'd0;
            wb_req <= 1'b0;
            if (wb_ack) begin
                next_pn <= wb_next_pn;
                next_pn_valid <= 1'b1;
            end
            if (kd_start) begin
                kd_busy <= 1'b1;
                step <= 3'd1;
                port <= kd_port;
                bank <= kd_index[8];
                flags <= kd_flags;
                wb_req <= 1'b1;
                wb_index <= kd_index;
                next_pn_valid <= 1'b0;
            end else if (kd_busy) begin
                case (step)
                    3'd1, 3'd2: begin
                        step <= step + 3'd1;
                    end
                    3'd3: begin
                        key_valid <= 4'd1 << port;
                        key_beat <= 3'd0;
                        key_data <= beat_word;
                        step <= 3'd4;
                    end
                    3'd4: begin
                        key_valid <= 4'd1 << port;
                        key_beat <= 3'd1;
                        key_data <= beat_word;
                        step <= 3'd5;
                    end
                    3'd5: begin
                        key_valid <= 4'd1 << port;
                        key_beat <= 3'd2;
                        key_data <= beat_word;
                        step <= 3'd6;
                    end
                    3'd6: begin
                        key_valid <= 4'd1 << port;
                        key_beat <= 3'd3;
                        key_data <= beat_word;
                        step <= 3'd7;
                    end
                    default: begin
                        if (window_ready) begin
                            key_valid <= 4'd1 << port;
                            key_beat <= 3'd4;
                            key_data <= {61'd0, flags, window_bottom};
                            kd_busy <= 1'b0;
                            step <= 3'd0;
                        end
                    end
                endcase
            end
        end
    end

    // beat selects for steps 3 to 6: key high, key low, context high, context low of the bank
    always @(posedge clk) begin
        if (!rst_n) begin
            beat_select <= 8'd0;
        end else begin
            beat_select <= 8'd0;
            if (kd_busy & ~kd_start) begin
                case (step)
                    3'd2: beat_select <= bank ? 8'b0000_0100 : 8'b0000_0001;
                    3'd3: beat_select <= bank ? 8'b0000_1000 : 8'b0000_0010;
                    3'd4: beat_select <= bank ? 8'b0100_0000 : 8'b0001_0000;
                    3'd5: beat_select <= bank ? 8'b1000_0000 : 8'b0010_0000;
                    default: beat_select <= 8'd0;
                endcase
            end
        end
    end

    // sram requests: distribution reads first, ring access only while idle
    always @(posedge clk) begin
        if (!rst_n) begin
            key_ce <= 2'd0;
            ctx_ce <= 2'd0;
            ram_we <= 1'b0;
            ram_addr <= 8'd0;
        end else begin
            key_ce <= 2'd0;
            ctx_ce <= 2'd0;
            ram_we <= 1'b0;
            if (kd_start) begin
                key_ce <= kd_index[8] ? 2'b10 : 2'b01;
                ctx_ce <= kd_index[8] ? 2'b10 : 2'b01;
                ram_addr <= kd_index[7:0];
            end else if (ring_issue) begin
                key_ce[tbl_index[8]] <= ~ring_is_context;
                ctx_ce[tbl_index[8]] <= ring_is_context;
                ram_we <= ring_is_write;
                ram_addr <= tbl_index[7:0];
            end
        end
    end

    // ring access: a write is acknowledged after its request cycle, a read once its answer is registered
    always @(posedge clk) begin
        if (!rst_n) begin
            ring_taken <= 1'b0;
            ring_write <= 1'b0;
            ring_read_wait <= 1'b0;
            ring_read_done <= 1'b0;
            ring_read_held <= 1'b0;
            ring_select <= 4'd0;
            ring_table <= 1'b0;
            ring_bank <= 1'b0;
            kd_tbl_ack <= 1'b0;
        end else begin
            ring_write <= ring_issue & ring_is_write;
            ring_read_wait <= ring_issue & ~ring_is_write;
            ring_read_done <= ring_read_wait;
            ring_read_held <= ring_read_done;
            ring_select <= {ring_table & ring_bank, ring_table & ~ring_bank, ~ring_table & ring_bank, ~ring_table & ~ring_bank}
                           & {4{ring_read_done}};
            kd_tbl_ack <= ring_write | ring_read_held;
            if (kd_tbl_ack)
                ring_taken <= 1'b0;
            else if (ring_issue)
                ring_taken <= 1'b1;
            if (ring_issue) begin
                ring_table <= ring_is_context;
                ring_bank <= tbl_index[8];
            end
        end
    end

    // The ring answer is zero outside its acknowledge cycle, so that reg_ring merges it without a
    // select: the select from kd_tbl_ack, fanned out to 256 bits at the far side of the die, was the
    // top's worst setup path on the routed layout of r26 (-84.6 ps at SS).
    // The answer is registered here, beside the SRAMs, one cycle after the SRAM wrapper holds the
    // word: on r30's routed layout the table and bank select, fanned out to the 1,024 select
    // inputs and then carried across the die to reg_ring's read buffer in the same cycle, was the
    // top's worst setup path (-69.6 ps at SS). The register is loaded every cycle and is zero
    // outside the cycle after ring_read_held, which is the acknowledge cycle of a read; it needs
    // no reset, since ring_select is zero during and after reset.
    always @(posedge clk) begin
        ring_answer <= (key_rdata0 & {256{ring_select[0]}})
                     | (key_rdata1 & {256{ring_select[1]}})
                     | (ctx_rdata0 & {256{ring_select[2]}})
                     | (ctx_rdata1 & {256{ring_select[3]}});
    end

    assign kd_tbl_rdata = ring_answer;

    sram_256x256 u_key_ram0 (
        .clk   (clk),
        .ce    (key_ce[0]),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (tbl_data),
        .rdata (key_rdata0)
    );

    sram_256x256 u_key_ram1 (
        .clk   (clk),
        .ce    (key_ce[1]),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (tbl_data),
        .rdata (key_rdata1)
    );

    sram_256x256 u_context_ram0 (
        .clk   (clk),
        .ce    (ctx_ce[0]),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (tbl_data),
        .rdata (ctx_rdata0)
    );

    sram_256x256 u_context_ram1 (
        .clk   (clk),
        .ce    (ctx_ce[1]),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (tbl_data),
        .rdata (ctx_rdata1)
    );

endmodule

`default_nettype wire
