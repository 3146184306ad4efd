module search_sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [15:0] lane_mask,
    input  wire [15:0] lane_enable,
    input  wire [47:0] lane_shift,
    input  wire        fill_done,
    input  wire        estimate_idle,
    input  wire        release_valid,
    input  wire [3:0]  release_lane,
    input  wire        release_seeded,
    output reg         busy,
    output reg         done,
    output reg  [15:0] seeded,
    output reg  [15:0] no_estimate,
    output reg  [15:0] hs_freeze,
    output reg  [3:0]  hs_read,
    output reg  [1:0]  hs_lane,
    output reg  [7:0]  hs_addr,
    output reg         fill_start,
    output reg  [3:0]  fill_lane,
    output reg  [2:0]  fill_shift,
    output reg         handoff
);

    localparam IDLE = 3'd0;
    localparam SELECT = 3'd1;
    localparam WAIT = 3'd2;
    localparam READ = 3'd3;
    localparam FINISH = 3'd4;

    // cycles from raising hs_freeze to the first hs_read of that lane
    // the drain count starts one cycle after the freeze and the read leaves two cycles after it ends
    localparam [2:0] FREEZE_DRAIN = 3'd6;

    reg  [2:0]  state;
    reg  [15:0] remaining;
    reg         next_valid;
    reg  [3:0]  next_lane;
    reg         filling;
    reg  [2:0]  drain;
    reg  [7:0]  address;
    reg  [3:0]  lowest;
    integer     i;

    always @(*) begin
        lowest = 4'd0;
        for (i = 15; i >= 0; i = i - 1) begin
            if (remaining[i]) begin
                lowest = i[3:0];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b0;
            seeded <= 16'd0;
            no_estimate <= 16'd0;
            hs_freeze <= 16'd0;
            hs_read <= 4'd0;
            hs_lane <= 2'd0;
            hs_addr <= 8'd0;
            fill_start <= 1'b0;
            fill_lane <= 4'd0;
            fill_shift <= 3'd0;
            handoff <= 1'b0;
            remaining <= 16'd0;
            next_valid <= 1'b0;
            next_lane <= 4'd0;
            filling <= 1'b0;
            drain <= 3'd0;
            address <= 8'd0;
        end else begin
            done <= 1'b0;
            hs_read <= 4'd0;
            fill_start <= 1'b0;
            handoff <= 1'b0;

            if (drain != 3'd0) begin
                drain <= drain - 3'd1;
            end

            // a lane is released once its estimate is decided
            if (release_valid) begin
                hs_freeze[release_lane] <= 1'b0;
                if (release_seeded) begin
                    seeded[release_lane] <= 1'b1;
                end else begin
                    no_estimate[release_lane] <= 1'b1;
                end
            end

            case (state)
                IDLE: begin
                    if (start) begin
                        busy <= 1'b1;
                        seeded <= 16'd0;
                        no_estimate <= 16'd0;
                        remaining <= lane_mask;
                        state <= SELECT;
                    end
                end

                // next lane of the mask, disabled lanes are dropped one a cycle
                SELECT: begin
                    if (remaining == 16'd0) begin
                        next_valid <= 1'b0;
                        state <= WAIT;
                    end else begin
                        remaining[lowest] <= 1'b0;
                        if (lane_enable[lowest]) begin
                            next_valid <= 1'b1;
                            next_lane <= lowest;
                            hs_freeze[lowest] <= 1'b1;
                            drain <= FREEZE_DRAIN - 3'd2;
                            state <= WAIT;
                        end
                    end
                end

                // hand the filled bank to the estimate unit, then read the next lane
                WAIT: begin
                    if (filling) begin
                        if (fill_done && estimate_idle) begin
                            handoff <= 1'b1;
                            filling <= 1'b0;
                        end
                    end else if (!next_valid) begin
                        state <= FINISH;
                    end else if (drain == 3'd0) begin
                        fill_start <= 1'b1;
                        fill_lane <= next_lane;
                        fill_shift <= lane_shift[3 * next_lane +: 3];
                        filling <= 1'b1;
                        address <= 8'd0;
                        state <= READ;
                    end
                end

                READ: begin
                    hs_read[fill_lane[3:2]] <= 1'b1;
                    hs_lane <= fill_lane[1:0];
                    hs_addr <= address;
                    address <= address + 8'd1;
                    if (address == 8'd255) begin
                        state <= SELECT;
                    end
                end

                FINISH: begin
                    if (estimate_idle && !handoff) begin
                        busy <= 1'b0;
                        done <= 1'b1;
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
