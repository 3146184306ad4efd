module top_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        write,
    input  wire [3:0]  address,
    input  wire [19:0] write_data,
    output reg  [31:0] read_data,
    input  wire        dropped,
    input  wire        rescan_start,
    input  wire        search_busy,
    input  wire        search_done,
    input  wire [15:0] seeded,
    input  wire [15:0] no_estimate,
    input  wire        done_taken,
    input  wire        done_sent,
    input  wire [15:0] lane_lock,
    output wire        rescan_busy,
    output reg         done_pending,
    output reg         done_owed,
    output reg  [31:0] owed_result,
    output wire [31:0] rescan_result,
    output wire [31:0] status_word,
    output reg  [15:0] threshold,
    output reg  [19:0] min_count,
    output reg  [11:0] tolerance
);

    localparam SEARCH_THRESHOLD = 4'd0;
    localparam SEARCH_MIN_COUNT = 4'd1;
    localparam SEARCH_TOLERANCE = 4'd2;
    localparam RESCAN_RESULT    = 4'd3;
    localparam DROPPED          = 4'd5;

    reg  [15:0] dropped_count;
    reg  [15:0] result_seeded;
    reg  [15:0] result_no_estimate;
    reg         rescan_active;
    reg  [15:0] lock_held;

    assign rescan_result = {result_no_estimate, result_seeded};
    assign rescan_busy   = rescan_start | rescan_active | done_pending;
    assign status_word   = {dropped_count[7:0], 6'd0, 1'b0, rescan_active | search_busy, lock_held};

    // register reads
    always @(*) begin
        case (address)
            SEARCH_THRESHOLD: read_data = {16'd0, threshold};
            SEARCH_MIN_COUNT: read_data = {12'd0, min_count};
            SEARCH_TOLERANCE: read_data = {20'd0, tolerance};
            RESCAN_RESULT:    read_data = rescan_result;
            DROPPED:          read_data = {16'd0, dropped_count};
            default:          read_data = 32'd0;
        endcase
    end

    // search settings
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold <= 16'd16;
            min_count <= 20'd64;
            tolerance <= 12'h200;
        end else if (write) begin
            if (address == SEARCH_THRESHOLD) begin
                threshold <= write_data[15:0];
            end
            if (address == SEARCH_MIN_COUNT) begin
                min_count <= write_data[19:0];
            end
            if (address == SEARCH_TOLERANCE) begin
                tolerance <= write_data[11:0];
            end
        end
    end

    // dropped header words, saturating
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_count <= 16'd0;
        end else if (write & (address == DROPPED)) begin
            dropped_count <= {15'd0, dropped};
        end else if (dropped & (dropped_count != 16'hFFFF)) begin
            dropped_count <= dropped_count + 16'd1;
        end
    end

    // rescan tracking
    // This state follows the engine, which only the core reset resets, so a control reset
    // alone keeps it and a RESCAN_DONE still owed is sent after the RESET packet. A queued
    // RESCAN_DONE stays owed, with its own copy of the result, until its data word has left
    // sts_data, because the control reset also empties the status FIFO.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rescan_active      <= 1'b0;
            done_pending       <= 1'b0;
            done_owed          <= 1'b0;
            owed_result        <= 32'd0;
            result_seeded      <= 16'd0;
            result_no_estimate <= 16'd0;
            lock_held          <= 16'd0;
        end else begin
            lock_held <= lane_lock;
            if (rescan_start) begin
                rescan_active <= 1'b1;
            end else if (search_done) begin
                rescan_active <= 1'b0;
            end
            if (search_done) begin
                done_pending       <= 1'b1;
                result_seeded      <= seeded;
                result_no_estimate <= no_estimate;
            end else if (done_taken) begin
                done_pending <= 1'b0;
            end
            if (done_taken) begin
                done_owed   <= 1'b1;
                owed_result <= rescan_result;
            end else if (done_sent) begin
                done_owed <= 1'b0;
            end
        end
    end

endmodule
