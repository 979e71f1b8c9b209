// Birdwing-LTM local tone mapper, top level
`default_nettype none

module birdwing_ltm #(
    parameter SEGMENTS = 64
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,

    input  wire [19:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tuser,
    input  wire        s_axis_tlast,

    output reg  [11:0] m_axis_tdata,
    output reg         m_axis_tvalid,
    output reg         m_axis_tuser,
    output reg         m_axis_tlast,

    input  wire [9:0]  s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [9:0]  s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,

    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // Chains are stitched after placement
    assign scan_out = 8'b0;

    // Input register. The beat flag is cleared in reset, so a beat offered
    // while rst_n is low never reaches the slot generator.
    reg [19:0] pixel_in;
    reg        beat_valid;
    reg        beat_first;
    reg        beat_last;

    always @(posedge clk) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= s_axis_tvalid;
    end

    always @(posedge clk) begin
        pixel_in   <= s_axis_tdata;
        beat_first <= s_axis_tuser;
        beat_last  <= s_axis_tlast;
    end

    // Active parameter set
    wire [9:0]               width;
    wire [9:0]               height;
    wire [19:0]              epsilon;
    wire [7:0]               gain;
    wire [(SEGMENTS+1)*12-1:0] curve;

    // Frame timing
    wire       pixel_valid;
    wire       frame_start;
    wire [2:0] status_flags;
    wire [2:0] status_clear;
    wire [7:0] frame_count;

    wire       pass1_column;
    wire [8:0] pass1_address;
    wire       pass1_first;
    wire [2:0] pass1_entry;
    wire       pass1_restart;
    wire       pass1_subtract;

    wire       pass2_column;
    wire [8:0] pass2_address;
    wire       pass2_first;
    wire [2:0] pass2_entry;
    wire       pass2_restart;
    wire       pass2_subtract;

    wire [2:0] center_entry;
    wire       solver_inside;
    wire [1:0] solver_rows;
    wire [1:0] solver_cols;
    wire [1:0] output_rows;
    wire [1:0] output_cols;
    wire       output_valid;
    wire       output_first;
    wire       output_last;

    wire       enable_pass1;
    wire       enable_solver;
    wire       enable_pass2;

    ltm_timing u_timing (
        .clk            (clk),
        .rst_n          (rst_n),
        .tvalid         (beat_valid),
        .tuser          (beat_first),
        .tlast          (beat_last),
        .width          (width),
        .height         (height),
        .status_clear   (status_clear),
        .pixel_valid    (pixel_valid),
        .frame_start    (frame_start),
        .status_flags   (status_flags),
        .frame_count    (frame_count),
        .pass1_column   (pass1_column),
        .pass1_address  (pass1_address),
        .pass1_first    (pass1_first),
        .pass1_entry    (pass1_entry),
        .pass1_restart  (pass1_restart),
        .pass1_subtract (pass1_subtract),
        .center_entry   (center_entry),
        .solver_inside  (solver_inside),
        .solver_rows    (solver_rows),
        .solver_cols    (solver_cols),
        .pass2_column   (pass2_column),
        .pass2_address  (pass2_address),
        .pass2_first    (pass2_first),
        .pass2_entry    (pass2_entry),
        .pass2_restart  (pass2_restart),
        .pass2_subtract (pass2_subtract),
        .output_rows    (output_rows),
        .output_cols    (output_cols),
        .output_valid   (output_valid),
        .output_first   (output_first),
        .output_last    (output_last),
        .enable_pass1   (enable_pass1),
        .enable_solver  (enable_solver),
        .enable_pass2   (enable_pass2)
    );

    // Clock gates
    wire clk_pass1;
    wire clk_solver;
    wire clk_pass2;

    ltm_clock_gate u_gate_pass1 (
        .clk     (clk),
        .enable  (enable_pass1),
        .scan_en (scan_en),
        .gclk    (clk_pass1)
    );

    ltm_clock_gate u_gate_solver (
        .clk     (clk),
        .enable  (enable_solver),
        .scan_en (scan_en),
        .gclk    (clk_solver)
    );

    ltm_clock_gate u_gate_pass2 (
        .clk     (clk),
        .enable  (enable_pass2),
        .scan_en (scan_en),
        .gclk    (clk_pass2)
    );

    // Log luminance
    wire [10:0] luma;

    ltm_log u_log (
        .clk   (clk),
        .valid (pixel_valid),
        .pixel (pixel_in),
        .luma  (luma)
    );

    // Pass 1 over L and L squared
    wire [76:0] pass1_history;
    wire [16:0] sum_luma;
    wire [27:0] sum_square;

    ltm_boxsum #(
        .A_WIDTH    (11),
        .B_WIDTH    (11),
        .SQUARE_B   (1),
        .COLA_WIDTH (14),
        .COLB_WIDTH (25),
        .ROWA_WIDTH (17),
        .ROWB_WIDTH (28),
        .MACROS     (4)
    ) u_pass1 (
        .clk       (clk_pass1),
        .rst_n     (rst_n),
        .column    (pass1_column),
        .address   (pass1_address),
        .first     (pass1_first),
        .entry     (pass1_entry),
        .restart   (pass1_restart),
        .subtract  (pass1_subtract),
        .in_a      (luma),
        .in_b      (luma),
        .history_a (pass1_history),
        .sum_a     (sum_luma),
        .sum_b     (sum_square)
    );

    // Coefficients
    wire [10:0] coef_a;
    wire [11:0] coef_b;

    ltm_solver u_solver (
        .clk     (clk_solver),
        .sum     (sum_luma),
        .square  (sum_square),
        .in_image (solver_inside),
        .rows    (solver_rows),
        .cols    (solver_cols),
        .epsilon (epsilon),
        .coef_a  (coef_a),
        .coef_b  (coef_b)
    );

    // Pass 2 over a and b
    wire [16:0] sum_coef_a;
    wire [17:0] sum_coef_b;

    ltm_boxsum #(
        .A_WIDTH    (11),
        .B_WIDTH    (12),
        .SQUARE_B   (0),
        .COLA_WIDTH (14),
        .COLB_WIDTH (15),
        .ROWA_WIDTH (17),
        .ROWB_WIDTH (18),
        .MACROS     (6)
    ) u_pass2 (
        .clk       (clk_pass2),
        .rst_n     (rst_n),
        .column    (pass2_column),
        .address   (pass2_address),
        .first     (pass2_first),
        .entry     (pass2_entry),
        .restart   (pass2_restart),
        .subtract  (pass2_subtract),
        .in_a      (coef_a),
        .in_b      (coef_b),
        .history_a (),
        .sum_a     (sum_coef_a),
        .sum_b     (sum_coef_b)
    );

    // L of the output pixel
    wire [10:0] center_luma;

    ltm_delay u_delay (
        .clk     (clk),
        .history (pass1_history),
        .entry   (center_entry),
        .luma    (center_luma)
    );

    // Output stage
    wire [11:0] pixel_out;

    ltm_output #(
        .SEGMENTS (SEGMENTS)
    ) u_output (
        .clk    (clk),
        .sum_a  (sum_coef_a),
        .sum_b  (sum_coef_b),
        .rows   (output_rows),
        .cols   (output_cols),
        .luma   (center_luma),
        .gain   (gain),
        .curve  (curve),
        .pixel  (pixel_out)
    );

    // Output register
    always @(posedge clk) begin
        if (!rst_n) begin
            m_axis_tdata  <= 12'd0;
            m_axis_tvalid <= 1'b0;
            m_axis_tuser  <= 1'b0;
            m_axis_tlast  <= 1'b0;
        end else begin
            m_axis_tdata  <= output_valid ? pixel_out : 12'd0;
            m_axis_tvalid <= output_valid;
            m_axis_tuser  <= output_first;
            m_axis_tlast  <= output_last;
        end
    end

    // Configuration
    ltm_regs #(
        .SEGMENTS (SEGMENTS)
    ) u_regs (
        .cfg_clk        (cfg_clk),
        .cfg_rst_n      (cfg_rst_n),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .clk            (clk),
        .rst_n          (rst_n),
        .frame_start    (frame_start),
        .status_flags   (status_flags),
        .frame_count    (frame_count),
        .status_clear   (status_clear),
        .width          (width),
        .height         (height),
        .epsilon        (epsilon),
        .gain           (gain),
        .curve          (curve)
    );

endmodule

`default_nettype wire
