module estimate_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [3:0]  start_lane,
    input  wire        start_count_ok,
    input  wire [3:0]  start_peaks,
    input  wire [27:0] start_larger,
    input  wire [11:0] tolerance,
    output wire        idle,
    input  wire        head_valid,
    input  wire [26:0] head_centroid,
    input  wire [21:0] head_spacing,
    output reg         rotate,
    output reg         spacing_write,
    output wire [21:0] spacing_value,
    output reg         divide_start,
    output reg  [26:0] divide_remainder,
    output reg  [26:0] divide_bits,
    output reg  [4:0]  divide_steps,
    output reg  [26:0] divide_divisor,
    input  wire        divide_done,
    input  wire [26:0] quotient,
    output reg         multiply_clear,
    output reg         multiply_start,
    output reg         multiply_halve,
    output reg  [12:0] multiple,
    output reg  [26:0] fit_centroid,
    input  wire        multiply_busy,
    input  wire [56:0] sum_products,
    input  wire [42:0] sum_squares,
    output reg         seed_valid,
    output reg  [3:0]  seed_lane,
    output reg  [26:0] seed_period,
    input  wire        seed_ready,
    output reg         release_valid,
    output reg  [3:0]  release_lane,
    output reg         release_seeded
);

    localparam IDLE = 4'd0;
    localparam SCAN = 4'd1;
    localparam CHECK = 4'd2;
    localparam RATIO = 4'd3;
    localparam RATIO_WAIT = 4'd4;
    localparam DECIDE = 4'd5;
    localparam MULTIPLY = 4'd6;
    localparam MULTIPLY_WAIT = 4'd7;
    localparam DIVIDE = 4'd8;
    localparam DIVIDE_WAIT = 4'd9;
    localparam RANGE = 4'd10;
    localparam SEED = 4'd11;
    localparam REFUSE = 4'd12;
    localparam GROUP = 4'd13;
    localparam FLUSH = 4'd14;
    localparam NORMALIZE = 4'd15;

    // shortest centroid taken as a reference (2.0), lowest unit interval seeded (3.92), lowest period (4.0)
    localparam [26:0] CENTROID_MIN = 27'd8192;
    localparam [26:0] PERIOD_LOW = 27'd16057;
    localparam [26:0] PERIOD_MIN = 27'd16384;
    localparam [21:0] RATIO_ONE = 22'd4096;

    reg  [3:0]  state;
    reg  [3:0]  lane;
    reg         count_ok;
    reg  [2:0]  position;
    reg         found;
    reg  [26:0] shortest;
    reg  [2:0]  shortest_position;
    reg  [3:0]  pass;
    reg  [2:0]  divisor;
    reg  [21:0] previous;
    reg  [12:0] step;
    reg         step_zero;
    reg  [12:0] multiple_sum;
    reg  [2:0]  peaks;
    reg  [27:0] larger;
    reg         held;
    reg  [2:0]  held_index;
    reg  [26:0] interval;
    wire        last;
    wire [21:0] ratio;
    wire [11:0] fraction1;
    wire [11:0] fraction2;
    wire [11:0] fraction3;
    wire [11:0] fraction4;
    wire [3:0]  wide;
    wire [12:0] tolerance_wide;
    wire [3:0]  test_pass;
    wire [23:0] scaled_spacing;
    wire [24:0] rounded;
    wire [12:0] next_multiple;
    wire [2:0]  head_index;
    wire [4:0]  pair;
    wire        head_larger;
    wire        same_multiple;

    function [4:0] triangle;
        input [2:0] index;
        begin
            case (index)
                3'd2: triangle = 5'd1;
                3'd3: triangle = 5'd3;
                3'd4: triangle = 5'd6;
                3'd5: triangle = 5'd10;
                3'd6: triangle = 5'd15;
                3'd7: triangle = 5'd21;
                default: triangle = 5'd0;
            endcase
        end
    endfunction

    function [11:0] distance;
        input [11:0] fraction;
        begin
            distance = fraction[11] ? (~fraction + 12'd1) : fraction;
        end
    endfunction

    assign idle = (state == IDLE);
    assign last = (position == 3'd7);

    // spacing of a new ratio from the ratio of the peak before it, in buffer order. Centroids
    // never decrease in peak order, so the spacing is never negative.
    assign ratio = (state == RATIO) ? RATIO_ONE : quotient[21:0];
    assign spacing_value = ratio - previous;

    // multiple test of the spacing for the divisors 1 to 4
    assign fraction1 = spacing_value[11:0];
    assign fraction2 = {spacing_value[10:0], 1'b0};
    assign fraction3 = spacing_value[11:0] + {spacing_value[10:0], 1'b0};
    assign fraction4 = {spacing_value[9:0], 2'b00};

    // the tolerance is doubled where divisor * spacing is 1.5 or more, two unit intervals or more, up to a
    // quarter of a unit interval, and a larger setting is kept as it is
    assign wide[0] = spacing_value >= 22'd6144;
    assign wide[1] = spacing_value >= 22'd3072;
    assign wide[2] = spacing_value >= 22'd2048;
    assign wide[3] = spacing_value >= 22'd1536;
    assign tolerance_wide = tolerance >= 12'h400 ? {1'b0, tolerance}
                          : tolerance >= 12'h200 ? 13'h0400
                          : {tolerance, 1'b0};
    assign test_pass[0] = {1'b0, distance(fraction1)} <= (wide[0] ? tolerance_wide : {1'b0, tolerance});
    assign test_pass[1] = {1'b0, distance(fraction2)} <= (wide[1] ? tolerance_wide : {1'b0, tolerance});
    assign test_pass[2] = {1'b0, distance(fraction3)} <= (wide[2] ? tolerance_wide : {1'b0, tolerance});
    assign test_pass[3] = {1'b0, distance(fraction4)} <= (wide[3] ? tolerance_wide : {1'b0, tolerance});

    // multiple, the running sum of round(divisor * spacing), added in the cycle after the rounding
    assign scaled_spacing = (divisor[0] ? {2'b00, head_spacing} : 24'd0)
                          + (divisor[1] ? {1'b0, head_spacing, 1'b0} : 24'd0)
                          + (divisor[2] ? {head_spacing, 2'b00} : 24'd0);
    assign rounded = {1'b0, scaled_spacing} + 25'd2048;
    assign next_multiple = multiple_sum + step;

    // peak order of the head, whose first valid position is 8 less the number of peaks
    assign head_index = position + peaks;
    assign pair = triangle(head_index) + {2'b00, held_index};
    assign head_larger = larger[pair];

    // a peak with the multiple of the held one replaces it when its total is larger, and the held peak
    // enters the sums when a new multiple starts
    assign same_multiple = held && step_zero;

    // requests to the buffer, divider and multiplier
    always @(*) begin
        rotate = 1'b0;
        spacing_write = 1'b0;
        divide_start = 1'b0;
        divide_remainder = {10'd0, head_centroid[26:10]};
        divide_bits = {head_centroid[9:0], 17'd0};
        divide_steps = 5'd22;
        divide_divisor = shortest;
        multiply_clear = 1'b0;
        multiply_start = 1'b0;
        multiply_halve = 1'b0;
        case (state)
            SCAN: begin
                rotate = 1'b1;
            end
            RATIO: begin
                if (!head_valid) begin
                    rotate = 1'b1;
                end else if (position == shortest_position) begin
                    rotate = 1'b1;
                    spacing_write = 1'b1;
                end else begin
                    divide_start = 1'b1;
                end
            end
            RATIO_WAIT: begin
                rotate = divide_done;
                spacing_write = divide_done;
            end
            DECIDE: begin
                multiply_clear = 1'b1;
            end
            MULTIPLY: begin
                rotate = !head_valid;
            end
            GROUP: begin
                rotate = !held || same_multiple;
                multiply_start = held && !same_multiple;
            end
            MULTIPLY_WAIT: begin
                rotate = !multiply_busy;
            end
            FLUSH: begin
                multiply_start = held;
            end
            NORMALIZE: begin
                multiply_halve = sum_squares[42:27] != 16'd0;
            end
            DIVIDE: begin
                divide_start = 1'b1;
                divide_remainder = sum_products[53:27];
                divide_bits = sum_products[26:0];
                divide_steps = 5'd27;
                divide_divisor = sum_squares[26:0];
            end
            default: begin
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            lane <= 4'd0;
            count_ok <= 1'b0;
            position <= 3'd0;
            found <= 1'b0;
            shortest <= 27'd0;
            shortest_position <= 3'd0;
            pass <= 4'd0;
            divisor <= 3'd0;
            previous <= 22'd0;
            step <= 13'd0;
            step_zero <= 1'b0;
            multiple_sum <= 13'd0;
            peaks <= 3'd0;
            larger <= 28'd0;
            held <= 1'b0;
            held_index <= 3'd0;
            multiple <= 13'd0;
            fit_centroid <= 27'd0;
            interval <= 27'd0;
            seed_valid <= 1'b0;
            seed_lane <= 4'd0;
            seed_period <= 27'd0;
            release_valid <= 1'b0;
            release_lane <= 4'd0;
            release_seeded <= 1'b0;
        end else begin
            release_valid <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        lane <= start_lane;
                        count_ok <= start_count_ok;
                        peaks <= start_peaks[2:0];
                        larger <= start_larger;
                        position <= 3'd0;
                        found <= 1'b0;
                        state <= SCAN;
                    end
                end

                // shortest centroid, the first one wins a tie
                SCAN: begin
                    if (head_valid && (!found || head_centroid < shortest)) begin
                        found <= 1'b1;
                        shortest <= head_centroid;
                        shortest_position <= position;
                    end
                    position <= position + 3'd1;
                    if (last) begin
                        state <= CHECK;
                    end
                end

                CHECK: begin
                    pass <= 4'b1111;
                    previous <= 22'd0;
                    if (!found || !count_ok || shortest < CENTROID_MIN) begin
                        state <= REFUSE;
                    end else begin
                        state <= RATIO;
                    end
                end

                // ratio of every centroid to the shortest
                RATIO: begin
                    if (head_valid && position == shortest_position) begin
                        pass <= pass & test_pass;
                        previous <= RATIO_ONE;
                    end
                    if (!head_valid || position == shortest_position) begin
                        position <= position + 3'd1;
                        if (last) begin
                            state <= DECIDE;
                        end
                    end else begin
                        state <= RATIO_WAIT;
                    end
                end

                RATIO_WAIT: begin
                    if (divide_done) begin
                        pass <= pass & test_pass;
                        previous <= quotient[21:0];
                        position <= position + 3'd1;
                        state <= last ? DECIDE : RATIO;
                    end
                end

                // largest candidate, shortest centroid divided by 1 to 4
                DECIDE: begin
                    if (pass[0]) begin
                        divisor <= 3'd1;
                    end else if (pass[1]) begin
                        divisor <= 3'd2;
                    end else if (pass[2]) begin
                        divisor <= 3'd3;
                    end else begin
                        divisor <= 3'd4;
                    end
                    multiple_sum <= 13'd0;
                    held <= 1'b0;
                    state <= (pass == 4'd0) ? REFUSE : MULTIPLY;
                end

                // least-squares sums over the multiples, one peak of each
                MULTIPLY: begin
                    if (!head_valid) begin
                        position <= position + 3'd1;
                        if (last) begin
                            state <= FLUSH;
                        end
                    end else begin
                        step <= rounded[24:12];
                        step_zero <= rounded[24:12] == 13'd0;
                        state <= GROUP;
                    end
                end

                // the multiplier is idle here, since every product is waited for
                GROUP: begin
                    if (!same_multiple || head_larger) begin
                        held_index <= head_index;
                        fit_centroid <= head_centroid;
                    end
                    if (!same_multiple) begin
                        held <= 1'b1;
                        multiple <= next_multiple;
                        multiple_sum <= next_multiple;
                    end
                    if (held && !same_multiple) begin
                        state <= MULTIPLY_WAIT;
                    end else begin
                        position <= position + 3'd1;
                        state <= last ? FLUSH : MULTIPLY;
                    end
                end

                MULTIPLY_WAIT: begin
                    if (!multiply_busy) begin
                        position <= position + 3'd1;
                        state <= last ? FLUSH : MULTIPLY;
                    end
                end

                // the last held peak, then its product
                FLUSH: begin
                    held <= 1'b0;
                    if (!held && !multiply_busy) begin
                        state <= NORMALIZE;
                    end
                end

                // both sums halved together until the squares fit the divider
                NORMALIZE: begin
                    if (sum_squares[42:27] == 16'd0) begin
                        state <= DIVIDE;
                    end
                end

                DIVIDE: begin
                    state <= DIVIDE_WAIT;
                end

                DIVIDE_WAIT: begin
                    if (divide_done) begin
                        interval <= quotient;
                        state <= RANGE;
                    end
                end

                RANGE: begin
                    if (interval < PERIOD_LOW) begin
                        state <= REFUSE;
                    end else begin
                        seed_valid <= 1'b1;
                        seed_lane <= lane;
                        seed_period <= (interval < PERIOD_MIN) ? PERIOD_MIN : interval;
                        state <= SEED;
                    end
                end

                SEED: begin
                    if (seed_ready) begin
                        seed_valid <= 1'b0;
                        release_valid <= 1'b1;
                        release_lane <= lane;
                        release_seeded <= 1'b1;
                        state <= IDLE;
                    end
                end

                REFUSE: begin
                    release_valid <= 1'b1;
                    release_lane <= lane;
                    release_seeded <= 1'b0;
                    state <= IDLE;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
