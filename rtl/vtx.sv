// Pileup vertex estimator: z density from track kernels, peak finding and vertex count.
module vtx #(
  parameter int PEAK_DEPTH = 40
) (
  // CORE CLOCK AND RESET
  input  logic        clk,
  input  logic        rst_n,

  // TRACK INPUT
  input  logic [11:0] trk_z0,
  input  logic [5:0]  trk_weight,
  input  logic [1:0]  trk_class,
  input  logic        trk_last,
  input  logic        trk_valid,
  output logic        trk_ready,

  // RESULT OUTPUT
  output logic [5:0]  res_count,
  output logic [11:0] res_z0,
  output logic [17:0] res_weight,
  output logic        res_valid,
  input  logic        res_ready,

  // AHB-LITE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
