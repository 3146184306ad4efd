module cmd_exec (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        item_valid,
    output wire        item_ready,
    input  wire [2:0]  item_opcode,
    input  wire [3:0]  item_lane,
    input  wire [3:0]  item_reg,
    input  wire [3:0]  item_count,
    input  wire [31:0] item_data,
    output reg         cfg_request,
    output reg         cfg_write,
    output reg  [3:0]  cfg_lane,
    output reg  [3:0]  address,
    output reg  [31:0] write_data,
    input  wire        cfg_grant,
    input  wire        response_valid,
    input  wire [31:0] response_data,
    output reg         top_write,
    input  wire [31:0] top_rdata,
    output reg         rescan_start,
    output reg  [15:0] rescan_mask,
    input  wire        rescan_busy,
    input  wire [31:0] status_word,
    output reg         packet_request,
    output reg  [3:0]  packet_type,
    output reg  [3:0]  packet_lane,
    output reg  [3:0]  packet_reg,
    output reg  [3:0]  packet_count,
    input  wire        packet_grant,
    output reg         word_valid,
    output reg  [31:0] word_data,
    input  wire        word_ready
);

    localparam OP_WRITE  = 3'd1;
    localparam OP_READ   = 3'd2;
    localparam OP_RESCAN = 3'd3;
    localparam OP_STATUS = 3'd4;
    localparam OP_GWRITE = 3'd5;
    localparam OP_GREAD  = 3'd6;

    localparam TYPE_READ_DATA = 4'h1;
    localparam TYPE_STATUS    = 4'h3;

    localparam IDLE        = 3'd0;
    localparam CFG_WRITE   = 3'd1;
    localparam PACKET_WAIT = 3'd2;
    localparam READ_ISSUE  = 3'd3;
    localparam READ_WAIT   = 3'd4;
    localparam TOP_READ    = 3'd5;
    localparam PUSH        = 3'd6;
    localparam RESCAN_WAIT = 3'd7;

    reg  [2:0] state;
    reg  [2:0] opcode;
    reg  [3:0] remaining;

    assign item_ready = (state == IDLE) & ~clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            opcode         <= 3'd0;
            remaining      <= 4'd0;
            cfg_request    <= 1'b0;
            cfg_write      <= 1'b0;
            cfg_lane       <= 4'd0;
            address        <= 4'd0;
            write_data     <= 32'd0;
            top_write      <= 1'b0;
            rescan_start   <= 1'b0;
            rescan_mask    <= 16'd0;
            packet_request <= 1'b0;
            packet_type    <= 4'd0;
            packet_lane    <= 4'd0;
            packet_reg     <= 4'd0;
            packet_count   <= 4'd0;
            word_valid     <= 1'b0;
            word_data      <= 32'd0;
        end else if (clear) begin
            state          <= IDLE;
            cfg_request    <= 1'b0;
            top_write      <= 1'b0;
            rescan_start   <= 1'b0;
            packet_request <= 1'b0;
            word_valid     <= 1'b0;
        end else begin
            top_write    <= 1'b0;
            rescan_start <= 1'b0;

            case (state)
                IDLE: begin
                    if (item_valid) begin
                        opcode     <= item_opcode;
                        cfg_lane   <= item_lane;
                        address    <= item_reg;
                        remaining  <= item_count;
                        write_data <= item_data;
                        case (item_opcode)
                            OP_WRITE: begin
                                cfg_request <= 1'b1;
                                cfg_write   <= 1'b1;
                                state       <= CFG_WRITE;
                            end
                            OP_GWRITE: begin
                                top_write <= 1'b1;
                            end
                            OP_RESCAN: begin
                                rescan_mask <= item_data[15:0];
                                state       <= RESCAN_WAIT;
                            end
                            OP_STATUS: begin
                                packet_request <= 1'b1;
                                packet_type    <= TYPE_STATUS;
                                packet_lane    <= 4'd0;
                                packet_reg     <= 4'd0;
                                packet_count   <= 4'd0;
                                remaining      <= 4'd0;
                                state          <= PACKET_WAIT;
                            end
                            default: begin
                                packet_request <= 1'b1;
                                packet_type    <= TYPE_READ_DATA;
                                packet_lane    <= (item_opcode == OP_READ) ? item_lane : 4'd0;
                                packet_reg     <= item_reg;
                                packet_count   <= item_count;
                                state          <= PACKET_WAIT;
                            end
                        endcase
                    end
                end

                CFG_WRITE: begin
                    if (cfg_grant) begin
                        cfg_request <= 1'b0;
                        state       <= IDLE;
                    end
                end

                // the packer has queued the header, data words follow
                PACKET_WAIT: begin
                    if (packet_grant) begin
                        packet_request <= 1'b0;
                        if (opcode == OP_STATUS) begin
                            word_valid <= 1'b1;
                            word_data  <= status_word;
                            state      <= PUSH;
                        end else if (opcode == OP_GREAD) begin
                            state <= TOP_READ;
                        end else begin
                            cfg_request <= 1'b1;
                            cfg_write   <= 1'b0;
                            state       <= READ_ISSUE;
                        end
                    end
                end

                READ_ISSUE: begin
                    if (cfg_grant) begin
                        cfg_request <= 1'b0;
                        state       <= READ_WAIT;
                    end
                end

                READ_WAIT: begin
                    if (response_valid) begin
                        word_valid <= 1'b1;
                        word_data  <= response_data;
                        state      <= PUSH;
                    end
                end

                TOP_READ: begin
                    word_valid <= 1'b1;
                    word_data  <= top_rdata;
                    state      <= PUSH;
                end

                PUSH: begin
                    if (word_ready) begin
                        word_valid <= 1'b0;
                        if (remaining == 4'd0) begin
                            state <= IDLE;
                        end else begin
                            remaining <= remaining - 4'd1;
                            address   <= address + 4'd1;
                            if (opcode == OP_GREAD) begin
                                state <= TOP_READ;
                            end else begin
                                cfg_request <= 1'b1;
                                state       <= READ_ISSUE;
                            end
                        end
                    end
                end

                default: begin
                    if (~rescan_busy) begin
                        rescan_start <= 1'b1;
                        state        <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
