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
    wire [15:0] mean;

    // word totals, one stage ahead of the window
    always @(*) begin
        negative_count = 3'd0;
        edge_count = 3'd0;
        for (k = 0; k < EDGE_SLOTS; k = k + 1) begin
            negative_count = negative_count + {2'd0, error[17*k+16]};
            edge_count = edge_count + {2'd0, slot_valid[k]};
        end
    end

    // magnitudes as inverted negatives, with their ones added back in one sum
    always @(*) begin
        magnitude_sum = {15'd0, negative_count};
        for (k = 0; k < EDGE_SLOTS; k = k + 1) begin
            magnitude_sum = magnitude_sum + {2'd0, error[17*k +: 16] ^ {16{error[17*k+16]}}};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_sum <= 18'd0;
            word_edges <= 3'd0;
            word_count <= 3'd0;
            word_has_edge <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            word_sum <= magnitude_sum;
            word_edges <= edge_count;
            word_count <= count;
            word_has_edge <= slot_valid[0];
            word_valid <= loop_valid && !start;
        end
    end

    // at most 67 errors of 8 samples reach the window, so its sum never saturates
    assign sum_next = window_sum + {4'd0, word_sum};
    assign count_next = window_count + {4'd0, word_edges};
    assign quiet_added = {1'b0, quiet} + {14'd0, word_count};
    assign quiet_next = word_has_edge ? 16'd0 : (quiet_added[16] ? 16'hffff : quiet_added[15:0]);
    assign mean = sum_next[21:6];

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
            if (count_next >= 7'd64) begin
                window_sum <= 22'd0;
                window_count <= 7'd0;
                lock <= mean < threshold;
            end else if (quiet_next > timeout) begin
                window_sum <= 22'd0;
                window_count <= 7'd0;
                lock <= 1'b0;
            end else begin
                window_sum <= sum_next;
                window_count <= count_next;
            end
        end
    end

endmodule
