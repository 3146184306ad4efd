module cfg_arbiter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         seed_valid,
    input  wire [3:0]   seed_lane,
    input  wire [26:0]  seed_period,
    output wire         seed_ready,
    input  wire         exec_request,
    input  wire         exec_enable,
    input  wire         exec_write,
    input  wire [3:0]   exec_lane,
    input  wire [3:0]   exec_addr,
    input  wire [31:0]  exec_wdata,
    output wire         exec_grant,
    output reg  [3:0]   cfg_valid,
    output reg  [3:0]   cfg_write,
    output reg  [7:0]   cfg_lane,
    output reg  [15:0]  cfg_addr,
    output reg  [127:0] cfg_wdata,
    input  wire [3:0]   cfg_rvalid,
    input  wire [127:0] cfg_rdata,
    output wire         response_valid,
    output wire [31:0]  response_data,
    output reg  [15:0]  lane_enable,
    output reg  [47:0]  lane_shift
);

    localparam REG_CTRL      = 4'd0;
    localparam REG_BIN_SHIFT = 4'd1;
    localparam REG_PERIOD    = 4'd3;

    wire        issue;
    wire        write;
    wire [3:0]  lane;
    wire [3:0]  addr;
    wire [31:0] wdata;

    reg  [3:0]  rvalid_held;
    integer     shadow;
    reg  [31:0] rdata_held [0:3];

    // the engine's seed writes win, one request a cycle
    assign seed_ready = seed_valid;
    assign exec_grant = exec_request & exec_enable & ~seed_valid;
    assign issue      = seed_valid | exec_grant;
    assign write      = seed_valid | exec_write;
    assign lane       = seed_valid ? seed_lane : exec_lane;
    assign addr       = seed_valid ? REG_PERIOD : exec_addr;
    assign wdata      = seed_valid ? {5'd0, seed_period} : exec_wdata;

    // partition ports, one register set per partition
    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : gen_port
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    cfg_valid[q]           <= 1'b0;
                    cfg_write[q]           <= 1'b0;
                    cfg_lane[2*q+1:2*q]    <= 2'd0;
                    cfg_addr[4*q+3:4*q]    <= 4'd0;
                    cfg_wdata[32*q+31:32*q] <= 32'd0;
                end else begin
                    cfg_valid[q] <= issue & (lane[3:2] == q);
                    if (issue & (lane[3:2] == q)) begin
                        cfg_write[q]            <= write;
                        cfg_lane[2*q+1:2*q]     <= lane[1:0];
                        cfg_addr[4*q+3:4*q]     <= addr;
                        cfg_wdata[32*q+31:32*q] <= wdata;
                    end
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    rvalid_held[q] <= 1'b0;
                end else begin
                    rvalid_held[q] <= cfg_rvalid[q];
                end
            end

            always @(posedge clk) begin
                if (cfg_rvalid[q]) begin
                    rdata_held[q] <= cfg_rdata[32*q+31:32*q];
                end
            end
        end
    endgenerate

    // only the executor reads, one read at a time, so at most one response is held
    assign response_valid = |rvalid_held;
    assign response_data  = ({32{rvalid_held[0]}} & rdata_held[0])
                          | ({32{rvalid_held[1]}} & rdata_held[1])
                          | ({32{rvalid_held[2]}} & rdata_held[2])
                          | ({32{rvalid_held[3]}} & rdata_held[3]);

    // enable and bin shift shadows, from every granted write
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_enable <= 16'd0;
            lane_shift  <= 48'd0;
        end else if (issue & write) begin
            for (shadow = 0; shadow < 16; shadow = shadow + 1) begin
                if (lane == shadow && addr == REG_CTRL) begin
                    lane_enable[shadow] <= wdata[0];
                end
                if (lane == shadow && addr == REG_BIN_SHIFT) begin
                    lane_shift[3*shadow +: 3] <= wdata[2:0];
                end
            end
        end
    end

endmodule
