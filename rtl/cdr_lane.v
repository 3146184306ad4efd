module cdr_lane #(
    parameter EDGE_SLOTS = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [15:0] sample,
    input  wire        cfg_request,
    input  wire        cfg_write,
    input  wire [3:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_rvalid,
    output wire [31:0] cfg_rdata,
    input  wire        hs_freeze,
    input  wire        hs_read,
    input  wire [7:0]  hs_addr,
    output wire [15:0] hs_data,
    output wire [3:0]  rec_bits,
    output wire [2:0]  rec_count,
    output wire        rec_lock
);

    wire                     gclk;
    wire                     gate_enable;
    wire                     enable;
    wire                     enable_next;
    wire                     start;
    wire [2:0]               bin_shift;
    wire [3:0]               gain_proportional;
    wire [3:0]               gain_integral;
    wire [3:0]               limit_scale;
    wire [15:0]              lock_threshold;
    wire [15:0]              lock_timeout;
    wire                     clear_request;
    wire                     period_write;
    wire [26:0]              period_value;
    wire [2:0]               limit_event;

    wire [15:0]              word;
    wire [15:0]              edges;
    wire                     word_valid;
    wire [15:0]              slot_word;
    wire [EDGE_SLOTS-1:0]    slot_valid;
    wire [4*EDGE_SLOTS-1:0]  slot_index;
    wire [3:0]               last_index;
    wire [3:0]               next_first_index;
    wire                     live;
    wire                     loop_valid;

    wire [27:0]              phase;
    wire [26:0]              period;
    wire [17:0]              period_triple;
    wire                     align;
    wire                     align_next;
    wire                     hold_next;
    wire                     aligning;
    wire [63:0]              centres;
    wire [3:0]               past_end;
    wire [2:0]               boundary;
    wire                     phase_limited;
    wire                     period_limited;

    wire                     update;
    wire [7:0]               update_bin;
    wire [17*EDGE_SLOTS-1:0] error;
    wire [2:0]               count;
    wire [3:0]               out_bits;
    wire [2:0]               out_count;
    reg                      word_loop_valid;
    reg                      word_aligned;
    reg  [EDGE_SLOTS-1:0]    word_slot_valid;
    wire [18:0]              corr_offset;
    wire [18:0]              dper;
    wire                     corr_limited;
    wire                     lock;
    wire                     status_lock;

    reg                      freeze;
    wire                     clearing;
    wire                     saturated;
    wire                     count_allowed;
    wire                     ram_read;
    wire [7:0]               ram_read_addr;
    wire [15:0]              ram_read_data;
    wire                     ram_write;
    wire [7:0]               ram_write_addr;
    wire [15:0]              ram_write_data;

    // registers and control on the free-running clock
    lane_regs u_regs (
        .clk               (clk),
        .rst_n             (rst_n),
        .request           (cfg_request),
        .request_write     (cfg_write),
        .request_addr      (cfg_addr),
        .request_data      (cfg_wdata),
        .read_valid        (cfg_rvalid),
        .read_data         (cfg_rdata),
        .enable            (enable),
        .enable_next       (enable_next),
        .start             (start),
        .bin_shift         (bin_shift),
        .gain_proportional (gain_proportional),
        .gain_integral     (gain_integral),
        .limit_scale       (limit_scale),
        .lock_threshold    (lock_threshold),
        .lock_timeout      (lock_timeout),
        .clear_request     (clear_request),
        .period_write      (period_write),
        .period_value      (period_value),
        .period            (period),
        .phase             (phase),
        .lock              (status_lock),
        .saturated         (saturated),
        .clearing          (clearing),
        .align             (align),
        .limit_event       (limit_event)
    );

    // the gate stays open during reset, so that the datapath also takes its reset in a two-state simulation
    // that starts with the reset already low and applies it only at clock edges
    assign gate_enable = enable || !rst_n;

    clock_gate u_gate (
        .clk     (clk),
        .enable  (gate_enable),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // stage 0 and 1
    edge_detect u_edge (
        .clk    (gclk),
        .rst_n  (rst_n),
        .start  (start),
        .sample (sample),
        .word   (word),
        .edges  (edges)
    );

    edge_slots #(
        .EDGE_SLOTS (EDGE_SLOTS)
    ) u_slots (
        .clk        (gclk),
        .rst_n      (rst_n),
        .start      (start),
        .word       (word),
        .edges      (edges),
        .word_valid (word_valid),
        .slot_word  (slot_word),
        .slot_valid (slot_valid),
        .slot_index (slot_index),
        .last_index       (last_index),
        .next_first_index (next_first_index)
    );

    // stage 2
    assign live = word_valid && !start;
    assign loop_valid = live && !align;

    nco u_nco (
        .clk            (clk),
        .gclk           (gclk),
        .rst_n          (rst_n),
        .enable         (enable),
        .start          (start),
        .period_write   (period_write),
        .period_value   (period_value),
        .align_valid    (live && slot_valid[0]),
        .next_first_index (next_first_index),
        .corr_offset    (corr_offset),
        .dper           (dper),
        .phase          (phase),
        .period         (period),
        .period_triple  (period_triple),
        .align          (align),
        .align_next     (align_next),
        .aligning       (aligning),
        .centres        (centres),
        .past_end       (past_end),
        .boundary       (boundary),
        .phase_limited  (phase_limited),
        .period_limited (period_limited)
    );

    assign count_allowed = enable && !start && !freeze && !saturated && !clearing;

    interval_count u_interval (
        .clk           (gclk),
        .rst_n         (rst_n),
        .start         (start),
        .word_valid    (word_valid),
        .first_valid   (slot_valid[0]),
        .first_index   (slot_index[3:0]),
        .last_index    (last_index),
        .clearing      (clearing),
        .count_allowed (count_allowed),
        .bin_shift     (bin_shift),
        .update        (update),
        .bin           (update_bin)
    );

    phase_detect #(
        .EDGE_SLOTS (EDGE_SLOTS)
    ) u_phase (
        .clk        (gclk),
        .rst_n      (rst_n),
        .slot_valid (slot_valid),
        .slot_index (slot_index),
        .phase      (phase),
        .period     (period),
        .period_triple (period_triple),
        .error      (error)
    );

    bit_sample u_bits (
        .clk        (gclk),
        .rst_n      (rst_n),
        .start      (start),
        .loop_valid (loop_valid),
        .word       (slot_word),
        .centres    (centres),
        .boundary   (boundary),
        .count      (count),
        .out_bits   (out_bits),
        .out_count  (out_count)
    );

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            word_loop_valid <= 1'b0;
            word_aligned <= 1'b0;
            word_slot_valid <= {EDGE_SLOTS{1'b0}};
        end else begin
            word_loop_valid <= loop_valid;
            word_aligned <= aligning;
            word_slot_valid <= slot_valid;
        end
    end

    // stage 3 and 4
    assign hold_next = align_next || !enable_next;

    loop_filter #(
        .EDGE_SLOTS (EDGE_SLOTS)
    ) u_filter (
        .clk               (gclk),
        .rst_n             (rst_n),
        .start             (start),
        .loop_valid        (word_loop_valid),
        .hold_next         (hold_next),
        .error             (error),
        .period            (period),
        .gain_proportional (gain_proportional),
        .gain_integral     (gain_integral),
        .limit_scale       (limit_scale),
        .corr_offset       (corr_offset),
        .dper              (dper),
        .corr_limited      (corr_limited)
    );

    lock_detect #(
        .EDGE_SLOTS (EDGE_SLOTS)
    ) u_lock (
        .clk        (gclk),
        .rst_n      (rst_n),
        .start      (start),
        .loop_valid (word_loop_valid),
        .aligned    (word_aligned),
        .slot_valid (word_slot_valid),
        .error      (error),
        .count      (count),
        .threshold  (lock_threshold),
        .timeout    (lock_timeout),
        .lock       (lock)
    );

    // the lock register sits where the lane output register does, a cycle behind the lock state, so it takes the
    // alignment clear a cycle late. STATUS reads lock as cleared from the cycle after the alignment, and
    // word_aligned holds that while the gate is closed.
    assign status_lock = lock && !word_aligned;

    // corrections dropped while aligning never reach the limit flag
    assign limit_event = {3{enable}} & {phase_limited, period_limited, corr_limited};

    // outputs read as zero until the first word after an enable arrives
    assign rec_bits = (enable && !start) ? out_bits : 4'd0;
    assign rec_count = (enable && !start) ? out_count : 3'd0;
    assign rec_lock = enable && !start && lock;

    // histogram on the free-running clock, so a disabled lane can still be scanned
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freeze <= 1'b0;
        end else begin
            freeze <= hs_freeze;
        end
    end

    hist_update u_hist (
        .clk            (clk),
        .rst_n          (rst_n),
        .update         (update),
        .update_bin     (update_bin),
        .scan_read      (hs_read),
        .scan_bin       (hs_addr),
        .clear_request  (clear_request),
        .freeze         (freeze),
        .ram_read       (ram_read),
        .ram_read_addr  (ram_read_addr),
        .ram_read_data  (ram_read_data),
        .ram_write      (ram_write),
        .ram_write_addr (ram_write_addr),
        .ram_write_data (ram_write_data),
        .scan_data      (hs_data),
        .clearing       (clearing),
        .saturated      (saturated)
    );

    hist_ram u_ram (
        .clk          (clk),
        .read_enable  (ram_read),
        .read_addr    (ram_read_addr),
        .read_data    (ram_read_data),
        .write_enable (ram_write),
        .write_addr   (ram_write_addr),
        .write_data   (ram_write_data)
    );

endmodule
