module phase_detect #(
    parameter EDGE_SLOTS = 4
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire [EDGE_SLOTS-1:0]    slot_valid,
    input  wire [4*EDGE_SLOTS-1:0]  slot_index,
    input  wire [19:0]              centre_top,
    input  wire [3:0]               past_end,
    input  wire [27:0]              phase,
    input  wire [26:0]              period,
    input  wire [16:0]              period_triple,
    output reg  [17*EDGE_SLOTS-1:0] error
);

    localparam [16:0] ERROR_MAX = 17'h08000;
    localparam [16:0] ERROR_MIN = 17'h18000;

    wire [28:0] lead_difference;
    wire        lead_near;
    wire [17:0] half_up;
    wire        far;
    wire [18:0] lag_one;
    wire [16:0] lag_two;
    wire [16:0] lag_three;
    wire [16:0] lag_four;

    // distance from the first candidate, with the half sample of the edge time
    assign lead_difference = {3'd0, period[26:1]} - {1'b0, phase} - 29'd2048;
    assign lead_near = lead_difference[28:17] == {12{lead_difference[17]}};

    // against a later candidate the error is the distance from the previous one less half a period rounded up
    assign half_up = {1'b0, period[17:1]} + {17'd0, period[0]};
    assign lag_one = -({3'd0, phase[15:0]} + {1'b0, half_up} + 19'd2048);
    assign lag_two = -({1'b0, phase[15:0]} + period[16:0] + half_up[16:0] + 17'd2048);
    assign lag_three = -({1'b0, phase[15:0]} + {period[15:0], 1'b0} + half_up[16:0] + 17'd2048);
    assign lag_four = -({1'b0, phase[15:0]} + period_triple[16:0] + half_up[16:0] + 17'd2048);

    // from a period of 64 samples a later candidate always gives the negative limit
    assign far = period[26:18] != 9'd0;

    genvar g;
    genvar k;
    generate
        for (k = 0; k < EDGE_SLOTS; k = k + 1) begin : g_slot
            wire [3:0]  index;
            wire [4:0]  edge_code;
            wire [3:0]  reached;
            wire [6:0]  lead_integer;
            wire        lead_over;
            wire        lead_under;
            wire [16:0] lead_error;
            wire [6:0]  lag_integer;
            wire        lag_over;
            wire        lag_under;
            wire [16:0] lag_one_error;
            wire [16:0] lag_two_error;
            wire [16:0] lag_three_error;
            wire [16:0] lag_four_error;
            wire [4:0]  select;

            // an edge at index 0 lies before the word, so every candidate reaches it
            assign index = slot_index[4*k +: 4];
            assign edge_code = {index, 1'b0} - 5'd1;

            for (g = 0; g < 4; g = g + 1) begin : g_reach
                assign reached[g] = (index == 4'd0) || past_end[g] || (centre_top[5*g +: 5] >= edge_code);
            end

            // candidates reached form a run up to candidate 4, so its first member is one-hot
            assign select[0] = reached[0];
            assign select[1] = reached[1] && !reached[0];
            assign select[2] = reached[2] && !reached[1];
            assign select[3] = reached[3] && !reached[2];
            assign select[4] = !reached[3];

            // the first candidate, limited to 8 samples either way
            assign lead_integer = lead_difference[18:12] + {3'd0, index};
            assign lead_over = lead_near ? (!lead_integer[6] && (lead_integer[5:3] != 3'd0) && (lead_integer[5:0] != 6'd8 || lead_difference[11:0] != 12'd0)) : !lead_difference[28];
            assign lead_under = lead_near ? (lead_integer[6] && lead_integer[5:3] != 3'b111) : lead_difference[28];
            assign lead_error = lead_over ? ERROR_MAX : (lead_under ? ERROR_MIN : {lead_integer[4:0], lead_difference[11:0]});

            // the second candidate, limited for periods above 16 samples
            assign lag_integer = lag_one[18:12] + {3'd0, index};
            assign lag_over = !lag_integer[6] && (lag_integer[5:3] != 3'd0) && (lag_integer[5:0] != 6'd8 || lag_one[11:0] != 12'd0);
            assign lag_under = far || (lag_integer[6] && lag_integer[5:3] != 3'b111);
            assign lag_one_error = lag_under ? ERROR_MIN : (lag_over ? ERROR_MAX : {lag_integer[4:0], lag_one[11:0]});

            // later candidates need a period below 16 samples, so their errors stay within 8 samples
            assign lag_two_error = {lag_two[16:12] + {1'b0, index}, lag_two[11:0]};
            assign lag_three_error = {lag_three[16:12] + {1'b0, index}, lag_three[11:0]};
            assign lag_four_error = {lag_four[16:12] + {1'b0, index}, lag_four[11:0]};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    error[17*k +: 17] <= 17'd0;
                end else if (!slot_valid[k]) begin
                    error[17*k +: 17] <= 17'd0;
                end else begin
                    error[17*k +: 17] <= ({17{select[0]}} & lead_error) |
                                         ({17{select[1]}} & lag_one_error) |
                                         ({17{select[2]}} & lag_two_error) |
                                         ({17{select[3]}} & lag_three_error) |
                                         ({17{select[4]}} & lag_four_error);
                end
            end
        end
    endgenerate

endmodule
