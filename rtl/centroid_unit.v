module centroid_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fill_start,
    input  wire [2:0]  fill_shift,
    input  wire [19:0] min_count,
    input  wire        run_mode,
    input  wire        peak_valid,
    input  wire [21:0] peak_total,
    input  wire [26:0] peak_moment,
    input  wire [7:0]  peak_bin,
    input  wire        stream_done,
    output reg         append_valid,
    output reg  [26:0] append_centroid,
    output wire        fill_done,
    output reg         count_ok,
    output wire [3:0]  peak_count,
    output reg  [27:0] larger
);

    reg  [151:0] total_store;
    reg  [159:0] moment_store;
    reg  [63:0]  bin_store;
    // the bits that runs add to a peak are kept beside the five-bin window's store, whose layout stays as it was
    reg  [23:0]  total_high;
    reg  [55:0]  moment_high;
    reg  [3:0]   found;
    reg  [3:0]   taken;
    reg  [2:0]   shift;
    reg          dividing;
    reg          finishing;
    reg  [4:0]   steps;
    reg  [21:0]  remainder;
    reg  [17:0]  bits;
    reg  [21:0]  divisor;
    reg  [7:0]   bin;
    wire         keep;
    wire         load;
    wire [21:0]  next_total;
    wire [26:0]  next_moment;
    wire [7:0]   next_bin;
    wire [22:0]  shifted;
    wire [23:0]  trial;
    wire         fits;
    wire [19:0]  low_step;
    wire [19:0]  offset_less;
    reg  [19:0]  offset_held;
    reg          appending;
    wire         offset_negative;
    wire [26:0]  centroid;
    wire [6:0]   above;
    integer      i;
    integer      j;
    genvar       g;

    // first eight peaks of the lane
    assign keep = peak_valid && !found[3];
    assign peak_count = found;

    // a new peak's total against those of the peaks before it
    generate
        for (g = 0; g < 7; g = g + 1) begin : g_above
            assign above[g] = peak_total > {total_high[3 * g +: 3], total_store[19 * g +: 19]};
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total_store <= 152'd0;
            moment_store <= 160'd0;
            bin_store <= 64'd0;
            total_high <= 24'd0;
            moment_high <= 56'd0;
            found <= 4'd0;
            count_ok <= 1'b0;
            shift <= 3'd0;
            larger <= 28'd0;
        end else if (fill_start) begin
            found <= 4'd0;
            count_ok <= 1'b0;
            shift <= fill_shift;
        end else if (keep) begin
            for (i = 0; i < 8; i = i + 1) begin
                if (found[2:0] == i[2:0]) begin
                    total_store[19 * i +: 19] <= peak_total[18:0];
                    moment_store[20 * i +: 20] <= peak_moment[19:0];
                    bin_store[8 * i +: 8] <= peak_bin;
                    total_high[3 * i +: 3] <= peak_total[21:19];
                    moment_high[7 * i +: 7] <= peak_moment[26:20];
                end
            end

            // pair (i, j) of peaks i < j is bit j (j - 1) / 2 + i, set when peak j has the larger total
            for (j = 1; j < 8; j = j + 1) begin
                for (i = 0; i < j; i = i + 1) begin
                    if (found[2:0] == j[2:0]) begin
                        larger[j * (j - 1) / 2 + i] <= above[i];
                    end
                end
            end
            found <= found + 4'd1;
            if (peak_total >= {2'b00, min_count}) begin
                count_ok <= 1'b1;
            end
        end
    end

    // moment * 4096 / total: the centroid's offset in a five-bin window, 15 quotient bits, or its distance
    // before the last bin of a run, 18 quotient bits
    assign load = !dividing && taken != found;
    assign next_total = {total_high[3 * taken[2:0] +: 3], total_store[19 * taken[2:0] +: 19]};
    assign next_moment = {moment_high[7 * taken[2:0] +: 7], moment_store[20 * taken[2:0] +: 20]};
    assign next_bin = bin_store[8 * taken[2:0] +: 8];
    assign shifted = {remainder, bits[17]};
    assign trial = {1'b0, shifted} - {2'b00, divisor};
    assign fits = !trial[23];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken <= 4'd0;
            dividing <= 1'b0;
            finishing <= 1'b0;
            steps <= 5'd0;
            remainder <= 22'd0;
            bits <= 18'd0;
            divisor <= 22'd0;
            bin <= 8'd0;
        end else if (fill_start) begin
            taken <= 4'd0;
            dividing <= 1'b0;
            finishing <= 1'b0;
            steps <= 5'd0;
        end else begin
            finishing <= 1'b0;
            if (load) begin
                if (run_mode) begin
                    remainder <= {1'b0, next_moment[26:6]};
                    bits <= {next_moment[5:0], 12'd0};
                    steps <= 5'd18;
                end else begin
                    remainder <= {5'd0, next_moment[19:3]};
                    bits <= {next_moment[2:0], 15'd0};
                    steps <= 5'd15;
                end
                divisor <= next_total;
                bin <= next_bin;
                dividing <= 1'b1;
                taken <= taken + 4'd1;
            end else if (dividing) begin
                remainder <= fits ? trial[21:0] : shifted[21:0];
                bits <= {bits[16:0], fits};
                steps <= steps - 5'd1;
                if (steps == 5'd1) begin
                    dividing <= 1'b0;
                    finishing <= 1'b1;
                end
            end
        end
    end

    // centroid in samples, ((bin - 2 + offset + 0.5) << k) - 0.5, or ((bin - distance + 0.5) << k) - 0.5
    // the quotient is still in bits while the next peak is loaded in the same cycle
    // The final 0.5 sample (2048 after the shift) is taken off as 2^(11 - k) before it, in the same sum, and
    // the held offset is then negative exactly where its bits from 11 - k up are all ones. The shift that
    // follows needs no carry chain, which after the shift ran through 16 bits.
    assign low_step = 20'd2048 >> shift;
    assign offset_less = run_mode ? {bin, 12'd0} - {2'd0, bits} + 20'd2048 - low_step
                                  : {bin, 12'd0} + {5'd0, bits[14:0]} - 20'd6144 - low_step;
    assign offset_negative = &(offset_held | ~(20'hfffff << (5'd11 - {2'd0, shift})));
    assign centroid = {{7{offset_negative}}, offset_held} << shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            appending <= 1'b0;
            offset_held <= 20'd0;
            append_valid <= 1'b0;
            append_centroid <= 27'd0;
        end else begin
            appending <= finishing && !fill_start;
            if (finishing) begin
                offset_held <= offset_less;
            end
            append_valid <= appending && !fill_start;
            if (appending) begin
                append_centroid <= centroid;
            end
        end
    end

    assign fill_done = stream_done && taken == found && !dividing && !finishing && !appending && !append_valid;

endmodule
