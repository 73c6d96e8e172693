// Tile reset register and two-cycle stretch
module dpa_tile_reset (
  input  logic clk_core,
  input  logic rst_n,
  output logic tile_reset
);

  logic reset_sampled;
  logic reset_held;

  // Hold reset for three edges even after a one-cycle rst_n pulse, one more than release 1.1.
  always_ff @(posedge clk_core) begin
    reset_sampled <= !rst_n;
    reset_held <= reset_sampled;
    tile_reset <= !rst_n || reset_sampled || reset_held;
  end

endmodule
