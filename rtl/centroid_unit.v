module centroid_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fill_start,
    input  wire [2:0]  fill_shift,
    input  wire [19:0] min_count,
    input  wire        peak_valid,
    input  wire [18:0] peak_total,
    input  wire [19:0] peak_moment,
    input  wire [7:0]  peak_bin,
    input  wire        stream_done,
    output reg         append_valid,
    output reg  [26:0] append_centroid,
    output wire        fill_done,
    output reg         count_ok
);

    reg  [151:0] total_store;
    reg  [159:0] moment_store;
    reg  [63:0]  bin_store;
    reg  [3:0]   found;
    reg  [3:0]   taken;
    reg  [2:0]   shift;
    reg          dividing;
    reg          finishing;
    reg  [3:0]   steps;
    reg  [18:0]  remainder;
    reg  [14:0]  bits;
    reg  [18:0]  divisor;
    reg  [7:0]   bin;
    wire         keep;
    wire         load;
    wire [18:0]  next_total;
    wire [19:0]  next_moment;
    wire [7:0]   next_bin;
    wire [19:0]  shifted;
    wire [20:0]  trial;
    wire         fits;
    wire [19:0]  half_offset;
    wire [26:0]  scaled;
    wire [26:0]  centroid;
    integer      i;

    // first eight peaks of the lane
    assign keep = peak_valid && !found[3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total_store <= 152'd0;
            moment_store <= 160'd0;
            bin_store <= 64'd0;
            found <= 4'd0;
            count_ok <= 1'b0;
            shift <= 3'd0;
        end else if (fill_start) begin
            found <= 4'd0;
            count_ok <= 1'b0;
            shift <= fill_shift;
        end else if (keep) begin
            for (i = 0; i < 8; i = i + 1) begin
                if (found[2:0] == i[2:0]) begin
                    total_store[19 * i +: 19] <= peak_total;
                    moment_store[20 * i +: 20] <= peak_moment;
                    bin_store[8 * i +: 8] <= peak_bin;
                end
            end
            found <= found + 4'd1;
            if ({1'b0, peak_total} >= min_count) begin
                count_ok <= 1'b1;
            end
        end
    end

    // centroid offset in the window, moment * 4096 / total, 15 quotient bits
    assign load = !dividing && taken != found;
    assign next_total = total_store[19 * taken[2:0] +: 19];
    assign next_moment = moment_store[20 * taken[2:0] +: 20];
    assign next_bin = bin_store[8 * taken[2:0] +: 8];
    assign shifted = {remainder, bits[14]};
    assign trial = {1'b0, shifted} - {2'b00, divisor};
    assign fits = !trial[20];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken <= 4'd0;
            dividing <= 1'b0;
            finishing <= 1'b0;
            steps <= 4'd0;
            remainder <= 19'd0;
            bits <= 15'd0;
            divisor <= 19'd0;
            bin <= 8'd0;
        end else if (fill_start) begin
            taken <= 4'd0;
            dividing <= 1'b0;
            finishing <= 1'b0;
            steps <= 4'd0;
        end else begin
            finishing <= 1'b0;
            if (load) begin
                remainder <= {2'b00, next_moment[19:3]};
                bits <= {next_moment[2:0], 12'd0};
                divisor <= next_total;
                bin <= next_bin;
                steps <= 4'd15;
                dividing <= 1'b1;
                taken <= taken + 4'd1;
            end else if (dividing) begin
                remainder <= fits ? trial[18:0] : shifted[18:0];
                bits <= {bits[13:0], fits};
                steps <= steps - 4'd1;
                if (steps == 4'd1) begin
                    dividing <= 1'b0;
                    finishing <= 1'b1;
                end
            end
        end
    end

    // centroid in samples, ((bin - 2 + offset + 0.5) << k) - 0.5
    // the quotient is still in bits while the next peak is loaded in the same cycle
    assign half_offset = {bin, 12'd0} + {5'd0, bits} - 20'd6144;
    assign scaled = {7'd0, half_offset} << shift;
    assign centroid = scaled - 27'd2048;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            append_valid <= 1'b0;
            append_centroid <= 27'd0;
        end else begin
            append_valid <= finishing && !fill_start;
            if (finishing) begin
                append_centroid <= centroid;
            end
        end
    end

    assign fill_done = stream_done && taken == found && !dividing && !finishing && !append_valid;

endmodule
