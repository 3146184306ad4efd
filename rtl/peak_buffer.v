module peak_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        swap,
    input  wire        fill_start,
    input  wire        append_valid,
    input  wire [26:0] append_centroid,
    input  wire        rotate,
    input  wire        spacing_write,
    input  wire [21:0] spacing_value,
    output wire        head_valid,
    output wire [26:0] head_centroid,
    output wire [21:0] head_spacing
);

    // two banks of eight entries kept as shift registers, entry 0 in the low bits
    // the fill bank takes centroids at entry 7, the other bank rotates through entry 0
    // spacings are written in the rotation before they are read, so appends leave them alone
    reg          fill_bank;
    reg  [7:0]   valid0;
    reg  [215:0] centroid0;
    reg  [175:0] spacing0;
    reg  [7:0]   valid1;
    reg  [215:0] centroid1;
    reg  [175:0] spacing1;
    wire [21:0]  head_spacing_next;

    assign head_valid = fill_bank ? valid0[0] : valid1[0];
    assign head_centroid = fill_bank ? centroid0[26:0] : centroid1[26:0];
    assign head_spacing = fill_bank ? spacing0[21:0] : spacing1[21:0];
    assign head_spacing_next = spacing_write ? spacing_value : head_spacing;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_bank <= 1'b0;
        end else if (swap) begin
            fill_bank <= !fill_bank;
        end
    end

    // bank 0
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid0 <= 8'd0;
            centroid0 <= 216'd0;
            spacing0 <= 176'd0;
        end else if (!fill_bank) begin
            if (fill_start) begin
                valid0 <= 8'd0;
            end else if (append_valid) begin
                valid0 <= {1'b1, valid0[7:1]};
                centroid0 <= {append_centroid, centroid0[215:27]};
            end
        end else if (rotate) begin
            valid0 <= {valid0[0], valid0[7:1]};
            centroid0 <= {centroid0[26:0], centroid0[215:27]};
            spacing0 <= {head_spacing_next, spacing0[175:22]};
        end
    end

    // bank 1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 8'd0;
            centroid1 <= 216'd0;
            spacing1 <= 176'd0;
        end else if (fill_bank) begin
            if (fill_start) begin
                valid1 <= 8'd0;
            end else if (append_valid) begin
                valid1 <= {1'b1, valid1[7:1]};
                centroid1 <= {append_centroid, centroid1[215:27]};
            end
        end else if (rotate) begin
            valid1 <= {valid1[0], valid1[7:1]};
            centroid1 <= {centroid1[26:0], centroid1[215:27]};
            spacing1 <= {head_spacing_next, spacing1[175:22]};
        end
    end

endmodule
