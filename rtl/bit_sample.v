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

    reg  [15:0] held_word;
    reg  [15:0] held_index;
    wire [2:0]  taken;
    reg  [3:0]  sampled;
    reg  [3:0]  packed_bits;
    reg  [2:0]  packed_count;

    integer j;

    assign taken = loop_valid ? boundary : 3'd0;

    // The word and the sample index of each centre are held, and the bits are sampled in the packer stage, so
    // that the NCO's candidate sums end in a register. The bits leave in the same cycle as before.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_word <= 16'd0;
            held_index <= 16'd0;
            count <= 3'd0;
        end else begin
            held_word <= word;
            held_index <= {centres[60 +: 4], centres[44 +: 4], centres[28 +: 4], centres[12 +: 4]};
            count <= taken;
        end
    end

    // sample at the integer part of each centre inside the word
    always @(*) begin
        for (j = 0; j < 4; j = j + 1) begin
            sampled[j] = (j < count) && held_word[held_index[4*j +: 4]];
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
            packed_bits <= sampled;
            packed_count <= count;
            out_bits <= packed_bits;
            out_count <= packed_count;
        end
    end

endmodule
