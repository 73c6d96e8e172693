// Input stream port: pin capture register and, with ENTRIES = 2, a two-entry skid buffer.
// Every beat taken at the pin lands in the pin register and moves on into the entries when the
// consumer does not take it at once. tready is a register, set only while the registers can take
// one more beat even if the consumer stalls, and an ingress can also hold it low through allow.
// With ENTRIES = 0 the pin register feeds the consumer directly, and the consumer must take every
// beat in the cycle after the pin, or the next beat overwrites it.
module dpa_skid_buffer #(
  parameter int WIDTH = 128,
  parameter int ENTRIES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready_rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  input  logic             allow,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic [1:0]       held
);

  // The entry signals are declared here rather than in the generate block, so that the
  // two-entry registers keep their names from release 1.1. With ENTRIES = 0 they are not driven.
  logic             pin_valid;
  logic [WIDTH-1:0] pin_data;
  logic [1:0]       count;
  logic [WIDTH-1:0] first_data;
  logic [WIDTH-1:0] second_data;
  logic             pop;
  logic             first_load;
  logic             second_load;
  logic             pin_clk;
  logic             first_clk;
  logic             second_clk;

  // control
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= allow & ({1'b0, held} + {2'b00, in_ready} - {2'b00, pop} <= 3'd2);
    end
  end

  // pin register
  dpa_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (in_ready),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= in_data;
  end

  if (ENTRIES == 0) begin : pin_only
    assign out_valid = pin_valid;
    assign out_data = pin_data;
    assign pop = out_valid & out_ready;
    assign held = {1'b0, pin_valid};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pin_valid <= 1'b0;
      end else begin
        pin_valid <= in_valid & in_ready;
      end
    end
  end else begin : entries
    // head of the queue
    assign out_valid = (count != 2'd0) | pin_valid;
    assign out_data = (count != 2'd0) ? first_data : pin_data;
    assign pop = out_valid & out_ready;
    assign held = count + {1'b0, pin_valid};

    // entry loads
    assign first_load = ((count == 2'd0) & ~pop & pin_valid)
                      | ((count == 2'd1) & pop & pin_valid)
                      | ((count == 2'd2) & pop);
    assign second_load = ((count == 2'd1) & ~pop & pin_valid)
                       | ((count == 2'd2) & pop & pin_valid);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pin_valid <= 1'b0;
        count <= 2'd0;
      end else begin
        pin_valid <= (in_valid & in_ready) | (pin_valid & (count == 2'd2) & ~pop);
        if (count == 2'd0) begin
          count <= {1'b0, pin_valid & ~pop};
        end else if (pop) begin
          count <= count - 2'd1 + {1'b0, pin_valid};
        end else if (count == 2'd1) begin
          count <= count + {1'b0, pin_valid};
        end
      end
    end

    // entry registers
    dpa_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_load),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    dpa_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_load),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
      first_data <= (count == 2'd2) ? second_data : pin_data;
    end

    always_ff @(posedge second_clk) begin
      second_data <= pin_data;
    end
  end

endmodule
