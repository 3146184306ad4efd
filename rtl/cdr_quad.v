module cdr_quad #(
    parameter EDGE_SLOTS = 2
) (
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire [63:0] smp_data,
    output reg  [15:0] rec_bits,
    output reg  [11:0] rec_count,
    output reg  [3:0]  rec_lock,
    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire [1:0]  cfg_lane,
    input  wire [3:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output reg         cfg_rvalid,
    output reg  [31:0] cfg_rdata,
    input  wire [3:0]  hs_freeze,
    input  wire        hs_read,
    input  wire [1:0]  hs_lane,
    input  wire [7:0]  hs_addr,
    output reg         hs_valid,
    output reg  [15:0] hs_data,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    reg  [1:0]  reset_pipe;
    wire        lane_rst_n;

    reg         cfg_valid_in;
    reg         cfg_write_in;
    reg  [1:0]  cfg_lane_in;
    reg  [3:0]  cfg_addr_in;
    reg  [31:0] cfg_wdata_in;
    reg  [3:0]  hs_freeze_in;
    reg         hs_read_in;
    reg  [1:0]  hs_lane_in;
    reg  [7:0]  hs_addr_in;
    reg  [2:0]  hs_pending;

    wire [3:0]  lane_rvalid;
    wire [127:0] lane_rdata;
    wire [63:0] lane_hs_data;
    wire [15:0] lane_bits;
    wire [11:0] lane_count;
    wire [3:0]  lane_lock;

    // scan chains are stitched by the flow
    assign scan_out = 8'd0;

    // local reset pipeline, bypassed in test mode so that shifting cannot reset the lanes
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            reset_pipe <= 2'b00;
        end else begin
            reset_pipe <= {reset_pipe[0], 1'b1};
        end
    end

    assign lane_rst_n = test_mode ? rst_n : reset_pipe[1];

    // port registers at the east edge
    always @(posedge clk_core or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            cfg_valid_in <= 1'b0;
            cfg_write_in <= 1'b0;
            cfg_lane_in <= 2'd0;
            cfg_addr_in <= 4'd0;
            cfg_wdata_in <= 32'd0;
            hs_freeze_in <= 4'd0;
            hs_read_in <= 1'b0;
            hs_lane_in <= 2'd0;
            hs_addr_in <= 8'd0;
        end else begin
            cfg_valid_in <= cfg_valid;
            cfg_write_in <= cfg_write;
            cfg_lane_in <= cfg_lane;
            cfg_addr_in <= cfg_addr;
            cfg_wdata_in <= cfg_wdata;
            hs_freeze_in <= hs_freeze;
            hs_read_in <= hs_read;
            hs_lane_in <= hs_lane;
            hs_addr_in <= hs_addr;
        end
    end

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_lane
            cdr_lane #(
                .EDGE_SLOTS (EDGE_SLOTS)
            ) u_lane (
                .clk         (clk_core),
                .rst_n       (lane_rst_n),
                .scan_en     (scan_en),
                .sample      (smp_data[16*n +: 16]),
                .cfg_request (cfg_valid_in && cfg_lane_in == n),
                .cfg_write   (cfg_write_in),
                .cfg_addr    (cfg_addr_in),
                .cfg_wdata   (cfg_wdata_in),
                .cfg_rvalid  (lane_rvalid[n]),
                .cfg_rdata   (lane_rdata[32*n +: 32]),
                .hs_freeze   (hs_freeze_in[n]),
                .hs_read     (hs_read_in && hs_lane_in == n && hs_freeze_in[n]),
                .hs_addr     (hs_addr_in),
                .hs_data     (lane_hs_data[16*n +: 16]),
                .rec_bits    (lane_bits[4*n +: 4]),
                .rec_count   (lane_count[3*n +: 3]),
                .rec_lock    (lane_lock[n])
            );
        end
    endgenerate

    // every read is answered, also for a lane that is not frozen, so the valid runs beside the lanes
    always @(posedge clk_core or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            hs_pending <= 3'd0;
        end else begin
            hs_pending <= {hs_pending[1:0], hs_read_in};
        end
    end

    // output registers at the east edge
    always @(posedge clk_core or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            cfg_rvalid <= 1'b0;
            cfg_rdata <= 32'd0;
            hs_valid <= 1'b0;
            hs_data <= 16'd0;
            rec_bits <= 16'd0;
            rec_count <= 12'd0;
            rec_lock <= 4'd0;
        end else begin
            cfg_rvalid <= |lane_rvalid;
            cfg_rdata <= lane_rdata[31:0] | lane_rdata[63:32] | lane_rdata[95:64] | lane_rdata[127:96];
            hs_valid <= hs_pending[2];
            hs_data <= lane_hs_data[15:0] | lane_hs_data[31:16] | lane_hs_data[47:32] | lane_hs_data[63:48];
            rec_bits <= lane_bits;
            rec_count <= lane_count;
            rec_lock <= lane_lock;
        end
    end

endmodule
