module peak_finder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fill_start,
    input  wire [1:0]  fill_partition,
    input  wire        run_mode,
    input  wire [15:0] threshold,
    input  wire [3:0]  hs_valid,
    input  wire [63:0] hs_data,
    output reg         peak_valid,
    output reg  [21:0] peak_total,
    output reg  [26:0] peak_moment,
    output reg  [7:0]  peak_bin,
    output reg         stream_done
);

    reg  [8:0]  pushed;
    reg  [15:0] window0;
    reg  [15:0] window1;
    reg  [15:0] window2;
    reg  [15:0] window3;
    reg  [15:0] window4;
    reg  [7:0]  centre;
    reg  [8:0]  newest;
    reg         evaluate;
    reg         active;
    reg  [5:0]  offset;
    reg  [1:0]  low;
    reg  [21:0] run_total;
    reg  [26:0] run_moment;
    reg         staged;
    reg         staged_high;
    reg  [15:0] staged_count;
    reg  [17:0] staged_total;
    reg  [18:0] staged_moment;
    reg  [7:0]  staged_newest;
    wire        data_valid;
    wire [15:0] data;
    wire        push;
    wire [8:0]  last_push;
    wire [15:0] push_count;
    wire        centre_peak;
    wire [18:0] total;
    wire [19:0] moment;
    wire        high;
    wire        run_start;
    wire        run_end;
    wire        run_full;

    // input from the lane's partition
    assign data_valid = hs_valid[fill_partition];
    assign data = hs_data[16 * fill_partition +: 16];

    // bins 0 to 255, then one empty bin so that bin 254 is evaluated, or three so that a run ending at bin
    // 254 is closed; bin 255 holds the long intervals and is taken as empty
    assign last_push = run_mode ? 9'd258 : 9'd256;
    assign push = (data_valid && pushed[8] == 1'b0) || (pushed[8] && pushed <= last_push);
    assign push_count = (pushed[8] || pushed[7:0] == 8'd255) ? 16'd0 : data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pushed <= 9'd0;
            window0 <= 16'd0;
            window1 <= 16'd0;
            window2 <= 16'd0;
            window3 <= 16'd0;
            window4 <= 16'd0;
            centre <= 8'd0;
            newest <= 9'd0;
            evaluate <= 1'b0;
        end else if (fill_start) begin
            pushed <= 9'd0;
            window0 <= 16'd0;
            window1 <= 16'd0;
            window2 <= 16'd0;
            window3 <= 16'd0;
            window4 <= 16'd0;
            centre <= 8'd0;
            newest <= 9'd0;
            evaluate <= 1'b0;
        end else begin
            evaluate <= push;
            if (push) begin
                pushed <= pushed + 9'd1;
                window0 <= window1;
                window1 <= window2;
                window2 <= window3;
                window3 <= window4;
                window4 <= push_count;
                centre <= pushed[7:0] - 8'd2;
                newest <= pushed;
            end
        end
    end

    // peak test and five-bin sums on the window
    assign centre_peak = window2 > threshold && window2 > window1 && window2 >= window3;
    assign total = {3'd0, window0} + {3'd0, window1} + {3'd0, window2} + {3'd0, window3} + {3'd0, window4};
    assign moment = {4'd0, window1} + {3'd0, window2, 1'b0} + {3'd0, window3, 1'b0} + {4'd0, window3}
                  + {2'd0, window4, 2'b00};

    // at k = 7 a peak is a run of bins above the threshold that may hold up to three bins at or below it, with
    // three more bins at each end. The run's moment sums each count times its distance from the newest bin.
    // The window's test against the threshold and the sums that start a run are registered first, so that the
    // run's own sums, one cycle later, start from registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged <= 1'b0;
            staged_high <= 1'b0;
            staged_count <= 16'd0;
            staged_total <= 18'd0;
            staged_moment <= 19'd0;
            staged_newest <= 8'd0;
        end else if (fill_start) begin
            staged <= 1'b0;
        end else begin
            staged <= evaluate && run_mode;
            if (evaluate) begin
                staged_high <= window4 > threshold;
                staged_count <= window4;
                staged_total <= {2'd0, window1} + {2'd0, window2} + {2'd0, window3} + {2'd0, window4};
                staged_moment <= {3'd0, window1} + {2'd0, window1, 1'b0} + {2'd0, window2, 1'b0} + {3'd0, window3};
                staged_newest <= newest[7:0];
            end
        end
    end

    assign high = staged_high;
    assign run_start = !active && high;
    assign run_end = active && !high && low == 2'd3;
    assign run_full = active && offset == 6'd62;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            offset <= 6'd0;
            low <= 2'd0;
            run_total <= 22'd0;
            run_moment <= 27'd0;
        end else if (fill_start) begin
            active <= 1'b0;
        end else if (staged) begin
            if (run_start) begin
                active <= 1'b1;
                offset <= 6'd3;
                low <= 2'd0;
                run_total <= {4'd0, staged_total};
                run_moment <= {8'd0, staged_moment};
            end else if (run_end || run_full) begin
                active <= 1'b0;
            end else if (active) begin
                offset <= offset + 6'd1;
                low <= high ? 2'd0 : low + 2'd1;
                run_total <= run_total + {6'd0, staged_count};
                run_moment <= run_moment + {5'd0, run_total};
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_valid <= 1'b0;
            peak_total <= 22'd0;
            peak_moment <= 27'd0;
            peak_bin <= 8'd0;
            stream_done <= 1'b0;
        end else if (fill_start) begin
            peak_valid <= 1'b0;
            stream_done <= 1'b0;
        end else begin
            // the bin is kept modulo 256: a run's window can end at bin 256 or 257, and the centroid, a 27-bit
            // value of samples times 4096 at k = 7, drops the bin's ninth bit
            peak_valid <= (evaluate && !run_mode && centre_peak) || (staged && (run_end || run_full));
            if (evaluate && !run_mode) begin
                peak_total <= {3'd0, total};
                peak_moment <= {7'd0, moment};
                peak_bin <= centre;
            end else if (staged && run_end) begin
                peak_total <= run_total;
                peak_moment <= run_moment;
                peak_bin <= staged_newest - 8'd1;
            end else if (staged && run_full) begin
                peak_total <= run_total + {6'd0, staged_count};
                peak_moment <= run_moment + {5'd0, run_total};
                peak_bin <= staged_newest;
            end
            // the stream ends after the last bin's run test
            stream_done <= pushed == last_push + 9'd1 && !evaluate && !staged;
        end
    end

endmodule
