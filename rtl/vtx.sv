// Pileup vertex estimator: z density from track kernels, peak finding and vertex count.
module vtx #(
  parameter int PEAK_DEPTH = 32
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

  // CORE RESET AND STALL
  logic rst_core_n;
  logic stall;

  vtx_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  assign stall = res_valid & ~res_ready;

  // TRACK INPUT
  logic        sweep_done;
  logic        track_valid;
  logic [11:0] track_z0;
  logic [5:0]  track_weight;
  logic [1:0]  track_class;
  logic        track_last;
  logic        track_ready;

  vtx_input u_input (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .stall        (stall),
    .trk_z0       (trk_z0),
    .trk_weight   (trk_weight),
    .trk_class    (trk_class),
    .trk_last     (trk_last),
    .trk_valid    (trk_valid),
    .trk_ready    (trk_ready),
    .open         (sweep_done),
    .track_valid  (track_valid),
    .track_z0     (track_z0),
    .track_weight (track_weight),
    .track_class  (track_class),
    .track_last   (track_last),
    .track_ready  (track_ready)
  );

  // KERNEL
  logic [1:0]       buffer_free;
  logic             event_open;
  logic             event_buffer;
  logic [3:0]       req_valid;
  logic             req_buffer;
  logic [3:0][6:0]  req_word;
  logic [3:0][9:0]  req_increment_low;
  logic [3:0][9:0]  req_increment_high;
  logic             fill_done;
  logic             fill_done_buffer;

  vtx_kernel u_kernel (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .stall              (stall),
    .track_valid        (track_valid),
    .track_z0           (track_z0),
    .track_weight       (track_weight),
    .track_class        (track_class),
    .track_last         (track_last),
    .track_ready        (track_ready),
    .buffer_free        (buffer_free),
    .event_open         (event_open),
    .event_buffer       (event_buffer),
    .req_valid          (req_valid),
    .req_buffer         (req_buffer),
    .req_word           (req_word),
    .req_increment_low  (req_increment_low),
    .req_increment_high (req_increment_high),
    .fill_done          (fill_done),
    .fill_done_buffer   (fill_done_buffer)
  );

  // BANKS
  logic [3:0]        bank_saturated;
  logic [3:0][31:0]  read_data_0;
  logic [3:0][31:0]  read_data_1;
  logic              scan_read_valid;
  logic              scan_read_buffer;
  logic [6:0]        scan_read_row;
  logic              clear_valid;
  logic              clear_buffer;
  logic [6:0]        clear_row;
  logic              sweep_valid;
  logic [6:0]        sweep_row;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    vtx_bank #(.BANK(bank)) u_bank (
      .clk                (clk),
      .rst_n              (rst_core_n),
      .scan_en            (scan_en),
      .stall              (stall),
      .req_valid          (req_valid[bank]),
      .req_buffer         (req_buffer),
      .req_word           (req_word[bank]),
      .req_increment_low  (req_increment_low[bank]),
      .req_increment_high (req_increment_high[bank]),
      .saturated          (bank_saturated[bank]),
      .scan_read_valid    (scan_read_valid),
      .scan_read_buffer   (scan_read_buffer),
      .scan_read_row      (scan_read_row),
      .read_data_0        (read_data_0[bank]),
      .read_data_1        (read_data_1[bank]),
      .clear_valid        (clear_valid),
      .clear_buffer       (clear_buffer),
      .clear_row          (clear_row),
      .sweep_valid        (sweep_valid),
      .sweep_row          (sweep_row)
    );
  end

  // REGISTERS
  logic [15:0] config_peak_threshold;
  logic [7:0]  config_merge_distance;
  logic [7:0]  config_split_width;
  logic [17:0] config_vertex_threshold;
  logic        status_overflow;
  logic        status_saturated;
  logic        status_empty_toggle;

  assign status_saturated = |bank_saturated;

  vtx_regs u_regs (
    .hclk                    (hclk),
    .hresetn                 (hresetn),
    .hsel                    (hsel),
    .haddr                   (haddr),
    .htrans                  (htrans),
    .hwrite                  (hwrite),
    .hsize                   (hsize),
    .hwdata                  (hwdata),
    .hready                  (hready),
    .hrdata                  (hrdata),
    .hreadyout               (hreadyout),
    .hresp                   (hresp),
    .clk                     (clk),
    .rst_n                   (rst_core_n),
    .scan_en                 (scan_en),
    .config_peak_threshold   (config_peak_threshold),
    .config_merge_distance   (config_merge_distance),
    .config_split_width      (config_split_width),
    .config_vertex_threshold (config_vertex_threshold),
    .status_overflow         (status_overflow),
    .status_saturated        (status_saturated),
    .status_empty_toggle     (status_empty_toggle)
  );

  // SCAN, PEAK LIST, MERGE AND OUTPUT
  logic [3:0]       list_write_valid;
  logic [3:0][69:0] list_write_entry;
  logic             list_pop;
  logic             list_read_valid;
  logic [69:0]      list_read_entry;
  logic             merged_valid;
  logic [71:0]      merged_entry;

  vtx_scan #(.PEAK_DEPTH(PEAK_DEPTH)) u_scan (
    .clk                     (clk),
    .rst_n                   (rst_core_n),
    .scan_en                 (scan_en),
    .stall                   (stall),
    .event_open              (event_open),
    .event_buffer            (event_buffer),
    .fill_done               (fill_done),
    .fill_done_buffer        (fill_done_buffer),
    .req_valid               (req_valid),
    .req_buffer              (req_buffer),
    .req_word                (req_word),
    .buffer_free             (buffer_free),
    .sweep_valid             (sweep_valid),
    .sweep_row               (sweep_row),
    .sweep_done              (sweep_done),
    .scan_read_valid         (scan_read_valid),
    .scan_read_buffer        (scan_read_buffer),
    .scan_read_row           (scan_read_row),
    .clear_valid             (clear_valid),
    .clear_buffer            (clear_buffer),
    .clear_row               (clear_row),
    .read_data_0             (read_data_0),
    .read_data_1             (read_data_1),
    .config_peak_threshold   (config_peak_threshold),
    .config_merge_distance   (config_merge_distance),
    .config_split_width      (config_split_width),
    .config_vertex_threshold (config_vertex_threshold),
    .overflow                (status_overflow),
    .list_write_valid        (list_write_valid),
    .list_write_entry        (list_write_entry),
    .list_pop                (list_pop)
  );

  vtx_peak_list #(.PEAK_DEPTH(PEAK_DEPTH)) u_peak_list (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .stall       (stall),
    .write_valid (list_write_valid),
    .write_entry (list_write_entry),
    .pop         (list_pop),
    .read_valid  (list_read_valid),
    .read_entry  (list_read_entry)
  );

  vtx_merge u_merge (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .stall     (stall),
    .in_valid  (list_read_valid),
    .in_entry  (list_read_entry),
    .out_valid (merged_valid),
    .out_entry (merged_entry)
  );

  vtx_output u_output (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .stall       (stall),
    .sweep_done  (sweep_done),
    .entry_valid (merged_valid),
    .entry       (merged_entry),
    .res_count   (res_count),
    .res_z0      (res_z0),
    .res_weight  (res_weight),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .empty_toggle (status_empty_toggle)
  );

  // SCAN CHAINS
  // Stitched after placement; tied low until then.
  assign scan_out = '0;

endmodule
