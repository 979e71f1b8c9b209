// Box sum over a 7x7 window for one pass of the filter.
// Every column keeps a seven-row history of its inputs and two column sums in
// one SRAM word spread over MACROS macros. A slot asks for its column three
// clocks before its inputs arrive, adds the new row to the column sums,
// subtracts the row leaving the window and writes the word back two clocks
// later. The row sums then add each new column sum and drop the one seven
// slots back. Squares, where the pass needs them, are carried as two partial
// products and summed with the column and row updates.
`default_nettype none

module ltm_boxsum #(
    parameter A_WIDTH    = 11,
    parameter B_WIDTH    = 11,
    parameter SQUARE_B   = 1,
    parameter COLA_WIDTH = 14,
    parameter COLB_WIDTH = 25,
    parameter ROWA_WIDTH = 17,
    parameter ROWB_WIDTH = 28,
    parameter MACROS     = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire                  column,
    input  wire [8:0]            address,
    input  wire                  first,
    input  wire [2:0]            entry,
    input  wire                  restart,
    input  wire                  subtract,

    input  wire [A_WIDTH-1:0]    in_a,
    input  wire [B_WIDTH-1:0]    in_b,

    output wire [7*A_WIDTH-1:0]  history_a,
    output reg  [ROWA_WIDTH-1:0] sum_a,
    output reg  [ROWB_WIDTH-1:0] sum_b
);

    // With SQUARE_B the b value is the square of in_b, and the history keeps
    // only a, whose square is the b value leaving the window.
    localparam ENTRY_WIDTH = SQUARE_B ? A_WIDTH : A_WIDTH + B_WIDTH;
    localparam HIST_WIDTH  = 7 * ENTRY_WIDTH;
    localparam COLA_LSB    = HIST_WIDTH;
    localparam COLB_LSB    = COLA_LSB + COLA_WIDTH;
    localparam USED_WIDTH  = COLB_LSB + COLB_WIDTH;
    localparam WORD_WIDTH  = 32 * MACROS;
    localparam SPARE_WIDTH = WORD_WIDTH - USED_WIDTH;
    localparam TAG_WIDTH   = 26;
    localparam LOW_WIDTH   = B_WIDTH / 2;
    localparam HIGH_WIDTH  = B_WIDTH - LOW_WIDTH;

    integer i;
    integer j;
    integer k;
    integer h;

    // Read request
    wire                  read_enable;
    wire [WORD_WIDTH-1:0] read_word;
    wire [WORD_WIDTH-1:0] write_word;

    assign read_enable = column & ~first;

    // Tags wait for the read data
    reg                 column_1;
    reg                 column_2;
    reg                 column_3;
    reg [TAG_WIDTH-1:0] tag_1;
    reg [TAG_WIDTH-1:0] tag_2;
    reg [TAG_WIDTH-1:0] tag_3;

    always @(posedge clk) begin
        if (!rst_n) begin
            column_1 <= 1'b0;
            column_2 <= 1'b0;
            column_3 <= 1'b0;
        end else begin
            column_1 <= column;
            column_2 <= column_1;
            column_3 <= column_2;
        end
    end

    // The entry travels one-hot, so the selects below are plain AND-OR. The
    // leaving select is empty in the first row, where the word reads as zeros.
    reg [6:0] entry_select;

    always @(*) begin
        for (h = 0; h < 7; h = h + 1)
            entry_select[h] = entry == h[2:0];
    end

    always @(posedge clk) begin
        tag_1 <= {entry_select & {7{~first}}, subtract, restart, first, entry_select, address};
        tag_2 <= tag_1;
        tag_3 <= tag_2;
    end

    wire [8:0] address_3;
    wire [6:0] entry_3;
    wire       first_3;
    wire       restart_3;
    wire       subtract_3;
    wire [6:0] leave_3;

    assign address_3  = tag_3[8:0];
    assign entry_3    = tag_3[15:9];
    assign first_3    = tag_3[16];
    assign restart_3  = tag_3[17];
    assign subtract_3 = tag_3[18];
    assign leave_3    = tag_3[25:19];

    // Entry leaving the window
    reg [A_WIDTH-1:0] leaving_a;

    always @(*) begin
        leaving_a = {A_WIDTH{1'b0}};
        for (j = 0; j < 7; j = j + 1)
            leaving_a = leaving_a | ({A_WIDTH{leave_3[j]}} & read_word[j*ENTRY_WIDTH +: A_WIDTH]);
    end

    genvar e;
    generate
        for (e = 0; e < 7; e = e + 1) begin : g_history
            assign history_a[e*A_WIDTH +: A_WIDTH] = read_word[e*ENTRY_WIDTH +: A_WIDTH];
        end
    endgenerate

    // Stage A: operands, the updated history and the row-sum base
    reg                   column_a;
    reg [8:0]             address_a;
    reg                   restart_a;
    reg [A_WIDTH-1:0]     new_a;
    reg [A_WIDTH-1:0]     old_a;
    reg [COLA_WIDTH-1:0]  old_col_a;
    reg [COLB_WIDTH-1:0]  old_col_b;
    reg [HIST_WIDTH-1:0]  history;

    always @(posedge clk) begin
        if (!rst_n)
            column_a <= 1'b0;
        else
            column_a <= column_3;
    end

    always @(posedge clk) begin
        address_a  <= address_3;
        restart_a  <= restart_3;
        new_a      <= in_a;
        old_a      <= leaving_a;
    end

    // New entry and the history written back
    wire [ENTRY_WIDTH-1:0] new_entry;
    reg  [HIST_WIDTH-1:0]  next_history;

    always @(*) begin
        for (k = 0; k < 7; k = k + 1) begin
            if (entry_3[k])
                next_history[k*ENTRY_WIDTH +: ENTRY_WIDTH] = new_entry;
            else if (first_3)
                next_history[k*ENTRY_WIDTH +: ENTRY_WIDTH] = {ENTRY_WIDTH{1'b0}};
            else
                next_history[k*ENTRY_WIDTH +: ENTRY_WIDTH] = read_word[k*ENTRY_WIDTH +: ENTRY_WIDTH];
        end
    end

    always @(posedge clk) begin
        history <= next_history;
    end

    // Terms of b entering and leaving the column, summed in stage B
    wire [ROWB_WIDTH-1:0] enter_low;
    wire [ROWB_WIDTH-1:0] enter_high;
    wire [ROWB_WIDTH-1:0] leave_low;
    wire [ROWB_WIDTH-1:0] leave_high;

    generate
        if (SQUARE_B) begin : g_square
            reg [B_WIDTH+LOW_WIDTH-1:0]  new_low;
            reg [B_WIDTH+HIGH_WIDTH-1:0] new_high;
            reg [B_WIDTH+LOW_WIDTH-1:0]  old_low;
            reg [B_WIDTH+HIGH_WIDTH-1:0] old_high;

            assign new_entry = in_a;

            always @(posedge clk) begin
                new_low  <= in_b * in_b[LOW_WIDTH-1:0];
                new_high <= in_b * in_b[B_WIDTH-1:LOW_WIDTH];
                old_low  <= leaving_a * leaving_a[LOW_WIDTH-1:0];
                old_high <= leaving_a * leaving_a[B_WIDTH-1:LOW_WIDTH];
            end

            assign enter_low  = {{(ROWB_WIDTH-B_WIDTH-LOW_WIDTH){1'b0}}, new_low};
            assign enter_high = {{(ROWB_WIDTH-B_WIDTH-B_WIDTH){1'b0}}, new_high, {LOW_WIDTH{1'b0}}};
            assign leave_low  = {{(ROWB_WIDTH-B_WIDTH-LOW_WIDTH){1'b0}}, old_low};
            assign leave_high = {{(ROWB_WIDTH-B_WIDTH-B_WIDTH){1'b0}}, old_high, {LOW_WIDTH{1'b0}}};
        end else begin : g_plain
            reg [B_WIDTH-1:0] leaving_b;
            reg [B_WIDTH-1:0] new_b;
            reg [B_WIDTH-1:0] old_b;
            integer           n;

            always @(*) begin
                leaving_b = {B_WIDTH{1'b0}};
                for (n = 0; n < 7; n = n + 1)
                    leaving_b = leaving_b | ({B_WIDTH{leave_3[n]}} & read_word[n*ENTRY_WIDTH + A_WIDTH +: B_WIDTH]);
            end

            assign new_entry = {in_b, in_a};

            always @(posedge clk) begin
                new_b <= in_b;
                old_b <= leaving_b;
            end

            assign enter_low  = {{(ROWB_WIDTH-B_WIDTH){1'b0}}, new_b};
            assign enter_high = {ROWB_WIDTH{1'b0}};
            assign leave_low  = {{(ROWB_WIDTH-B_WIDTH){1'b0}}, old_b};
            assign leave_high = {ROWB_WIDTH{1'b0}};
        end
    endgenerate

    // Column sums seven slots back. Slot x meets the sum of column x-7
    // here, one stage before its own column sum is ready.
    reg [COLA_WIDTH-1:0] delay_a [0:5];
    reg [COLB_WIDTH-1:0] delay_b [0:5];

    wire [COLA_WIDTH-1:0] stored_col_a;
    wire [COLB_WIDTH-1:0] stored_col_b;
    wire [ROWA_WIDTH-1:0] dropped_a;
    wire [ROWB_WIDTH-1:0] dropped_b;

    assign stored_col_a = first_3 ? {COLA_WIDTH{1'b0}} : read_word[COLA_LSB +: COLA_WIDTH];
    assign stored_col_b = first_3 ? {COLB_WIDTH{1'b0}} : read_word[COLB_LSB +: COLB_WIDTH];
    assign dropped_a    = subtract_3 ? {{(ROWA_WIDTH-COLA_WIDTH){1'b0}}, delay_a[5]} : {ROWA_WIDTH{1'b0}};
    assign dropped_b    = subtract_3 ? {{(ROWB_WIDTH-COLB_WIDTH){1'b0}}, delay_b[5]} : {ROWB_WIDTH{1'b0}};

    // Row-sum step without this slot's new and leaving rows. It is kept
    // modulo the row-sum width, and every running sum built from it is a
    // true window sum, so the wrap never shows.
    reg [ROWA_WIDTH-1:0] base_a;
    reg [ROWB_WIDTH-1:0] base_b;

    always @(posedge clk) begin
        old_col_a <= stored_col_a;
        old_col_b <= stored_col_b;
        base_a    <= (column_3 ? {{(ROWA_WIDTH-COLA_WIDTH){1'b0}}, stored_col_a} : {ROWA_WIDTH{1'b0}}) - dropped_a;
        base_b    <= (column_3 ? {{(ROWB_WIDTH-COLB_WIDTH){1'b0}}, stored_col_b} : {ROWB_WIDTH{1'b0}}) - dropped_b;
    end

    // Stage B: column sums, the write-back and the row-sum step.
    // The first row of a pass takes the read word as zeros, so its write
    // clears the history and starts both column sums afresh.
    wire [ROWA_WIDTH-1:0] enter_a;
    wire [ROWA_WIDTH-1:0] leave_a;
    wire [COLA_WIDTH-1:0] col_a;
    wire [COLB_WIDTH-1:0] col_b;

    assign enter_a = {{(ROWA_WIDTH-A_WIDTH){1'b0}}, new_a};
    assign leave_a = {{(ROWA_WIDTH-A_WIDTH){1'b0}}, old_a};
    assign col_a   = old_col_a + enter_a[COLA_WIDTH-1:0] - leave_a[COLA_WIDTH-1:0];
    assign col_b   = old_col_b + enter_low[COLB_WIDTH-1:0] + enter_high[COLB_WIDTH-1:0]
                   - leave_low[COLB_WIDTH-1:0] - leave_high[COLB_WIDTH-1:0];

    generate
        if (SPARE_WIDTH > 0) begin : g_spare
            assign write_word = {{SPARE_WIDTH{1'b0}}, col_b, col_a, history};
        end else begin : g_full
            assign write_word = {col_b, col_a, history};
        end
    endgenerate

    reg                  restart_b;
    reg [ROWA_WIDTH-1:0] step_a;
    reg [ROWB_WIDTH-1:0] step_b;

    always @(posedge clk) begin
        delay_a[0] <= column_a ? col_a : {COLA_WIDTH{1'b0}};
        delay_b[0] <= column_a ? col_b : {COLB_WIDTH{1'b0}};
        for (i = 1; i < 6; i = i + 1) begin
            delay_a[i] <= delay_a[i-1];
            delay_b[i] <= delay_b[i-1];
        end
        restart_b <= restart_a;
        if (column_a) begin
            step_a <= base_a + enter_a - leave_a;
            step_b <= base_b + enter_low + enter_high - leave_low - leave_high;
        end else begin
            step_a <= base_a;
            step_b <= base_b;
        end
    end

    // Stage C: row sums, one adder in the loop
    always @(posedge clk) begin
        sum_a <= (restart_b ? {ROWA_WIDTH{1'b0}} : sum_a) + step_a;
        sum_b <= (restart_b ? {ROWB_WIDTH{1'b0}} : sum_b) + step_b;
    end

    // Memories, one word per column
    genvar m;
    generate
        for (m = 0; m < MACROS; m = m + 1) begin : g_macro
            ltm_sram u_sram (
                .clk     (clk),
                .rst_n   (rst_n),
                .rd_en   (read_enable),
                .rd_addr (address),
                .rd_data (read_word[32*m +: 32]),
                .wr_en   (column_a),
                .wr_addr (address_a),
                .wr_data (write_word[32*m +: 32])
            );
        end
    endgenerate

endmodule

`default_nettype wire
