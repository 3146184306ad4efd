module hist_update (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        update,
    input  wire [7:0]  update_bin,
    input  wire        scan_read,
    input  wire [7:0]  scan_bin,
    input  wire        clear_request,
    input  wire        freeze,
    output wire        ram_read,
    output wire [7:0]  ram_read_addr,
    input  wire [15:0] ram_read_data,
    output wire        ram_write,
    output wire [7:0]  ram_write_addr,
    output wire [15:0] ram_write_data,
    output wire [15:0] scan_data,
    output reg         clearing,
    output reg         saturated
);

    localparam [1:0] OP_UPDATE = 2'd0;
    localparam [1:0] OP_SCAN = 2'd1;
    localparam [1:0] OP_CLEAR = 2'd2;

    reg  [7:0]  clear_bin;
    reg         freeze_delayed;

    reg         issue_valid;
    reg  [1:0]  issue_kind;
    reg  [7:0]  issue_bin;

    reg         read_valid;
    reg  [1:0]  read_kind;
    reg  [7:0]  read_bin;
    reg  [15:0] read_data;

    reg         write_valid;
    reg  [1:0]  write_kind;
    reg  [7:0]  write_bin;
    reg         match_last;
    reg         match_older;

    reg         last_valid;
    reg  [7:0]  last_bin;
    reg  [15:0] last_value;
    reg  [15:0] older_value;

    wire [15:0] old_value;
    wire [15:0] incremented;
    wire [15:0] new_value;

    // one access a cycle: scan read, else clear walk, else update
    // a scan read during a clear is answered with zero and leaves the walk running
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_kind <= OP_UPDATE;
            issue_bin <= 8'd0;
        end else if (scan_read && !clearing) begin
            issue_valid <= 1'b1;
            issue_kind <= OP_SCAN;
            issue_bin <= scan_bin;
        end else if (clearing) begin
            issue_valid <= 1'b1;
            issue_kind <= OP_CLEAR;
            issue_bin <= clear_bin;
        end else begin
            issue_valid <= update;
            issue_kind <= OP_UPDATE;
            issue_bin <= update_bin;
        end
    end

    // clear walk over all bins, restarted by a new request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing <= 1'b1;
            clear_bin <= 8'd0;
        end else if (clear_request) begin
            clearing <= 1'b1;
            clear_bin <= 8'd0;
        end else if (clearing) begin
            clear_bin <= clear_bin + 8'd1;
            if (clear_bin == 8'hff) begin
                clearing <= 1'b0;
            end
        end
    end

    assign ram_read = issue_valid && issue_kind != OP_CLEAR;
    assign ram_read_addr = issue_bin;

    // read data is registered before any logic
    always @(posedge clk) begin
        read_data <= ram_read_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_kind <= OP_UPDATE;
            read_bin <= 8'd0;
            write_valid <= 1'b0;
            write_kind <= OP_UPDATE;
            write_bin <= 8'd0;
            match_last <= 1'b0;
            match_older <= 1'b0;
        end else begin
            read_valid <= issue_valid;
            read_kind <= issue_kind;
            read_bin <= issue_bin;
            write_valid <= read_valid;
            write_kind <= read_kind;
            write_bin <= read_bin;
            match_last <= write_valid && write_bin == read_bin;
            match_older <= last_valid && last_bin == read_bin;
        end
    end

    // forward the two writes that the read could not see
    assign old_value = match_last ? last_value : (match_older ? older_value : read_data);
    assign incremented = (old_value == 16'hffff) ? 16'hffff : old_value + 16'd1;
    assign new_value = (write_kind == OP_UPDATE) ? incremented : 16'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_valid <= 1'b0;
            last_bin <= 8'd0;
            last_value <= 16'd0;
            older_value <= 16'd0;
        end else begin
            last_valid <= write_valid;
            last_bin <= write_bin;
            last_value <= new_value;
            older_value <= last_value;
        end
    end

    assign ram_write = write_valid;
    assign ram_write_addr = write_bin;
    assign ram_write_data = new_value;
    assign scan_data = (write_valid && write_kind == OP_SCAN) ? old_value : 16'd0;

    // a saturated bin stops counting until the end of the next scan or a clear
    // updates still in flight when a clear starts do not set the flag again
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freeze_delayed <= 1'b0;
            saturated <= 1'b0;
        end else begin
            freeze_delayed <= freeze;
            if (clear_request) begin
                saturated <= 1'b0;
            end else if (write_valid && write_kind == OP_UPDATE && incremented == 16'hffff && !clearing) begin
                saturated <= 1'b1;
            end else if (freeze_delayed && !freeze) begin
                saturated <= 1'b0;
            end
        end
    end

endmodule
