`timescale 1ns / 1ps

module beamformer_tb;

  localparam int MAX_WINDOWS = 64;
  localparam int MAX_STARTS = 256;
  localparam int WORDS = 127;
  localparam int SYMBOLS = 16;
  localparam int SNAPSHOT_WORD = 112;
  localparam int WEIGHTS_LATEST = 160;
  localparam int READ_GAP_LIMIT = 64;
  localparam int DRAIN_LIMIT = 5000;

  typedef enum int {
    DONE_FIRST,
    WEIGHTS_FIRST,
    ABANDON_AFTER_WEIGHTS,
    ABANDON_BEFORE_WEIGHTS,
    ABANDON_AFTER_LAST_WORD,
    ABANDON_EARLY,
    RESET_AFTER_SNAPSHOT
  } scenario_t;

  // gaps for DONE_FIRST beyond a plain cycle count
  localparam int GAP_RANDOM = -1;
  localparam int GAP_LONGEST = -2;

  // stray weights before the last snapshot
  localparam int STRAY_NONE = 0;
  localparam int STRAY_ANY = 1;
  localparam int STRAY_LAST_SNAPSHOT = 2;

  // weights of ABANDON_AFTER_LAST_WORD
  localparam int WEIGHTS_BEFORE_LAST_WORD = 0;
  localparam int WEIGHTS_AROUND_ABANDON = 1;
  localparam int WEIGHTS_AFTER_DONE = 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         word_valid = 1'b0;
  logic [6:0]   word_index = '0;
  logic [3:0]   symbol_index = '0;
  logic         abandon = 1'b0;
  logic         window_done = 1'b0;
  logic         done_half = 1'b0;
  logic [127:0] weights = '0;
  logic         weights_valid = 1'b0;
  logic [4:0]   shift = '0;
  logic         acc_read;
  logic [6:0]   acc_address;
  logic         acc_grant;
  logic [255:0] acc_data;
  logic         acc_data_valid;
  logic         out_valid;
  logic         out_half;
  logic [6:0]   out_index;
  logic [55:0]  out_data;

  always #3.571 clk = ~clk;

  beamformer u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .word_valid     (word_valid),
    .word_index     (word_index),
    .symbol_index   (symbol_index),
    .abandon        (abandon),
    .window_done    (window_done),
    .done_half      (done_half),
    .weights        (weights),
    .weights_valid  (weights_valid),
    .shift          (shift),
    .acc_read       (acc_read),
    .acc_address    (acc_address),
    .acc_grant      (acc_grant),
    .acc_data       (acc_data),
    .acc_data_valid (acc_data_valid),
    .out_valid      (out_valid),
    .out_half       (out_half),
    .out_index      (out_index),
    .out_data       (out_data)
  );

  // vectors
  logic [255:0] acc_vectors [MAX_WINDOWS*WORDS];
  logic [55:0]  y_vectors [MAX_WINDOWS*WORDS];
  logic [127:0] weight_vectors [MAX_WINDOWS];
  logic [4:0]   shift_vectors [MAX_WINDOWS];
  logic [7:0]   count_vector [1];
  string        cases;
  string        grant_mode;
  int           seed;
  int           windows;

  int errors = 0;

  function automatic void report(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %t: %s", $realtime, message);
    end
  endfunction

  // accumulator port A
  // In the spare mode the port is free in the cycles without an aligned word, as it is for
  // the accumulator's read-add-write.
  logic   port_free;
  logic   random_free = 1'b0;
  int     grant_kind = 0;
  longint cycle = 0;
  longint grant_cycle_last = -10;

  always @(posedge clk) begin
    random_free <= ($urandom_range(0, 2) == 0);
  end

  always_comb begin
    case (grant_kind)
      1:       port_free = 1'b1;
      2:       port_free = random_free;
      default: port_free = ~word_valid;
    endcase
  end

  assign acc_grant = acc_read & port_free;

  // windows started by the rule, in order
  int   started = 0;
  int   allowed_reads = 0;
  int   started_vector [MAX_STARTS];
  logic started_half [MAX_STARTS];

  // reads
  int         reads = 0;
  int         read_gap = 0;
  logic [6:0] read_address [2];
  int         read_window [2];
  logic [1:0] read_valid = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (acc_grant) begin
      if (cycle - grant_cycle_last < 4) begin
        report($sformatf("reads %0d cycles apart", cycle - grant_cycle_last));
      end
      if (reads >= allowed_reads) begin
        report($sformatf("read of word %0d with no window started", acc_address));
      end else if (acc_address != 7'(reads % WORDS)) begin
        report($sformatf("window %0d: read of word %0d, expected %0d", reads / WORDS, acc_address,
                         reads % WORDS));
      end
      grant_cycle_last <= cycle;
      reads <= reads + 1;
    end

    // a started window must keep reading
    if (reads < allowed_reads && !acc_grant) begin
      read_gap <= read_gap + 1;
      if (read_gap == READ_GAP_LIMIT) begin
        report($sformatf("window %0d (vectors %0d): no read for %0d cycles at word %0d",
                         reads / WORDS, started_vector[reads / WORDS], READ_GAP_LIMIT, reads % WORDS));
      end
    end else begin
      read_gap <= 0;
    end

    read_address[0] <= acc_address;
    read_address[1] <= read_address[0];
    read_window[0]  <= reads / WORDS;
    read_window[1]  <= read_window[0];
    read_valid      <= {read_valid[0], acc_grant};
  end

  // data is good for one cycle only
  always_comb begin
    if (read_valid[1] && read_window[1] < started) begin
      acc_data = acc_vectors[started_vector[read_window[1]]*WORDS + int'(read_address[1])];
    end else begin
      acc_data = {8{32'hDEADBEEF}};
    end
    acc_data_valid = read_valid[1];
  end

  // output check
  int words_out = 0;

  always @(posedge clk) begin
    if (out_valid) begin
      automatic int window = words_out / WORDS;
      automatic int index = words_out % WORDS;
      if (window >= started) begin
        report($sformatf("output word %0d (half %0d) with no window started", out_index, out_half));
      end else begin
        if (out_index != 7'(index)) begin
          report($sformatf("window %0d: index %0d, expected %0d", window, out_index, index));
        end
        if (out_half !== started_half[window]) begin
          report($sformatf("window %0d: half %0d, expected %0d", window, out_half, started_half[window]));
        end
        if (out_data !== y_vectors[started_vector[window]*WORDS + index]) begin
          report($sformatf("window %0d (vectors %0d) word %0d: %014h, expected %014h", window,
                           started_vector[window], index, out_data,
                           y_vectors[started_vector[window]*WORDS + index]));
        end
      end
      words_out <= words_out + 1;
    end
  end

  // aligned word stream
  // Words come at the lane rate (7.142 ns core against 8.012 ns lanes) unless the stream is
  // idle after an abandon. The tail of symbol 15 after the last snapshot is driven by
  // run_window itself.
  int stream_symbol = 0;
  int stream_word = 0;
  int stream_idle = 0;
  int credit = 0;

  int        vector_next = 0;
  logic      half = 1'b0;
  logic [4:0] shift_expected = '0;
  int        abandoned = 0;
  int        strays = 0;
  int        resets = 0;
  int        weights_first = 0;
  int        done_first = 0;
  int        same_cycle = 0;

  function automatic logic [4:0] shift_decoy();
    return shift_expected ^ 5'($urandom_range(4, 31));
  endfunction

  // Inputs change 1 ns after the edge. Changed in the step of the edge, they would race the
  // gated clock of the weight registers.
  // Without word_valid the index often shows the last snapshot or the last word, which must not count.
  task automatic next_cycle();
    @(posedge clk);
    #1;
    word_valid    = 1'b0;
    symbol_index  = ($urandom_range(0, 1) == 0) ? 4'(SYMBOLS - 1) : 4'($urandom);
    case ($urandom_range(0, 3))
      0:       word_index = 7'(SNAPSHOT_WORD);
      1:       word_index = 7'(WORDS - 1);
      default: word_index = 7'($urandom);
    endcase
    abandon       = 1'b0;
    window_done   = 1'b0;
    done_half     = 1'($urandom);
    weights_valid = 1'b0;
    weights       = {$urandom, $urandom, $urandom, $urandom};
    shift         = shift_decoy();
  endtask

  task automatic drive_word(input int symbol, input int word);
    word_valid   = 1'b1;
    symbol_index = 4'(symbol);
    word_index   = 7'(word);
  endtask

  task automatic lose_lock();
    abandon       = 1'b1;
    stream_symbol = 0;
    stream_word   = 0;
    stream_idle   = $urandom_range(20, 300);
  endtask

  task automatic stray_weights();
    weights_valid = 1'b1;
    strays++;
  endtask

  // one word of the running stream, if the lane rate gives one this cycle
  task automatic stream_step(output bit delivered);
    delivered = 1'b0;
    if (stream_idle > 0) begin
      stream_idle--;
    end else if (credit + 7142 >= 8012) begin
      credit = credit + 7142 - 8012;
      drive_word(stream_symbol, stream_word);
      delivered = 1'b1;
      stream_word++;
      if (stream_word == WORDS) begin
        stream_word = 0;
        stream_symbol = (stream_symbol + 1) % SYMBOLS;
      end
    end else begin
      credit = credit + 7142;
    end
  endtask

  task automatic run_window(input scenario_t scenario, input int gap, input int stray);
    int  tail [SNAPSHOT_WORD+1:WORDS-1];
    int  time_now;
    int  natural_last;
    int  natural_done;
    int  pause;
    int  pause_word;
    int  settle;
    int  last_at;
    int  done_at = -1;
    int  weights_at = -1;
    int  abandon_at = -1;
    int  reset_end = -1;
    int  start_at = -1;
    int  end_at;
    int  room;
    int  vector = 0;
    bit  finishes;
    int  stray_at;
    int  early_at = -1;
    int  cycles = 0;
    bit  at_snapshot;
    bit  before_snapshot;
    bit  delivered;
    int  next_tail;
    bit  cut;

    // tail of symbol 15 at the lane rate, before any pause
    time_now = 0;
    for (int word = SNAPSHOT_WORD + 1; word < WORDS; word++) begin
      time_now += ($urandom_range(0, 8) == 0) ? 2 : 1;
      tail[word] = time_now;
    end
    natural_last = time_now;
    settle = $urandom_range(2, 6);
    natural_done = natural_last + settle;
    pause_word = $urandom_range(SNAPSHOT_WORD + 1, WORDS - 1);
    finishes = 1'b1;

    case (scenario)
      DONE_FIRST: begin
        pause = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 60) : 0;
        done_at = natural_done + pause;
        room = WEIGHTS_LATEST - done_at;
        if (gap == GAP_RANDOM) begin
          gap = $urandom_range(1, room);
        end else if (gap == GAP_LONGEST || gap > room) begin
          gap = room;
        end
        weights_at = done_at + gap;
      end
      WEIGHTS_FIRST: begin
        weights_at = $urandom_range(1, WEIGHTS_LATEST);
        done_at = (weights_at + gap > natural_done) ? weights_at + gap : natural_done;
        pause = done_at - natural_done;
        weights_at = done_at - gap;
      end
      ABANDON_AFTER_WEIGHTS: begin
        weights_at = $urandom_range(1, 120);
        pause = weights_at + $urandom_range(1, 40) - natural_last;
        if (pause < 0) begin
          pause = 0;
        end
        abandon_at = $urandom_range(weights_at + 1, natural_last + pause);
        finishes = 1'b0;
      end
      ABANDON_BEFORE_WEIGHTS: begin
        pause = ($urandom_range(0, 1) == 0) ? $urandom_range(1, 60) : 0;
        abandon_at = $urandom_range(1, natural_last + pause);
        weights_at = $urandom_range(abandon_at + 1, WEIGHTS_LATEST);
        finishes = 1'b0;
      end
      ABANDON_AFTER_LAST_WORD: begin
        pause = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 40) : 0;
        done_at = natural_done + pause;
        abandon_at = $urandom_range(natural_last + pause + 1, done_at);
        case (gap)
          WEIGHTS_BEFORE_LAST_WORD: weights_at = $urandom_range(1, natural_last + pause - 1);
          WEIGHTS_AROUND_ABANDON:   weights_at = $urandom_range(abandon_at, done_at);
          default:                  weights_at = $urandom_range(done_at + 1, WEIGHTS_LATEST);
        endcase
      end
      RESET_AFTER_SNAPSHOT: begin
        pause = ($urandom_range(0, 1) == 0) ? $urandom_range(1, 60) : 0;
        abandon_at = $urandom_range(1, natural_last + pause);
        reset_end = abandon_at + $urandom_range(1, 4);
        weights_at = $urandom_range(reset_end + 1, WEIGHTS_LATEST);
        finishes = 1'b0;
      end
      default: begin
        pause = 0;
        finishes = 1'b0;
      end
    endcase

    for (int word = pause_word; word < WORDS; word++) begin
      tail[word] += pause;
    end
    last_at = tail[WORDS-1];

    if (finishes) begin
      vector = vector_next;
      vector_next = (vector_next + 1) % windows;
      shift_expected = shift_vectors[vector];
      start_at = (weights_at > done_at) ? weights_at : done_at;
      if (weights_at < done_at) begin
        weights_first++;
      end else if (weights_at == done_at) begin
        same_cycle++;
      end else begin
        done_first++;
      end
    end

    // words up to the last snapshot
    stray_at = (stray == STRAY_ANY) ? $urandom_range(1, 1500) : -1;
    if (scenario == ABANDON_EARLY && $urandom_range(0, 1) == 0) begin
      early_at = $urandom_range(1, 1200);
    end
    forever begin
      next_cycle();
      cycles++;
      if (cycles == stray_at) begin
        stray_weights();
      end

      at_snapshot = (stream_symbol == SYMBOLS - 1 && stream_word == SNAPSHOT_WORD);
      if (scenario == ABANDON_EARLY && stream_idle == 0 && ((cycles >= early_at && early_at > 0) || at_snapshot)) begin
        lose_lock();
        abandoned++;
        stray_at = $urandom_range(1, WEIGHTS_LATEST);
        repeat (stray_at) begin
          next_cycle();
          stream_step(delivered);
        end
        stray_weights();
        return;
      end

      before_snapshot = (stream_symbol == SYMBOLS - 1 && stream_word == SNAPSHOT_WORD - 1);
      stream_step(delivered);
      if (delivered && before_snapshot && stray == STRAY_LAST_SNAPSHOT) begin
        stray_at = cycles + 1;
        stream_idle = 1;
      end
      if (delivered && at_snapshot) begin
        break;
      end
    end

    // from the last snapshot to the window's last event
    end_at = weights_at;
    if (done_at > end_at) begin
      end_at = done_at;
    end
    if (abandon_at > end_at) begin
      end_at = abandon_at;
    end
    next_tail = SNAPSHOT_WORD + 1;
    cut = 1'b0;
    for (int t = 1; t <= end_at; t++) begin
      next_cycle();

      if (t == abandon_at && scenario == RESET_AFTER_SNAPSHOT) begin
        if (words_out != started * WORDS) begin
          report($sformatf("core reset with window %0d still beamforming", started - 1));
        end
        rst_n = 1'b0;
        resets++;
        lose_lock();
        abandon = 1'b0;
        cut = 1'b1;
      end else if (t == abandon_at) begin
        lose_lock();
        if (next_tail < WORDS) begin
          cut = 1'b1;
          abandoned++;
        end
      end else if (next_tail < WORDS && !cut) begin
        if (tail[next_tail] == t) begin
          drive_word(SYMBOLS - 1, next_tail);
          next_tail++;
          if (next_tail == WORDS) begin
            stream_symbol = 0;
            stream_word = 0;
          end
        end
      end else begin
        stream_step(delivered);
      end

      if (t == reset_end) begin
        rst_n = 1'b1;
      end

      if (t == weights_at) begin
        weights_valid = 1'b1;
        if (finishes) begin
          weights = weight_vectors[vector];
        end
      end

      if (t == done_at) begin
        window_done = 1'b1;
        done_half   = half;
      end

      if (t == start_at) begin
        shift = shift_vectors[vector];
        if (words_out != started * WORDS) begin
          report($sformatf("window %0d starts with %0d words of window %0d out", started,
                           words_out - (started - 1) * WORDS, started - 1));
        end
        started_vector[started] = vector;
        started_half[started]   = half;
        started                 = started + 1;
        allowed_reads           = allowed_reads + WORDS;
      end
    end

    if (cut != !finishes) begin
      $fatal(1, "FAIL beamformer_tb: scenario %s planned wrong", scenario.name());
    end
    if (finishes) begin
      half = ~half;
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "FAIL beamformer_tb: no +cases=DIR given");
    end
    if (!$value$plusargs("grant=%s", grant_mode)) begin
      grant_mode = "spare";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 12);

    case (grant_mode)
      "spare":  grant_kind = 0;
      "all":    grant_kind = 1;
      "random": grant_kind = 2;
      default:  $fatal(1, "FAIL beamformer_tb: unknown grant mode %s", grant_mode);
    endcase

    $readmemh({cases, "/count.hex"}, count_vector);
    $readmemh({cases, "/acc.hex"}, acc_vectors);
    $readmemh({cases, "/y.hex"}, y_vectors);
    $readmemh({cases, "/weights.hex"}, weight_vectors);
    $readmemh({cases, "/shift.hex"}, shift_vectors);
    windows = int'(count_vector[0]);
    if (windows == 0 || windows > MAX_WINDOWS || $isunknown(count_vector[0])
        || $isunknown(y_vectors[windows*WORDS-1]) || $isunknown(shift_vectors[windows-1])) begin
      $fatal(1, "FAIL beamformer_tb: vectors unreadable in %s", cases);
    end
    half = 1'($urandom);

    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // stray weights before any snapshot
    repeat ($urandom_range(2, 20)) next_cycle();
    stray_weights();

    run_window(DONE_FIRST, GAP_RANDOM, STRAY_ANY);
    run_window(WEIGHTS_FIRST, 0, STRAY_ANY);
    run_window(WEIGHTS_FIRST, 1, STRAY_NONE);
    run_window(DONE_FIRST, 1, STRAY_LAST_SNAPSHOT);
    run_window(WEIGHTS_FIRST, $urandom_range(200, 400), STRAY_NONE);
    run_window(ABANDON_AFTER_WEIGHTS, 0, STRAY_NONE);
    run_window(DONE_FIRST, GAP_RANDOM, STRAY_NONE);
    run_window(ABANDON_AFTER_WEIGHTS, 0, STRAY_ANY);
    run_window(WEIGHTS_FIRST, $urandom_range(2, 40), STRAY_LAST_SNAPSHOT);
    run_window(ABANDON_BEFORE_WEIGHTS, 0, STRAY_NONE);
    run_window(DONE_FIRST, GAP_LONGEST, STRAY_NONE);
    run_window(ABANDON_BEFORE_WEIGHTS, 0, STRAY_ANY);
    run_window(WEIGHTS_FIRST, $urandom_range(41, 200), STRAY_ANY);
    run_window(ABANDON_EARLY, 0, STRAY_NONE);
    run_window(DONE_FIRST, GAP_RANDOM, STRAY_NONE);
    run_window(ABANDON_EARLY, 0, STRAY_ANY);
    run_window(WEIGHTS_FIRST, $urandom_range(1, 400), STRAY_NONE);
    run_window(ABANDON_AFTER_LAST_WORD, WEIGHTS_BEFORE_LAST_WORD, STRAY_NONE);
    run_window(ABANDON_AFTER_LAST_WORD, WEIGHTS_AROUND_ABANDON, STRAY_NONE);
    run_window(ABANDON_AFTER_LAST_WORD, WEIGHTS_AFTER_DONE, STRAY_ANY);
    run_window(DONE_FIRST, GAP_RANDOM, STRAY_NONE);
    run_window(RESET_AFTER_SNAPSHOT, 0, STRAY_NONE);
    run_window(DONE_FIRST, GAP_RANDOM, STRAY_NONE);

    // random mix
    repeat (8) begin
      automatic scenario_t scenario = scenario_t'($urandom_range(DONE_FIRST, RESET_AFTER_SNAPSHOT));
      automatic int stray = $urandom_range(STRAY_NONE, STRAY_LAST_SNAPSHOT);
      case (scenario)
        WEIGHTS_FIRST:           run_window(scenario, $urandom_range(0, 300), stray);
        ABANDON_AFTER_LAST_WORD: run_window(scenario, $urandom_range(0, 2), stray);
        default:                 run_window(scenario, GAP_RANDOM, stray);
      endcase
    end

    // lanes stop, the last window drains
    for (int c = 0; c < DRAIN_LIMIT && words_out < started * WORDS; c++) begin
      next_cycle();
    end
    if (words_out != started * WORDS) begin
      report($sformatf("window %0d: %0d of %0d words after %0d cycles", started - 1,
                       words_out - (started - 1) * WORDS, WORDS, DRAIN_LIMIT));
    end

    // nothing more may start
    repeat (50) next_cycle();
    stray_weights();
    repeat (50) next_cycle();
    abandon = 1'b1;
    repeat (50) next_cycle();
    stray_weights();
    repeat (300) next_cycle();

    if (reads != started * WORDS || words_out != started * WORDS) begin
      report($sformatf("%0d windows started, %0d reads and %0d words", started, reads, words_out));
    end
    $display("windows: %0d beamformed, %0d with window_done first, %0d weights first, %0d together",
             started, done_first, weights_first, same_cycle);
    $display("windows: %0d abandoned, %0d core resets, %0d stray weights", abandoned, resets, strays);
    if (errors != 0) begin
      $fatal(1, "FAIL beamformer_tb seed %0d grant %s: %0d errors", seed, grant_mode, errors);
    end
    $display("PASS beamformer_tb seed %0d grant %s: %0d windows, %0d words", seed, grant_mode, started,
             words_out);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL beamformer_tb seed %0d grant %s: timeout", seed, grant_mode);
  end

endmodule
