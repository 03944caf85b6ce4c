module nsu_solve (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         rows_final,
  input  logic [319:0] elements,
  input  logic [71:0]  inverse_y1,
  input  logic [15:0]  inverse_z,
  input  logic [3:0]   inverse_ready,
  output logic         recip_request,
  output logic [15:0]  recip_value,
  input  logic         recip_accept,
  input  logic         recip_done,
  input  logic [17:0]  recip_y1,
  input  logic [3:0]   recip_z,
  output logic [127:0] weights,
  output logic         weights_valid,
  output logic         busy
);

  localparam logic signed [9:0] ZERO_EXPONENT = -10'sd512;

  typedef enum logic [2:0] {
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

  logic [2:0] step;
  logic [3:0] count;
  logic       forward;
  logic [1:0] k;
  logic [2:0] terms;
  logic [1:0] term_column;

  // step table: u1 u2 u3 w3 w2 w1 w0, the back steps start with u_k
  always_comb begin
    forward = (step < 3'd3);
    if (forward) begin
      k     = 2'(step + 3'd1);
      terms = {1'b0, k};
    end else begin
      k     = 2'(3'd6 - step);
      terms = 3'd4 - {1'b0, k};
    end
    term_column = forward ? 2'(count) : 2'(k + 2'(count));
  end

  function automatic int element_index(input int row, input int column);
    int index;
    index = 0;
    for (int a = 0; a < row; a++) begin
      index += 4 - a;
    end
    return index + column - row;
  endfunction

  function automatic logic signed [15:0] element_part(input logic [319:0] all, input logic [1:0] row, input logic [1:0] column, input int part);
    logic signed [15:0] value;
    value = 16'sd0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i; j < 4; j++) begin
        if (row == 2'(i) && column == 2'(j)) begin
          value = all[32*element_index(i, j) + 16*part +: 16];
        end
      end
    end
    return value;
  endfunction

  // u3 is the first step to read row 2
  logic waiting;

  assign waiting = (step == 3'd2) && !rows_final;

  // vectors: 18-bit mantissas, one exponent per complex element
  logic signed [17:0] u_i [4];
  logic signed [17:0] u_q [4];
  logic signed [9:0]  u_exponent [4];
  logic signed [17:0] w_i [4];
  logic signed [17:0] w_q [4];
  logic signed [9:0]  w_exponent [4];
  logic signed [39:0] acc_i;
  logic signed [39:0] acc_q;
  logic signed [9:0]  acc_exponent;

  function automatic logic [5:0] length(input logic signed [39:0] value);
    logic [39:0] magnitude;
    logic [5:0]  bits;
    magnitude = value[39] ? ~value : value;
    bits      = 6'd0;
    for (int b = 0; b < 40; b++) begin
      if (magnitude[b]) begin
        bits = 6'(b + 1);
      end
    end
    return bits;
  endfunction

  // mantissa top bit to bit 16, exponent saturated, zero gets the smallest exponent
  function automatic logic [45:0] normalize(input logic signed [39:0] value_i, input logic signed [39:0] value_q, input logic signed [11:0] exponent);
    logic [5:0]         bits_i;
    logic [5:0]         bits_q;
    logic signed [6:0]  shift;
    logic signed [39:0] shifted_i;
    logic signed [39:0] shifted_q;
    logic signed [12:0] sum;
    logic signed [9:0]  result;
    bits_i = length(value_i);
    bits_q = length(value_q);
    shift  = 7'($signed({1'b0, (bits_i > bits_q) ? bits_i : bits_q})) - 7'sd17;
    if (shift >= 0) begin
      shifted_i = value_i >>> shift;
      shifted_q = value_q >>> shift;
    end else begin
      shifted_i = value_i <<< (-shift);
      shifted_q = value_q <<< (-shift);
    end
    sum = 13'(exponent) + 13'(shift);
    // the mantissa is zero only for a zero value, so the test does not wait for the shift
    if (value_i == 40'sd0 && value_q == 40'sd0) begin
      result = ZERO_EXPONENT;
    end else if (sum > 13'sd511) begin
      result = 10'sd511;
    end else if (sum < -13'sd511) begin
      result = -10'sd511;
    end else begin
      result = 10'(sum);
    end
    return {result, shifted_q[17:0], shifted_i[17:0]};
  endfunction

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

  // operand selection
  logic               issue_term;
  logic               issue_scale;
  logic               issue_output;
  logic signed [17:0] a_i;
  logic signed [17:0] a_q;
  logic signed [17:0] b_i;
  logic signed [17:0] b_q;
  logic signed [9:0]  b_exponent;
  logic               subtract;
  logic [5:0]         issue_shift;
  logic signed [11:0] issue_exponent;
  // the reciprocal's exponent is added a stage later, off the path through the normalizer
  logic signed [11:0] issue_adjust;
  logic [1:0]         out_index;
  logic [1:0]         reference_shift;
  logic signed [9:0]  reference_exponent;
  logic [17:0]        reference_y1;
  logic [3:0]         reference_z;
  logic [15:0]        reference_value;
  logic [1:0]         reference_bits;
  logic signed [17:0] reference;
  logic [45:0]        normal_sum;
  logic signed [10:0] distance;
  logic signed [11:0] output_shift;

  assign out_index  = 2'(count);
  assign normal_sum = normalize(acc_i, acc_q, 12'(acc_exponent));

  always_comb begin
    issue_term     = (state == STEP) && (count < 4'(terms)) && !waiting;
    issue_scale    = (state == STEP) && (count == 4'(terms) + 4'd2) && inverse_ready[k];
    issue_output   = (state == OUTPUT) && (count < 4'd3);
    a_i            = 18'sd0;
    a_q            = 18'sd0;
    b_i            = 18'sd0;
    b_q            = 18'sd0;
    b_exponent     = 10'sd0;
    subtract       = 1'b1;
    issue_shift    = 6'd0;
    issue_exponent = 12'sd0;
    issue_adjust   = 12'sd0;
    distance       = 11'sd0;
    output_shift   = 12'sd0;
    if (issue_term) begin
      if (forward) begin
        a_i        = 18'(element_part(elements, term_column, k, 0));
        a_q        = -18'(element_part(elements, term_column, k, 1));
        b_i        = u_i[term_column];
        b_q        = u_q[term_column];
        b_exponent = u_exponent[term_column];
      end else if (count == 4'd0) begin
        a_i        = 18'sd65536;
        b_i        = u_i[k];
        b_q        = u_q[k];
        b_exponent = u_exponent[k];
        subtract   = 1'b0;
      end else begin
        a_i        = 18'(element_part(elements, k, term_column, 0));
        a_q        = 18'(element_part(elements, k, term_column, 1));
        b_i        = w_i[term_column];
        b_q        = w_q[term_column];
        b_exponent = w_exponent[term_column];
      end
      distance    = 11'(top) - 11'(b_exponent);
      issue_shift = (distance > 11'sd40) ? 6'd40 : 6'(distance);
    end else if (issue_scale) begin
      a_i            = $signed({1'b0, inverse_y1[18*k +: 17]});
      b_i            = normal_sum[17:0];
      b_q            = normal_sum[35:18];
      issue_exponent = 12'($signed(normal_sum[45:36]));
      issue_adjust   = 12'($signed({1'b0, inverse_z[4*k +: 4]})) - 12'sd31;
    end else if (issue_output) begin
      a_i          = $signed({1'b0, reference_y1[16:0]});
      b_i          = w_i[out_index + 2'd1];
      b_q          = w_q[out_index + 2'd1];
      output_shift = 12'sd19 + 12'(reference_shift) - 12'(reference_z) + 12'(reference_exponent) - 12'(w_exponent[out_index + 2'd1]);
      if (output_shift < 12'sd0) begin
        issue_shift = 6'd0;
      end else if (output_shift > 12'sd40) begin
        issue_shift = 6'd40;
      end else begin
        issue_shift = 6'(output_shift);
      end
    end
  end

  // multiplier pipeline
  logic               op_valid1;
  kind_t              op_kind1;
  logic               op_first1;
  logic               op_subtract1;
  logic [1:0]         op_dest1;
  logic               op_forward1;
  logic [5:0]         op_shift1;
  logic signed [11:0] op_exponent1;
  logic signed [11:0] op_adjust1;
  logic signed [9:0]  op_top1;
  logic signed [17:0] a_i1;
  logic signed [17:0] a_q1;
  logic signed [17:0] b_i1;
  logic signed [17:0] b_q1;

  logic               op_valid2;
  kind_t              op_kind2;
  logic               op_first2;
  logic               op_subtract2;
  logic [1:0]         op_dest2;
  logic               op_forward2;
  logic [5:0]         op_shift2;
  logic signed [11:0] op_exponent2;
  logic signed [9:0]  op_top2;
  logic signed [35:0] p_ii;
  logic signed [35:0] p_qq;
  logic signed [35:0] p_iq;
  logic signed [35:0] p_qi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid1 <= 1'b0;
      op_valid2 <= 1'b0;
    end else begin
      op_valid1 <= issue_term | issue_scale | issue_output;
      op_valid2 <= op_valid1;
    end
  end

  always_ff @(posedge clk) begin
    op_kind1     <= issue_term ? TERM : (issue_scale ? SCALE : WEIGHT);
    op_first1    <= (count == 4'd0);
    op_subtract1 <= subtract;
    op_dest1     <= issue_output ? out_index : k;
    op_forward1  <= forward;
    op_shift1    <= issue_shift;
    op_exponent1 <= issue_exponent;
    op_adjust1   <= issue_adjust;
    op_top1      <= top;
    a_i1         <= a_i;
    a_q1         <= a_q;
    b_i1         <= b_i;
    b_q1         <= b_q;
    op_kind2     <= op_kind1;
    op_first2    <= op_first1;
    op_subtract2 <= op_subtract1;
    op_dest2     <= op_dest1;
    op_forward2  <= op_forward1;
    op_shift2    <= op_shift1;
    op_exponent2 <= op_exponent1 + op_adjust1;
    op_top2      <= op_top1;
    p_ii         <= a_i1 * b_i1;
    p_qq         <= a_q1 * b_q1;
    p_iq         <= a_i1 * b_q1;
    p_qi         <= a_q1 * b_i1;
  end

  logic signed [39:0] product_i;
  logic signed [39:0] product_q;
  logic signed [39:0] aligned_i;
  logic signed [39:0] aligned_q;
  logic signed [39:0] base_i;
  logic signed [39:0] base_q;
  logic signed [41:0] half;
  logic signed [41:0] rounded_i;
  logic signed [41:0] rounded_q;
  logic [45:0]        normal_product;

  assign product_i      = 40'(p_ii) - 40'(p_qq);
  assign product_q      = 40'(p_iq) + 40'(p_qi);
  assign aligned_i      = product_i >>> op_shift2;
  assign aligned_q      = product_q >>> op_shift2;
  assign base_i         = op_first2 ? 40'sd0 : acc_i;
  assign base_q         = op_first2 ? 40'sd0 : acc_q;
  assign half           = (42'sd1 <<< op_shift2) >>> 1;
  assign rounded_i      = (42'(product_i) + half) >>> op_shift2;
  assign rounded_q      = (42'(product_q) + half) >>> op_shift2;
  assign normal_product = normalize(product_i, product_q, op_exponent2);

  function automatic logic signed [15:0] saturate16(input logic signed [41:0] value);
    if (value > 42'sd32767) begin
      return 16'sh7fff;
    end else if (value < -42'sd32768) begin
      return 16'sh8000;
    end else begin
      return 16'(value);
    end
  endfunction

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= IDLE;
      step               <= 3'd0;
      count              <= 4'd0;
      weights            <= 128'd0;
      weights_valid      <= 1'b0;
      recip_sent         <= 1'b0;
      reference_shift    <= 2'd0;
      reference_exponent <= 10'sd0;
      reference_y1       <= 18'd0;
      reference_z        <= 4'd0;
      acc_i              <= 40'sd0;
      acc_q              <= 40'sd0;
      acc_exponent       <= 10'sd0;
      for (int a = 0; a < 4; a++) begin
        u_i[a]        <= 18'sd0;
        u_q[a]        <= 18'sd0;
        u_exponent[a] <= ZERO_EXPONENT;
        w_i[a]        <= 18'sd0;
        w_q[a]        <= 18'sd0;
        w_exponent[a] <= ZERO_EXPONENT;
      end
    end else begin
      weights_valid <= 1'b0;

      // accumulate and store
      if (op_valid2 && op_kind2 == TERM) begin
        acc_exponent <= op_top2;
        if (op_subtract2) begin
          acc_i <= base_i - aligned_i;
          acc_q <= base_q - aligned_q;
        end else begin
          acc_i <= base_i + aligned_i;
          acc_q <= base_q + aligned_q;
        end
      end
      if (op_valid2 && op_kind2 == SCALE) begin
        if (op_forward2) begin
          u_i[op_dest2]        <= normal_product[17:0];
          u_q[op_dest2]        <= normal_product[35:18];
          u_exponent[op_dest2] <= normal_product[45:36];
        end else begin
          w_i[op_dest2]        <= normal_product[17:0];
          w_q[op_dest2]        <= normal_product[35:18];
          w_exponent[op_dest2] <= normal_product[45:36];
        end
      end
      if (op_valid2 && op_kind2 == WEIGHT) begin
        weights[32*(op_dest2+2'd1) +: 16]      <= saturate16(rounded_i);
        weights[32*(op_dest2+2'd1) + 16 +: 16] <= saturate16(rounded_q);
      end

      case (state)
        IDLE: begin
          if (start) begin
            state         <= STEP;
            step          <= 3'd0;
            count         <= 4'd0;
            u_i[0]        <= 18'sd16384;
            u_q[0]        <= 18'sd0;
            u_exponent[0] <= 10'sd0;
          end
        end

        STEP: begin
          if (waiting || (count == 4'(terms) + 4'd2 && !inverse_ready[k])) begin
            count <= count;
          end else if (count == 4'(terms) + 4'd4) begin
            count <= 4'd0;
            if (step == 3'd6) begin
              state <= RECIPROCAL;
            end else begin
              step <= step + 3'd1;
            end
          end else begin
            count <= count + 4'd1;
          end
        end

        RECIPROCAL: begin
          if (recip_accept) begin
            recip_sent         <= 1'b1;
            reference_shift    <= reference_bits;
            reference_exponent <= w_exponent[0];
          end
          if (recip_done) begin
            recip_sent   <= 1'b0;
            reference_y1 <= recip_y1;
            reference_z  <= recip_z;
            state        <= OUTPUT;
            count        <= 4'd0;
          end
        end

        OUTPUT: begin
          // the third weight is written in this cycle's last edge as well
          if (count == 4'd4) begin
            weights[15:0]  <= 16'd4096;
            weights[31:16] <= 16'd0;
            weights_valid  <= 1'b1;
            state          <= IDLE;
          end
          count <= count + 4'd1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // reference: real part of w0, at least 1, cut to 15 bits
  always_comb begin
    reference      = (w_i[0] > 18'sd1) ? w_i[0] : 18'sd1;
    reference_bits  = reference[16] ? 2'd2 : (reference[15] ? 2'd1 : 2'd0);
    reference_value = 16'(reference >>> reference_bits);
  end

  // the reference is asked for as soon as w0 is written
  assign recip_request = (state == RECIPROCAL) && !recip_sent;
  assign recip_value   = reference_value;
  assign busy          = (state != IDLE);

endmodule
