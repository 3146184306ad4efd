module nco (
    input  wire         clk,
    input  wire         gclk,
    input  wire         rst_n,
    input  wire         enable,
    input  wire         start,
    input  wire         period_write,
    input  wire [26:0]  period_value,
    input  wire         align_valid,
    input  wire [3:0]   next_first_index,
    input  wire [18:0]  corr_offset,
    input  wire [18:0]  dper,
    output reg  [27:0]  phase,
    output reg  [26:0]  period,
    output reg  [17:0]  period_triple,
    output reg          align,
    output wire         align_next,
    output wire         aligning,
    output wire [63:0]  centres,
    output wire [3:0]   past_end,
    output reg  [2:0]   boundary,
    output wire         phase_limited,
    output wire         period_limited
);

    localparam [26:0] PERIOD_MIN = 27'd16384;
    localparam [26:0] PERIOD_MAX = 27'h7ffffff;
    localparam [17:0] TRIPLE_MIN = 18'h0c000;
    localparam [17:0] TRIPLE_MAX = 18'h3fffd;

    reg  [27:0] align_origin;
    wire [15:0] phase_low;
    wire [16:0] sum_one;
    wire [16:0] sum_two;
    wire [16:0] sum_three;
    wire [29:0] next_zero;
    wire [28:0] next_one;
    wire [19:0] next_two;
    wire [19:0] next_three;
    wire [19:0] next_four;
    wire [27:0] kept_zero;
    wire [27:0] kept_one;
    wire [18:0] kept_two;
    wire [18:0] kept_three;
    wire [18:0] kept_four;
    reg  [27:0] tracked_next;
    reg         tracked_negative;
    wire [15:0] origin_low;
    wire [3:0]  origin_past_end;
    wire [27:0] aligned_zero;
    wire [27:0] aligned_one;
    wire [17:0] aligned_two;
    wire [17:0] aligned_three;
    wire [17:0] aligned_four;
    reg  [27:0] aligned_next;
    wire [21:0] period_low_sum;
    wire [21:0] period_floor_margin;
    wire [17:0] triple_sum;
    wire [6:0]  period_high;
    wire        period_borrow;
    wire        period_carry;
    reg  [6:0]  period_high_next;
    wire        period_under;
    wire        period_over;
    reg  [26:0] period_next;
    reg  [17:0] triple_next;
    reg  [26:0] period_load;
    reg  [17:0] triple_load;
    wire [27:0] origin_next;

    // three operands through one carry-save row, so that the carry chain is the only long path
    function [29:0] carry_save_sum;
        input [29:0] a;
        input [29:0] b;
        input [29:0] c;
        begin
            carry_save_sum = (a ^ b ^ c) + {(a[28:0] & b[28:0]) | (a[28:0] & c[28:0]) | (b[28:0] & c[28:0]), 1'b0};
        end
    endfunction

    // candidates of this word; below the end of the word only their low 16 bits matter
    assign phase_low = phase[15:0];
    assign sum_one = {1'b0, phase_low} + {1'b0, period[15:0]};
    assign sum_two = {1'b0, phase_low} + {1'b0, period[14:0], 1'b0};
    assign sum_three = {1'b0, phase_low} + {1'b0, period_triple[15:0]};

    assign past_end[0] = phase[27:16] != 12'd0;
    assign past_end[1] = sum_one[16] || period[26:16] != 11'd0;
    assign past_end[2] = sum_two[16] || period[26:15] != 12'd0;
    assign past_end[3] = sum_three[16] || period[26:16] != 11'd0 || period_triple[17:16] != 2'd0;

    assign centres = {sum_three[15:0], sum_two[15:0], sum_one[15:0], phase_low};

    always @(*) begin
        if (past_end[0]) begin
            boundary = 3'd0;
        end else if (past_end[1]) begin
            boundary = 3'd1;
        end else if (past_end[2]) begin
            boundary = 3'd2;
        end else if (past_end[3]) begin
            boundary = 3'd3;
        end else begin
            boundary = 3'd4;
        end
    end

    // next phase for every boundary in parallel, selected last
    // a boundary at two or more periods means a period below 16 samples, so those sums stay narrow
    assign next_zero = {2'd0, phase} + {{11{corr_offset[18]}}, corr_offset};
    assign next_one = carry_save_sum({3'd0, period}, {14'd0, phase_low}, {{11{corr_offset[18]}}, corr_offset});
    assign next_two = carry_save_sum({10'd0, phase_low}, {9'd0, period[15:0], 1'b0}, {10'd0, corr_offset[18], corr_offset});
    assign next_three = carry_save_sum({10'd0, phase_low}, {8'd0, period_triple}, {10'd0, corr_offset[18], corr_offset});
    assign next_four = carry_save_sum({10'd0, phase_low}, {8'd0, period[15:0], 2'b00}, {10'd0, corr_offset[18], corr_offset});

    // each sum is clamped at zero before the select, so the select is the last step
    assign kept_zero = next_zero[29] ? 28'd0 : (next_zero[28] ? 28'hfffffff : next_zero[27:0]);
    assign kept_one = next_one[28] ? 28'd0 : next_one[27:0];
    assign kept_two = next_two[19] ? 19'd0 : next_two[18:0];
    assign kept_three = next_three[19] ? 19'd0 : next_three[18:0];
    assign kept_four = next_four[19] ? 19'd0 : next_four[18:0];

    always @(*) begin
        case (boundary)
            3'd0: begin
                tracked_negative = next_zero[29];
                tracked_next = kept_zero;
            end
            3'd1: begin
                tracked_negative = next_one[28];
                tracked_next = kept_one;
            end
            3'd2: begin
                tracked_negative = next_two[19];
                tracked_next = {9'd0, kept_two};
            end
            3'd3: begin
                tracked_negative = next_three[19];
                tracked_next = {9'd0, kept_three};
            end
            default: begin
                tracked_negative = next_four[19];
                tracked_next = {9'd0, kept_four};
            end
        endcase
    end

    assign phase_limited = tracked_negative;

    // alignment restarts the candidates half a period after the first edge, and never goes negative
    assign origin_low = align_origin[15:0];
    assign origin_past_end[0] = align_origin[27:16] != 12'd0;
    assign origin_past_end[1] = origin_low > ~period[15:0] || period[26:16] != 11'd0;
    assign origin_past_end[2] = origin_low > ~{period[14:0], 1'b0} || period[26:15] != 12'd0;
    assign origin_past_end[3] = origin_low > ~period_triple[15:0] || period[26:16] != 11'd0 || period_triple[17:16] != 2'd0;

    assign aligned_zero = {align_origin[27:16] - 12'd1, origin_low};
    assign aligned_one = {1'b0, period} + {12'd0, origin_low} - 28'h0010000;
    assign aligned_two = {2'd0, origin_low} + {1'b0, period[15:0], 1'b0} - 18'h10000;
    assign aligned_three = {2'd0, origin_low} + period_triple - 18'h10000;
    assign aligned_four = {2'd0, origin_low} + {period[15:0], 2'b00} - 18'h10000;

    always @(*) begin
        if (origin_past_end[0]) begin
            aligned_next = aligned_zero;
        end else if (origin_past_end[1]) begin
            aligned_next = aligned_one;
        end else if (origin_past_end[2]) begin
            aligned_next = {10'd0, aligned_two};
        end else if (origin_past_end[3]) begin
            aligned_next = {10'd0, aligned_three};
        end else begin
            aligned_next = {10'd0, aligned_four};
        end
    end

    assign aligning = align && align_valid;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 28'd0;
        end else if (aligning) begin
            phase <= aligned_next;
        end else begin
            phase <= tracked_next;
        end
    end

    // period, split so that the clamp is decided from the low sum and the registered high bits
    assign period_low_sum = {2'd0, period[19:0]} + {{3{dper[18]}}, dper};
    assign period_high = period[26:20];
    assign period_borrow = period_low_sum[21];
    assign period_carry = !period_low_sum[21] && period_low_sum[20];
    assign period_floor_margin = carry_save_sum({10'd0, period[19:0]}, {{11{dper[18]}}, dper}, 30'h3fffc000);
    assign period_under = period_high == 7'd0 && period_floor_margin[21];
    assign period_over = period_high == 7'h7f && period_carry;

    always @(*) begin
        if (period_borrow) begin
            period_high_next = period_high - 7'd1;
        end else if (period_carry) begin
            period_high_next = period_high + 7'd1;
        end else begin
            period_high_next = period_high;
        end
    end

    // three times the new period from the kept triple, beside the period sum instead of after it
    assign triple_sum = carry_save_sum({12'd0, period_triple}, {12'd0, dper[17:0]}, {12'd0, dper[16:0], 1'b0});

    always @(*) begin
        if (period_under) begin
            period_next = PERIOD_MIN;
            triple_next = TRIPLE_MIN;
        end else if (period_over) begin
            period_next = PERIOD_MAX;
            triple_next = TRIPLE_MAX;
        end else begin
            period_next = {period_high_next, period_low_sum[19:0]};
            triple_next = triple_sum;
        end
    end

    assign period_limited = period_under || period_over;

    // period, on the free-running clock so that a write lands while the lane is disabled; the value is already at least 4.0

    always @(*) begin
        if (period_write) begin
            period_load = period_value;
            triple_load = period_value[17:0] + {period_value[16:0], 1'b0};
        end else if (enable) begin
            period_load = period_next;
            triple_load = triple_next;
        end else begin
            period_load = period;
            triple_load = period_triple;
        end
    end

    // three periods modulo 2^18, exact whenever a third candidate can lie inside the word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period <= 27'd65536;
            period_triple <= 18'h30000;
        end else begin
            period <= period_load;
            period_triple <= triple_load;
        end
    end

    // the origin is used only while align is set, when the period is either held or written
    assign origin_next = {2'd0, (period_write ? period_value[26:1] : period[26:1])} + {12'd0, next_first_index, 12'd0} - 28'd2048;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            align_origin <= 28'd0;
        end else begin
            align_origin <= origin_next;
        end
    end

    assign align_next = period_write || (enable && start) || (align && !(enable && aligning));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            align <= 1'b1;
        end else begin
            align <= align_next;
        end
    end

endmodule
