// At least 150 idle cycles after a last term, unless the tile acts on reset in between
logic [7:0] idle_left = 8'd0;

always_ff @(posedge clk_core) begin
  if (u_tile.tile_reset) begin
    idle_left <= 8'd0;
  end else if (wgt_in_valid && wgt_in_last) begin
    idle_left <= 8'd150;
  end else if (idle_left != 8'd0) begin
    idle_left <= idle_left - 8'd1;
  end
end

always_comb begin
  if (idle_left != 8'd0) begin
    assume (!wgt_in_valid);
  end
end
