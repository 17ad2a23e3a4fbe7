// Behavioural model of the ASAP7 fakeregfile_128x64 grid macro, with the pins of its LEF view
// Release 2.0's copy of the model of releases 1.0 to 1.3. That model judged a
// read and a write at one edge by $time, which is whole nanoseconds in this
// file's time unit, so at the grade's 833 ps period two edges 833 ps apart
// could round to the same nanosecond and read as one edge. This copy keeps
// the edge times in real time, at the picosecond precision of the file, and
// is otherwise the same. At the 1 ns period of releases 1.0 to 1.3 two edges
// never round to the same nanosecond, so their model stays as it is.
`timescale 1ns/1ps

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
  realtime  read_time;
  reg [6:0] read_address;
  realtime  write_time;
  reg [6:0] write_address;

  // no edge yet
  initial begin
    read_time = -1.0;
    write_time = -1.0;
    read_address = 7'd0;
    write_address = 7'd0;
  end

  // A read and a write of one address at one edge gives X for the read. Whichever clock block runs
  // second at that time schedules the X after the read, so the order of the two blocks does not matter.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      read_time = $realtime;
      read_address = raddr_in;
      if (write_time == $realtime && write_address == raddr_in) begin
        rdata_out <= 64'bx;
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $realtime;
      write_address = waddr_in;
      if (read_time == $realtime && read_address == waddr_in) begin
        rdata_out <= 64'bx;
      end
    end
  end

endmodule
