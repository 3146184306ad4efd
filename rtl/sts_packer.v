module sts_packer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        done_pending,
    input  wire [31:0] done_word,
    input  wire        done_owed,
    input  wire [31:0] owed_word,
    output wire        done_taken,
    input  wire        packet_request,
    input  wire [3:0]  packet_type,
    input  wire [3:0]  packet_lane,
    input  wire [3:0]  packet_reg,
    input  wire [3:0]  packet_count,
    output wire        packet_grant,
    input  wire        word_valid,
    input  wire [31:0] word_data,
    output wire        word_ready,
    output reg         fifo_valid,
    output reg  [31:0] fifo_data,
    output wire        fifo_last,
    input  wire        fifo_ready
);

    localparam TYPE_RESCAN_DONE = 4'h2;
    localparam TYPE_RESET       = 4'h4;

    localparam IDLE      = 2'd0;
    localparam DONE_DATA = 2'd1;
    localparam EXEC_DATA = 2'd2;

    reg  [1:0] state;
    reg        reset_pending;
    reg  [7:0] sequence_number;
    reg  [3:0] remaining;
    reg        owed_queued;

    wire       accept;
    wire       send_reset;
    wire       send_done;
    wire       send_exec;

    // source order: reset, then a finished rescan, then the executor
    // an owed RESCAN_DONE that the last clear took out of the FIFO is sent again. A newer one
    // waits until the owed one has left, so that only one is owed at a time.
    assign send_reset = reset_pending;
    assign send_done  = ~reset_pending & (done_owed ? ~owed_queued : done_pending);
    assign send_exec  = ~reset_pending & ~send_done & ~done_pending & packet_request;
    assign accept     = fifo_valid & fifo_ready & ~clear;

    assign packet_grant = (state == IDLE) & send_exec & accept;
    assign done_taken   = (state == DONE_DATA) & accept & ~done_owed;
    assign word_ready   = (state == EXEC_DATA) & fifo_ready & ~clear;
    assign fifo_last    = state == DONE_DATA;

    always @(*) begin
        case (state)
            IDLE: begin
                fifo_valid = send_reset | send_done | send_exec;
                if (send_reset) begin
                    fifo_data = {8'h5A, TYPE_RESET, 4'd0, 4'd0, 4'd0, sequence_number};
                end else if (send_done) begin
                    fifo_data = {8'h5A, TYPE_RESCAN_DONE, 4'd0, 4'd0, 4'd0, sequence_number};
                end else begin
                    fifo_data = {8'h5A, packet_type, packet_lane, packet_reg, packet_count, sequence_number};
                end
            end
            DONE_DATA: begin
                fifo_valid = 1'b1;
                fifo_data  = done_owed ? owed_word : done_word;
            end
            default: begin
                fifo_valid = word_valid;
                fifo_data  = word_data;
            end
        endcase
    end

    // a reset or clear leaves one RESET packet to send
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            reset_pending   <= 1'b1;
            sequence_number <= 8'd0;
            remaining       <= 4'd0;
            owed_queued     <= 1'b0;
        end else if (clear) begin
            state           <= IDLE;
            reset_pending   <= 1'b1;
            sequence_number <= 8'd0;
            owed_queued     <= 1'b0;
        end else if (accept) begin
            case (state)
                IDLE: begin
                    sequence_number <= sequence_number + 8'd1;
                    if (send_reset) begin
                        reset_pending <= 1'b0;
                    end else if (send_done) begin
                        state <= DONE_DATA;
                    end else begin
                        remaining <= packet_count;
                        state     <= EXEC_DATA;
                    end
                end
                DONE_DATA: begin
                    state       <= IDLE;
                    owed_queued <= 1'b1;
                end
                default: begin
                    remaining <= remaining - 4'd1;
                    if (remaining == 4'd0) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
