// The activation skid buffer of the top, built with its two entries, never holds a beat in them
module act_skid_proof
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

  logic            act_tready;
  logic            pin_valid;
  logic [1:0]      skid_count;
  logic            beat_pop;
  logic            size_push;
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

  // claim
  always_comb begin
    if (edges == 2'd3) begin
      claim_empty: assert (skid_count == 2'd0);
      claim_taken: assert (!pin_valid || beat_pop);
    end
  end

  // A beat of the younger set at the pin while the older one holds its buffer
  always_comb begin
    if (edges == 2'd3) begin
      reach_younger: cover (pin_valid && live_sets == 3'd2 && act_full[act_select]);
    end
  end

endmodule
