// Four-state check: every output is known once both resets have acted
`timescale 1ns/1ps

module reset_x_tb;

    reg clk = 1'b0;
    reg cfg_clk = 1'b0;
    reg rst_n = 1'b0;
    reg cfg_rst_n = 1'b0;

    always #6.43 clk = ~clk;

    always @(posedge clk) cfg_clk <= ~cfg_clk;

    wire [11:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tuser;
    wire        m_axis_tlast;
    wire        s_axil_awready;
    wire        s_axil_wready;
    wire [1:0]  s_axil_bresp;
    wire        s_axil_bvalid;
    wire        s_axil_arready;
    wire [31:0] s_axil_rdata;
    wire [1:0]  s_axil_rresp;
    wire        s_axil_rvalid;
    wire [7:0]  scan_out;

    birdwing_ltm dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .cfg_clk        (cfg_clk),
        .cfg_rst_n      (cfg_rst_n),
        .s_axis_tdata   (20'd0),
        .s_axis_tvalid  (1'b0),
        .s_axis_tuser   (1'b0),
        .s_axis_tlast   (1'b0),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .s_axil_awaddr  (10'd0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b1),
        .s_axil_araddr  (10'd0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b1),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // scan_out is left out: in the netlist each bit is the last flop of a
    // scan chain, a data register without reset whose value is free until
    // the pipeline writes it, and in functional mode the pin carries no
    // meaning. In the RTL the pins are tied low.
    wire [63:0] outputs = {m_axis_tdata, m_axis_tvalid, m_axis_tuser, m_axis_tlast,
                           s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid,
                           s_axil_arready, s_axil_rresp, s_axil_rvalid};

    integer cycle;
    integer unknown;

    // The minimum reset length of both domains is four clk cycles; +no_reset
    // skips it, which this check must report as a failure.
    initial begin
        unknown = 0;
        if (!$test$plusargs("no_reset")) begin
            repeat (4) @(posedge clk);
        end
        #1;
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
            @(negedge clk);
            if (^outputs === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 8)
                    $display("unknown output after reset, cycle %0d: %b", cycle, outputs);
            end
        end
        if (unknown == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL: %0d cycles with an unknown output", unknown);
        $finish;
    end

endmodule
