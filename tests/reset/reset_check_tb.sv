`timescale 1ns/1ps

module reset_check_tb;

  localparam real CLK_PERIOD_NS = 10.0;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real HCLK_PHASE_NS = 3.7;
  localparam real SETTLE_NS = 1.0;             // after a clock edge, before a check
  localparam int RESET_CYCLES = 20;            // clk cycles with both resets low
  localparam int ACTED_CYCLES = 8;             // clk cycles after assertion before the first check
  localparam int RUN_CYCLES = 400;             // clk cycles checked after release
  localparam int READY_HOLD_CYCLES = 200;      // tmpl_tready stays low this long after release
  localparam logic [31:0] ID_VALUE = 32'h4354_4701;
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam int ERROR_LIMIT = 10;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(HCLK_PHASE_NS);
    forever #(HCLK_PERIOD_NS / 2) hclk = ~hclk;
  end

  // PORTS OF THE BLOCK
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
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
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = 4'b0011;
  logic hmastlock = 1'b0;
  logic hready = 1'b1;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic [15:0] scan_out;

  ctg dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .hresetn(hresetn),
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // X CHECKS
  // Every edge of each clock is followed by a look at the outputs of its
  // domain, from the point where the reset has acted until the run ends.
  bit checking = 1'b0;
  int x_errors = 0;
  int clk_checks = 0;
  int hclk_checks = 0;

  task automatic report_x(string name, logic value);
    x_errors++;
    if (x_errors <= ERROR_LIMIT) begin
      $display("%t: %s is %b", $realtime, name, value);
    end
  endtask

  always @(clk) begin
    #(SETTLE_NS);
    if (checking) begin
      clk_checks++;
      if ($isunknown(pix_tready)) report_x("pix_tready", pix_tready);
      if ($isunknown(tmpl_tvalid)) report_x("tmpl_tvalid", tmpl_tvalid);
      if ($isunknown(tmpl_tlast)) report_x("tmpl_tlast", tmpl_tlast);
    end
  end

  always @(hclk) begin
    #(SETTLE_NS);
    if (checking) begin
      hclk_checks++;
      if ($isunknown(hreadyout)) report_x("hreadyout", hreadyout);
      if ($isunknown(hresp)) report_x("hresp", hresp);
    end
  end

  // AHB-LITE READS
  // The address phase is driven just after an hclk edge and the data is
  // looked at halfway through the data phase.
  int reads = 0;
  int read_errors = 0;

  task automatic read_id(int count);
    for (int beat = 0; beat < count; beat++) begin
      hsel = 1'b1;
      haddr = ID_ADDRESS;
      htrans = 2'b10;
      hwrite = 1'b0;
      hsize = 3'd2;
      @(posedge hclk);
      #(SETTLE_NS);
      if (beat == count - 1) begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
      @(negedge hclk);
      reads++;
      if (hrdata !== ID_VALUE) begin
        read_errors++;
        $display("%t: ID read returned %h, expected %h", $realtime, hrdata, ID_VALUE);
      end
      @(posedge hclk);
      #(SETTLE_NS);
    end
  endtask

  // SEQUENCE
  int ready_cycle = -1;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    repeat (ACTED_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - ACTED_CYCLES) @(posedge clk);

    // hresetn leaves reset just after an hclk edge, and rst_n between edges.
    @(posedge hclk);
    #(SETTLE_NS);
    hresetn = 1'b1;
    read_id(1);
    @(negedge clk);
    #(CLK_PERIOD_NS / 4);
    rst_n = 1'b1;

    fork
      begin
        repeat (20) @(posedge hclk);
        #(SETTLE_NS);
        read_id(4);
        repeat (100) @(posedge hclk);
        #(SETTLE_NS);
        read_id(2);
      end
      begin
        for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
          @(posedge clk);
          if (cycle == READY_HOLD_CYCLES) begin
            #(SETTLE_NS);
            tmpl_tready = 1'b1;
          end
          if (ready_cycle < 0 && pix_tready === 1'b1) begin
            ready_cycle = cycle;
          end
        end
      end
    join

    checking = 1'b0;

    // REPORT
    $display("checked %0d clk and %0d hclk edges: %0d unknown outputs", clk_checks, hclk_checks, x_errors);
    $display("read ID %0d times: %0d wrong or unknown", reads, read_errors);
    if (ready_cycle < 0) begin
      $display("pix_tready never rose in %0d clk cycles after rst_n rose", RUN_CYCLES);
    end else begin
      $display("pix_tready rose %0d clk cycles after rst_n rose", ready_cycle);
    end
    if (x_errors != 0 || read_errors != 0 || ready_cycle < 0) begin
      $display("reset check failed");
      $error("reset check failed");
    end else begin
      $display("reset check passed");
    end
    $finish;
  end

endmodule
