module lock_detect #(
    parameter EDGE_SLOTS = 4
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     start,
    input  wire                     loop_valid,
    input  wire                     aligned,
    input  wire [EDGE_SLOTS-1:0]    slot_valid,
    input  wire [17*EDGE_SLOTS-1:0] error,
    input  wire [2:0]               count,
    input  wire [15:0]              threshold,
    input  wire [15:0]              timeout,
    output reg                      lock
);

    integer k;

    reg  [17:0] magnitude_sum;
    reg  [2:0]  edge_count;
    reg  [2:0]  negative_count;
    reg  [17:0] word_sum;
    reg  [2:0]  word_negative;
    reg  [2:0]  word_edges;
    reg  [2:0]  word_count;
    reg         word_has_edge;
    reg         word_valid;
    reg  [21:0] window_sum;
    reg  [6:0]  window_count;
    reg  [15:0] quiet;
    wire [21:0] sum_next;
    wire [6:0]  count_next;
    wire [16:0] quiet_added;
    wire [15:0] quiet_next;
    wire [23:0] mean_operand_a;
    wire [23:0] mean_operand_b;
    wire [23:0] mean_operand_c;
    wire [23:0] mean_partial;
    wire [23:0] mean_carry;
    wire [23:0] mean_operand_d;
    wire [23:0] mean_partial_last;
    wire [23:0] mean_carry_last;
    wire [23:0] mean_margin;
    wire        below;
    wire [17:0] quiet_operand_a;
    wire [17:0] quiet_operand_b;
    wire [17:0] quiet_operand_c;
    wire [17:0] quiet_partial;
    wire [17:0] quiet_carry;
    wire [17:0] quiet_margin;
    wire        quiet_over;
    wire        full;
    wire        window_clear;

    // word totals, one stage ahead of the window
    always @(*) begin
        negative_count = 3'd0;
        edge_count = 3'd0;
        for (k = 0; k < EDGE_SLOTS; k = k + 1) begin
            negative_count = negative_count + {2'd0, error[17*k+16]};
            edge_count = edge_count + {2'd0, slot_valid[k]};
        end
    end

    // magnitudes as inverted negatives; their ones are added back with the window
    always @(*) begin
        magnitude_sum = 18'd0;
        for (k = 0; k < EDGE_SLOTS; k = k + 1) begin
            magnitude_sum = magnitude_sum + {2'd0, error[17*k +: 16] ^ {16{error[17*k+16]}}};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_sum <= 18'd0;
            word_negative <= 3'd0;
            word_edges <= 3'd0;
            word_count <= 3'd0;
            word_has_edge <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            word_sum <= magnitude_sum;
            word_negative <= negative_count;
            word_edges <= edge_count;
            word_count <= count;
            word_has_edge <= slot_valid[0];
            word_valid <= loop_valid && !start;
        end
    end

    // at most 67 errors of 8 samples reach the window, so its sum never saturates
    assign sum_next = window_sum + {4'd0, word_sum} + {19'd0, word_negative};
    assign count_next = window_count + {4'd0, word_edges};
    assign quiet_added = {1'b0, quiet} + {14'd0, word_count};
    assign quiet_next = word_has_edge ? 16'd0 : (quiet_added[16] ? 16'hffff : quiet_added[15:0]);
    assign full = count_next[6];

    // mean below the threshold, as the sign of sum - (threshold << 6) from two carry-save rows and one carry chain
    assign mean_operand_a = {2'd0, window_sum};
    assign mean_operand_b = {6'd0, word_sum};
    assign mean_operand_c = ~{2'd0, threshold, 6'd0};
    assign mean_operand_d = {21'd0, word_negative};
    assign mean_partial = mean_operand_a ^ mean_operand_b ^ mean_operand_c;
    assign mean_carry = {(mean_operand_a[22:0] & mean_operand_b[22:0]) | (mean_operand_a[22:0] & mean_operand_c[22:0]) | (mean_operand_b[22:0] & mean_operand_c[22:0]), 1'b0};
    assign mean_partial_last = mean_partial ^ mean_carry ^ mean_operand_d;
    assign mean_carry_last = {(mean_partial[22:0] & mean_carry[22:0]) | (mean_partial[22:0] & mean_operand_d[22:0]) | (mean_carry[22:0] & mean_operand_d[22:0]), 1'b1};
    assign mean_margin = mean_partial_last + mean_carry_last;
    assign below = mean_margin[23];

    // quiet count past the timeout in the same form; the saturated count of 0xffff never exceeds a timeout of 0xffff
    assign quiet_operand_a = {2'd0, quiet};
    assign quiet_operand_b = {15'd0, word_count};
    assign quiet_operand_c = ~{2'd0, timeout};
    assign quiet_partial = quiet_operand_a ^ quiet_operand_b ^ quiet_operand_c;
    assign quiet_carry = {(quiet_operand_a[16:0] & quiet_operand_b[16:0]) | (quiet_operand_a[16:0] & quiet_operand_c[16:0]) | (quiet_operand_b[16:0] & quiet_operand_c[16:0]), 1'b0};
    assign quiet_margin = quiet_partial + quiet_carry;
    assign quiet_over = !word_has_edge && !quiet_margin[17] && timeout != 16'hffff;

    assign window_clear = full || quiet_over;

    // The alignment clear skips the word register. Alignment happens during the update of the word ahead of the
    // alignment word, and that word must already carry lock 0.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_sum <= 22'd0;
            window_count <= 7'd0;
            quiet <= 16'd0;
            lock <= 1'b0;
        end else if (start || aligned) begin
            window_sum <= 22'd0;
            window_count <= 7'd0;
            quiet <= 16'd0;
            lock <= 1'b0;
        end else if (word_valid) begin
            quiet <= quiet_next;
            if (full) begin
                lock <= below;
            end else if (quiet_over) begin
                lock <= 1'b0;
            end
            if (window_clear) begin
                window_sum <= 22'd0;
                window_count <= 7'd0;
            end else begin
                window_sum <= sum_next;
                window_count <= count_next;
            end
        end
    end

endmodule
