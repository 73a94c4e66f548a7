// One merge pass: joins a close neighbour into the pending peak, or marks a wide peak split.
module vtx_merge_pass (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,

  input  logic        in_valid,
  input  logic [71:0] in_entry,
  output logic        out_valid,
  output logic [71:0] out_entry
);

  localparam logic [1:0] ENTRY_PEAK   = 2'd0;
  localparam logic [1:0] ENTRY_CONFIG = 2'd1;

  logic run;

  assign run = ~stall;

  // ENTRY FIELDS

  logic        in_split;
  logic [1:0]  in_kind;
  logic [9:0]  in_position;
  logic [15:0] in_height;
  logic [17:0] in_weight;
  logic [15:0] in_valley;
  logic [7:0]  in_width;

  logic        pending_valid;
  logic [71:0] pending_entry;
  logic        pending_split;
  logic        pending_joined;
  logic [1:0]  pending_kind;
  logic [9:0]  pending_position;
  logic [15:0] pending_height;
  logic [17:0] pending_weight;
  logic [15:0] pending_valley;
  logic [7:0]  pending_width;

  assign in_split = in_entry[71];
  assign in_kind = in_entry[69:68];
  assign in_position = in_entry[67:58];
  assign in_height = in_entry[57:42];
  assign in_weight = in_entry[41:24];
  assign in_valley = in_entry[23:8];
  assign in_width = in_entry[7:0];

  assign pending_split = pending_entry[71];
  assign pending_joined = pending_entry[70];
  assign pending_kind = pending_entry[69:68];
  assign pending_position = pending_entry[67:58];
  assign pending_height = pending_entry[57:42];
  assign pending_weight = pending_entry[41:24];
  assign pending_valley = pending_entry[23:8];
  assign pending_width = pending_entry[7:0];

  // JOIN TEST

  logic [7:0]  merge_distance;
  logic [7:0]  split_width;
  logic        in_peak;
  logic        pending_peak;
  logic [9:0]  distance;
  logic        in_higher;
  logic [15:0] lower_height;
  logic [18:0] weight_sum;
  logic [17:0] joined_weight;
  logic        joining;
  logic        emit;
  logic        bypass;
  logic        mark_split;
  logic        out_valid_next;
  logic [71:0] out_entry_next;

  // A joined pair leaves the pass at once, so a chain of close peaks takes one pass per halving.
  always_comb begin
    in_peak = in_valid & (in_kind == ENTRY_PEAK);
    pending_peak = pending_valid & (pending_kind == ENTRY_PEAK);
    distance = in_position - pending_position;
    in_higher = in_height > pending_height;
    lower_height = in_higher ? pending_height : in_height;
    weight_sum = {1'b0, pending_weight} + {1'b0, in_weight};
    joined_weight = weight_sum[18] ? 18'h3FFFF : weight_sum[17:0];

    joining = pending_peak & in_peak & ~pending_split & ~in_split
         & (distance < {2'd0, merge_distance})
         & ({in_valley, 1'b0} > {1'b0, lower_height});
    emit = pending_valid & ~joining & (in_valid | ~pending_peak);
    bypass = ~pending_valid & in_valid & ~in_peak;
    mark_split = pending_peak & ~pending_joined & ~pending_split & (pending_width > split_width);

    out_valid_next = joining | emit | bypass;
    if (joining) begin
      out_entry_next = {2'b01, ENTRY_PEAK, in_higher ? in_position : pending_position,
                        in_higher ? in_height : pending_height, joined_weight, pending_valley, pending_width};
    end else if (emit) begin
      out_entry_next = {pending_split | mark_split, pending_entry[70:0]};
    end else begin
      out_entry_next = in_entry;
    end
  end

  // REGISTERS

  logic control_clk;
  logic pending_clk;
  logic out_clk;
  logic config_clk;

  vtx_clock_gate control_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  vtx_clock_gate pending_gate (
    .clk         (clk),
    .enable      (run & in_valid),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  vtx_clock_gate out_gate (
    .clk         (clk),
    .enable      (run & out_valid_next),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  vtx_clock_gate config_gate (
    .clk         (clk),
    .enable      (run & in_valid & (in_kind == ENTRY_CONFIG)),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      pending_valid <= (in_valid & ~bypass & ~joining) | (pending_valid & ~emit & ~joining);
      out_valid <= out_valid_next;
    end
  end

  always_ff @(posedge pending_clk) begin
    pending_entry <= in_entry;
  end

  always_ff @(posedge out_clk) begin
    out_entry <= out_entry_next;
  end

  // The configuration entry carries the merge distance in the position field and the split width in the width field
  always_ff @(posedge config_clk) begin
    merge_distance <= in_position[7:0];
    split_width <= in_width;
  end

endmodule
