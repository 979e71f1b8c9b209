// Configuration registers: AXI4-Lite slave, staging and active parameter sets.
// Software writes the staging set on cfg_clk and sets COMMIT. The start of
// the next frame copies the staging set into the active set on clk and
// clears COMMIT with a pulse that cfg_clk sees exactly once. The ready
// outputs are registers, so a transfer is accepted one cycle after its valid
// signals are seen.
`default_nettype none

module ltm_regs #(
    parameter SEGMENTS = 32
) (
    input  wire                       cfg_clk,
    input  wire                       cfg_rst_n,

    input  wire [9:0]                 s_axil_awaddr,
    input  wire                       s_axil_awvalid,
    output wire                       s_axil_awready,
    input  wire [31:0]                s_axil_wdata,
    input  wire [3:0]                 s_axil_wstrb,
    input  wire                       s_axil_wvalid,
    output wire                       s_axil_wready,
    output reg  [1:0]                 s_axil_bresp,
    output reg                        s_axil_bvalid,
    input  wire                       s_axil_bready,
    input  wire [9:0]                 s_axil_araddr,
    input  wire                       s_axil_arvalid,
    output wire                       s_axil_arready,
    output reg  [31:0]                s_axil_rdata,
    output reg  [1:0]                 s_axil_rresp,
    output reg                        s_axil_rvalid,
    input  wire                       s_axil_rready,

    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       frame_start,
    input  wire [2:0]                 status_flags,
    input  wire [7:0]                 frame_count,
    output wire [2:0]                 status_clear,

    output reg  [9:0]                 width,
    output reg  [9:0]                 height,
    output reg  [19:0]                epsilon,
    output reg  [7:0]                 gain,
    output wire [(SEGMENTS+1)*12-1:0] curve
);

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    localparam [9:0]  WIDTH_RESET   = 10'd512;
    localparam [9:0]  HEIGHT_RESET  = 10'd512;
    localparam [19:0] EPSILON_RESET = 20'd2560;
    localparam [7:0]  GAIN_RESET    = 8'd16;
    localparam [7:0]  LAST_KNOT     = SEGMENTS[7:0];

    integer k;
    integer n;
    integer r;
    integer a;

    // Identity curve, with the last knot clamped to 12 bits
    function [11:0] knot_reset;
        input integer index;
        integer value;
        begin
            value = index * 4096 / SEGMENTS;
            if (value > 4095)
                knot_reset = 12'd4095;
            else
                knot_reset = value[11:0];
        end
    endfunction

    // Write handshake. Ready rises the cycle after both valids are seen, and
    // the write takes the address and data on the edge that completes the
    // handshake, while the master still holds them.
    reg write_accept;

    always @(posedge cfg_clk) begin
        if (!cfg_rst_n)
            write_accept <= 1'b0;
        else
            write_accept <= s_axil_awvalid & s_axil_wvalid & ~s_axil_bvalid & ~write_accept;
    end

    assign s_axil_awready = write_accept;
    assign s_axil_wready  = write_accept;

    wire [9:0]  write_address;
    wire [31:0] write_data;
    wire [3:0]  write_strobe;

    assign write_address = s_axil_awaddr;
    assign write_data    = s_axil_wdata;
    assign write_strobe  = s_axil_wstrb;

    // Read handshake, with the address taken on the handshake edge
    reg read_accept;

    always @(posedge cfg_clk) begin
        if (!cfg_rst_n)
            read_accept <= 1'b0;
        else
            read_accept <= s_axil_arvalid & ~s_axil_rvalid & ~read_accept;
    end

    assign s_axil_arready = read_accept;

    wire [9:0] read_address;

    assign read_address = s_axil_araddr;

    // Byte-strobed merge
    function [31:0] merge;
        input [31:0] current;
        input [31:0] data;
        input [3:0]  strobe;
        integer b;
        begin
            for (b = 0; b < 4; b = b + 1)
                merge[b*8 +: 8] = strobe[b] ? data[b*8 +: 8] : current[b*8 +: 8];
        end
    endfunction

    // Staging set and COMMIT
    reg        commit;
    reg [9:0]  staging_width;
    reg [9:0]  staging_height;
    reg [19:0] staging_epsilon;
    reg [7:0]  staging_gain;
    reg [11:0] staging_curve [0:SEGMENTS];
    reg [2:0]  clear_request;

    wire commit_clear;

    // Write decode
    wire [7:0]  write_word;
    wire [7:0]  write_knot;
    wire        write_aligned;
    wire        write_control;
    wire        write_status;
    wire        write_geometry;
    wire        write_epsilon;
    wire        write_gain;
    wire        write_curve;
    wire [31:0] geometry_next;
    wire [9:0]  width_next;
    wire [9:0]  height_next;
    wire        geometry_range;
    wire        write_error;

    assign write_word     = write_address[9:2];
    assign write_knot     = write_word - 8'h40;
    assign write_aligned  = write_address[1:0] == 2'b00;
    assign write_control  = write_aligned & (write_word == 8'h01);
    assign write_status   = write_aligned & (write_word == 8'h02);
    assign write_geometry = write_aligned & (write_word == 8'h03);
    assign write_epsilon  = write_aligned & (write_word == 8'h04);
    assign write_gain     = write_aligned & (write_word == 8'h05);
    assign write_curve    = write_aligned & (write_word >= 8'h40) & (write_knot <= LAST_KNOT);

    assign geometry_next  = merge({6'd0, staging_height, 6'd0, staging_width}, write_data, write_strobe);
    assign width_next     = geometry_next[9:0];
    assign height_next    = geometry_next[25:16];
    assign geometry_range = (width_next >= 10'd16) & (width_next <= 10'd512)
                          & (height_next >= 10'd16) & (height_next <= 10'd512);

    assign write_error = ~(write_control | write_status
                           | ((write_geometry & geometry_range) | write_epsilon | write_gain | write_curve) & ~commit);

    wire [31:0] epsilon_next;
    wire [31:0] gain_next;
    wire [31:0] knot_next;
    reg  [11:0] knot_current;

    always @(*) begin
        knot_current = 12'd0;
        for (k = 0; k <= SEGMENTS; k = k + 1) begin
            if (write_knot == k[7:0])
                knot_current = staging_curve[k];
        end
    end

    assign epsilon_next = merge({12'd0, staging_epsilon}, write_data, write_strobe);
    assign gain_next    = merge({24'd0, staging_gain}, write_data, write_strobe);
    assign knot_next    = merge({20'd0, knot_current}, write_data, write_strobe);

    always @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            commit          <= 1'b0;
            clear_request   <= 3'd0;
            staging_width   <= WIDTH_RESET;
            staging_height  <= HEIGHT_RESET;
            staging_epsilon <= EPSILON_RESET;
            staging_gain    <= GAIN_RESET;
            for (n = 0; n <= SEGMENTS; n = n + 1)
                staging_curve[n] <= knot_reset(n);
        end else begin
            // A set by software wins over the clear from the frame start
            if (write_accept & write_control & write_strobe[0] & write_data[0])
                commit <= 1'b1;
            else if (commit_clear)
                commit <= 1'b0;

            if (write_accept & write_status & write_strobe[0])
                clear_request <= write_data[2:0];
            else
                clear_request <= 3'd0;

            if (write_accept & ~write_error) begin
                if (write_geometry) begin
                    staging_width  <= width_next;
                    staging_height <= height_next;
                end

                if (write_epsilon)
                    staging_epsilon <= epsilon_next[19:0];

                if (write_gain)
                    staging_gain <= gain_next[7:0];

                for (n = 0; n <= SEGMENTS; n = n + 1) begin
                    if (write_curve && write_knot == n[7:0])
                        staging_curve[n] <= knot_next[11:0];
                end
            end
        end
    end

    // Write response
    always @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            s_axil_bvalid <= 1'b0;
            s_axil_bresp  <= OKAY;
        end else if (write_accept) begin
            s_axil_bvalid <= 1'b1;
            s_axil_bresp  <= write_error ? SLVERR : OKAY;
        end else if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
        end
    end

    // Read data
    wire [7:0] read_word;
    wire [7:0] read_knot;
    wire       read_aligned;
    reg [31:0] read_value;
    reg        read_hit;

    assign read_word    = read_address[9:2];
    assign read_knot    = read_word - 8'h40;
    assign read_aligned = read_address[1:0] == 2'b00;

    always @(*) begin
        read_hit   = read_aligned;
        read_value = 32'd0;
        case (read_word)
        8'h00:   read_value = {16'h4c54, 8'h01, SEGMENTS[7:0]};
        8'h01:   read_value = {31'd0, commit};
        8'h02:   read_value = {16'd0, frame_count, 5'd0, status_flags};
        8'h03:   read_value = {6'd0, staging_height, 6'd0, staging_width};
        8'h04:   read_value = {12'd0, staging_epsilon};
        8'h05:   read_value = {24'd0, staging_gain};
        default: begin
            read_hit = 1'b0;
            for (r = 0; r <= SEGMENTS; r = r + 1) begin
                if (read_word >= 8'h40 && read_knot == r[7:0]) begin
                    read_hit   = read_aligned;
                    read_value = {20'd0, staging_curve[r]};
                end
            end
        end
        endcase
    end

    always @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            s_axil_rvalid <= 1'b0;
            s_axil_rresp  <= OKAY;
            s_axil_rdata  <= 32'd0;
        end else if (read_accept) begin
            s_axil_rvalid <= 1'b1;
            s_axil_rresp  <= read_hit ? OKAY : SLVERR;
            s_axil_rdata  <= read_hit ? read_value : 32'd0;
        end else if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
        end
    end

    // cfg_rst_n as seen from clk
    reg cfg_reset_seen;

    always @(posedge cfg_clk) begin
        cfg_reset_seen <= cfg_rst_n;
    end

    // Active set, copied at a frame start while COMMIT is set. It takes its
    // reset values only when both resets are low together.
    reg [11:0] active_curve [0:SEGMENTS];

    wire copy;

    assign copy = frame_start & commit;

    always @(posedge clk) begin
        if (!rst_n && !cfg_reset_seen) begin
            width   <= WIDTH_RESET;
            height  <= HEIGHT_RESET;
            epsilon <= EPSILON_RESET;
            gain    <= GAIN_RESET;
            for (a = 0; a <= SEGMENTS; a = a + 1)
                active_curve[a] <= knot_reset(a);
        end else if (copy) begin
            width   <= staging_width;
            height  <= staging_height;
            epsilon <= staging_epsilon;
            gain    <= staging_gain;
            for (a = 0; a <= SEGMENTS; a = a + 1)
                active_curve[a] <= staging_curve[a];
        end
    end

    genvar g;
    generate
        for (g = 0; g <= SEGMENTS; g = g + 1) begin : g_curve
            assign curve[g*12 +: 12] = active_curve[g];
        end
    endgenerate

    // COMMIT clear, held two clk cycles so that cfg_clk samples it once
    reg clear_first;
    reg clear_second;

    always @(posedge clk) begin
        if (!rst_n) begin
            clear_first  <= 1'b0;
            clear_second <= 1'b0;
        end else begin
            clear_first  <= copy;
            clear_second <= clear_first;
        end
    end

    assign commit_clear = clear_first | clear_second;

    // STATUS clear. The flags are set a clock after their beat reaches the
    // pins, so the clear acts on the second clk edge of its cfg_clk cycle.
    reg [2:0] clear_seen;
    reg [2:0] clear_late;

    always @(posedge clk) begin
        if (!rst_n) begin
            clear_seen <= 3'd0;
            clear_late <= 3'd0;
        end else begin
            clear_seen <= clear_request;
            clear_late <= clear_request & ~clear_seen;
        end
    end

    assign status_clear = clear_late;

endmodule

`default_nettype wire
