// Queue store macro with the memory test port
module mcs_sram_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        mbist_active,
  input  logic        mbist_read,
  input  logic        mbist_write,
  input  logic [6:0]  mbist_addr,
  input  logic        mbist_data,
  output logic [63:0] read_data
);

  // Timing constraints set case analysis on this flop, so it must stay a register.
  logic mbist_select_q;

  always_ff @(posedge clk) begin
    mbist_select_q <= mbist_active;
  end

  // test or functional port
  logic        ren;
  logic        wen;
  logic [6:0]  raddr;
  logic [6:0]  waddr;
  logic [63:0] wdata;

  assign ren = mbist_select_q ? mbist_read : read_enable;
  assign wen = mbist_select_q ? mbist_write : write_enable;
  assign raddr = mbist_select_q ? mbist_addr : read_address;
  assign waddr = mbist_select_q ? mbist_addr : write_address;
  assign wdata = mbist_select_q ? {64{mbist_data}} : write_data;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
