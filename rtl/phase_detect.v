module phase_detect #(
    parameter EDGE_SLOTS = 4
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire [EDGE_SLOTS-1:0]    slot_valid,
    input  wire [4*EDGE_SLOTS-1:0]  slot_index,
    input  wire [27:0]              phase,
    input  wire [26:0]              period,
    input  wire [17:0]              period_triple,
    output reg  [17*EDGE_SLOTS-1:0] error
);

    localparam [16:0] ERROR_MAX = 17'h08000;
    localparam [16:0] ERROR_MIN = 17'h18000;

    wire [29:0] lead_above;
    wire [29:0] lead_below;
    wire        lead_far_late;
    wire        lead_far_early;
    wire        far;
    wire [3:0]  beyond;
    wire [15:0] multiple [0:3];

    // distance from the first candidate with the half sample of the edge time, compared with 32 samples either way
    assign lead_above = carry_save_sum({4'd0, period[26:1]}, ~{2'd0, phase}, 30'h3ffdf801);
    assign lead_below = carry_save_sum({4'd0, period[26:1]}, ~{2'd0, phase}, 30'h0001f801);
    assign lead_far_late = !lead_above[29];
    assign lead_far_early = lead_below[29];

    // candidates past the end of the word by their high bits alone, as in the NCO
    assign beyond[0] = phase[27:16] != 12'd0;
    assign beyond[1] = period[26:16] != 11'd0;
    assign beyond[2] = period[26:15] != 12'd0;
    assign beyond[3] = period[26:16] != 11'd0 || period_triple[17:16] != 2'd0;

    assign multiple[0] = 16'd0;
    assign multiple[1] = period[15:0];
    assign multiple[2] = {period[14:0], 1'b0};
    assign multiple[3] = period_triple[15:0];

    // carry-save rows ahead of a single carry chain
    function [29:0] carry_save_sum;
        input [29:0] a;
        input [29:0] b;
        input [29:0] c;
        begin
            carry_save_sum = (a ^ b ^ c) + {(a[28:0] & b[28:0]) | (a[28:0] & c[28:0]) | (b[28:0] & c[28:0]), 1'b0};
        end
    endfunction

    function [29:0] carry_save_sum_four;
        input [29:0] a;
        input [29:0] b;
        input [29:0] c;
        input [29:0] d;
        reg   [29:0] partial;
        reg   [29:0] carry;
        begin
            partial = a ^ b ^ c;
            carry = {(a[28:0] & b[28:0]) | (a[28:0] & c[28:0]) | (b[28:0] & c[28:0]), 1'b0};
            carry_save_sum_four = carry_save_sum(partial, carry, d);
        end
    endfunction

    // from a period of 64 samples a later candidate always gives the negative limit
    assign far = period[26:18] != 9'd0;

    genvar g;
    genvar k;
    generate
        for (k = 0; k < EDGE_SLOTS; k = k + 1) begin : g_slot
            wire [3:0]  index;
            wire [18:0] edge_time;
            wire [18:0] lead_base;
            wire [18:0] lag_base;
            wire [3:0]  reached;
            wire [18:0] lead_value;
            wire [18:0] lead_over_margin;
            wire [18:0] lead_under_margin;
            wire        lead_over;
            wire        lead_under;
            wire [16:0] lead_error;
            wire [18:0] lag_one;
            wire [18:0] lag_over_margin;
            wire [18:0] lag_under_margin;
            wire        lag_over;
            wire        lag_under;
            wire [16:0] lag_one_error;
            wire [16:0] lag_two_error;
            wire [16:0] lag_three_error;
            wire [16:0] lag_four_error;
            wire [4:0]  select;

            assign index = slot_index[4*k +: 4];

            // Edge time and constants in one small sum from registers. Subtracted operands are inverted, and
            // their ones are added back here.
            assign edge_time = {3'd0, index, 12'd0} - 19'd2048;
            assign lead_base = edge_time + 19'd1;
            assign lag_base = edge_time + 19'd2 - {18'd0, period[0]};

            // a candidate reaches the edge when it less the edge time is not negative, one carry chain each
            for (g = 0; g < 4; g = g + 1) begin : g_reach
                wire [18:0] margin;

                assign margin = carry_save_sum({3'd0, phase[15:0]}, {3'd0, multiple[g]}, -edge_time);
                assign reached[g] = beyond[g] || !margin[18];
            end

            // Candidates 1 to 4 reached form a run up to candidate 4. A phase already past the end of the word
            // reaches every edge while a later candidate below the end need not, so candidate 0 excludes all.
            assign select[0] = reached[0];
            assign select[1] = reached[1] && !reached[0];
            assign select[2] = reached[2] && !reached[1] && !reached[0];
            assign select[3] = reached[3] && !reached[2] && !reached[0];
            assign select[4] = !reached[3] && !reached[0];

            // The first candidate, limited to 8 samples either way. Within 32 samples the error fits in 19 bits, and
            // both limits are compared in sums of their own beside it.
            assign lead_value = carry_save_sum(period[19:1], ~phase[18:0], lead_base);
            assign lead_over_margin = carry_save_sum(period[19:1], ~phase[18:0], lead_base - 19'd32769);
            assign lead_under_margin = carry_save_sum(period[19:1], ~phase[18:0], lead_base + 19'd32768);
            assign lead_over = lead_far_late || (!lead_far_early && !lead_over_margin[18]);
            assign lead_under = lead_far_early || (!lead_far_late && lead_under_margin[18]);
            assign lead_error = lead_over ? ERROR_MAX : (lead_under ? ERROR_MIN : lead_value[16:0]);

            // Against a later candidate the error is the distance from the previous one less half a period rounded
            // up. The second candidate is limited for periods above 16 samples.
            assign lag_one = carry_save_sum(~{3'd0, phase[15:0]}, ~{2'd0, period[17:1]}, lag_base);
            assign lag_over_margin = carry_save_sum(~{3'd0, phase[15:0]}, ~{2'd0, period[17:1]}, lag_base - 19'd32769);
            assign lag_under_margin = carry_save_sum(~{3'd0, phase[15:0]}, ~{2'd0, period[17:1]}, lag_base + 19'd32768);
            assign lag_over = !lag_over_margin[18];
            assign lag_under = far || lag_under_margin[18];
            assign lag_one_error = lag_under ? ERROR_MIN : (lag_over ? ERROR_MAX : lag_one[16:0]);

            // later candidates need a period below 16 samples, so their errors stay within 8 samples
            assign lag_two_error = carry_save_sum_four(~{3'd0, phase[15:0]}, ~{2'd0, period[16:0]}, ~{2'd0, period[17:1]}, lag_base + 19'd1);
            assign lag_three_error = carry_save_sum_four(~{3'd0, phase[15:0]}, ~{2'd0, period[15:0], 1'b0}, ~{2'd0, period[17:1]}, lag_base + 19'd1);
            assign lag_four_error = carry_save_sum_four(~{3'd0, phase[15:0]}, ~{2'd0, period_triple[16:0]}, ~{2'd0, period[17:1]}, lag_base + 19'd1);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    error[17*k +: 17] <= 17'd0;
                end else if (!slot_valid[k]) begin
                    error[17*k +: 17] <= 17'd0;
                end else begin
                    error[17*k +: 17] <= ({17{select[0]}} & lead_error) |
                                         ({17{select[1]}} & lag_one_error) |
                                         ({17{select[2]}} & lag_two_error) |
                                         ({17{select[3]}} & lag_three_error) |
                                         ({17{select[4]}} & lag_four_error);
                end
            end
        end
    endgenerate

endmodule
