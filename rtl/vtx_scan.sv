// Event buffer states, clear sweep, row scan and the peak finder.
module vtx_scan #(
  parameter int PEAK_DEPTH = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             stall,

  // FILL SIDE
  input  logic             event_open,
  input  logic             event_buffer,
  input  logic             fill_done,
  input  logic             fill_done_buffer,
  input  logic [3:0]       req_valid,
  input  logic             req_buffer,
  input  logic [3:0][6:0]  req_word,
  output logic [1:0]       buffer_free,

  // BANK ACCESS
  output logic             sweep_valid,
  output logic [6:0]       sweep_row,
  output logic             sweep_done,
  output logic             scan_read_valid,
  output logic             scan_read_buffer,
  output logic [6:0]       scan_read_row,
  output logic             clear_valid,
  output logic             clear_buffer,
  output logic [6:0]       clear_row,
  input  logic [3:0][31:0] read_data_0,
  input  logic [3:0][31:0] read_data_1,

  // CONFIGURATION AND STATUS
  input  logic [15:0]      config_peak_threshold,
  input  logic [7:0]       config_merge_distance,
  input  logic [7:0]       config_split_width,
  input  logic [17:0]      config_vertex_threshold,
  output logic             overflow,

  // PEAK LIST
  output logic [3:0]       list_write_valid,
  output logic [3:0][69:0] list_write_entry,
  input  logic             list_pop
);

  localparam logic [1:0] ENTRY_PEAK   = 2'd0;
  localparam logic [1:0] ENTRY_CONFIG = 2'd1;
  localparam logic [1:0] ENTRY_END    = 2'd2;

  localparam int CREDIT_WIDTH = $clog2(PEAK_DEPTH + 1);
  localparam logic [CREDIT_WIDTH-1:0] FULL_CREDIT = CREDIT_WIDTH'(PEAK_DEPTH);

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_FILLING,
    BUFFER_FULL,
    BUFFER_SCANNING
  } buffer_state_t;

  logic run;

  assign run = ~stall;

  // CLOCK GATES

  logic control_clk;
  logic [1:0] touched_clk;
  logic [1:0] hold_clk;
  logic compare_clk;
  logic hill_clk;
  logic select_clk;
  logic entry_clk;
  logic limit_clk;

  logic [1:0] touched_enable;
  logic [1:0] hold_enable;
  logic token2_valid;
  logic r3_valid;
  logic r4_valid;
  logic r5_valid;
  logic r6_valid;

  vtx_clock_gate control_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  for (genvar b = 0; b < 2; b++) begin : g_buffer_gate
    vtx_clock_gate touched_gate (
      .clk         (clk),
      .enable      (touched_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (touched_clk[b])
    );

    vtx_clock_gate hold_gate (
      .clk         (clk),
      .enable      (hold_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk[b])
    );
  end

  vtx_clock_gate compare_gate (
    .clk         (clk),
    .enable      (run & token2_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  vtx_clock_gate hill_gate (
    .clk         (clk),
    .enable      (run & r3_valid),
    .test_enable (scan_en),
    .gated_clk   (hill_clk)
  );

  vtx_clock_gate select_gate (
    .clk         (clk),
    .enable      (run & r4_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  vtx_clock_gate entry_gate (
    .clk         (clk),
    .enable      (run & r5_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  vtx_clock_gate limit_gate (
    .clk         (clk),
    .enable      (run & r6_valid),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  // CLEAR SWEEP

  logic [6:0] sweep_count;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_count <= sweep_count + 7'd1;
      sweep_done <= &sweep_count;
    end
  end

  assign sweep_valid = ~sweep_done;
  assign sweep_row = sweep_count;

  // BUFFER STATES AND TOUCHED ROWS

  buffer_state_t buffer_state [2];
  buffer_state_t buffer_state_next [2];
  logic [127:0] touched [2];
  logic [127:0] request_rows;
  logic [1:0] release_buffer;
  logic [1:0] start_buffer;

  logic scan_buffer;  // buffer of the scan in progress, or of the last one
  logic start;

  logic token0_valid;
  logic token0_read;
  logic token0_final;
  logic token0_config;
  logic token0_last;
  logic token0_buffer;
  logic [6:0] token0_row;

  logic token2_read;
  logic token2_final;
  logic token2_config;
  logic token2_buffer;
  logic [6:0] token2_row;

  logic token1_valid;
  logic token1_read;
  logic token1_final;
  logic token1_config;
  logic token1_last;
  logic token1_buffer;
  logic [6:0] token1_row;

  logic r3_read;
  logic r3_final;
  logic r3_config;

  logic r6_final;
  logic r6_config;
  logic [2:0] r6_written;   // peaks that the token writes, known since the hill stage

  always_comb begin
    request_rows = '0;
    for (int k = 0; k < 4; k++) begin
      if (req_valid[k]) begin
        request_rows[req_word[k]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      release_buffer[b] = token1_valid & token1_last & (token1_buffer == b[0]);
      start_buffer[b] = start & (scan_buffer != b[0]);
      touched_enable[b] = run & ((|req_valid & (req_buffer == b[0])) | release_buffer[b]);
      hold_enable[b] = run & start_buffer[b];
      buffer_state_next[b] = buffer_state[b];
      if (event_open && event_buffer == b[0]) begin
        buffer_state_next[b] = BUFFER_FILLING;
      end
      if (fill_done && fill_done_buffer == b[0]) begin
        buffer_state_next[b] = BUFFER_FULL;
      end
      if (start_buffer[b]) begin
        buffer_state_next[b] = BUFFER_SCANNING;
      end
      if (release_buffer[b]) begin
        buffer_state_next[b] = BUFFER_FREE;
      end
      buffer_free[b] = sweep_done & (buffer_state[b] == BUFFER_FREE);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_touched
    logic [127:0] rows;

    always_ff @(posedge touched_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        rows <= '0;
      end else if (release_buffer[b]) begin
        rows <= '0;
      end else begin
        rows <= rows | request_rows;
      end
    end

    assign touched[b] = rows;
  end

  // CONFIGURATION OF EACH BUFFER'S EVENT

  // One copy per buffer, so an event's values stay in place while the next event's scan starts.
  logic [15:0] hold_threshold [2];
  logic [7:0] hold_distance [2];
  logic [7:0] hold_split [2];
  logic [17:0] hold_vertex [2];

  for (genvar b = 0; b < 2; b++) begin : g_hold
    logic [15:0] threshold;
    logic [7:0] distance;
    logic [7:0] split;
    logic [17:0] vertex;

    always_ff @(posedge hold_clk[b]) begin
      threshold <= config_peak_threshold;
      distance <= config_merge_distance;
      split <= config_split_width;
      vertex <= config_vertex_threshold;
    end

    assign hold_threshold[b] = threshold;
    assign hold_distance[b] = distance;
    assign hold_split[b] = split;
    assign hold_vertex[b] = vertex;
  end

  // ROW ISSUE

  logic [3:0] current_group;
  logic [7:0] current_rows;   // touched rows of the current group not yet read
  logic [7:0] current_lowest; // lowest row of current_rows, one-hot
  logic [15:0] pending_groups;
  logic first_row;
  logic [6:0] expected_row;
  logic final_due;

  logic rows_left;
  logic [7:0] lowest_row;
  logic [2:0] lowest_index;
  logic [6:0] next_row;
  logic [7:0] rows_after;
  logic gap;
  logic issue_read;
  logic next_full;
  logic start_with_final;
  logic final_alone;
  logic start_alone;
  logic issue_final;
  logic last_read;

  logic [15:0] group_buffer;   // copies of scan_buffer, one for each group's row select
  logic [127:0] scanning_rows;
  logic [127:0] next_rows;
  logic [127:0] scanning_lowest;
  logic [127:0] next_lowest;
  logic [15:0] group_touched;
  logic [15:0] pending_bit;
  logic [15:0] touched_bit;
  logic [3:0] pending_group;
  logic [3:0] touched_group;
  logic [15:0] source_groups;
  logic [15:0] first_group_bit;
  logic [3:0] first_group;
  logic [7:0] group_rows;
  logic [7:0] group_lowest;
  logic [7:0] after_lowest;
  logic load_group;
  logic empty_event;

  // CREDIT
  // The credit is credit_base less the peak slots held by tokens before the hill stage. It goes below zero by
  // at most the coming pops that tokens have already counted on.
  localparam int BASE_WIDTH = CREDIT_WIDTH + 2;
  localparam logic [2:0] POP_LOOKAHEAD = 3'd6;

  logic signed [BASE_WIDTH-1:0] credit_base;   // PEAK_DEPTH less entries and end, configuration and kept-peak slots
  logic signed [BASE_WIDTH-1:0] credit_base_next;
  logic signed [BASE_WIDTH-1:0] credit_room;   // credit_base and the coming pops that may be counted on
  logic signed [BASE_WIDTH-1:0] room_early;
  logic signed [BASE_WIDTH-1:0] base_option [5];
  logic signed [BASE_WIDTH-1:0] room_option [5];
  logic signed [BASE_WIDTH-1:0] credit_room_next;
  logic [CREDIT_WIDTH-1:0] occupancy;          // entries in the list
  logic [CREDIT_WIDTH-1:0] occupancy_next;
  logic [2:0] pop_spare_next;
  logic [2:0] write_total;

  logic [CREDIT_WIDTH-1:0] hill_room;          // peaks the hill stage's event may still keep
  logic [CREDIT_WIDTH-1:0] hill_room_next;
  logic [CREDIT_WIDTH-1:0] pool_room_next;     // the hill room for the pool, an edge later still
  logic [2:0] hill_count;                      // peaks of the token at the hill stage before the limit
  logic [2:0] kept_limited [5];                // hill_written for each value of hill_count
  logic [2:0] hill_written;                    // peaks of the token at the hill stage that reach the list
  logic [2:0] hill_taken;                      // hill_written a cycle later, for the hill room
  logic [CREDIT_WIDTH-1:0] hill_left;          // peaks the hill stage's token may still keep

  // What each kind of token needs, worked out at the edge before from the tokens that will then be ahead of it
  logic [BASE_WIDTH-1:0] row_need;
  logic [BASE_WIDTH-1:0] final_need;           // a final token alone
  logic [BASE_WIDTH-1:0] final_start_need;     // a final token with the next configuration token
  logic [BASE_WIDTH-1:0] start_need;           // a configuration token alone
  logic [4*BASE_WIDTH-1:0] needs_next;
  logic [4*BASE_WIDTH-1:0] needs_none;
  logic [4*BASE_WIDTH-1:0] needs_row;
  logic [4*BASE_WIDTH-1:0] needs_final;
  logic [4*BASE_WIDTH-1:0] needs_final_start;
  logic [4*BASE_WIDTH-1:0] needs_start;
  logic [4:0] shift_capacity;                  // token0 to token2, a stage on after this edge
  logic [4:0] shift_next_capacity;
  logic shift_ahead;

  always_comb begin
    rows_left = |current_rows;
    lowest_row = current_lowest;
    lowest_index = '0;
    for (int i = 0; i < 8; i++) begin
      if (lowest_row[i]) begin
        lowest_index = lowest_index | i[2:0];
      end
    end
    next_row = {current_group, lowest_index};
    rows_after = current_rows & ~lowest_row;

    gap = rows_left & ~first_row & (next_row != expected_row);
    issue_read = rows_left & ~gap & (credit_room >= $signed(row_need));
    last_read = issue_read & ~|rows_after & ~|pending_groups;

    next_full = buffer_state[~scan_buffer] == BUFFER_FULL;
    start_with_final = ~rows_left & final_due & next_full & (credit_room >= $signed(final_start_need));
    final_alone = ~rows_left & final_due & ~start_with_final & (credit_room >= $signed(final_need));
    start_alone = ~rows_left & ~final_due & next_full & (credit_room >= $signed(start_need));
    start = start_with_final | start_alone;
    issue_final = start_with_final | final_alone;
  end

  // PEAK SLOT POOL
  // The peak slots of an event's tokens before the hill stage are held together, as the smaller of their
  // capacity and the peaks that the event may still keep, so no slot is held for a peak past the event's limit.
  // Tokens behind a configuration token that has not reached the hill stage belong to the next event and hold
  // their full capacity. A token needs the slots by which it raises what is held, and the end and configuration
  // slots it takes. The needs are registered for each kind of token, so the issue compares registers only.
  function automatic logic [4*BASE_WIDTH-1:0] need_set(input logic [4:0] capacity, input logic [4:0] next_capacity,
                                                       input logic ahead, input logic [CREDIT_WIDTH-1:0] room);
    logic [BASE_WIDTH-1:0] held;
    logic [BASE_WIDTH-1:0] row;
    logic [BASE_WIDTH-1:0] last;
    held = (BASE_WIDTH'(room) < BASE_WIDTH'(capacity) ? BASE_WIDTH'(room) : BASE_WIDTH'(capacity))
         + BASE_WIDTH'(next_capacity);
    if (ahead) begin
      row = held + BASE_WIDTH'(4);
      last = held + BASE_WIDTH'(1);
    end else begin
      row = (BASE_WIDTH'(room) < BASE_WIDTH'(capacity) + BASE_WIDTH'(4)) ? BASE_WIDTH'(room)
          : BASE_WIDTH'(capacity) + BASE_WIDTH'(4);
      last = (BASE_WIDTH'(room) < BASE_WIDTH'(capacity) + BASE_WIDTH'(1)) ? BASE_WIDTH'(room)
           : BASE_WIDTH'(capacity) + BASE_WIDTH'(1);
    end
    return {row, last + BASE_WIDTH'(1), last + BASE_WIDTH'(2), held + BASE_WIDTH'(1)};
  endfunction

  always_comb begin
    shift_capacity = (token2_read ? 5'd4 : 5'd0) + {4'd0, token2_final};
    shift_next_capacity = '0;
    if (token2_config) begin
      shift_next_capacity = shift_next_capacity + (token1_read ? 5'd4 : 5'd0) + {4'd0, token1_final};
    end else begin
      shift_capacity = shift_capacity + (token1_read ? 5'd4 : 5'd0) + {4'd0, token1_final};
    end
    if (token2_config || token1_config) begin
      shift_next_capacity = shift_next_capacity + (token0_read ? 5'd4 : 5'd0) + {4'd0, token0_final};
    end else begin
      shift_capacity = shift_capacity + (token0_read ? 5'd4 : 5'd0) + {4'd0, token0_final};
    end
    shift_ahead = token0_config | token1_config | token2_config;

    needs_none = need_set(shift_capacity, shift_next_capacity, shift_ahead, pool_room_next);
    needs_start = need_set(shift_capacity, shift_next_capacity, 1'b1, pool_room_next);
    if (shift_ahead) begin
      needs_row = need_set(shift_capacity, shift_next_capacity + 5'd4, 1'b1, pool_room_next);
      needs_final = need_set(shift_capacity, shift_next_capacity + 5'd1, 1'b1, pool_room_next);
      needs_final_start = needs_final;
    end else begin
      needs_row = need_set(shift_capacity + 5'd4, shift_next_capacity, 1'b0, pool_room_next);
      needs_final = need_set(shift_capacity + 5'd1, shift_next_capacity, 1'b0, pool_room_next);
      needs_final_start = need_set(shift_capacity + 5'd1, shift_next_capacity, 1'b1, pool_room_next);
    end

    if (issue_read) begin
      needs_next = needs_row;
    end else if (start_with_final) begin
      needs_next = needs_final_start;
    end else if (final_alone) begin
      needs_next = needs_final;
    end else if (start_alone) begin
      needs_next = needs_start;
    end else begin
      needs_next = needs_none;
    end
  end

  // Next touched group, from the scanning buffer's pending groups while rows are left and from the next
  // buffer at a start. Both choices are worked out in full from registers, so that rows_left, late
  // behind the current rows, only drives the last muxes.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      scanning_rows[8*g +: 8] = group_buffer[g] ? touched[1][8*g +: 8] : touched[0][8*g +: 8];
      next_rows[8*g +: 8] = group_buffer[g] ? touched[0][8*g +: 8] : touched[1][8*g +: 8];
      scanning_lowest[8*g +: 8] = scanning_rows[8*g +: 8] & (~scanning_rows[8*g +: 8] + 8'd1);
      next_lowest[8*g +: 8] = next_rows[8*g +: 8] & (~next_rows[8*g +: 8] + 8'd1);
      group_touched[g] = |next_rows[8*g +: 8];
    end
    pending_bit = pending_groups & (~pending_groups + 16'd1);
    touched_bit = group_touched & (~group_touched + 16'd1);
    pending_group = '0;
    touched_group = '0;
    for (int g = 0; g < 16; g++) begin
      if (pending_bit[g]) begin
        pending_group = pending_group | g[3:0];
      end
      if (touched_bit[g]) begin
        touched_group = touched_group | g[3:0];
      end
    end
    after_lowest = rows_after & (~rows_after + 8'd1);

    source_groups = rows_left ? pending_groups : group_touched;
    first_group_bit = rows_left ? pending_bit : touched_bit;
    first_group = rows_left ? pending_group : touched_group;
    if (rows_left) begin
      group_rows = |pending_groups ? scanning_rows[{pending_group, 3'b000} +: 8] : 8'd0;
      group_lowest = |pending_groups ? scanning_lowest[{pending_group, 3'b000} +: 8] : 8'd0;
    end else begin
      group_rows = |group_touched ? next_rows[{touched_group, 3'b000} +: 8] : 8'd0;
      group_lowest = |group_touched ? next_lowest[{touched_group, 3'b000} +: 8] : 8'd0;
    end
    load_group = start | (issue_read & ~|rows_after);
    empty_event = start & ~|group_touched;
  end

  // Peaks kept at the hill stage move out of the pool into credit_base, and end and configuration slots are
  // taken there at the token. Pass 1 reads one entry a cycle while the list holds any, and the stall freezes
  // it with the scan, so the entries left after a cycle's read, up to POP_LOOKAHEAD, are read before a token
  // issued in that cycle writes, and the token may count on their slots.
  always_comb begin
    // The hill room falls an edge after the hill stage, which keeps the pool's size off the hill logic's path.
    // Until then it still counts the peaks that the credit has already taken, so the pool is held too large.
    hill_left = hill_room - CREDIT_WIDTH'(hill_taken);
    hill_room_next = (r3_valid && r3_config) ? FULL_CREDIT : hill_left;
    pool_room_next = (r3_valid && r3_config) ? FULL_CREDIT : hill_room;

    // The entries written at r6 are counted from its registers, off the path through the peak limit
    write_total = r6_valid ? r6_written + {2'd0, r6_final} + {2'd0, r6_config} : 3'd0;
    occupancy_next = occupancy + CREDIT_WIDTH'(write_total) - CREDIT_WIDTH'(list_pop);

    // The list holds at least the entries of this cycle less two at the next cycle's read, which keeps this
    // cycle's writes off the credit's path
    if (occupancy > CREDIT_WIDTH'(POP_LOOKAHEAD + 3'd1)) begin
      pop_spare_next = POP_LOOKAHEAD;
    end else if (occupancy < CREDIT_WIDTH'(2)) begin
      pop_spare_next = '0;
    end else begin
      pop_spare_next = 3'(occupancy - CREDIT_WIDTH'(2));
    end

    // hill_count comes last, from the hill logic, so it picks one of five sums worked out beforehand
    room_early = credit_base + BASE_WIDTH'(list_pop) - BASE_WIDTH'(issue_final) - BASE_WIDTH'(start);
    for (int k = 0; k < 5; k++) begin
      kept_limited[k] = (hill_left < CREDIT_WIDTH'(k)) ? hill_left[2:0] : 3'(k);
      base_option[k] = room_early - BASE_WIDTH'(kept_limited[k]);
      room_option[k] = room_early + BASE_WIDTH'(pop_spare_next) - BASE_WIDTH'(kept_limited[k]);
    end
    credit_base_next = base_option[0];
    credit_room_next = room_option[0];
    for (int k = 1; k < 5; k++) begin
      if (hill_count == 3'(k)) begin
        credit_base_next = base_option[k];
        credit_room_next = room_option[k];
      end
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      scan_buffer <= 1'b1;
      group_buffer <= '1;
      current_group <= '0;
      current_rows <= '0;
      current_lowest <= '0;
      pending_groups <= '0;
      first_row <= 1'b0;
      expected_row <= '0;
      final_due <= 1'b0;
      credit_base <= BASE_WIDTH'(PEAK_DEPTH);
      credit_room <= BASE_WIDTH'(PEAK_DEPTH);
      {row_need, final_need, final_start_need, start_need} <= {BASE_WIDTH'(4), BASE_WIDTH'(2), BASE_WIDTH'(3),
                                                               BASE_WIDTH'(1)};
      hill_room <= FULL_CREDIT;
      hill_taken <= '0;
      occupancy <= '0;
      token0_valid <= 1'b0;
      token0_read <= 1'b0;
      token0_final <= 1'b0;
      token0_config <= 1'b0;
      token0_last <= 1'b0;
      token0_buffer <= 1'b0;
      token0_row <= '0;
      token1_valid <= 1'b0;
      token1_read <= 1'b0;
      token1_final <= 1'b0;
      token1_config <= 1'b0;
      token1_last <= 1'b0;
      token1_buffer <= 1'b0;
      token1_row <= '0;
      token2_valid <= 1'b0;
      token2_read <= 1'b0;
      token2_final <= 1'b0;
      token2_config <= 1'b0;
      token2_buffer <= 1'b0;
      token2_row <= '0;
    end else begin
      buffer_state[0] <= buffer_state_next[0];
      buffer_state[1] <= buffer_state_next[1];
      credit_base <= credit_base_next;
      credit_room <= credit_room_next;
      {row_need, final_need, final_start_need, start_need} <= needs_next;
      hill_room <= hill_room_next;
      hill_taken <= (r3_valid && r3_config) ? 3'd0 : hill_written;
      occupancy <= occupancy_next;

      if (load_group) begin
        current_group <= first_group;
        current_rows <= group_rows;
        current_lowest <= group_lowest;
        pending_groups <= source_groups & ~first_group_bit;
      end else if (issue_read) begin
        current_rows <= rows_after;
        current_lowest <= after_lowest;
      end

      if (start) begin
        scan_buffer <= ~scan_buffer;
        group_buffer <= ~group_buffer;
        first_row <= 1'b1;
        final_due <= empty_event;
      end else begin
        if (issue_read) begin
          first_row <= 1'b0;
        end
        if (last_read) begin
          final_due <= 1'b1;
        end else if (final_alone) begin
          final_due <= 1'b0;
        end
      end

      if (issue_read) begin
        expected_row <= next_row + 7'd1;
      end else if (gap) begin
        expected_row <= next_row;
      end

      token0_valid <= issue_read | gap | issue_final | start;
      token0_read <= issue_read;
      token0_final <= issue_final;
      token0_config <= start;
      token0_last <= last_read | empty_event;
      token0_buffer <= start ? ~scan_buffer : scan_buffer;
      token0_row <= next_row;

      token1_valid <= token0_valid;
      token1_read <= token0_read;
      token1_final <= token0_final;
      token1_config <= token0_config;
      token1_last <= token0_last;
      token1_buffer <= token0_buffer;
      token1_row <= token0_row;

      token2_valid <= token1_valid;
      token2_read <= token1_read;
      token2_final <= token1_final;
      token2_config <= token1_config;
      token2_buffer <= token1_buffer;
      token2_row <= token1_row;
    end
  end

  assign scan_read_valid = token0_read;
  assign scan_read_buffer = token0_buffer;
  assign scan_read_row = token0_row;
  assign clear_valid = token1_read;
  assign clear_buffer = token1_buffer;
  assign clear_row = token1_row;

  // ROW COMPARE

  logic [7:0][15:0] bin;
  logic [15:0] previous_bin;   // last bin of the row before; every token but a read carries zeros
  logic [31:0] word;
  logic [15:0] threshold;
  logic [15:0] below;
  logic [7:0] rise;
  logic [7:0] fall;
  logic [7:0] above;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      word = token2_buffer ? read_data_1[k] : read_data_0[k];
      bin[2*k] = token2_read ? word[15:0] : 16'd0;
      bin[2*k+1] = token2_read ? word[31:16] : 16'd0;
    end
    threshold = hold_threshold[token2_buffer];
    for (int i = 0; i < 8; i++) begin
      below = (i == 0) ? previous_bin : bin[(i+7)%8];
      rise[i] = bin[i] > below;
      fall[i] = bin[i] < below;
      above[i] = bin[i] > threshold;
    end
  end

  logic [7:0][15:0] r3_bin;
  logic [15:0] r3_previous;
  logic [7:0] r3_rise;
  logic [7:0] r3_fall;
  logic [7:0] r3_above;
  logic r3_buffer;
  logic [6:0] r3_row;

  always_ff @(posedge compare_clk) begin
    r3_bin <= bin;
    r3_previous <= previous_bin;
    r3_rise <= rise;
    r3_fall <= fall;
    r3_above <= above;
    r3_read <= token2_read;
    r3_final <= token2_final;
    r3_config <= token2_config;
    r3_buffer <= token2_buffer;
    r3_row <= token2_row;
  end

  // Reset, so the zero row of the first configuration token compares against known values
  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_bin <= '0;
    end else begin
      previous_bin <= bin[7];
    end
  end

  // HILL STATE OVER EIGHT BINS

  logic hill_rising;    // last step that was not flat was a rise
  logic hill_falling;   // last step that was not flat was a fall
  logic hill_kept;      // the latest rise is above the threshold

  logic rising;
  logic falling;
  logic kept;
  logic carried;
  logic [2:0] index;
  logic [7:0] close;
  logic [7:0] close_kept;
  logic [7:0] close_carried;
  logic [7:0][2:0] close_index;

  logic [3:0] slot_close;
  logic [3:0] slot_odd;
  logic [3:0] slot_kept;
  logic [3:0] slot_carried;
  logic [3:0][2:0] slot_index;
  logic [8:0][3:0] above_count;
  logic [3:0] above_total;
  logic [7:0][17:0] sum;
  logic [2:0] kept_count;

  // A hill closes at a rise that follows a fall. Closes are at least two bins apart, so bin pair j
  // holds at most one of them and feeds entry slot j.
  always_comb begin
    rising = hill_rising;
    falling = hill_falling;
    kept = hill_kept;
    carried = 1'b1;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      close[i] = r3_rise[i] & falling;
      close_kept[i] = kept;
      close_carried[i] = carried;
      close_index[i] = index;
      if (r3_rise[i]) begin
        rising = 1'b1;
        falling = 1'b0;
        kept = r3_above[i];
        carried = 1'b0;
        index = i[2:0];
      end else if (r3_fall[i]) begin
        rising = 1'b0;
        falling = 1'b1;
      end
    end

    for (int j = 0; j < 4; j++) begin
      slot_close[j] = close[2*j] | close[2*j+1];
      slot_odd[j] = close[2*j+1];
      slot_kept[j] = (close[2*j] & close_kept[2*j]) | (close[2*j+1] & close_kept[2*j+1]);
      slot_carried[j] = close[2*j+1] ? close_carried[2*j+1] : close_carried[2*j];
      slot_index[j] = close[2*j+1] ? close_index[2*j+1] : close_index[2*j];
    end

    // The zero row after the last touched row closes the last hill
    if (r3_final) begin
      slot_close[0] = hill_rising | hill_falling;
      slot_odd[0] = 1'b0;
      slot_kept[0] = (hill_rising | hill_falling) & hill_kept;
      slot_carried[0] = 1'b1;
      slot_index[0] = '0;
    end

    above_total = '0;
    above_count[0] = '0;
    for (int i = 0; i < 8; i++) begin
      above_total = above_total + {3'd0, r3_above[i]};
      above_count[i+1] = above_total;
    end

    for (int i = 0; i < 8; i++) begin
      sum[i] = {2'd0, (i == 0) ? r3_previous : r3_bin[(i+7)%8]} + {2'd0, r3_bin[i]};
      if (i < 7) begin
        sum[i] = sum[i] + {2'd0, r3_bin[(i+1)%8]};
      end
    end

    kept_count = '0;
    for (int j = 0; j < 4; j++) begin
      kept_count = kept_count + {2'd0, slot_kept[j]};
    end
    hill_count = '0;
    if (r3_valid && r3_read) begin
      hill_count = kept_count;
    end else if (r3_valid && r3_final) begin
      hill_count = {2'd0, slot_kept[0]};
    end
    hill_written = (hill_left < CREDIT_WIDTH'(hill_count)) ? hill_left[2:0] : hill_count;
  end

  logic [7:0][15:0] r4_bin;
  logic [15:0] r4_previous;
  logic [7:0][17:0] r4_sum;
  logic [3:0] r4_slot_close;
  logic [3:0] r4_slot_odd;
  logic [3:0] r4_slot_kept;
  logic [3:0] r4_slot_carried;
  logic [3:0][2:0] r4_slot_index;
  logic [8:0][3:0] r4_above_count;
  logic r4_has_rise;
  logic [2:0] r4_last_index;
  logic r4_final;
  logic r4_config;
  logic r4_buffer;
  logic [6:0] r4_row;
  logic [2:0] r4_written;

  always_ff @(posedge hill_clk) begin
    r4_bin <= r3_bin;
    r4_previous <= r3_previous;
    r4_sum <= sum;
    r4_slot_close <= slot_close;
    r4_slot_odd <= slot_odd;
    r4_slot_kept <= slot_kept;
    r4_slot_carried <= slot_carried;
    r4_slot_index <= slot_index;
    r4_above_count <= above_count;
    r4_has_rise <= ~carried;
    r4_last_index <= index;
    r4_final <= r3_final;
    r4_config <= r3_config;
    r4_buffer <= r3_buffer;
    r4_row <= r3_row;
    r4_written <= hill_written;
  end

  always_ff @(posedge hill_clk or negedge rst_n) begin
    if (!rst_n) begin
      hill_rising <= 1'b0;
      hill_falling <= 1'b0;
      hill_kept <= 1'b0;
    end else begin
      hill_rising <= rising & ~r3_config;
      hill_falling <= falling & ~r3_config;
      hill_kept <= kept & ~r3_config;
    end
  end

  // ENTRY FIELD SELECT

  logic [3:0][15:0] valley_point;
  logic higher [4][4];   // valley point a above valley point b, for a < b
  logic [3:0] member;
  logic [3:0] winner;
  logic [4:0][15:0] segment_minimum;
  logic [4:0] no_kept_before;
  logic [3:0] first_close;
  logic kept_seen;
  logic close_seen;
  logic [3:0][15:0] max_height;
  logic [3:0][17:0] max_weight;
  logic [3:0][3:0] count_at_close;
  logic [3:0] segment_start;
  logic [3:0][3:0] segment_count;
  logic [3:0] tail_count;

  // The valley of a hill is the lowest valley point since the last kept peak, so each slot takes
  // the minimum over the valley points of this row after the last kept close before it. The
  // running value from earlier rows is applied in the next stage.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (r4_slot_odd[j]) begin
        valley_point[j] = r4_bin[2*j];
      end else if (j == 0) begin
        valley_point[j] = r4_previous;
      end else begin
        valley_point[j] = r4_bin[(2*j+7)%8];
      end
    end

    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        higher[a][b] = valley_point[a] > valley_point[b];
      end
    end

    segment_minimum[0] = 16'hFFFF;
    for (int j = 1; j < 5; j++) begin
      for (int k = 0; k < 4; k++) begin
        member[k] = 1'b0;
        if (k < j) begin
          member[k] = r4_slot_close[k];
          for (int m = 0; m < 4; m++) begin
            if (m > k && m < j && r4_slot_kept[m]) begin
              member[k] = 1'b0;
            end
          end
        end
      end
      for (int k = 0; k < 4; k++) begin
        winner[k] = member[k];
        for (int m = 0; m < 4; m++) begin
          if (m < k && member[m] && !higher[m][k]) begin
            winner[k] = 1'b0;
          end
          if (m > k && member[m] && higher[k][m]) begin
            winner[k] = 1'b0;
          end
        end
      end
      segment_minimum[j] = |member ? 16'd0 : 16'hFFFF;
      for (int k = 0; k < 4; k++) begin
        if (winner[k]) begin
          segment_minimum[j] = segment_minimum[j] | valley_point[k];
        end
      end
    end

    kept_seen = 1'b0;
    close_seen = 1'b0;
    for (int j = 0; j < 4; j++) begin
      no_kept_before[j] = ~kept_seen;
      first_close[j] = ~close_seen;
      kept_seen = kept_seen | r4_slot_kept[j];
      close_seen = close_seen | r4_slot_close[j];
    end
    no_kept_before[4] = ~kept_seen;

    // The highest bin of slot j's hill lies at or below bin 2j
    for (int j = 0; j < 4; j++) begin
      max_height[j] = '0;
      max_weight[j] = '0;
      for (int i = 0; i < 7; i++) begin
        if (i <= 2*j && r4_slot_index[j] == i[2:0]) begin
          max_height[j] = r4_bin[i];
          max_weight[j] = r4_sum[i];
        end
      end
    end

    segment_start = '0;
    for (int j = 0; j < 4; j++) begin
      count_at_close[j] = r4_slot_odd[j] ? r4_above_count[2*j+1] : r4_above_count[2*j];
      segment_count[j] = count_at_close[j] - segment_start;
      if (r4_slot_close[j]) begin
        segment_start = count_at_close[j];
      end
    end
    tail_count = r4_above_count[8] - segment_start;
  end

  logic [3:0] r5_kept;
  logic [3:0] r5_carried;
  logic [3:0][2:0] r5_index;
  logic [3:0][15:0] r5_height;
  logic [3:0][17:0] r5_weight;
  logic [4:0][15:0] r5_segment_minimum;
  logic [4:0] r5_no_kept_before;
  logic [3:0] r5_first_close;
  logic [3:0][3:0] r5_segment_count;
  logic r5_has_rise;
  logic [2:0] r5_last_index;
  logic [15:0] r5_last_height;
  logic [17:0] r5_last_weight;
  logic [15:0] r5_first_bin;
  logic [3:0] r5_tail_count;
  logic [3:0] r5_row_count;
  logic r5_any_close;
  logic r5_final;
  logic r5_config;
  logic r5_buffer;
  logic [6:0] r5_row;
  logic [2:0] r5_written;

  always_ff @(posedge select_clk) begin
    r5_kept <= r4_slot_kept;
    r5_carried <= r4_slot_carried;
    r5_index <= r4_slot_index;
    r5_height <= max_height;
    r5_weight <= max_weight;
    r5_segment_minimum <= segment_minimum;
    r5_no_kept_before <= no_kept_before;
    r5_first_close <= first_close;
    r5_segment_count <= segment_count;
    r5_has_rise <= r4_has_rise;
    r5_last_index <= r4_last_index;
    r5_last_height <= r4_bin[r4_last_index];
    r5_last_weight <= r4_sum[r4_last_index];
    r5_first_bin <= r4_bin[0];
    r5_tail_count <= tail_count;
    r5_row_count <= r4_above_count[8];
    r5_any_close <= |r4_slot_close;
    r5_final <= r4_final;
    r5_config <= r4_config;
    r5_buffer <= r4_buffer;
    r5_row <= r4_row;
    r5_written <= r4_written;
  end

  // ENTRY FIELDS AND RUNNING HILL STATE

  logic [9:0] candidate_position;   // latest rise before this row
  logic [15:0] candidate_height;
  logic [17:0] candidate_weight;
  logic candidate_fix;              // rise at bin 7, weight still lacks the next bin
  logic [15:0] hill_valley;         // valley of the open hill
  logic [7:0] width_carry;          // bins above threshold of the open hill so far

  logic [17:0] fixed_weight;
  logic [3:0][9:0] entry_position;
  logic [3:0][15:0] entry_height;
  logic [3:0][17:0] entry_weight;
  logic [3:0][15:0] entry_valley;
  logic [3:0][7:0] entry_width;
  logic [8:0] width_sum;
  logic [8:0] carry_sum;
  logic [15:0] valley_next;

  always_comb begin
    fixed_weight = candidate_weight + (candidate_fix ? {2'd0, r5_first_bin} : 18'd0);

    for (int j = 0; j < 4; j++) begin
      if (r5_carried[j]) begin
        entry_position[j] = candidate_position;
        entry_height[j] = candidate_height;
        entry_weight[j] = fixed_weight;
      end else begin
        entry_position[j] = {r5_row, r5_index[j]};
        entry_height[j] = r5_height[j];
        entry_weight[j] = r5_weight[j];
      end

      if (r5_no_kept_before[j] && hill_valley < r5_segment_minimum[j]) begin
        entry_valley[j] = hill_valley;
      end else begin
        entry_valley[j] = r5_segment_minimum[j];
      end

      width_sum = {1'b0, width_carry} + {5'd0, r5_segment_count[j]};
      if (!r5_first_close[j]) begin
        entry_width[j] = {4'd0, r5_segment_count[j]};
      end else if (width_sum[8]) begin
        entry_width[j] = 8'hFF;
      end else begin
        entry_width[j] = width_sum[7:0];
      end
    end

    if (r5_no_kept_before[4] && hill_valley < r5_segment_minimum[4]) begin
      valley_next = hill_valley;
    end else begin
      valley_next = r5_segment_minimum[4];
    end
    carry_sum = {1'b0, width_carry} + {5'd0, r5_row_count};
  end

  logic [3:0] r6_peak;
  logic [3:0][67:0] r6_payload;
  logic r6_buffer;

  always_ff @(posedge entry_clk) begin
    r6_peak <= r5_kept;
    for (int j = 0; j < 4; j++) begin
      r6_payload[j] <= {entry_position[j], entry_height[j], entry_weight[j], entry_valley[j], entry_width[j]};
    end
    r6_final <= r5_final;
    r6_config <= r5_config;
    r6_buffer <= r5_buffer;
    r6_written <= r5_written;

    if (r5_has_rise) begin
      candidate_position <= {r5_row, r5_last_index};
      candidate_height <= r5_last_height;
      candidate_weight <= r5_last_weight;
      candidate_fix <= (&r5_last_index) & ~r5_config;
    end else begin
      candidate_weight <= fixed_weight;
      candidate_fix <= 1'b0;
    end

    if (r5_config) begin
      hill_valley <= '0;
      width_carry <= '0;
    end else begin
      hill_valley <= valley_next;
      if (r5_any_close) begin
        width_carry <= {4'd0, r5_tail_count};
      end else if (carry_sum[8]) begin
        width_carry <= 8'hFF;
      end else begin
        width_carry <= carry_sum[7:0];
      end
    end
  end

  // PEAK LIMIT AND LIST WRITE

  logic [CREDIT_WIDTH-1:0] room;   // peaks the event may still append
  logic [3:0][1:0] rank;
  logic [1:0] rank_total;
  logic [3:0] keep;
  logic [2:0] keep_count;
  logic [2:0] peak_count;
  logic overflow_flag;

  always_comb begin
    rank_total = '0;
    for (int j = 0; j < 4; j++) begin
      rank[j] = rank_total;
      rank_total = rank_total + {1'b0, r6_peak[j]};
    end
    keep_count = '0;
    peak_count = '0;
    for (int j = 0; j < 4; j++) begin
      keep[j] = r6_peak[j] & (room > CREDIT_WIDTH'(rank[j]));
      keep_count = keep_count + {2'd0, keep[j]};
      peak_count = peak_count + {2'd0, r6_peak[j]};
    end

    list_write_valid = {4{r6_valid}} & (keep | {1'b0, r6_config, r6_final, 1'b0});
    for (int j = 0; j < 4; j++) begin
      list_write_entry[j] = {ENTRY_PEAK, r6_payload[j]};
    end
    if (r6_final) begin
      list_write_entry[1] = {ENTRY_END, 68'd0};
    end
    if (r6_config) begin
      list_write_entry[2] = {ENTRY_CONFIG, 2'd0, hold_distance[r6_buffer], 16'd0, hold_vertex[r6_buffer],
                             16'd0, hold_split[r6_buffer]};
    end
  end

  always_ff @(posedge limit_clk) begin
    if (r6_config) begin
      room <= CREDIT_WIDTH'(PEAK_DEPTH);
    end else begin
      room <= room - CREDIT_WIDTH'(keep_count);
    end
  end

  // STAGE VALID AND OVERFLOW

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
      r5_valid <= 1'b0;
      r6_valid <= 1'b0;
      overflow_flag <= 1'b0;
    end else begin
      r3_valid <= token2_valid;
      r4_valid <= r3_valid;
      r5_valid <= r4_valid;
      r6_valid <= r5_valid;
      overflow_flag <= r6_valid & (peak_count != keep_count);
    end
  end

  // Held through a stall, so the pulse leaves once in a running cycle
  assign overflow = overflow_flag & run;

endmodule
