module serial_multiplier (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        start,
    input  wire [12:0] multiple,
    input  wire [26:0] centroid,
    output wire        busy,
    output reg  [42:0] sum_products,
    output reg  [26:0] sum_squares
);

    reg  [12:0] pending;
    reg  [39:0] product_term;
    reg  [25:0] square_term;
    reg         product_carry;
    reg         square_carry;
    wire        add;
    wire [22:0] product_low;
    wire [20:0] product_high;
    wire [14:0] square_low;
    wire [12:0] square_high;

    assign busy = (pending != 13'd0);
    assign add = busy && pending[0];

    // the sums are split in two halves and the carry of the low half is added one cycle later,
    // so the sums are complete one cycle after busy falls
    assign product_low = {1'b0, sum_products[21:0]} + {1'b0, add ? product_term[21:0] : 22'd0};
    assign product_high = sum_products[42:22] + {3'd0, add ? product_term[39:22] : 18'd0} + {20'd0, product_carry};
    assign square_low = {1'b0, sum_squares[13:0]} + {1'b0, add ? square_term[13:0] : 14'd0};
    assign square_high = sum_squares[26:14] + {1'b0, add ? square_term[25:14] : 12'd0} + {12'd0, square_carry};

    // shift and add, least significant bit of the multiple first, stopping when no set bit is left
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 13'd0;
            product_term <= 40'd0;
            square_term <= 26'd0;
            sum_products <= 43'd0;
            sum_squares <= 27'd0;
            product_carry <= 1'b0;
            square_carry <= 1'b0;
        end else begin
            if (clear) begin
                sum_products <= 43'd0;
                sum_squares <= 27'd0;
                product_carry <= 1'b0;
                square_carry <= 1'b0;
            end else begin
                sum_products <= {product_high, product_low[21:0]};
                sum_squares <= {square_high, square_low[13:0]};
                product_carry <= product_low[22];
                square_carry <= square_low[14];
            end

            if (start) begin
                pending <= multiple;
                product_term <= {13'd0, centroid};
                square_term <= {13'd0, multiple};
            end else if (busy) begin
                pending <= {1'b0, pending[12:1]};
                product_term <= {product_term[38:0], 1'b0};
                square_term <= {square_term[24:0], 1'b0};
            end
        end
    end

endmodule
