`timescale 1ns/1ps

module vtx_scan_shift_tb;

  // Chain count, lengths and inversions, written from the netlist by scripts/scan_chains.py
  `include "chains.svh"

  localparam real PERIOD       = 40.0;   // shift clock, 25 MHz
  localparam int  EXTRA_BITS   = 64;     // shifted beyond the longest chain
  localparam int  MAX_BITS     = 8192;
  localparam int  REPORT_LIMIT = 3;      // mismatches printed for each chain

  // PORTS
  logic        clk;
  logic        hclk;
  logic        rst_n;
  logic        hresetn;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        trk_ready;
  logic [5:0]  res_count;
  logic [11:0] res_z0;
  logic [17:0] res_weight;
  logic        res_valid;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  vtx dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .trk_z0     (12'd0),
    .trk_weight (6'd0),
    .trk_class  (2'd0),
    .trk_last   (1'b0),
    .trk_valid  (1'b0),
    .trk_ready  (trk_ready),
    .res_count  (res_count),
    .res_z0     (res_z0),
    .res_weight (res_weight),
    .res_valid  (res_valid),
    .res_ready  (1'b1),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (1'b0),
    .haddr      (8'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // PATTERNS
  // Every chain gets its own xorshift sequence, so a bit that crosses from one
  // chain into another does not match by chance.
  logic [MAX_BITS-1:0] pattern  [CHAINS];
  logic [MAX_BITS-1:0] observed [CHAINS];
  logic [31:0] state;
  int longest;
  int bits;
  int errors = 0;

  function automatic bit next_bit();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[31];
  endfunction

  // Delay at which the observed bits of a chain match its pattern, or zero
  function automatic int matching_delay(input int chain);
    bit inverted;
    bit agrees;
    inverted = chain_inverted(chain);
    for (int delay = 1; delay <= bits; delay++) begin
      agrees = 1'b1;
      for (int k = delay - 1; k < bits && agrees; k++) begin
        if (observed[chain][k] !== (pattern[chain][k - delay + 1] ^ inverted)) begin
          agrees = 1'b0;
        end
      end
      if (agrees) begin
        return delay;
      end
    end
    return 0;
  endfunction

  initial begin
    // SHIFT MODE
    // Resets stay inactive, and no flop is initialized, so every chain shows
    // unknown values until the first pattern bit reaches its end.
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) > longest) begin
        longest = chain_length(chain);
      end
    end
    bits = longest + EXTRA_BITS;
    if (bits > MAX_BITS) begin
      $display("SCAN-SHIFT ERROR: %0d bits to shift, the bench holds %0d", bits, MAX_BITS);
      $display("SCAN-SHIFT STOPPED: 1 errors");
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_7F4B);
      for (int k = 0; k < bits; k++) begin
        pattern[chain][k] = next_bit();
      end
    end

    // SHIFT
    // Both clocks rise together. scan_out is sampled a quarter period after
    // each rising edge.
    #(PERIOD / 2.0);
    for (int k = 0; k < bits; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][k];
      end
      #(PERIOD / 4.0);
      clk = 1'b1;
      hclk = 1'b1;
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][k] = scan_out[chain];
      end
      #(PERIOD / 4.0);
      clk = 1'b0;
      hclk = 1'b0;
      #(PERIOD / 4.0);
    end

    // COMPARE
    // After the rising edge of bit k the last flop of a chain of length L holds
    // pattern bit k - L + 1.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int early;
      int mismatches;
      logic expected;
      length = chain_length(chain);
      early = 0;
      mismatches = 0;
      for (int k = 0; k < bits; k++) begin
        if (k < length - 1) begin
          if (!$isunknown(observed[chain][k])) begin
            early = early + 1;
          end
        end else begin
          expected = pattern[chain][k - length + 1] ^ chain_inverted(chain);
          if (observed[chain][k] !== expected) begin
            mismatches = mismatches + 1;
            if (mismatches <= REPORT_LIMIT) begin
              $display("SCAN-SHIFT ERROR: chain %0d, bit %0d: scan_out is %b, expected %b", chain, k,
                       observed[chain][k], expected);
            end
          end
        end
      end
      if (early > 0) begin
        $display("SCAN-SHIFT ERROR: chain %0d shows %0d known bits before a chain of %0d flops can", chain, early,
                 length);
      end
      if (mismatches > 0 || early > 0) begin
        errors = errors + 1;
        if (matching_delay(chain) == 0) begin
          $display("SCAN-SHIFT ERROR: chain %0d: the pattern appears at no delay of 1 to %0d cycles", chain, bits);
        end else begin
          $display("SCAN-SHIFT ERROR: chain %0d: the pattern appears delayed by %0d cycles, not %0d", chain,
                   matching_delay(chain), length);
        end
      end
      $display("SCAN-SHIFT CHAIN %0d: %0d flops, %0d bits shifted, %0d mismatches", chain, length, bits,
               mismatches);
    end

    $display("SCAN-SHIFT SUMMARY: %0d chains, %0d bits each, %0d errors", CHAINS, bits, errors);
    $display("SCAN-SHIFT END");
    $finish;
  end

endmodule
