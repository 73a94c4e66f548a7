// Track kernel that turns each track into one request a bank.
module vtx_kernel
  import vtx_taps_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            stall,

  // TRACK STREAM
  input  logic            track_valid,
  input  logic [11:0]     track_z0,
  input  logic [5:0]      track_weight,
  input  logic [1:0]      track_class,
  input  logic            track_last,
  output logic            track_ready,

  // EVENT BUFFERS
  input  logic [1:0]      buffer_free,
  output logic            event_open,
  output logic            event_buffer,
  output logic            fill_done,
  output logic            fill_done_buffer,

  // BANK REQUESTS (A0)
  output logic [3:0]      req_valid,
  output logic            req_buffer,
  output logic [3:0][6:0] req_word,
  output logic [3:0][9:0] req_increment_low,
  output logic [3:0][9:0] req_increment_high
);

  logic            run;
  logic            take;

  logic            control_clk;
  logic            k1_clk;
  logic            k2_clk;
  logic            k3_clk;
  logic            request_clk;

  logic            within_event;  // a track of the current event has been taken
  logic            buffer_select; // buffer of the current or next event

  logic            k1_valid;
  logic            k1_first;
  logic            k1_buffer;
  logic            k1_last;
  logic [11:0]     k1_z0;
  logic [5:0]      k1_weight;
  logic [1:0]      k1_class;
  logic            k1_advance;

  logic            k2_valid;
  logic            k2_buffer;
  logic            k2_last;
  logic [6:0][7:0] k2_tap;
  logic [5:0]      k2_weight;
  logic            k2_parity;
  logic [1:0]      k2_rotation;
  logic [3:0][6:0] k2_word;
  logic [3:0]      k2_word_valid;

  logic            k3_valid;
  logic            k3_buffer;
  logic            k3_last;
  logic [6:0][9:0] k3_increment;
  logic            k3_parity;
  logic [1:0]      k3_rotation;
  logic [3:0][6:0] k3_word;
  logic [3:0]      k3_word_valid;

  logic            req_last;
  logic [3:0]      done_valid;
  logic [3:0]      done_buffer;

  logic [11:0]     position;
  logic [10:0]     first_bin;
  logic [3:0]      wrap;
  logic [3:0][8:0] word;
  logic [3:0][6:0] word_index;
  logic [3:0]      word_inside;
  logic [6:0][7:0] tap_value;
  logic [6:0][9:0] increment;
  logic [8:0][9:0] padded;

  assign run = ~stall;

  // CLOCK GATES
  vtx_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  vtx_clock_gate u_k1_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (k1_clk)
  );

  vtx_clock_gate u_k2_gate (
    .clk         (clk),
    .enable      (run & k1_advance),
    .test_enable (scan_en),
    .gated_clk   (k2_clk)
  );

  vtx_clock_gate u_k3_gate (
    .clk         (clk),
    .enable      (run & k2_valid),
    .test_enable (scan_en),
    .gated_clk   (k3_clk)
  );

  vtx_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (run & k3_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // TAKE AND BUFFER WAIT
  // The first track of an event stays in K1 until its buffer is free.
  assign k1_advance = k1_valid & (~k1_first | buffer_free[k1_buffer]);
  assign track_ready = run & (~k1_valid | k1_advance);
  assign take = track_valid & track_ready;

  assign event_open = k1_valid & k1_first & buffer_free[k1_buffer] & run;
  assign event_buffer = k1_buffer;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      within_event <= 1'b0;
      buffer_select <= 1'b0;
      k1_valid <= 1'b0;
      k2_valid <= 1'b0;
      k3_valid <= 1'b0;
      req_valid <= 4'd0;
      done_valid <= 4'd0;
    end else begin
      if (take) begin
        within_event <= ~track_last;
        buffer_select <= buffer_select ^ track_last;
      end
      k1_valid <= take | (k1_valid & ~k1_advance);
      k2_valid <= k1_advance;
      k3_valid <= k2_valid;
      req_valid <= {4{k3_valid}} & k3_word_valid;
      done_valid <= {done_valid[2:0], |req_valid & req_last};
    end
  end

  always_ff @(posedge k1_clk) begin
    k1_first <= ~within_event;
    k1_buffer <= buffer_select;
    k1_last <= track_last;
    k1_z0 <= track_z0;
    k1_weight <= track_weight;
    k1_class <= track_class;
  end

  // BIN, OFFSET AND TAPS
  // Position u is z0 with its sign bit inverted, bin u[11:2] and offset u[1:0]. The seven bins from
  // b-3 cover four consecutive pairs, one a bank; pairs outside 0 to 511 are dropped.
  assign position = {~k1_z0[11], k1_z0[10:0]};
  assign first_bin = {1'b0, position[11:2]} - 11'd3;

  // Banks below the rotation take their pair from the next row
  assign wrap = ~(4'b1111 << first_bin[2:1]);

  for (genvar j = 0; j < 4; j++) begin : g_word
    assign word[j] = {first_bin[10], first_bin[10:3]} + {8'd0, wrap[j]};
    assign word_index[j] = word[j][6:0];
    assign word_inside[j] = word[j][8:7] == 2'b00;
  end

  for (genvar k = 0; k < 7; k++) begin : g_tap
    assign tap_value[k] = tap(k1_class, position[1:0], 3'(k));
  end

  always_ff @(posedge k2_clk) begin
    k2_buffer <= k1_buffer;
    k2_last <= k1_last;
    k2_tap <= tap_value;
    k2_weight <= k1_weight;
    k2_parity <= first_bin[0];
    k2_rotation <= first_bin[2:1];
    k2_word <= word_index;
    k2_word_valid <= word_inside;
  end

  // PRODUCTS ROUNDED HALF UP
  for (genvar k = 0; k < 7; k++) begin : g_product
    assign increment[k] = 10'(({6'd0, k2_tap[k]} * {8'd0, k2_weight} + 14'd8) >> 4);
  end

  always_ff @(posedge k3_clk) begin
    k3_buffer <= k2_buffer;
    k3_last <= k2_last;
    k3_increment <= increment;
    k3_parity <= k2_parity;
    k3_rotation <= k2_rotation;
    k3_word <= k2_word;
    k3_word_valid <= k2_word_valid;
  end

  // INCREMENTS TO BANKS
  // Bank j holds pair slot j - rotation of the track. Slot s takes increments 2s - parity and
  // 2s + 1 - parity, where the padded entries stand for bins b-4 and b+4.
  assign padded = {10'd0, k3_increment, 10'd0};

  always_ff @(posedge request_clk) begin
    req_buffer <= k3_buffer;
    req_last <= k3_last;
    req_word <= k3_word;
    for (int j = 0; j < 4; j++) begin
      req_increment_low[j] <= padded[{1'b0, 2'(j) - k3_rotation, 1'b1} - {3'd0, k3_parity}];
      req_increment_high[j] <= padded[{1'b0, 2'(j) - k3_rotation, 1'b1} + {3'd0, ~k3_parity}];
    end
  end

  // FILL DONE
  // The last write of an event lands at the end of its A3 cycle, so a read issued once its request
  // reaches A4 sees every sum. The chain counts the four stages from A0.
  always_ff @(posedge control_clk) begin
    done_buffer <= {done_buffer[2:0], req_buffer};
  end

  assign fill_done = done_valid[3] & run;
  assign fill_done_buffer = done_buffer[3];

endmodule
