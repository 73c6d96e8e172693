// The top with two activation skid entries and the registers that the proof reads brought out as ports
module act_skid_probe
  import mirid_pkg::*;
(
  input  logic            clk_core,
  input  logic            rst_n,
  input  logic [127:0]    s_axis_act_tdata,
  input  logic            s_axis_act_tvalid,
  input  logic            s_axis_act_tlast,
  input  logic [127:0]    s_axis_wgt_tdata,
  input  logic            s_axis_wgt_tvalid,
  input  logic            s_axis_wgt_tlast,
  input  logic            s_axis_wgt_tuser,
  input  logic            m_axis_res_tready,
  input  logic [9:0]      scan_in,

  // activation skid buffer
  output logic            act_tready,
  output logic            pin_valid,
  output logic [1:0]      skid_count,
  output logic            beat_pop,

  // activation filler and its queue of set sizes
  output logic            size_push,
  output logic [1:0]      write_pointer,
  output logic [1:0]      admit_pointer,
  output logic [1:0]      fill_pointer,
  output logic [1:0][7:0] queue_k,
  output logic [1:0][7:0] queue_g,
  output logic [9:0]      admitted,
  output logic            act_fill_select,
  output logic [7:0]      act_write_address,
  output logic [1:0]      act_full,
  output logic [1:0][7:0] act_group_tag,

  // weight filler
  output logic [7:0]      groups_left,
  output logic [7:0]      set_k,
  output logic            wgt_fill_select,
  output logic [7:0]      wgt_write_address,
  output logic [1:0]      wgt_full,

  // sequencer
  output logic            reading,
  output logic            act_select,
  output logic            wgt_select,
  output logic [7:0]      act_passes
);

  logic          s_axis_act_tready;
  logic          s_axis_wgt_tready;
  logic [63:0]   m_axis_res_tdata;
  logic          m_axis_res_tvalid;
  logic          m_axis_res_tlast;
  logic [9:0]    scan_out;

  mirid_dpa #(
    .ACT_SKID_ENTRIES (2)
  ) u_dut (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .s_axis_act_tdata  (s_axis_act_tdata),
    .s_axis_act_tvalid (s_axis_act_tvalid),
    .s_axis_act_tready (s_axis_act_tready),
    .s_axis_act_tlast  (s_axis_act_tlast),
    .s_axis_wgt_tdata  (s_axis_wgt_tdata),
    .s_axis_wgt_tvalid (s_axis_wgt_tvalid),
    .s_axis_wgt_tready (s_axis_wgt_tready),
    .s_axis_wgt_tlast  (s_axis_wgt_tlast),
    .s_axis_wgt_tuser  (s_axis_wgt_tuser),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tready (m_axis_res_tready),
    .m_axis_res_tlast  (m_axis_res_tlast),
    .scan_en           (1'b0),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  assign act_tready = s_axis_act_tready;
  assign pin_valid = u_dut.u_act_skid.pin_valid;
  assign skid_count = u_dut.u_act_skid.count;
  assign beat_pop = u_dut.u_act_ingress.beat_pop;

  assign size_push = u_dut.size_push;
  assign write_pointer = u_dut.u_act_ingress.write_pointer;
  assign admit_pointer = u_dut.u_act_ingress.admit_pointer;
  assign fill_pointer = u_dut.u_act_ingress.fill_pointer;
  assign queue_k = u_dut.u_act_ingress.queue_k;
  assign queue_g = u_dut.u_act_ingress.queue_g;
  assign admitted = u_dut.u_act_ingress.admitted;
  assign act_fill_select = u_dut.u_act_ingress.fill_select;
  assign act_write_address = u_dut.u_act_ingress.write_address;
  assign act_full = u_dut.u_act_ingress.full;
  assign act_group_tag = u_dut.u_act_ingress.group_tag;

  assign groups_left = u_dut.u_wgt_ingress.groups_left;
  assign set_k = u_dut.u_wgt_ingress.set_k;
  assign wgt_fill_select = u_dut.u_wgt_ingress.fill_select;
  assign wgt_write_address = u_dut.u_wgt_ingress.write_address;
  assign wgt_full = u_dut.u_wgt_ingress.full;

  assign reading = u_dut.u_sequencer.reading;
  assign act_select = u_dut.u_sequencer.act_select;
  assign wgt_select = u_dut.u_sequencer.wgt_select;
  assign act_passes = u_dut.u_sequencer.act_passes;

endmodule
