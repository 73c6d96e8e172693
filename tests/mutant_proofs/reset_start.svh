// Reset at the first two edges, then rst_n is free
logic [1:0] edges = 2'd0;
logic       checking;

always_ff @(posedge clk_core) begin
  if (edges != 2'd3) begin
    edges <= edges + 2'd1;
  end
end

assign checking = edges == 2'd3;

always_comb begin
  if (edges < 2'd2) begin
    assume (!rst_n);
  end
end
