`timescale 1ns/1ps

module vtx_four_state_tb;

  parameter real CLK_PERIOD    = 7.128;  // the speed grade's, from scripts/four_state.sh
  localparam real HCLK_PERIOD  = 12.5;
  localparam int  READY_LIMIT  = 300;    // clk cycles from rst_n release to trk_ready
  localparam int  RESULT_LIMIT = 400;    // clk cycles from a last track to its result
  localparam int  RUN_LIMIT    = 3000;   // clk cycles for the whole run
  localparam int  STALL_CYCLES = 3;
  localparam int  ERROR_LIMIT  = 20;

  // REGISTER MAP
  localparam logic [7:0]  ADDR_ID             = 8'h00;
  localparam logic [7:0]  ADDR_PEAK_THRESHOLD = 8'h04;
  localparam logic [7:0]  ADDR_MERGE_DISTANCE = 8'h08;
  localparam logic [7:0]  ADDR_STATUS         = 8'h14;
  localparam logic [31:0] ID_VALUE            = 32'h5654_5802;

  // PORTS
  // No input has a value at time zero. Data inputs go back to unknown in every
  // cycle in which their transfer is not qualified.
  logic        clk;
  logic        rst_n;
  logic [11:0] trk_z0;
  logic [5:0]  trk_weight;
  logic [1:0]  trk_class;
  logic        trk_last;
  logic        trk_valid;
  logic        trk_ready;
  logic [5:0]  res_count;
  logic [11:0] res_z0;
  logic [17:0] res_weight;
  logic        res_valid;
  logic        res_ready;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [7:0]  haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  vtx dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .trk_z0     (trk_z0),
    .trk_weight (trk_weight),
    .trk_class  (trk_class),
    .trk_last   (trk_last),
    .trk_valid  (trk_valid),
    .trk_ready  (trk_ready),
    .res_count  (res_count),
    .res_z0     (res_z0),
    .res_weight (res_weight),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  initial begin
    #2.0;
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    hclk = 1'b0;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ERRORS
  int errors = 0;
  int checks = 0;
  int core_cycles = 0;
  int bus_cycles = 0;
  int results = 0;

  function automatic void fail(input string what);
    errors = errors + 1;
    if (errors <= ERROR_LIMIT) begin
      $display("FOUR-STATE ERROR at %0t ps, clk cycle %0d: %s", $time, cycle, what);
    end
  endfunction

  function automatic void check_known(input string name, input logic [31:0] value);
    checks = checks + 1;
    if ($isunknown(value)) begin
      fail($sformatf("%s is %h", name, value));
    end
  endfunction

  // CONTROL OUTPUTS
  // Sampled at the falling edge, half a cycle after the registers that drive them.
  bit core_checking = 1'b0;
  bit bus_checking = 1'b0;

  always @(negedge clk) begin
    if (core_checking) begin
      core_cycles = core_cycles + 1;
      check_known("trk_ready", 32'(trk_ready));
      check_known("res_valid", 32'(res_valid));
      check_known("scan_out", 32'(scan_out));
      if (res_valid === 1'b1) begin
        check_known("res_count", 32'(res_count));
      end
    end
  end

  always @(negedge hclk) begin
    if (bus_checking) begin
      bus_cycles = bus_cycles + 1;
      check_known("hreadyout", 32'(hreadyout));
      check_known("hresp", 32'(hresp));
    end
  end

  // TRACK PORT
  // Called at a falling edge. The track transfers at the first rising edge at
  // which trk_ready is high, and the fields go back to unknown after it.
  task automatic offer_track(input logic [11:0] z0, input logic [5:0] weight, input logic [1:0] resolution,
                             input logic last);
    trk_valid = 1'b1;
    trk_z0 = z0;
    trk_weight = weight;
    trk_class = resolution;
    trk_last = last;
    while (trk_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    trk_valid = 1'b0;
    trk_z0 = 'x;
    trk_weight = 'x;
    trk_class = 'x;
    trk_last = 'x;
  endtask

  // RESULT PORT
  // Expected results come from the reference model, for either peak threshold
  // that the bus writes below.
  task automatic take_result(input int stall_cycles, input logic [5:0] count, input logic [11:0] z0,
                             input logic [17:0] weight);
    int waited;
    waited = 0;
    while (res_valid !== 1'b1 && waited < RESULT_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (res_valid !== 1'b1) begin
      fail($sformatf("no result %0d within %0d cycles", results + 1, RESULT_LIMIT));
      return;
    end
    if (res_count !== count || res_z0 !== z0 || res_weight !== weight) begin
      fail($sformatf("result %0d is count %0d, z0 %0d, weight %0d; the model gives %0d, %0d, %0d", results + 1,
                     res_count, $signed(res_z0), res_weight, count, $signed(z0), weight));
    end
    repeat (stall_cycles) @(negedge clk);
    res_ready = 1'b1;
    @(negedge clk);
    results = results + 1;
  endtask

  // BUS
  // Called at a falling edge of hclk. The address phase is driven for one
  // cycle, then every field but hwdata goes back to unknown with hsel low.
  task automatic bus_idle();
    hsel = 1'b0;
    haddr = 'x;
    htrans = 'x;
    hwrite = 'x;
    hsize = 'x;
  endtask

  task automatic bus_write(input logic [7:0] address, input logic [31:0] data);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(negedge hclk);
    bus_idle();
    hwdata = data;
    while (hreadyout !== 1'b1) @(negedge hclk);
    @(negedge hclk);
    hwdata = 'x;
  endtask

  task automatic bus_read(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(negedge hclk);
    bus_idle();
    while (hreadyout !== 1'b1) @(negedge hclk);
    check_known($sformatf("hrdata of a read at 0x%02h", address), hrdata);
    if ((hrdata & mask) !== (expected & mask)) begin
      fail($sformatf("read at 0x%02h gave %h, expected %h under mask %h", address, hrdata, expected, mask));
    end
    @(negedge hclk);
  endtask

  // WATCHDOG
  initial begin
    repeat (RUN_LIMIT) @(posedge clk);
    fail($sformatf("run did not end within %0d cycles", RUN_LIMIT));
    $display("FOUR-STATE STOPPED: %0d errors", errors);
    $finish;
  end

  // SEQUENCE
  initial begin
    // Both resets asserted while every other input is still unknown
    #5.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (3) @(posedge clk);

    // Control inputs take their functional values, data inputs stay unknown
    scan_en = 1'b0;
    test_mode = 1'b0;
    trk_valid = 1'b0;
    res_ready = 1'b0;
    hsel = 1'b0;
    hready = 1'b1;
    repeat (4) @(posedge clk);

    // rst_n is released between clock edges and hresetn just after an hclk edge
    @(negedge clk);
    rst_n = 1'b1;
    core_checking = 1'b1;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    bus_checking = 1'b1;

    fork
      // BUS TRAFFIC
      // The first transfer starts in the first hclk cycle after release.
      begin
        @(negedge hclk);
        bus_write(ADDR_PEAK_THRESHOLD, 32'd250);
        bus_read(ADDR_PEAK_THRESHOLD, 32'd250, 32'hFFFF_FFFF);
        bus_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
        repeat (40) @(negedge hclk);
        bus_write(ADDR_MERGE_DISTANCE, 32'd4);
        bus_read(ADDR_MERGE_DISTANCE, 32'd4, 32'hFFFF_FFFF);
        // UPDATING can still be set by the write above
        bus_read(ADDR_STATUS, 32'd0, 32'hFFFF_FEFF);
      end

      // TRACKS AND RESULTS
      begin
        repeat (READY_LIMIT) begin
          @(negedge clk);
          if (trk_ready === 1'b1) break;
        end
        if (trk_ready !== 1'b1) begin
          fail($sformatf("trk_ready did not rise within %0d cycles of rst_n", READY_LIMIT));
        end

        // One event with an unknown cycle between tracks
        offer_track(12'd100, 6'd40, 2'd0, 1'b0);
        @(negedge clk);
        offer_track(12'd101, 6'd36, 2'd1, 1'b0);
        @(negedge clk);
        offer_track(12'd102, 6'd50, 2'd0, 1'b0);
        @(negedge clk);
        offer_track(12'd99, 6'd44, 2'd2, 1'b0);
        @(negedge clk);
        offer_track(12'd100, 6'd30, 2'd0, 1'b1);

        // The receiver stalls the first result while the next event is offered back to back
        fork
          take_result(STALL_CYCLES, 6'd1, 12'd102, 18'd5566);
          begin
            wait (res_valid === 1'b1);
            @(negedge clk);
            offer_track(-12'sd600, 6'd45, 2'd0, 1'b0);
            offer_track(-12'sd598, 6'd38, 2'd1, 1'b0);
            offer_track(12'd900, 6'd52, 2'd0, 1'b0);
            offer_track(12'd903, 6'd41, 2'd3, 1'b1);
          end
        join
        take_result(0, 6'd2, -12'sd598, 18'd2388);
        repeat (8) @(negedge clk);
      end
    join

    if (results != 2) begin
      fail($sformatf("%0d of 2 results seen", results));
    end
    $display("FOUR-STATE SUMMARY: %0d clk and %0d hclk cycles after reset, %0d values checked, %0d results, %0d errors",
             core_cycles, bus_cycles, checks, results, errors);
    $display("FOUR-STATE END");
    $finish;
  end

endmodule
