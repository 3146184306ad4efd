module lane_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        request,
    input  wire        request_write,
    input  wire [3:0]  request_addr,
    input  wire [31:0] request_data,
    output reg         read_valid,
    output reg  [31:0] read_data,
    output reg         enable,
    output wire        enable_next,
    output reg         start,
    output reg  [2:0]  bin_shift,
    output reg  [3:0]  gain_proportional,
    output reg  [3:0]  gain_integral,
    output reg  [3:0]  limit_scale,
    output reg  [15:0] lock_threshold,
    output reg  [15:0] lock_timeout,
    output wire        clear_request,
    output wire        period_write,
    output wire [26:0] period_value,
    input  wire [26:0] period,
    input  wire [27:0] phase,
    input  wire        lock,
    input  wire        saturated,
    input  wire        clearing,
    input  wire        align,
    input  wire [2:0]  limit_event
);

    localparam [3:0] ADDR_CTRL = 4'd0;
    localparam [3:0] ADDR_BIN_SHIFT = 4'd1;
    localparam [3:0] ADDR_LOOP_GAIN = 4'd2;
    localparam [3:0] ADDR_PERIOD = 4'd3;
    localparam [3:0] ADDR_PHASE = 4'd4;
    localparam [3:0] ADDR_LOCK_THRESHOLD = 4'd5;
    localparam [3:0] ADDR_LOCK_TIMEOUT = 4'd6;
    localparam [3:0] ADDR_STATUS = 4'd7;
    localparam [3:0] ADDR_LIMITS = 4'd8;

    reg         held_valid;
    reg         held_write;
    reg  [3:0]  held_addr;
    reg  [31:0] held_data;
    reg         held_period;
    reg         held_small;
    reg  [15:0] limit_count;
    reg  [2:0]  limit_seen;
    wire        write;
    reg  [31:0] selected;

    // request register at the lane end of the bus
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            held_write <= 1'b0;
            held_addr <= 4'd0;
            held_data <= 32'd0;
            held_period <= 1'b0;
            held_small <= 1'b0;
        end else begin
            held_valid <= request;
            held_write <= request_write;
            held_addr <= request_addr;
            held_data <= request_data;
            held_period <= request && request_write && request_addr == ADDR_PERIOD;
            held_small <= request_data[26:14] == 13'd0;
        end
    end

    assign write = held_valid && held_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            bin_shift <= 3'd0;
            gain_proportional <= 4'd3;
            gain_integral <= 4'd10;
            limit_scale <= 4'b1000;
            lock_threshold <= 16'h0800;
            lock_timeout <= 16'd64;
        end else if (write) begin
            case (held_addr)
                ADDR_CTRL: begin
                    enable <= held_data[0];
                end
                ADDR_BIN_SHIFT: begin
                    bin_shift <= held_data[2:0];
                end
                ADDR_LOOP_GAIN: begin
                    gain_proportional <= held_data[3:0];
                    gain_integral <= held_data[11:8];
                    limit_scale <= {held_data[3:0] == 4'd3, held_data[3:0] == 4'd2, held_data[3:0] == 4'd1, held_data[3:0] == 4'd0};
                end
                ADDR_LOCK_THRESHOLD: begin
                    lock_threshold <= held_data[15:0];
                end
                ADDR_LOCK_TIMEOUT: begin
                    lock_timeout <= held_data[15:0];
                end
                default: begin
                end
            endcase
        end
    end

    assign enable_next = (write && held_addr == ADDR_CTRL) ? held_data[0] : enable;

    // start is high in the first cycle of a rising enable, ending with the first gated edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start <= 1'b0;
        end else begin
            start <= write && held_addr == ADDR_CTRL && held_data[0] && !enable;
        end
    end

    assign clear_request = write && ((held_addr == ADDR_CTRL && held_data[1]) || held_addr == ADDR_BIN_SHIFT);
    // a period write is decoded a cycle early, and values below 4.0 load 4.0
    assign period_write = held_period;
    assign period_value = held_small ? 27'd16384 : held_data[26:0];

    // limited words are counted one cycle late, off the loop update path
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            limit_seen <= 3'd0;
        end else begin
            limit_seen <= limit_event;
        end
    end

    // a write clears the count, and wins over a limited word in the same cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            limit_count <= 16'd0;
        end else if (write && held_addr == ADDR_LIMITS) begin
            limit_count <= 16'd0;
        end else if (limit_seen != 3'd0 && limit_count != 16'hffff) begin
            limit_count <= limit_count + 16'd1;
        end
    end

    always @(*) begin
        case (held_addr)
            ADDR_CTRL: selected = {30'd0, clearing, enable};
            ADDR_BIN_SHIFT: selected = {29'd0, bin_shift};
            ADDR_LOOP_GAIN: selected = {20'd0, gain_integral, 4'd0, gain_proportional};
            ADDR_PERIOD: selected = {5'd0, period};
            ADDR_PHASE: selected = {4'd0, phase};
            ADDR_LOCK_THRESHOLD: selected = {16'd0, lock_threshold};
            ADDR_LOCK_TIMEOUT: selected = {16'd0, lock_timeout};
            ADDR_STATUS: selected = {27'd0, enable, align, clearing, saturated, lock};
            ADDR_LIMITS: selected = {16'd0, limit_count};
            default: selected = 32'd0;
        endcase
    end

    always @(*) begin
        read_valid = held_valid && !held_write;
        read_data = read_valid ? selected : 32'd0;
    end

endmodule
