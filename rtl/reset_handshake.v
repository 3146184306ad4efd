module reset_handshake (
    input  wire clk_ctrl,
    input  wire ctrl_rst_n,
    input  wire core_request_n,
    input  wire clk_core,
    input  wire core_rst_n,
    output wire ctrl_live,
    output reg  ports_closed,
    output wire core_run
);

    reg  ctrl_ok;
    reg  handshake_done;
    reg  core_idle;
    wire idle_seen;
    wire core_released;

    // control side
    // ctrl_ok rises only after the core side has been seen idle, so a cleared core side
    // is never skipped, however short the control reset was.
    sync_2ff u_idle_sync (
        .clk   (clk_ctrl),
        .rst_n (ctrl_rst_n),
        .d     (core_idle),
        .q     (idle_seen)
    );

    // The core reset pin reaches this side only through this synchronizer. Its output closes
    // the ports without waiting for the handshake, and ports_closed rises at the edge that
    // lowers cmd_ready and sts_valid.
    sync_2ff u_core_request_sync (
        .clk   (clk_ctrl),
        .rst_n (ctrl_rst_n),
        .d     (core_request_n),
        .q     (core_released)
    );

    always @(posedge clk_ctrl or negedge ctrl_rst_n) begin
        if (!ctrl_rst_n) begin
            ctrl_ok        <= 1'b0;
            handshake_done <= 1'b0;
            ports_closed   <= 1'b1;
        end else begin
            ctrl_ok        <= core_released & (ctrl_ok | idle_seen);
            handshake_done <= core_released & ctrl_ok & ~idle_seen;
            ports_closed   <= ~ctrl_live;
        end
    end

    assign ctrl_live = handshake_done & core_released;

    // core side
    sync_2ff u_ok_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (ctrl_ok),
        .q     (core_run)
    );

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_idle <= 1'b1;
        end else begin
            core_idle <= ~core_run;
        end
    end

endmodule
