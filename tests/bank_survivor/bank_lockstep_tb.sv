// The design's bank and a changed copy on the same inputs, every output compared at every edge
module bank_lockstep_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic free_clock = 1'b0;

  logic        valid = 1'b0;
  logic [6:0]  address = 7'd0;
  logic [63:0] data = 64'd0;
  logic [1:0]  mask = 2'b00;
  logic        clear_valid = 1'b0;
  logic [6:0]  clear_address = 7'd0;
  logic        drain_valid = 1'b0;
  logic [6:0]  drain_address = 7'd0;

  logic        original_drain_data_valid;
  logic [63:0] original_drain_data;
  logic        original_busy;
  logic        original_clock_enable;
  logic        changed_drain_data_valid;
  logic [63:0] changed_drain_data;
  logic        changed_busy;
  logic        changed_clock_enable;

  logic original_gate_open;
  logic changed_gate_open;
  logic original_clk;
  logic changed_clk;

  int cycles = 0;
  int mismatches = 0;
  int address_differs = 0;
  int address_differs_on_read = 0;
  int requests = 0;
  int resets = 0;

  always #0.5 clk = ~clk;

  // Each bank has its own gate, as in the top. With free_clock the gates stay open, as under test_mode.
  always @(clk or original_clock_enable or changed_clock_enable or rst_n or free_clock) begin
    if (!clk) begin
      original_gate_open = original_clock_enable | ~rst_n | free_clock;
      changed_gate_open = changed_clock_enable | ~rst_n | free_clock;
    end
  end

  assign original_clk = clk & original_gate_open;
  assign changed_clk = clk & changed_gate_open;

  cse_bank original (
    .clk              (original_clk),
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
    .clk              (changed_clk),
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

  // outputs in every cycle, valid or not
  always @(negedge clk) begin
    if (cycles >= 2) begin
      if (changed_drain_data_valid !== original_drain_data_valid || changed_drain_data !== original_drain_data || changed_busy !== original_busy || changed_clock_enable !== original_clock_enable) begin
        if (mismatches < 10) begin
          $error("cycle %0d: outputs differ, valid %b/%b data %h/%h busy %b/%b enable %b/%b", cycles, original_drain_data_valid, changed_drain_data_valid, original_drain_data, changed_drain_data, original_busy, changed_busy, original_clock_enable, changed_clock_enable);
        end
        mismatches++;
      end
      if (changed.ram.read_address !== original.ram.read_address) begin
        address_differs++;
        if (original.ram.read || changed.ram.read) begin
          address_differs_on_read++;
        end
      end
    end
    cycles++;
  end

  function automatic logic [63:0] point_pair(input logic [1:0] point_mask);
    logic [25:0] low;
    logic [25:0] high;
    low = $urandom;
    high = $urandom;
    point_pair = 64'd0;
    if (point_mask[0]) begin
      point_pair[31:0] = {{6{low[25]}}, low};
    end
    if (point_mask[1]) begin
      point_pair[63:32] = {{6{high[25]}}, high};
    end
  endfunction

  // Idle cycles keep random addresses and data on the ports, as the route may leave them.
  task automatic idle();
    @(negedge clk);
    valid <= 1'b0;
    clear_valid <= 1'b0;
    drain_valid <= 1'b0;
    address <= $urandom;
    clear_address <= $urandom;
    drain_address <= $urandom;
    data <= {$urandom, $urandom};
  endtask

  task automatic request(input logic [6:0] word);
    @(negedge clk);
    valid <= 1'b0;
    clear_valid <= 1'b0;
    drain_valid <= 1'b0;
    address <= $urandom;
    clear_address <= $urandom;
    drain_address <= $urandom;
    data <= {$urandom, $urandom};
    case ($urandom_range(5))
      0: begin
        clear_valid <= 1'b1;
        clear_address <= word;
      end
      1: begin
        drain_valid <= 1'b1;
        drain_address <= word;
      end
      default: begin
        valid <= 1'b1;
        address <= word;
        mask <= 2'($urandom_range(1, 3));
        data <= point_pair(2'b11);
      end
    endcase
    requests++;
  endtask

  initial begin
    int seed;
    logic [6:0] word;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    free_clock = $test$plusargs("free_clock");

    // reset and clear
    repeat (5) idle();
    rst_n <= 1'b1;
    for (int index = 0; index < 128; index++) begin
      @(negedge clk);
      clear_valid <= 1'b1;
      clear_address <= 7'(index);
    end
    idle();

    // bursts on a few words, gaps of 1 to 8 cycles, and core resets in mid-burst
    for (int burst = 0; burst < 3000; burst++) begin
      word = $urandom;
      repeat ($urandom_range(1, 12)) begin
        request(word + 7'($urandom_range(2)));
      end
      repeat ($urandom_range(1, 8)) begin
        idle();
      end
      if ($urandom_range(99) == 0) begin
        request($urandom);
        @(negedge clk);
        rst_n <= 1'b0;
        resets++;
        repeat ($urandom_range(1, 4)) idle();
        @(negedge clk);
        rst_n <= 1'b1;
      end
    end
    repeat (8) idle();

    $display("bank_lockstep_tb: %0d cycles, %0d requests, %0d resets, free clock %0d", cycles, requests, resets, free_clock);
    $display("bank_lockstep_tb: read address differs in %0d cycles, %0d of them with a read; outputs differ in %0d", address_differs, address_differs_on_read, mismatches);
    if (mismatches == 0 && address_differs_on_read == 0) begin
      $display("LOCKSTEP SAME");
    end else begin
      $fatal(1, "LOCKSTEP DIFFERS");
    end
    $finish;
  end

endmodule
