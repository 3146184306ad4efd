module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg [1:0] stage;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    // in test mode the pin drives the resets, so scan shift cannot reset logic from the chain
    assign rst_out_n = test_mode ? rst_in_n : stage[1];

endmodule
