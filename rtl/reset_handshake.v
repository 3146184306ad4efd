module reset_handshake (
    input  wire clk_ctrl,
    input  wire ctrl_rst_n,
    input  wire core_request_n,
    input  wire clk_core,
    input  wire core_rst_n,
    output wire ctrl_live,
    output reg  core_masked,
    output wire core_run
);

    reg  ctrl_ok;
    reg  mask_settled;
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
    // the ports and lowers core_masked at the same edge, so the pin then resets the core.
    sync_2ff u_core_request_sync (
        .clk   (clk_ctrl),
        .rst_n (ctrl_rst_n),
        .d     (core_request_n),
        .q     (core_released)
    );

    // core_masked hides the pin from the core reset synchronizer. The ports open two edges
    // after it rises, when core_released shows the pin as it was at that edge. A pin that fell
    // just before the mask rose, and gave the core a short reset pulse, therefore keeps the
    // ports closed until the mask falls again and the core is reset in full.
    always @(posedge clk_ctrl or negedge ctrl_rst_n) begin
        if (!ctrl_rst_n) begin
            ctrl_ok      <= 1'b0;
            core_masked  <= 1'b0;
            mask_settled <= 1'b0;
        end else begin
            ctrl_ok      <= core_released & (ctrl_ok | idle_seen);
            core_masked  <= core_released & ctrl_ok & ~idle_seen;
            mask_settled <= core_masked;
        end
    end

    assign ctrl_live = core_masked & mask_settled & core_released;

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
