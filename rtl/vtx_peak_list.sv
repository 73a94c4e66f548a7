// Circular peak list: up to four appends and one read a cycle.
module vtx_peak_list #(
  parameter int PEAK_DEPTH = 40,
  parameter int WIDTH = 70
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  stall,

  // APPEND
  input  logic [3:0]            write_valid,
  input  logic [3:0][WIDTH-1:0] write_entry,

  // READ
  output logic                  pop,
  output logic                  read_valid,
  output logic [WIDTH-1:0]      read_entry
);

  localparam int INDEX_WIDTH = $clog2(PEAK_DEPTH);
  localparam int COUNT_WIDTH = $clog2(PEAK_DEPTH + 1);

  logic run;

  assign run = ~stall;

  logic [PEAK_DEPTH-1:0] head;   // one-hot read slot
  logic [INDEX_WIDTH-1:0] tail;
  logic [COUNT_WIDTH-1:0] count;

  logic [3:0][1:0] rank;
  logic [2:0] write_count;
  logic [INDEX_WIDTH:0] tail_sum;
  logic [INDEX_WIDTH-1:0] tail_next;
  logic [PEAK_DEPTH-1:0] tail_slot;
  logic [PEAK_DEPTH-1:0] slot_write;
  logic [3:0][WIDTH-1:0] lane_entry;
  logic [WIDTH-1:0] slot_entry [PEAK_DEPTH];
  logic [WIDTH-1:0] slot_data [PEAK_DEPTH];

  // COMPACTION
  // Appends go to consecutive slots, so lane (tail + rank) mod 4 of the unwrapped slot number
  // carries exactly one of them. Only slots 0 to 2 can be reached past the wrap, and when the
  // depth is not a multiple of four they take a different lane there.

  always_comb begin
    write_count = '0;
    for (int k = 0; k < 4; k++) begin
      rank[k] = write_count[1:0];
      write_count = write_count + {2'd0, write_valid[k]};
    end

    for (int lane = 0; lane < 4; lane++) begin
      lane_entry[lane] = '0;
      for (int k = 0; k < 4; k++) begin
        if (write_valid[k] && (tail[1:0] + rank[k]) == lane[1:0]) begin
          lane_entry[lane] = lane_entry[lane] | write_entry[k];
        end
      end
    end

    for (int s = 0; s < PEAK_DEPTH; s++) begin
      tail_slot[s] = tail == INDEX_WIDTH'(s);
    end
    for (int s = 0; s < PEAK_DEPTH; s++) begin
      slot_write[s] = 1'b0;
      for (int d = 0; d < 4; d++) begin
        if (tail_slot[(s - d + PEAK_DEPTH) % PEAK_DEPTH] && write_count > 3'(d)) begin
          slot_write[s] = 1'b1;
        end
      end
      slot_entry[s] = lane_entry[s % 4];
      if (s < 3 && tail > INDEX_WIDTH'(s)) begin
        slot_entry[s] = lane_entry[(s + PEAK_DEPTH) % 4];
      end
    end

    tail_sum = {1'b0, tail} + {{(INDEX_WIDTH-2){1'b0}}, write_count};
    if (tail_sum >= (INDEX_WIDTH+1)'(PEAK_DEPTH)) begin
      tail_next = INDEX_WIDTH'(tail_sum - (INDEX_WIDTH+1)'(PEAK_DEPTH));
    end else begin
      tail_next = tail_sum[INDEX_WIDTH-1:0];
    end
  end

  // SLOTS

  for (genvar s = 0; s < PEAK_DEPTH; s++) begin : g_slot
    logic slot_clk;

    // A free slot may be written again in every stall cycle with the same
    // entry, so the stall is left out of its enable
    vtx_clock_gate slot_gate (
      .clk         (clk),
      .enable      (slot_write[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge slot_clk) begin
      data <= slot_entry[s];
    end

    assign slot_data[s] = data;
  end

  // POINTERS AND READ

  logic control_clk;
  logic read_clk;

  assign pop = count != '0;

  vtx_clock_gate control_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  vtx_clock_gate read_gate (
    .clk         (clk),
    .enable      (run & pop),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= PEAK_DEPTH'(1);
      tail <= '0;
      count <= '0;
      read_valid <= 1'b0;
    end else begin
      tail <= tail_next;
      if (pop) begin
        head <= {head[PEAK_DEPTH-2:0], head[PEAK_DEPTH-1]};
      end
      count <= count + COUNT_WIDTH'(write_count) - COUNT_WIDTH'(pop);
      read_valid <= pop;
    end
  end

  // The read pointer is one-hot, so each of its bits drives one slot of the read mux.
  logic [WIDTH-1:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int s = 0; s < PEAK_DEPTH; s++) begin
      if (head[s]) begin
        head_entry = head_entry | slot_data[s];
      end
    end
  end

  always_ff @(posedge read_clk) begin
    read_entry <= head_entry;
  end

endmodule
