module serial_multiplier (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        start,
    input  wire        halve,
    input  wire [12:0] multiple,
    input  wire [26:0] centroid,
    output wire        busy,
    output reg  [56:0] sum_products,
    output reg  [42:0] sum_squares
);

    reg  [2:0]  count;
    reg  [3:0]  skip;
    reg  [12:0] pending;
    reg  [52:0] product_term;
    reg  [38:0] square_term;
    reg         product_carry;
    reg         square_carry;
    wire        add;
    wire [28:0] product_low;
    wire [28:0] product_high;
    wire [21:0] square_low;
    wire [21:0] square_high;

    assign busy = (pending != 13'd0);
    assign add = busy && (skip == 4'd0) && pending[0];

    // the sums are split in two halves and the carry of the low half is added one cycle later,
    // so the sums are complete one cycle after busy falls
    assign product_low = {1'b0, sum_products[27:0]} + {1'b0, add ? product_term[27:0] : 28'd0};
    assign product_high = sum_products[56:28] + {4'd0, add ? product_term[52:28] : 25'd0} + {28'd0, product_carry};
    assign square_low = {1'b0, sum_squares[20:0]} + {1'b0, add ? square_term[20:0] : 21'd0};
    assign square_high = sum_squares[42:21] + {4'd0, add ? square_term[38:21] : 18'd0} + {21'd0, square_carry};

    // shift and add, least significant bit of the multiple first, stopping when no set bit is left. Each
    // product after the clear is weighted four times the one before, by two more shifts before its first add.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 3'd0;
            skip <= 4'd0;
            pending <= 13'd0;
            product_term <= 53'd0;
            square_term <= 39'd0;
            sum_products <= 57'd0;
            sum_squares <= 43'd0;
            product_carry <= 1'b0;
            square_carry <= 1'b0;
        end else begin
            if (clear) begin
                sum_products <= 57'd0;
                sum_squares <= 43'd0;
                product_carry <= 1'b0;
                square_carry <= 1'b0;
            end else if (halve) begin
                sum_products <= {1'b0, sum_products[56:1]};
                sum_squares <= {1'b0, sum_squares[42:1]};
            end else begin
                sum_products <= {product_high[28:0], product_low[27:0]};
                sum_squares <= {square_high[21:0], square_low[20:0]};
                product_carry <= product_low[28];
                square_carry <= square_low[21];
            end

            if (clear) begin
                count <= 3'd0;
            end else if (start) begin
                count <= count + 3'd1;
            end

            if (start) begin
                pending <= multiple;
                skip <= {count, 1'b0};
                product_term <= {26'd0, centroid};
                square_term <= {26'd0, multiple};
            end else if (busy) begin
                if (skip != 4'd0) begin
                    skip <= skip - 4'd1;
                end else begin
                    pending <= {1'b0, pending[12:1]};
                end
                product_term <= {product_term[51:0], 1'b0};
                square_term <= {square_term[37:0], 1'b0};
            end
        end
    end

endmodule
