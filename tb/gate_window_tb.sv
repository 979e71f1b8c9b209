// Clock-gate windows of birdwing_ltm, seen at the gate cells and SRAM macros
`timescale 1ns/1ps

module gate_window_tb;

  localparam real HALF_NS = 6.43;
  localparam int  WIDTH = 16;
  localparam int  HEIGHT = 16;
  localparam int  UNITS = 3;
  localparam int  MACROS = 10;
  localparam int  STARTS = 64;

  // Window of each unit in edges from the line's T0 and T1
  // (Birdwing-LTM plan, Clocks, Clock gating)
  localparam int OPEN_PASS1 = 0,  CLOSE_PASS1 = 6;
  localparam int OPEN_SOLVER = 5, CLOSE_SOLVER = 24;
  localparam int OPEN_PASS2 = 22, CLOSE_PASS2 = 27;

  // ports
  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [19:0] s_axis_tdata = 20'd0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire  [11:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  logic [9:0]  s_axil_awaddr = 10'd0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = 32'd0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  wire  [7:0]  scan_out;

  birdwing_ltm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_wvalid  (s_axil_wvalid),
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

  // Probes on cell and macro pins. Synthesis flattens the hierarchy into
  // escaped instance names, so a netlist run compiles with NETLIST.
  wire [UNITS-1:0]  gate;
  wire [MACROS-1:0] read_select;
  wire [MACROS-1:0] read_clock;

`ifdef NETLIST
  assign gate[0] = dut.\u_gate_pass1.u_cell .GATE;
  assign gate[1] = dut.\u_gate_solver.u_cell .GATE;
  assign gate[2] = dut.\u_gate_pass2.u_cell .GATE;
  assign read_select[0] = dut.\u_pass1.g_macro[0].u_sram.u_macro .csb1;
  assign read_select[1] = dut.\u_pass1.g_macro[1].u_sram.u_macro .csb1;
  assign read_select[2] = dut.\u_pass1.g_macro[2].u_sram.u_macro .csb1;
  assign read_select[3] = dut.\u_pass1.g_macro[3].u_sram.u_macro .csb1;
  assign read_select[4] = dut.\u_pass2.g_macro[0].u_sram.u_macro .csb1;
  assign read_select[5] = dut.\u_pass2.g_macro[1].u_sram.u_macro .csb1;
  assign read_select[6] = dut.\u_pass2.g_macro[2].u_sram.u_macro .csb1;
  assign read_select[7] = dut.\u_pass2.g_macro[3].u_sram.u_macro .csb1;
  assign read_select[8] = dut.\u_pass2.g_macro[4].u_sram.u_macro .csb1;
  assign read_select[9] = dut.\u_pass2.g_macro[5].u_sram.u_macro .csb1;
  assign read_clock[0] = dut.\u_pass1.g_macro[0].u_sram.u_macro .clk1;
  assign read_clock[1] = dut.\u_pass1.g_macro[1].u_sram.u_macro .clk1;
  assign read_clock[2] = dut.\u_pass1.g_macro[2].u_sram.u_macro .clk1;
  assign read_clock[3] = dut.\u_pass1.g_macro[3].u_sram.u_macro .clk1;
  assign read_clock[4] = dut.\u_pass2.g_macro[0].u_sram.u_macro .clk1;
  assign read_clock[5] = dut.\u_pass2.g_macro[1].u_sram.u_macro .clk1;
  assign read_clock[6] = dut.\u_pass2.g_macro[2].u_sram.u_macro .clk1;
  assign read_clock[7] = dut.\u_pass2.g_macro[3].u_sram.u_macro .clk1;
  assign read_clock[8] = dut.\u_pass2.g_macro[4].u_sram.u_macro .clk1;
  assign read_clock[9] = dut.\u_pass2.g_macro[5].u_sram.u_macro .clk1;
`else
  assign gate[0] = dut.u_gate_pass1.u_cell.GATE;
  assign gate[1] = dut.u_gate_solver.u_cell.GATE;
  assign gate[2] = dut.u_gate_pass2.u_cell.GATE;
  assign read_select[0] = dut.u_pass1.g_macro[0].u_sram.u_macro.csb1;
  assign read_select[1] = dut.u_pass1.g_macro[1].u_sram.u_macro.csb1;
  assign read_select[2] = dut.u_pass1.g_macro[2].u_sram.u_macro.csb1;
  assign read_select[3] = dut.u_pass1.g_macro[3].u_sram.u_macro.csb1;
  assign read_select[4] = dut.u_pass2.g_macro[0].u_sram.u_macro.csb1;
  assign read_select[5] = dut.u_pass2.g_macro[1].u_sram.u_macro.csb1;
  assign read_select[6] = dut.u_pass2.g_macro[2].u_sram.u_macro.csb1;
  assign read_select[7] = dut.u_pass2.g_macro[3].u_sram.u_macro.csb1;
  assign read_select[8] = dut.u_pass2.g_macro[4].u_sram.u_macro.csb1;
  assign read_select[9] = dut.u_pass2.g_macro[5].u_sram.u_macro.csb1;
  assign read_clock[0] = dut.u_pass1.g_macro[0].u_sram.u_macro.clk1;
  assign read_clock[1] = dut.u_pass1.g_macro[1].u_sram.u_macro.clk1;
  assign read_clock[2] = dut.u_pass1.g_macro[2].u_sram.u_macro.clk1;
  assign read_clock[3] = dut.u_pass1.g_macro[3].u_sram.u_macro.clk1;
  assign read_clock[4] = dut.u_pass2.g_macro[0].u_sram.u_macro.clk1;
  assign read_clock[5] = dut.u_pass2.g_macro[1].u_sram.u_macro.clk1;
  assign read_clock[6] = dut.u_pass2.g_macro[2].u_sram.u_macro.clk1;
  assign read_clock[7] = dut.u_pass2.g_macro[3].u_sram.u_macro.clk1;
  assign read_clock[8] = dut.u_pass2.g_macro[4].u_sram.u_macro.clk1;
  assign read_clock[9] = dut.u_pass2.g_macro[5].u_sram.u_macro.clk1;
`endif

  // bench state
  integer cycle = 0;
  integer errors = 0;
  integer checked = 0;
  integer blank_checked = 0;
  integer reads = 0;
  bit     line_first = 1'b0;
  bit     frame_last_line = 1'b0;
  integer previous_start = -1;

  integer starts [0:STARTS-1];
  integer start_count = 0;

  integer open_edge  [0:UNITS-1];
  integer close_edge [0:UNITS-1];

  bit     reset_edge;
  bit     gate_history [0:UNITS-1][0:2];
  logic   select_before [0:MACROS-1];
  integer clock_rises [0:MACROS-1];
  integer clock_seen  [0:MACROS-1];

  initial begin
    open_edge[0] = OPEN_PASS1;   close_edge[0] = CLOSE_PASS1;
    open_edge[1] = OPEN_SOLVER;  close_edge[1] = CLOSE_SOLVER;
    open_edge[2] = OPEN_PASS2;   close_edge[2] = CLOSE_PASS2;
    for (int m = 0; m < MACROS; m++) begin
      clock_rises[m] = 0;
      clock_seen[m] = 0;
    end
  end

  function automatic string unit_name(int u);
    case (u)
      0: return "pass 1";
      1: return "solver";
      default: return "pass 2";
    endcase
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // clocks, cfg_clk with aligned rising edges
  always begin
    #(HALF_NS);
    clk = 1'b1;
    cfg_clk = ~cfg_clk;
    cycle++;
    #(HALF_NS);
    clk = 1'b0;
  end

  // Line starts. T0 is the edge after the one that samples a line's first
  // beat, and each flush line starts one line period after the one before.
  function automatic void add_start(int edge_number);
    if (start_count == STARTS) begin
      for (int i = 1; i < STARTS; i++) starts[i-1] = starts[i];
      start_count--;
    end
    starts[start_count] = edge_number;
    start_count++;
  endfunction

  function automatic bit in_window(int u, int edge_number);
    for (int i = 0; i < start_count; i++)
      if (edge_number >= starts[i] + open_edge[u] && edge_number <= starts[i] + WIDTH + 5 + close_edge[u])
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    reset_edge <= !rst_n;
    if (!rst_n) begin
      start_count = 0;
      previous_start = -1;
    end else if (s_axis_tvalid && line_first) begin
      add_start(cycle + 1);
      if (frame_last_line)
        for (int k = 1; k <= 6; k++) add_start(cycle + 1 + k * (cycle + 1 - previous_start));
      previous_start = cycle + 1;
    end
  end

  // gated read clocks
  generate
    for (genvar m = 0; m < MACROS; m++) begin : g_read
      always @(posedge read_clock[m]) clock_rises[m]++;
    end
  endgenerate

  // Enables against the windows. They reset to 1, and a core reset drops
  // every line in flight, so the gates close on the first edge after it.
  always @(negedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      bit want;
      want = reset_edge || in_window(u, cycle);
      if (gate[u] !== want)
        fail($sformatf("%s enable %b after edge %0d, %0d in its window", unit_name(u), gate[u], cycle, want));
      if (!want) blank_checked++;
      checked++;
      gate_history[u][2] = gate_history[u][1];
      gate_history[u][1] = gate_history[u][0];
      gate_history[u][0] = gate[u];
    end

    // A macro read at an edge needs the enable from the two edges before,
    // one for the port register in ltm_sram and one for the macro.
    for (int m = 0; m < MACROS; m++) begin
      int u;
      u = (m < 4) ? 0 : 2;
      if (clock_rises[m] != clock_seen[m] && select_before[m] === 1'b0) begin
        reads++;
        if (gate_history[u][1] !== 1'b1 || gate_history[u][2] !== 1'b1)
          fail($sformatf("%s SRAM %0d read at edge %0d, enable %b %b over the two clocks before",
                         unit_name(u), m, cycle, gate_history[u][2], gate_history[u][1]));
      end
      clock_seen[m] = clock_rises[m];
      select_before[m] = read_select[m];
    end
  end

  // stimulus
  task automatic wait_clocks(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic write_register(logic [9:0] address, logic [31:0] data);
    while (cfg_clk != 1'b1) @(negedge clk);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do @(posedge cfg_clk); while (!(s_axil_awready && s_axil_wready));
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    do @(posedge cfg_clk); while (!s_axil_bvalid);
    if (s_axil_bresp != 2'd0) fail($sformatf("write to %03h answered %0d", address, s_axil_bresp));
    @(negedge clk);
  endtask

  // One frame of WIDTH x HEIGHT with the given line period, then its six
  // flush lines and the vertical blanking
  task automatic send_frame(int period, int blanking_lines, int reset_line = -1);
    for (int y = 0; y < HEIGHT; y++) begin
      for (int x = 0; x < period; x++) begin
        s_axis_tvalid = (x < WIDTH);
        s_axis_tuser = (x == 0 && y == 0);
        s_axis_tlast = (x == WIDTH - 1);
        s_axis_tdata = (x < WIDTH) ? 20'(1000 * (x + 1) + 77 * y) : 20'd0;
        line_first = (x == 0);
        frame_last_line = (y == HEIGHT - 1);
        if (y == reset_line && x == WIDTH / 2) rst_n = 1'b0;
        if (y == reset_line && x == WIDTH / 2 + 4) begin
          rst_n = 1'b1;
          s_axis_tvalid = 1'b0;
          line_first = 1'b0;
          wait_clocks(period * (blanking_lines + 6));
          return;
        end
        @(negedge clk);
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    line_first = 1'b0;
    frame_last_line = 1'b0;
    wait_clocks(period * (blanking_lines + 6));
  endtask

  initial begin
    wait_clocks(8);
    while (cfg_clk != 1'b1) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_clocks(4);

    // 16 x 16 frames from the first start of frame
    write_register(10'h00C, {6'd0, 10'(HEIGHT), 6'd0, 10'(WIDTH)});
    write_register(10'h004, 32'd1);
    wait_clocks(40);

    send_frame(40, 4);
    send_frame(WIDTH + 6, 3);
    send_frame(96, 2);
    send_frame(64, 2, 5);
    send_frame(40, 3);

    if (reads == 0) fail("no SRAM read seen");
    $display("%0d enable samples, %0d outside a window, %0d SRAM reads", checked, blank_checked, reads);
    if (errors != 0) $display("BENCH FAIL %0d errors", errors);
    else $display("BENCH PASS");
    $finish(0);
  end

endmodule
