// Accumulator bank with one SRAM per event buffer and a forwarding read-add-write pipeline.
module vtx_bank #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int BANK = 0  // bank index, names the instance only
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,

  // FILL REQUEST
  input  logic        req_valid,
  input  logic        req_buffer,
  input  logic [6:0]  req_word,
  input  logic [9:0]  req_increment_low,
  input  logic [9:0]  req_increment_high,
  output logic        saturated,

  // SCAN, CLEAR AND SWEEP
  input  logic        scan_read_valid,
  input  logic        scan_read_buffer,
  input  logic [6:0]  scan_read_row,
  output logic [31:0] read_data_0,
  output logic [31:0] read_data_1,
  input  logic        clear_valid,
  input  logic        clear_buffer,
  input  logic [6:0]  clear_row,
  input  logic        sweep_valid,
  input  logic [6:0]  sweep_row
);

  logic        run;
  logic        access;

  logic        control_clk;
  logic        a1_clk;
  logic        a2_clk;
  logic        a3_clk;
  logic        a4_clk;
  logic        a5_clk;

  logic        a1_valid;
  logic        a1_buffer;
  logic [6:0]  a1_word;
  logic [9:0]  a1_increment_low;
  logic [9:0]  a1_increment_high;

  logic        a2_valid;
  logic        a2_buffer;
  logic [6:0]  a2_word;
  logic [9:0]  a2_increment_low;
  logic [9:0]  a2_increment_high;
  logic        a2_from_a3;
  logic        a2_from_a4;
  logic        a2_from_a5;
  logic        a2_from_sram_0;
  logic        a2_from_sram_1;

  logic        a3_valid;
  logic        a3_buffer;
  logic [6:0]  a3_word;
  logic [31:0] a3_total;      // sums before saturation
  logic        a3_carry_low;
  logic        a3_carry_high;
  logic [31:0] a3_sum;
  logic        a3_saturated;

  logic        a4_valid;
  logic        a4_buffer;
  logic [6:0]  a4_word;
  logic [31:0] a4_sum;

  logic [31:0] a5_sum;

  logic        hit_a2;
  logic        hit_a3;
  logic        hit_a4;
  logic [31:0] base;
  logic        forward_saturated_low;
  logic        forward_saturated_high;
  logic [16:0] total_low;
  logic [16:0] total_high;
  logic        write_meets_read;

  logic [1:0]        fill_read;
  logic [1:0]        scan_read;
  logic [1:0]        fill_write;
  logic [1:0]        clear_write;
  logic [1:0]        read_enable;
  logic [1:0][6:0]   read_address;
  logic [1:0]        write_enable;
  logic [1:0][6:0]   write_address;
  logic [1:0][31:0]  write_data;
  logic [1:0][31:0]  sram_data_out;
  logic [1:0][31:0]  read_data;

  assign run = ~stall;
  assign access = ~stall & ~scan_en;

  // CLOCK GATES
  vtx_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  vtx_clock_gate u_a1_gate (
    .clk         (clk),
    .enable      (run & req_valid),
    .test_enable (scan_en),
    .gated_clk   (a1_clk)
  );

  vtx_clock_gate u_a2_gate (
    .clk         (clk),
    .enable      (run & a1_valid),
    .test_enable (scan_en),
    .gated_clk   (a2_clk)
  );

  vtx_clock_gate u_a3_gate (
    .clk         (clk),
    .enable      (run & a2_valid),
    .test_enable (scan_en),
    .gated_clk   (a3_clk)
  );

  vtx_clock_gate u_a4_gate (
    .clk         (clk),
    .enable      (run & a3_valid),
    .test_enable (scan_en),
    .gated_clk   (a4_clk)
  );

  vtx_clock_gate u_a5_gate (
    .clk         (clk),
    .enable      (run & a4_valid),
    .test_enable (scan_en),
    .gated_clk   (a5_clk)
  );

  // STAGE VALIDS
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
      a4_valid <= 1'b0;
    end else begin
      a1_valid <= req_valid;
      a2_valid <= a1_valid;
      a3_valid <= a2_valid;
      a4_valid <= a3_valid;
    end
  end

  // A1: SRAM READ
  always_ff @(posedge a1_clk) begin
    a1_buffer <= req_buffer;
    a1_word <= req_word;
    a1_increment_low <= req_increment_low;
    a1_increment_high <= req_increment_high;
  end

  // Forwarding choice, made one stage early so that the loop holds only the mux
  assign hit_a2 = a2_valid & (a2_buffer == a1_buffer) & (a2_word == a1_word);
  assign hit_a3 = a3_valid & (a3_buffer == a1_buffer) & (a3_word == a1_word);
  assign hit_a4 = a4_valid & (a4_buffer == a1_buffer) & (a4_word == a1_word);

  always_ff @(posedge a2_clk) begin
    a2_buffer <= a1_buffer;
    a2_word <= a1_word;
    a2_increment_low <= a1_increment_low;
    a2_increment_high <= a1_increment_high;
    a2_from_a3 <= hit_a2;
    a2_from_a4 <= ~hit_a2 & hit_a3;
    a2_from_a5 <= ~hit_a2 & ~hit_a3 & hit_a4;
    a2_from_sram_0 <= ~hit_a2 & ~hit_a3 & ~hit_a4 & ~a1_buffer;
    a2_from_sram_1 <= ~hit_a2 & ~hit_a3 & ~hit_a4 & a1_buffer;
  end

  // A2: FORWARDING MUX AND SATURATING ADD
  // A3's sums are forwarded before saturation, and a saturated half is put back behind the adder, so
  // that the late carry drives no mux in the loop
  assign forward_saturated_low = a2_from_a3 & a3_carry_low;
  assign forward_saturated_high = a2_from_a3 & a3_carry_high;
  assign base = ({32{a2_from_a3}} & a3_total)
              | ({32{a2_from_a4}} & a4_sum)
              | ({32{a2_from_a5}} & a5_sum)
              | ({32{a2_from_sram_0}} & read_data[0])
              | ({32{a2_from_sram_1}} & read_data[1]);

  assign total_low = {1'b0, base[15:0]} + {7'd0, a2_increment_low};
  assign total_high = {1'b0, base[31:16]} + {7'd0, a2_increment_high};

  // A3: WRITE
  // The sums are saturated behind the A3 register, which takes the carry's fanout of 16 off the path
  // from the capture flops through the adders.
  always_ff @(posedge a3_clk) begin
    a3_buffer <= a2_buffer;
    a3_word <= a2_word;
    a3_total <= {total_high[15:0] | {16{forward_saturated_high}}, total_low[15:0] | {16{forward_saturated_low}}};
    a3_carry_low <= forward_saturated_low ? |a2_increment_low : total_low[16];
    a3_carry_high <= forward_saturated_high ? |a2_increment_high : total_high[16];
  end

  assign a3_sum = {a3_total[31:16] | {16{a3_carry_high}}, a3_total[15:0] | {16{a3_carry_low}}};
  assign a3_saturated = a3_carry_low | a3_carry_high;

  assign saturated = a3_valid & a3_saturated & run;

  // A4 AND A5: SUMS KEPT FOR FORWARDING
  // A5 needs no word, because its match was found while it was in A4.
  always_ff @(posedge a4_clk) begin
    a4_buffer <= a3_buffer;
    a4_word <= a3_word;
    a4_sum <= a3_sum;
  end

  always_ff @(posedge a5_clk) begin
    a5_sum <= a4_sum;
  end

  // SRAM ACCESS
  // A request three cycles behind a write to its word would read at the edge of that write, which the
  // macro leaves undefined. The read is dropped and the sum comes from A5 instead.
  assign write_meets_read = a3_valid & (a3_buffer == req_buffer) & (a3_word == req_word);

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic memory_clk;
    logic capture_clk;
    logic read_done;

    assign fill_read[b] = req_valid & (req_buffer == b[0]) & ~write_meets_read;
    assign scan_read[b] = scan_read_valid & (scan_read_buffer == b[0]);
    assign read_enable[b] = access & (fill_read[b] | scan_read[b]);
    assign read_address[b] = scan_read[b] ? scan_read_row : req_word;

    assign fill_write[b] = a3_valid & (a3_buffer == b[0]);
    assign clear_write[b] = clear_valid & (clear_buffer == b[0]);
    assign write_enable[b] = access & (fill_write[b] | clear_write[b] | sweep_valid);
    assign write_address[b] = fill_write[b] ? a3_word : (clear_write[b] ? clear_row : sweep_row);
    assign write_data[b] = {32{fill_write[b]}} & a3_sum;

    vtx_clock_gate u_memory_gate (
      .clk         (clk),
      .enable      (1'b1),
      .test_enable (scan_en),
      .gated_clk   (memory_clk)
    );

    vtx_sram u_sram (
      .clk           (memory_clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b]),
      .read_data     (sram_data_out[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b]),
      .write_data    (write_data[b])
    );

      // The macro holds its data out between reads, so the capture flops load only after a read. The read
    // flag sits under the control gate and so outlives a stall that arrives right after the read.
    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_done <= 1'b0;
      end else begin
        read_done <= read_enable[b];
      end
    end

    // Capture flops at the data out pins
    vtx_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (run & read_done),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      read_data[b] <= sram_data_out[b];
    end
  end

  assign read_data_0 = read_data[0];
  assign read_data_1 = read_data[1];

endmodule
