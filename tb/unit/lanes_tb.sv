`timescale 1ps / 1ps

module lanes_tb;

  parameter int HOLD_LIMIT = 5;
  parameter int RELEASE_LEVEL = 6;

  localparam int CORE_PERIOD = 7142;
  localparam int LANE_PERIOD = 8012;
  localparam int SYMBOL_WORDS = 127;
  localparam int WINDOW_WORDS = 2032;
  localparam int LOCK_BOUND = 2 * SYMBOL_WORDS;

  // clocks
  logic       core_clk = 1'b0;
  logic [3:0] lane_clk;
  int         lane_phase [4];

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  for (genvar k = 0; k < 4; k++) begin : g_clock
    logic clock;
    int   applied;

    // a phase change stretches one low phase
    initial begin
      clock = 1'b0;
      applied = 0;
      forever begin
        #(LANE_PERIOD / 2);
        clock = 1'b1;
        #(LANE_PERIOD / 2);
        clock = 1'b0;
        if (lane_phase[k] != applied) begin
          #((lane_phase[k] - applied + LANE_PERIOD) % LANE_PERIOD);
          applied = lane_phase[k];
        end
      end
    end

    assign lane_clk[k] = clock;
  end

  // resets and controls
  logic       core_rst_n;
  logic [3:0] lane_rst_n;
  logic       acquire;
  logic       restart;

  // lane sources
  int     skew [4];
  int     extra_gap_total [4];
  int     drop_marker_word [4];
  int     gap_rate;
  int     gap_seed;
  bit     source_enable;
  longint start_time;
  int     start_word;

  logic [33:0] lane_word [4];
  int          next_word [4];
  longint      capture_time [4][1024];

  function automatic int gap_before(int n);
    int hash;
    hash = (n * 1103515245 + gap_seed * 12345) ^ (n >>> 3);
    hash = hash ^ (hash >>> 13);
    if ((hash & 32'h7fffffff) % 1000 < gap_rate) begin
      return 1 + ((hash >>> 20) & 1);
    end
    return 0;
  endfunction

  function automatic logic [33:0] make_word(int k, int n);
    logic marker;
    marker = (n % SYMBOL_WORDS == 0) && (n != drop_marker_word[k]);
    return {1'b1, marker, 2'(k), 30'(n)};
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_source
    bit running;
    int skew_left;
    int gap_count;
    int extra_taken;
    logic [33:0] word;

    assign lane_word[k] = word;

    always @(posedge lane_clk[k]) begin
      if (!source_enable) begin
        running = 1'b0;
        word <= 34'd0;
      end else if (!running) begin
        word <= 34'd0;
        if ($time >= start_time) begin
          running = 1'b1;
          skew_left = skew[k];
          gap_count = 0;
          extra_taken = extra_gap_total[k];
          next_word[k] = start_word;
        end
      end else if (skew_left > 0) begin
        skew_left = skew_left - 1;
        word <= 34'd0;
      end else if (extra_taken < extra_gap_total[k]) begin
        extra_taken = extra_taken + 1;
        word <= 34'd0;
      end else if (gap_count < gap_before(next_word[k])) begin
        gap_count = gap_count + 1;
        word <= 34'd0;
      end else begin
        gap_count = 0;
        word <= make_word(k, next_word[k]);
        capture_time[k][next_word[k] % 1024] = $time + LANE_PERIOD;
        next_word[k] = next_word[k] + 1;
      end
    end
  end

  // overwrite counters, filled per lane below
  int     overwrite_locked [4] = '{0, 0, 0, 0};
  int     overwrite_search [4] = '{0, 0, 0, 0};
  longint overwrite_time [4] = '{0, 0, 0, 0};

  // design under test
  logic         core_rst_sync_n;
  logic [3:0]   lane_write_rst_n;
  logic [3:0]   lane_capture_enable;
  logic [3:0]   core_view_sync_n;
  logic [3:0]   core_lane_rst_n;
  logic [15:0]  write_gray_sync;
  logic [135:0] head_word;
  logic [11:0]  read_index;
  logic         word_valid;
  logic [127:0] word_data;
  logic [6:0]   word_index;
  logic [3:0]   symbol_index;
  logic         abandon;
  logic         locked;
  logic         overrun;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_sync_n)
  );

  for (genvar k = 0; k < 4; k++) begin : g_lane
    reset_sync u_write_reset (
      .clk       (lane_clk[k]),
      .rst_in_n  (core_rst_n),
      .test_mode (1'b0),
      .rst_out_n (lane_write_rst_n[k])
    );

    sync_bit u_capture_sync (
      .clk      (lane_clk[k]),
      .rst_n    (lane_write_rst_n[k]),
      .data_in  (lane_rst_n[k]),
      .data_out (lane_capture_enable[k])
    );

    sync_bit u_core_view_sync (
      .clk      (core_clk),
      .rst_n    (core_rst_sync_n),
      .data_in  (lane_rst_n[k]),
      .data_out (core_view_sync_n[k])
    );

    logic [3:0] view_release;

    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        view_release <= 4'd0;
      end else begin
        view_release <= {view_release[2:0], core_view_sync_n[k]};
      end
    end

    assign core_lane_rst_n[k] = core_view_sync_n[k] & (&view_release);

    lane_rx u_lane_rx (
      .lane_clk        (lane_clk[k]),
      .write_rst_n     (lane_write_rst_n[k]),
      .capture_enable  (lane_capture_enable[k]),
      .lane_word       (lane_word[k]),
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_sync_n),
      .write_gray_sync (write_gray_sync[4*k +: 4]),
      .read_index      (read_index[3*k +: 3]),
      .head_word       (head_word[34*k +: 34])
    );

    // overwrite of an unread entry, seen from both pointers
    logic [3:0] write_binary;
    logic [3:0] fill;

    assign write_binary = u_lane_rx.write_binary;
    assign fill = write_binary - u_align.read_pointer[k];

    always @(posedge lane_clk[k]) begin
      if (u_lane_rx.capture_valid && fill >= 4'd8) begin
        overwrite_time[k] = $time;
        if (locked) begin
          overwrite_locked[k] = overwrite_locked[k] + 1;
        end else begin
          overwrite_search[k] = overwrite_search[k] + 1;
        end
      end
    end
  end

  lane_align #(
    .HOLD_LIMIT    (HOLD_LIMIT),
    .RELEASE_LEVEL (RELEASE_LEVEL)
  ) u_align (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .write_gray_sync (write_gray_sync),
    .head_word       (head_word),
    .lane_reset      (~core_lane_rst_n),
    .acquire         (acquire),
    .restart         (restart),
    .read_index      (read_index),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_index      (word_index),
    .symbol_index    (symbol_index),
    .abandon         (abandon),
    .locked          (locked),
    .overrun         (overrun)
  );

  // scoreboard
  int     errors = 0;
  bit     fresh;
  bit     window_open;
  int     last_word;
  int     window_start;
  int     lock_count = 0;
  int     lock_word;
  int     windows_done = 0;
  int     words_popped = 0;
  int     overrun_count = 0;
  int     abandon_count = 0;
  int     lost_samples = 0;
  int     occupancy_peak = 0;
  int     occupancy_peak_all;
  int     hold_run [4] = '{0, 0, 0, 0};
  int     hold_peak = 0;
  longint latency_peak = 0;
  longint spread_peak = 0;
  bit     acquire_seen;
  bit     latency_enable = 1'b1;
  longint lane_reset_time [4] = '{0, 0, 0, 0};
  longint view_reset_time [4] = '{0, 0, 0, 0};

  // the core samples a lane reset, so its view asserts up to three core edges after the port
  for (genvar k = 0; k < 4; k++) begin : g_view
    always @(negedge core_lane_rst_n[k]) begin
      if (core_rst_sync_n && lane_reset_time[k] != 0) begin
        view_reset_time[k] = $time;
        if ($time - lane_reset_time[k] > 3 * CORE_PERIOD) begin
          fail($sformatf("lane %0d: core view of the lane reset asserted %0d ps after the port", k,
                         $time - lane_reset_time[k]));
        end
      end
    end
  end
  longint overrun_time = -1000000;
  longint overwrite_checked [4] = '{0, 0, 0, 0};

  task automatic fail(string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR %0t %s", $time, message);
    end
  endtask

  always @(posedge core_clk) begin
    if (core_rst_sync_n) begin

      // aligned words
      if (word_valid) begin
        int     n;
        longint latest;
        longint earliest;
        n = int'(word_data[29:0]);
        for (int k = 0; k < 4; k++) begin
          if (word_data[32*k+30 +: 2] != 2'(k) || int'(word_data[32*k +: 30]) != n) begin
            fail($sformatf("lane %0d holds word %0d of lane %0d, lane 0 holds %0d",
                           k, word_data[32*k +: 30], word_data[32*k+30 +: 2], n));
          end
        end
        if (!acquire_seen) begin
          fail("word popped while acquire was low");
        end
        if (fresh) begin
          if (word_index != 7'd0 || symbol_index != 4'd0 || n % SYMBOL_WORDS != 0) begin
            fail($sformatf("window starts at word %0d (index %0d, symbol %0d)", n, word_index, symbol_index));
          end
          window_start = n;
          lock_word = n;
          lock_count = lock_count + 1;
          fresh = 1'b0;
        end else begin
          if (n != last_word + 1) begin
            fail($sformatf("word %0d follows word %0d", n, last_word));
            lost_samples = lost_samples + 1;
          end
          if (int'(word_index) != (n - window_start) % SYMBOL_WORDS ||
              int'(symbol_index) != ((n - window_start) / SYMBOL_WORDS) % 16) begin
            fail($sformatf("word %0d has index %0d symbol %0d", n, word_index, symbol_index));
          end
        end
        window_open = ((n - window_start) % WINDOW_WORDS) != WINDOW_WORDS - 1;
        if (!window_open) begin
          windows_done = windows_done + 1;
        end
        last_word = n;
        words_popped = words_popped + 1;

        // pin to aligned word, from the capture edge of the latest lane
        latest = 0;
        earliest = 64'h7fffffffffffffff;
        for (int k = 0; k < 4; k++) begin
          if (capture_time[k][n % 1024] > latest) begin
            latest = capture_time[k][n % 1024];
          end
          if (capture_time[k][n % 1024] < earliest) begin
            earliest = capture_time[k][n % 1024];
          end
        end
        if (latency_enable && $time - CORE_PERIOD - latest > latency_peak) begin
          latency_peak = $time - CORE_PERIOD - latest;
        end
        if (latest - earliest > spread_peak) begin
          spread_peak = latest - earliest;
        end
      end

      // no word written before a lane reset is read once the core's view of it has asserted
      for (int k = 0; k < 4; k++) begin
        if (u_align.word_pop || u_align.discard[k]) begin
          int popped;
          popped = int'(head_word[34*k +: 30]);
          if (lane_reset_time[k] != 0 && view_reset_time[k] >= lane_reset_time[k]
              && capture_time[k][popped % 1024] < lane_reset_time[k]) begin
            fail($sformatf("lane %0d: word %0d from before the lane reset popped", k, popped));
          end
        end
      end

      // window events
      if (abandon) begin
        abandon_count = abandon_count + 1;
        if (!window_open) begin
          fail("abandon without an open window");
        end
      end else if (!locked && window_open && !fresh) begin
        fail("lock lost without abandon");
      end
      if (!locked) begin
        fresh = 1'b1;
        window_open = 1'b0;
      end
      if (overrun) begin
        overrun_count = overrun_count + 1;
        overrun_time = $time;
      end

      // an overwrite belongs to an overrun reported at most 3 cycles later
      for (int k = 0; k < 4; k++) begin
        if (overwrite_time[k] > overwrite_checked[k]) begin
          if (overrun_time >= overwrite_time[k] - 40 * CORE_PERIOD) begin
            overwrite_checked[k] = overwrite_time[k];
          end else if ($time > overwrite_time[k] + 3 * CORE_PERIOD) begin
            fail($sformatf("lane %0d: entry overwritten with no overrun", k));
            overwrite_checked[k] = overwrite_time[k];
          end
        end
      end
      acquire_seen = acquire;

      // occupancy, and the time a marker is held
      for (int k = 0; k < 4; k++) begin
        if (locked && int'(u_align.occupancy[k]) > occupancy_peak) begin
          occupancy_peak = int'(u_align.occupancy[k]);
        end
        if (int'(u_align.occupancy[k]) > occupancy_peak_all) begin
          occupancy_peak_all = int'(u_align.occupancy[k]);
        end
        if (!locked && u_align.held[k]) begin
          hold_run[k] = hold_run[k] + 1;
          if (hold_run[k] > hold_peak) begin
            hold_peak = hold_run[k];
          end
        end else begin
          hold_run[k] = 0;
        end
      end
    end else begin
      fresh = 1'b1;
      window_open = 1'b0;
    end
  end

  // common tasks
  function automatic int latest_word();
    int lowest;
    lowest = next_word[0];
    for (int k = 1; k < 4; k++) begin
      if (next_word[k] < lowest) begin
        lowest = next_word[k];
      end
    end
    return lowest;
  endfunction

  task automatic wait_words(int count);
    repeat (count) @(posedge lane_clk[0]);
  endtask

  // waits for the next lock and checks that it came within two symbols
  task automatic expect_lock(int event_word, string label, output int delay);
    int locks_before;
    int cycles;
    locks_before = lock_count;
    cycles = 0;
    while (lock_count == locks_before && cycles < 600 * LANE_PERIOD / CORE_PERIOD) begin
      @(posedge core_clk);
      cycles = cycles + 1;
    end
    if (lock_count == locks_before) begin
      fail($sformatf("%s: no lock", label));
      delay = -1;
    end else begin
      delay = lock_word - event_word;
      if (delay > LOCK_BOUND) begin
        fail($sformatf("%s: lock at word %0d, %0d words after the event", label, lock_word, delay));
      end
    end
  endtask

  // core reset, lane set-up, start of traffic from word first
  task automatic start(int skew0, int skew1, int skew2, int skew3,
                       int phase1, int phase2, int phase3, int first, int rate);
    source_enable = 1'b0;
    acquire = 1'b0;
    core_rst_n = 1'b0;
    skew[0] = skew0;
    skew[1] = skew1;
    skew[2] = skew2;
    skew[3] = skew3;
    lane_phase[1] = phase1;
    lane_phase[2] = phase2;
    lane_phase[3] = phase3;
    for (int k = 0; k < 4; k++) begin
      drop_marker_word[k] = -1;
    end
    gap_rate = rate;
    start_word = first;
    repeat (4) @(posedge lane_clk[0]);
    core_rst_n = 1'b1;
    repeat (6) @(posedge lane_clk[0]);
    acquire = 1'b1;

    // lane 0 starts 2 ps after this point, lane k its phase and skew later
    #(LANE_PERIOD - 2);
    start_time = $time;
    source_enable = 1'b1;
  endtask

  int lock_delay_peak = 0;

  task automatic note_lock(int delay);
    if (delay > lock_delay_peak) begin
      lock_delay_peak = delay;
    end
  endtask

  // tests
  task automatic test_traffic();
    int delay;
    for (int run = 0; run < 4; run++) begin
      int skews [4];
      int phases [4];
      int first;
      int before_errors;
      before_errors = errors;
      for (int k = 0; k < 4; k++) begin
        skews[k] = $urandom_range(0, 3);
        phases[k] = $urandom_range(0, LANE_PERIOD - 1);
      end
      skews[$urandom_range(0, 3)] = 0;
      first = $urandom_range(0, 3 * SYMBOL_WORDS);
      start(skews[0], skews[1], skews[2], skews[3], phases[1], phases[2], phases[3], first, 30);
      expect_lock(first, "traffic", delay);
      note_lock(delay);
      wait_words(WINDOW_WORDS + 300);
      $display("traffic run %0d skews %0d %0d %0d %0d: lock after %0d words, %0d windows, errors %0d",
               run, skews[0], skews[1], skews[2], skews[3], delay, windows_done, errors - before_errors);
    end
  endtask

  task automatic test_phases();
    int delay;
    int step_peak;
    string line;
    line = "";
    for (int step = 0; step < 16; step++) begin
      start(0, 1, 2, 3, $urandom_range(0, LANE_PERIOD - 1), $urandom_range(0, LANE_PERIOD - 1),
            step * LANE_PERIOD / 16 + LANE_PERIOD / 32, $urandom_range(0, 126), 0);
      expect_lock(start_word, "phases", delay);
      note_lock(delay);
      step_peak = 0;
      repeat (SYMBOL_WORDS * 3 * LANE_PERIOD / CORE_PERIOD) begin
        @(posedge core_clk);
        for (int k = 0; k < 4; k++) begin
          if (locked && int'(u_align.occupancy[k]) > step_peak) begin
            step_peak = int'(u_align.occupancy[k]);
          end
        end
      end
      line = {line, $sformatf(" %0d", step_peak)};
    end
    $display("phases: lane 3 lag 3 to 4 words in 16 steps, peak occupancy per step:%s", line);
  endtask

  task automatic test_overrun();
    int delay;
    int before_overrun;
    int before_abandon;
    for (int gap = 1; gap <= 3; gap++) begin
      start(0, 1, 2, 3, $urandom_range(0, LANE_PERIOD - 1), $urandom_range(0, LANE_PERIOD - 1),
            LANE_PERIOD - 600, 0, 0);
      expect_lock(0, "overrun set-up", delay);
      wait_words(40);
      before_overrun = overrun_count;
      before_abandon = abandon_count;
      extra_gap_total[3] = extra_gap_total[3] + gap;
      wait_words(60);
      $display("overrun: gap of %0d words on the latest lane, %0d overrun pulses, %0d abandons, lock %0d",
               gap, overrun_count - before_overrun, abandon_count - before_abandon, locked);
      if (gap >= 2 && overrun_count - before_overrun != 1) begin
        fail($sformatf("gap of %0d words: %0d overrun pulses", gap, overrun_count - before_overrun));
      end
      if (gap == 1 && overrun_count != before_overrun) begin
        fail("gap of one word: false overrun");
      end
      if (overrun_count - before_overrun != abandon_count - before_abandon) begin
        fail("overrun without abandon");
      end

      // the others skip as many words, which restores the skew
      for (int k = 0; k < 3; k++) begin
        extra_gap_total[k] = extra_gap_total[k] + gap;
      end
      wait_words(8);
      if (!locked) begin
        expect_lock(latest_word(), "after overrun", delay);
      end
      wait_words(SYMBOL_WORDS);
      if (gap >= 2 && overrun_count - before_overrun != 1) begin
        fail("overrun repeated after the skew was restored");
      end
    end
  endtask

  task automatic test_lane_reset();
    int delay;
    int lane;
    int before_overrun;
    int before_abandon;
    logic [3:0] pointer;
    logic [3:0] held_pointer;
    start(0, 1, 2, 3, $urandom_range(0, LANE_PERIOD - 1), $urandom_range(0, LANE_PERIOD - 1),
          $urandom_range(0, LANE_PERIOD - 1), 0, 30);
    expect_lock(0, "lane reset set-up", delay);
    for (int value = 0; value < 16; value++) begin
      lane = value % 4;
      wait_words(30);
      before_overrun = overrun_count;
      before_abandon = abandon_count;
      do begin
        @(posedge lane_clk[lane]);
        pointer = write_pointer_of(lane);
      end while (pointer != 4'(value));
      #($urandom_range(100, LANE_PERIOD - 100));
      pointer = write_pointer_of(lane);
      lane_rst_n[lane] = 1'b0;
      lane_reset_time[lane] = $time;
      // the capture samples the reset, so up to four more words are written after the assertion
      repeat (5) @(posedge lane_clk[lane]);
      held_pointer = write_pointer_of(lane);
      if (4'(held_pointer - pointer) > 4'd4) begin
        fail($sformatf("lane reset wrote %0d words after its assertion", 4'(held_pointer - pointer)));
      end
      pointer = held_pointer;
      repeat ($urandom_range(0, 2)) @(posedge lane_clk[lane]);
      held_pointer = write_pointer_of(lane);
      #($urandom_range(100, LANE_PERIOD - 100));
      lane_rst_n[lane] = 1'b1;
      if (held_pointer != pointer) begin
        fail($sformatf("lane reset moved the write pointer from %0d to %0d while held", pointer, held_pointer));
      end
      expect_lock(latest_word(), $sformatf("lane %0d reset at pointer %0d", lane, value), delay);
      note_lock(delay);
      if (overrun_count != before_overrun) begin
        fail($sformatf("lane %0d reset at pointer %0d: false overrun", lane, value));
      end
      if (abandon_count != before_abandon + 1) begin
        fail($sformatf("lane %0d reset at pointer %0d: %0d abandons", lane, value, abandon_count - before_abandon));
      end
    end
    $display("lane reset: 16 pointer values done, errors %0d", errors);
  endtask

  function automatic logic [3:0] write_pointer_of(int lane);
    case (lane)
      0: return g_lane[0].write_binary;
      1: return g_lane[1].write_binary;
      2: return g_lane[2].write_binary;
      default: return g_lane[3].write_binary;
    endcase
  endfunction

  task automatic test_search();
    int delay;
    int event_word;
    int lane;
    int marker;
    for (int position = 0; position < SYMBOL_WORDS; position++) begin
      if (position % 16 == 0) begin
        start(0, $urandom_range(0, 3), $urandom_range(0, 3), 3, $urandom_range(0, LANE_PERIOD - 1),
              $urandom_range(0, LANE_PERIOD - 1), $urandom_range(0, LANE_PERIOD - 1), 0, 30);
        expect_lock(0, "search set-up", delay);
      end
      do begin
        @(posedge core_clk);
      end while (!(word_valid && int'(word_index) == position));
      #1;
      restart = 1'b1;
      event_word = latest_word();
      @(posedge core_clk);
      #1;
      restart = 1'b0;

      // every other restart also loses the next marker on one lane
      if (position % 2 == 1) begin
        lane = (position / 2) % 4;
        marker = ((next_word[lane] + SYMBOL_WORDS - 1) / SYMBOL_WORDS) * SYMBOL_WORDS;
        drop_marker_word[lane] = marker;
      end
      expect_lock(event_word, $sformatf("restart at word %0d", position), delay);
      note_lock(delay);
      for (int k = 0; k < 4; k++) begin
        drop_marker_word[k] = -1;
      end
    end
    $display("search: restarted at all %0d word positions, errors %0d", SYMBOL_WORDS, errors);
  endtask

  task automatic test_marker();
    int delay;
    int marker;
    int before_abandon;
    start(0, 1, 2, 3, $urandom_range(0, LANE_PERIOD - 1), $urandom_range(0, LANE_PERIOD - 1),
          $urandom_range(0, LANE_PERIOD - 1), 0, 30);
    expect_lock(0, "marker set-up", delay);
    for (int lane = 0; lane < 4; lane++) begin
      wait_words(40);
      before_abandon = abandon_count;
      marker = ((next_word[lane] + SYMBOL_WORDS) / SYMBOL_WORDS) * SYMBOL_WORDS;
      drop_marker_word[lane] = marker;
      while (latest_word() <= marker) begin
        @(posedge core_clk);
      end
      expect_lock(marker, $sformatf("lane %0d without marker", lane), delay);
      note_lock(delay);
      if (lock_word != marker + SYMBOL_WORDS) begin
        fail($sformatf("lane %0d without marker: relock at word %0d", lane, lock_word));
      end
      if (abandon_count != before_abandon + 1) begin
        fail("missing marker: no abandon");
      end
      drop_marker_word[lane] = -1;
    end
    $display("marker: one lane without a marker, each lane in turn, errors %0d", errors);
  endtask

  task automatic test_acquire();
    int delay;
    int before_popped;
    int drained_peak;
    start(0, 1, 2, 3, $urandom_range(0, LANE_PERIOD - 1), $urandom_range(0, LANE_PERIOD - 1),
          $urandom_range(0, LANE_PERIOD - 1), 0, 30);
    expect_lock(0, "acquire set-up", delay);
    wait_words(60);
    acquire = 1'b0;
    @(posedge core_clk);
    @(posedge core_clk);
    before_popped = words_popped;
    wait_words(SYMBOL_WORDS);
    drained_peak = 0;
    repeat (2 * SYMBOL_WORDS * LANE_PERIOD / CORE_PERIOD) begin
      @(posedge core_clk);
      for (int k = 0; k < 4; k++) begin
        if (int'(u_align.occupancy[k]) > drained_peak) begin
          drained_peak = int'(u_align.occupancy[k]);
        end
      end
    end
    if (words_popped != before_popped || locked) begin
      fail("words popped while acquire was low");
    end
    if (drained_peak > 1) begin
      fail($sformatf("occupancy %0d while acquire was low", drained_peak));
    end
    acquire = 1'b1;
    expect_lock(latest_word(), "acquire", delay);
    note_lock(delay);
    $display("acquire: low for 3 symbols, occupancy at most %0d after one symbol, errors %0d", drained_peak, errors);
  endtask

  // main
  string test_name;
  int    seed;

  initial begin
    fresh = 1'b1;
    window_open = 1'b0;
    core_rst_n = 1'b0;
    lane_rst_n = 4'hf;
    acquire = 1'b0;
    restart = 1'b0;
    source_enable = 1'b0;
    start_time = 0;
    gap_seed = 1;
    for (int k = 0; k < 4; k++) begin
      lane_phase[k] = 0;
      extra_gap_total[k] = 0;
      drop_marker_word[k] = -1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    gap_seed = seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end

    if (test_name == "all" || test_name == "traffic") begin
      test_traffic();
    end
    if (test_name == "all" || test_name == "phases") begin
      test_phases();
    end
    if (test_name == "all" || test_name == "lane_reset") begin
      test_lane_reset();
    end
    // a restart in the cycle of the markers delays them on purpose
    if (test_name == "all" || test_name == "search") begin
      latency_enable = 1'b0;
      test_search();
      wait_words(SYMBOL_WORDS);
      latency_enable = 1'b1;
    end
    if (test_name == "all" || test_name == "marker") begin
      test_marker();
    end
    if (test_name == "all" || test_name == "acquire") begin
      test_acquire();
    end

    $display("FIGURE occupancy_peak %0d", occupancy_peak);
    $display("FIGURE latency_cycles %0.2f", real'(latency_peak) / CORE_PERIOD);
    $display("FIGURE skew_removed_ns %0.2f", real'(spread_peak) / 1000.0);

    if (test_name == "all" || test_name == "overrun") begin
      test_overrun();
      for (int k = 0; k < 4; k++) begin
        $display("overrun: lane %0d, %0d entries overwritten while locked, %0d while searching",
                 k, overwrite_locked[k], overwrite_search[k]);
      end
    end

    $display("FIGURE lock_delay_words %0d", lock_delay_peak);
    $display("FIGURE hold_cycles %0d", hold_peak);
    $display("FIGURE lost_samples %0d", lost_samples);
    $display("FIGURE windows %0d", windows_done);
    if (errors == 0) begin
      $display("PASS lanes_tb %s", test_name);
    end else begin
      $display("FAIL lanes_tb %s, %0d errors", test_name, errors);
      $fatal(1, "lanes_tb failed");
    end
    $finish;
  end

endmodule
