// Tile passes with the weight and activation inputs driven with large exponents while idle
module idle_bus_tb;
  import mirid_pkg::*;

  localparam int K = 3;
  localparam int GAP = 150;
  localparam int FIRST_RESULT = 38;
  localparam int LANE_STEP = 20;

  logic                    clk_core = 1'b0;
  logic                    rst_n = 1'b0;
  logic [63:0]             wgt_in_data = '0;
  logic                    wgt_in_valid = 1'b0;
  logic                    wgt_in_last = 1'b0;
  logic [15:0]             act_in_data = '0;
  logic [3:0]              scan_out;
  logic [63:0]             wgt_out_data;
  logic                    wgt_out_valid;
  logic                    wgt_out_last;
  logic                    res_valid;
  logic [RESULT_WIDTH-1:0] res_data;

  dpa_tile dut (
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

  always #0.5 clk_core = !clk_core;

  // Terms of one pass, column 3 in the top bits. Columns 0 and 1 put 2^226 into bin 15 and cancel
  // it from bin 14, column 2 cancels in bin 11, and column 3 sums to 2^14.
  logic [15:0] activation [K] = '{16'h7800, 16'h7800, 16'h7800};
  logic [63:0] weight [K] = '{64'h0D80_3F80_F800_7800, 64'h0E00_4000_7780_F780, 64'h8D80_C040_7780_F780};

  // results of the reference model, lanes 0 to 3
  logic [31:0] expected [LANES] = '{32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h4680_0000};

  int errors = 0;
  int cycle = 0;
  int last_term_edge = -1;
  int results_seen = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // result check at the stated latency
  always @(posedge clk_core) begin
    if (last_term_edge >= 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (cycle == last_term_edge + FIRST_RESULT + LANE_STEP * lane) begin
          if (!res_valid) begin
            $display("ERROR lane %0d: no result %0d cycles after the last term", lane, FIRST_RESULT + LANE_STEP * lane);
            errors++;
          end else if (res_data !== expected[lane]) begin
            $display("ERROR lane %0d: result %08h, expected %08h", lane, res_data, expected[lane]);
            errors++;
          end else begin
            results_seen++;
          end
        end
      end
    end
  end

  task automatic idle(input int cycles, input logic [15:0] filler);
    repeat (cycles) begin
      @(negedge clk_core);
      wgt_in_valid = 1'b0;
      wgt_in_last = 1'b0;
      wgt_in_data = {4{filler}};
      act_in_data = filler;
    end
  endtask

  task automatic pass(input logic [15:0] filler);
    for (int term = 0; term < K; term++) begin
      @(negedge clk_core);
      wgt_in_valid = 1'b1;
      wgt_in_last = term == K - 1;
      wgt_in_data = weight[term];
      act_in_data = activation[term];
    end
    @(posedge clk_core);
    last_term_edge = cycle + 1;
    idle(GAP, filler);
  endtask

  initial begin
    // reset
    repeat (3) @(negedge clk_core);
    rst_n = 1'b1;
    idle(4, 16'h0000);

    // idle bus at zero, then at exponent 254 and 240
    pass(16'h0000);
    pass(16'h7F7F);
    pass(16'h7800);
    pass(16'hFF7F);
    idle(10, 16'h0000);

    if (results_seen != 4 * LANES) begin
      $display("ERROR %0d of %0d results checked", results_seen, 4 * LANES);
      errors++;
    end
    if (errors == 0) begin
      $display("IDLE_BUS PASS %0d results", results_seen);
    end else begin
      $display("IDLE_BUS FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("IDLE_BUS FAIL watchdog");
    $finish;
  end

endmodule
