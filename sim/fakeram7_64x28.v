// Behavioural model of the ASAP7 fakeram7_64x28 table macro, with the pins of its LEF view

module fakeram7_64x28 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [5:0]  addr_in,
  input      [27:0] wd_in,
  output reg [27:0] rd_out
);

  reg [27:0] memory [0:63];

  integer index;

  // An unknown address or control corrupts what the access could have touched,
  // so a missing enable or a floating address shows in simulation.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      if (^addr_in === 1'bx)
        rd_out <= {28{1'bx}};
      else
        rd_out <= memory[addr_in];
    end

    if (ce_in === 1'b1 && we_in === 1'b1) begin
      if (^addr_in === 1'bx) begin
        for (index = 0; index < 64; index = index + 1)
          memory[index] <= {28{1'bx}};
      end
      else begin
        memory[addr_in] <= wd_in;
      end
    end

    if (ce_in !== 1'b0 && (ce_in !== 1'b1 || (we_in !== 1'b0 && we_in !== 1'b1))) begin
      rd_out <= {28{1'bx}};
      if (we_in !== 1'b0) begin
        if (^addr_in === 1'bx) begin
          for (index = 0; index < 64; index = index + 1)
            memory[index] <= {28{1'bx}};
        end
        else begin
          memory[addr_in] <= {28{1'bx}};
        end
      end
    end
  end

endmodule
