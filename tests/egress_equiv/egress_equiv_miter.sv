// Result egress of release 1.0 against the current one, on the same inputs
module egress_equiv_miter
  import mirid_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      set_done,
  input  logic                      write_busy,
  input  logic [2*RESULT_WIDTH-1:0] read_data,
  input  logic                      m_axis_res_tready
);

  logic                      release_read_enable;
  logic [6:0]                release_read_address;
  logic                      release_set_sent;
  logic                      release_tvalid;
  logic [2*RESULT_WIDTH-1:0] release_tdata;
  logic                      release_tlast;

  logic                      current_read_enable;
  logic [6:0]                current_read_address;
  logic                      current_set_sent;
  logic                      current_tvalid;
  logic [2*RESULT_WIDTH-1:0] current_tdata;
  logic                      current_tlast;

  dpa_result_egress_release1 u_release (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .set_done          (set_done),
    .write_busy        (write_busy),
    .read_enable       (release_read_enable),
    .read_address      (release_read_address),
    .read_data         (read_data),
    .set_sent          (release_set_sent),
    .m_axis_res_tvalid (release_tvalid),
    .m_axis_res_tready (m_axis_res_tready),
    .m_axis_res_tdata  (release_tdata),
    .m_axis_res_tlast  (release_tlast)
  );

  dpa_result_egress u_current (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .set_done          (set_done),
    .write_busy        (write_busy),
    .read_enable       (current_read_enable),
    .read_address      (current_read_address),
    .read_data         (read_data),
    .set_sent          (current_set_sent),
    .m_axis_res_tvalid (current_tvalid),
    .m_axis_res_tready (m_axis_res_tready),
    .m_axis_res_tdata  (current_tdata),
    .m_axis_res_tlast  (current_tlast)
  );

  // Reset for the first two edges
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges != 2'd2) begin
      assume (!rst_n);
    end
  end

  // Traffic through a stall to the end of a set
  logic stalled = 1'b0;

  always_ff @(posedge clk) begin
    if (release_tvalid && !m_axis_res_tready) begin
      stalled <= 1'b1;
    end
  end

  always_comb begin
    if (edges == 2'd2) begin
      cover (stalled && release_set_sent);
    end
  end

  // Same outputs in every cycle from the first reset edge on
  always_comb begin
    if (edges != 2'd0) begin
      assert (current_read_enable == release_read_enable);
      assert (current_read_address == release_read_address);
      assert (current_set_sent == release_set_sent);
      assert (current_tvalid == release_tvalid);
      if (release_tvalid) begin
        assert (current_tdata == release_tdata);
        assert (current_tlast == release_tlast);
      end
    end
  end

endmodule
