`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int STRIPES = 64;                 // bits of 0011 ahead of the walking one
  localparam int PATTERN_BITS = 160;
  localparam int WALK_START = 96;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;

  always #(SHIFT_PERIOD_NS / 2) hclk = ~hclk;

  // PORTS OF THE BLOCK
  logic [799:0] pix_tdata = '0;
  logic pix_tvalid = 1'b0;
  logic pix_tready;
  logic [1:0] pix_tuser = '0;
  logic pix_tlast = 1'b0;
  logic [63:0] tmpl_tdata;
  logic tmpl_tvalid;
  logic tmpl_tready = 1'b0;
  logic tmpl_tlast;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = '0;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = '0;
  logic hmastlock = 1'b0;
  logic hready = 1'b1;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ctg dut (
    .clk(clk),
    .rst_n(1'b1),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tuser(pix_tuser),
    .pix_tlast(pix_tlast),
    .tmpl_tdata(tmpl_tdata),
    .tmpl_tvalid(tmpl_tvalid),
    .tmpl_tready(tmpl_tready),
    .tmpl_tlast(tmpl_tlast),
    .hclk(hclk),
    .hresetn(1'b1),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hready(hready),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAIN LENGTHS
  int chain_length [CHAINS];
  bit chain_inverted [CHAINS];
  string chain_clock [CHAINS];
  int longest = 0;

  initial begin
    string path;
    int file;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverted;
      if ($fscanf(file, "%d %d %s", chain_length[chain], inverted, chain_clock[chain]) != 3) begin
        $fatal(1, "%s has no line for chain %0d", path, chain);
      end
      chain_inverted[chain] = inverted != 0;
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    $fclose(file);
  end

  // PATTERN
  // The walking one sits at a different place in each chain, so two chains
  // of equal length that arrive at each other's outputs still fail.
  function automatic logic pattern_bit(int chain, int index);
    if (index < STRIPES) begin
      return index[1];
    end
    return index == WALK_START + 2 * chain;
  endfunction

  // SHIFT AND COMPARE
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic first_seen [CHAINS];

  initial begin
    int passed;
    int failed;

    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Each pass of the loop sits on a falling edge, after exactly cycle
    // rising edges of both clocks since the first scan_in bit was applied.
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle - chain_length[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          expected = pattern_bit(chain, index) ^ chain_inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = index;
              first_seen[chain] = scan_out[chain];
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern_bit(chain, cycle) : 1'b0;
      end
    end

    // REPORT
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        passed++;
        $display("chain %2d: %4d flops on %s, passed", chain, chain_length[chain], chain_clock[chain]);
      end else begin
        failed++;
        $display("chain %2d: %4d flops on %s, failed: %0d of %0d bits wrong, first at bit %0d (expected %b, saw %b)",
                 chain, chain_length[chain], chain_clock[chain], mismatches[chain], PATTERN_BITS,
                 first_mismatch[chain], pattern_bit(chain, first_mismatch[chain]) ^ chain_inverted[chain],
                 first_seen[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule
