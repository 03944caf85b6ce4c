`timescale 1ns / 1ps

module beamformer_tb;

  localparam int MAX_WINDOWS = 64;
  localparam int WORDS = 127;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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
  int           windows;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "no +cases=DIR given");
    end
    if (!$value$plusargs("grant=%s", grant_mode)) begin
      grant_mode = "spare";
    end
    $readmemh({cases, "/count.hex"}, count_vector);
    $readmemh({cases, "/acc.hex"}, acc_vectors);
    $readmemh({cases, "/y.hex"}, y_vectors);
    $readmemh({cases, "/weights.hex"}, weight_vectors);
    $readmemh({cases, "/shift.hex"}, shift_vectors);
    windows = int'(count_vector[0]);
    if (windows == 0 || windows > MAX_WINDOWS || $isunknown(count_vector[0])) begin
      $fatal(1, "vector count unreadable in %s", cases);
    end
  end

  // accumulator port A
  // Spare cycles follow the lane rate (7.142 ns core against 8.012 ns lanes).
  int           credit = 0;
  logic         port_free;
  int           window = 0;
  logic [6:0]   read_pipe [2];
  logic [1:0]   valid_pipe = '0;
  longint       cycle = 0;
  longint       grant_cycle_last = -10;
  int           errors = 0;

  always_comb begin
    case (grant_mode)
      "all":    port_free = 1'b1;
      "random": port_free = ($urandom_range(2) == 0);
      default:  port_free = (credit + 7142 < 8012);
    endcase
  end

  assign acc_grant = acc_read & port_free;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (credit + 7142 >= 8012) begin
      credit <= credit + 7142 - 8012;
    end else begin
      credit <= credit + 7142;
    end

    if (acc_grant) begin
      if (cycle - grant_cycle_last < 4) begin
        $error("reads %0d cycles apart", cycle - grant_cycle_last);
        errors++;
      end
      grant_cycle_last <= cycle;
    end
    read_pipe[0]  <= acc_address;
    read_pipe[1]  <= read_pipe[0];
    valid_pipe    <= {valid_pipe[0], acc_grant};
  end

  // data is good for one cycle only
  always_comb begin
    if (valid_pipe[1]) begin
      acc_data = acc_vectors[window*WORDS + int'(read_pipe[1])];
    end else begin
      acc_data = {8{32'hDEADBEEF}};
    end
    acc_data_valid = valid_pipe[1];
  end

  // output check
  int total = 0;
  int received;

  assign received = total - window * WORDS;

  always @(posedge clk) begin
    if (out_valid) begin
      if (out_index != 7'(received)) begin
        $error("window %0d: index %0d, expected %0d", window, out_index, received);
        errors++;
      end
      if (out_half != 1'(window)) begin
        $error("window %0d: half %0d", window, out_half);
        errors++;
      end
      if (out_data !== y_vectors[window*WORDS + received]) begin
        $error("window %0d word %0d: %014h, expected %014h", window, received, out_data,
               y_vectors[window*WORDS + received]);
        errors++;
      end
      total <= total + 1;
    end
  end

  task automatic pulse_weights(input logic [127:0] value, input logic [4:0] amount);
    weights       <= value;
    shift         <= amount;
    weights_valid <= 1'b1;
    @(posedge clk);
    weights_valid <= 1'b0;
    weights       <= {4{$urandom()}};
    shift         <= 5'($urandom());
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    for (int w = 0; w < windows; w++) begin
      window = w;

      // stray weights with no window waiting
      pulse_weights({4{$urandom()}}, 5'd3);
      repeat (3) @(posedge clk);

      window_done <= 1'b1;
      done_half   <= 1'(w);
      @(posedge clk);
      window_done <= 1'b0;
      done_half   <= 1'($urandom());
      repeat ($urandom_range(150, 5)) @(posedge clk);
      pulse_weights(weight_vectors[w], shift_vectors[w]);

      fork
        begin
          wait (received == WORDS);
        end
        begin
          repeat (4000) @(posedge clk);
          $fatal(1, "window %0d: %0d of %0d words after 4000 cycles", w, received, WORDS);
        end
      join_any
      disable fork;
      repeat (20) @(posedge clk);
      if (received != WORDS) begin
        $error("window %0d: %0d words", w, received);
        errors++;
      end
    end

    if (errors != 0 || total != windows * WORDS) begin
      $fatal(1, "beamformer_tb FAIL: %0d errors, %0d words", errors, total);
    end
    $display("beamformer_tb PASS: %0d windows, %0d words, grant %s", windows, total, grant_mode);
    $finish;
  end

endmodule
