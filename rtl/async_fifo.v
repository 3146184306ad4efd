module async_fifo #(
    parameter WIDTH = 32
) (
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    input  wire             wr_clear,
    input  wire             wr_valid,
    output reg              wr_ready,
    input  wire [WIDTH-1:0] wr_data,
    input  wire             rd_clk,
    input  wire             rd_rst_n,
    input  wire             rd_clear,
    output reg              rd_valid,
    input  wire             rd_ready,
    output reg  [WIDTH-1:0] rd_data
);

    reg  [WIDTH-1:0] memory [0:7];

    reg  [3:0] wr_binary;
    reg  [3:0] wr_gray;
    reg  [3:0] rd_gray_seen;
    wire [3:0] rd_gray_sync;
    wire       push;
    wire [3:0] wr_binary_plus;
    wire [3:0] wr_gray_plus;
    wire [3:0] rd_gray_full;
    wire       full_stay;
    wire       full_moved;

    reg  [3:0] rd_binary;
    reg  [7:0] rd_slot;
    reg  [3:0] rd_gray;
    reg  [3:0] wr_gray_seen;
    wire [3:0] wr_gray_sync;
    wire       empty;
    wire       load;
    wire [3:0] rd_binary_next;
    reg  [WIDTH-1:0] slot_word;
    integer    k;

    // pointer synchronizers
    // A third stage follows each pair. A pointer cleared by a reset of the other side then
    // arrives one cycle after that reset's run flag, whose synchronizer has two stages.
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_sync
            sync_2ff u_rd_gray (
                .clk   (wr_clk),
                .rst_n (wr_rst_n),
                .d     (rd_gray[i]),
                .q     (rd_gray_sync[i])
            );
            sync_2ff u_wr_gray (
                .clk   (rd_clk),
                .rst_n (rd_rst_n),
                .d     (wr_gray[i]),
                .q     (wr_gray_sync[i])
            );
        end
    endgenerate

    // write side, where both outcomes of the full test come from registers and the valid input only picks one
    assign push           = wr_valid & wr_ready & ~wr_clear;
    assign wr_binary_plus = wr_binary + 4'd1;
    assign wr_gray_plus   = wr_binary_plus ^ {1'b0, wr_binary_plus[3:1]};
    assign rd_gray_full   = {~rd_gray_seen[3:2], rd_gray_seen[1:0]};
    assign full_stay      = wr_gray == rd_gray_full;
    assign full_moved     = wr_gray_plus == rd_gray_full;

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_binary    <= 4'd0;
            wr_gray      <= 4'd0;
            wr_ready     <= 1'b0;
            rd_gray_seen <= 4'd0;
        end else begin
            rd_gray_seen <= rd_gray_sync;
            if (wr_clear) begin
                wr_binary <= 4'd0;
                wr_gray   <= 4'd0;
                wr_ready  <= 1'b0;
            end else begin
                if (push) begin
                    wr_binary <= wr_binary_plus;
                    wr_gray   <= wr_gray_plus;
                end
                wr_ready <= push ? ~full_moved : ~full_stay;
            end
        end
    end

    // the free slot at the write pointer takes the input word on every cycle with room, and a push only
    // moves the pointer on, so that the valid input drives no write enable
    always @(posedge wr_clk) begin
        if (wr_ready) begin
            memory[wr_binary[2:0]] <= wr_data;
        end
    end

    // read side with an output register
    assign empty          = rd_gray == wr_gray_seen;
    assign load           = ~empty & (~rd_valid | rd_ready) & ~rd_clear;
    assign rd_binary_next = rd_binary + {3'b000, load};

    // the slot to read is kept one-hot beside the binary pointer, so that each select bit drives one word's
    // gates rather than a bit of every mux level
    always @(*) begin
        slot_word = {WIDTH{1'b0}};
        for (k = 0; k < 8; k = k + 1) begin
            slot_word = slot_word | (memory[k] & {WIDTH{rd_slot[k]}});
        end
    end

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary    <= 4'd0;
            rd_slot      <= 8'd1;
            rd_gray      <= 4'd0;
            rd_valid     <= 1'b0;
            rd_data      <= {WIDTH{1'b0}};
            wr_gray_seen <= 4'd0;
        end else begin
            wr_gray_seen <= wr_gray_sync;
            if (rd_clear) begin
                rd_binary <= 4'd0;
                rd_slot   <= 8'd1;
                rd_gray   <= 4'd0;
                rd_valid  <= 1'b0;
            end else begin
                rd_binary <= rd_binary_next;
                if (load) begin
                    rd_slot <= {rd_slot[6:0], rd_slot[7]};
                end
                rd_gray   <= rd_binary_next ^ {1'b0, rd_binary_next[3:1]};
                if (load) begin
                    rd_valid <= 1'b1;
                    rd_data  <= slot_word;
                end else if (rd_ready) begin
                    rd_valid <= 1'b0;
                end
            end
        end
    end

endmodule
