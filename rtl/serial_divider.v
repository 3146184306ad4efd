module serial_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [26:0] start_remainder,
    input  wire [26:0] start_bits,
    input  wire [4:0]  start_steps,
    input  wire [26:0] start_divisor,
    output reg         done,
    output wire [26:0] quotient
);

    reg  [26:0] remainder;
    reg  [26:0] bits;
    reg  [26:0] divisor;
    reg  [4:0]  steps;
    wire [27:0] shifted;
    wire [14:0] low_difference;
    wire [14:0] high_difference;
    wire [14:0] high_borrowed;
    wire [14:0] high;
    wire        fits;

    // trial subtraction split in two halves with the upper half computed for both borrows,
    // so that no carry runs through all 28 bits in the one-cycle iteration
    assign shifted = {remainder, bits[26]};
    assign low_difference = {1'b0, shifted[13:0]} - {1'b0, divisor[13:0]};
    assign high_difference = {1'b0, shifted[27:14]} - {2'b00, divisor[26:14]};
    assign high_borrowed = {1'b0, shifted[27:14]} + {2'b11, ~divisor[26:14]};
    assign high = low_difference[14] ? high_borrowed : high_difference;
    assign fits = !high[14];
    assign quotient = bits;

    // restoring division, one quotient bit per cycle into the low end of bits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= 27'd0;
            bits <= 27'd0;
            divisor <= 27'd0;
            steps <= 5'd0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                remainder <= start_remainder;
                bits <= start_bits;
                divisor <= start_divisor;
                steps <= start_steps;
            end else if (steps != 5'd0) begin
                remainder <= fits ? {high[12:0], low_difference[13:0]} : shifted[26:0];
                bits <= {bits[25:0], fits};
                steps <= steps - 5'd1;
                done <= (steps == 5'd1);
            end
        end
    end

endmodule
