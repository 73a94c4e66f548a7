// AHB-Lite register slave with the configuration and status crossings to the core clock.
module vtx_regs (
  // AHB-LITE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [7:0]  haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,               // bit 0 only tells SEQ from NONSEQ
  input  logic [31:0] hwdata,               // bits 31:18 are never stored
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // CORE
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic [15:0] config_peak_threshold,
  output logic [7:0]  config_merge_distance,
  output logic [7:0]  config_split_width,
  output logic [17:0] config_vertex_threshold,
  input  logic        status_overflow,
  input  logic        status_saturated,
  input  logic        status_empty_toggle   // from the output unit, on its result gate
);

  // REGISTER MAP
  localparam logic [5:0]  WORD_ID               = 6'h00;
  localparam logic [5:0]  WORD_PEAK_THRESHOLD   = 6'h01;
  localparam logic [5:0]  WORD_MERGE_DISTANCE   = 6'h02;
  localparam logic [5:0]  WORD_SPLIT_WIDTH      = 6'h03;
  localparam logic [5:0]  WORD_VERTEX_THRESHOLD = 6'h04;
  localparam logic [5:0]  WORD_STATUS           = 6'h05;

  localparam logic [31:0] ID_VALUE                 = 32'h5654_5802;
  localparam logic [15:0] PEAK_THRESHOLD_RESET     = 16'd300;
  localparam logic [7:0]  MERGE_DISTANCE_RESET     = 8'd4;
  localparam logic [7:0]  SPLIT_WIDTH_RESET        = 8'd12;
  localparam logic [17:0] VERTEX_THRESHOLD_RESET   = 18'd1000;

  // CLOCK GATES
  // The synchronizers keep an always open gate of their own, so every crossing flop sits at the same depth.
  logic hclk_gated;
  logic hclk_sync;
  logic clk_gated;
  logic clk_sync;
  logic hclk_change;
  logic clk_change;

  vtx_clock_gate u_hclk_gate (
    .clk         (hclk),
    .enable      (hclk_change),
    .test_enable (scan_en),
    .gated_clk   (hclk_gated)
  );

  vtx_clock_gate u_hclk_sync_gate (
    .clk         (hclk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (hclk_sync)
  );

  vtx_clock_gate u_clk_gate (
    .clk         (clk),
    .enable      (clk_change),
    .test_enable (scan_en),
    .gated_clk   (clk_gated)
  );

  vtx_clock_gate u_clk_sync_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_sync)
  );

  // HANDSHAKE SIGNALS
  logic config_request;                    // hclk
  logic config_request_sync;
  logic config_acknowledge;                // clk
  logic config_acknowledge_sync;
  logic config_launch;
  logic config_landed;
  logic status_request;                    // clk
  logic status_request_sync;
  logic status_acknowledge;                // hclk
  logic status_acknowledge_sync;
  logic status_launch;
  logic status_take;
  logic status_held_overflow;
  logic status_held_saturated;
  logic status_held_core_reset;
  logic status_held_empty;

  // BUS RESPONSE
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // ADDRESS PHASE
  logic       transfer;
  logic       read_request;
  logic [2:0] address_mask;                // byte lane 3 holds no register bit

  assign transfer = hsel & hready & htrans[1];
  assign read_request = transfer & ~hwrite;

  always_comb begin
    case (hsize)
      3'd0:    address_mask = {haddr[1:0] == 2'd2, haddr[1:0] == 2'd1, haddr[1:0] == 2'd0};
      3'd1:    address_mask = haddr[1] ? 3'b100 : 3'b011;
      default: address_mask = 3'b111;
    endcase
  end

  logic write_peak_threshold;
  logic write_merge_distance;
  logic write_split_width;
  logic write_vertex_threshold;
  logic write_status;
  logic [2:0] write_mask;

  always_ff @(posedge hclk_gated or negedge hresetn)
    if (!hresetn) begin
      write_peak_threshold <= 1'b0;
      write_merge_distance <= 1'b0;
      write_split_width <= 1'b0;
      write_vertex_threshold <= 1'b0;
      write_status <= 1'b0;
      write_mask <= 3'b000;
    end else begin
      write_peak_threshold <= transfer & hwrite & (haddr[7:2] == WORD_PEAK_THRESHOLD);
      write_merge_distance <= transfer & hwrite & (haddr[7:2] == WORD_MERGE_DISTANCE);
      write_split_width <= transfer & hwrite & (haddr[7:2] == WORD_SPLIT_WIDTH);
      write_vertex_threshold <= transfer & hwrite & (haddr[7:2] == WORD_VERTEX_THRESHOLD);
      write_status <= transfer & hwrite & (haddr[7:2] == WORD_STATUS);
      if (transfer)
        write_mask <= address_mask;
    end

  // DATA PHASE
  logic [17:0] write_bits;
  logic        config_write;

  assign write_bits = {{2{write_mask[2]}}, {8{write_mask[1]}}, {8{write_mask[0]}}};
  assign config_write = write_peak_threshold | write_merge_distance | write_split_width | write_vertex_threshold;

  // REGISTERS
  logic [15:0] peak_threshold;
  logic [7:0]  merge_distance;
  logic [7:0]  split_width;
  logic [17:0] vertex_threshold;
  logic        overflow;
  logic        saturated;
  logic        empty;
  logic        write_dirty;
  logic        write_in_flight;

  logic [15:0] peak_threshold_next;
  logic [7:0]  merge_distance_next;
  logic [7:0]  split_width_next;
  logic [17:0] vertex_threshold_next;
  logic        overflow_next;
  logic        saturated_next;
  logic        empty_next;
  logic        write_dirty_next;
  logic        write_in_flight_next;
  logic [2:0]  status_clear;

  assign peak_threshold_next = write_peak_threshold ? (peak_threshold & ~write_bits[15:0]) | (hwdata[15:0] & write_bits[15:0]) : peak_threshold;
  assign merge_distance_next = write_merge_distance ? (merge_distance & ~write_bits[7:0]) | (hwdata[7:0] & write_bits[7:0]) : merge_distance;
  assign split_width_next = write_split_width ? (split_width & ~write_bits[7:0]) | (hwdata[7:0] & write_bits[7:0]) : split_width;
  assign vertex_threshold_next = write_vertex_threshold ? (vertex_threshold & ~write_bits[17:0]) | (hwdata[17:0] & write_bits[17:0]) : vertex_threshold;

  // A flag raised by the core in the cycle software clears it stays set.
  assign status_clear = write_status ? hwdata[2:0] & write_bits[2:0] : 3'b000;
  assign overflow_next = (overflow & ~status_clear[0]) | (status_take & status_held_overflow);
  assign saturated_next = (saturated & ~status_clear[1]) | (status_take & status_held_saturated);
  assign empty_next = (empty & ~status_clear[2]) | (status_take & status_held_empty);

  // UPDATING covers register writes only, so it reads zero after reset as the map gives.
  assign write_dirty_next = config_write | (write_dirty & ~config_launch);
  assign write_in_flight_next = config_launch ? write_dirty : write_in_flight & ~config_landed;

  always_ff @(posedge hclk_gated or negedge hresetn)
    if (!hresetn) begin
      peak_threshold <= PEAK_THRESHOLD_RESET;
      merge_distance <= MERGE_DISTANCE_RESET;
      split_width <= SPLIT_WIDTH_RESET;
      vertex_threshold <= VERTEX_THRESHOLD_RESET;
      overflow <= 1'b0;
      saturated <= 1'b0;
      empty <= 1'b0;
      write_dirty <= 1'b0;
      write_in_flight <= 1'b0;
    end else begin
      peak_threshold <= peak_threshold_next;
      merge_distance <= merge_distance_next;
      split_width <= split_width_next;
      vertex_threshold <= vertex_threshold_next;
      overflow <= overflow_next;
      saturated <= saturated_next;
      empty <= empty_next;
      write_dirty <= write_dirty_next;
      write_in_flight <= write_in_flight_next;
    end

  // READ DATA
  // A read is answered from the values after this edge, so it sees a write to the same register in its data phase.
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (haddr[7:2])
      WORD_ID:               read_value = ID_VALUE;
      WORD_PEAK_THRESHOLD:   read_value[15:0] = peak_threshold_next;
      WORD_MERGE_DISTANCE:   read_value[7:0] = merge_distance_next;
      WORD_SPLIT_WIDTH:      read_value[7:0] = split_width_next;
      WORD_VERTEX_THRESHOLD: read_value[17:0] = vertex_threshold_next;
      WORD_STATUS: begin
        read_value[0] = overflow_next;
        read_value[1] = saturated_next;
        read_value[2] = empty_next;
        read_value[8] = write_dirty_next | write_in_flight_next;
      end
      default:               read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk_gated or negedge hresetn)
    if (!hresetn)
      hrdata <= 32'd0;
    else if (read_request)
      hrdata <= read_value;

  // CONFIGURATION CROSSING, HCLK SIDE
  // Dirty is set at reset, so every hresetn sends the reset values to the core.
  logic        config_dirty;
  logic [15:0] config_held_peak_threshold;
  logic [7:0]  config_held_merge_distance;
  logic [7:0]  config_held_split_width;
  logic [17:0] config_held_vertex_threshold;

  // The acknowledge synchronizer resets high, so a request waits for the core to show a low acknowledge first.
  vtx_sync #(.RESET_VALUE(1'b1)) u_config_acknowledge_sync (
    .clk   (hclk_sync),
    .rst_n (hresetn),
    .d     (config_acknowledge),
    .q     (config_acknowledge_sync)
  );

  assign config_launch = config_dirty & ~config_request & ~config_acknowledge_sync;
  assign config_landed = config_request & config_acknowledge_sync;

  always_ff @(posedge hclk_gated or negedge hresetn)
    if (!hresetn) begin
      config_dirty <= 1'b1;
      config_request <= 1'b0;
    end else begin
      config_dirty <= config_write | (status_take & status_held_core_reset) | (config_dirty & ~config_launch);
      config_request <= config_launch | (config_request & ~config_acknowledge_sync);
    end

  // Held data has no reset, so an hresetn pulse cannot change it under a core that is loading it.
  always_ff @(posedge hclk_gated)
    if (config_launch) begin
      config_held_peak_threshold <= peak_threshold;
      config_held_merge_distance <= merge_distance;
      config_held_split_width <= split_width;
      config_held_vertex_threshold <= vertex_threshold;
    end

  // STATUS CROSSING, HCLK SIDE
  vtx_sync #(.RESET_VALUE(1'b0)) u_status_request_sync (
    .clk   (hclk_sync),
    .rst_n (hresetn),
    .d     (status_request),
    .q     (status_request_sync)
  );

  // A message is taken as its request falls. The core cannot change the held data until it has seen the
  // acknowledge fall after that, and after rst_n its first launch waits out the round trip of a message that the
  // reset cut, so a take never meets a change.
  assign status_take = ~status_request_sync & status_acknowledge;

  always_ff @(posedge hclk_gated or negedge hresetn)
    if (!hresetn)
      status_acknowledge <= 1'b0;
    else
      status_acknowledge <= status_request_sync;

  // HCLK GATE ENABLE
  // The gates stay open in reset, so a simulation that starts with the reset already low, and sees no
  // falling edge, still loads the reset values at the first clock edge.
  assign hclk_change = ~hresetn | transfer | config_write | write_status | config_launch | config_landed
                     | (status_acknowledge ^ status_request_sync);

  // CONFIGURATION CROSSING, CORE SIDE
  vtx_sync #(.RESET_VALUE(1'b0)) u_config_request_sync (
    .clk   (clk_sync),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (config_request_sync)
  );

  // The core loads in every cycle of a request, not only the first. When an hresetn pulse cuts a handshake, the
  // stale request and the next one can merge, and only the later loads are sure to see settled held data.
  always_ff @(posedge clk_gated or negedge rst_n)
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
      config_peak_threshold <= PEAK_THRESHOLD_RESET;
      config_merge_distance <= MERGE_DISTANCE_RESET;
      config_split_width <= SPLIT_WIDTH_RESET;
      config_vertex_threshold <= VERTEX_THRESHOLD_RESET;
    end else begin
      config_acknowledge <= config_request_sync;
      if (config_request_sync) begin
        config_peak_threshold <= config_held_peak_threshold;
        config_merge_distance <= config_held_merge_distance;
        config_split_width <= config_held_split_width;
        config_vertex_threshold <= config_held_vertex_threshold;
      end
    end

  // STATUS CROSSING, CORE SIDE
  // The core reset flag is pending at reset, so leaving rst_n asks for the current registers.
  logic overflow_pending;
  logic saturated_pending;
  logic core_reset_pending;
  logic empty_toggle_copy;
  logic empty_pending;

  vtx_sync #(.RESET_VALUE(1'b1)) u_status_acknowledge_sync (
    .clk   (clk_sync),
    .rst_n (rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_sync)
  );

  // rst_n clears the request, but a message that it cut may still be in the hclk side's synchronizer, whose
  // acknowledge then rises up to two hclk periods after the reset. The first launch after rst_n waits LAUNCH_WAIT
  // cycles, so that acknowledge is seen first and its fall waited for, and a new message is never ended by it.
  localparam logic [3:0] LAUNCH_WAIT = 4'd15;

  logic [3:0] launch_wait;

  always_ff @(posedge clk_sync or negedge rst_n)
    if (!rst_n)
      launch_wait <= LAUNCH_WAIT;
    else if (launch_wait != 4'd0)
      launch_wait <= launch_wait - 4'd1;

  assign status_launch = (launch_wait == 4'd0) & ~status_request & ~status_acknowledge_sync
                       & (overflow_pending | saturated_pending | core_reset_pending | empty_pending);

  always_ff @(posedge clk_gated or negedge rst_n)
    if (!rst_n) begin
      status_request <= 1'b0;
      core_reset_pending <= 1'b1;
    end else begin
      status_request <= status_launch | (status_request & ~status_acknowledge_sync);
      core_reset_pending <= core_reset_pending & ~status_launch;
    end

  // The status inputs carry the stall from res_ready through the bank saturation flag, too late for a
  // gate enable, so the two flags that take them stay on the always-open gate.
  always_ff @(posedge clk_sync or negedge rst_n)
    if (!rst_n) begin
      overflow_pending <= 1'b0;
      saturated_pending <= 1'b0;
    end else begin
      overflow_pending <= status_overflow | (overflow_pending & ~status_launch);
      saturated_pending <= status_saturated | (saturated_pending & ~status_launch);
    end

  // The output unit's toggle changes once for each zero-count result. Its copy, on this always-open gate, differs
  // from it for exactly one cycle, whatever the output unit's stall does.
  always_ff @(posedge clk_sync or negedge rst_n)
    if (!rst_n) begin
      empty_toggle_copy <= 1'b0;
      empty_pending <= 1'b0;
    end else begin
      empty_toggle_copy <= status_empty_toggle;
      empty_pending <= (status_empty_toggle ^ empty_toggle_copy) | (empty_pending & ~status_launch);
    end

  // CLK GATE ENABLE
  // Every term comes from a register, so the enable is early in the cycle.
  assign clk_change = ~rst_n | config_request_sync | config_acknowledge | status_launch
                    | (status_request & status_acknowledge_sync);

  // Held data has no reset, as on the hclk side.
  always_ff @(posedge clk_gated)
    if (status_launch) begin
      status_held_overflow <= overflow_pending;
      status_held_saturated <= saturated_pending;
      status_held_core_reset <= core_reset_pending;
      status_held_empty <= empty_pending;
    end

endmodule
