// Scan shift through all eight chains of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

    reg clk = 1'b0;
    reg scan_en = 1'b1;
    reg [7:0] scan_in = 8'd0;

    // Shift mode: both clocks at 50 ns, in phase
    always #25 clk = ~clk;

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
        .rst_n          (1'b1),
        .cfg_clk        (clk),
        .cfg_rst_n      (1'b1),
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
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Chain lengths from the stitching report, as +length0=N .. +length7=N
    integer length [0:7];
    reg [0:4095] sent [0:7];
    integer chain;
    integer cycle;
    integer longest;
    integer errors;
    integer seen;
    integer value;
    reg [31:0] lfsr;

    initial begin
        errors = 0;
        longest = 0;
        lfsr = 32'h1d872b41;
        for (chain = 0; chain < 8; chain = chain + 1) begin
            length[chain] = -1;
            sent[chain] = 0;
        end
        // Icarus takes only a plain variable as the target of $value$plusargs.
        if ($value$plusargs("length0=%d", value)) length[0] = value;
        if ($value$plusargs("length1=%d", value)) length[1] = value;
        if ($value$plusargs("length2=%d", value)) length[2] = value;
        if ($value$plusargs("length3=%d", value)) length[3] = value;
        if ($value$plusargs("length4=%d", value)) length[4] = value;
        if ($value$plusargs("length5=%d", value)) length[5] = value;
        if ($value$plusargs("length6=%d", value)) length[6] = value;
        if ($value$plusargs("length7=%d", value)) length[7] = value;
        for (chain = 0; chain < 8; chain = chain + 1) begin
            if (length[chain] < 1 || length[chain] > 3000) begin
                $display("SCAN FAIL: no valid length for chain %0d", chain);
                $finish;
            end
            if (length[chain] > longest)
                longest = length[chain];
        end

        // A random stream into every chain; each output must repeat its
        // input exactly its chain length later, and never earlier.
        for (cycle = 0; cycle < longest + 256; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < 8; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
                        errors = errors + 1;
                        if (errors <= 16)
                            $display("chain %0d cycle %0d: got %b, expected %b", chain, cycle,
                                     scan_out[chain], sent[chain][cycle - length[chain]]);
                    end
                end
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                sent[chain][cycle] = lfsr[0];
                scan_in[chain] = lfsr[0];
            end
        end
        seen = longest + 256;
        if (errors == 0)
            $display("SCAN PASS: 8 chains, longest %0d, %0d cycles", longest, seen);
        else
            $display("SCAN FAIL: %0d mismatches", errors);
        $finish;
    end

endmodule
