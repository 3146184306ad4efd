module cmd_parser (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        word_valid,
    input  wire [31:0] word_data,
    output wire        word_ready,
    output reg         item_valid,
    input  wire        item_ready,
    output reg  [2:0]  item_opcode,
    output reg  [3:0]  item_lane,
    output reg  [3:0]  item_reg,
    output reg  [3:0]  item_count,
    output reg  [31:0] item_data,
    output wire        dropped
);

    localparam OP_WRITE  = 4'h1;
    localparam OP_RESCAN = 4'h3;
    localparam OP_GWRITE = 4'h5;
    localparam OP_GREAD  = 4'h6;

    reg        in_packet;
    reg  [2:0] opcode;
    reg  [3:0] lane;
    reg  [3:0] address;
    reg  [3:0] remaining;

    wire [3:0] header_opcode;
    wire [3:0] header_count;
    wire       header_valid;
    wire       header_has_data;
    wire       slot_free;
    wire       take;
    wire       emit;

    // header decode
    assign header_opcode   = word_data[23:20];
    assign header_count    = word_data[11:8];
    assign header_valid    = (word_data[31:24] == 8'hA5)
                           & (word_data[7:0] == 8'h00)
                           & (header_opcode != 4'h0)
                           & (header_opcode <= OP_GREAD)
                           & ~((header_opcode == OP_RESCAN) & (header_count != 4'h0));
    assign header_has_data = (header_opcode == OP_WRITE)
                           | (header_opcode == OP_RESCAN)
                           | (header_opcode == OP_GWRITE);

    // handshake
    // A malformed header is dropped whatever the executor does, so junk never waits
    // behind a stalled command.
    assign slot_free  = ~item_valid | item_ready;
    assign word_ready = in_packet ? slot_free : (~header_valid | header_has_data | slot_free);
    assign take       = word_valid & word_ready & ~clear;
    assign emit       = take & (in_packet | (header_valid & ~header_has_data));
    assign dropped    = take & ~in_packet & ~header_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_packet   <= 1'b0;
            opcode      <= 3'd0;
            lane        <= 4'd0;
            address     <= 4'd0;
            remaining   <= 4'd0;
            item_valid  <= 1'b0;
            item_opcode <= 3'd0;
            item_lane   <= 4'd0;
            item_reg    <= 4'd0;
            item_count  <= 4'd0;
            item_data   <= 32'd0;
        end else if (clear) begin
            in_packet  <= 1'b0;
            item_valid <= 1'b0;
        end else begin
            if (item_valid & item_ready) begin
                item_valid <= 1'b0;
            end

            // data word of a write or rescan
            if (take & in_packet) begin
                item_valid  <= 1'b1;
                item_opcode <= opcode;
                item_lane   <= lane;
                item_reg    <= address;
                item_count  <= remaining;
                item_data   <= word_data;
                address     <= address + 4'd1;
                remaining   <= remaining - 4'd1;
                if (remaining == 4'd0) begin
                    in_packet <= 1'b0;
                end
            end

            // header
            if (take & ~in_packet & header_valid) begin
                if (header_has_data) begin
                    in_packet <= 1'b1;
                    opcode    <= header_opcode[2:0];
                    lane      <= word_data[19:16];
                    address   <= word_data[15:12];
                    remaining <= header_count;
                end else if (emit) begin
                    item_valid  <= 1'b1;
                    item_opcode <= header_opcode[2:0];
                    item_lane   <= word_data[19:16];
                    item_reg    <= word_data[15:12];
                    item_count  <= header_count;
                    item_data   <= 32'd0;
                end
            end
        end
    end

endmodule
