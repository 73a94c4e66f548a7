// Vertex count, leading vertex and the result register.
module vtx_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,
  input  logic        sweep_done,

  // MERGED ENTRIES
  input  logic        entry_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0] entry,        // joined flag, height, valley and width are not used here
  /* verilator lint_on UNUSEDSIGNAL */

  // RESULT PORT
  output logic [5:0]  res_count,
  output logic [11:0] res_z0,
  output logic [17:0] res_weight,
  output logic        res_valid,
  input  logic        res_ready,

  // STATUS
  output logic        empty_toggle  // inverts once for each result that loads with a zero count
);

  localparam logic [1:0] ENTRY_PEAK   = 2'd0;
  localparam logic [1:0] ENTRY_CONFIG = 2'd1;
  localparam logic [1:0] ENTRY_END    = 2'd2;

  logic run;

  assign run = ~stall;

  logic        entry_split;
  logic [1:0]  entry_kind;
  logic [9:0]  entry_position;
  logic [17:0] entry_weight;

  assign entry_split = entry[71];
  assign entry_kind = entry[69:68];
  assign entry_position = entry[67:58];
  assign entry_weight = entry[41:24];

  // VERTEX COUNT AND LEADER

  logic [17:0] vertex_threshold;
  logic [5:0]  count;
  logic [17:0] lead_weight;
  logic [9:0]  lead_position;

  logic        is_config;
  logic        is_peak;
  logic        is_end;
  logic [17:0] vertex_weight;
  logic        counted;
  logic [6:0]  count_sum;
  logic [5:0]  count_next;
  logic        leads;

  // A split entry is two vertices of half the weight at one position
  always_comb begin
    is_config = entry_valid & (entry_kind == ENTRY_CONFIG);
    is_peak = entry_valid & (entry_kind == ENTRY_PEAK);
    is_end = entry_valid & (entry_kind == ENTRY_END);
    vertex_weight = entry_split ? {1'b0, entry_weight[17:1]} : entry_weight;
    counted = vertex_weight > vertex_threshold;
    count_sum = {1'b0, count} + {5'd0, counted & entry_split, counted & ~entry_split};
    count_next = count_sum[6] ? 6'd63 : count_sum[5:0];
    leads = counted & (vertex_weight > lead_weight);
  end

  // REGISTERS

  logic control_clk;
  logic event_clk;
  logic lead_clk;
  logic result_clk;

  vtx_clock_gate control_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  vtx_clock_gate event_gate (
    .clk         (clk),
    .enable      (run & (is_config | is_peak)),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  vtx_clock_gate lead_gate (
    .clk         (clk),
    .enable      (run & (is_config | (is_peak & leads))),
    .test_enable (scan_en),
    .gated_clk   (lead_clk)
  );

  vtx_clock_gate result_gate (
    .clk         (clk),
    .enable      (run & is_end),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge event_clk) begin
    if (is_config) begin
      vertex_threshold <= entry_weight;
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge lead_clk) begin
    if (is_config) begin
      lead_weight <= '0;
    end else begin
      lead_weight <= vertex_weight;
      lead_position <= entry_position;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= sweep_done & (is_end | (res_valid & ~res_ready));
    end
  end

  // The bin centre in z0 units is the bin with its top bit inverted, times four, plus two
  always_ff @(posedge result_clk) begin
    res_count <= count;
    res_weight <= lead_weight;
    if (count == '0) begin
      res_z0 <= '0;
    end else begin
      res_z0 <= {~lead_position[9], lead_position[8:0], 2'b10};
    end
  end

  // EMPTY EVENT
  // A toggle on the result registers' gate: it changes once for each result that loads with a zero count and
  // holds through any stall, so the register unit sees one event per result, never a repeat.
  always_ff @(posedge result_clk or negedge rst_n)
    if (!rst_n)
      empty_toggle <= 1'b0;
    else if (count == '0)
      empty_toggle <= ~empty_toggle;

endmodule
