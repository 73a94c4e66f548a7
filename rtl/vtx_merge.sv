// Merge unit: four identical passes in series.
module vtx_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,

  input  logic        in_valid,
  input  logic [69:0] in_entry,
  output logic        out_valid,
  output logic [71:0] out_entry
);

  localparam int PASSES = 4;

  logic        stage_valid [PASSES+1];
  logic [71:0] stage_entry [PASSES+1];

  assign stage_valid[0] = in_valid;
  assign stage_entry[0] = {2'b00, in_entry};

  for (genvar p = 0; p < PASSES; p++) begin : g_pass
    vtx_merge_pass pass (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .stall     (stall),
      .in_valid  (stage_valid[p]),
      .in_entry  (stage_entry[p]),
      .out_valid (stage_valid[p+1]),
      .out_entry (stage_entry[p+1])
    );
  end

  assign out_valid = stage_valid[PASSES];
  assign out_entry = stage_entry[PASSES];

endmodule
