// Bound into the bench in the project's own builds only, since it reads design names.
// Each gate is judged at every edge of its source clock outside scan: its gated clock must rise
// in every cycle in which its registers load, and never while its enable is low.
module clock_gate_check #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic gated_clk,
  input logic load,
  input logic enable,
  input logic scan_en
);

  import acq_bench_pkg::*;

  bit   rose = 0;
  logic load_before;
  logic enable_before;
  int   edges = 0;
  int   loads = 0;
  int   misses = 0;
  int   extras = 0;

  always @(posedge gated_clk)
    rose = 1;

  // sampled as the edge arrives, before any register takes its new value
  always @(posedge clk) begin
    load_before = load;
    enable_before = enable;
  end

  // judged half a cycle later, once the gated edge of this cycle has happened
  always @(negedge clk) begin
    if (scan_en === 1'b0) begin
      edges++;
      if (load_before === 1'b1)
        loads++;
      if (load_before === 1'b1 && !rose) begin
        misses++;
        if (misses <= 3)
          fail($sformatf("clock gate %s stopped in a cycle that loads its registers", NAME));
      end
      if (rose && enable_before === 1'b0) begin
        extras++;
        if (extras <= 3)
          fail($sformatf("clock gate %s ran with its enable low outside scan", NAME));
      end
    end
    rose = 0;
  end

  final
    $display("- clock gate %s: %0d edges checked, %0d loads", NAME, edges, loads);

endmodule

module clock_gate_monitor;

  // lane buffer entries, one gate each, in the lane clocks
`define ENTRY(k, i) \
  clock_gate_check #(.NAME(`"g_lane[k].u_lane_rx.g_entry[i].u_clock_gate`")) u_entry_``k``_``i ( \
    .clk       (hamburg_acq_tb.dut.g_lane[k].u_lane_rx.lane_clk), \
    .gated_clk (hamburg_acq_tb.dut.g_lane[k].u_lane_rx.g_entry[i].entry_clk), \
    .load      (hamburg_acq_tb.dut.g_lane[k].u_lane_rx.capture_valid \
                && hamburg_acq_tb.dut.g_lane[k].u_lane_rx.write_binary[2:0] == 3'(i)), \
    .enable    (hamburg_acq_tb.dut.g_lane[k].u_lane_rx.g_entry[i].u_clock_gate.enable), \
    .scan_en   (hamburg_acq_tb.scan_en));
`define LANE(k) `ENTRY(k, 0) `ENTRY(k, 1) `ENTRY(k, 2) `ENTRY(k, 3) `ENTRY(k, 4) `ENTRY(k, 5) `ENTRY(k, 6) `ENTRY(k, 7)
  `LANE(0)
  `LANE(1)
  `LANE(2)
  `LANE(3)
`undef LANE
`undef ENTRY

  // single gates on core_clk and hclk
`define GATE(name, source, unit, gate, gated, condition) \
  clock_gate_check #(.NAME(`"unit.gate`")) u_``name ( \
    .clk       (source), \
    .gated_clk (hamburg_acq_tb.dut.unit.gated), \
    .load      (condition), \
    .enable    (hamburg_acq_tb.dut.unit.gate.enable), \
    .scan_en   (hamburg_acq_tb.scan_en));

  // core copies of the settings and status
  `GATE(core_settings, hamburg_acq_tb.core_clk, u_core_regs, u_settings_gate, settings_clk,
        hamburg_acq_tb.dut.u_core_regs.cfg_copy)
  `GATE(core_status, hamburg_acq_tb.core_clk, u_core_regs, u_status_gate, status_clk,
        hamburg_acq_tb.dut.u_core_regs.sts_start)
  `GATE(core_weights, hamburg_acq_tb.core_clk, u_core_regs, u_weights_gate, weights_clk,
        hamburg_acq_tb.dut.u_core_regs.weights_valid)
  `GATE(core_report, hamburg_acq_tb.core_clk, u_core_regs, u_report_gate, report_clk,
        hamburg_acq_tb.dut.u_core_regs.report_valid)

  // null-steering unit: read register and rows
  `GATE(nsu_read, hamburg_acq_tb.core_clk, u_nsu, u_read_gate, read_clk,
        hamburg_acq_tb.dut.u_nsu.read_valid1)
  `GATE(nsu_row0, hamburg_acq_tb.core_clk, u_nsu, u_row0_gate, row0_clk,
        hamburg_acq_tb.dut.u_nsu.phase == 4'd6)
  `GATE(nsu_row1, hamburg_acq_tb.core_clk, u_nsu, u_row1_gate, row1_clk,
        hamburg_acq_tb.dut.u_nsu.phase == 4'd12)
  `GATE(nsu_row2, hamburg_acq_tb.core_clk, u_nsu, u_row2_gate, row2_clk,
        hamburg_acq_tb.dut.u_nsu.phase == 4'd7)
  `GATE(nsu_row3, hamburg_acq_tb.core_clk, u_nsu, u_row3_gate, row3_clk,
        hamburg_acq_tb.dut.u_nsu.phase == 4'd14)

  // null-steering unit: stage elements, remainders and reciprocals
  localparam logic [2:0] WORD [10] = '{3'd0, 3'd0, 3'd1, 3'd2, 3'd1, 3'd2, 3'd3, 3'd4, 3'd4, 3'd3};
  localparam logic [3:0] ABOVE [6] = '{4'd1, 4'd2, 4'd3, 4'd5, 4'd6, 4'd8};

`define STAGE(e) \
  `GATE(nsu_stage_``e, hamburg_acq_tb.core_clk, u_nsu, g_stage[e].u_clock_gate, g_stage[e].stage_clk, \
        (hamburg_acq_tb.dut.u_nsu.read_valid2 && hamburg_acq_tb.dut.u_nsu.read_word2 == WORD[e]) \
        || (hamburg_acq_tb.dut.u_nsu.rotate_valid && !hamburg_acq_tb.dut.u_nsu.rotate_remainder \
            && hamburg_acq_tb.dut.u_nsu.rotated_element == 4'(e)))
  `STAGE(0)
  `STAGE(1)
  `STAGE(2)
  `STAGE(3)
  `STAGE(4)
  `STAGE(5)
  `STAGE(6)
  `STAGE(7)
  `STAGE(8)
  `STAGE(9)
`undef STAGE

`define HAND(h) \
  `GATE(nsu_hand_``h, hamburg_acq_tb.core_clk, u_nsu, g_hand[h].u_clock_gate, g_hand[h].hand_clk, \
        hamburg_acq_tb.dut.u_nsu.rotate_valid && hamburg_acq_tb.dut.u_nsu.rotate_remainder \
        && hamburg_acq_tb.dut.u_nsu.rotated_element == ABOVE[h])
  `HAND(0)
  `HAND(1)
  `HAND(2)
  `HAND(3)
  `HAND(4)
  `HAND(5)
`undef HAND

`define INVERSE(f) \
  `GATE(nsu_inverse_``f, hamburg_acq_tb.core_clk, u_nsu, g_inverse[f].u_clock_gate, g_inverse[f].inverse_clk, \
        hamburg_acq_tb.dut.u_nsu.reciprocal_valid && !hamburg_acq_tb.dut.u_nsu.reciprocal_tag[3] \
        && hamburg_acq_tb.dut.u_nsu.reciprocal_tag[1:0] == 2'(f))
  `INVERSE(0)
  `INVERSE(1)
  `INVERSE(2)
  `INVERSE(3)
`undef INVERSE

  // null-steering solve, behind the unit's arithmetic clock (kinds: 0 term, 1 scale, 2 weight)
  `GATE(solve_product, hamburg_acq_tb.dut.u_nsu.arith_clk, u_nsu.u_solve, u_product_gate, product_clk,
        hamburg_acq_tb.dut.u_nsu.u_solve.inject || hamburg_acq_tb.dut.u_nsu.u_solve.b_valid)
  `GATE(solve_sum, hamburg_acq_tb.dut.u_nsu.arith_clk, u_nsu.u_solve, u_sum_gate, sum_clk,
        hamburg_acq_tb.dut.u_nsu.u_solve.p_valid && hamburg_acq_tb.dut.u_nsu.u_solve.p_kind == 2'd0)
  `GATE(solve_stored, hamburg_acq_tb.dut.u_nsu.arith_clk, u_nsu.u_solve, u_stored_gate, stored_clk,
        hamburg_acq_tb.dut.u_nsu.u_solve.b_valid && hamburg_acq_tb.dut.u_nsu.u_solve.b_kind == 2'd1
        && hamburg_acq_tb.dut.u_nsu.u_solve.b_forward)
  `GATE(solve_weight, hamburg_acq_tb.dut.u_nsu.arith_clk, u_nsu.u_solve, u_weight_gate, weight_clk,
        (hamburg_acq_tb.dut.u_nsu.u_solve.b_valid && hamburg_acq_tb.dut.u_nsu.u_solve.b_kind == 2'd1
         && !hamburg_acq_tb.dut.u_nsu.u_solve.b_forward)
        || (hamburg_acq_tb.dut.u_nsu.u_solve.p_valid && hamburg_acq_tb.dut.u_nsu.u_solve.p_kind == 2'd2))

  // beamformer
  `GATE(bf_weight, hamburg_acq_tb.core_clk, u_beamformer, u_weight_gate, weight_clk,
        hamburg_acq_tb.dut.u_beamformer.start)
  `GATE(bf_word, hamburg_acq_tb.core_clk, u_beamformer, u_word_gate, word_clk,
        hamburg_acq_tb.dut.u_beamformer.acc_data_valid)

`define FIELD(f) \
  `GATE(bf_field_``f, hamburg_acq_tb.core_clk, u_beamformer, g_field[f].u_clock_gate, g_field[f].field_clk, \
        hamburg_acq_tb.dut.u_beamformer.total_valid && hamburg_acq_tb.dut.u_beamformer.total_phase == 2'(f))
  `FIELD(0)
  `FIELD(1)
  `FIELD(2)
  `FIELD(3)
`undef FIELD

  // register file on hclk: settings words, the transfer register and the status copy
  logic [9:0] data_word;
  logic       setting_word;

  assign data_word = hamburg_acq_tb.dut.u_ahb_regs.data_word;
  assign setting_word = (data_word >= 10'h001 && data_word <= 10'h005) || (data_word >= 10'h020 && data_word <= 10'h027);

  `GATE(ahb_settings, hamburg_acq_tb.hclk, u_ahb_regs, u_settings_gate, settings_clk,
        hamburg_acq_tb.dut.u_ahb_regs.write_strobe && setting_word)
  `GATE(ahb_transfer, hamburg_acq_tb.hclk, u_ahb_regs, u_transfer_gate, transfer_clk,
        hamburg_acq_tb.dut.u_ahb_regs.cfg_start)
  `GATE(ahb_status, hamburg_acq_tb.hclk, u_ahb_regs, u_status_gate, status_clk,
        hamburg_acq_tb.dut.u_ahb_regs.status_copy)

  // peak detector
  `GATE(peak_sums, hamburg_acq_tb.core_clk, u_correlator.u_peak, u_sums_gate, sums_clk,
        hamburg_acq_tb.dut.u_correlator.u_peak.group_valid)
  `GATE(peak_report, hamburg_acq_tb.core_clk, u_correlator.u_peak, u_report_gate, report_clk,
        hamburg_acq_tb.dut.u_correlator.u_peak.final_group
        && hamburg_acq_tb.dut.u_correlator.u_peak.peak_magnitude > hamburg_acq_tb.dut.u_correlator.u_peak.threshold_held)

  // correlator word registers
  `GATE(correlator_stored, hamburg_acq_tb.core_clk, u_correlator, u_stored_gate, stored_clk,
        hamburg_acq_tb.dut.u_correlator.read_issued)
  `GATE(correlator_broadcast, hamburg_acq_tb.core_clk, u_correlator, u_broadcast_gate, broadcast_clk,
        hamburg_acq_tb.dut.u_correlator.first_pass_take || hamburg_acq_tb.dut.u_correlator.stored_valid)

`undef GATE

endmodule

bind hamburg_acq_tb clock_gate_monitor u_clock_gate_monitor ();
