module edge_detect (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [15:0] sample,
    output reg  [15:0] word,
    output wire [15:0] edges
);

    reg previous;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= 16'd0;
        end else begin
            word <= sample;
        end
    end

    // bit 15 of the word now moving to stage 1, cleared when the lane starts
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous <= 1'b0;
        end else if (start) begin
            previous <= 1'b0;
        end else begin
            previous <= word[15];
        end
    end

    assign edges = word ^ {word[14:0], previous};

endmodule
