// Track input skid buffer of two entries with a registered ready.
module vtx_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,

  // TRACK PORT
  input  logic [11:0] trk_z0,
  input  logic [5:0]  trk_weight,
  input  logic [1:0]  trk_class,
  input  logic        trk_last,
  input  logic        trk_valid,
  output logic        trk_ready,

  input  logic        open,  // clear sweep has ended

  // TO KERNEL
  output logic        track_valid,
  output logic [11:0] track_z0,
  output logic [5:0]  track_weight,
  output logic [1:0]  track_class,
  output logic        track_last,
  input  logic        track_ready
);

  logic        input_clk;

  logic [1:0][20:0] entry;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;         // tracks held, 0 to 2

  logic        push;
  logic        pop;
  logic [1:0]  count_next;
  logic [20:0] head;
  logic        change;

  // Open while a track arrives or is held, or while ready has to follow open. The stall stays out of
  // this enable, because the input buffer is never frozen and the gate would tighten the stall path.
  assign change = push | (count != 2'd0) | (trk_ready ^ open);

  vtx_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (change),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  // ENTRY CONTROL
  // Entries are written from the port alone, so the late stall reaches only the read pointer, the
  // count and the ready flop. A track taken in the first stall cycle fills the second entry and
  // ready falls at the next edge.
  assign push = trk_valid & trk_ready;
  assign pop = (count != 2'd0) & track_ready & ~stall;

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end
    if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      trk_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
      trk_ready <= open & (count_next != 2'd2);
    end
  end

  // ENTRY DATA
  always_ff @(posedge input_clk) begin
    if (push) begin
      entry[write_pointer] <= {trk_last, trk_class, trk_weight, trk_z0};
    end
  end

  assign head = entry[read_pointer];

  assign track_valid = count != 2'd0;
  assign track_z0 = head[11:0];
  assign track_weight = head[17:12];
  assign track_class = head[19:18];
  assign track_last = head[20];

endmodule
