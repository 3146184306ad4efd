module bit_sample (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire         loop_valid,
    input  wire [15:0]  word,
    input  wire [63:0]  centres,
    input  wire [2:0]   boundary,
    output reg  [2:0]   count,
    output reg  [3:0]   out_bits,
    output reg  [2:0]   out_count
);

    reg  [3:0] sampled;
    reg  [3:0] bits;
    wire [2:0] taken;
    reg  [3:0] packed_bits;
    reg  [2:0] packed_count;

    integer j;

    assign taken = loop_valid ? boundary : 3'd0;

    // sample at the integer part of each centre inside the word
    always @(*) begin
        for (j = 0; j < 4; j = j + 1) begin
            sampled[j] = (j < taken) && word[centres[16*j+12 +: 4]];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bits <= 4'd0;
            count <= 3'd0;
        end else begin
            bits <= sampled;
            count <= taken;
        end
    end

    // bit packer and lane output register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packed_bits <= 4'd0;
            packed_count <= 3'd0;
            out_bits <= 4'd0;
            out_count <= 3'd0;
        end else if (start) begin
            packed_bits <= 4'd0;
            packed_count <= 3'd0;
            out_bits <= 4'd0;
            out_count <= 3'd0;
        end else begin
            packed_bits <= bits;
            packed_count <= count;
            out_bits <= packed_bits;
            out_count <= packed_count;
        end
    end

endmodule
