// Function of the kit's clock gate cell for the formal check
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // The kit's model holds the enable in a latch that is open while CLK is low. The proof script
  // turns every flop behind this gate into a flop on CLK with this enable (formalff -declockgate),
  // which is exact with zero delays, and stops if no latch pattern is found.
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
