module lane_rx (
  input  logic        lane_clk,
  input  logic        test_enable,
  input  logic        write_rst_n,
  input  logic        capture_enable,
  input  logic [33:0] lane_word,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [3:0]  write_gray_sync,
  input  logic [2:0]  read_index,
  output logic [33:0] head_word
);

  // input capture
  logic        capture_valid;
  logic [32:0] capture_word;

  always_ff @(posedge lane_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= lane_word[33] & capture_enable;
    end
  end

  always_ff @(posedge lane_clk) begin
    capture_word <= lane_word[32:0];
  end

  // write pointer
  // the pointer exists only as a Gray count, so a capture reset asserted at a
  // clock edge can disturb only the one bit that is about to toggle
  logic [3:0] write_gray;
  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray_next;

  assign write_binary[3] = write_gray[3];
  assign write_binary[2] = write_binary[3] ^ write_gray[2];
  assign write_binary[1] = write_binary[2] ^ write_gray[1];
  assign write_binary[0] = write_binary[1] ^ write_gray[0];

  assign write_binary_next = write_binary + 4'd1;
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge lane_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_gray <= 4'd0;
    end else if (capture_valid) begin
      write_gray <= write_gray_next;
    end
  end

  // buffer entries, each with the lap bit of the pointer that wrote it
  // Each entry is a register behind a clock gate of its own. The core reads them through a copy of the
  // whole array, so that no reader of the RTL takes them for a memory, which has a single write clock.
  logic [33:0] entry      [8];
  logic [33:0] entry_read [8];

  assign entry_read = entry;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_clock_gate (
      .clk         (lane_clk),
      .enable      (capture_valid && write_binary[2:0] == 3'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[i] <= {write_binary[3], capture_word};
    end
  end

  // pointer towards the core
  for (genvar i = 0; i < 4; i++) begin : g_sync
    sync_bit u_sync (
      .clk      (core_clk),
      .rst_n    (core_rst_n),
      .data_in  (write_gray[i]),
      .data_out (write_gray_sync[i])
    );
  end

  // head of the buffer, read in the core domain
  assign head_word = entry_read[read_index];

endmodule
