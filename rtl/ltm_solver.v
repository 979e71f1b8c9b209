// Guided-filter coefficients a and b from the window sums of L and L^2.
// The variance term D = N S2 - S1^2 and T = D + eps N^2 are exact integers,
// and a = 2048 D / T comes from a restoring division with one quotient bit a
// stage, the first of which catches D = T for saturation. The mean
// m = 2 S1 / N uses a reciprocal of N that gives exact floors for every sum
// in range, and b = (2048 - a) m / 2048 follows the division.
`default_nettype none

module ltm_solver (
    input  wire        clk,
    input  wire [16:0] sum,
    input  wire [27:0] square,
    input  wire        in_image,
    input  wire [1:0]  rows,
    input  wire [1:0]  cols,
    input  wire [19:0] epsilon,
    output reg  [10:0] coef_a,
    output reg  [11:0] coef_b
);

    // Window count N = (rows + 4) (cols + 4), its square, and
    // ceil(2^24 / N), which gives floor(n / N) for every n below 2^18
    function [5:0] window_count;
        input [3:0] index;
        begin
            window_count = ({4'd0, index[3:2]} + 6'd4) * ({4'd0, index[1:0]} + 6'd4);
        end
    endfunction

    function [20:0] reciprocal;
        input [3:0] index;
        begin
            case (index)
            4'd0:    reciprocal = 21'd1048576;
            4'd1:    reciprocal = 21'd838861;
            4'd2:    reciprocal = 21'd699051;
            4'd3:    reciprocal = 21'd599187;
            4'd4:    reciprocal = 21'd838861;
            4'd5:    reciprocal = 21'd671089;
            4'd6:    reciprocal = 21'd559241;
            4'd7:    reciprocal = 21'd479350;
            4'd8:    reciprocal = 21'd699051;
            4'd9:    reciprocal = 21'd559241;
            4'd10:   reciprocal = 21'd466034;
            4'd11:   reciprocal = 21'd399458;
            4'd12:   reciprocal = 21'd599187;
            4'd13:   reciprocal = 21'd479350;
            4'd14:   reciprocal = 21'd399458;
            default: reciprocal = 21'd342393;
            endcase
        end
    endfunction

    // The counts come one clock ahead of the sums, so their tables are read
    // in parallel with pass 1.
    wire [5:0] count;

    assign count = window_count({rows, cols});

    reg [5:0]  count_0;
    reg [11:0] count_square_0;
    reg [20:0] reciprocal_0;
    reg        valid_0;

    always @(posedge clk) begin
        count_0        <= count;
        count_square_0 <= count * count;
        reciprocal_0   <= reciprocal({rows, cols});
        valid_0        <= in_image;
    end

    // Stage 1: sums arrive from pass 1, and eps N^2 in three partial products
    reg [16:0] sum_1;
    reg [27:0] square_1;
    reg [5:0]  count_1;
    reg [23:0] regular_1 [0:2];
    reg [20:0] reciprocal_1;
    reg        valid_1;

    integer p;

    always @(posedge clk) begin
        sum_1        <= sum;
        square_1     <= square;
        count_1      <= count_0;
        for (p = 0; p < 3; p = p + 1)
            regular_1[p] <= epsilon * count_square_0[4*p +: 4];
        reciprocal_1 <= reciprocal_0;
        valid_1      <= valid_0;
    end

    // Stage 2: partial products of S1^2 and N S2, and eps N^2. The mean is
    // not needed before stage 17, so its product starts a stage later.
    wire [31:0] regular;

    assign regular = {8'd0, regular_1[0]} + {4'd0, regular_1[1], 4'd0} + {regular_1[2], 8'd0};

    reg [21:0] sum_low_2;
    reg [20:0] sum_mid_low_2;
    reg [20:0] sum_mid_high_2;
    reg [20:0] sum_high_2;
    reg [30:0] scaled_low_2;
    reg [30:0] scaled_high_2;
    reg [31:0] regular_2;
    reg [17:0] mean_sum_2;
    reg [20:0] reciprocal_2;
    reg        valid_2;

    always @(posedge clk) begin
        sum_low_2       <= sum_1 * sum_1[4:0];
        sum_mid_low_2   <= sum_1 * sum_1[8:5];
        sum_mid_high_2  <= sum_1 * sum_1[12:9];
        sum_high_2      <= sum_1 * sum_1[16:13];
        scaled_low_2    <= square_1 * count_1[2:0];
        scaled_high_2   <= square_1 * count_1[5:3];
        regular_2       <= regular;
        mean_sum_2      <= {sum_1, 1'b0};
        reciprocal_2    <= reciprocal_1;
        valid_2         <= valid_1;
    end

    // Stage 3: N S2 and N S2 + eps N^2, S1^2 in halves, and the partial
    // products of 2 S1 / N
    wire [33:0] scaled_square;
    wire [34:0] scaled_total;

    assign scaled_square = {3'd0, scaled_low_2} + {scaled_high_2, 3'd0};
    assign scaled_total  = {4'd0, scaled_low_2} + {1'd0, scaled_high_2, 3'd0} + {3'd0, regular_2};

    reg [26:0] sum_low_3;
    reg [24:0] sum_high_3;
    reg [33:0] scaled_square_3;
    reg [34:0] scaled_total_3;
    reg [23:0] mean_low_3;
    reg [22:0] mean_mid_low_3;
    reg [22:0] mean_mid_high_3;
    reg [22:0] mean_high_3;
    reg        valid_3;

    always @(posedge clk) begin
        sum_low_3       <= {5'd0, sum_low_2} + {1'd0, sum_mid_low_2, 5'd0};
        sum_high_3      <= {4'd0, sum_mid_high_2} + {sum_high_2, 4'd0};
        scaled_square_3 <= scaled_square;
        scaled_total_3  <= scaled_total;
        mean_low_3      <= mean_sum_2 * reciprocal_2[5:0];
        mean_mid_low_3  <= mean_sum_2 * reciprocal_2[10:6];
        mean_mid_high_3 <= mean_sum_2 * reciprocal_2[15:11];
        mean_high_3     <= mean_sum_2 * reciprocal_2[20:16];
        valid_3         <= valid_2;
    end

    // Stage 4: D = N S2 - S1^2, T = D + eps N^2, and the mean product in halves
    reg [33:0] variance_4;
    reg [34:0] total_4;
    reg [29:0] mean_low_4;
    reg [27:0] mean_high_4;
    reg        valid_4;

    always @(posedge clk) begin
        variance_4  <= scaled_square_3 - {7'd0, sum_low_3} - {sum_high_3, 9'd0};
        total_4     <= scaled_total_3 - {8'd0, sum_low_3} - {1'd0, sum_high_3, 9'd0};
        mean_low_4  <= {6'd0, mean_low_3} + {1'd0, mean_mid_low_3, 6'd0};
        mean_high_4 <= {5'd0, mean_mid_high_3} + {mean_high_3, 5'd0};
        valid_4     <= valid_3;
    end

    // Stages 5 to 16: one quotient bit each, most significant first. The
    // remainder stays below T, so twice it fits 36 bits. Stage 5 also
    // finishes m.
    reg [34:0] remainder [5:16];
    reg [34:0] divisor   [5:16];
    reg [11:0] quotient  [5:16];
    reg [11:0] mean      [5:16];
    reg        zero      [5:16];
    reg        valid     [5:16];

    wire [35:0] trial_first;
    wire [38:0] mean_product;

    assign trial_first  = {2'b0, variance_4} - {1'b0, total_4};
    assign mean_product = {mean_high_4, 11'd0} + {9'd0, mean_low_4};

    always @(posedge clk) begin
        remainder[5] <= trial_first[35] ? {1'b0, variance_4} : trial_first[34:0];
        divisor[5]   <= total_4;
        quotient[5]  <= {11'd0, ~trial_first[35]};
        mean[5]      <= mean_product[35:24];
        zero[5]      <= total_4 == 35'd0;
        valid[5]     <= valid_4;
    end

    genvar s;
    generate
        for (s = 6; s <= 16; s = s + 1) begin : g_step
            wire [35:0] doubled;
            wire [36:0] trial;

            assign doubled = {remainder[s-1], 1'b0};
            assign trial   = {1'b0, doubled} - {2'b0, divisor[s-1]};

            always @(posedge clk) begin
                remainder[s] <= trial[36] ? doubled[34:0] : trial[34:0];
                divisor[s]   <= divisor[s-1];
                quotient[s]  <= {quotient[s-1][10:0], ~trial[36]};
                mean[s]      <= mean[s-1];
                zero[s]      <= zero[s-1];
                valid[s]     <= valid[s-1];
            end
        end
    endgenerate

    // Stage 17: a, saturated at 2047 and zero when T is zero, and 2048 - a.
    // Centers outside the image take a = 0 and m = 0, so that b is zero too.
    reg [10:0] coef_17;
    reg [11:0] complement_17;
    reg [11:0] mean_17;

    always @(posedge clk) begin
        if (!valid[16] || zero[16]) begin
            coef_17       <= 11'd0;
            complement_17 <= 12'd2048;
        end else if (quotient[16][11]) begin
            coef_17       <= 11'd2047;
            complement_17 <= 12'd1;
        end else begin
            coef_17       <= quotient[16][10:0];
            complement_17 <= 12'd2048 - {1'b0, quotient[16][10:0]};
        end
        mean_17 <= valid[16] ? mean[16] : 12'd0;
    end

    // Stage 18: (2048 - a) m in two partial products
    reg [10:0] coef_18;
    reg [17:0] offset_low_18;
    reg [17:0] offset_high_18;

    always @(posedge clk) begin
        coef_18        <= coef_17;
        offset_low_18  <= complement_17 * mean_17[5:0];
        offset_high_18 <= complement_17 * mean_17[11:6];
    end

    // Stage 19: b = (2048 - a) m / 2048
    wire [23:0] offset;

    assign offset = {6'd0, offset_low_18} + {offset_high_18, 6'd0};

    always @(posedge clk) begin
        coef_a <= coef_18;
        coef_b <= offset[22:11];
    end

endmodule

`default_nettype wire
