// Invariants of the activation filler, the weight filler and the sequencer that make "every beat
// at the activation pin register is taken in the next cycle" inductive
module act_skid_invariants (
  input  logic            armed,
  input  logic            act_tready,
  input  logic            pin_valid,
  input  logic            size_push,
  input  logic [1:0]      write_pointer,
  input  logic [1:0]      admit_pointer,
  input  logic [1:0]      fill_pointer,
  input  logic [1:0][7:0] queue_k,
  input  logic [1:0][7:0] queue_g,
  input  logic [9:0]      admitted,
  input  logic            act_fill_select,
  input  logic [7:0]      act_write_address,
  input  logic [1:0]      act_full,
  input  logic [1:0][7:0] act_group_tag,
  input  logic [7:0]      groups_left,
  input  logic [7:0]      set_k,
  input  logic            wgt_fill_select,
  input  logic [7:0]      wgt_write_address,
  input  logic [1:0]      wgt_full,
  input  logic            reading,
  input  logic            act_select,
  input  logic            wgt_select,
  input  logic [7:0]      act_passes,
  output logic [2:0]      live_sets
);

  // activation sets: queued ones first fill, then hold, a buffer
  logic [1:0] queued;
  logic [1:0] admitted_sets;
  logic       head;
  logic [9:0] admitted_beats;

  assign queued = write_pointer - fill_pointer;
  assign admitted_sets = admit_pointer - fill_pointer;
  assign head = fill_pointer[0];
  assign admitted_beats = (admitted_sets >= 2'd1 ? {2'b00, queue_k[head]} + 10'd1 : 10'd0)
                        + (admitted_sets >= 2'd2 ? {2'b00, queue_k[~head]} + 10'd1 : 10'd0);
  assign live_sets = {1'b0, queued} + {2'b00, act_full[0]} + {2'b00, act_full[1]};

  // Weight groups still to pass, against groups started in the weight buffers and groups
  // of the newest set not yet started. The oldest live set is in buffer act_select when
  // that is full, else at the head of the queue; the younger one follows it.
  logic [9:0] oldest_groups;
  logic [9:0] younger_groups;
  logic [9:0] groups_to_pass;
  logic [9:0] groups_started;

  always_comb begin
    if (act_full[act_select]) begin
      oldest_groups = {2'b00, act_group_tag[act_select]};
    end else begin
      oldest_groups = {2'b00, queue_g[head]};
    end

    if (act_full == 2'b11) begin
      younger_groups = {2'b00, act_group_tag[~act_select]};
    end else if (act_full[act_select]) begin
      younger_groups = {2'b00, queue_g[head]};
    end else begin
      younger_groups = {2'b00, queue_g[~head]};
    end

    groups_to_pass = 10'd0;
    if (live_sets >= 3'd1) begin
      groups_to_pass = oldest_groups - {2'b00, act_passes} + 10'd1;
    end
    if (live_sets == 3'd2) begin
      groups_to_pass = groups_to_pass + younger_groups + 10'd1;
    end
  end

  assign groups_started = {9'd0, wgt_full[0]} + {9'd0, wgt_full[1]} + {9'd0, wgt_write_address != 8'd0};

  // Each one is an assertion, so it is proved together with the claim and never assumed.
  always_comb begin
    if (armed) begin
      // pin side
      pin_beats: assert ({9'd0, pin_valid} + {9'd0, act_tready} <= admitted);
      admitted_count: assert ({1'b0, admitted} + {3'b000, act_write_address} == {1'b0, admitted_beats});
      admit_order: assert (admitted_sets <= queued);
      fill_address: assert (queued == 2'd0 || act_write_address <= queue_k[head]);

      // activation buffers
      live_limit: assert (live_sets <= 3'd2);
      queue_space: assert (!size_push || queued != 2'd2);
      fill_free: assert (queued == 2'd0 || !act_full[act_fill_select]);
      if (act_fill_select == act_select) begin
        act_alike: assert (act_full[0] == act_full[1]);
      end else begin
        act_ahead: assert (act_full[act_select] && !act_full[act_fill_select]);
      end

      // weight buffers
      if (wgt_fill_select == wgt_select) begin
        wgt_alike: assert (wgt_full[0] == wgt_full[1]);
      end else begin
        wgt_ahead: assert (wgt_full[wgt_select] && !wgt_full[wgt_fill_select]);
      end
      if (wgt_write_address != 8'd0) begin
        wgt_target: assert (!wgt_full[wgt_fill_select]);
        wgt_address: assert (wgt_write_address <= set_k);
      end

      // sequencer
      if (reading) begin
        read_buffers: assert (act_full[act_select] && wgt_full[wgt_select]);
      end
      if (act_full[act_select]) begin
        passes_bound: assert (act_passes <= act_group_tag[act_select]);
      end else begin
        passes_idle: assert (act_passes == 8'd0);
      end

      // weight groups
      group_balance: assert (groups_to_pass == groups_started + {2'b00, groups_left});
    end
  end

endmodule
