// The design's bank and a changed copy side by side on one clock and the same inputs
module bank_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [6:0]  address,
  input  logic [63:0] data,
  input  logic [1:0]  mask,
  input  logic        clear_valid,
  input  logic [6:0]  clear_address,
  input  logic        drain_valid,
  input  logic [6:0]  drain_address,
  input  logic [63:0] read_data
);

  logic        original_drain_data_valid;
  logic [63:0] original_drain_data;
  logic        original_busy;
  logic        original_clock_enable;
  logic        changed_drain_data_valid;
  logic [63:0] changed_drain_data;
  logic        changed_busy;
  logic        changed_clock_enable;

  cse_bank original (
    .clk              (clk),
    .rst_n            (rst_n),
    .valid            (valid),
    .address          (address),
    .data             (data),
    .mask             (mask),
    .clear_valid      (clear_valid),
    .clear_address    (clear_address),
    .drain_valid      (drain_valid),
    .drain_address    (drain_address),
    .drain_data_valid (original_drain_data_valid),
    .drain_data       (original_drain_data),
    .busy             (original_busy),
    .clock_enable     (original_clock_enable)
  );

  cse_bank_mutant changed (
    .clk              (clk),
    .rst_n            (rst_n),
    .valid            (valid),
    .address          (address),
    .data             (data),
    .mask             (mask),
    .clear_valid      (clear_valid),
    .clear_address    (clear_address),
    .drain_valid      (drain_valid),
    .drain_address    (drain_address),
    .drain_data_valid (changed_drain_data_valid),
    .drain_data       (changed_drain_data),
    .busy             (changed_busy),
    .clock_enable     (changed_clock_enable)
  );

  // Both banks run on one clock. In the top each bank has a gate of its own,
  // and port_clock_enable shows that the two gates would open alike.
  always_comb begin
    port_drain_data_valid: assert (changed_drain_data_valid == original_drain_data_valid);
    port_drain_data: assert (changed_drain_data == original_drain_data);
    port_busy: assert (changed_busy == original_busy);
    port_clock_enable: assert (changed_clock_enable == original_clock_enable);
  end

  // the macro's pins, the read address only while a read is asserted
  always_comb begin
    macro_read: assert (changed.ram.read == original.ram.read);
    macro_read_address: assert (!original.ram.read || changed.ram.read_address == original.ram.read_address);
    macro_write: assert (changed.ram.write == original.ram.write);
    macro_write_address: assert (changed.ram.write_address == original.ram.write_address);
    macro_write_data: assert (changed.ram.write_data == original.ram.write_data);
    macro_write_mask: assert (changed.ram.write_mask == original.ram.write_mask);
  end

  // Every register matches, stage1_address only behind stage1_valid. These make the proof
  // inductive and are claims of their own.
  always_comb begin
    assert (changed.stage1_valid == original.stage1_valid);
    assert (changed.stage1_clear == original.stage1_clear);
    assert (changed.stage1_drain == original.stage1_drain);
    assert (!original.stage1_valid || changed.stage1_address == original.stage1_address);
    assert (changed.stage1_mask == original.stage1_mask);
    assert (changed.stage1_low == original.stage1_low);
    assert (changed.stage1_high == original.stage1_high);
    assert (changed.stage2_valid == original.stage2_valid);
    assert (changed.stage2_drain == original.stage2_drain);
    assert (changed.stage2_address == original.stage2_address);
    assert (changed.stage2_mask == original.stage2_mask);
    assert (changed.stage2_low == original.stage2_low);
    assert (changed.stage2_high == original.stage2_high);
    assert (changed.select_stage3 == original.select_stage3);
    assert (changed.select_stage4 == original.select_stage4);
    assert (changed.select_memory == original.select_memory);
    assert (changed.stage3_valid == original.stage3_valid);
    assert (changed.stage3_drain == original.stage3_drain);
    assert (changed.stage3_address == original.stage3_address);
    assert (changed.stage3_mask == original.stage3_mask);
    assert (changed.stage3_sum == original.stage3_sum);
    assert (changed.stage4_sum == original.stage4_sum);
  end

`ifdef WHOLE_ADDRESS
  // stage1_address compared in every cycle
  always_comb begin
    whole_address: assert (changed.stage1_address == original.stage1_address);
  end
`endif

endmodule
