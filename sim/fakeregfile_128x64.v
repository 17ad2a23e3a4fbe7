// Behavioural model of the ASAP7 fakeregfile_128x64 grid macro, with the pins of its LEF view

module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  // last read and write edges
  time      read_time;
  reg [6:0] read_address;
  time      write_time;
  reg [6:0] write_address;

  // no edge yet
  initial begin
    read_time = {64{1'b1}};
    write_time = {64{1'b1}};
    read_address = 7'd0;
    write_address = 7'd0;
  end

  // A read and a write of one address at one edge gives X for the read. Whichever clock block runs
  // second at that time schedules the X after the read, so the order of the two blocks does not matter.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      read_time = $time;
      read_address = raddr_in;
      if (write_time == $time && write_address == raddr_in) begin
        rdata_out <= 64'bx;
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $time;
      write_address = waddr_in;
      if (read_time == $time && read_address == waddr_in) begin
        rdata_out <= 64'bx;
      end
    end
  end

endmodule
