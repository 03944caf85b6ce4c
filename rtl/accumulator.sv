module accumulator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic [6:0]   word_index,
  input  logic [3:0]   symbol_index,
  input  logic         abandon,
  output logic         window_done,
  output logic         done_half,
  input  logic         bf_read,
  input  logic [6:0]   bf_address,
  output logic         bf_grant,
  output logic [255:0] bf_data,
  output logic         bf_data_valid
);

  // read port arbitration
  logic       half;
  logic       first_symbol;
  logic       accumulate_read;
  logic       window_last;
  logic       read_enable;
  logic [7:0] read_address;

  assign first_symbol = symbol_index == 4'd0;
  assign accumulate_read = word_valid & ~first_symbol;
  assign bf_grant = bf_read & ~accumulate_read;
  assign read_enable = accumulate_read | bf_read;
  assign read_address = accumulate_read ? {half, word_index} : {~half, bf_address};
  assign window_last = word_valid & (word_index == 7'd126) & (symbol_index == 4'd15);
  assign done_half = ~half;

  // an abandoned window needs no action here: the half is kept, its writes in
  // flight land in that half and the next window's symbol 0 overwrites them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
    end else if (window_last) begin
      half <= ~half;
    end
  end

  // control pipeline
  logic valid1;
  logic valid2;
  logic write_enable;
  logic last1;
  logic last2;
  logic last3;
  logic grant1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      write_enable <= 1'b0;
      last1 <= 1'b0;
      last2 <= 1'b0;
      last3 <= 1'b0;
      window_done <= 1'b0;
      grant1 <= 1'b0;
      bf_data_valid <= 1'b0;
    end else begin
      valid1 <= word_valid;
      valid2 <= valid1;
      write_enable <= valid2;
      last1 <= window_last;
      last2 <= last1;
      last3 <= last2;
      window_done <= last3;
      grant1 <= bf_grant;
      bf_data_valid <= grant1;
    end
  end

  // address and sample pipeline
  logic         clear1;
  logic         clear2;
  logic [7:0]   address1;
  logic [7:0]   address2;
  logic [7:0]   write_address;
  logic [127:0] sample1;
  logic [127:0] sample2;

  always_ff @(posedge clk) begin
    clear1 <= first_symbol;
    clear2 <= clear1;
    address1 <= {half, word_index};
    address2 <= address1;
    write_address <= address2;
    sample1 <= word_data;
    sample2 <= sample1;
  end

  // read data, registered at the macro pins
  logic [255:0] read_data;
  logic [255:0] read_register;

  always_ff @(posedge clk) begin
    read_register <= read_data;
  end

  assign bf_data = read_register;

  // sums
  // antenna a, phase p at bits 64a+16p+15 to 64a+16p, I above Q
  logic [255:0] sum;

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    for (genvar p = 0; p < 4; p++) begin : g_phase
      logic [7:0] old_i;
      logic [7:0] old_q;
      logic [3:0] sample_i;
      logic [3:0] sample_q;
      logic [7:0] sum_i;
      logic [7:0] sum_q;

      assign old_i = clear2 ? 8'd0 : read_register[64*a+16*p+8 +: 8];
      assign old_q = clear2 ? 8'd0 : read_register[64*a+16*p +: 8];
      assign sample_i = sample2[32*a+8*p+4 +: 4];
      assign sample_q = sample2[32*a+8*p +: 4];

      always_ff @(posedge clk) begin
        sum_i <= old_i + {{4{sample_i[3]}}, sample_i};
        sum_q <= old_q + {{4{sample_q[3]}}, sample_q};
      end

      assign sum[64*a+16*p +: 16] = {sum_i, sum_q};
    end
  end

  // macros, m = 2a + c holds phases 2c and 2c+1 of antenna a
  for (genvar m = 0; m < 8; m++) begin : g_macro
    sram_2p_256x32 u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[32*m +: 32]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (sum[32*m +: 32])
    );
  end

endmodule
