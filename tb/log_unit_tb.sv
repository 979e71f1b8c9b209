// Every 20-bit pixel through ltm_log against the reference model's luma
`timescale 1ns/1ps

module log_unit_tb;

  localparam int PIXELS = 1 << 20;
  localparam int LATENCY = 4;
  // every 67th slot has valid low, and slots 2 to 4 of every 4096 as well
  localparam int GAP_EVERY = 67;
  localparam int MAX_SHOWN = 10;

  logic        clk = 1'b0;
  logic        valid = 1'b0;
  logic [19:0] pixel = 20'd0;
  wire  [10:0] luma;

  ltm_log dut (
    .clk   (clk),
    .valid (valid),
    .pixel (pixel),
    .luma  (luma)
  );

  always #5 clk = ~clk;

  logic [11:0] want_of [0:PIXELS-1];
  logic [19:0] slot_pixel [0:LATENCY-1];
  logic        slot_valid [0:LATENCY-1];
  string       expect_path;
  int          slots, sent, compared, lows, mismatches;

  function automatic bit slot_is_low(int s);
    return (s % GAP_EVERY == GAP_EVERY - 1) || (s % 4096 >= 2 && s % 4096 <= 4);
  endfunction

  // an odd stride visits every pixel once, with far jumps between neighbours
  function automatic logic [19:0] nth_pixel(int n);
    return 20'(n * 699053);
  endfunction

  initial begin
    int s, n;
    logic [11:0] want;

    if (!$value$plusargs("expect=%s", expect_path)) begin
      $display("BENCH FAIL no +expect=FILE");
      $finish(0);
    end

    // expected luma by pixel value, with a marker that no luma can take
    for (int p = 0; p < PIXELS; p++) want_of[p] = 12'hFFF;
    $readmemh(expect_path, want_of);
    for (int p = 0; p < PIXELS; p++)
      if (want_of[p] > 12'h7FF) begin
        $display("BENCH FAIL %s has no luma for pixel %0d", expect_path, p);
        $finish(0);
      end

    // Valid-low slots carry a pixel as well, because the RTL has to zero the
    // table inputs itself. With them zeroed it gives the luma of pixel 0.
    s = 0;
    n = 0;
    while (n < PIXELS || s < n + lows + LATENCY) begin
      @(negedge clk);
      if (s >= LATENCY && s - LATENCY < n + lows) begin
        want = slot_valid[s % LATENCY] ? want_of[slot_pixel[s % LATENCY]] : want_of[0];
        compared++;
        if (luma !== want[10:0]) begin
          mismatches++;
          if (mismatches <= MAX_SHOWN)
            $display("MISMATCH slot %0d pixel %0d valid %0d luma %0d want %0d",
                     s - LATENCY, slot_pixel[s % LATENCY], slot_valid[s % LATENCY], luma, want);
        end
      end

      // pixel of slot s now, its valid flag one clock later with the stage 1 result
      valid = (s >= 1) ? slot_valid[(s - 1) % LATENCY] : 1'b0;
      if (n < PIXELS) begin
        slot_valid[s % LATENCY] = !slot_is_low(s);
        slot_pixel[s % LATENCY] = slot_valid[s % LATENCY] ? nth_pixel(n) : ~nth_pixel(n);
        if (slot_valid[s % LATENCY]) n++;
        else lows++;
        pixel = slot_pixel[s % LATENCY];
      end else begin
        slot_valid[s % LATENCY] = 1'b0;
        pixel = 20'hFFFFF;
      end
      s++;
    end

    $display("SAMPLES %0d compared, %0d with valid low", compared, lows);
    if (compared != PIXELS + lows) $display("BENCH FAIL %0d samples, not %0d", compared, PIXELS + lows);
    else if (mismatches != 0) $display("BENCH FAIL %0d mismatches", mismatches);
    else $display("BENCH PASS");
    $finish(0);
  end

endmodule
