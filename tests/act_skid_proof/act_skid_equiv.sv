// Release 1.1's activation skid buffer beside the one of the top without entries, on the same inputs
module act_skid_equiv
  import mirid_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [127:0] s_axis_act_tdata,
  input  logic         s_axis_act_tvalid,
  input  logic         s_axis_act_tlast,
  input  logic [127:0] s_axis_wgt_tdata,
  input  logic         s_axis_wgt_tvalid,
  input  logic         s_axis_wgt_tlast,
  input  logic         s_axis_wgt_tuser,
  input  logic         m_axis_res_tready,
  input  logic [9:0]   scan_in
);

  logic            skid_rst_n;
  logic            skid_ready_rst_n;
  logic            skid_allow;
  logic            act_tready;
  logic            pin_valid;
  logic [1:0]      skid_count;
  logic            head_valid;
  logic [127:0]    head_data;
  logic [1:0]      skid_held;
  logic            beat_pop;
  logic [1:0]      write_pointer;
  logic [1:0]      admit_pointer;
  logic [1:0]      fill_pointer;
  logic [1:0][7:0] queue_k;
  logic [1:0][7:0] queue_g;
  logic [9:0]      admitted;
  logic            act_fill_select;
  logic [7:0]      act_write_address;
  logic [1:0]      act_full;
  logic [1:0][7:0] act_group_tag;
  logic [7:0]      groups_left;
  logic [7:0]      set_k;
  logic            wgt_fill_select;
  logic [7:0]      wgt_write_address;
  logic [1:0]      wgt_full;
  logic            reading;
  logic            act_select;
  logic            wgt_select;
  logic [7:0]      act_passes;
  logic [2:0]      live_sets;

  act_skid_probe u_probe (.*);

  // release 1.1's buffer, fed as the top's own one is
  logic         release_in_ready;
  logic         release_out_valid;
  logic [127:0] release_out_data;
  logic [1:0]   release_held;

  dpa_skid_buffer u_release (
    .clk         (clk_core),
    .rst_n       (skid_rst_n),
    .ready_rst_n (skid_ready_rst_n),
    .scan_en     (1'b0),
    .in_valid    (s_axis_act_tvalid),
    .in_data     (s_axis_act_tdata),
    .in_ready    (release_in_ready),
    .allow       (skid_allow),
    .out_valid   (release_out_valid),
    .out_data    (release_out_data),
    .out_ready   (beat_pop),
    .held        (release_held)
  );

  // Reset for the first three edges, so that the logic reset has acted
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk_core) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges != 2'd3) begin
      assume (!rst_n);
    end
  end

  act_skid_invariants u_invariants (
    .armed (edges == 2'd3),
    .*
  );

  // Same outputs in every cycle once the logic reset has acted
  always_comb begin
    if (edges == 2'd3) begin
      same_tready: assert (release_in_ready == act_tready);
      same_valid: assert (release_out_valid == head_valid);
      same_held: assert (release_held == skid_held);
      if (head_valid) begin
        same_data: assert (release_out_data == head_data);
      end
    end
  end

  // release 1.1's buffer holds what the pin register holds, and nothing in its entries
  always_comb begin
    if (edges == 2'd3) begin
      release_empty: assert (u_release.count == 2'd0);
      release_pin: assert (u_release.pin_valid == pin_valid);
      if (pin_valid) begin
        release_pin_data: assert (u_release.pin_data == head_data);
      end
    end
  end

  // A beat leaves the pin register after tready has held one back, while the older set holds its buffer
  logic stalled = 1'b0;

  always_ff @(posedge clk_core) begin
    if (edges == 2'd3 && s_axis_act_tvalid && !act_tready) begin
      stalled <= 1'b1;
    end
  end

  always_comb begin
    if (edges == 2'd3) begin
      reach_stall: cover (stalled && pin_valid && beat_pop && act_full[act_select]);
    end
  end

endmodule
