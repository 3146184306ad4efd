module loop_filter #(
    parameter EDGE_SLOTS = 4
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     start,
    input  wire                     loop_valid,
    input  wire [17*EDGE_SLOTS-1:0] error,
    input  wire [26:0]              period,
    input  wire [3:0]               gain_proportional,
    input  wire [3:0]               gain_integral,
    output reg  [18:0]              corr_offset,
    output reg  [18:0]              dper,
    output reg                      corr_limited
);

    localparam [18:0] WORD_END_OFFSET = 19'h70000;

    integer k;

    reg  signed [18:0] error_sum;
    wire signed [18:0] proportional;
    wire signed [18:0] integral;
    wire [17:0]        half_period;
    wire [20:0]        bound;
    wire [17:0]        kept;
    wire               shallow;
    wire               over;
    wire               under;
    wire [18:0]        over_offset;
    wire [18:0]        under_offset;
    reg  [18:0]        corr_next;

    // errors are within 8 samples, so four of them fit in 19 bits
    always @(*) begin
        error_sum = 19'sd0;
        for (k = 0; k < EDGE_SLOTS; k = k + 1) begin
            error_sum = error_sum + {{2{error[17*k+16]}}, error[17*k +: 17]};
        end
    end

    assign proportional = error_sum >>> gain_proportional;
    assign integral = error_sum >>> gain_integral;

    // a half period of 16 samples or more never limits a sum of at most 32 samples
    assign half_period = (period[26:18] != 9'd0) ? 18'h20000 : {1'b0, period[17:1]};

    // the limit is scaled up by the gain instead of shifting the sum down before the compare
    assign shallow = gain_proportional[3:2] == 2'd0;
    assign bound = {3'd0, half_period} << gain_proportional[1:0];
    assign kept = error_sum[17:0] & ~({15'd0, 3'b111} >> (2'd3 - gain_proportional[1:0]));
    assign over = shallow && !error_sum[18] && {3'd0, kept} > bound;
    assign under = shallow && error_sum[18] && {3'd0, ~error_sum[17:0]} >= bound;

    assign over_offset = {1'b0, half_period} - 19'd65536;
    assign under_offset = -{1'b0, half_period} - 19'd65536;

    always @(*) begin
        if (over) begin
            corr_next = over_offset;
        end else if (under) begin
            corr_next = under_offset;
        end else begin
            corr_next = proportional - 19'sd65536;
        end
    end

    // the correction is kept less one word, ready for the phase update
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_offset <= WORD_END_OFFSET;
            dper <= 19'd0;
            corr_limited <= 1'b0;
        end else if (start || !loop_valid) begin
            corr_offset <= WORD_END_OFFSET;
            dper <= 19'd0;
            corr_limited <= 1'b0;
        end else begin
            corr_offset <= corr_next;
            dper <= integral;
            corr_limited <= over || under;
        end
    end

endmodule
