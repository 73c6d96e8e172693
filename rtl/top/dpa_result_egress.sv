// Result egress: reads complete sets from the result SRAM and sends them on m_axis_res.
// A read waits in any cycle in which the collector writes. Read data is registered and then
// written into a three-entry register slice, whose entry registers load on the write side only.
// m_axis_res_tready reaches only the read pointer, the count of held words, the tvalid register,
// the credit count and set_sent, all flops without clock gates; tdata and tlast come from the entry
// that the read pointer (a register) selects. Reads are issued only while the words in flight and
// the words held fit in the three entries.
module dpa_result_egress
  import mirid_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          set_done,
  input  logic                          write_busy,
  output logic                          read_enable,
  output logic [6:0]                    read_address,
  input  logic [2*RESULT_WIDTH-1:0]     read_data,
  output logic                          set_sent,

  output logic                          m_axis_res_tvalid,
  input  logic                          m_axis_res_tready,
  output logic [2*RESULT_WIDTH-1:0]     m_axis_res_tdata,
  output logic                          m_axis_res_tlast
);

  localparam int WIDTH = 2 * RESULT_WIDTH;
  localparam int ENTRIES = 3;

  logic [3:0]       sets_ready;
  logic [2:0]       slot;
  logic [3:0]       word;
  logic             read_end;
  logic [1:0]       in_flight;
  logic             sram_valid;
  logic             sram_last;
  logic             data_valid;
  logic             data_last;
  logic [WIDTH-1:0] data_word;
  logic             data_clk;
  logic             take;
  logic [ENTRIES-1:0] write_pointer;
  logic [ENTRIES-1:0] read_pointer;
  logic [1:0]       held;
  logic [1:0]       held_next;
  logic [WIDTH-1:0] entry [ENTRIES];
  logic [ENTRIES-1:0] entry_last;
  logic [WIDTH-1:0] head;

  // SRAM reads, collector first
  assign read_enable = (sets_ready != 4'd0) & (in_flight != 2'd3) & ~write_busy;
  assign read_address = {slot, word};
  assign read_end = word == 4'(SET_WORDS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sets_ready <= 4'd0;
      slot <= 3'd0;
      word <= 4'd0;
      in_flight <= 2'd0;
      sram_valid <= 1'b0;
      sram_last <= 1'b0;
      data_valid <= 1'b0;
      data_last <= 1'b0;
      set_sent <= 1'b0;
    end else begin
      sets_ready <= sets_ready + {3'd0, set_done} - {3'd0, read_enable & read_end};
      if (read_enable) begin
        if (read_end) begin
          word <= 4'd0;
          slot <= slot + 3'd1;
        end else begin
          word <= word + 4'd1;
        end
      end
      in_flight <= in_flight + {1'b0, read_enable} - {1'b0, take};
      sram_valid <= read_enable;
      sram_last <= read_enable & read_end;
      data_valid <= sram_valid;
      data_last <= sram_last;
      set_sent <= take & m_axis_res_tlast;
    end
  end

  // read data register
  dpa_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (sram_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_word <= read_data;
  end

  // Register slice: the entries load from the read data register on the write side alone, so
  // their clock gates never see tready. The word at the head leaves through the output mux. The
  // last flags are reset, so that tlast is known from reset on.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    always_ff @(posedge clk) begin
      if (data_valid && write_pointer[index]) begin
        entry[index] <= data_word;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_last[index] <= 1'b0;
      end else if (data_valid && write_pointer[index]) begin
        entry_last[index] <= data_last;
      end
    end
  end

  always_comb begin
    head = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      head |= read_pointer[index] ? entry[index] : '0;
    end
  end

  assign m_axis_res_tdata = head;
  assign m_axis_res_tlast = |(read_pointer & entry_last);
  assign take = m_axis_res_tvalid & m_axis_res_tready;
  assign held_next = held + {1'b0, data_valid} - {1'b0, take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= ENTRIES'(1);
      read_pointer <= ENTRIES'(1);
      held <= 2'd0;
      m_axis_res_tvalid <= 1'b0;
    end else begin
      if (data_valid) begin
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      end
      if (take) begin
        read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
      end
      held <= held_next;
      m_axis_res_tvalid <= held_next != 2'd0;
    end
  end

  // Registers start unknown, so the checks below wait until reset has been asserted for two
  // cycles in a row. These registers feed only the assertions and are removed in synthesis.
  logic [1:0] reset_cycles = 2'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_cycles != 2'd2)
        reset_cycles <= reset_cycles + 2'd1;
    end else if (reset_cycles != 2'd2) begin
      reset_cycles <= 2'd0;
    end
  end

  // Credits keep the register slice from overflowing, tvalid follows the count of held words,
  // and both pointers stay one-hot.
  always @(posedge clk) begin
    if (rst_n && reset_cycles == 2'd2) begin
      if (data_valid) begin
        assert (held != 2'd3);
      end
      assert (m_axis_res_tvalid == (held != 2'd0));
      assert ($onehot(read_pointer) && $onehot(write_pointer));
    end
  end

endmodule
