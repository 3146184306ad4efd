module interval_count (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        word_valid,
    input  wire        first_valid,
    input  wire [3:0]  first_index,
    input  wire [3:0]  last_index,
    input  wire        clearing,
    input  wire        count_allowed,
    input  wire [2:0]  bin_shift,
    output wire        update,
    output reg  [7:0]  bin
);

    reg  [15:0] gap;
    reg         gap_valid;
    wire        live;
    wire [16:0] interval_sum;
    wire [15:0] interval;
    wire [16:0] gap_sum;
    wire [15:0] interval_shifted;

    assign live = word_valid && !start;

    assign interval_sum = {1'b0, gap} + {13'd0, first_index};
    assign interval = interval_sum[16] ? 16'hffff : interval_sum[15:0];
    assign interval_shifted = interval >> bin_shift;

    always @(*) begin
        if (interval_shifted[15:8] != 8'd0) begin
            bin = 8'hff;
        end else begin
            bin = interval_shifted[7:0];
        end
    end

    assign update = live && first_valid && gap_valid && count_allowed;

    assign gap_sum = {1'b0, gap} + 17'd16;

    // gap_valid stays low through a histogram clear, so the first interval counted starts after it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap <= 16'd0;
            gap_valid <= 1'b0;
        end else if (start) begin
            gap <= 16'd0;
            gap_valid <= 1'b0;
        end else if (live) begin
            if (first_valid) begin
                gap <= 16'd16 - {12'd0, last_index};
                gap_valid <= !clearing;
            end else begin
                gap <= gap_sum[16] ? 16'hffff : gap_sum[15:0];
                gap_valid <= gap_valid && !clearing;
            end
        end
    end

endmodule
