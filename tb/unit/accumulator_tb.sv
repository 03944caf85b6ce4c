`timescale 1ps / 1ps

module accumulator_tb;

  localparam int CORE_PERIOD = 7142;
  localparam int SYMBOL_WORDS = 127;
  localparam int WINDOW_WORDS = 2032;

  logic clk = 1'b0;
  logic rst_n;

  always #(CORE_PERIOD / 2) clk = ~clk;

  // design under test
  logic         word_valid;
  logic [127:0] word_data;
  logic [6:0]   word_index;
  logic [3:0]   symbol_index;
  logic         abandon;
  logic         window_done;
  logic         done_half;
  logic         bf_read;
  logic [6:0]   bf_address;
  logic         bf_grant;
  logic [255:0] bf_data;
  logic         bf_data_valid;

  accumulator u_accumulator (
    .clk           (clk),
    .rst_n         (rst_n),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_index    (word_index),
    .symbol_index  (symbol_index),
    .abandon       (abandon),
    .window_done   (window_done),
    .done_half     (done_half),
    .bf_read       (bf_read),
    .bf_address    (bf_address),
    .bf_grant      (bf_grant),
    .bf_data       (bf_data),
    .bf_data_valid (bf_data_valid)
  );

  // reference sums, antenna a phase p of each half and word
  int reference_i [2][SYMBOL_WORDS][4][4];
  int reference_q [2][SYMBOL_WORDS][4][4];
  bit half = 1'b0;
  bit readable = 1'b0;
  int errors = 0;
  int windows_sent = 0;
  int windows_done = 0;
  int grants = 0;
  int reads_checked = 0;
  int valid_percent = 89;
  int read_percent = 70;
  int cycle = 0;

  task automatic fail(string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR %0t %s", $time, message);
    end
  endtask

  function automatic int nibble(logic [3:0] value);
    return int'($signed(value));
  endfunction

  function automatic logic [255:0] expected_word(bit which, int address);
    logic [255:0] result;
    for (int a = 0; a < 4; a++) begin
      for (int p = 0; p < 4; p++) begin
        result[64*a+16*p+8 +: 8] = 8'(reference_i[which][address][a][p]);
        result[64*a+16*p +: 8] = 8'(reference_q[which][address][a][p]);
      end
    end
    return result;
  endfunction

  // one aligned word, as the alignment unit presents it
  task automatic send_word(int position);
    logic [127:0] data;
    int           index;
    int           symbol;
    index = position % SYMBOL_WORDS;
    symbol = position / SYMBOL_WORDS;
    for (int j = 0; j < 4; j++) begin
      data[32*j +: 32] = $urandom;
    end
    word_valid = 1'b1;
    word_data = data;
    word_index = 7'(index);
    symbol_index = 4'(symbol);
    for (int a = 0; a < 4; a++) begin
      for (int p = 0; p < 4; p++) begin
        if (symbol == 0) begin
          reference_i[half][index][a][p] = 0;
          reference_q[half][index][a][p] = 0;
        end
        reference_i[half][index][a][p] += nibble(data[32*a+8*p+4 +: 4]);
        reference_q[half][index][a][p] += nibble(data[32*a+8*p +: 4]);
      end
    end
    if (position == WINDOW_WORDS - 1) begin
      half = ~half;
      readable = 1'b0;
      windows_sent = windows_sent + 1;
    end
  endtask

  // a window, cut short after stop words with an abandon
  // inputs change 1 ps after the edge, so the checks see the finished cycle
  task automatic send_window(int stop);
    int position;
    position = 0;
    while (position < stop) begin
      @(posedge clk);
      #1;
      if ($urandom_range(1, 100) <= valid_percent) begin
        send_word(position);
        position = position + 1;
      end else begin
        word_valid = 1'b0;
      end
    end
    @(posedge clk);
    #1;
    word_valid = 1'b0;
    if (stop < WINDOW_WORDS) begin
      abandon = 1'b1;
      @(posedge clk);
      #1;
      abandon = 1'b0;
      repeat ($urandom_range(1, 20)) @(posedge clk);
    end
  endtask

  // beamformer side, reading the finished half in order
  logic [6:0] next_address = 7'd0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (bf_grant) begin
        next_address = (next_address == 7'd126) ? 7'd0 : next_address + 7'd1;
      end
      bf_read <= ($urandom_range(1, 100) <= read_percent);
      bf_address <= next_address;
    end else begin
      bf_read <= 1'b0;
      bf_address <= 7'd0;
    end
  end

  // checks
  bit           grant_history [2] = '{1'b0, 1'b0};
  bit           check_history [2] = '{1'b0, 1'b0};
  logic [255:0] expect_history [2];
  bit           last_history [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  always @(posedge clk) begin
    if (rst_n) begin
      bit expected_grant;
      cycle = cycle + 1;

      // read port priority
      expected_grant = bf_read && !(word_valid && symbol_index != 4'd0);
      if (bf_grant !== expected_grant) begin
        fail($sformatf("grant %0d, expected %0d", bf_grant, expected_grant));
      end
      if (word_valid && symbol_index == 4'd0 && !bf_read && u_accumulator.read_enable) begin
        fail("symbol 0 word reads the macro");
      end

      // read data two cycles after the grant
      if (bf_data_valid !== grant_history[1]) begin
        fail($sformatf("data valid %0d, grant two cycles earlier %0d", bf_data_valid, grant_history[1]));
      end
      if (bf_data_valid && check_history[1]) begin
        reads_checked = reads_checked + 1;
        if (bf_data !== expect_history[1]) begin
          fail($sformatf("read data %h, expected %h", bf_data, expect_history[1]));
        end
      end
      grant_history[1] = grant_history[0];
      check_history[1] = check_history[0];
      expect_history[1] = expect_history[0];
      grant_history[0] = bf_grant;
      check_history[0] = bf_grant && readable;
      expect_history[0] = expected_word(~half, int'(bf_address));
      if (bf_grant) begin
        grants = grants + 1;
      end

      // window end, the cycle after the last write
      if (window_done !== last_history[3]) begin
        fail($sformatf("window done %0d, last word four cycles earlier %0d", window_done, last_history[3]));
      end
      for (int j = 3; j > 0; j--) begin
        last_history[j] = last_history[j-1];
      end
      last_history[0] = word_valid && word_index == 7'd126 && symbol_index == 4'd15;
      if (window_done) begin
        windows_done = windows_done + 1;
        if (done_half !== ~half) begin
          fail($sformatf("window done for half %0d, expected %0d", done_half, ~half));
        end
        readable = 1'b1;
      end
    end
  end

  initial begin
    rst_n = 1'b0;
    word_valid = 1'b0;
    word_data = 128'd0;
    word_index = 7'd0;
    symbol_index = 4'd0;
    abandon = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    send_window(WINDOW_WORDS);
    send_window(5 * SYMBOL_WORDS + 30);
    send_window(WINDOW_WORDS);
    send_window(60);
    valid_percent = 100;
    send_window(WINDOW_WORDS);
    valid_percent = 89;
    send_window(WINDOW_WORDS);
    send_window(15 * SYMBOL_WORDS + 126);
    send_window(WINDOW_WORDS);
    repeat (400) @(posedge clk);

    if (windows_done != windows_sent) begin
      fail($sformatf("%0d windows sent, %0d done", windows_sent, windows_done));
    end
    if (reads_checked < 5 * SYMBOL_WORDS) begin
      fail($sformatf("only %0d reads checked", reads_checked));
    end
    $display("accumulator: %0d windows, %0d grants, %0d reads checked", windows_done, grants, reads_checked);
    if (errors == 0) begin
      $display("PASS accumulator_tb");
    end else begin
      $display("FAIL accumulator_tb, %0d errors", errors);
      $fatal(1, "accumulator_tb failed");
    end
    $finish;
  end

endmodule
