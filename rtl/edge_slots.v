module edge_slots #(
    parameter EDGE_SLOTS = 4
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    start,
    input  wire [15:0]             word,
    input  wire [15:0]             edges,
    output reg                     word_valid,
    output reg  [15:0]             slot_word,
    output reg  [EDGE_SLOTS-1:0]   slot_valid,
    output reg  [4*EDGE_SLOTS-1:0] slot_index,
    output reg  [3:0]              last_index,
    output wire [3:0]              next_first_index
);

    integer i;
    integer k;

    // reached[k][i] is set when at least k edges lie below position i
    reg [15:0]             reached [0:EDGE_SLOTS+1];
    reg [EDGE_SLOTS-1:0]   found;
    reg [4*EDGE_SLOTS-1:0] index;
    reg [3:0]              last;

    always @(*) begin
        reached[0] = 16'hffff;
        for (k = 1; k <= EDGE_SLOTS + 1; k = k + 1) begin
            reached[k][0] = 1'b0;
            for (i = 1; i < 16; i = i + 1) begin
                reached[k][i] = reached[k][i-1] | (edges[i-1] & reached[k-1][i-1]);
            end
        end
    end

    always @(*) begin
        found = {EDGE_SLOTS{1'b0}};
        index = {4*EDGE_SLOTS{1'b0}};
        for (k = 0; k < EDGE_SLOTS; k = k + 1) begin
            for (i = 0; i < 16; i = i + 1) begin
                if (edges[i] && reached[k][i] && !reached[k+1][i]) begin
                    found[k] = 1'b1;
                    index[4*k +: 4] = index[4*k +: 4] | i[3:0];
                end
            end
        end
    end

    always @(*) begin
        last = 4'd0;
        for (i = 0; i < 16; i = i + 1) begin
            if (edges[i]) begin
                last = i[3:0];
            end
        end
    end

    assign next_first_index = index[3:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            slot_word <= 16'd0;
            slot_valid <= {EDGE_SLOTS{1'b0}};
            slot_index <= {4*EDGE_SLOTS{1'b0}};
            last_index <= 4'd0;
        end else begin
            word_valid <= !start;
            slot_word <= word;
            slot_valid <= found;
            slot_index <= index;
            last_index <= last;
        end
    end

endmodule
