module hornby_cdr (
    input  wire         clk_core,
    input  wire         clk_ctrl,
    input  wire         rst_core_n,
    input  wire         rst_ctrl_n,
    input  wire [255:0] smp_data,
    output wire [63:0]  rec_bits,
    output wire [47:0]  rec_count,
    output wire [15:0]  rec_lock,
    input  wire [31:0]  cmd_data,
    input  wire         cmd_valid,
    output wire         cmd_ready,
    output wire [31:0]  sts_data,
    output wire         sts_valid,
    input  wire         sts_ready,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [35:0]  scan_in,
    output wire [35:0]  scan_out
);

    wire         core_rst_n;
    wire         ctrl_rst_n;
    wire         core_run;
    wire         ctrl_live;
    wire         core_masked;
    wire         core_reset_in_n;

    wire [31:0]  command_word;
    wire         command_valid;
    wire         command_ready;
    wire         item_valid;
    wire         item_ready;
    wire [2:0]   item_opcode;
    wire [3:0]   item_lane;
    wire [3:0]   item_reg;
    wire [3:0]   item_count;
    wire [31:0]  item_data;
    wire         dropped;

    wire         exec_request;
    wire         exec_write;
    wire [3:0]   exec_lane;
    wire [3:0]   exec_address;
    wire [31:0]  exec_wdata;
    wire         exec_grant;
    wire         response_valid;
    wire [31:0]  response_data;
    wire         top_write;
    wire [31:0]  top_rdata;
    wire         rescan_start;
    wire [15:0]  rescan_mask;
    wire         rescan_busy;
    wire [31:0]  status_word;

    wire         packet_request;
    wire [3:0]   packet_type;
    wire [3:0]   packet_lane;
    wire [3:0]   packet_reg;
    wire [3:0]   packet_count;
    wire         packet_grant;
    wire         word_valid;
    wire [31:0]  word_data;
    wire         word_ready;
    wire         done_pending;
    wire         done_taken;
    wire         done_owed;
    wire [31:0]  owed_result;
    wire         done_sent;
    wire [31:0]  rescan_result;
    wire         status_valid;
    wire [31:0]  status_data;
    wire         status_last;
    wire         status_ready;
    wire         done_word_at_port;
    wire         sent_rst_n;
    reg          sent_toggle;
    wire         sent_toggle_seen;
    reg          sent_toggle_held;

    wire [15:0]  threshold;
    wire [19:0]  min_count;
    wire [11:0]  tolerance;
    wire [15:0]  lane_enable;
    wire [47:0]  lane_shift;
    wire         search_busy;
    wire         search_done;
    wire [15:0]  seeded;
    wire [15:0]  no_estimate;
    wire         seed_valid;
    wire [3:0]   seed_lane;
    wire [26:0]  seed_period;
    wire         seed_ready;

    wire [3:0]   cfg_valid;
    wire [3:0]   cfg_write;
    wire [7:0]   cfg_lane;
    wire [15:0]  cfg_addr;
    wire [127:0] cfg_wdata;
    wire [3:0]   cfg_rvalid;
    wire [127:0] cfg_rdata;
    wire [15:0]  hs_freeze;
    wire [3:0]   hs_read;
    wire [1:0]   hs_lane;
    wire [7:0]   hs_addr;
    wire [3:0]   hs_valid;
    wire [63:0]  hs_data;
    reg  [3:0]   hs_valid_held;
    reg  [63:0]  hs_data_held;

    // the flow stitches the top's own chains
    assign scan_out[35:32] = 4'd0;

    // resets
    // rst_core_n reaches the control side only through a synchronizer there, which lowers
    // cmd_ready and sts_valid and core_masked at the same clk_ctrl edge. Only then is the core
    // domain reset, so clk_ctrl must run for rst_core_n to take effect while rst_ctrl_n is high.
    // While rst_ctrl_n is low the mask is 0 and a core reset acts at once, and test_mode bypasses
    // the mask so that the pin drives the reset. The control reset reaches the core side only
    // as the synchronous clear below (core_run low).
    assign core_reset_in_n = rst_core_n | (core_masked & ~test_mode);

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (core_reset_in_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_ctrl_reset (
        .clk       (clk_ctrl),
        .rst_in_n  (rst_ctrl_n),
        .test_mode (test_mode),
        .rst_out_n (ctrl_rst_n)
    );

    reset_handshake u_handshake (
        .clk_ctrl       (clk_ctrl),
        .ctrl_rst_n     (ctrl_rst_n),
        .core_request_n (rst_core_n),
        .clk_core       (clk_core),
        .core_rst_n     (core_rst_n),
        .ctrl_live      (ctrl_live),
        .core_masked    (core_masked),
        .core_run       (core_run)
    );

    // command stream
    async_fifo u_cmd_fifo (
        .wr_clk   (clk_ctrl),
        .wr_rst_n (ctrl_rst_n),
        .wr_clear (~ctrl_live),
        .wr_valid (cmd_valid),
        .wr_ready (cmd_ready),
        .wr_data  (cmd_data),
        .rd_clk   (clk_core),
        .rd_rst_n (core_rst_n),
        .rd_clear (~core_run),
        .rd_valid (command_valid),
        .rd_ready (command_ready),
        .rd_data  (command_word)
    );

    cmd_parser u_parser (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .clear       (~core_run),
        .word_valid  (command_valid),
        .word_data   (command_word),
        .word_ready  (command_ready),
        .item_valid  (item_valid),
        .item_ready  (item_ready),
        .item_opcode (item_opcode),
        .item_lane   (item_lane),
        .item_reg    (item_reg),
        .item_count  (item_count),
        .item_data   (item_data),
        .dropped     (dropped)
    );

    cmd_exec u_exec (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .clear          (~core_run),
        .item_valid     (item_valid),
        .item_ready     (item_ready),
        .item_opcode    (item_opcode),
        .item_lane      (item_lane),
        .item_reg       (item_reg),
        .item_count     (item_count),
        .item_data      (item_data),
        .cfg_request    (exec_request),
        .cfg_write      (exec_write),
        .cfg_lane       (exec_lane),
        .address        (exec_address),
        .write_data     (exec_wdata),
        .cfg_grant      (exec_grant),
        .response_valid (response_valid),
        .response_data  (response_data),
        .top_write      (top_write),
        .top_rdata      (top_rdata),
        .rescan_start   (rescan_start),
        .rescan_mask    (rescan_mask),
        .rescan_busy    (rescan_busy),
        .status_word    (status_word),
        .packet_request (packet_request),
        .packet_type    (packet_type),
        .packet_lane    (packet_lane),
        .packet_reg     (packet_reg),
        .packet_count   (packet_count),
        .packet_grant   (packet_grant),
        .word_valid     (word_valid),
        .word_data      (word_data),
        .word_ready     (word_ready)
    );

    top_regs u_regs (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .write         (top_write),
        .address       (exec_address),
        .write_data    (exec_wdata[19:0]),
        .read_data     (top_rdata),
        .dropped       (dropped),
        .rescan_start  (rescan_start),
        .search_busy   (search_busy),
        .search_done   (search_done),
        .seeded        (seeded),
        .no_estimate   (no_estimate),
        .done_taken    (done_taken),
        .done_sent     (done_sent),
        .lane_lock     (rec_lock),
        .rescan_busy   (rescan_busy),
        .done_pending  (done_pending),
        .done_owed     (done_owed),
        .owed_result   (owed_result),
        .rescan_result (rescan_result),
        .status_word   (status_word),
        .threshold     (threshold),
        .min_count     (min_count),
        .tolerance     (tolerance)
    );

    // status stream
    sts_packer u_packer (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .clear          (~core_run),
        .done_pending   (done_pending),
        .done_word      (rescan_result),
        .done_owed      (done_owed),
        .owed_word      (owed_result),
        .done_taken     (done_taken),
        .packet_request (packet_request),
        .packet_type    (packet_type),
        .packet_lane    (packet_lane),
        .packet_reg     (packet_reg),
        .packet_count   (packet_count),
        .packet_grant   (packet_grant),
        .word_valid     (word_valid),
        .word_data      (word_data),
        .word_ready     (word_ready),
        .fifo_valid     (status_valid),
        .fifo_data      (status_data),
        .fifo_last      (status_last),
        .fifo_ready     (status_ready)
    );

    // the extra bit marks the data word of a RESCAN_DONE
    async_fifo #(
        .WIDTH (33)
    ) u_sts_fifo (
        .wr_clk   (clk_core),
        .wr_rst_n (core_rst_n),
        .wr_clear (~core_run),
        .wr_valid (status_valid),
        .wr_ready (status_ready),
        .wr_data  ({status_last, status_data}),
        .rd_clk   (clk_ctrl),
        .rd_rst_n (ctrl_rst_n),
        .rd_clear (~ctrl_live),
        .rd_valid (sts_valid),
        .rd_ready (sts_ready),
        .rd_data  ({done_word_at_port, sts_data})
    );

    // RESCAN_DONE departures
    // the toggle flips when a RESCAN_DONE data word leaves sts_data and is reset by the core reset
    // alone. A departure just before a control reset therefore still reaches the core side, and
    // the word is not sent again.
    reset_sync u_sent_reset (
        .clk       (clk_ctrl),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (sent_rst_n)
    );

    always @(posedge clk_ctrl or negedge sent_rst_n) begin
        if (!sent_rst_n) begin
            sent_toggle <= 1'b0;
        end else if (sts_valid & sts_ready & done_word_at_port) begin
            sent_toggle <= ~sent_toggle;
        end
    end

    sync_2ff u_sent_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (sent_toggle),
        .q     (sent_toggle_seen)
    );

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sent_toggle_held <= 1'b0;
        end else begin
            sent_toggle_held <= sent_toggle_seen;
        end
    end

    assign done_sent = sent_toggle_seen ^ sent_toggle_held;

    // lane configuration bus
    cfg_arbiter u_arbiter (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .seed_valid     (seed_valid),
        .seed_lane      (seed_lane),
        .seed_period    (seed_period),
        .seed_ready     (seed_ready),
        .exec_request   (exec_request),
        .exec_enable    (core_run),
        .exec_write     (exec_write),
        .exec_lane      (exec_lane),
        .exec_addr      (exec_address),
        .exec_wdata     (exec_wdata),
        .exec_grant     (exec_grant),
        .cfg_valid      (cfg_valid),
        .cfg_write      (cfg_write),
        .cfg_lane       (cfg_lane),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_rvalid     (cfg_rvalid),
        .cfg_rdata      (cfg_rdata),
        .response_valid (response_valid),
        .response_data  (response_data),
        .lane_enable    (lane_enable),
        .lane_shift     (lane_shift)
    );

    // histogram read data, registered once before the engine
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            hs_valid_held <= 4'd0;
        end else begin
            hs_valid_held <= hs_valid;
        end
    end

    always @(posedge clk_core) begin
        hs_data_held <= hs_data;
    end

    rate_search u_search (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .start       (rescan_start),
        .lane_mask   (rescan_mask),
        .busy        (search_busy),
        .done        (search_done),
        .seeded      (seeded),
        .no_estimate (no_estimate),
        .threshold   (threshold),
        .min_count   (min_count),
        .tolerance   (tolerance),
        .lane_enable (lane_enable),
        .lane_shift  (lane_shift),
        .hs_freeze   (hs_freeze),
        .hs_read     (hs_read),
        .hs_lane     (hs_lane),
        .hs_addr     (hs_addr),
        .hs_valid    (hs_valid_held),
        .hs_data     (hs_data_held),
        .seed_valid  (seed_valid),
        .seed_lane   (seed_lane),
        .seed_period (seed_period),
        .seed_ready  (seed_ready)
    );

    // lane partitions

    cdr_quad u_quad0 (
        .clk_core   (clk_core),
        .rst_n      (core_rst_n),
        .smp_data   (smp_data[63:0]),
        .rec_bits   (rec_bits[15:0]),
        .rec_count  (rec_count[11:0]),
        .rec_lock   (rec_lock[3:0]),
        .cfg_valid  (cfg_valid[0]),
        .cfg_write  (cfg_write[0]),
        .cfg_lane   (cfg_lane[1:0]),
        .cfg_addr   (cfg_addr[3:0]),
        .cfg_wdata  (cfg_wdata[31:0]),
        .cfg_rvalid (cfg_rvalid[0]),
        .cfg_rdata  (cfg_rdata[31:0]),
        .hs_freeze  (hs_freeze[3:0]),
        .hs_read    (hs_read[0]),
        .hs_lane    (hs_lane),
        .hs_addr    (hs_addr),
        .hs_valid   (hs_valid[0]),
        .hs_data    (hs_data[15:0]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[7:0]),
        .scan_out   (scan_out[7:0])
    );

    cdr_quad u_quad1 (
        .clk_core   (clk_core),
        .rst_n      (core_rst_n),
        .smp_data   (smp_data[127:64]),
        .rec_bits   (rec_bits[31:16]),
        .rec_count  (rec_count[23:12]),
        .rec_lock   (rec_lock[7:4]),
        .cfg_valid  (cfg_valid[1]),
        .cfg_write  (cfg_write[1]),
        .cfg_lane   (cfg_lane[3:2]),
        .cfg_addr   (cfg_addr[7:4]),
        .cfg_wdata  (cfg_wdata[63:32]),
        .cfg_rvalid (cfg_rvalid[1]),
        .cfg_rdata  (cfg_rdata[63:32]),
        .hs_freeze  (hs_freeze[7:4]),
        .hs_read    (hs_read[1]),
        .hs_lane    (hs_lane),
        .hs_addr    (hs_addr),
        .hs_valid   (hs_valid[1]),
        .hs_data    (hs_data[31:16]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[15:8]),
        .scan_out   (scan_out[15:8])
    );

    cdr_quad u_quad2 (
        .clk_core   (clk_core),
        .rst_n      (core_rst_n),
        .smp_data   (smp_data[191:128]),
        .rec_bits   (rec_bits[47:32]),
        .rec_count  (rec_count[35:24]),
        .rec_lock   (rec_lock[11:8]),
        .cfg_valid  (cfg_valid[2]),
        .cfg_write  (cfg_write[2]),
        .cfg_lane   (cfg_lane[5:4]),
        .cfg_addr   (cfg_addr[11:8]),
        .cfg_wdata  (cfg_wdata[95:64]),
        .cfg_rvalid (cfg_rvalid[2]),
        .cfg_rdata  (cfg_rdata[95:64]),
        .hs_freeze  (hs_freeze[11:8]),
        .hs_read    (hs_read[2]),
        .hs_lane    (hs_lane),
        .hs_addr    (hs_addr),
        .hs_valid   (hs_valid[2]),
        .hs_data    (hs_data[47:32]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[23:16]),
        .scan_out   (scan_out[23:16])
    );

    cdr_quad u_quad3 (
        .clk_core   (clk_core),
        .rst_n      (core_rst_n),
        .smp_data   (smp_data[255:192]),
        .rec_bits   (rec_bits[63:48]),
        .rec_count  (rec_count[47:36]),
        .rec_lock   (rec_lock[15:12]),
        .cfg_valid  (cfg_valid[3]),
        .cfg_write  (cfg_write[3]),
        .cfg_lane   (cfg_lane[7:6]),
        .cfg_addr   (cfg_addr[15:12]),
        .cfg_wdata  (cfg_wdata[127:96]),
        .cfg_rvalid (cfg_rvalid[3]),
        .cfg_rdata  (cfg_rdata[127:96]),
        .hs_freeze  (hs_freeze[15:12]),
        .hs_read    (hs_read[3]),
        .hs_lane    (hs_lane),
        .hs_addr    (hs_addr),
        .hs_valid   (hs_valid[3]),
        .hs_data    (hs_data[63:48]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[31:24]),
        .scan_out   (scan_out[31:24])
    );

endmodule
