// Slot generator, frame bookkeeping and the per-slot tags of every unit.
// A line starts on a pixel beat, or by itself for the six flush lines at the
// end of a frame, and then runs its WIDTH + 6 slots without stopping. Each
// slot gets tags for the two box-sum passes, the solver and the output, which
// travel down a shift register beside the pixel pipeline, so a change of the
// active geometry at a frame start never disturbs slots already under way.
`default_nettype none

module ltm_timing (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       tvalid,
    input  wire       tuser,
    input  wire       tlast,

    input  wire [9:0] width,
    input  wire [9:0] height,
    input  wire [2:0] status_clear,

    output reg        pixel_valid,
    output wire       frame_start,
    output reg  [2:0] status_flags,
    output reg  [7:0] frame_count,

    output reg        pass1_column,
    output reg  [8:0] pass1_address,
    output reg        pass1_first,
    output reg  [2:0] pass1_entry,
    output reg        pass1_restart,
    output reg        pass1_subtract,
    output reg  [2:0] center_entry,

    output wire       solver_inside,
    output wire [1:0] solver_rows,
    output wire [1:0] solver_cols,

    output wire       pass2_column,
    output wire [8:0] pass2_address,
    output wire       pass2_first,
    output reg  [2:0] pass2_entry,
    output wire       pass2_restart,
    output wire       pass2_subtract,

    output wire [1:0] output_rows,
    output wire [1:0] output_cols,
    output wire       output_valid,
    output wire       output_first,
    output wire       output_last,

    output reg        enable_pass1,
    output reg        enable_solver,
    output reg        enable_pass2
);

    // Tag delays in clocks after the slot starts
    localparam SOLVER_DELAY = 5;
    localparam PASS2_DELAY  = 22;
    localparam COUNT_DELAY  = 27;
    localparam FINAL_DELAY  = 36;

    // Slot generator state
    reg        frame_open;
    reg        busy;
    reg        idle;
    reg        input_line;
    reg        pixel_column;
    reg        line_zero;
    reg        slot_zero;
    reg [2:0]  line_entry;
    reg [9:0]  slot;
    reg [9:0]  line;
    reg [11:0] since_start;
    reg [11:0] period;

    // Geometry compares on registered state
    wire [10:0] next_line;
    wire        more_input;
    wire        flush_pending;
    wire        flush_due;
    wire        last_pixel;
    wire        before_last_pixel;

    assign next_line         = {1'b0, line} + 11'd1;
    assign more_input        = frame_open & (next_line < {1'b0, height});
    assign flush_pending     = frame_open & ~more_input & (next_line < {1'b0, height} + 11'd6);
    assign flush_due         = flush_pending & (since_start == period);
    assign last_pixel        = slot == width - 10'd1;
    assign before_last_pixel = slot == width - 10'd2;

    // Line starts
    wire new_frame;
    wire next_input;
    wire flush_start;
    wire line_start;
    wire beat_start;
    wire more_pixels;

    assign new_frame   = idle & tvalid & tuser;
    assign next_input  = idle & tvalid & ~tuser & more_input;
    assign flush_start = idle & ~(tvalid & tuser) & flush_due;
    assign beat_start  = new_frame | next_input;
    assign line_start  = beat_start | flush_start;
    assign more_pixels = busy & input_line & pixel_column & ~last_pixel;

    // Unregistered, so that the staging set is copied on the edge after the
    // frame's first beat at the pins.
    assign frame_start = new_frame;

    // Slot state after this edge
    wire       next_busy;
    wire       next_pixel_column;
    wire       next_line_zero;
    wire [9:0] next_slot;
    wire [2:0] next_line_entry;

    assign next_busy         = line_start | ~idle;
    assign next_pixel_column = line_start | (busy & pixel_column & ~last_pixel);
    assign next_line_zero    = line_start ? new_frame : line_zero;
    assign next_slot         = line_start ? 10'd0 : slot + 10'd1;
    assign next_line_entry   = ~line_start ? line_entry
                             : (line_entry == 3'd6) ? 3'd0 : line_entry + 3'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            frame_open    <= 1'b0;
            busy          <= 1'b0;
            idle          <= 1'b1;
            input_line    <= 1'b0;
            pixel_column  <= 1'b0;
            slot_zero     <= 1'b0;
            line_zero     <= 1'b0;
            slot          <= 10'd0;
            line          <= 10'd0;
            since_start   <= 12'd0;
            period        <= 12'd0;
        end else begin
            if (new_frame)
                frame_open <= 1'b1;

            busy          <= next_busy;
            // idle = ~busy | (slot == width + 5), decided a slot ahead
            idle          <= ~line_start & (idle | (slot == width + 10'd4));
            pixel_column  <= next_pixel_column;
            slot_zero     <= line_start;
            line_zero     <= next_line_zero;
            slot          <= next_slot;

            if (line_start) begin
                input_line  <= beat_start;
                line        <= new_frame ? 10'd0 : next_line[9:0];
                since_start <= 12'd1;
            end else if (since_start != 12'hfff) begin
                since_start <= since_start + 12'd1;
            end

            if (next_input)
                period <= since_start;
        end
    end

    // Pixel taken in this slot
    always @(posedge clk) begin
        if (!rst_n)
            pixel_valid <= 1'b0;
        else
            pixel_valid <= beat_start | (tvalid & more_pixels);
    end

    // Circular history entries, one step a line. The output pixel six lines
    // up sits one entry further on.
    always @(posedge clk) begin
        if (!rst_n) begin
            line_entry   <= 3'd0;
            center_entry <= 3'd1;
        end else begin
            line_entry <= next_line_entry;
            if (line_start)
                center_entry <= (center_entry == 3'd6) ? 3'd0 : center_entry + 3'd1;
        end
    end

    // Pass 1 asks for its column on the edge that starts the slot, so its
    // request comes from the next slot state rather than a clock later.
    always @(posedge clk) begin
        if (!rst_n)
            pass1_column <= 1'b0;
        else
            pass1_column <= next_busy & next_pixel_column;
    end

    always @(posedge clk) begin
        pass1_address  <= next_slot[8:0];
        pass1_first    <= next_line_zero;
        pass1_entry    <= next_line_entry;
        pass1_restart  <= line_start;
        pass1_subtract <= next_slot >= 10'd7;
    end

    // Error flags and frame count
    wire line_error;
    wire blank_error;
    wire frame_error;

    assign line_error  = (more_pixels & ~tvalid)
                       | (more_pixels & tvalid & (before_last_pixel ? ~tlast : tlast))
                       | (beat_start & tlast);
    assign blank_error = tvalid & ~idle & ~more_pixels;
    assign frame_error = (new_frame & frame_open & (next_line < {1'b0, height} + 11'd6))
                       | (idle & tvalid & ~tuser & ~more_input)
                       | (more_pixels & tvalid & tuser);

    always @(posedge clk) begin
        if (!rst_n) begin
            status_flags <= 3'd0;
            frame_count  <= 8'd0;
        end else begin
            status_flags <= (status_flags & ~status_clear) | {frame_error, blank_error, line_error};
            if (new_frame)
                frame_count <= frame_count + 8'd1;
        end
    end

    // Window counts near the edges, coded as count - 4
    function [1:0] edge_count;
        input [10:0] from_start;
        input [10:0] from_end;
        begin
            if (from_start == 11'd0 || from_end == 11'd1)
                edge_count = 2'd0;
            else if (from_start == 11'd1 || from_end == 11'd2)
                edge_count = 2'd1;
            else if (from_start == 11'd2 || from_end == 11'd3)
                edge_count = 2'd2;
            else
                edge_count = 2'd3;
        end
    endfunction

    // Tags of this slot. The solver sees the center three lines and three
    // slots back, the output the pixel six back.
    wire [10:0] slot_wide;
    wire [10:0] line_wide;
    wire [10:0] width_wide;
    wire [10:0] height_wide;

    assign slot_wide   = {1'b0, slot};
    assign line_wide   = {1'b0, line};
    assign width_wide  = {1'b0, width};
    assign height_wide = {1'b0, height};

    wire       center_inside;
    wire [1:0] center_rows;
    wire [1:0] center_cols;
    wire       coef_column;
    wire       coef_first;
    wire       pixel_inside;
    wire [1:0] pixel_rows;
    wire [1:0] pixel_cols;
    wire       pixel_first;
    wire       pixel_last;

    assign center_inside = busy & (line_wide >= 11'd3) & (line_wide < height_wide + 11'd3)
                         & (slot_wide >= 11'd3) & (slot_wide < width_wide + 11'd3);
    assign center_rows   = edge_count(line_wide - 11'd3, height_wide + 11'd3 - line_wide);
    assign center_cols   = edge_count(slot_wide - 11'd3, width_wide + 11'd3 - slot_wide);

    assign coef_column   = busy & (line_wide >= 11'd3)
                         & (slot_wide >= 11'd3) & (slot_wide < width_wide + 11'd3);
    assign coef_first    = line_wide == 11'd3;

    assign pixel_inside  = busy & (line_wide >= 11'd6) & (line_wide < height_wide + 11'd6)
                         & (slot_wide >= 11'd6) & (slot_wide < width_wide + 11'd6);
    assign pixel_rows    = edge_count(line_wide - 11'd6, height_wide + 11'd6 - line_wide);
    assign pixel_cols    = edge_count(slot_wide - 11'd6, width_wide + 11'd6 - slot_wide);
    assign pixel_first   = (line_wide == 11'd6) & (slot_wide == 11'd6);
    assign pixel_last    = slot_wide == width_wide + 11'd5;

    // Tag pipeline
    reg [4:0] solver_tag  [1:SOLVER_DELAY];
    reg [4:0] coef_tag    [1:PASS2_DELAY];
    reg [3:0] count_tag   [1:COUNT_DELAY];
    reg [2:0] stream_tag  [1:FINAL_DELAY];

    integer i;
    integer j;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (i = 1; i <= PASS2_DELAY; i = i + 1)
                coef_tag[i] <= 5'd0;
            for (i = 1; i <= FINAL_DELAY; i = i + 1)
                stream_tag[i] <= 3'd0;
        end else begin
            coef_tag[1]   <= {busy, slot >= 10'd7, slot_zero, coef_first, coef_column};
            stream_tag[1] <= {pixel_inside & pixel_last, pixel_inside & pixel_first, pixel_inside};
            for (i = 2; i <= PASS2_DELAY; i = i + 1)
                coef_tag[i] <= coef_tag[i-1];
            for (i = 2; i <= FINAL_DELAY; i = i + 1)
                stream_tag[i] <= stream_tag[i-1];
        end
    end

    always @(posedge clk) begin
        solver_tag[1] <= {center_cols, center_rows, center_inside};
        count_tag[1]  <= {pixel_cols, pixel_rows};
        for (j = 2; j <= SOLVER_DELAY; j = j + 1)
            solver_tag[j] <= solver_tag[j-1];
        for (j = 2; j <= COUNT_DELAY; j = j + 1)
            count_tag[j] <= count_tag[j-1];
    end

    assign solver_inside = solver_tag[SOLVER_DELAY][0];
    assign solver_rows   = solver_tag[SOLVER_DELAY][2:1];
    assign solver_cols   = solver_tag[SOLVER_DELAY][4:3];

    assign output_rows   = count_tag[COUNT_DELAY][1:0];
    assign output_cols   = count_tag[COUNT_DELAY][3:2];
    assign output_valid  = stream_tag[FINAL_DELAY][0];
    assign output_first  = stream_tag[FINAL_DELAY][1];
    assign output_last   = stream_tag[FINAL_DELAY][2];

    // Pass 2 column and entry counters restart with each delayed line
    reg [8:0] coef_address;

    always @(posedge clk) begin
        if (coef_tag[PASS2_DELAY-1][2])
            coef_address <= 9'h1fd;
        else
            coef_address <= coef_address + 9'd1;
    end

    always @(posedge clk) begin
        if (!rst_n)
            pass2_entry <= 3'd0;
        else if (coef_tag[PASS2_DELAY-1][2])
            pass2_entry <= (pass2_entry == 3'd6) ? 3'd0 : pass2_entry + 3'd1;
    end

    assign pass2_column   = coef_tag[PASS2_DELAY][0];
    assign pass2_first    = coef_tag[PASS2_DELAY][1];
    assign pass2_restart  = coef_tag[PASS2_DELAY][2];
    assign pass2_subtract = coef_tag[PASS2_DELAY][3];
    assign pass2_address  = coef_address;

    // Clock-gate enables. Each stays open from one clock before the unit's
    // first edge of a line until its last flush slot has left the unit. They
    // reset open, so the gated units see edges while rst_n is low.
    reg [2:0] pass1_tail;
    reg [4:0] solver_tail;
    reg [2:0] pass2_tail;

    always @(posedge clk) begin
        if (!rst_n) begin
            enable_pass1  <= 1'b1;
            enable_solver <= 1'b1;
            enable_pass2  <= 1'b1;
            pass1_tail    <= 3'd0;
            solver_tail   <= 5'd0;
            pass2_tail    <= 3'd0;
        end else begin
            enable_pass1  <= tvalid | flush_due | busy | (pass1_tail != 3'd0);
            enable_solver <= coef_tag[SOLVER_DELAY-1][4] | (solver_tail != 5'd0);
            enable_pass2  <= coef_tag[PASS2_DELAY-1][4] | (pass2_tail != 3'd0);

            if (busy)
                pass1_tail <= 3'd5;
            else if (pass1_tail != 3'd0)
                pass1_tail <= pass1_tail - 3'd1;

            if (coef_tag[SOLVER_DELAY-1][4])
                solver_tail <= 5'd19;
            else if (solver_tail != 5'd0)
                solver_tail <= solver_tail - 5'd1;

            if (coef_tag[PASS2_DELAY-1][4])
                pass2_tail <= 3'd5;
            else if (pass2_tail != 3'd0)
                pass2_tail <= pass2_tail - 3'd1;
        end
    end

endmodule

`default_nettype wire
