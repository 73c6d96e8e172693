// Tile outputs while the tile acts on reset
module tile_reset_values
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

  // rst_n as sampled at the last three edges, newest in bit 0
  logic [2:0] sampled_low = 3'd0;

  always_ff @(posedge clk_core) begin
    sampled_low <= {sampled_low[1:0], !rst_n};
  end

  // The tile acts on reset at the two edges after each low sample, so its outputs are at their
  // reset values from the first of them on.
  always_comb begin
    if (sampled_low[1] || sampled_low[2]) begin
      assert (!wgt_out_valid);
      assert (!wgt_out_last);
      assert (!res_valid);
      assert (res_data == '0);
      assert (scan_out == '0);
    end
  end

endmodule
