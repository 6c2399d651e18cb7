`default_nettype none

module realigner (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_en,

    input  wire         in_valid,
    input  wire [127:0] in_data,
    input  wire [4:0]   in_bytes,
    input  wire         in_last,
    input  wire [1:0]   in_mode,
    input  wire         in_header,
    input  wire [2:0]   in_status,
    output wire         in_ready,

    output reg          out_valid,
    output reg  [127:0] out_data,
    output reg  [4:0]   out_bytes,
    output reg          out_last,
    output reg  [2:0]   out_status,
    input  wire         out_ready
);

    localparam [1:0] MODE_MACSEC = 2'd1;
    localparam [1:0] MODE_ESP    = 2'd2;

    localparam [2:0] ST_GOOD      = 3'd0;
    localparam [2:0] ST_MAC_ERROR = 3'd5;
    localparam [2:0] ST_MALFORMED = 3'd6;

    // An ESP tail is at most 255 bytes of padding, the pad length, the next
    // header and the ICV. The ICV never reaches this unit, so a word is safe
    // once 258 more bytes of its frame have arrived: the 257 that may be
    // stripped and one more that keeps a byte after it to carry out_last.
    localparam [10:0] ESP_HOLD = 11'd274;

    localparam HOLD_WIDTH = 128 + 5 + 1 + 3 + 1 + 7 + 1;

    function [127:0] byte_mask;
        input [4:0] count;
        integer k;
        begin
            for (k = 0; k < 16; k = k + 1) begin
                byte_mask[8*k +: 8] = (k < count) ? 8'hff : 8'h00;
            end
        end
    endfunction

    // macsec: DA and SA go first, so the plaintext moves up by 12 bytes
    reg  [95:0] carry;
    reg         flush_pending;
    reg  [4:0]  flush_bytes;
    reg  [2:0]  flush_status;

    wire macsec = (in_mode == MODE_MACSEC);
    wire esp = (in_mode == MODE_ESP);
    wire macsec_spill = macsec & ~in_header & in_last & (in_bytes > 5'd4);

    // esp bookkeeping at the input
    reg  [10:0] esp_count;
    reg  [6:0]  esp_word;
    reg  [7:0]  esp_previous_byte;
    reg         esp_end_stage;
    reg  [7:0]  pad_length;
    reg  [10:0] esp_length;
    reg  [2:0]  esp_status;

    wire        end_fifo_ready;
    wire        hold_ready;

    assign in_ready = hold_ready & ~flush_pending & end_fifo_ready & ~esp_end_stage;

    wire accept = in_valid & in_ready;

    // holdback entry
    reg  [127:0] hold_data;
    reg  [4:0]   hold_bytes;
    reg          hold_last;
    reg  [2:0]   hold_status;
    reg          hold_esp;
    reg          hold_push;

    always @(*) begin
        hold_data = in_data;
        hold_bytes = in_bytes;
        hold_last = in_last;
        hold_status = in_status;
        hold_esp = 1'b0;
        hold_push = accept;
        if (flush_pending) begin
            hold_data = {32'd0, carry};
            hold_bytes = flush_bytes;
            hold_last = 1'b1;
            hold_status = flush_status;
            hold_push = 1'b1;
        end else if (macsec) begin
            hold_data = {in_data[31:0], carry};
            hold_push = accept & ~in_header;
            if (in_last & ~macsec_spill) begin
                hold_bytes = in_bytes + 5'd12;
            end else begin
                hold_bytes = 5'd16;
                hold_last = 1'b0;
            end
        end else if (esp) begin
            hold_esp = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            flush_pending <= 1'b0;
        end else if (flush_pending) begin
            if (hold_ready) begin
                flush_pending <= 1'b0;
            end
        end else if (accept & macsec_spill) begin
            flush_pending <= 1'b1;
        end
    end

    wire carry_clk;

    clock_gate u_carry_gate (
        .clk     (clk),
        .en      (accept & macsec),
        .test_en (test_en),
        .gclk    (carry_clk)
    );

    always @(posedge carry_clk) begin
        carry <= in_header ? in_data[95:0] : in_data[127:32];
    end

    always @(posedge clk) begin
        if (accept & macsec_spill) begin
            flush_bytes <= in_bytes - 5'd4;
            flush_status <= in_status;
        end
    end

    // pad length of an ESP frame, read from its last plaintext block
    // lane in_bytes - 2, decoded straight from in_bytes to keep the subtraction
    // out of the select
    reg [7:0] pad_in_block;
    integer lane;

    always @(*) begin
        pad_in_block = 8'd0;
        for (lane = 0; lane < 16; lane = lane + 1) begin
            pad_in_block = pad_in_block | (in_data[8*lane +: 8] & {8{in_bytes[3:0] == lane[3:0] + 4'd2}});
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            esp_count <= 11'd0;
            esp_word <= 7'd0;
            esp_end_stage <= 1'b0;
        end else begin
            esp_end_stage <= accept & esp & in_last;
            if (accept & esp) begin
                if (in_last) begin
                    esp_count <= 11'd0;
                    esp_word <= 7'd0;
                end else begin
                    esp_count <= esp_count + 11'd16;
                    esp_word <= esp_word + 7'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (accept & esp) begin
            esp_previous_byte <= in_data[127:120];
            if (in_last) begin
                pad_length <= (in_bytes > 5'd1) ? pad_in_block : esp_previous_byte;
                esp_length <= esp_count + {6'd0, in_bytes};
                esp_status <= in_status;
            end
        end
    end

    // end of the payload, one record per ESP frame. A record stays from the frame's last word
    // until that word leaves the holdback, and a full queue stops every input word: four records
    // keep the next frame's words coming while the ends of short frames wait for the merger.
    wire [10:0] tail = {3'd0, pad_length} + 11'd2;
    wire        pad_bad = (tail >= esp_length);
    wire        keep_tail = pad_bad | (esp_status == ST_MAC_ERROR) | (esp_status == ST_MALFORMED);
    wire [10:0] payload_end = keep_tail ? esp_length : esp_length - tail;
    wire [2:0]  end_status = (pad_bad & (esp_status == ST_GOOD)) ? ST_MALFORMED : esp_status;

    wire        end_valid;
    wire [13:0] end_record;
    wire        end_pop;

    small_fifo #(
        .WIDTH     (14),
        .DEPTH_LOG (2)
    ) u_end_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .push_valid (esp_end_stage),
        .push_data  ({end_status, payload_end}),
        .push_ready (end_fifo_ready),
        .pop_valid  (end_valid),
        .pop_data   (end_record),
        .pop        (end_pop)
    );

    // holdback
    wire                  head_valid;
    wire [HOLD_WIDTH-1:0] head_entry;
    wire                  head_pop;
    wire [HOLD_WIDTH-1:0] unused_next;
    wire                  unused_next_valid;

    shift_queue #(
        .WIDTH (HOLD_WIDTH),
        .DEPTH (18)
    ) u_holdback (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_en    (test_en),
        .push_valid (hold_push),
        .push_data  ({hold_data, hold_bytes, hold_last, hold_status, hold_esp, esp_word, in_last}),
        .push_ready (hold_ready),
        .head_valid (head_valid),
        .head_data  (head_entry),
        .next_valid (unused_next_valid),
        .next_data  (unused_next),
        .pop        (head_pop)
    );

    wire [127:0] head_data = head_entry[HOLD_WIDTH-1 -: 128];
    wire [4:0]   head_bytes = head_entry[17:13];
    wire         head_last = head_entry[12];
    wire [2:0]   head_status = head_entry[11:9];
    wire         head_esp = head_entry[8];
    wire [6:0]   head_word = head_entry[7:1];
    wire         head_in_last = head_entry[0];

    // release from the head
    reg          ready_seen;
    wire [10:0]  word_start = {head_word, 4'd0};
    wire [10:0]  word_end = word_start + 11'd16;
    wire [10:0]  end_at = end_record[10:0];
    wire         esp_drop = end_valid & (word_start >= end_at);
    wire         esp_final = end_valid & ~esp_drop & (end_at <= word_end);
    wire         esp_safe = end_valid | (esp_count >= word_start + ESP_HOLD);
    wire         release_word = head_valid & ready_seen & (~head_esp | (esp_safe & ~esp_drop));
    wire         drop_word = head_valid & head_esp & esp_drop;

    assign head_pop = release_word | drop_word;
    assign end_pop = head_pop & head_esp & head_in_last;

    wire [4:0]   release_bytes = (head_esp & esp_final) ? (end_at[4:0] - word_start[4:0]) : head_bytes;
    wire         release_last = head_esp ? esp_final : head_last;
    wire [2:0]   release_status = head_esp ? end_record[13:11] : head_status;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_seen <= 1'b0;
            out_valid <= 1'b0;
            out_last <= 1'b0;
        end else begin
            ready_seen <= out_ready;
            out_valid <= release_word;
            out_last <= release_word & release_last;
        end
    end

    always @(posedge clk) begin
        if (release_word) begin
            out_data <= head_data & byte_mask(release_bytes);
            out_bytes <= release_bytes;
            out_status <= release_last ? release_status : 3'd0;
        end
    end

endmodule

`default_nettype wire
