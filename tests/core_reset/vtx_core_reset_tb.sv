`timescale 1ns/1ps

// rst_n while hresetn is low (block specification and interface, Resets: after rst_n the core uses the register
// reset values until the update lands, and the update waits while hresetn is low). The registers are first set away
// from every reset value and an event shows them in use; then hresetn falls, rst_n is pulsed, and the same tracks
// must give the reset values' result twice while hresetn stays low, and again after it rises. Both results come
// from the reference model through tests/cases/core_reset.*.hex (model/gen_cases.py).
module vtx_core_reset_tb;

  parameter real CLK_PERIOD    = 7.128;  // the speed grade's, from scripts/core_reset.sh
  localparam real HCLK_PERIOD  = 12.5;
  localparam int  READY_LIMIT  = 300;    // clk cycles from rst_n release to trk_ready
  localparam int  RESULT_LIMIT = 400;    // clk cycles from a last track to its result
  localparam int  UPDATE_LIMIT = 40;     // STATUS reads until UPDATING is 0
  localparam int  LOW_WAIT     = 200;    // clk cycles between the two events while hresetn stays low
  localparam int  RUN_LIMIT    = 6000;   // clk cycles for the whole run
  localparam int  MAX_TRACKS   = 64;

  // REGISTER MAP
  localparam logic [7:0] ADDR_PEAK_THRESHOLD   = 8'h04;
  localparam logic [7:0] ADDR_MERGE_DISTANCE   = 8'h08;
  localparam logic [7:0] ADDR_SPLIT_WIDTH      = 8'h0C;
  localparam logic [7:0] ADDR_VERTEX_THRESHOLD = 8'h10;
  localparam logic [7:0] ADDR_STATUS           = 8'h14;
  localparam int         UPDATING_BIT          = 8;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [11:0] trk_z0 = '0;
  logic [5:0]  trk_weight = '0;
  logic [1:0]  trk_class = '0;
  logic        trk_last = 1'b0;
  logic        trk_valid = 1'b0;
  logic        trk_ready;
  logic [5:0]  res_count;
  logic [11:0] res_z0;
  logic [17:0] res_weight;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [7:0]  haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  vtx dut (.*);

  // CLOCKS
  initial begin
    #2.0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // CASE
  logic [31:0]  case_size [2];
  logic [31:0]  case_tracks [MAX_TRACKS];
  logic [127:0] case_events [2];
  int           event_first [2];
  int           event_count [2];

  // ERRORS
  int errors = 0;
  int results = 0;

  function automatic void fail(input string what);
    errors = errors + 1;
    $display("CORE-RESET ERROR at %0t ps, clk cycle %0d: %s", $time, cycle, what);
  endfunction

  // TRACK PORT, called at a falling edge of clk
  task automatic offer_event(input int number);
    logic [31:0] word;
    for (int i = 0; i < event_count[number]; i++) begin
      word = case_tracks[event_first[number] + i];
      trk_valid = 1'b1;
      trk_z0 = word[11:0];
      trk_weight = word[17:12];
      trk_class = word[19:18];
      trk_last = word[20];
      @(posedge clk);
      while (trk_ready !== 1'b1) @(posedge clk);
      @(negedge clk);
    end
    trk_valid = 1'b0;
    trk_last = 1'b0;
  endtask

  // RESULT PORT, res_ready high throughout
  task automatic check_result(input int number, input string when);
    logic [127:0] word;
    int waited;
    word = case_events[number];
    waited = 0;
    while (res_valid !== 1'b1 && waited < RESULT_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (res_valid !== 1'b1) begin
      fail($sformatf("%s: no result within %0d cycles", when, RESULT_LIMIT));
      return;
    end
    if (res_count !== word[115:110] || res_z0 !== word[109:98] || res_weight !== word[97:80]) begin
      fail($sformatf("%s: result count %0d, z0 %0d, weight %0d; the model gives %0d, %0d, %0d", when, res_count,
                     $signed(res_z0), res_weight, word[115:110], $signed(word[109:98]), word[97:80]));
    end else begin
      $display("CORE-RESET result %0d (%s): count %0d, z0 %0d, weight %0d as the model gives", results + 1, when,
               res_count, $signed(res_z0), res_weight);
    end
    results = results + 1;
    @(negedge clk);
  endtask

  // BUS, called at a falling edge of hclk: one single transfer, a write of data or a read into data
  task automatic bus_transfer(input logic write, input logic [7:0] address, inout logic [31:0] data);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    if (write) begin
      hwdata = data;
    end
    while (hreadyout !== 1'b1) @(negedge hclk);
    if (!write) begin
      data = hrdata;
    end
    @(negedge hclk);
  endtask

  task automatic bus_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    data = value;
    bus_transfer(1'b1, address, data);
  endtask

  task automatic bus_read(input logic [7:0] address, output logic [31:0] value);
    logic [31:0] data;
    data = '0;
    bus_transfer(1'b0, address, data);
    value = data;
  endtask

  task automatic wait_updated(input string when);
    logic [31:0] status;
    for (int i = 0; i < UPDATE_LIMIT; i++) begin
      bus_read(ADDR_STATUS, status);
      if (status[UPDATING_BIT] === 1'b0) return;
    end
    fail($sformatf("%s: UPDATING still 1 after %0d reads", when, UPDATE_LIMIT));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bus_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register 0x%02h reads %h after hresetn, its reset value is %h", address, value, expected));
    end
  endtask

  task automatic wait_ready(input string when);
    int waited;
    waited = 0;
    while (trk_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (trk_ready !== 1'b1) begin
      fail($sformatf("%s: trk_ready did not rise within %0d cycles", when, READY_LIMIT));
    end
  endtask

  // WATCHDOG
  initial begin
    repeat (RUN_LIMIT) @(posedge clk);
    fail($sformatf("run did not end within %0d cycles", RUN_LIMIT));
    $display("CORE-RESET STOPPED: %0d errors", errors);
    $finish;
  end

  // SEQUENCE
  initial begin
    logic [127:0] away;
    logic [127:0] reset_values;

    $readmemh("tests/cases/core_reset.size.hex", case_size);
    $readmemh("tests/cases/core_reset.tracks.hex", case_tracks);
    $readmemh("tests/cases/core_reset.events.hex", case_events);
    if (case_size[0] !== 32'd2 || case_size[1] > MAX_TRACKS) begin
      $display("CORE-RESET ERROR: tests/cases/core_reset.size.hex gives %0d events and %0d tracks, 2 and at most %0d are needed",
               case_size[0], case_size[1], MAX_TRACKS);
      $finish;
    end
    event_first[0] = 0;
    event_count[0] = 0;
    while (case_tracks[event_count[0]][20] !== 1'b1) event_count[0] = event_count[0] + 1;
    event_count[0] = event_count[0] + 1;
    event_first[1] = event_count[0];
    event_count[1] = int'(case_size[1]) - event_count[0];
    away = case_events[0];
    reset_values = case_events[1];

    // Both resets held for a few cycles of each clock, then released
    repeat (4) @(posedge clk);
    repeat (4) @(posedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    wait_ready("after power-up");

    // Registers away from their reset values, in use
    @(negedge hclk);
    bus_write(ADDR_PEAK_THRESHOLD, 32'(away[15:0]));
    bus_write(ADDR_MERGE_DISTANCE, 32'(away[23:16]));
    bus_write(ADDR_SPLIT_WIDTH, 32'(away[31:24]));
    bus_write(ADDR_VERTEX_THRESHOLD, 32'(away[49:32]));
    wait_updated("after the writes");
    @(negedge clk);
    offer_event(0);
    check_result(0, "registers away from reset");

    // hresetn falls and stays low, and rst_n is pulsed under it
    @(posedge hclk);
    #1.0;
    hresetn = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    wait_ready("after rst_n under hresetn");
    offer_event(1);
    check_result(1, "first event after rst_n, hresetn low");
    repeat (LOW_WAIT) @(negedge clk);
    offer_event(1);
    check_result(1, "later event, hresetn still low");
    if (hresetn !== 1'b0) begin
      fail("hresetn rose before the events that it was to stay low for");
    end

    // hresetn rises: the registers read their reset values, which reach the core by an update
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    @(negedge hclk);
    expect_register(ADDR_PEAK_THRESHOLD, 32'(reset_values[15:0]));
    expect_register(ADDR_MERGE_DISTANCE, 32'(reset_values[23:16]));
    expect_register(ADDR_SPLIT_WIDTH, 32'(reset_values[31:24]));
    expect_register(ADDR_VERTEX_THRESHOLD, 32'(reset_values[49:32]));
    wait_updated("after hresetn");
    repeat (40) @(negedge hclk);
    @(negedge clk);
    offer_event(1);
    check_result(1, "after hresetn rose");

    if (results != 4) begin
      fail($sformatf("%0d of 4 results seen", results));
    end
    $display("CORE-RESET SUMMARY: %0d results, %0d errors", results, errors);
    $display("CORE-RESET END");
    $finish;
  end

endmodule
