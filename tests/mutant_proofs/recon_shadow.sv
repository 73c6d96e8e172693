// The tile with a second, mutated reconstruction unit that sees exactly the inputs of its own
module recon_shadow
  import mirid_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [63:0] wgt_in_data,
  input  logic        wgt_in_valid,
  input  logic        wgt_in_last,
  input  logic [15:0] act_in_data
);

  logic [3:0]              scan_out;
  logic [63:0]             wgt_out_data;
  logic                    wgt_out_valid;
  logic                    wgt_out_last;
  logic                    res_valid;
  logic [RESULT_WIDTH-1:0] res_data;

  logic [LANES-1:0]        shadow_lane_select;
  logic                    shadow_lane_flush;
  logic [3:0]              shadow_read_bin;
  logic                    shadow_flag_clear;
  logic                    shadow_res_valid;
  logic [RESULT_WIDTH-1:0] shadow_res_data;

  dpa_tile u_tile (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .wgt_in_data   (wgt_in_data),
    .wgt_in_valid  (wgt_in_valid),
    .wgt_in_last   (wgt_in_last),
    .wgt_out_data  (wgt_out_data),
    .wgt_out_valid (wgt_out_valid),
    .wgt_out_last  (wgt_out_last),
    .act_in_data   (act_in_data),
    .res_valid     (res_valid),
    .res_data      (res_data)
  );

  dpa_recon_mutant u_shadow (
    .clk_core               (clk_core),
    .tile_reset             (u_tile.tile_reset),
    .scan_en                (1'b0),
    .last_term              (u_tile.wgt_out_valid && u_tile.wgt_out_last),
    .lane_select            (shadow_lane_select),
    .lane_flush             (shadow_lane_flush),
    .read_bin               (shadow_read_bin),
    .flag_clear             (shadow_flag_clear),
    .lane_operand           (u_tile.lane_operand),
    .nan_seen               (u_tile.nan_seen),
    .positive_infinity_seen (u_tile.positive_infinity_seen),
    .negative_infinity_seen (u_tile.negative_infinity_seen),
    .res_valid              (shadow_res_valid),
    .res_data               (shadow_res_data)
  );

  `include "reset_start.svh"

`ifdef FLAG_COPY
  `include "idle_gap.svh"
`endif

  // Both units power up alike
  logic first = 1'b1;

  always_ff @(posedge clk_core) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (u_shadow.active == u_tile.u_recon.active);
      assume (u_shadow.slot == u_tile.u_recon.slot);
      assume (u_shadow.step == u_tile.u_recon.step);
      assume (u_shadow.scan_start == u_tile.u_recon.scan_start);
      assume (u_shadow.scan_select == u_tile.u_recon.scan_select);
      assume (u_shadow.lane_select == u_tile.u_recon.lane_select);
      assume (u_shadow.lane_flush == u_tile.u_recon.lane_flush);
      assume (u_shadow.flag_clear == u_tile.u_recon.flag_clear);
      assume (u_shadow.accumulate_top == u_tile.u_recon.accumulate_top);
      assume (u_shadow.round_load == u_tile.u_recon.round_load);
      assume (u_shadow.result_capture == u_tile.u_recon.result_capture);
      assume (u_shadow.read_bin == u_tile.u_recon.read_bin);
      assume (u_shadow.special == u_tile.u_recon.special);
      assume (u_shadow.carry == u_tile.u_recon.carry);
      assume (u_shadow.previous_high == u_tile.u_recon.previous_high);
      assume (u_shadow.previous_low == u_tile.u_recon.previous_low);
      assume (u_shadow.lower_nonzero == u_tile.u_recon.lower_nonzero);
      assume (u_shadow.positive_window == u_tile.u_recon.positive_window);
      assume (u_shadow.positive_sticky == u_tile.u_recon.positive_sticky);
      assume (u_shadow.positive_position == u_tile.u_recon.positive_position);
      assume (u_shadow.negative_window == u_tile.u_recon.negative_window);
      assume (u_shadow.negative_sticky == u_tile.u_recon.negative_sticky);
      assume (u_shadow.negative_position == u_tile.u_recon.negative_position);
      assume (u_shadow.res_data == u_tile.u_recon.res_data);
      assume (u_shadow.res_valid == u_tile.u_recon.res_valid);
      assume (u_shadow.u_round.magnitude == u_tile.u_recon.u_round.magnitude);
      assume (u_shadow.u_round.exponent == u_tile.u_recon.u_round.exponent);
      assume (u_shadow.u_round.guard == u_tile.u_recon.u_round.guard);
      assume (u_shadow.u_round.sticky == u_tile.u_recon.u_round.sticky);
      assume (u_shadow.u_round.sign == u_tile.u_recon.u_round.sign);
    end
  end

  // Registers that the mutation cannot reach stay equal
  always_comb begin
    assert (u_shadow.active == u_tile.u_recon.active);
    assert (u_shadow.slot == u_tile.u_recon.slot);
    assert (u_shadow.step == u_tile.u_recon.step);
    assert (u_shadow.scan_start == u_tile.u_recon.scan_start);
    assert (u_shadow.scan_select == u_tile.u_recon.scan_select);
    assert (u_shadow.lane_select == u_tile.u_recon.lane_select);
    assert (u_shadow.lane_flush == u_tile.u_recon.lane_flush);
    assert (u_shadow.flag_clear == u_tile.u_recon.flag_clear);
    assert (u_shadow.accumulate_top == u_tile.u_recon.accumulate_top);
    assert (u_shadow.round_load == u_tile.u_recon.round_load);
    assert (u_shadow.result_capture == u_tile.u_recon.result_capture);
    assert (u_shadow.read_bin == u_tile.u_recon.read_bin);
    assert (u_shadow.carry == u_tile.u_recon.carry);
    assert (u_shadow.previous_high == u_tile.u_recon.previous_high);
    assert (u_shadow.previous_low == u_tile.u_recon.previous_low);
    assert (u_shadow.lower_nonzero == u_tile.u_recon.lower_nonzero);
    assert (u_shadow.positive_window == u_tile.u_recon.positive_window);
    assert (u_shadow.positive_sticky == u_tile.u_recon.positive_sticky);
    assert (u_shadow.positive_position == u_tile.u_recon.positive_position);
    assert (u_shadow.negative_window == u_tile.u_recon.negative_window);
    assert (u_shadow.negative_sticky == u_tile.u_recon.negative_sticky);
    assert (u_shadow.negative_position == u_tile.u_recon.negative_position);
    assert (u_shadow.res_data == u_tile.u_recon.res_data);
    assert (u_shadow.res_valid == u_tile.u_recon.res_valid);
    assert (u_shadow.u_round.exponent == u_tile.u_recon.u_round.exponent);
    assert (u_shadow.u_round.sign == u_tile.u_recon.u_round.sign);
`ifndef FLAG_COPY
    assert (u_shadow.special[0] == u_tile.u_recon.special[0]);
`endif
    for (int lane = 1; lane < LANES; lane++) begin
      assert (u_shadow.special[lane] == u_tile.u_recon.special[lane]);
    end
`ifndef WINDOW_POSITION
    assert (u_shadow.u_round.magnitude == u_tile.u_recon.u_round.magnitude);
    assert (u_shadow.u_round.guard == u_tile.u_recon.u_round.guard);
    assert (u_shadow.u_round.sticky == u_tile.u_recon.u_round.sticky);
`endif
  end

  // Schedule counters stay in range
  always_comb begin
    if (checking) begin
      assert (u_tile.u_recon.step <= 5'd19);
      assert (u_tile.u_recon.slot <= 3'(LANES));
      if (u_tile.u_recon.active && u_tile.u_recon.slot == 3'(LANES)) begin
        assert (u_tile.u_recon.step <= 5'd16);
      end
    end
  end

`ifdef WINDOW_POSITION
  // A load at window position 0 gives the shadow any magnitude at exponent -175. Both then shift
  // by 8 a cycle, so the shadow's magnitude is gone after 8 shifts, 6 before the result is taken.
  logic              round_differs;
  logic              shadow_round_live;
  logic signed [9:0] shifted_bits;

  assign round_differs = u_shadow.u_round.magnitude != u_tile.u_recon.u_round.magnitude
                      || u_shadow.u_round.guard != u_tile.u_recon.u_round.guard
                      || u_shadow.u_round.sticky != u_tile.u_recon.u_round.sticky;
  assign shadow_round_live = u_shadow.u_round.magnitude != '0 || u_shadow.u_round.guard;
  assign shifted_bits = u_tile.u_recon.u_round.exponent + 10'sd175;

  always_comb begin
    if (checking && round_differs) begin
      assert (u_tile.u_recon.u_round.magnitude == '0);
      assert (!u_tile.u_recon.u_round.guard);
      if (shadow_round_live) begin
        assert (shifted_bits >= 0 && shifted_bits <= 56 && shifted_bits[2:0] == 3'd0);
        assert ((u_shadow.u_round.magnitude >> (57 - shifted_bits)) == '0);
        assert (shifted_bits != 0 || !u_shadow.u_round.guard);
        assert (!u_tile.u_recon.active
             || u_tile.u_recon.slot == 3'd0
             || u_tile.u_recon.step <= 5'd1
             || u_tile.u_recon.step >= 5'd17
             || {2'd0, u_tile.u_recon.step} == shifted_bits[9:3] + 7'd2);
      end
    end
  end
`endif

`ifdef FLAG_COPY
  // While a pass is reconstructed no term enters, so lane 0's flags are final from step 1 of
  // slot 0 and zero after the flag clear at step 2. The shadow's early write of a positive
  // infinity is the one that the flag clear would make.
  logic special_differs;
  logic lane_flags;

  assign special_differs = u_shadow.special[0] != u_tile.u_recon.special[0];
  assign lane_flags = u_tile.nan_seen[0] || u_tile.positive_infinity_seen[0] || u_tile.negative_infinity_seen[0];

  always_comb begin
    if (checking && u_tile.u_recon.active) begin
      assert (idle_left == 8'd149 - 8'd20 * u_tile.u_recon.slot - u_tile.u_recon.step);
      assert (!u_tile.wgt_out_valid);
      if (u_tile.u_recon.slot != 3'd0 || u_tile.u_recon.step != 5'd0) begin
        assert (!u_tile.g_lane[0].u_lane.s1_infinite && !u_tile.g_lane[0].u_lane.s1_invalid);
      end
      if (u_tile.u_recon.slot != 3'd0 || u_tile.u_recon.step >= 5'd3) begin
        assert (!lane_flags);
      end
    end
    if (checking && special_differs) begin
      assert (u_tile.u_recon.active && u_tile.u_recon.slot == 3'd0);
      assert (u_tile.u_recon.step == 5'd1 || u_tile.u_recon.step == 5'd2);
      assert (u_shadow.special[0] == 2'd2);
    end
  end
`endif

  // Same outputs as the tile's own unit once the tile has been reset
  always_comb begin
    if (checking) begin
      assert (shadow_lane_select == u_tile.lane_select);
      assert (shadow_lane_flush == u_tile.lane_flush);
      assert (shadow_read_bin == u_tile.read_bin);
      assert (shadow_flag_clear == u_tile.flag_clear);
      assert (shadow_res_valid == res_valid);
      assert (shadow_res_data == res_data);
    end
  end

endmodule
