// Output stage: means of a and b, base layer, tone curve, detail and clamp.
// The means divide by the window count through a reciprocal that gives exact
// floors, q = ma L / 1024 + mb is the base layer in half codes, and the curve
// interpolates between knots s and s+1 picked by the top bits of q. The detail
// 2L - q is scaled by the gain and added back before the clamp to 12 bits.
// The wide products are split into partial products summed a stage later.
`default_nettype none

module ltm_output #(
    parameter SEGMENTS = 32
) (
    input  wire                       clk,
    input  wire [16:0]                sum_a,
    input  wire [17:0]                sum_b,
    input  wire [1:0]                 rows,
    input  wire [1:0]                 cols,
    input  wire [10:0]                luma,
    input  wire [7:0]                 gain,
    input  wire [(SEGMENTS+1)*12-1:0] curve,
    output reg  [11:0]                pixel
);

    localparam SEGMENT_BITS  = (SEGMENTS == 16) ? 4 : (SEGMENTS == 32) ? 5 : 6;
    localparam FRACTION_BITS = 12 - SEGMENT_BITS;

    integer k;
    integer n;

    // ceil(2^24 / N) for N = (rows + 4) (cols + 4), exact for sums below 2^18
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

    // The counts come one clock ahead of the sums, so the reciprocal is
    // looked up in parallel with pass 2.
    reg [20:0] inverse;

    always @(posedge clk) begin
        inverse <= reciprocal({rows, cols});
    end

    // Stage 1: sums times four slices of the reciprocal
    reg [22:0] a_low_1;
    reg [21:0] a_mid_low_1;
    reg [21:0] a_mid_high_1;
    reg [21:0] a_high_1;
    reg [23:0] b_low_1;
    reg [22:0] b_mid_low_1;
    reg [22:0] b_mid_high_1;
    reg [22:0] b_high_1;
    reg [10:0] luma_1;

    always @(posedge clk) begin
        a_low_1      <= sum_a * inverse[5:0];
        a_mid_low_1  <= sum_a * inverse[10:6];
        a_mid_high_1 <= sum_a * inverse[15:11];
        a_high_1     <= sum_a * inverse[20:16];
        b_low_1      <= sum_b * inverse[5:0];
        b_mid_low_1  <= sum_b * inverse[10:6];
        b_mid_high_1 <= sum_b * inverse[15:11];
        b_high_1     <= sum_b * inverse[20:16];
        luma_1       <= luma;
    end

    // Stage 2: window means ma and mb
    wire [38:0] product_a;
    wire [39:0] product_b;

    assign product_a = {16'd0, a_low_1} + {11'd0, a_mid_low_1, 6'd0}
                     + {6'd0, a_mid_high_1, 11'd0} + {1'd0, a_high_1, 16'd0};
    assign product_b = {16'd0, b_low_1} + {11'd0, b_mid_low_1, 6'd0}
                     + {6'd0, b_mid_high_1, 11'd0} + {1'd0, b_high_1, 16'd0};

    reg [10:0] mean_a_2;
    reg [11:0] mean_b_2;
    reg [10:0] luma_2;

    always @(posedge clk) begin
        mean_a_2 <= product_a[34:24];
        mean_b_2 <= product_b[35:24];
        luma_2   <= luma_1;
    end

    // Stage 3: ma L in two partial products
    reg [16:0] scaled_low_3;
    reg [15:0] scaled_high_3;
    reg [11:0] mean_b_3;
    reg [10:0] luma_3;

    always @(posedge clk) begin
        scaled_low_3  <= mean_a_2 * luma_2[5:0];
        scaled_high_3 <= mean_a_2 * luma_2[10:6];
        mean_b_3      <= mean_b_2;
        luma_3        <= luma_2;
    end

    // Stage 4: base layer q = ma L / 1024 + mb, clamped, and its segment
    // decoded one-hot for the knot select
    wire [22:0]             base_total;
    wire [11:0]             base;
    wire [SEGMENT_BITS-1:0] segment;
    reg  [SEGMENTS-1:0]     segment_select;

    assign base_total = {6'd0, scaled_low_3} + {1'd0, scaled_high_3, 6'd0} + {1'd0, mean_b_3, 10'd0};
    assign base       = base_total[22] ? 12'd4095 : base_total[21:10];
    assign segment    = base[11:FRACTION_BITS];

    always @(*) begin
        for (k = 0; k < SEGMENTS; k = k + 1)
            segment_select[k] = segment == k[SEGMENT_BITS-1:0];
    end

    reg [11:0]         base_4;
    reg [SEGMENTS-1:0] select_4;
    reg [10:0]         luma_4;

    always @(posedge clk) begin
        base_4   <= base;
        select_4 <= segment_select;
        luma_4   <= luma_3;
    end

    // Stage 5: knots around q, and the detail 2L - q
    reg [11:0] knot;
    reg [11:0] next_knot;

    always @(*) begin
        knot      = 12'd0;
        next_knot = 12'd0;
        for (n = 0; n < SEGMENTS; n = n + 1) begin
            knot      = knot | ({12{select_4[n]}} & curve[n*12 +: 12]);
            next_knot = next_knot | ({12{select_4[n]}} & curve[(n+1)*12 +: 12]);
        end
    end

    reg [11:0]              knot_5;
    reg [11:0]              next_knot_5;
    reg [FRACTION_BITS-1:0] place_5;
    reg signed [13:0]       detail_5;

    always @(posedge clk) begin
        knot_5      <= knot;
        next_knot_5 <= next_knot;
        place_5     <= base_4[FRACTION_BITS-1:0];
        detail_5    <= $signed({2'b0, luma_4, 1'b0}) - $signed({2'b0, base_4});
    end

    // Stage 6: knot slope, and the detail times the two halves of the gain
    reg [11:0]              knot_6;
    reg signed [12:0]       slope_6;
    reg [FRACTION_BITS-1:0] place_6;
    reg signed [17:0]       detail_low_6;
    reg signed [17:0]       detail_high_6;

    always @(posedge clk) begin
        knot_6        <= knot_5;
        slope_6       <= $signed({1'b0, next_knot_5}) - $signed({1'b0, knot_5});
        place_6       <= place_5;
        detail_low_6  <= $signed({1'b0, gain[3:0]}) * detail_5;
        detail_high_6 <= $signed({1'b0, gain[7:4]}) * detail_5;
    end

    // Stage 7: slope times the place within the segment, and G d / 16
    wire signed [FRACTION_BITS+13:0] rise;

    assign rise = slope_6 * $signed({1'b0, place_6});

    reg [11:0]        knot_7;
    reg signed [13:0] rise_7;
    reg signed [18:0] detail_7;

    always @(posedge clk) begin
        knot_7   <= knot_6;
        rise_7   <= rise[FRACTION_BITS+13:FRACTION_BITS];
        detail_7 <= $signed({detail_high_6[17], detail_high_6}) + $signed({{5{detail_low_6[17]}}, detail_low_6[17:4]});
    end

    // Stage 8: curve value plus detail, clamped to 12 bits
    wire signed [19:0] total;

    assign total = $signed({8'd0, knot_7}) + $signed({{6{rise_7[13]}}, rise_7}) + $signed({detail_7[18], detail_7});

    always @(posedge clk) begin
        if (total < 0)
            pixel <= 12'd0;
        else if (total > 20'sd4095)
            pixel <= 12'd4095;
        else
            pixel <= total[11:0];
    end

endmodule

`default_nettype wire
