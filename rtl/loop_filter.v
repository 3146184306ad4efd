module loop_filter #(
    parameter EDGE_SLOTS = 4
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     start,
    input  wire                     loop_valid,
    input  wire                     hold_next,
    input  wire [17*EDGE_SLOTS-1:0] error,
    input  wire [26:0]              period,
    input  wire [3:0]               gain_proportional,
    input  wire [3:0]               gain_integral,
    input  wire [3:0]               limit_scale,
    output reg  [18:0]              corr_offset,
    output reg  [18:0]              dper,
    output reg                      corr_limited
);

    localparam [18:0] WORD_END_OFFSET = 19'h70000;

    integer k;

    reg  [21:0]        error_rest;
    wire [21:0]        error_first;
    wire [18:0]        error_sum;
    wire signed [18:0] proportional;
    wire signed [18:0] integral;
    wire [16:0]        half_period;
    wire               far;
    wire [21:0]        bound;
    wire [21:0]        bound_filled;
    wire [21:0]        over_partial;
    wire [21:0]        over_carry;
    wire [21:0]        over_margin;
    wire [21:0]        under_partial;
    wire [21:0]        under_carry;
    wire [21:0]        under_margin;
    wire               over;
    wire               under;
    wire [18:0]        over_offset;
    wire [18:0]        under_offset;
    reg  [18:0]        corr_next;

    // first slot and the others apart, for the carry-save rows of the limit
    assign error_first = {{5{error[16]}}, error[16:0]};

    always @(*) begin
        error_rest = 22'd0;
        for (k = 1; k < EDGE_SLOTS; k = k + 1) begin
            error_rest = error_rest + {{5{error[17*k+16]}}, error[17*k +: 17]};
        end
    end

    // errors are within 8 samples, so four of them fit in 19 bits
    assign error_sum = error_first[18:0] + error_rest[18:0];

    assign proportional = $signed(error_sum) >>> gain_proportional;
    assign integral = $signed(error_sum) >>> gain_integral;

    // a half period of 16 samples or more never limits a sum of at most 32 samples
    assign half_period = period[17:1];
    assign far = period[26:18] != 9'd0;

    // The limit is scaled up by the gain, decoded when LOOP_GAIN is written, instead of shifting the sum down.
    // Gains of 4 and more never reach it. The first error, the others and the bound go through one carry-save
    // row, so each compare is a single carry chain.
    assign bound = ({22{limit_scale[0]}} & {5'd0, half_period}) |
                   ({22{limit_scale[1]}} & {4'd0, half_period, 1'b0}) |
                   ({22{limit_scale[2]}} & {3'd0, half_period, 2'b0}) |
                   ({22{limit_scale[3]}} & {2'd0, half_period, 3'b0});
    assign bound_filled = bound | {19'd0, limit_scale[3], limit_scale[3] || limit_scale[2], limit_scale[3] || limit_scale[2] || limit_scale[1]};

    assign over_partial = error_first ^ error_rest ^ ~bound_filled;
    assign over_carry = {(error_first[20:0] & error_rest[20:0]) | (error_first[20:0] & ~bound_filled[20:0]) | (error_rest[20:0] & ~bound_filled[20:0]), 1'b0};
    assign over_margin = over_partial + over_carry;

    assign under_partial = error_first ^ error_rest ^ bound;
    assign under_carry = {(error_first[20:0] & error_rest[20:0]) | (error_first[20:0] & bound[20:0]) | (error_rest[20:0] & bound[20:0]), 1'b0};
    assign under_margin = under_partial + under_carry;

    assign over = limit_scale != 4'd0 && !far && !over_margin[21];
    assign under = limit_scale != 4'd0 && !far && under_margin[21];

    assign over_offset = {2'd0, half_period} - 19'd65536;
    assign under_offset = -{2'd0, half_period} - 19'd65536;

    always @(*) begin
        if (over) begin
            corr_next = over_offset;
        end else if (under) begin
            corr_next = under_offset;
        end else begin
            corr_next = proportional - 19'sd65536;
        end
    end

    // The correction is kept less one word, ready for the phase update. It is dropped here when the NCO holds
    // in the next cycle or the lane stops, so that the phase update needs no hold select.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_offset <= WORD_END_OFFSET;
            dper <= 19'd0;
            corr_limited <= 1'b0;
        end else if (start || !loop_valid || hold_next) begin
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
