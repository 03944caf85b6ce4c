module nsu_solve (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               start,
  input  logic               rows_final,
  input  logic [191:0]       elements,
  input  logic [63:0]        inverse_y1,
  input  logic [15:0]        inverse_z,
  input  logic [3:0]         inverse_ready,
  output logic               recip_request,
  output logic [15:0]        recip_value,
  input  logic               recip_accept,
  input  logic               recip_done,
  input  logic [15:0]        recip_y1,
  input  logic [3:0]         recip_z,
  input  logic               multiply_free,
  output logic               multiply_load,
  output logic signed [17:0] multiply_c,
  output logic signed [17:0] multiply_s_i,
  output logic signed [17:0] multiply_s_q,
  output logic signed [15:0] multiply_data_i,
  output logic signed [15:0] multiply_data_q,
  output logic signed [15:0] multiply_other_i,
  output logic signed [15:0] multiply_other_q,
  input  logic signed [35:0] multiply_sum_i,
  input  logic signed [35:0] multiply_sum_q,
  output logic [127:0]       weights,
  output logic               weights_valid,
  output logic               busy
);

  localparam logic signed [9:0] ZERO_EXPONENT = -10'sd512;
  localparam int               ALIGN_LIMIT   = 35;
  localparam int               OUTPUT_LIMIT  = 31;

  typedef enum logic [1:0] {
    IDLE,
    STEP,
    RECIPROCAL,
    OUTPUT
  } state_t;

  typedef enum logic [1:0] {
    TERM,
    SCALE,
    WEIGHT
  } kind_t;

  state_t state;
  logic   recip_sent;

  // step table: u1 u2 u3 w3 w2 w1 w0
  logic [2:0] step;
  logic [3:0] count;
  logic       forward;
  logic       shortcut;
  logic [1:0] k;
  logic [1:0] terms;
  logic [3:0] scale_count;
  logic [1:0] term_row;
  logic [1:0] term_column;
  logic [1:0] term_vector;

  // w3 is 2^16 u3 scaled, so its step is the scale alone
  always_comb begin
    forward  = (step < 3'd3);
    shortcut = (step == 3'd3);
    if (forward) begin
      k     = 2'(step + 3'd1);
      terms = k;
    end else begin
      k     = 2'(3'd6 - step);
      terms = 2'd3 - k;
    end
    scale_count = shortcut ? 4'd0 : 4'(terms) + 4'd3;
    if (forward) begin
      term_row    = 2'(count);
      term_column = k;
      term_vector = 2'(count);
    end else begin
      term_row    = k;
      term_column = 2'(k + 2'(count) + 2'd1);
      term_vector = term_column;
    end
  end

  // elements r01 r02 r03 r12 r13 r23
  logic [2:0]         element_index;
  logic signed [15:0] element_i;
  logic signed [15:0] element_q;

  always_comb begin
    case (term_row)
      2'd0: element_index = 3'(term_column) - 3'd1;
      2'd1: element_index = 3'(term_column) + 3'd1;
      default: element_index = 3'd5;
    endcase
    element_i = 16'sd0;
    element_q = 16'sd0;
    for (int e = 0; e < 6; e++) begin
      if (element_index == 3'(e)) begin
        element_i = elements[32*e +: 16];
        element_q = elements[32*e + 16 +: 16];
      end
    end
  end

  // vectors: 16-bit mantissas, one exponent per complex element, u0 = 2^14
  logic signed [15:0] u_i [4];
  logic signed [15:0] u_q [4];
  logic signed [9:0]  u_exponent [4];
  logic signed [15:0] stored_i [1:3];
  logic signed [15:0] stored_q [1:3];
  logic signed [9:0]  stored_exponent [1:3];

  always_comb begin
    u_i[0]        = 16'sd16384;
    u_q[0]        = 16'sd0;
    u_exponent[0] = 10'sd0;
    for (int a = 1; a < 4; a++) begin
      u_i[a]        = stored_i[a];
      u_q[a]        = stored_q[a];
      u_exponent[a] = stored_exponent[a];
    end
  end
  logic signed [15:0] w_i [4];
  logic signed [15:0] w_q [4];
  logic signed [9:0]  w_exponent [4];
  logic signed [35:0] acc_i;
  logic signed [35:0] acc_q;

  // u3 is the first step to read row 2
  logic waiting;

  assign waiting = (step == 3'd2) && !rows_final;

  // exponent of the step's sum
  logic signed [9:0] top;

  always_comb begin
    top = ZERO_EXPONENT;
    for (int j = 0; j < 4; j++) begin
      if (forward) begin
        if (2'(j) < k && u_exponent[j] > top) begin
          top = u_exponent[j];
        end
      end else begin
        if (2'(j) == k && u_exponent[j] > top) begin
          top = u_exponent[j];
        end
        if (2'(j) > k && w_exponent[j] > top) begin
          top = w_exponent[j];
        end
      end
    end
  end

  function automatic logic [5:0] distance(input logic signed [9:0] high, input logic signed [9:0] low);
    logic signed [10:0] difference;
    difference = 11'(high) - 11'(low);
    if (difference > 11'(ALIGN_LIMIT)) begin
      return 6'(ALIGN_LIMIT);
    end
    return 6'(difference);
  endfunction

  function automatic logic [5:0] length(input logic signed [35:0] value);
    logic [35:0] magnitude;
    logic [5:0]  bits;
    magnitude = value[35] ? ~value : value;
    bits      = 6'd0;
    for (int b = 0; b < 36; b++) begin
      if (magnitude[b]) begin
        bits = 6'(b + 1);
      end
    end
    return bits;
  endfunction

  function automatic logic signed [9:0] saturate_exponent(input logic signed [11:0] value);
    if (value > 12'sd511) begin
      return 10'sd511;
    end else if (value < -12'sd511) begin
      return -10'sd511;
    end
    return 10'(value);
  endfunction

  // sum to a mantissa with its top bit at 14
  logic [5:0]         sum_bits_i;
  logic [5:0]         sum_bits_q;
  logic signed [6:0]  sum_shift;
  logic signed [35:0] sum_shifted_i;
  logic signed [35:0] sum_shifted_q;
  logic signed [15:0] normal_i;
  logic signed [15:0] normal_q;
  logic signed [9:0]  normal_exponent;
  logic               normal_zero;

  always_comb begin
    sum_bits_i = length(acc_i);
    sum_bits_q = length(acc_q);
    sum_shift  = 7'($signed({1'b0, (sum_bits_i > sum_bits_q) ? sum_bits_i : sum_bits_q})) - 7'sd15;
    if (sum_shift >= 0) begin
      sum_shifted_i = acc_i >>> sum_shift;
      sum_shifted_q = acc_q >>> sum_shift;
    end else begin
      sum_shifted_i = acc_i <<< (-sum_shift);
      sum_shifted_q = acc_q <<< (-sum_shift);
    end
    if (shortcut) begin
      normal_i        = u_i[3];
      normal_q        = u_q[3];
      normal_zero     = (u_i[3] == 16'sd0) && (u_q[3] == 16'sd0);
      normal_exponent = saturate_exponent(12'(u_exponent[3]) + 12'sd16);
    end else begin
      normal_i        = sum_shifted_i[15:0];
      normal_q        = sum_shifted_q[15:0];
      normal_zero     = (acc_i == 36'sd0) && (acc_q == 36'sd0);
      normal_exponent = saturate_exponent(12'(top) + 12'(sum_shift));
    end
  end

  // issue
  logic               issue_term;
  logic               issue_scale;
  logic               issue_weight;
  logic               inject;
  logic               injected;
  logic [1:0]         weight_index;
  logic [15:0]        weight_y1;
  logic [3:0]         weight_z;
  logic [15:0]        reference_y1;
  logic [3:0]         reference_z;
  logic signed [11:0] weight_shift;
  logic [5:0]         issue_shift;
  logic               weight_zero;
  logic signed [17:0] weight_scale;
  logic signed [15:0] weight_bias;
  logic signed [11:0] issue_exponent;
  logic [15:0]        scale_y1;
  logic signed [15:0] vector_i;
  logic signed [15:0] vector_q;

  always_comb begin
    issue_term   = (state == STEP) && (count < 4'(terms)) && !waiting && multiply_free;
    issue_scale  = (state == STEP) && (count == scale_count) && inverse_ready[k] && multiply_free;
    issue_weight = multiply_free && (((state == RECIPROCAL) && recip_done) || ((state == OUTPUT) && (count < 4'd3)));
    inject       = (state == STEP) && !forward && !shortcut && (count == 4'd0) && !injected;

    weight_index = (state == RECIPROCAL) ? 2'd1 : 2'(count + 4'd1);
    weight_y1    = (state == RECIPROCAL) ? recip_y1 : reference_y1;
    weight_z     = (state == RECIPROCAL) ? recip_z : reference_z;
    weight_shift = 12'sd19 - 12'(weight_z) + 12'(w_exponent[0]) - 12'(w_exponent[weight_index]);
    scale_y1     = inverse_y1[16*k +: 16];

    if (forward) begin
      vector_i = u_i[term_vector];
      vector_q = u_q[term_vector];
    end else begin
      vector_i = w_i[term_vector];
      vector_q = w_q[term_vector];
    end

    issue_shift    = distance(top, forward ? u_exponent[term_vector] : w_exponent[term_vector]);
    issue_exponent = 12'(normal_exponent) + 12'(inverse_z[4*k +: 4]) - 12'sd31;
    weight_zero  = (weight_shift > 12'(OUTPUT_LIMIT));
    weight_scale = 18'sd0;
    weight_bias  = 16'sd0;
    if (issue_weight) begin
      if (weight_shift < 12'sd0) begin
        issue_shift = 6'd0;
      end else if (weight_zero) begin
        issue_shift = 6'(OUTPUT_LIMIT);
      end else begin
        issue_shift = 6'(weight_shift);
      end
    end
    // rounding half 2^(s-1) = 2^a 2^b on the s products, a up to 16 and b up to 14
    if (issue_shift > 6'd17) begin
      weight_scale = 18'sd65536;
      weight_bias  = 16'sd1 <<< (issue_shift - 6'd17);
    end else if (issue_shift != 6'd0) begin
      weight_scale = 18'sd1 <<< (issue_shift - 6'd1);
      weight_bias  = 16'sd1;
    end
  end

  // operands: a term is element times vector on the s products (conj(r) u forward, r w back with
  // the vector parts crossed), a scale or weight is y times a mantissa on the c products, and a
  // weight takes its rounding half from the s products
  // a weight shifted by 32 or more rounds to 0 for every mantissa, so its y is dropped
  always_comb begin
    multiply_load    = issue_term || issue_scale || issue_weight;
    multiply_c       = $signed({2'b00, scale_y1});
    multiply_s_i     = 18'(element_i);
    multiply_s_q     = 18'(element_q);
    multiply_data_i  = normal_i;
    multiply_data_q  = normal_q;
    multiply_other_i = forward ? vector_i : vector_q;
    multiply_other_q = forward ? vector_q : vector_i;
    if (issue_term) begin
      multiply_c = 18'sd0;
    end else if (issue_weight) begin
      multiply_c       = weight_zero ? 18'sd0 : $signed({2'b00, weight_y1});
      multiply_s_i     = weight_scale;
      multiply_s_q     = 18'sd0;
      multiply_data_i  = w_i[weight_index];
      multiply_data_q  = w_q[weight_index];
      multiply_other_i = weight_bias;
      multiply_other_q = weight_bias;
    end else begin
      multiply_s_i = 18'sd0;
      multiply_s_q = 18'sd0;
    end
  end

  // operand stage, then the multiplier stage
  logic               m_valid;
  kind_t              m_kind;
  logic               m_cross;
  logic               m_first;
  logic [5:0]         m_shift;
  logic [1:0]         m_dest;
  logic               m_forward;
  logic signed [11:0] m_exponent;
  logic               m_zero;
  logic               b_valid;
  kind_t              b_kind;
  logic               b_cross;
  logic               b_first;
  logic [5:0]         b_shift;
  logic [1:0]         b_dest;
  logic               b_forward;
  logic signed [11:0] b_exponent;
  logic               b_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      m_valid <= multiply_load;
      b_valid <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_load) begin
      m_kind     <= issue_term ? TERM : (issue_scale ? SCALE : WEIGHT);
      m_cross    <= issue_term && !forward;
      m_first    <= forward && (count == 4'd0);
      m_shift    <= issue_shift;
      m_dest     <= issue_weight ? weight_index : k;
      m_forward  <= forward;
      m_exponent <= issue_exponent;
      m_zero     <= normal_zero;
    end
    b_kind     <= m_kind;
    b_cross    <= m_cross;
    b_first    <= m_first;
    b_shift    <= m_shift;
    b_dest     <= m_dest;
    b_forward  <= m_forward;
    b_exponent <= m_exponent;
    b_zero     <= m_zero;
  end

  // product stage: a scaled mantissa has 30 or 31 significant bits, because y lies in [2^15, 2^16)
  logic               p_valid;
  kind_t              p_kind;
  logic               p_first;
  logic [5:0]         p_shift;
  logic [1:0]         p_dest;
  logic               p_add;
  logic signed [35:0] p_sum_i;
  logic signed [35:0] p_sum_q;
  logic               scale_long;
  logic signed [15:0] scaled_i;
  logic signed [15:0] scaled_q;
  logic signed [9:0]  scaled_exponent;

  always_comb begin
    scale_long = (multiply_sum_i[30] ^ multiply_sum_i[31]) || (multiply_sum_q[30] ^ multiply_sum_q[31]);
    if (scale_long) begin
      scaled_i = multiply_sum_i[31:16];
      scaled_q = multiply_sum_q[31:16];
    end else begin
      scaled_i = multiply_sum_i[30:15];
      scaled_q = multiply_sum_q[30:15];
    end
    scaled_exponent = b_zero ? ZERO_EXPONENT : saturate_exponent(b_exponent + (scale_long ? 12'sd16 : 12'sd15));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= (b_valid && b_kind != SCALE) || inject;
    end
  end

  // the back steps take 2^16 u_k straight into the sum, while their first product is on its way
  logic product_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (inject | b_valid),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (inject) begin
      p_kind  <= TERM;
      p_first <= 1'b1;
      p_shift <= distance(top, u_exponent[k]);
      p_add   <= 1'b1;
      p_sum_i <= {{4{u_i[k][15]}}, u_i[k], 16'd0};
      p_sum_q <= {{4{u_q[k][15]}}, u_q[k], 16'd0};
    end else begin
      p_kind  <= b_kind;
      p_first <= b_first;
      p_shift <= b_shift;
      p_dest  <= b_dest;
      p_add   <= 1'b0;
      p_sum_i <= b_cross ? multiply_sum_q : multiply_sum_i;
      p_sum_q <= b_cross ? multiply_sum_i : multiply_sum_q;
    end
  end

  // alignment and output share one shifter
  logic signed [35:0] aligned_i;
  logic signed [35:0] aligned_q;
  logic signed [35:0] base_i;
  logic signed [35:0] base_q;

  assign aligned_i = p_sum_i >>> p_shift;
  assign aligned_q = p_sum_q >>> p_shift;
  assign base_i    = p_first ? 36'sd0 : acc_i;
  assign base_q    = p_first ? 36'sd0 : acc_q;

  function automatic logic signed [15:0] saturate16(input logic signed [35:0] value);
    if (value > 36'sd32767) begin
      return 16'sh7fff;
    end else if (value < -36'sd32768) begin
      return 16'sh8000;
    end
    return 16'(value);
  endfunction

  // sequencing
  logic step_done;

  assign step_done = (count == scale_count + 4'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      step          <= 3'd0;
      count         <= 4'd0;
      injected      <= 1'b0;
      weights_valid <= 1'b0;
      recip_sent    <= 1'b0;
      reference_y1  <= 16'd0;
      reference_z   <= 4'd0;
    end else begin
      weights_valid <= 1'b0;

      if (p_valid && p_kind == WEIGHT) begin
        if (p_dest == 2'd3) begin
          weights_valid <= 1'b1;
          state         <= IDLE;
        end
      end

      case (state)
        IDLE: begin
          if (start) begin
            state         <= STEP;
            count         <= 4'd0;
          end
        end

        STEP: begin
          if (step_done) begin
            count    <= 4'd0;
            if (step == 3'd6) begin
              state <= RECIPROCAL;
            end
          end else if (issue_term || issue_scale || (count >= 4'(terms) && count != scale_count)) begin
            count <= count + 4'd1;
          end
        end

        RECIPROCAL: begin
          if (recip_accept) begin
            recip_sent <= 1'b1;
          end
          if (recip_done) begin
            recip_sent   <= 1'b0;
            reference_y1 <= recip_y1;
            reference_z  <= recip_z;
            state        <= OUTPUT;
            count        <= issue_weight ? 4'd1 : 4'd0;
          end
        end

        OUTPUT: begin
          if (issue_weight) begin
            count <= count + 4'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // step and its injected term
      if (inject) begin
        injected <= 1'b1;
      end
      if (state == STEP && step_done) begin
        injected <= 1'b0;
        if (step != 3'd6) begin
          step <= step + 3'd1;
        end
      end
      if (state == IDLE && start) begin
        step     <= 3'd0;
        injected <= 1'b0;
      end
    end
  end

  // accumulate, scale and round
  logic sum_clk;
  logic stored_clk;
  logic weight_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (p_valid && p_kind == TERM),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  clock_gate u_stored_gate (
    .clk         (clk),
    .enable      (b_valid && b_kind == SCALE && b_forward),
    .test_enable (test_enable),
    .gated_clk   (stored_clk)
  );

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      ((b_valid && b_kind == SCALE && !b_forward) || (p_valid && p_kind == WEIGHT)),
    .test_enable (test_enable),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= 36'sd0;
      acc_q <= 36'sd0;
    end else if (p_add) begin
      acc_i <= base_i + aligned_i;
      acc_q <= base_q + aligned_q;
    end else begin
      acc_i <= base_i - aligned_i;
      acc_q <= base_q - aligned_q;
    end
  end

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 1; a < 4; a++) begin
        stored_i[a]        <= 16'sd0;
        stored_q[a]        <= 16'sd0;
        stored_exponent[a] <= ZERO_EXPONENT;
      end
    end else begin
      stored_i[b_dest]        <= scaled_i;
      stored_q[b_dest]        <= scaled_q;
      stored_exponent[b_dest] <= scaled_exponent;
    end
  end

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < 4; a++) begin
        w_i[a]        <= 16'sd0;
        w_q[a]        <= 16'sd0;
        w_exponent[a] <= ZERO_EXPONENT;
      end
    end else begin
      if (b_valid && b_kind == SCALE) begin
        if (!b_forward) begin
          w_i[b_dest]        <= scaled_i;
          w_q[b_dest]        <= scaled_q;
          w_exponent[b_dest] <= scaled_exponent;
        end
      end
      // a weight takes the place of its mantissa, which is not read again
      if (p_valid && p_kind == WEIGHT) begin
        w_i[p_dest] <= saturate16(aligned_i);
        w_q[p_dest] <= saturate16(aligned_q);
      end
    end
  end

  // the reference is the real part of w0, at least 1, asked for as soon as w0 is written
  assign recip_request = (state == RECIPROCAL) && !recip_sent;
  assign recip_value   = (w_i[0] > 16'sd1) ? w_i[0] : 16'sd1;
  assign busy          = (state != IDLE);
  assign weights       = {w_q[3], w_i[3], w_q[2], w_i[2], w_q[1], w_i[1], 16'd0, 16'd4096};

endmodule
