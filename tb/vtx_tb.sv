`timescale 1ns/1ps

module vtx_tb;

  // LIMITS
  localparam int MAX_TRACKS     = 1 << 17;
  localparam int MAX_EVENTS     = 1 << 13;
  localparam int MAX_ENTRIES    = 1 << 13;
  localparam int LATENCY_LIMIT  = 252;
  localparam int SWEEP_CYCLES   = 128;
  localparam int SWEEP_LIMIT    = 160;   // sweep, reset synchronizer and a margin
  localparam int STATUS_SETTLE  = 32;    // hclk cycles for a status crossing to land
  localparam int WATCH_SETTLE   = 64;    // hclk cycles that a watch of EMPTY goes on after the last result
  localparam int POLL_LIMIT     = 400;
  localparam int SETTLE_LIMIT   = 8;     // hclk cycles from a write to UPDATING clear, crossing idle
  localparam int HOLD_LIMIT     = 600;
  localparam int PROGRESS_LIMIT = 8000;
  localparam int ERROR_LIMIT    = 20;
  localparam int TAIL_CYCLES    = 300;
  localparam real HCLK_PERIOD   = 12.5;

  // REGISTER MAP
  localparam logic [7:0]  ADDR_ID     = 8'h00;
  localparam logic [7:0]  ADDR_PEAK   = 8'h04;
  localparam logic [7:0]  ADDR_MERGE  = 8'h08;
  localparam logic [7:0]  ADDR_SPLIT  = 8'h0C;
  localparam logic [7:0]  ADDR_VERTEX = 8'h10;
  localparam logic [7:0]  ADDR_STATUS = 8'h14;
  localparam logic [31:0] ID_VALUE    = 32'h5654_5802;
  localparam logic [31:0] PEAK_MAX    = 32'h0000_ffff;

  // CLOCKS
  logic clk  = 1'b0;
  logic hclk = 1'b0;
  real  period_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("BENCH FAIL: no +period_ns=<ns> given");
      $finish;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.7;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic        rst_n = 1'b1;
  logic [11:0] trk_z0 = '0;
  logic [5:0]  trk_weight = '0;
  logic [1:0]  trk_class = '0;
  logic        trk_last = 1'b0;
  logic        trk_valid = 1'b0;
  logic        trk_ready;
  logic [5:0]  res_count;
  logic [11:0] res_z0;
  logic [17:0] res_weight;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel;
  logic [7:0]  haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [7:0]  scan_out;

  vtx dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .trk_z0     (trk_z0),
    .trk_weight (trk_weight),
    .trk_class  (trk_class),
    .trk_last   (trk_last),
    .trk_valid  (trk_valid),
    .trk_ready  (trk_ready),
    .res_count  (res_count),
    .res_z0     (res_z0),
    .res_weight (res_weight),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  vtx_ahb_master ahb (
    .hclk      (hclk),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // ERRORS AND END OF RUN
  string test_name = "";
  string case_folder = "tests/cases";
  int    error_count = 0;
  string first_error = "";
  bit    run_over = 1'b0;

  int latency_max = 0;
  int latency_max_entry = -1;
  int interval_max = 0;
  bit report_latency = 1'b0;
  bit print_latency = 1'b0;
  bit report_interval = 1'b0;
  bit limit_latency = 1'b0;
  bit limit_interval = 1'b0;
  real traffic_start_ns = 0.0;
  real traffic_end_ns = 0.0;

  function automatic void fail(input string why);
    error_count = error_count + 1;
    if (error_count == 1) begin
      first_error = why;
    end
    $display("ERROR at %0t ps, cycle %0d: %s", $time, cycle, why);
    if (error_count >= ERROR_LIMIT && !run_over) begin
      run_over = 1'b1;
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
      $finish;
    end
  endfunction

  function automatic void fatal(input string why);
    if (run_over) begin
      return;
    end
    fail(why);
    run_over = 1'b1;
    $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endfunction

  // BENCH RANDOM
  // An own generator keeps every run repeatable whatever seeds the simulator uses.
  logic [31:0] random_state = 32'h9e37_79b9;

  function automatic int unsigned random_value();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_value() % limit);
  endfunction

  // CASE DATA
  logic [31:0]  size_word  [2];
  logic [31:0]  track_word [MAX_TRACKS];
  logic [127:0] event_word [MAX_EVENTS];
  int           event_first  [MAX_EVENTS];
  int           event_length [MAX_EVENTS];
  bit           event_used   [MAX_EVENTS];
  string        event_label  [MAX_EVENTS];
  int           track_total = 0;
  int           event_total = 0;

  function automatic logic [15:0] event_peak(input int ev);
    return event_word[ev][15:0];
  endfunction

  function automatic logic [7:0] event_merge(input int ev);
    return event_word[ev][23:16];
  endfunction

  function automatic logic [7:0] event_split(input int ev);
    return event_word[ev][31:24];
  endfunction

  function automatic logic [17:0] event_vertex(input int ev);
    return event_word[ev][49:32];
  endfunction

  function automatic int event_spacing(input int ev);
    return int'(event_word[ev][79:64]);
  endfunction

  function automatic logic [17:0] event_weight(input int ev);
    return event_word[ev][97:80];
  endfunction

  function automatic logic [11:0] event_z0(input int ev);
    return event_word[ev][109:98];
  endfunction

  function automatic logic [5:0] event_count(input int ev);
    return event_word[ev][115:110];
  endfunction

  function automatic logic [1:0] event_flags(input int ev);
    return event_word[ev][117:116];
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // Appends a case to the track and event arrays and gives its first event and event count.
  task automatic load_case(input string name, output int first, output int count);
    string size_path;
    string track_path;
    string event_path;
    int    tracks;
    int    ev;
    int    start;
    first = event_total;
    count = 0;
    size_path  = {case_folder, "/", name, ".size.hex"};
    track_path = {case_folder, "/", name, ".tracks.hex"};
    event_path = {case_folder, "/", name, ".events.hex"};
    if (!file_exists(size_path) || !file_exists(track_path) || !file_exists(event_path)) begin
      fatal($sformatf("case files of '%s' missing under %s", name, case_folder));
      return;
    end

    size_word[0] = '1;
    size_word[1] = '1;
    $readmemh(size_path, size_word);
    count  = int'(size_word[0]);
    tracks = int'(size_word[1]);
    if (count <= 0 || tracks < count || event_total + count > MAX_EVENTS || track_total + tracks > MAX_TRACKS) begin
      fatal($sformatf("case '%s' has an unusable size: %0d events, %0d tracks", name, count, tracks));
      return;
    end

    // Unread words keep the fill value and fail the field checks below
    for (int i = track_total; i < track_total + tracks; i++) begin
      track_word[i] = '1;
    end
    for (int i = event_total; i < event_total + count; i++) begin
      event_word[i] = '1;
    end
    $readmemh(track_path, track_word, track_total, track_total + tracks - 1);
    $readmemh(event_path, event_word, event_total, event_total + count - 1);

    ev    = event_total;
    start = track_total;
    for (int i = track_total; i < track_total + tracks; i++) begin
      if (track_word[i][31:21] != '0) begin
        fatal($sformatf("case '%s': track %0d has bits set above bit 20", name, i - track_total));
        return;
      end
      if (track_word[i][20]) begin
        if (ev >= event_total + count) begin
          fatal($sformatf("case '%s': more ended events than the %0d in its size file", name, count));
          return;
        end
        event_first[ev]  = start;
        event_length[ev] = i - start + 1;
        event_used[ev]   = 1'b0;
        event_label[ev]  = $sformatf("%s line %0d", name, ev - event_total + 1);
        ev    = ev + 1;
        start = i + 1;
      end
    end
    if (ev != event_total + count || start != track_total + tracks) begin
      fatal($sformatf("case '%s': tracks end %0d events, the size file says %0d", name, ev - event_total, count));
      return;
    end
    for (int i = event_total; i < event_total + count; i++) begin
      if (event_word[i][63:50] != '0 || event_word[i][127:118] != '0) begin
        fatal($sformatf("case '%s': event %0d has bits set in its zero fields", name, i - event_total));
        return;
      end
    end
    for (int i = event_total; i < event_total + count; i++) begin
      if (model_of(i) != event_word[i][117:80]) begin
        fatal($sformatf("case '%s': the bench's model gives event %0d another result than the case file", name,
                        i - event_total));
        return;
      end
    end
    track_total = track_total + tracks;
    event_total = event_total + count;
    $display("case %s: %0d events, %0d tracks", name, count, tracks);
  endtask

  // REFERENCE MODEL
  // The bench computes the result of the events that it builds itself. Every case event is also run through this
  // model as it is loaded, and any difference from the case file stops the run, since the model is then wrong.
  localparam int BINS        = 1024;
  localparam int LIST_DEPTH  = 32;       // smallest accepted PEAK_DEPTH, used for events of up to 32 kept peaks
  localparam int BIN_MAX     = 65535;
  localparam int WEIGHT_MAX  = 262143;

  // Kernel taps of the specification, by class, offset and bin b-3 to b+3
  localparam int TAPS [4][4][7] = '{
    '{'{ 1, 33, 188, 228,  59,  3,  0}, '{ 0, 17, 141, 250,  96,  8,  0},
      '{ 0,  8,  96, 250, 141, 17,  0}, '{ 0,  3,  59, 228, 188, 33,  1}},
    '{'{ 8, 58, 164, 184,  82, 15,  1}, '{ 4, 39, 138, 195, 110, 24,  2},
      '{ 2, 24, 110, 195, 138, 39,  4}, '{ 1, 15,  82, 184, 164, 58,  8}},
    '{'{24, 74, 134, 143,  90, 34,  7}, '{17, 59, 121, 147, 106, 45, 11},
      '{11, 45, 106, 147, 121, 59, 17}, '{ 7, 34,  90, 143, 134, 74, 24}},
    '{'{34, 76, 117, 122,  88, 43, 15}, '{26, 65, 109, 125,  99, 53, 20},
      '{20, 53,  99, 125, 109, 65, 26}, '{15, 43,  88, 122, 117, 76, 34}}
  };

  typedef struct {
    int position;
    int height;
    int weight;
    int valley;
    int width;
    bit joined;
    bit split;
  } peak_t;

  int    model_bins [BINS];
  int    model_hill [BINS];
  int    model_above [BINS + 1];
  peak_t model_peaks [$];
  peak_t model_emitted [$];
  int    model_kept = 0;
  bit    model_saturated = 1'b0;

  function automatic int model_height(input int index);
    if (index < 0 || index >= BINS) begin
      return 0;
    end
    return model_bins[index];
  endfunction

  function automatic void model_density(input int first, input int count);
    logic [11:0] position;
    int          bin;
    int          total;
    model_saturated = 1'b0;
    foreach (model_bins[i]) begin
      model_bins[i] = 0;
    end
    for (int t = first; t < first + count; t++) begin
      position = track_word[t][11:0] ^ 12'h800;
      for (int k = 0; k < 7; k++) begin
        bin = int'(position[11:2]) + k - 3;
        if (bin >= 0 && bin < BINS) begin
          total = model_bins[bin]
                + ((TAPS[track_word[t][19:18]][position[1:0]][k] * int'(track_word[t][17:12]) + 8) >> 4);
          if (total > BIN_MAX) begin
            model_saturated = 1'b1;
            total = BIN_MAX;
          end
          model_bins[bin] = total;
        end
      end
    end
  endfunction

  function automatic void model_find_peaks(input int threshold);
    int    hills;
    int    step;
    int    run_end;
    int    previous;
    int    valley;
    bit    falling;
    peak_t peak;

    // Hills, each from the bin after one valley point to the next valley point
    hills = 0;
    falling = 1'b0;
    for (int i = 0; i <= BINS; i++) begin
      model_above[i] = 0;
    end
    for (int i = 0; i < BINS; i++) begin
      step = model_bins[i] - model_height(i - 1);
      if (step < 0) begin
        falling = 1'b1;
      end else if (step > 0) begin
        if (falling) begin
          hills = hills + 1;
        end
        falling = 1'b0;
      end
      model_hill[i] = hills;
      if (model_bins[i] > threshold) begin
        model_above[hills] = model_above[hills] + 1;
      end
    end

    // Maxima above the threshold
    model_peaks.delete();
    previous = -1;
    for (int i = 0; i < BINS; i++) begin
      if (model_bins[i] <= model_height(i - 1) || model_bins[i] <= threshold) begin
        continue;
      end
      run_end = i + 1;
      while (run_end < BINS && model_bins[run_end] == model_bins[i]) begin
        run_end = run_end + 1;
      end
      if (model_height(run_end) >= model_bins[i]) begin
        continue;
      end
      valley = BIN_MAX;
      for (int k = (model_peaks.size() == 0) ? -1 : previous + 1; k < i; k++) begin
        if (model_height(k) < valley) begin
          valley = model_height(k);
        end
      end
      peak.position = i;
      peak.height   = model_bins[i];
      peak.weight   = model_height(i - 1) + model_bins[i] + model_height(i + 1);
      peak.valley   = valley;
      peak.width    = model_above[model_hill[i]] > 255 ? 255 : model_above[model_hill[i]];
      peak.joined   = 1'b0;
      peak.split    = 1'b0;
      model_peaks.push_back(peak);
      previous = i;
    end
    model_kept = model_peaks.size();
    while (model_peaks.size() > LIST_DEPTH) begin
      void'(model_peaks.pop_back());
    end
  endfunction

  function automatic peak_t model_emit(input peak_t peak, input int split_width);
    peak_t marked;
    marked = peak;
    if (!peak.joined && !peak.split && peak.width > split_width) begin
      marked.split = 1'b1;
    end
    return marked;
  endfunction

  function automatic void model_merge_pass(input int distance, input int split_width);
    peak_t pending;
    peak_t joined;
    bit    holding;
    model_emitted.delete();
    holding = 1'b0;
    foreach (model_peaks[i]) begin
      if (!holding) begin
        pending = model_peaks[i];
        holding = 1'b1;
      end else if (!pending.split && !model_peaks[i].split && model_peaks[i].position - pending.position < distance &&
                   2 * model_peaks[i].valley > (pending.height < model_peaks[i].height ? pending.height
                                                                                       : model_peaks[i].height)) begin
        joined = model_peaks[i].height > pending.height ? model_peaks[i] : pending;
        joined.weight = pending.weight + model_peaks[i].weight > WEIGHT_MAX ? WEIGHT_MAX
                                                                            : pending.weight + model_peaks[i].weight;
        joined.valley = pending.valley;
        joined.joined = 1'b1;
        model_emitted.push_back(model_emit(joined, split_width));
        holding = 1'b0;
      end else begin
        model_emitted.push_back(model_emit(pending, split_width));
        pending = model_peaks[i];
      end
    end
    if (holding) begin
      model_emitted.push_back(model_emit(pending, split_width));
    end
    model_peaks = model_emitted;
  endfunction

  // Expected flags, count, z0 and weight (bits 117:80 of an event word) for the tracks and the four register values
  function automatic logic [37:0] model_event(input int first, input int count, input logic [15:0] peak_threshold,
                                              input logic [7:0] merge_distance, input logic [7:0] split_width,
                                              input logic [17:0] vertex_threshold);
    int          vertices;
    int          weight;
    int          lead_weight;
    logic [9:0]  lead_position;
    logic [11:0] z0;
    model_density(first, count);
    model_find_peaks(int'(peak_threshold));
    for (int pass = 0; pass < 4; pass++) begin
      model_merge_pass(int'(merge_distance), int'(split_width));
    end
    vertices = 0;
    lead_weight = -1;
    lead_position = '0;
    foreach (model_peaks[i]) begin
      weight = model_peaks[i].split ? model_peaks[i].weight >> 1 : model_peaks[i].weight;
      if (weight > int'(vertex_threshold)) begin
        vertices = vertices + (model_peaks[i].split ? 2 : 1);
        if (weight > lead_weight) begin
          lead_weight = weight;
          lead_position = 10'(model_peaks[i].position);
        end
      end
    end
    z0 = {~lead_position[9], lead_position[8:0], 2'b10};
    if (vertices == 0) begin
      return {model_saturated, model_kept > LIST_DEPTH, 6'd0, 12'd0, 18'd0};
    end
    return {model_saturated, model_kept > LIST_DEPTH, 6'(vertices > 63 ? 63 : vertices), z0, 18'(lead_weight)};
  endfunction

  function automatic logic [37:0] model_of(input int ev);
    return model_event(event_first[ev], event_length[ev], event_peak(ev), event_merge(ev), event_split(ev),
                       event_vertex(ev));
  endfunction

  // BUILT EVENTS
  // Directed events are appended to the case data like a case, with the expected result from the model
  int build_first = 0;

  function automatic void build_track(input int bin, input int offset, input int resolution, input int weight);
    if (track_total >= MAX_TRACKS) begin
      fatal("track array overflow while building an event");
      return;
    end
    track_word[track_total] = {11'd0, 1'b0, 2'(resolution), 6'(weight), 12'(4 * bin + offset - 2048)};
    track_total = track_total + 1;
  endfunction

  function automatic void build_event(input string name, input logic [15:0] peak_threshold,
                                      input logic [7:0] merge_distance, input logic [7:0] split_width,
                                      input logic [17:0] vertex_threshold, input int spacing);
    logic [37:0] expected;
    if (track_total == build_first || event_total >= MAX_EVENTS) begin
      fatal($sformatf("event '%s' has no track or does not fit", name));
      return;
    end
    track_word[track_total - 1][20] = 1'b1;
    event_first[event_total]  = build_first;
    event_length[event_total] = track_total - build_first;
    event_used[event_total]   = 1'b0;
    event_label[event_total]  = {"built ", name};
    expected = model_event(build_first, track_total - build_first, peak_threshold, merge_distance, split_width,
                           vertex_threshold);
    if (model_kept > LIST_DEPTH) begin
      fatal($sformatf("event '%s' keeps %0d peaks, so its result would depend on PEAK_DEPTH", name, model_kept));
      return;
    end
    event_word[event_total] = {10'd0, expected, 16'(spacing), 14'd0, vertex_threshold, split_width, merge_distance,
                               peak_threshold};
    $display("built event %s: %0d tracks, %0d kept peaks, count %0d, z0 %0d, weight %0d", name,
             track_total - build_first, model_kept, expected[35:30], $signed(expected[29:18]), expected[17:0]);
    event_total = event_total + 1;
    build_first = track_total;
  endfunction

  // PLAY LIST
  // Every event offered is an entry. A zero entry runs with PEAK_THRESHOLD at 65535, which no bin can exceed, so it
  // keeps no peak and its result is all zeros whatever the case expects.
  int play_event   [MAX_ENTRIES];
  bit play_zero    [MAX_ENTRIES];
  int play_spacing [MAX_ENTRIES];
  int play_batch   [MAX_ENTRIES];
  int first_edge   [MAX_ENTRIES];
  int last_edge    [MAX_ENTRIES];
  int result_edge  [MAX_ENTRIES];
  int play_released = 0;
  int play_next = 0;
  int batch = 0;

  function automatic logic [1:0] entry_flags(input int entry);
    logic [1:0] flags;
    flags = event_flags(play_event[entry]);
    if (play_zero[entry]) begin
      flags[0] = 1'b0;
    end
    return flags;
  endfunction

  task automatic release_entry(input int ev, input bit zero, input int spacing);
    if (play_released >= MAX_ENTRIES) begin
      fatal("play list overflow");
      return;
    end
    event_used[ev]               = 1'b1;
    play_event[play_released]    = ev;
    play_zero[play_released]     = zero;
    play_spacing[play_released]  = spacing;
    play_batch[play_released]    = batch;
    first_edge[play_released]    = 0;
    last_edge[play_released]     = 0;
    result_edge[play_released]   = 0;
    play_released = play_released + 1;
  endtask

  // PORT ENGINE STATE
  typedef enum logic [2:0] {
    READY_HIGH,
    READY_RANDOM,
    READY_AFTER_VALID,
    READY_HOLD,
    READY_DELAYED
  } receiver_e;

  bit        engine_on = 1'b0;
  receiver_e receiver = READY_HIGH;
  int        ready_stay_percent = 80;
  int        stall_stay_percent = 60;
  int        long_stall_per_mille = 0;
  int        ready_delay = 0;   // READY_DELAYED: cycles each result waits before res_ready rises
  bit        gaps_on = 1'b0;
  bit        directed_on = 1'b0;
  bit        r2_check = 1'b0;

  int  outstanding [$];
  int  outstanding_count = 0;
  int  entry_tracks = 0;
  bit  play_restart = 1'b1;
  int  gap_left = 0;
  int  hold_cycles = 0;
  int  stall_extend = 0;
  int  scenario = 0;
  int  scenario_hits [4] = '{0, 0, 0, 0};
  int  hold_giveups = 0;
  bit  random_ready = 1'b1;
  int  long_stall_left = 0;
  bit  after_valid_armed = 1'b0;

  bit          previous_rst_n = 1'b0;
  bit          previous_stall = 1'b0;
  int          stall_run_tracks = 0;   // tracks taken in the current run of stall cycles
  int          stall_run_most = 0;
  logic [35:0] previous_result = '0;
  logic [1:0]  stall_history = 2'b00;
  bit          previous_valid = 1'b0;
  bit          previous_transfer = 1'b0;
  int          result_age = 0;         // earlier cycles in which the result now offered was offered

  bit  core_reset_seen = 1'b0;
  bit  sweep_done = 1'b0;
  int  since_release = 0;
  int  sweeps_checked = 0;
  int  ready_edge_after_reset = -1;
  int  first_cycle_takes = 0;

  int  tracks_sent = 0;
  int  results_received = 0;
  int  entries_aborted = 0;
  int  stall_cycles = 0;
  int  r2_stalls = 0;
  int  r2_lost_slots = 0;
  int  last_progress = 0;
  int  cycle_limit = 200000;

  logic [2:0] status_must = 3'b000;
  logic [2:0] status_may = 3'b000;

  function automatic void note_progress();
    last_progress = cycle;
  endfunction

  // EMPTY EVENTS
  // EMPTY is raised when a result with a zero count loads, which the bench sees as a result offered for the first
  // time. A message of the status crossing lands within STATUS_SETTLE hclk cycles, so a reset or a clear that comes
  // sooner after a load may meet it in flight.
  localparam real SETTLE_NS = STATUS_SETTLE * HCLK_PERIOD;

  int  results_loaded = 0;
  int  empty_results = 0;
  int  empty_since_core_reset = 0;
  real empty_load_ns = -1.0e9;     // last zero-count load
  real empty_must_ns = -1.0e9;     // first zero-count load since EMPTY was last expected clear
  bit  empty_watch = 1'b0;
  real empty_loads [$];
  int  empty_sets = 0;

  function automatic bit entry_empty(input int entry);
    return play_zero[entry] || event_count(play_event[entry]) == 0;
  endfunction

  function automatic bit empty_recent();
    return $realtime - empty_load_ns < SETTLE_NS;
  endfunction

  function automatic void note_load();
    results_loaded = results_loaded + 1;
    if (outstanding.size() == 0 || !entry_empty(outstanding[0])) begin
      return;
    end
    empty_results = empty_results + 1;
    empty_since_core_reset = empty_since_core_reset + 1;
    empty_load_ns = $realtime;
    if (empty_watch) begin
      empty_loads.push_back($realtime);
    end

    // The flags are held in reset, and what reaches them after hresetn ends is not specified
    if (!hresetn) begin
      status_may[2] = 1'b1;
      return;
    end
    if (!status_must[2]) begin
      empty_must_ns = $realtime;
    end
    status_must[2] = 1'b1;
  endfunction

  // Events in flight give no result after rst_n. Their flags may or may not have reached STATUS.
  function automatic void abort_traffic();
    while (outstanding.size() > 0) begin
      status_may = status_may | entry_flags(outstanding.pop_front());
      entries_aborted = entries_aborted + 1;
    end
    outstanding_count = 0;
    if (play_next < play_released && entry_tracks > 0) begin
      status_may = status_may | entry_flags(play_next);
      entries_aborted = entries_aborted + 1;
      play_next = play_next + 1;
    end
    entry_tracks = 0;
    play_restart = 1'b1;
    gap_left = 0;
    hold_cycles = 0;
    stall_extend = 0;
    long_stall_left = 0;
    after_valid_armed = 1'b0;
  endfunction

  function automatic void check_result(input int edge_number);
    int          entry;
    int          ev;
    logic [5:0]  count;
    logic [11:0] z0;
    logic [17:0] weight;
    int          latency;
    string       setting;
    if (outstanding.size() == 0) begin
      fail($sformatf("result (count %0d, z0 %0d, weight %0d) with no event outstanding",
                     res_count, $signed(res_z0), res_weight));
      return;
    end
    entry = outstanding.pop_front();
    outstanding_count = outstanding.size();
    ev = play_event[entry];
    count  = play_zero[entry] ? 6'd0  : event_count(ev);
    z0     = play_zero[entry] ? 12'd0 : event_z0(ev);
    weight = play_zero[entry] ? 18'd0 : event_weight(ev);
    if (res_count != count || res_z0 != z0 || res_weight != weight) begin
      setting = "";
      if (play_zero[entry]) begin
        setting = ", PEAK_THRESHOLD 65535";
      end
      fail($sformatf("event %0d (%s, %0d tracks%s): result count %0d, z0 %0d, weight %0d, expected %0d, %0d, %0d",
                     entry, event_label[ev], event_length[ev], setting,
                     res_count, $signed(res_z0), res_weight, count, $signed(z0), weight));
    end
    latency = edge_number - last_edge[entry];
    result_edge[entry] = edge_number;
    if (latency > latency_max) begin
      latency_max = latency;
      latency_max_entry = entry;
    end
    if (print_latency) begin
      $display("event %0d: %0d tracks, result %0d cycles after its last track", entry, event_length[ev], latency);
    end
    status_must = status_must | entry_flags(entry);
    results_received = results_received + 1;
    traffic_end_ns = $realtime;
    note_progress();
  endfunction

  // PORT ENGINE
  // Every input changes at the falling clock edge and every output is read there. A transfer decided at the falling
  // edge of cycle N takes place at rising edge N + 1.
  always @(negedge clk) begin
    int          edge_number;
    bit          offer;
    bit          offer_first;
    bit          offer_last;
    int          entry;
    int          ev;
    int          track;
    int          spacing;
    int          earliest;
    bit          ready;
    bit          fire;
    bit          stall;
    bit          result_transfer;
    bit          track_transfer;
    logic [31:0] junk;

    edge_number = cycle + 1;
    offer = 1'b0;
    offer_first = 1'b0;
    offer_last = 1'b0;
    entry = play_next;
    track = 0;
    fire = 1'b0;

    if (engine_on && !run_over) begin
      if (cycle > cycle_limit) begin
        fatal($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      end
      if (cycle - last_progress > PROGRESS_LIMIT) begin
        fatal($sformatf("watchdog: no transfer for %0d cycles (%0d results outstanding, entry %0d of %0d)",
                        PROGRESS_LIMIT, outstanding.size(), play_next, play_released));
      end

      // CORE RESET AND CLEAR SWEEP
      if (!rst_n) begin
        if (trk_ready) begin
          fail("trk_ready high while rst_n is low");
        end
        if (res_valid) begin
          fail("res_valid high while rst_n is low");
        end
        if (!core_reset_seen) begin
          abort_traffic();
          // The core reset may cut an EMPTY message that has not landed
          if (status_must[2] && $realtime - empty_must_ns < SETTLE_NS) begin
            status_must[2] = 1'b0;
            status_may[2] = 1'b1;
          end
          empty_since_core_reset = 0;
        end
        core_reset_seen = 1'b1;
        sweep_done = 1'b0;
        since_release = 0;
      end else if (!sweep_done) begin
        since_release = since_release + 1;
        if (res_valid) begin
          fail("res_valid high before the clear sweep after rst_n ended");
        end
        if (trk_ready) begin
          if (since_release < SWEEP_CYCLES) begin
            fail($sformatf("trk_ready rose %0d cycles after rst_n was released, before a %0d-cycle clear sweep could end",
                           since_release, SWEEP_CYCLES));
          end
          sweep_done = 1'b1;
          core_reset_seen = 1'b0;
          sweeps_checked = sweeps_checked + 1;
          ready_edge_after_reset = edge_number;
          note_progress();
        end else if (since_release > SWEEP_LIMIT) begin
          fail($sformatf("trk_ready still low %0d cycles after rst_n was released", since_release));
          sweep_done = 1'b1;
          core_reset_seen = 1'b0;
        end
      end

      // RESULT HOLD AND READY FALL
      if (rst_n && previous_rst_n) begin
        if (previous_stall) begin
          if (!res_valid) begin
            fail("res_valid fell during a stall");
          end else if ({res_count, res_z0, res_weight} != previous_result) begin
            fail("result fields changed during a stall");
          end
        end
      end

      // RESULT LOAD
      if (rst_n && res_valid && (!previous_valid || previous_transfer)) begin
        note_load();
        result_age = 0;
      end

      // TRACK OFFER
      if (play_next < play_released) begin
        ev          = play_event[entry];
        track       = event_first[ev] + entry_tracks;
        offer_first = entry_tracks == 0;
        offer_last  = track_word[track][20];
        offer       = 1'b1;
        if (offer_first && !play_restart && entry > 0) begin
          spacing  = play_spacing[entry] >= 0 ? play_spacing[entry] : event_spacing(ev);
          earliest = last_edge[entry - 1] + 1;
          if (spacing > 0 && first_edge[entry - 1] + spacing > earliest) begin
            earliest = first_edge[entry - 1] + spacing;
          end
          offer = edge_number >= earliest;
        end
        if (offer && gaps_on && !offer_first) begin
          if (gap_left > 0) begin
            gap_left = gap_left - 1;
            offer = 1'b0;
          end else if (random_below(16) == 0) begin
            gap_left = random_below(4);
            offer = 1'b0;
          end
        end

        // A track is held back until a result appears, so that both meet in one cycle
        if (offer && directed_on && !offer_first && offer_last == scenario[0] && outstanding.size() > 0) begin
          if (res_valid && trk_ready && rst_n && stall_extend == 0) begin
            fire = 1'b1;
          end else if (hold_cycles < HOLD_LIMIT) begin
            hold_cycles = hold_cycles + 1;
            offer = 1'b0;
          end else begin
            hold_cycles = 0;
            hold_giveups = hold_giveups + 1;
          end
        end
      end

      // RESULT RECEIVER
      case (receiver)
        READY_HIGH:        ready = 1'b1;
        READY_HOLD:        ready = 1'b0;
        READY_AFTER_VALID: ready = after_valid_armed;
        READY_DELAYED:     ready = result_age >= ready_delay;
        default: begin
          if (long_stall_left > 0) begin
            long_stall_left = long_stall_left - 1;
            random_ready = 1'b0;
          end else if (long_stall_per_mille > 0 && random_below(1000) < long_stall_per_mille) begin
            long_stall_left = 20 + random_below(100);
            random_ready = 1'b0;
          end else if (random_ready) begin
            random_ready = random_below(100) < ready_stay_percent;
          end else begin
            random_ready = random_below(100) >= stall_stay_percent;
          end
          ready = random_ready;
        end
      endcase
      if (fire) begin
        // Scenarios 0 and 1 stall, 2 and 3 transfer the result, as a plain track (even) or trk_last (odd) transfers
        ready = scenario >= 2;
        scenario_hits[scenario] = scenario_hits[scenario] + 1;
        if (scenario < 2) begin
          stall_extend = random_below(4);
        end
        scenario = (scenario + 1) % 4;
        hold_cycles = 0;
      end else if (stall_extend > 0 && res_valid) begin
        ready = 1'b0;
        stall_extend = stall_extend - 1;
      end
      res_ready = ready;

      stall = rst_n && res_valid && !ready;
      result_transfer = rst_n && res_valid && ready;
      track_transfer = rst_n && offer && trk_ready;
      if (stall) begin
        stall_cycles = stall_cycles + 1;
        if (r2_check) begin
          r2_stalls = r2_stalls + 1;
        end
      end
      if (result_transfer) begin
        check_result(edge_number);
      end

      // STALL RUN
      // The skid buffer takes at most two tracks over a run of stall cycles, whatever its length
      if (!stall) begin
        stall_run_tracks = 0;
      end else if (track_transfer) begin
        stall_run_tracks = stall_run_tracks + 1;
        if (stall_run_tracks > stall_run_most) begin
          stall_run_most = stall_run_tracks;
        end
        if (stall_run_tracks > 2) begin
          fail($sformatf("%0d tracks taken in one run of stall cycles, above two", stall_run_tracks));
        end
      end

      // TRACK DRIVE
      junk = random_value();
      trk_valid = offer;
      if (offer) begin
        trk_z0     = track_word[track][11:0];
        trk_weight = track_word[track][17:12];
        trk_class  = track_word[track][19:18];
        trk_last   = track_word[track][20];
      end else begin
        trk_z0     = junk[11:0];
        trk_weight = junk[17:12];
        trk_class  = junk[19:18];
        trk_last   = junk[20];
      end

      // R2: a receiver that waits for res_valid may cost one track slot a stall cycle and no more
      if (r2_check && sweep_done && rst_n && offer && !trk_ready) begin
        r2_lost_slots = r2_lost_slots + 1;
        if (stall_history == 2'b00) begin
          fail($sformatf("trk_ready low while a track was offered with no stall in the two cycles before (event %0d)",
                         entry));
        end
      end

      if (track_transfer) begin
        if (ready_edge_after_reset == edge_number && play_restart) begin
          first_cycle_takes = first_cycle_takes + 1;
        end
        if (offer_first) begin
          first_edge[entry] = edge_number;
          if (tracks_sent == 0) begin
            traffic_start_ns = $realtime;
          end
          if (!play_restart && entry > 0 && play_batch[entry] == play_batch[entry - 1]) begin
            if (edge_number - first_edge[entry - 1] > interval_max) begin
              interval_max = edge_number - first_edge[entry - 1];
            end
          end
        end
        tracks_sent = tracks_sent + 1;
        note_progress();
        if (offer_last) begin
          last_edge[entry] = edge_number;
          outstanding.push_back(entry);
          outstanding_count = outstanding.size();
          play_next = play_next + 1;
          entry_tracks = 0;
          play_restart = 1'b0;
        end else begin
          entry_tracks = entry_tracks + 1;
        end
      end

      stall_history = {stall_history[0], stall};
      previous_stall = stall;
      previous_result = {res_count, res_z0, res_weight};
      after_valid_armed = rst_n && res_valid && !ready;
      previous_valid = rst_n && res_valid;
      previous_transfer = result_transfer;
      if (res_valid) begin
        result_age = result_age + 1;
      end
      previous_rst_n = rst_n;
    end else begin
      trk_valid = 1'b0;
      res_ready = 1'b0;
      previous_valid = 1'b0;
      previous_transfer = 1'b0;
      previous_rst_n = rst_n;
    end
  end

  // AHB RESPONSE MONITOR
  always @(negedge hclk) begin
    if (engine_on && hresetn && !run_over) begin
      if (!hreadyout) begin
        fail("hreadyout low: the slave must answer every transfer with no wait state");
      end
      if (hresp) begin
        fail("hresp ERROR: the slave must answer every transfer OKAY");
      end
    end
  end

  // REGISTER MODEL
  logic [31:0] register_model [5];
  int          w1c_checked = 0;

  function automatic logic [31:0] register_mask(input int index);
    case (index)
      1:       return 32'h0000_ffff;
      2:       return 32'h0000_00ff;
      3:       return 32'h0000_00ff;
      4:       return 32'h0003_ffff;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] lane_mask(input logic [7:0] address, input logic [2:0] size);
    case (size)
      3'd0:    return 32'h0000_00ff << (8 * address[1:0]);
      3'd1:    return 32'h0000_ffff << (16 * address[1]);
      default: return 32'hffff_ffff;
    endcase
  endfunction

  function automatic void model_reset();
    register_model[0] = ID_VALUE;
    register_model[1] = 32'd300;
    register_model[2] = 32'd4;
    register_model[3] = 32'd12;
    register_model[4] = 32'd1000;
    status_must = 3'b000;
    if (empty_recent()) begin
      status_may[2] = 1'b1;
    end
  endfunction

  function automatic void model_write(input logic [7:0] address, input logic [2:0] size, input logic [31:0] value);
    int          index;
    logic [31:0] mask;
    index = int'(address[7:2]);
    if (index >= 1 && index <= 4) begin
      mask = lane_mask(address, size) & register_mask(index);
      register_model[index] = (register_model[index] & ~mask) | (value & mask);
    end else if (index == 5) begin
      mask = lane_mask(address, size) & 32'h0000_0007;
      status_must = status_must & ~mask[2:0];
      status_may  = status_may & ~mask[2:0];
      // A clear may come before the take of an EMPTY message in flight
      if (mask[2] && empty_recent()) begin
        status_may[2] = 1'b1;
      end
    end
  endfunction

  logic [31:0] status_value = '0;

  function automatic void check_read(input logic [7:0] address, input logic [31:0] value);
    int index;
    index = int'(address[7:2]);
    if (index <= 4) begin
      if (value != register_model[index]) begin
        fail($sformatf("read of 0x%02h returned 0x%08h, expected 0x%08h", address, value, register_model[index]));
      end
    end else if (index == 5) begin
      status_value = value;
      if ((value & 32'hffff_fef8) != 0) begin
        fail($sformatf("STATUS read 0x%08h: unused bits set", value));
      end
    end else if (value != 0) begin
      fail($sformatf("read of unmapped address 0x%02h returned 0x%08h", address, value));
    end
  endfunction

  // BUS ACCESS
  typedef struct packed {
    logic [1:0]  kind;
    logic        write;
    logic [7:0]  address;
    logic [2:0]  size;
    logic [31:0] data;
    logic        sequential;
    logic [7:0]  other_wait;
    logic        echo;
  } transfer_t;

  localparam logic [1:0] TO_SLAVE    = 2'd0;
  localparam logic [1:0] IDLE_SLOT   = 2'd1;
  localparam logic [1:0] BUSY_SLOT   = 2'd2;
  localparam logic [1:0] OTHER_SLAVE = 2'd3;

  transfer_t bus_list [$];

  task automatic bus_clear();
    bus_list.delete();
  endtask

  task automatic bus_write(input logic [7:0] address, input logic [31:0] value, input logic [2:0] size,
                           input bit sequential);
    bus_list.push_back('{TO_SLAVE, 1'b1, address, size, value, sequential, 8'd0, 1'b0});
  endtask

  // A write of the word that the transfer before it read, as software clears the flags that it has seen
  task automatic bus_echo(input logic [7:0] address);
    bus_list.push_back('{TO_SLAVE, 1'b1, address, 3'd2, 32'h0, 1'b0, 8'd0, 1'b1});
  endtask

  task automatic bus_read(input logic [7:0] address, input logic [2:0] size, input bit sequential);
    bus_list.push_back('{TO_SLAVE, 1'b0, address, size, 32'h0, sequential, 8'd0, 1'b0});
  endtask

  task automatic bus_other(input logic [1:0] kind, input bit write, input logic [7:0] address, input int waits);
    bus_list.push_back('{kind, write, address, 3'd2, 32'h0, 1'b0, 8'(waits), 1'b0});
  endtask

  // One process runs every transfer list, so that the transfer code exists once
  int bus_requests = 0;
  int bus_completions = 0;
  bit bus_blind = 1'b0;   // the slave is in reset, so its answers are not checked

  task automatic bus_go();
    bus_requests = bus_requests + 1;
    wait (bus_completions == bus_requests);
  endtask

  initial begin : bus_server
    forever begin
      wait (bus_requests != bus_completions);
      ahb.clear();
      foreach (bus_list[i]) begin
        ahb.add(bus_list[i].kind, bus_list[i].write, bus_list[i].address, bus_list[i].size, bus_list[i].data,
                bus_list[i].sequential, int'(bus_list[i].other_wait), bus_list[i].echo);
      end
      ahb.blind = bus_blind;
      ahb.run();
      for (int i = 0; i < ahb.count && !bus_blind; i++) begin
        if (ahb.error[i]) begin
          fail($sformatf("transfer %0d to 0x%02h answered ERROR", i, ahb.address[i]));
        end
        if (ahb.to_slave[i]) begin
          if (ahb.waits[i] != 0) begin
            fail($sformatf("transfer %0d to 0x%02h took %0d wait states", i, ahb.address[i], ahb.waits[i]));
          end
          if (ahb.write[i]) begin
            model_write(ahb.address[i], ahb.size[i], ahb.data[i]);
          end else begin
            check_read(ahb.address[i], ahb.read_data[i]);
          end
        end
      end
      note_progress();
      bus_completions = bus_completions + 1;
    end
  end

  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    bus_clear();
    bus_write(address, value, 3'd2, 1'b0);
    bus_go();
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    bus_clear();
    bus_read(address, 3'd2, 1'b0);
    bus_go();
    value = ahb.read_data[0];
  endtask

  task automatic read_all_registers();
    bus_clear();
    for (int i = 0; i <= 5; i++) begin
      bus_read(8'(4 * i), 3'd2, i > 0);
    end
    bus_go();
  endtask

  // Polls STATUS until UPDATING is clear. After a configuration write the first read must still show it set.
  task automatic wait_update(input bit expect_set);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      register_read(ADDR_STATUS, value);
      if (polls == 0 && expect_set && !value[8]) begin
        fail("UPDATING clear in the first STATUS read after a configuration write");
      end
      polls = polls + 1;
    end while (value[8] && polls < POLL_LIMIT && !run_over);
    if (value[8]) begin
      fail($sformatf("UPDATING still set after %0d STATUS reads", POLL_LIMIT));
    end
  endtask

  // Checks the sticky flags once traffic has stopped, then clears them with write-1-to-clear
  task automatic check_status();
    logic [31:0] value;
    logic [2:0]  flags;
    repeat (STATUS_SETTLE) @(posedge hclk);
    register_read(ADDR_STATUS, value);
    flags = value[2:0];
    if (value[8]) begin
      fail("UPDATING set with no configuration write pending");
    end
    if ((status_must & ~flags) != 0) begin
      fail($sformatf("STATUS flags %03b miss %03b, which events since the last clear set %s", flags, status_must,
                     "(1 OVERFLOW, 2 SATURATED, 4 EMPTY)"));
    end
    if ((flags & ~(status_must | status_may)) != 0) begin
      fail($sformatf("STATUS flags %03b set, no event since the last clear sets %03b", flags,
                     flags & ~(status_must | status_may)));
    end
    if (flags != 0) begin
      status_must = flags;
      status_may = 3'b000;
      register_write(ADDR_STATUS, 32'h0000_0000);
      register_read(ADDR_STATUS, value);
      if (value[2:0] != flags) begin
        fail($sformatf("writing 0 to STATUS changed its flags from %03b to %03b", flags, value[2:0]));
      end
      for (int b = 0; b < 3; b++) begin
        if (flags[b]) begin
          bus_clear();
          bus_write(ADDR_STATUS, (random_value() & 32'hffff_ff00) | (32'h1 << b), 3'd0, 1'b0);
          bus_read(ADDR_STATUS, 3'd2, 1'b0);
          bus_go();
          flags[b] = 1'b0;
          if (status_value[2:0] != flags) begin
            fail($sformatf("STATUS flags %03b after a write of 1 to bit %0d, expected %03b", status_value[2:0], b,
                           flags));
          end
        end
      end
      w1c_checked = w1c_checked + 1;
    end
    status_must = 3'b000;
    status_may = 3'b000;
  endtask

  // Checks that STATUS holds no flag, as after hresetn. Only an EMPTY message that was in flight may set its flag.
  task automatic check_status_clear();
    logic [31:0] value;
    register_read(ADDR_STATUS, value);
    if (value[1:0] != 2'b00 || (value[2] && !status_must[2] && !status_may[2])) begin
      fail($sformatf("STATUS flags %03b after hresetn, expected none", value[2:0]));
    end
  endtask

  // SEQUENCING
  task automatic wait_quiet();
    while ((play_next < play_released || outstanding_count > 0) && !run_over) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sweep();
    @(negedge clk);
    while ((!rst_n || !sweep_done) && !run_over) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_last_track(input int entry);
    while (play_next <= entry && !run_over) begin
      @(negedge clk);
    end
  endtask

  function automatic bit config_differs(input int ev);
    return register_model[1] != 32'(event_peak(ev)) || register_model[2] != 32'(event_merge(ev)) ||
           register_model[3] != 32'(event_split(ev)) || register_model[4] != 32'(event_vertex(ev));
  endfunction

  // Writes the registers that differ from the event's configuration. With a decoy, every changed register is first
  // written with another value, and the real values are written while that update is in flight.
  task automatic apply_config(input int ev, input bit decoy);
    logic [31:0] target [5];
    logic [31:0] value;
    int          changed;
    target[1] = 32'(event_peak(ev));
    target[2] = 32'(event_merge(ev));
    target[3] = 32'(event_split(ev));
    target[4] = 32'(event_vertex(ev));
    changed = 0;
    for (int i = 1; i <= 4; i++) begin
      if (register_model[i] != target[i]) begin
        changed = changed + 1;
      end
    end
    if (changed == 0) begin
      return;
    end
    if (decoy) begin
      bus_clear();
      for (int i = 1; i <= 4; i++) begin
        if (register_model[i] != target[i]) begin
          bus_write(8'(4 * i), ~target[i] & register_mask(i), 3'd2, 1'b0);
        end
      end
      bus_read(ADDR_STATUS, 3'd2, 1'b0);
      bus_go();
      if (!status_value[8]) begin
        fail("UPDATING clear right after a configuration write");
      end
    end
    bus_clear();
    for (int i = 1; i <= 4; i++) begin
      if (register_model[i] != target[i]) begin
        bus_write(8'(4 * i), target[i], 3'd2, 1'b0);
      end
    end
    bus_go();
    wait_update(1'b1);
  endtask

  // Plays case events in order, writing the registers before each event whose configuration differs
  task automatic play_events(input int first, input int count, input bit isolate, input bit decoy,
                             input int spacing);
    for (int ev = first; ev < first + count && !run_over; ev++) begin
      if (config_differs(ev)) begin
        wait_quiet();
        check_status();
        apply_config(ev, decoy);
        batch = batch + 1;
      end
      release_entry(ev, 1'b0, spacing);
      if (isolate) begin
        wait_quiet();
        check_status();
        batch = batch + 1;
      end
    end
    wait_quiet();
  endtask

  // Picks the next unused case event. A candidate for a zero entry must expect a nonzero count, so that a stale
  // configuration shows, and must set no flag.
  function automatic int take_event(input int first, input int count, input bit zero_candidate);
    for (int ev = first; ev < first + count; ev++) begin
      if (!event_used[ev] && (!zero_candidate || (event_count(ev) != 0 && event_flags(ev) == 2'b00))) begin
        return ev;
      end
    end
    return -1;
  endfunction

  task automatic play_one(input int first, input int count, input bit zero);
    int ev;
    ev = take_event(first, count, zero);
    if (ev < 0) begin
      fatal($sformatf("case '%s' has too few events%s for this run", test_name,
                      zero ? " with a nonzero count and no flag" : ""));
      return;
    end
    release_entry(ev, zero, 0);
  endtask

  // RESETS
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * 0.35);
    rst_n = 1'b1;
  endtask

  // The AHB system changes hresetn like its other outputs, a little after an hclk edge
  task automatic bus_reset_assert();
    @(posedge hclk);
    #2.0;
    hresetn = 1'b0;
    model_reset();
  endtask

  task automatic bus_reset_release();
    @(posedge hclk);
    #2.0;
    hresetn = 1'b1;
  endtask

  // Both resets start high and are asserted after three edges of their own clock, as a power-on reset is. A reset
  // that is low from time 0 has no falling edge, so in RTL simulation a register behind a closed clock gate would
  // keep its start value.
  task automatic power_up();
    model_reset();
    fork
      begin
        repeat (2) @(posedge clk);
        core_reset_assert();
      end
      begin
        repeat (2) @(posedge hclk);
        bus_reset_assert();
      end
    join
    repeat (4) @(posedge clk);
    engine_on = 1'b1;
    note_progress();
    repeat (3) @(posedge hclk);
    bus_reset_release();
    repeat (2) @(posedge hclk);
    core_reset_release();
    wait_sweep();
  endtask

  // RUNS
  int case_first = 0;
  int case_count = 0;

  task automatic run_workload();
    receiver = READY_HIGH;
    report_latency = 1'b1;
    report_interval = 1'b1;
    limit_latency = 1'b1;
    limit_interval = 1'b1;
    // The case is played twice back to back, which gives a few tens of thousands of cycles of traffic for power
    for (int pass = 0; pass < 2; pass++) begin
      for (int ev = case_first; ev < case_first + case_count; ev++) begin
        if (config_differs(ev)) begin
          wait_quiet();
          check_status();
          apply_config(ev, 1'b0);
          batch = batch + 1;
        end
        release_entry(ev, 1'b0, ev == case_first && pass > 0 && case_count > 1 ? event_spacing(case_first + 1) : -1);
      end
    end
    wait_quiet();
    check_status();
  endtask

  task automatic run_stalls();
    int paced;
    // R2 phase: a receiver that raises res_ready only after it sees res_valid, events every 252 cycles
    paced = case_count / 3;
    if (paced < 4) begin
      paced = case_count < 4 ? case_count : 4;
    end
    r2_check = 1'b1;
    play_events(case_first, paced, 1'b0, 1'b0, 252);
    r2_check = 1'b0;
    $display("receiver after valid: %0d stall cycles, %0d track slots lost", r2_stalls, r2_lost_slots);
    if (r2_lost_slots > r2_stalls) begin
      fail($sformatf("receiver after valid: %0d track slots lost for %0d stall cycles", r2_lost_slots, r2_stalls));
    end
    check_status();

    // Random ready with long stalls, gaps in the tracks, and stalls placed on track and trk_last transfers
    batch = batch + 1;
    receiver = READY_RANDOM;
    ready_stay_percent = 70;
    stall_stay_percent = 60;
    long_stall_per_mille = 8;
    gaps_on = 1'b1;
    directed_on = 1'b1;
    play_events(case_first + paced, case_count - paced, 1'b0, 1'b0, -1);
    directed_on = 1'b0;
    gaps_on = 1'b0;
    receiver = READY_HIGH;
    check_status();
    $display("directed: stall as a track transfers %0d, as trk_last transfers %0d; result taken as a track transfers %0d, as trk_last transfers %0d; %0d holds given up",
             scenario_hits[0], scenario_hits[1], scenario_hits[2], scenario_hits[3], hold_giveups);
    for (int i = 0; i < 4; i++) begin
      if (scenario_hits[i] == 0) begin
        fail($sformatf("directed stall scenario %0d never occurred", i));
      end
    end
  endtask

  task automatic run_resets();
    logic [31:0] value;
    int          mark;
    int          zero_event;

    // rst_n alone in mid-traffic
    receiver = READY_HIGH;
    for (int i = 0; i < 8; i++) begin
      play_one(case_first, case_count, 1'b0);
    end
    while (!run_over && !(play_next >= 2 && play_next < play_released && entry_tracks >= 3 && outstanding_count >= 1)) begin
      if (play_next >= play_released) begin
        fatal("no cycle with tracks flowing and a result outstanding to place rst_n in");
      end
      @(negedge clk);
    end
    mark = entries_aborted;
    core_reset_assert();
    wait_cycles(2);
    bus_clear();
    bus_read(ADDR_ID, 3'd2, 1'b0);
    bus_read(ADDR_PEAK, 3'd2, 1'b0);
    bus_write(ADDR_STATUS, 32'h0, 3'd2, 1'b0);
    bus_read(ADDR_VERTEX, 3'd2, 1'b0);
    bus_go();
    wait_cycles(20);
    core_reset_release();
    if (entries_aborted - mark < 2) begin
      fail($sformatf("rst_n cut only %0d events", entries_aborted - mark));
    end
    wait_sweep();
    wait_quiet();
    if (first_cycle_takes == 0) begin
      fail("no track was taken in the first cycle trk_ready was high after rst_n");
    end
    for (int i = 0; i < 2; i++) begin
      play_one(case_first, case_count, 1'b0);
    end
    wait_quiet();
    check_status();

    // hresetn alone after an even number of updates
    register_write(ADDR_PEAK, PEAK_MAX);
    wait_update(1'b1);
    register_write(ADDR_SPLIT, 32'd0);
    wait_update(1'b1);
    batch = batch + 1;
    play_one(case_first, case_count, 1'b1);
    wait_quiet();
    check_status();
    bus_reset_assert();
    repeat (2) @(posedge hclk);
    // A write while hresetn is low must not be taken
    bus_blind = 1'b1;
    bus_clear();
    bus_write(ADDR_VERTEX, 32'h0000_0123, 3'd2, 1'b0);
    bus_go();
    bus_blind = 1'b0;
    repeat (2) @(posedge hclk);
    bus_reset_release();
    read_all_registers();
    check_status_clear();
    wait_update(1'b0);
    batch = batch + 1;
    for (int i = 0; i < 2; i++) begin
      play_one(case_first, case_count, 1'b0);
    end
    wait_quiet();
    check_status();

    // A write, then a read, in the first hclk cycle after hresetn
    bus_reset_assert();
    repeat (3) @(posedge hclk);
    bus_reset_release();
    bus_clear();
    bus_write(ADDR_SPLIT, 32'd7, 3'd2, 1'b0);
    bus_read(ADDR_SPLIT, 3'd2, 1'b0);
    bus_go();
    register_write(ADDR_SPLIT, 32'd12);
    wait_update(1'b1);
    bus_reset_assert();
    repeat (3) @(posedge hclk);
    bus_reset_release();
    bus_clear();
    bus_read(ADDR_ID, 3'd2, 1'b0);
    bus_read(ADDR_PEAK, 3'd2, 1'b1);
    bus_go();
    wait_update(1'b0);
    batch = batch + 1;
    play_one(case_first, case_count, 1'b0);
    wait_quiet();
    check_status();

    // hresetn while the block is stalled, after an odd number of updates
    register_write(ADDR_PEAK, PEAK_MAX);
    wait_update(1'b1);
    register_write(ADDR_MERGE, 32'd9);
    wait_update(1'b1);
    register_write(ADDR_SPLIT, 32'd3);
    wait_update(1'b1);
    batch = batch + 1;
    receiver = READY_HOLD;
    play_one(case_first, case_count, 1'b1);
    while (!res_valid && !run_over) begin
      @(negedge clk);
      note_progress();
    end
    wait_cycles(3);
    play_one(case_first, case_count, 1'b0);
    bus_reset_assert();
    repeat (3) @(posedge hclk);
    bus_reset_release();
    read_all_registers();
    check_status_clear();
    register_write(ADDR_PEAK, 32'd300);
    register_write(ADDR_STATUS, 32'h0);
    wait_update(1'b1);
    wait_cycles(10);
    if (!res_valid || res_ready) begin
      fail("the stall ended before the update after hresetn was checked");
    end
    receiver = READY_HIGH;
    wait_quiet();
    check_status();

    // hresetn released while rst_n is still low
    core_reset_assert();
    bus_reset_assert();
    repeat (4) @(posedge hclk);
    bus_reset_release();
    bus_clear();
    bus_write(ADDR_PEAK, PEAK_MAX, 3'd2, 1'b0);
    bus_read(ADDR_PEAK, 3'd2, 1'b0);
    bus_go();
    wait_cycles(10);
    core_reset_release();
    wait_sweep();
    batch = batch + 1;
    play_one(case_first, case_count, 1'b1);
    wait_quiet();

    // rst_n alone with a register away from its reset value: the slave keeps it, the core loads it again
    core_reset_assert();
    wait_cycles(4);
    register_read(ADDR_PEAK, value);
    wait_cycles(10);
    core_reset_release();
    wait_sweep();
    batch = batch + 1;
    play_one(case_first, case_count, 1'b1);
    wait_quiet();
    register_write(ADDR_PEAK, 32'd300);
    wait_update(1'b1);
    check_status();

    // The rest of the case with its own configuration
    batch = batch + 1;
    zero_event = take_event(case_first, case_count, 1'b0);
    while (zero_event >= 0 && !run_over) begin
      release_entry(zero_event, 1'b0, -1);
      zero_event = take_event(case_first, case_count, 1'b0);
    end
    wait_quiet();
    check_status();
    if (sweeps_checked < 4) begin
      fail($sformatf("only %0d clear sweeps seen", sweeps_checked));
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    int          settle;
    int          settle_max;
    int          scan_event;
    int          extra_first;
    int          extra_count;
    int          flagged;

    // Identifier, reset values and unmapped addresses
    read_all_registers();
    wait_update(1'b0);
    bus_clear();
    bus_read(8'h18, 3'd2, 1'b0);
    bus_read(8'h1c, 3'd2, 1'b0);
    bus_read(8'h40, 3'd2, 1'b0);
    bus_read(8'h80, 3'd2, 1'b0);
    bus_read(8'hc4, 3'd2, 1'b0);
    bus_read(8'hfc, 3'd2, 1'b0);
    bus_read(8'h05, 3'd0, 1'b0);
    bus_read(8'h12, 3'd1, 1'b0);
    bus_read(8'h03, 3'd0, 1'b0);
    bus_go();
    bus_clear();
    bus_write(8'h18, 32'hffff_ffff, 3'd2, 1'b0);
    bus_write(8'h7c, 32'hffff_ffff, 3'd2, 1'b0);
    bus_write(8'hfc, 32'hffff_ffff, 3'd2, 1'b0);
    bus_write(ADDR_ID, 32'h0000_0000, 3'd2, 1'b0);
    bus_write(ADDR_STATUS, 32'hffff_ffff, 3'd2, 1'b0);
    bus_read(8'h18, 3'd2, 1'b0);
    bus_read(8'hfc, 3'd2, 1'b0);
    bus_go();
    read_all_registers();
    if (status_value != 0) begin
      fail($sformatf("STATUS 0x%08h after writes of ones to it and to unmapped addresses", status_value));
    end

    // All ones and zeros, which also show the unused bits
    for (int pattern = 0; pattern < 2; pattern++) begin
      bus_clear();
      for (int i = 1; i <= 4; i++) begin
        bus_write(8'(4 * i), pattern == 0 ? 32'hffff_ffff : 32'h0, 3'd2, i > 1);
      end
      bus_go();
      wait_update(1'b1);
      read_all_registers();
    end

    // Byte and halfword lanes, and sizes above a word
    for (int i = 1; i <= 4; i++) begin
      for (int lane = 0; lane < 4; lane++) begin
        bus_clear();
        bus_write(8'(4 * i + lane), random_value(), 3'd0, 1'b0);
        bus_read(8'(4 * i), 3'd2, 1'b0);
        bus_go();
      end
      for (int half = 0; half < 2; half++) begin
        bus_clear();
        bus_write(8'(4 * i + 2 * half), random_value(), 3'd1, 1'b0);
        bus_read(8'(4 * i), 3'd2, 1'b0);
        bus_go();
      end
      bus_clear();
      bus_write(8'(4 * i), random_value(), 3'd3, 1'b0);
      bus_read(8'(4 * i), 3'd2, 1'b0);
      bus_go();
    end
    wait_update(1'b1);

    // Back-to-back writes as a burst, two writes to one register, and a read right after a write
    bus_clear();
    for (int i = 1; i <= 4; i++) begin
      bus_write(8'(4 * i), random_value(), 3'd2, i > 1);
    end
    for (int i = 1; i <= 4; i++) begin
      bus_read(8'(4 * i), 3'd2, i > 1);
    end
    bus_go();
    for (int i = 1; i <= 4; i++) begin
      bus_clear();
      bus_write(8'(4 * i), random_value(), 3'd2, 1'b0);
      bus_write(8'(4 * i), random_value(), 3'd2, 1'b0);
      bus_read(8'(4 * i), 3'd2, 1'b0);
      bus_write(8'(4 * i), random_value(), 3'd2, 1'b0);
      bus_read(8'(4 * i), 3'd2, 1'b0);
      bus_go();
    end

    // Address phases that must not be taken: hsel low, IDLE and BUSY, and one held while another slave waits
    bus_clear();
    bus_other(OTHER_SLAVE, 1'b1, ADDR_PEAK, 0);
    bus_other(IDLE_SLOT, 1'b1, ADDR_MERGE, 0);
    bus_other(BUSY_SLOT, 1'b1, ADDR_SPLIT, 0);
    bus_other(OTHER_SLAVE, 1'b1, ADDR_VERTEX, 3);
    bus_write(ADDR_VERTEX, 32'h0002_a5a5, 3'd2, 1'b0);
    bus_other(OTHER_SLAVE, 1'b0, ADDR_PEAK, 2);
    bus_read(ADDR_VERTEX, 3'd2, 1'b0);
    bus_go();
    read_all_registers();
    wait_update(1'b0);

    // UPDATING after a single write that finds the crossing idle, sampled by a STATUS read in every hclk cycle.
    // The launch takes one hclk cycle, the request synchronizer and the acknowledge four core cycles at most (under
    // three hclk cycles), the acknowledge synchronizer three and the read one, which gives the limit of eight.
    settle_max = 0;
    for (int trial = 0; trial < 12; trial++) begin
      wait_cycles(40 + random_below(7));
      bus_clear();
      bus_write(ADDR_PEAK, random_value() & PEAK_MAX, 3'd2, 1'b0);
      for (int i = 0; i < 15; i++) begin
        bus_read(ADDR_STATUS, 3'd2, i > 0);
      end
      bus_go();
      // Transfer 0 is the write, and read i is transfer i + 1
      if (!ahb.read_data[1][8]) begin
        fail("UPDATING clear in the STATUS read right after a configuration write");
      end
      settle = 16;
      for (int i = 14; i >= 0; i--) begin
        if (!ahb.read_data[i + 1][8]) begin
          settle = i + 1;
        end
      end
      if (settle > settle_max) begin
        settle_max = settle;
      end
    end
    $display("UPDATING cleared at most %0d hclk cycles after a write to an idle crossing", settle_max);
    if (settle_max > SETTLE_LIMIT) begin
      fail($sformatf("UPDATING still set %0d hclk cycles after a write to an idle crossing, above %0d", settle_max,
                     SETTLE_LIMIT));
    end
    wait_update(1'b0);

    // Back to the reset values before traffic
    bus_clear();
    bus_write(ADDR_PEAK, 32'd300, 3'd2, 1'b0);
    bus_write(ADDR_MERGE, 32'd4, 3'd2, 1'b1);
    bus_write(ADDR_SPLIT, 32'd12, 3'd2, 1'b1);
    bus_write(ADDR_VERTEX, 32'd1000, 3'd2, 1'b1);
    bus_go();
    wait_update(1'b1);
    check_status();

    // The case, each configuration written through a decoy update
    scan_event = -1;
    for (int ev = case_first; ev < case_first + case_count; ev++) begin
      if (scan_event < 0 && event_count(ev) != 0 && event_peak(ev) != 16'hffff) begin
        scan_event = ev;
      end
    end
    if (scan_event < 0) begin
      fail("no event in the case with a nonzero count for the write during a scan");
    end
    for (int ev = case_first; ev < case_first + case_count && !run_over; ev++) begin
      if (config_differs(ev) || ev == scan_event) begin
        wait_quiet();
        check_status();
        apply_config(ev, 1'b1);
        batch = batch + 1;
      end
      release_entry(ev, 1'b0, -1);
      if (ev == scan_event) begin
        // A write once the event's scan has begun must not reach this event
        wait_last_track(play_released - 1);
        wait_cycles(30);
        register_write(ADDR_PEAK, PEAK_MAX);
        wait_quiet();
        wait_update(1'b0);
      end
    end
    wait_quiet();
    check_status();

    // STATUS write-1-to-clear needs a flag. Without one in this case, the first flagged event of the edges case is used.
    if (w1c_checked == 0) begin
      load_case("edges", extra_first, extra_count);
      flagged = -1;
      for (int ev = extra_first; ev < extra_first + extra_count; ev++) begin
        if (flagged < 0 && event_flags(ev) != 2'b00) begin
          flagged = ev;
        end
      end
      if (flagged < 0) begin
        fail("no event sets a STATUS flag, so write-1-to-clear is untested");
      end else begin
        play_events(flagged, 1, 1'b1, 1'b0, -1);
      end
    end
    if (w1c_checked == 0) begin
      fail("STATUS write-1-to-clear was not exercised");
    end
  endtask

  // DIRECTED EVENTS
  int directed_first = 0;
  int directed_count = 0;

  task automatic build_directed();
    directed_first = event_total;
    build_first = track_total;

    // Two small hills one untouched row apart. The zero row fed for the gap closes the first hill, so each is
    // exactly SPLIT_WIDTH wide and neither is split.
    build_track(8 * 40 + 4, 3, 3, 1);
    build_track(8 * 42 + 3, 0, 3, 1);
    build_event("gap row", 16'd0, 8'd4, 8'd7, 18'd0, 0);

    // A joined pair of nearly equal heights, where the higher peak gives the position
    build_track(909, 1, 2, 13);
    build_track(905, 0, 3, 35);
    build_track(908, 3, 0, 5);
    build_event("close heights", 16'd0, 8'd8, 8'd255, 18'd0, 0);

    // A low peak next to a high one, with a valley just under half the low peak, so the pair is not joined
    build_track(694, 3, 0, 60);
    build_track(690, 0, 2, 6);
    build_event("valley test", 16'd20, 8'd8, 8'd255, 18'd0, 0);

    // A flat plateau of 270 bins is one hill whose width saturates at 255
    for (int bin = 300; bin < 570; bin++) begin
      build_track(bin, 2, 3, 63);
    end
    build_event("wide plateau", 16'd300, 8'd4, 8'd12, 18'd1000, 0);

    // A long event of weak tracks that ends in a cluster of narrow tracks on every other bin, which keeps four peaks
    // a row. The next event starts with such a cluster while the list still holds the first one's peaks, so its scan
    // waits for room before each row, and then crosses a broad plateau that spans several row boundaries.
    for (int row = 0; row < 90; row++) begin
      build_track(8 * row + 4, 0, 0, 1);
    end
    for (int bin = 800; bin < 800 + 56; bin += 2) begin
      build_track(bin, 0, 0, 63);
    end
    build_event("long then dense", 16'd100, 8'd4, 8'd12, 18'd0, 0);
    for (int bin = 160; bin < 192; bin += 2) begin
      build_track(bin, 0, 0, 63);
    end
    for (int bin = 194; bin < 218; bin++) begin
      build_track(bin, 2, 3, 63);
    end
    build_event("dense then plateau", 16'd100, 8'd4, 8'd12, 18'd0, 0);

    // The same long event ending in 30 narrow tracks, then two narrow tracks and 30 rows of weak ones. The second
    // event's first row waits exactly one cycle for list room, and the pair is chosen so that a first read issued one
    // cycle later shows in its result. Another vertex threshold starts the pair on an idle back end.
    for (int row = 0; row < 90; row++) begin
      build_track(8 * row + 4, 0, 0, 1);
    end
    for (int bin = 800; bin < 800 + 60; bin += 2) begin
      build_track(bin, 0, 0, 63);
    end
    build_event("long then narrow", 16'd100, 8'd4, 8'd12, 18'd1, 0);
    build_track(160, 0, 0, 63);
    build_track(162, 0, 0, 63);
    for (int row = 30; row < 60; row++) begin
      build_track(8 * row + 4, 0, 0, 1);
    end
    build_event("narrow then weak rows", 16'd100, 8'd4, 8'd12, 18'd1, 0);

    // A long event of weak rows whose kept peaks fill rows 121 to 126, four a row, then 43 tracks on two rows of every
    // three from row 1. The short event's first row waits exactly one cycle for list room, so a zero row fed before it
    // would show in its result. Another peak threshold starts the pair on an idle back end.
    for (int i = 0; i < 64; i++) begin
      build_track(16 * i + 7, 1, 3, 1);
    end
    for (int row = 121; row < 127; row++) begin
      for (int i = 0; i < 4; i++) begin
        build_track(8 * row + 2 * i, 1, 0, 63);
      end
    end
    build_event("long then late peaks", 16'd300, 8'd4, 8'd12, 18'd1, 0);
    for (int i = 0; i < 43; i++) begin
      build_track(24 * i + 13, 1, 0, i < 11 ? 15 : 20);
    end
    build_event("short after late peaks", 16'd300, 8'd4, 8'd12, 18'd1, 0);

    directed_count = event_total - directed_first;
  endtask

  // BACK END REPLAY
  // The edges run holds every result to the edge at which the scan, peak-list and merge-pass rules of the
  // specification put it. The replay applies those rules cycle by cycle to the whole run, starting from the edges at
  // which the last tracks transferred. It covers no stall and no event that waits for its buffer, and fails on either.
  localparam int LIST_SLOTS   = 32;   // PEAK_DEPTH as the block is set
  localparam int ROW_SLOTS    = 4;    // entries that one row can add
  localparam int PASSES       = 4;
  localparam int FULL_EDGES   = 9;    // last track to a full buffer
  localparam int HILL_EDGES   = 4;    // token to its kept peaks and the return of the slots that its pool leaves
  localparam int WRITE_EDGES  = 7;    // token to its entries in the list
  localparam int READ_AHEAD   = 6;    // entries left after a read whose slots a token may count on
  localparam int READ_LAG     = 2;    // reads that the lookahead takes off the list's count of the cycle before
  localparam int RESULT_EDGES = 2;    // end entry out of pass 4 to the result transfer
  localparam int FREE_EDGES   = 2;    // last row read to its buffer free

  localparam int TOKEN_READ   = 1;
  localparam int TOKEN_GAP    = 2;
  localparam int TOKEN_FINAL  = 4;
  localparam int TOKEN_CONFIG = 8;

  localparam int KIND_PEAK    = 0;
  localparam int KIND_CONFIG  = 1;
  localparam int KIND_END     = 2;

  // Per play entry: its touched rows, the kept peaks whose hills close in each row, the peak that the final token
  // closes, and its list of peaks before the passes
  int    replay_row_first  [MAX_ENTRIES];
  int    replay_row_count  [MAX_ENTRIES];
  int    replay_final      [MAX_ENTRIES];
  int    replay_peak_first [MAX_ENTRIES];
  int    replay_expected   [MAX_ENTRIES];
  int    replay_last_read  [MAX_ENTRIES];
  int    replay_row        [$];
  int    replay_kept       [$];
  peak_t replay_peak       [$];

  // List entries in flight, and the state of each pass
  int    entry_kind  [$];
  int    entry_owner [$];
  peak_t entry_data  [$];
  int    pass_out      [PASSES];
  int    pass_pending  [PASSES];
  int    pass_distance [PASSES];
  int    pass_split    [PASSES];

  function automatic int new_entry(input int kind, input int owner, input peak_t data);
    entry_kind.push_back(kind);
    entry_owner.push_back(owner);
    entry_data.push_back(data);
    return entry_kind.size() - 1;
  endfunction

  function automatic void replay_profile(input int entry);
    int          ev;
    logic [15:0] threshold;
    logic [11:0] position;
    int          first_pair;
    bit          touched [BINS / 8];
    int          row_kept [BINS / 8];
    int          step;
    bit          rose;
    bit          falling;
    bit          kept;
    int          closes;
    ev = play_event[entry];
    threshold = play_zero[entry] ? 16'hffff : event_peak(ev);
    model_density(event_first[ev], event_length[ev]);
    model_find_peaks(int'(threshold));
    replay_peak_first[entry] = replay_peak.size();
    foreach (model_peaks[i]) begin
      replay_peak.push_back(model_peaks[i]);
    end

    // Each track requests the four bin pairs from bin b-3
    foreach (touched[r]) begin
      touched[r] = 1'b0;
      row_kept[r] = 0;
    end
    for (int t = event_first[ev]; t < event_first[ev] + event_length[ev]; t++) begin
      position = track_word[t][11:0] ^ 12'h800;
      first_pair = (int'(position[11:2]) - 3) >>> 1;
      for (int q = first_pair; q < first_pair + 4; q++) begin
        if (q >= 0 && q < BINS / 2) begin
          touched[q >> 2] = 1'b1;
        end
      end
    end

    // A hill closes at the first rise after a fall, and the last hill at the final token
    rose = 1'b0;
    falling = 1'b0;
    kept = 1'b0;
    for (int i = 0; i < BINS; i++) begin
      step = model_bins[i] - model_height(i - 1);
      if (step > 0) begin
        if (falling && kept) begin
          row_kept[i >> 3] = row_kept[i >> 3] + 1;
        end
        kept = model_bins[i] > int'(threshold);
        falling = 1'b0;
        rose = 1'b1;
      end else if (step < 0) begin
        falling = 1'b1;
      end
    end
    replay_final[entry] = int'(rose && kept);

    closes = 0;
    replay_row_first[entry] = replay_row.size();
    foreach (touched[r]) begin
      if (touched[r]) begin
        replay_row.push_back(r);
        replay_kept.push_back(row_kept[r]);
        closes = closes + row_kept[r];
      end
    end
    replay_row_count[entry] = replay_row.size() - replay_row_first[entry];
    if (closes + replay_final[entry] != model_kept) begin
      fatal($sformatf("replay: event %0d closes %0d kept hills in its touched rows, the model keeps %0d peaks", entry,
                      closes + replay_final[entry], model_kept));
    end
  endfunction

  // One cycle of a pass with the entry at its input (-1 for none). A peak is held until the next entry arrives, and
  // the pass emits one entry a cycle, so an entry that arrives while another is held waits one cycle.
  function automatic int replay_pass(input int pass, input int incoming);
    int    held;
    int    emitted;
    bit    held_peak;
    bit    incoming_peak;
    peak_t first;
    peak_t second;
    peak_t joined;
    held = pass_pending[pass];
    held_peak = held >= 0 && entry_kind[held] == KIND_PEAK;
    incoming_peak = incoming >= 0 && entry_kind[incoming] == KIND_PEAK;
    emitted = -1;
    if (held_peak && incoming_peak) begin
      first = entry_data[held];
      second = entry_data[incoming];
    end
    if (held_peak && incoming_peak && !first.split && !second.split
        && second.position - first.position < pass_distance[pass]
        && 2 * second.valley > (first.height < second.height ? first.height : second.height)) begin
      joined = second.height > first.height ? second : first;
      joined.weight = first.weight + second.weight > WEIGHT_MAX ? WEIGHT_MAX : first.weight + second.weight;
      joined.valley = first.valley;
      joined.joined = 1'b1;
      emitted = new_entry(KIND_PEAK, -1, joined);
      pass_pending[pass] = -1;
    end else if (held >= 0 && (incoming >= 0 || !held_peak)) begin
      emitted = held;
      if (held_peak) begin
        first = model_emit(entry_data[held], pass_split[pass]);
        if (first.split != entry_data[held].split) begin
          emitted = new_entry(KIND_PEAK, -1, first);
        end
      end
      pass_pending[pass] = incoming;
    end else if (held < 0 && incoming >= 0 && !incoming_peak) begin
      emitted = incoming;
    end else if (held < 0 && incoming_peak) begin
      pass_pending[pass] = incoming;
    end
    if (incoming >= 0 && entry_kind[incoming] == KIND_CONFIG) begin
      pass_distance[pass] = entry_data[incoming].position;
      pass_split[pass] = entry_data[incoming].width;
    end
    return emitted;
  endfunction

  function automatic int replay_capacity(input int kind);
    return (kind & TOKEN_READ) != 0 ? ROW_SLOTS : int'((kind & TOKEN_FINAL) != 0);
  endfunction

  // What the event's pool of peak slots grows by when a token of this capacity joins it
  function automatic int replay_share(input int slots, input int capacity, input int room, input bit next_event);
    if (next_event) begin
      return slots;
    end
    return (capacity + slots < room ? capacity + slots : room) - (capacity < room ? capacity : room);
  endfunction

  function automatic void check_result_edges();
    int    token_kind  [WRITE_EDGES];   // stage s holds the token issued s edges before
    int    token_kept  [WRITE_EDGES];
    int    token_owner [WRITE_EDGES];
    int    token_start [WRITE_EDGES];   // the entry whose scan a configuration token starts
    int    list [$];
    int    written_peaks [MAX_ENTRIES];
    int    credit;
    int    count;
    int    count_before;   // entries in the list in the cycle before
    int    room;           // peaks that the event may still keep at the hill stage
    int    room_fall [2];  // peaks kept at the last two hill stages, still in the pool's hill room
    int    pool_room;      // hill room as the pool sees it
    int    capacity;   // peak slots of its tokens ahead of the hill stage
    int    behind;     // slots of the tokens behind its next configuration token
    int    clock_edge;
    int    scanning;
    int    row_index;
    int    next_start;
    int    expected_row;
    int    resolved;
    int    matched;
    int    room_waits;
    int    read_entry;
    int    kind;
    int    kept;
    int    owner;
    int    share;
    int    available;
    int    writes;
    int    row;
    bit    first_row;
    bit    final_due;
    bit    next_full;
    bit    next_event;
    bit    pop;
    peak_t data;

    if (stall_cycles != 0) begin
      fail($sformatf("replay: %0d stall cycles in the run, and the replay covers none", stall_cycles));
      return;
    end
    replay_row.delete();
    replay_kept.delete();
    replay_peak.delete();
    entry_kind.delete();
    entry_owner.delete();
    entry_data.delete();
    for (int e = 0; e < play_released; e++) begin
      if (result_edge[e] == 0) begin
        fail($sformatf("replay: event %0d has no result", e));
        return;
      end
      replay_profile(e);
      replay_expected[e] = 0;
      replay_last_read[e] = 0;
      written_peaks[e] = 0;
    end

    count = 0;
    count_before = 0;
    room = LIST_SLOTS;
    room_fall[0] = 0;
    room_fall[1] = 0;
    scanning = -1;
    row_index = 0;
    next_start = 0;
    expected_row = 0;
    first_row = 1'b0;
    final_due = 1'b0;
    read_entry = -1;
    for (int s = 0; s < WRITE_EDGES; s++) begin
      token_kind[s] = 0;
      token_kept[s] = 0;
      token_owner[s] = -1;
      token_start[s] = -1;
    end
    for (int p = 0; p < PASSES; p++) begin
      pass_out[p] = -1;
      pass_pending[p] = -1;
      pass_distance[p] = 0;
      pass_split[p] = 0;
    end
    resolved = 0;
    room_waits = 0;
    clock_edge = last_edge[0];
    while (resolved < play_released) begin
      if (clock_edge > cycle) begin
        fail($sformatf("replay: %0d of %0d results still missing at the end of the run", play_released - resolved,
                       play_released));
        return;
      end

      // Output unit
      if (pass_out[PASSES - 1] >= 0 && entry_kind[pass_out[PASSES - 1]] == KIND_END) begin
        replay_expected[entry_owner[pass_out[PASSES - 1]]] = clock_edge + RESULT_EDGES;
        resolved = resolved + 1;
      end

      // Passes, each fed by the one before, and pass 1 by the list
      for (int p = PASSES - 1; p >= 0; p--) begin
        pass_out[p] = replay_pass(p, p == 0 ? read_entry : pass_out[p - 1]);
      end

      // Pass 1 reads one entry a cycle
      pop = count != 0;
      read_entry = pop ? list.pop_front() : -1;

      // Entries of the oldest token in z order
      kind = token_kind[WRITE_EDGES - 1];
      kept = token_kept[WRITE_EDGES - 1];
      owner = token_owner[WRITE_EDGES - 1];
      writes = 0;
      if ((kind & (TOKEN_READ | TOKEN_FINAL)) != 0) begin
        writes = kept;
        repeat (kept) begin
          list.push_back(new_entry(KIND_PEAK, owner, replay_peak[replay_peak_first[owner] + written_peaks[owner]]));
          written_peaks[owner] = written_peaks[owner] + 1;
        end
      end
      if ((kind & TOKEN_FINAL) != 0) begin
        list.push_back(new_entry(KIND_END, owner, data));
        writes = writes + 1;
      end
      if ((kind & TOKEN_CONFIG) != 0) begin
        data.position = int'(event_merge(play_event[token_start[WRITE_EDGES - 1]]));
        data.width = int'(event_split(play_event[token_start[WRITE_EDGES - 1]]));
        list.push_back(new_entry(KIND_CONFIG, -1, data));
        writes = writes + 1;
      end

      // Pool of the event at the hill stage, from its oldest token up to a configuration token. Tokens behind that one
      // take their full capacity.
      capacity = 0;
      behind = 0;
      next_event = 1'b0;
      for (int s = HILL_EDGES - 1; s >= 0; s--) begin
        if (next_event) begin
          behind = behind + replay_capacity(token_kind[s]);
        end else begin
          capacity = capacity + replay_capacity(token_kind[s]);
        end
        next_event = next_event || (token_kind[s] & TOKEN_CONFIG) != 0;
      end

      // Credit, the free slots less those held for entries that tokens may still write
      pool_room = room + room_fall[0] + room_fall[1];
      credit = LIST_SLOTS - count - (capacity < pool_room ? capacity : pool_room) - behind;
      for (int s = 0; s < WRITE_EDGES; s++) begin
        credit = credit - int'((token_kind[s] & TOKEN_FINAL) != 0) - int'((token_kind[s] & TOKEN_CONFIG) != 0);
        if (s >= HILL_EDGES) begin
          credit = credit - token_kept[s];
        end
      end

      // Scan issue. A token may count on the slots of the entries left after this read, taken as the list's count of
      // the cycle before less the reads of that cycle and this one.
      kind = 0;
      kept = 0;
      owner = scanning;
      share = 0;
      available = count_before - READ_LAG;
      available = credit + (available < 0 ? 0 : available > READ_AHEAD ? READ_AHEAD : available);
      if (scanning >= 0 && row_index < replay_row_count[scanning]) begin
        row = replay_row[replay_row_first[scanning] + row_index];
        share = replay_share(ROW_SLOTS, capacity, pool_room, next_event);
        if (!first_row && row != expected_row) begin
          kind = TOKEN_GAP;
          expected_row = row;
        end else if (available >= share) begin
          kind = TOKEN_READ;
          kept = replay_kept[replay_row_first[scanning] + row_index];
          first_row = 1'b0;
          expected_row = row + 1;
          row_index = row_index + 1;
          if (row_index == replay_row_count[scanning]) begin
            final_due = 1'b1;
            replay_last_read[scanning] = clock_edge + 1;
          end
        end else begin
          room_waits = room_waits + 1;
        end
      end else begin
        next_full = next_start < play_released && clock_edge >= last_edge[next_start] + FULL_EDGES;
        share = replay_share(1, capacity, pool_room, next_event);
        if (final_due && next_full && available >= share + 2) begin
          kind = TOKEN_FINAL | TOKEN_CONFIG;
        end else if (final_due && available >= share + 1) begin
          kind = TOKEN_FINAL;
        end else if (!final_due && next_full && available >= 1) begin
          kind = TOKEN_CONFIG;
        end
        if ((kind & TOKEN_FINAL) != 0) begin
          kept = replay_final[scanning];
          final_due = 1'b0;
        end
        if ((kind & TOKEN_CONFIG) != 0) begin
          scanning = next_start;
          next_start = next_start + 1;
          row_index = 0;
          first_row = 1'b1;
        end
      end

      // Hill stage. The leaving token keeps its peaks within what the event's limit leaves. They come off the pool's
      // hill room two edges later, while a configuration token sets the next event's room at once.
      token_kept[HILL_EDGES - 1] = token_kept[HILL_EDGES - 1] < room ? token_kept[HILL_EDGES - 1] : room;
      room = room - token_kept[HILL_EDGES - 1];
      room_fall[1] = room_fall[0];
      room_fall[0] = token_kept[HILL_EDGES - 1];
      if ((token_kind[HILL_EDGES - 1] & TOKEN_CONFIG) != 0) begin
        room = LIST_SLOTS;
        room_fall[0] = 0;
        room_fall[1] = 0;
      end

      count_before = count;
      count = count + writes - int'(pop);
      for (int s = WRITE_EDGES - 1; s > 0; s--) begin
        token_kind[s] = token_kind[s - 1];
        token_kept[s] = token_kept[s - 1];
        token_owner[s] = token_owner[s - 1];
        token_start[s] = token_start[s - 1];
      end
      token_kind[0] = kind;
      token_kept[0] = kept;
      token_owner[0] = owner;
      token_start[0] = (kind & TOKEN_CONFIG) != 0 ? scanning : -1;
      clock_edge = clock_edge + 1;
    end

    // The first track of each event must find its buffer free, as the replay assumes
    for (int e = 2; e < play_released; e++) begin
      if (replay_last_read[e - 2] + FREE_EDGES > first_edge[e] + 1) begin
        fail($sformatf("replay: event %0d waits for its buffer, which the replay does not cover", e));
      end
    end

    matched = 0;
    for (int e = 0; e < play_released; e++) begin
      if (result_edge[e] == replay_expected[e]) begin
        matched = matched + 1;
      end else begin
        fail($sformatf("event %0d (%s): result %0d cycles after its last track, the scan and list rules give %0d",
                       e, event_label[play_event[e]], result_edge[e] - last_edge[e],
                       replay_expected[e] - last_edge[e]));
      end
    end
    $display("replay: %0d of %0d results at the edge that the scan and list rules give, %0d cycles of waiting for list room",
             matched, play_released, room_waits);
    if (room_waits == 0) begin
      fail("replay: no row waited for list room");
    end
  endfunction

  task automatic run_case(input bit isolate, input bit stress);
    if (stress) begin
      receiver = READY_RANDOM;
      ready_stay_percent = 85;
      stall_stay_percent = 50;
      long_stall_per_mille = 2;
      gaps_on = 1'b1;
    end else begin
      receiver = READY_HIGH;
    end
    play_events(case_first, case_count, isolate, 1'b0, -1);
    check_status();
  endtask

  // STATUS RUN
  // Directed results for EMPTY. A weak track keeps no peak, and a track of weight 20 keeps a peak whose weight stays
  // under VERTEX_THRESHOLD, so both give a zero count. The others count one vertex each.
  int status_weak = 0;
  int status_low = 0;
  int status_vertex = 0;
  int status_traffic = 0;
  int status_saturated = 0;
  int status_probe = 0;
  int status_trigger = 0;

  task automatic build_status();
    build_first = track_total;

    status_weak = event_total;
    build_track(512, 1, 0, 8);
    build_event("weak track", 16'd300, 8'd4, 8'd12, 18'd1000, 0);

    status_low = event_total;
    build_track(400, 1, 0, 20);
    build_event("low vertex", 16'd300, 8'd4, 8'd12, 18'd1000, 0);

    status_vertex = event_total;
    build_track(600, 1, 0, 63);
    build_event("one vertex", 16'd300, 8'd4, 8'd12, 18'd1000, 0);

    // Thirty tracks on one bin keep tracks flowing around a reset
    status_traffic = event_total;
    for (int i = 0; i < 30; i++) begin
      build_track(700, 2, 1, 20);
    end
    build_event("thirty tracks", 16'd300, 8'd4, 8'd12, 18'd1000, 0);

    // Bin 800 clamps at 65535, so SATURATED crosses in a message of its own
    status_saturated = event_total;
    for (int i = 0; i < 67; i++) begin
      build_track(800, 1, 0, 63);
    end
    build_event("saturated bin", 16'd300, 8'd4, 8'd12, 18'd1000, 0);

    // A set other than the reset values: the probe counts one vertex under it and none under the reset values, and
    // the trigger gives a zero count under it
    status_probe = event_total;
    build_track(500, 1, 0, 20);
    build_event("probe", 16'd100, 8'd4, 8'd12, 18'd300, 0);

    status_trigger = event_total;
    build_track(300, 1, 3, 1);
    build_event("weak track, probe set", 16'd100, 8'd4, 8'd12, 18'd300, 0);

    if (event_count(status_probe) != 1 || event_count(status_trigger) != 0 ||
        model_event(event_first[status_probe], event_length[status_probe], 16'd300, 8'd4, 8'd12, 18'd1000) ==
        model_of(status_probe)) begin
      fatal("the probe does not tell its set from the reset values");
    end

    if (event_count(status_weak) != 0 || event_count(status_low) != 0 || event_count(status_vertex) == 0 ||
        event_count(status_traffic) == 0 || event_flags(status_traffic) != 2'b00 ||
        event_count(status_saturated) == 0 || event_flags(status_saturated) != 2'b10) begin
      fatal("the directed EMPTY events do not give the counts they are built for");
    end
  endtask

  // Reads STATUS and writes back what it read, as software clears the flags that it has seen, until every result is
  // in and WATCH_SETTLE hclk cycles after. Each read that shows EMPTY is one set.
  task automatic watch_empty();
    real quiet_ns;
    quiet_ns = -1.0;
    while (!run_over) begin
      if (play_next >= play_released && outstanding_count == 0) begin
        if (quiet_ns < 0.0) begin
          quiet_ns = $realtime;
        end else if ($realtime - quiet_ns > WATCH_SETTLE * HCLK_PERIOD) begin
          break;
        end
      end
      bus_clear();
      for (int i = 0; i < 8; i++) begin
        bus_read(ADDR_STATUS, 3'd2, 1'b0);
        bus_echo(ADDR_STATUS);
      end
      bus_go();
      for (int i = 0; i < 8; i++) begin
        if (ahb.read_data[2 * i][2]) begin
          empty_sets = empty_sets + 1;
        end
      end
    end
  endtask

  // Plays one or two events under the given receiver while the watch runs. EMPTY must be set once for each
  // zero-count result, and stay clear once the watch has cleared it.
  int empty_steps = 0;

  task automatic empty_step(input string step, input int first_event, input int second_event, input receiver_e mode,
                            input int delay);
    logic [31:0] value;
    int          stalls;
    int          zeros;
    check_status();
    zeros = int'(event_count(first_event) == 0);
    if (second_event >= 0) begin
      zeros = zeros + int'(event_count(second_event) == 0);
    end
    receiver = mode;
    ready_delay = delay;
    empty_loads.delete();
    empty_sets = 0;
    empty_watch = 1'b1;
    stalls = stall_cycles;
    release_entry(first_event, 1'b0, -1);
    if (second_event >= 0) begin
      release_entry(second_event, 1'b0, -1);
    end
    watch_empty();
    empty_watch = 1'b0;
    receiver = READY_HIGH;
    stalls = stall_cycles - stalls;
    if (empty_loads.size() == 2) begin
      $display("%s: %0d zero-count results %0.1f ns apart, EMPTY set %0d times, %0d stall cycles", step,
               empty_loads.size(), empty_loads[1] - empty_loads[0], empty_sets, stalls);
    end else begin
      $display("%s: %0d zero-count results, EMPTY set %0d times, %0d stall cycles", step, empty_loads.size(),
               empty_sets, stalls);
    end
    if (empty_loads.size() != zeros) begin
      fail($sformatf("%s: %0d zero-count results loaded, the events give %0d", step, empty_loads.size(), zeros));
    end
    if (empty_sets != zeros) begin
      fail($sformatf("%s: EMPTY set %0d times for %0d zero-count results", step, empty_sets, zeros));
    end
    if ((mode == READY_DELAYED && stalls < delay) || (mode == READY_AFTER_VALID && stalls == 0)) begin
      fail($sformatf("%s: only %0d stall cycles", step, stalls));
    end

    // A set that repeats after the watch
    repeat (STATUS_SETTLE) @(posedge hclk);
    register_read(ADDR_STATUS, value);
    if (value[2]) begin
      fail($sformatf("%s: EMPTY set again after it was cleared, with no new zero-count result", step));
    end
    status_must = 3'b000;
    status_may = 3'b000;
    empty_steps = empty_steps + 1;
  endtask

  // After a reset that met an EMPTY message in flight, the message lands once or not at all
  task automatic watch_in_flight(input string step);
    empty_sets = 0;
    watch_empty();
    $display("%s: EMPTY set %0d times after the reset", step, empty_sets);
    if (empty_sets > 1) begin
      fail($sformatf("%s: EMPTY set %0d times for one zero-count result", step, empty_sets));
    end
    status_must = 3'b000;
    status_may = 3'b000;
  endtask

  task automatic wait_empty_load(input int loads);
    while (empty_results == loads && !run_over) begin
      @(negedge clk);
    end
  endtask

  // CLEAR AGAINST TAKE
  // From the load of a zero-count result, 16 STATUS transfers follow one a cycle: reads, and in slot clear_slot a
  // write of 1 to EMPTY. A read reports the flag after the edge that ends its address phase, and the write clears at
  // the edge after its own, so the first read that shows EMPTY places the take against the clear. A take at the
  // write's own edge is cleared before any read sees it.
  localparam int RACE_SLOTS  = 16;
  localparam int RACE_BEFORE = 0;
  localparam int RACE_AT     = 1;
  localparam int RACE_AFTER  = 2;
  localparam int RACE_UNSEEN = 3;

  int race_hits [4] = '{0, 0, 0, 0};

  task automatic race_trial(input int clear_slot, inout int take_slot);
    logic [31:0] value;
    int          loads;
    int          first;
    int          outcome;
    bit          expected;
    check_status();
    loads = empty_results;
    release_entry(status_weak, 1'b0, -1);
    wait_empty_load(loads);
    bus_clear();
    for (int slot = 0; slot < RACE_SLOTS; slot++) begin
      if (slot == clear_slot) begin
        bus_write(ADDR_STATUS, 32'h0000_0004, 3'd2, 1'b0);
      end else begin
        bus_read(ADDR_STATUS, 3'd2, 1'b0);
      end
    end
    bus_go();
    first = -1;
    for (int slot = RACE_SLOTS - 1; slot >= 0; slot--) begin
      if (slot != clear_slot && ahb.read_data[slot][2]) begin
        first = slot;
      end
    end
    wait_quiet();
    repeat (STATUS_SETTLE) @(posedge hclk);
    register_read(ADDR_STATUS, value);

    // With no write in the list, the trial only measures the take
    if (clear_slot >= RACE_SLOTS) begin
      outcome = RACE_AFTER;
      take_slot = first;
    end else if (first < 0 && value[2]) begin
      outcome = RACE_AFTER;
      take_slot = RACE_SLOTS;
    end else if (first < 0) begin
      outcome = RACE_UNSEEN;
      take_slot = clear_slot;
    end else if (first < clear_slot) begin
      outcome = RACE_BEFORE;
      take_slot = first;
    end else if (first == clear_slot + 1) begin
      outcome = RACE_AT;
      take_slot = first;
    end else begin
      outcome = RACE_AFTER;
      take_slot = first;
    end
    if (clear_slot >= RACE_SLOTS && first < 0) begin
      fail($sformatf("EMPTY not set within %0d hclk cycles of a zero-count result", RACE_SLOTS));
    end else if (clear_slot < RACE_SLOTS) begin
      race_hits[outcome] = race_hits[outcome] + 1;
    end
    for (int slot = first + 1; first >= 0 && slot < RACE_SLOTS; slot++) begin
      expected = outcome != RACE_BEFORE || slot < clear_slot;
      if (slot != clear_slot && ahb.read_data[slot][2] != expected) begin
        fail($sformatf("clear in slot %0d, EMPTY first read in slot %0d: slot %0d reads %0b", clear_slot, first, slot,
                       ahb.read_data[slot][2]));
      end
    end
    if (value[2] != (outcome == RACE_AT || outcome == RACE_AFTER)) begin
      fail($sformatf("clear in slot %0d, EMPTY first read in slot %0d: STATUS reads %0b once settled", clear_slot,
                     first, value[2]));
    end
    status_must = {value[2], 2'b00};
    status_may = 3'b000;
  endtask

  // RESETS WITH EMPTY
  // The event toggle at the output unit is one at a core reset when an odd number of zero-count results loaded since
  // the last one, so each core reset here comes after an odd number.
  task automatic make_parity_even(input string step);
    if (empty_since_core_reset % 2 == 1) begin
      empty_step({step, ", parity"}, status_weak, -1, READY_HIGH, 0);
    end
  endtask

  // rst_n alone in mid-traffic, with EMPTY set, cleared after it was set, or its message in flight. With EMPTY
  // cleared, a toggle or copy that the reset leaves apart, or a held flag that a later message carries again, would
  // set it. The cleared case runs twice, so that the zero-count results since power-up are odd at one of the two
  // resets as well as those since the last reset. A reset that meets a message in flight comes delay core cycles after
  // the load.
  localparam int CORE_RESET_SET       = 0;
  localparam int CORE_RESET_CLEARED   = 1;
  localparam int CORE_RESET_IN_FLIGHT = 2;

  task automatic status_core_reset(input int mode, input int delay);
    logic [31:0] value;
    int          loads;
    int          mark;
    string       step;
    bit          expected;
    case (mode)
      CORE_RESET_SET:     step = "rst_n with EMPTY set";
      CORE_RESET_CLEARED: step = "rst_n with EMPTY cleared";
      default:            step = $sformatf("rst_n %0d cycles after a zero-count result", delay);
    endcase
    make_parity_even(step);
    check_status();
    loads = empty_results;
    release_entry(status_weak, 1'b0, -1);
    for (int i = 0; i < 10; i++) begin
      release_entry(status_traffic, 1'b0, -1);
    end
    wait_empty_load(loads);
    if (mode == CORE_RESET_IN_FLIGHT) begin
      wait_cycles(delay);
    end else begin
      repeat (2 * STATUS_SETTLE) @(posedge hclk);
      register_read(ADDR_STATUS, value);
      if (!value[2]) begin
        fail($sformatf("%s: EMPTY not set before rst_n", step));
      end
    end
    if (mode == CORE_RESET_CLEARED) begin
      bus_clear();
      bus_write(ADDR_STATUS, 32'h0000_0004, 3'd2, 1'b0);
      bus_read(ADDR_STATUS, 3'd2, 1'b0);
      bus_go();
      if (status_value[2]) begin
        fail($sformatf("%s: EMPTY still set after a write of 1 to it", step));
      end
    end
    expected = mode == CORE_RESET_SET;
    mark = entries_aborted;
    core_reset_assert();
    wait_cycles(4);
    register_read(ADDR_STATUS, value);
    if (mode != CORE_RESET_IN_FLIGHT && value[2] != expected) begin
      fail($sformatf("%s: EMPTY reads %0b while rst_n is low", step, value[2]));
    end
    wait_cycles(20);
    core_reset_release();

    // First hclk cycle after rst_n
    register_read(ADDR_STATUS, value);
    if (mode != CORE_RESET_IN_FLIGHT && value[2] != expected) begin
      fail($sformatf("%s: EMPTY reads %0b in the first read after rst_n", step, value[2]));
    end
    if (entries_aborted == mark) begin
      fail($sformatf("%s: rst_n cut no event", step));
    end
    wait_sweep();
    if (mode == CORE_RESET_IN_FLIGHT) begin
      watch_in_flight(step);
    end
    wait_quiet();
    check_status();
    empty_step({step, ", one vertex after"}, status_vertex, -1, READY_HIGH, 0);
    empty_step({step, ", weak track after"}, status_weak, -1, READY_HIGH, 0);
  endtask

  // hresetn alone in mid-traffic, with EMPTY landed, its message in flight, or a zero-count result loaded in reset.
  // The reset meets a message in flight delay core cycles after the load.
  localparam int BUS_RESET_LANDED    = 0;
  localparam int BUS_RESET_IN_FLIGHT = 1;
  localparam int BUS_RESET_ACROSS    = 2;

  task automatic status_bus_reset(input int mode, input int delay);
    logic [31:0] value;
    int          loads;
    int          entry;
    string       step;
    case (mode)
      BUS_RESET_LANDED:    step = "hresetn with EMPTY set";
      BUS_RESET_IN_FLIGHT: step = $sformatf("hresetn %0d cycles after a zero-count result", delay);
      default:             step = "hresetn across a zero-count result";
    endcase
    check_status();
    loads = empty_results;
    entry = play_released;
    release_entry(status_weak, 1'b0, -1);
    for (int i = 0; i < 10; i++) begin
      release_entry(status_traffic, 1'b0, -1);
    end
    if (mode == BUS_RESET_ACROSS) begin
      wait_last_track(entry);
      bus_reset_assert();
      wait_empty_load(loads);
      repeat (4) @(posedge hclk);
    end else begin
      wait_empty_load(loads);
      if (mode == BUS_RESET_IN_FLIGHT) begin
        wait_cycles(delay);
      end else begin
        repeat (2 * STATUS_SETTLE) @(posedge hclk);
        register_read(ADDR_STATUS, value);
        if (!value[2]) begin
          fail($sformatf("%s: EMPTY not set before hresetn", step));
        end
      end
      if (play_next >= play_released && outstanding_count == 0) begin
        fail($sformatf("%s: no traffic when hresetn was asserted", step));
      end
      bus_reset_assert();
      repeat (3) @(posedge hclk);
    end
    bus_reset_release();

    // First hclk cycle after hresetn
    check_status_clear();
    read_all_registers();
    if (mode != BUS_RESET_LANDED) begin
      watch_in_flight(step);
    end
    wait_quiet();
    check_status();
    empty_step({step, ", one vertex after"}, status_vertex, -1, READY_HIGH, 0);
    empty_step({step, ", weak track after"}, status_weak, -1, READY_HIGH, 0);
  endtask

  // SHORT CORE RESETS AGAINST A MESSAGE
  // rst_n pulses for 3 ns or one core period, 4 to 34 ns after a zero-count result loads, so that it meets the EMPTY
  // message at every phase of its launch, while the registers hold a set other than the reset values. After each
  // reset the core must load the current registers before the sweep ends, which the probe shows.
  localparam int SHORT_RESET_STEPS = 61;

  task automatic short_core_resets();
    real delay_ns;
    real width_ns;
    int  loads;
    wait_quiet();
    check_status();
    apply_config(status_probe, 1'b0);
    for (int trial = 0; trial < 2 * SHORT_RESET_STEPS && !run_over; trial++) begin
      delay_ns = 4.0 + 0.5 * (trial / 2);
      width_ns = trial % 2 == 0 ? 3.0 : period_ns;
      loads = empty_results;
      release_entry(status_trigger, 1'b0, -1);
      wait_empty_load(loads);
      #(delay_ns);
      rst_n = 1'b0;
      #(width_ns);
      rst_n = 1'b1;

      // A pulse between two falling clock edges is not seen by the port engine
      if (sweep_done && !core_reset_seen) begin
        abort_traffic();
        empty_since_core_reset = 0;
        core_reset_seen = 1'b1;
        sweep_done = 1'b0;
        since_release = 0;
      end

      // The reset may cut the EMPTY message
      status_must[2] = 1'b0;
      status_may[2] = 1'b1;
      wait_sweep();
      release_entry(status_probe, 1'b0, -1);
      wait_quiet();
    end
    check_status();
    $display("short core resets: %0d trials", 2 * SHORT_RESET_STEPS);
  endtask

  task automatic run_status();
    logic [31:0] value;
    int          take_slot;
    int          clear_slot;
    int          delays [4] = '{2, 5, 20, 150};

    // Identifier of release 1.5
    read_all_registers();
    register_read(ADDR_ID, value);
    if (value != 32'h5654_5802) begin
      fail($sformatf("ID reads 0x%08h, expected 0x56545802", value));
    end

    // One set for each zero-count result and none for a counted one, whatever the receiver does
    empty_step("weak track", status_weak, -1, READY_HIGH, 0);
    empty_step("low vertex", status_low, -1, READY_HIGH, 0);
    empty_step("one vertex", status_vertex, -1, READY_HIGH, 0);
    empty_step("weak track, ready one cycle after valid", status_weak, -1, READY_AFTER_VALID, 0);
    empty_step("weak track, stall in the next cycle", status_weak, -1, READY_DELAYED, 1);
    foreach (delays[i]) begin
      empty_step($sformatf("weak track, stall of %0d cycles", delays[i]), status_weak, -1, READY_DELAYED, delays[i]);
    end
    empty_step("low vertex, ready one cycle after valid", status_low, -1, READY_AFTER_VALID, 0);
    empty_step("one vertex, stall of 20 cycles", status_vertex, -1, READY_DELAYED, 20);

    // A later message with another flag carries no EMPTY
    empty_step("weak track, then a saturated bin", status_weak, status_saturated, READY_HIGH, 0);
    empty_step("saturated bin, then a weak track", status_saturated, status_weak, READY_HIGH, 0);

    // A second zero-count result while the first one's message crosses
    empty_step("two weak tracks", status_weak, status_weak, READY_HIGH, 0);
    empty_step("two weak tracks, each stalled 6 cycles", status_weak, status_low, READY_DELAYED, 6);
    empty_step("weak track, then one vertex", status_weak, status_vertex, READY_AFTER_VALID, 0);

    // Clear against take, aimed from the slot of the last take
    take_slot = 0;
    race_trial(RACE_SLOTS, take_slot);
    for (int round = 0; round < 8; round++) begin
      for (int aim = RACE_BEFORE; aim <= RACE_AFTER; aim++) begin
        case (aim)
          RACE_BEFORE: clear_slot = take_slot + 1;
          RACE_AT:     clear_slot = take_slot - 1;
          default:     clear_slot = take_slot - 3;
        endcase
        clear_slot = clear_slot < 0 ? 0 : clear_slot > RACE_SLOTS - 1 ? RACE_SLOTS - 1 : clear_slot;
        race_trial(clear_slot, take_slot);
      end
    end
    $display("clear against take: taken before the clear %0d, at its edge %0d, after it %0d, %s %0d",
             race_hits[RACE_BEFORE], race_hits[RACE_AT], race_hits[RACE_AFTER], "at the write's own edge",
             race_hits[RACE_UNSEEN]);
    if (race_hits[RACE_BEFORE] == 0 || race_hits[RACE_AT] == 0 || race_hits[RACE_AFTER] == 0) begin
      fail("clear against take: a case never occurred");
    end
    check_status();

    // Resets with EMPTY
    status_core_reset(CORE_RESET_SET, 0);
    status_core_reset(CORE_RESET_CLEARED, 0);
    status_core_reset(CORE_RESET_CLEARED, 0);
    for (int delay = 1; delay <= 7; delay += 2) begin
      status_core_reset(CORE_RESET_IN_FLIGHT, delay);
    end
    status_bus_reset(BUS_RESET_LANDED, 0);
    for (int delay = 2; delay <= 14; delay++) begin
      status_bus_reset(BUS_RESET_IN_FLIGHT, delay);
    end
    status_bus_reset(BUS_RESET_ACROSS, 0);
    check_status();

    // Short core resets against a message, with a programmed set
    short_core_resets();
    $display("EMPTY: %0d steps, %0d zero-count results", empty_steps, empty_results);
  endtask

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=<case> given");
      $finish;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0001_0003);
    for (int i = 0; i < 8; i++) begin
      void'(random_value());
    end

    if (test_name == "status") begin
      build_status();
    end else begin
      load_case(test_name, case_first, case_count);
    end
    if (test_name == "edges") begin
      build_directed();
    end
    cycle_limit = 50000 + 4 * track_total + 1500 * event_total;
    if (test_name == "workload") begin
      cycle_limit = 2 * cycle_limit;
    end
    if (test_name == "status") begin
      cycle_limit = cycle_limit + 2 * SHORT_RESET_STEPS * 400;
    end
    if (test_name == "stalls") begin
      receiver = READY_AFTER_VALID;
    end
    #1;
    power_up();

    if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "stalls") begin
      run_stalls();
    end else if (test_name == "resets") begin
      run_resets();
    end else if (test_name == "registers") begin
      run_registers();
    end else if (test_name == "edges") begin
      limit_latency = 1'b1;
      run_case(1'b1, 1'b0);
      play_events(directed_first, directed_count, 1'b0, 1'b0, -1);
      check_status();
      check_result_edges();
    end else if (test_name == "latency") begin
      report_latency = 1'b1;
      print_latency = 1'b1;
      limit_latency = 1'b1;
      run_case(1'b0, 1'b0);
    end else if (test_name == "status") begin
      run_status();
    end else if (test_name == "fast" || test_name == "random") begin
      run_case(1'b0, test_name == "random");
    end else begin
      fatal($sformatf("unknown test '%s'", test_name));
    end

    // Any result after the last event is one too many
    wait_cycles(TAIL_CYCLES);
    if (outstanding_count != 0) begin
      fail($sformatf("%0d results missing at the end", outstanding_count));
    end

    $display("%0d tracks, %0d results, %0d events cut by rst_n, %0d stall cycles, at most %0d tracks in one stall",
             tracks_sent, results_received, entries_aborted, stall_cycles, stall_run_most);
    if (report_latency) begin
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (report_interval) begin
      $display("FIGURE event_cycles %0d", interval_max);
    end
    if (test_name == "workload") begin
      $display("FIGURE traffic_start_ns %0d", int'(traffic_start_ns));
      $display("FIGURE traffic_end_ns %0d", int'(traffic_end_ns));
    end
    $display("FIGURE cycles %0d", cycle);
    if (limit_latency && latency_max > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles (event %0d, %0d tracks) above %0d", latency_max, latency_max_entry,
                     event_length[play_event[latency_max_entry]], LATENCY_LIMIT));
    end
    if (limit_interval && interval_max > LATENCY_LIMIT) begin
      fail($sformatf("%0d cycles between the first tracks of two events, above %0d", interval_max, LATENCY_LIMIT));
    end
    if (tracks_sent == 0 || results_received == 0) begin
      fail("no traffic");
    end
    if (!run_over) begin
      run_over = 1'b1;
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
      end
      $finish;
    end
  end

endmodule
