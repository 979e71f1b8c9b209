// Linear pixel to 11-bit log luminance
`default_nettype none

module ltm_log (
    input  wire        clk,
    input  wire        valid,
    input  wire [19:0] pixel,
    output reg  [10:0] luma
);

    // T[i] = round(65536 log2(1 + i/64))
    function [16:0] log_table;
        input [6:0] index;
        begin
            case (index)
            7'd0: log_table = 17'd0;
            7'd1: log_table = 17'd1466;
            7'd2: log_table = 17'd2909;
            7'd3: log_table = 17'd4331;
            7'd4: log_table = 17'd5732;
            7'd5: log_table = 17'd7112;
            7'd6: log_table = 17'd8473;
            7'd7: log_table = 17'd9814;
            7'd8: log_table = 17'd11136;
            7'd9: log_table = 17'd12440;
            7'd10: log_table = 17'd13727;
            7'd11: log_table = 17'd14996;
            7'd12: log_table = 17'd16248;
            7'd13: log_table = 17'd17484;
            7'd14: log_table = 17'd18704;
            7'd15: log_table = 17'd19909;
            7'd16: log_table = 17'd21098;
            7'd17: log_table = 17'd22272;
            7'd18: log_table = 17'd23433;
            7'd19: log_table = 17'd24579;
            7'd20: log_table = 17'd25711;
            7'd21: log_table = 17'd26830;
            7'd22: log_table = 17'd27936;
            7'd23: log_table = 17'd29029;
            7'd24: log_table = 17'd30109;
            7'd25: log_table = 17'd31178;
            7'd26: log_table = 17'd32234;
            7'd27: log_table = 17'd33279;
            7'd28: log_table = 17'd34312;
            7'd29: log_table = 17'd35334;
            7'd30: log_table = 17'd36346;
            7'd31: log_table = 17'd37346;
            7'd32: log_table = 17'd38336;
            7'd33: log_table = 17'd39316;
            7'd34: log_table = 17'd40286;
            7'd35: log_table = 17'd41246;
            7'd36: log_table = 17'd42196;
            7'd37: log_table = 17'd43137;
            7'd38: log_table = 17'd44068;
            7'd39: log_table = 17'd44990;
            7'd40: log_table = 17'd45904;
            7'd41: log_table = 17'd46809;
            7'd42: log_table = 17'd47705;
            7'd43: log_table = 17'd48593;
            7'd44: log_table = 17'd49472;
            7'd45: log_table = 17'd50344;
            7'd46: log_table = 17'd51207;
            7'd47: log_table = 17'd52063;
            7'd48: log_table = 17'd52911;
            7'd49: log_table = 17'd53751;
            7'd50: log_table = 17'd54584;
            7'd51: log_table = 17'd55410;
            7'd52: log_table = 17'd56229;
            7'd53: log_table = 17'd57040;
            7'd54: log_table = 17'd57845;
            7'd55: log_table = 17'd58643;
            7'd56: log_table = 17'd59434;
            7'd57: log_table = 17'd60219;
            7'd58: log_table = 17'd60997;
            7'd59: log_table = 17'd61769;
            7'd60: log_table = 17'd62534;
            7'd61: log_table = 17'd63294;
            7'd62: log_table = 17'd64047;
            7'd63: log_table = 17'd64794;
            7'd64: log_table = 17'd65536;
            default: log_table = 17'd0;
            endcase
        end
    endfunction

    // Steps between neighbouring entries, taken from the table itself
    function [10:0] log_step;
        input [5:0] index;
        integer t;
        reg [16:0] difference;
        begin
            log_step = 11'd0;
            for (t = 0; t < 64; t = t + 1) begin
                difference = log_table(t[6:0] + 7'd1) - log_table(t[6:0]);
                if (index == t[5:0])
                    log_step = difference[10:0];
            end
        end
    endfunction

    integer i;

    // Stage 1: exponent and 16-bit fraction of pixel + 1. The pixel is taken
    // as it stands, because its slot flag arrives with the stage 1 result.
    wire [20:0] plus_one;
    reg  [4:0]  leading;
    wire [20:0] normal;

    assign plus_one = {1'b0, pixel} + 21'd1;

    always @(*) begin
        leading = 5'd0;
        for (i = 1; i < 21; i = i + 1) begin
            if (plus_one[i])
                leading = i[4:0];
        end
    end

    assign normal = plus_one << (5'd20 - leading);

    reg [4:0] exponent_1;
    reg [5:0] index_1;
    reg [9:0] rest_1;

    always @(posedge clk) begin
        exponent_1 <= leading;
        index_1    <= normal[19:14];
        rest_1     <= normal[13:4];
    end

    // Stage 2: zero pixel outside the slots, table entry, and the
    // interpolation product in two halves
    wire [4:0]  exponent;
    wire [5:0]  index;
    wire [9:0]  rest;
    wire [16:0] low;
    wire [10:0] step;

    assign exponent = valid ? exponent_1 : 5'd0;
    assign index    = valid ? index_1 : 6'd0;
    assign rest     = valid ? rest_1 : 10'd0;
    assign low      = log_table({1'b0, index});
    assign step     = log_step(index);

    reg [4:0]  exponent_2;
    reg [15:0] base_2;
    reg [15:0] rise_low_2;
    reg [15:0] rise_high_2;

    always @(posedge clk) begin
        exponent_2  <= exponent;
        base_2      <= low[15:0];
        rise_low_2  <= step * rest[4:0];
        rise_high_2 <= step * rest[9:5];
    end

    // Stage 3: v = 65536 e + T[k] + the interpolation step
    wire [30:0] value;

    assign value = {exponent_2, base_2, 10'd0} + {10'd0, rise_high_2, 5'd0} + {15'd0, rise_low_2};

    reg [20:0] value_3;

    always @(posedge clk) begin
        value_3 <= value[30:10];
    end

    // Stage 4: 3277 v / 2^21, clamped, with 3277 = 110011001101b
    wire [32:0] scaled;

    assign scaled = {value_3, 11'd0} + {1'b0, value_3, 10'd0} + {4'd0, value_3, 7'd0}
                  + {5'd0, value_3, 6'd0} + {8'd0, value_3, 3'd0} + {9'd0, value_3, 2'd0}
                  + {12'd0, value_3};

    always @(posedge clk) begin
        luma <= scaled[32] ? 11'd2047 : scaled[31:21];
    end

endmodule

`default_nettype wire
