module peak_finder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fill_start,
    input  wire [1:0]  fill_partition,
    input  wire [15:0] threshold,
    input  wire [3:0]  hs_valid,
    input  wire [63:0] hs_data,
    output reg         run_mode,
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
    reg  [11:0] level;
    reg         qualified;
    reg         run_sent;
    reg         window_mode;
    reg  [21:0] run_total;
    reg  [26:0] run_moment;
    reg         staged;
    reg         staged_high;
    reg         staged_above;
    reg  [15:0] staged_count;
    reg  [17:0] staged_total;
    reg  [18:0] staged_moment;
    reg  [8:0]  staged_newest;
    wire        data_valid;
    wire [15:0] data;
    wire        push;
    wire [15:0] push_count;
    wire        centre_peak;
    wire [18:0] total;
    wire [19:0] moment;
    wire        above;
    wire        run_start;
    wire        run_end;
    wire        run_full;
    wire        run_close;
    wire        cut;
    wire        run_send;
    wire        window_send;

    // input from the lane's partition
    assign data_valid = hs_valid[fill_partition];
    assign data = hs_data[16 * fill_partition +: 16];

    // bins 0 to 255, then three empty bins so that a run ending at bin 254 is closed; bin 255 holds the long
    // intervals and is taken as empty
    assign push = (data_valid && pushed[8] == 1'b0) || (pushed[8] && pushed <= 9'd258);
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

    // a run starts above a quarter of the threshold and ends at the fourth bin in a row at or below the larger
    // of that and a sixteenth of its largest bin, with three more bins at each end. The run's moment sums each
    // count times its distance from the newest bin. The window's tests and the sums that start a run are
    // registered first, so that the run's own sums, one cycle later, start from registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged <= 1'b0;
            staged_high <= 1'b0;
            staged_above <= 1'b0;
            staged_count <= 16'd0;
            staged_total <= 18'd0;
            staged_moment <= 19'd0;
            staged_newest <= 9'd0;
        end else if (fill_start) begin
            staged <= 1'b0;
        end else begin
            staged <= evaluate;
            if (evaluate) begin
                staged_high <= window4 > threshold;
                staged_above <= window4 > {2'd0, threshold[15:2]};
                staged_count <= window4;
                staged_total <= {2'd0, window1} + {2'd0, window2} + {2'd0, window3} + {2'd0, window4};
                staged_moment <= {3'd0, window1} + {2'd0, window1, 1'b0} + {2'd0, window2, 1'b0} + {3'd0, window3};
                staged_newest <= newest;
            end
        end
    end

    assign above = staged_above && staged_count > {4'd0, level};
    assign run_start = !active && staged_above;
    assign run_end = active && !above && low == 2'd3;
    assign run_full = active && offset == 6'd62;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            offset <= 6'd0;
            low <= 2'd0;
            level <= 12'd0;
            qualified <= 1'b0;
            run_total <= 22'd0;
            run_moment <= 27'd0;
        end else if (fill_start) begin
            active <= 1'b0;
        end else if (staged) begin
            if (run_start) begin
                active <= 1'b1;
                offset <= 6'd3;
                low <= 2'd0;
                level <= staged_count[15:4];
                qualified <= staged_high;
                run_total <= {4'd0, staged_total};
                run_moment <= {8'd0, staged_moment};
            end else if (run_end || run_full) begin
                active <= 1'b0;
            end else if (active) begin
                offset <= offset + 6'd1;
                low <= above ? 2'd0 : low + 2'd1;
                if (staged_count[15:4] > level) begin
                    level <= staged_count[15:4];
                end
                qualified <= qualified || staged_high;
                run_total <= run_total + {6'd0, staged_count};
                run_moment <= run_moment + {5'd0, run_total};
            end
        end
    end

    // peaks sent
    // a qualified run that closes before any window peak is a full run on a rising slope, whose first window
    // peak lies past bin 58, so that run selects runs itself. An ending bin above the threshold lies below a
    // sixteenth of an earlier bin, which qualified the run already.
    assign window_send = evaluate && centre_peak && !run_mode && (window_mode || centre < 8'd8);
    assign run_close = staged && (run_end || run_full) && (qualified || staged_high);
    assign cut = staged_newest[8] || (!run_end && staged_newest[7:0] == 8'd255);
    assign run_send = run_close && !window_mode && !(cut && run_sent);

    // lane mode from the first window peak, runs from bin 8
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_mode <= 1'b0;
            run_mode <= 1'b0;
            run_sent <= 1'b0;
        end else if (fill_start) begin
            window_mode <= 1'b0;
            run_mode <= 1'b0;
            run_sent <= 1'b0;
        end else begin
            if (evaluate && centre_peak && !window_mode && !run_mode) begin
                window_mode <= centre < 8'd8;
                run_mode <= centre >= 8'd8;
            end
            if (run_send) begin
                run_mode <= 1'b1;
            end
            if (run_close) begin
                run_sent <= 1'b1;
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
            // the bin is kept modulo 256: a run's window can end at bin 256 or 257, but its centroid lies at or
            // below bin 254, and the centroid unit's 20-bit offset wraps back to it at every k
            peak_valid <= window_send || run_send;
            if (window_send) begin
                peak_total <= {3'd0, total};
                peak_moment <= {7'd0, moment};
                peak_bin <= centre;
            end else if (staged && run_end) begin
                peak_total <= run_total;
                peak_moment <= run_moment;
                peak_bin <= staged_newest[7:0] - 8'd1;
            end else if (staged && run_full) begin
                peak_total <= run_total + {6'd0, staged_count};
                peak_moment <= run_moment + {5'd0, run_total};
                peak_bin <= staged_newest[7:0];
            end
            // the stream ends after the last bin's run test
            stream_done <= pushed == 9'd259 && !evaluate && !staged;
        end
    end

endmodule
