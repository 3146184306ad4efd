module peak_finder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fill_start,
    input  wire [1:0]  fill_partition,
    input  wire [15:0] threshold,
    input  wire [3:0]  hs_valid,
    input  wire [63:0] hs_data,
    output reg         peak_valid,
    output reg  [18:0] peak_total,
    output reg  [19:0] peak_moment,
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
    reg         evaluate;
    wire        data_valid;
    wire [15:0] data;
    wire        push;
    wire [15:0] push_count;
    wire        centre_peak;
    wire [18:0] total;
    wire [19:0] moment;

    // input from the lane's partition
    assign data_valid = hs_valid[fill_partition];
    assign data = hs_data[16 * fill_partition +: 16];

    // bins 0 to 255, then one empty bin so that bin 254 is evaluated
    // bin 255 holds the long intervals and is taken as empty
    assign push = (data_valid && pushed[8] == 1'b0) || pushed == 9'd256;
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
            evaluate <= 1'b0;
        end else if (fill_start) begin
            pushed <= 9'd0;
            window0 <= 16'd0;
            window1 <= 16'd0;
            window2 <= 16'd0;
            window3 <= 16'd0;
            window4 <= 16'd0;
            centre <= 8'd0;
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
            end
        end
    end

    // peak test and five-bin sums on the window
    assign centre_peak = window2 > threshold && window2 > window1 && window2 >= window3;
    assign total = {3'd0, window0} + {3'd0, window1} + {3'd0, window2} + {3'd0, window3} + {3'd0, window4};
    assign moment = {4'd0, window1} + {3'd0, window2, 1'b0} + {3'd0, window3, 1'b0} + {4'd0, window3}
                  + {2'd0, window4, 2'b00};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_valid <= 1'b0;
            peak_total <= 19'd0;
            peak_moment <= 20'd0;
            peak_bin <= 8'd0;
            stream_done <= 1'b0;
        end else if (fill_start) begin
            peak_valid <= 1'b0;
            stream_done <= 1'b0;
        end else begin
            peak_valid <= evaluate && centre_peak;
            if (evaluate) begin
                peak_total <= total;
                peak_moment <= moment;
                peak_bin <= centre;
            end
            stream_done <= pushed == 9'd257 && !evaluate;
        end
    end

endmodule
