module rate_search (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [15:0] lane_mask,
    output wire        busy,
    output wire        done,
    output wire [15:0] seeded,
    output wire [15:0] no_estimate,
    input  wire [15:0] threshold,
    input  wire [19:0] min_count,
    input  wire [11:0] tolerance,
    input  wire [15:0] lane_enable,
    input  wire [47:0] lane_shift,
    output wire [15:0] hs_freeze,
    output wire [3:0]  hs_read,
    output wire [1:0]  hs_lane,
    output wire [7:0]  hs_addr,
    input  wire [3:0]  hs_valid,
    input  wire [63:0] hs_data,
    output wire        seed_valid,
    output wire [3:0]  seed_lane,
    output wire [26:0] seed_period,
    input  wire        seed_ready
);

    reg  [15:0] threshold_held;
    reg  [19:0] min_count_held;
    reg  [11:0] tolerance_held;
    wire        fill_start;
    wire [3:0]  fill_lane;
    wire [2:0]  fill_shift;
    wire        fill_done;
    wire        handoff;
    wire        estimate_idle;
    wire        release_valid;
    wire [3:0]  release_lane;
    wire        release_seeded;
    wire        run_mode;
    wire        peak_valid;
    wire [21:0] peak_total;
    wire [26:0] peak_moment;
    wire [7:0]  peak_bin;
    wire        stream_done;
    wire        append_valid;
    wire [26:0] append_centroid;
    wire [3:0]  peak_count;
    wire [27:0] peak_larger;
    wire        count_ok;
    wire        rotate;
    wire        spacing_write;
    wire [21:0] spacing_value;
    wire        head_valid;
    wire [26:0] head_centroid;
    wire [21:0] head_spacing;
    wire        divide_start;
    wire [26:0] divide_remainder;
    wire [26:0] divide_bits;
    wire [4:0]  divide_steps;
    wire [26:0] divide_divisor;
    wire        divide_done;
    wire [26:0] quotient;
    wire        multiply_clear;
    wire        multiply_start;
    wire        multiply_halve;
    wire [12:0] multiple;
    wire [26:0] fit_centroid;
    wire        multiply_busy;
    wire [56:0] sum_products;
    wire [42:0] sum_squares;

    // settings are held for the whole rescan
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_held <= 16'd0;
            min_count_held <= 20'd0;
            tolerance_held <= 12'd0;
        end else if (start && !busy) begin
            threshold_held <= threshold;
            min_count_held <= min_count;
            tolerance_held <= tolerance;
        end
    end

    search_sequencer u_sequencer (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (start),
        .lane_mask      (lane_mask),
        .lane_enable    (lane_enable),
        .lane_shift     (lane_shift),
        .fill_done      (fill_done),
        .estimate_idle  (estimate_idle),
        .release_valid  (release_valid),
        .release_lane   (release_lane),
        .release_seeded (release_seeded),
        .busy           (busy),
        .done           (done),
        .seeded         (seeded),
        .no_estimate    (no_estimate),
        .hs_freeze      (hs_freeze),
        .hs_read        (hs_read),
        .hs_lane        (hs_lane),
        .hs_addr        (hs_addr),
        .fill_start     (fill_start),
        .fill_lane      (fill_lane),
        .fill_shift     (fill_shift),
        .handoff        (handoff)
    );

    peak_finder u_peak_finder (
        .clk            (clk),
        .rst_n          (rst_n),
        .fill_start     (fill_start),
        .fill_partition (fill_lane[3:2]),
        .threshold      (threshold_held),
        .hs_valid       (hs_valid),
        .hs_data        (hs_data),
        .run_mode       (run_mode),
        .peak_valid     (peak_valid),
        .peak_total     (peak_total),
        .peak_moment    (peak_moment),
        .peak_bin       (peak_bin),
        .stream_done    (stream_done)
    );

    centroid_unit u_centroid (
        .clk             (clk),
        .rst_n           (rst_n),
        .fill_start      (fill_start),
        .fill_shift      (fill_shift),
        .min_count       (min_count_held),
        .run_mode        (run_mode),
        .peak_valid      (peak_valid),
        .peak_total      (peak_total),
        .peak_moment     (peak_moment),
        .peak_bin        (peak_bin),
        .stream_done     (stream_done),
        .append_valid    (append_valid),
        .append_centroid (append_centroid),
        .fill_done       (fill_done),
        .count_ok        (count_ok),
        .peak_count      (peak_count),
        .larger          (peak_larger)
    );

    peak_buffer u_buffer (
        .clk             (clk),
        .rst_n           (rst_n),
        .swap            (handoff),
        .fill_start      (fill_start),
        .append_valid    (append_valid),
        .append_centroid (append_centroid),
        .rotate          (rotate),
        .spacing_write   (spacing_write),
        .spacing_value   (spacing_value),
        .head_valid      (head_valid),
        .head_centroid   (head_centroid),
        .head_spacing    (head_spacing)
    );

    estimate_unit u_estimate (
        .clk              (clk),
        .rst_n            (rst_n),
        .start            (handoff),
        .start_lane       (fill_lane),
        .start_count_ok   (count_ok),
        .start_peaks      (peak_count),
        .start_larger     (peak_larger),
        .tolerance        (tolerance_held),
        .idle             (estimate_idle),
        .head_valid       (head_valid),
        .head_centroid    (head_centroid),
        .head_spacing     (head_spacing),
        .rotate           (rotate),
        .spacing_write    (spacing_write),
        .spacing_value    (spacing_value),
        .divide_start     (divide_start),
        .divide_remainder (divide_remainder),
        .divide_bits      (divide_bits),
        .divide_steps     (divide_steps),
        .divide_divisor   (divide_divisor),
        .divide_done      (divide_done),
        .quotient         (quotient),
        .multiply_clear   (multiply_clear),
        .multiply_start   (multiply_start),
        .multiply_halve   (multiply_halve),
        .multiple         (multiple),
        .fit_centroid     (fit_centroid),
        .multiply_busy    (multiply_busy),
        .sum_products     (sum_products),
        .sum_squares      (sum_squares),
        .seed_valid       (seed_valid),
        .seed_lane        (seed_lane),
        .seed_period      (seed_period),
        .seed_ready       (seed_ready),
        .release_valid    (release_valid),
        .release_lane     (release_lane),
        .release_seeded   (release_seeded)
    );

    serial_divider u_divider (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (divide_start),
        .start_remainder (divide_remainder),
        .start_bits      (divide_bits),
        .start_steps     (divide_steps),
        .start_divisor   (divide_divisor),
        .done            (divide_done),
        .quotient        (quotient)
    );

    serial_multiplier u_multiplier (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (multiply_clear),
        .start        (multiply_start),
        .halve        (multiply_halve),
        .multiple     (multiple),
        .centroid     (fit_centroid),
        .busy         (multiply_busy),
        .sum_products (sum_products),
        .sum_squares  (sum_squares)
    );

endmodule
