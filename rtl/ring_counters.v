`default_nettype none

module ring_counters (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_en,
    input  wire         ans_valid,
    input  wire [1:0]   ans_port,
    input  wire [1:0]   ans_code,
    input  wire [1:0]   read_port,
    output wire [127:0] read_data
);

    reg         update;
    reg  [3:0]  select;
    wire [511:0] count;

    // answer register
    always @(posedge clk) begin
        if (!rst_n) begin
            update <= 1'b0;
        end else begin
            update <= ans_valid;
        end
    end

    always @(posedge clk) begin
        select <= {ans_port, ans_code};
    end

    genvar i;
    genvar b;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_count
            reg  [31:0] value;
            wire        count_clk;

            clock_gate u_gate (
                .clk     (clk),
                .en      (~rst_n | (update & (select == i))),
                .test_en (test_en),
                .gclk    (count_clk)
            );

            // Each counter has its own incrementer, so that the select reaches only the clock
            // gate. Through one shared incrementer behind a 16:1 select, the top's tree missed
            // by 38 ps. Each bit takes the AND of all bits below it, so no carry ripples through.
            wire [31:0] incremented;
            assign incremented[0] = ~value[0];

            for (b = 1; b < 32; b = b + 1) begin : g_bit
                assign incremented[b] = value[b] ^ (&value[b - 1:0]);
            end

            always @(posedge count_clk) begin
                if (!rst_n) begin
                    value <= 32'd0;
                end else begin
                    value <= incremented;
                end
            end

            assign count[32 * i +: 32] = value;
        end
    endgenerate

    // good, icv fail, replay fail, no sa from bit 0 up
    assign read_data = count[128 * read_port +: 128];

endmodule

`default_nettype wire
