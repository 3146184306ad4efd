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
    output wire         aligning,
    output wire [63:0]  centres,
    output wire [3:0]   past_end,
    output reg  [2:0]   boundary,
    output wire         phase_limited,
    output wire         period_limited
);

    localparam [26:0] PERIOD_MIN = 27'd16384;
    localparam [26:0] PERIOD_MAX = 27'h7ffffff;
    localparam [18:0] WORD_END_OFFSET = 19'h70000;
    localparam [17:0] TRIPLE_MIN = 18'h0c000;
    localparam [17:0] TRIPLE_MAX = 18'h3fffd;

    reg  [27:0] align_origin;
    wire [15:0] phase_low;
    wire [16:0] sum_one;
    wire [16:0] sum_two;
    wire [16:0] sum_three;
    wire        hold;
    wire [18:0] offset;
    wire [29:0] next_zero;
    wire [28:0] next_one;
    wire [19:0] next_two;
    wire [19:0] next_three;
    wire [19:0] next_four;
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
    wire [18:0] dper_term;
    wire [21:0] period_low_sum;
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
    wire [27:0] align_next;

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
    assign hold = align || start;
    assign offset = hold ? WORD_END_OFFSET : corr_offset;

    // a boundary at two or more periods means a period below 16 samples, so those sums stay narrow
    assign next_zero = {2'd0, phase} + {{11{offset[18]}}, offset};
    assign next_one = {2'd0, period} + {13'd0, phase_low} + {{10{offset[18]}}, offset};
    assign next_two = {4'd0, phase_low} + {3'd0, period[15:0], 1'b0} + {offset[18], offset};
    assign next_three = {4'd0, phase_low} + {2'd0, period_triple} + {offset[18], offset};
    assign next_four = {4'd0, phase_low} + {2'd0, period[15:0], 2'b00} + {offset[18], offset};

    always @(*) begin
        case (boundary)
            3'd0: begin
                tracked_negative = next_zero[29];
                tracked_next = next_zero[28] ? 28'hfffffff : next_zero[27:0];
            end
            3'd1: begin
                tracked_negative = next_one[28];
                tracked_next = next_one[27:0];
            end
            3'd2: begin
                tracked_negative = next_two[19];
                tracked_next = {9'd0, next_two[18:0]};
            end
            3'd3: begin
                tracked_negative = next_three[19];
                tracked_next = {9'd0, next_three[18:0]};
            end
            default: begin
                tracked_negative = next_four[19];
                tracked_next = {9'd0, next_four[18:0]};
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
        end else if (tracked_negative) begin
            phase <= 28'd0;
        end else begin
            phase <= tracked_next;
        end
    end

    // period, split so that the clamp is decided from the low sum and the registered high bits
    assign dper_term = hold ? 19'd0 : dper;
    assign period_low_sum = {2'd0, period[19:0]} + {{3{dper_term[18]}}, dper_term};
    assign period_high = period[26:20];
    assign period_borrow = period_low_sum[21];
    assign period_carry = !period_low_sum[21] && period_low_sum[20];
    assign period_under = period_high == 7'd0 && (period_borrow || period_low_sum[20:14] == 7'd0);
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

    always @(*) begin
        if (period_under) begin
            period_next = PERIOD_MIN;
            triple_next = TRIPLE_MIN;
        end else if (period_over) begin
            period_next = PERIOD_MAX;
            triple_next = TRIPLE_MAX;
        end else begin
            period_next = {period_high_next, period_low_sum[19:0]};
            triple_next = period_low_sum[17:0] + {period_low_sum[16:0], 1'b0};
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
    assign align_next = {2'd0, (period_write ? period_value[26:1] : period[26:1])} + {12'd0, next_first_index, 12'd0} - 28'd2048;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            align_origin <= 28'd0;
        end else begin
            align_origin <= align_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            align <= 1'b1;
        end else if (period_write || (enable && start)) begin
            align <= 1'b1;
        end else if (enable && aligning) begin
            align <= 1'b0;
        end
    end

endmodule
