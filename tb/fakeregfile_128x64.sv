// Simulation model of the platform register file fakeregfile_128x64 with a plantable stuck-at bit.
// The macro finds its number from its own instance path, the first decimal digits after "g_bank",
// which RTL and netlist names both carry.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  import mcs_sram_fault_pkg::*;

  logic [63:0] memory [0:127];
  int          macro_number;

  function automatic int number_after_bank(input string path);
    int   start;
    int   value;
    bit   found;
    byte  character;

    start = -1;
    for (int i = 0; i + 6 <= path.len(); i++) begin
      if (start < 0 && path.substr(i, i + 5) == "g_bank") begin
        start = i + 6;
      end
    end
    if (start < 0) begin
      return -1;
    end

    value = 0;
    found = 1'b0;
    for (int i = start; i < path.len(); i++) begin
      character = path[i];
      if (character >= "0" && character <= "9") begin
        value = value * 10 + int'(character) - 48;
        found = 1'b1;
      end else if (found) begin
        break;
      end
    end
    return found ? value : -1;
  endfunction

  initial begin
    macro_number = number_after_bank($sformatf("%m"));
  end

  // One process serves both clocks, so that a read and a write on the same edge are seen together
  // whatever order the simulator runs its processes in.
  logic rclk_last;
  logic wclk_last;
  logic read_edge;
  logic write_edge;
  logic collision;
  logic [63:0] word;

  always @(rclk or wclk) begin
    read_edge = (rclk === 1'b1) && (rclk_last !== 1'b1);
    write_edge = (wclk === 1'b1) && (wclk_last !== 1'b1);
    rclk_last = rclk;
    wclk_last = wclk;

    // read, with the planted fault and the same-edge write check
    if (read_edge && ren_in !== 1'b0) begin
      collision = write_edge && (wen_in !== 1'b0) && (waddr_in == raddr_in || ^waddr_in === 1'bx);
      if (ren_in !== 1'b1 || ^raddr_in === 1'bx || collision) begin
        word = 'x;
      end else begin
        word = memory[raddr_in];
        if (fault_macro >= 0 && fault_macro == macro_number && fault_address == int'(raddr_in)) begin
          word[fault_bit] = fault_value;
        end
      end
      rdata_out <= word;
    end

    // masked write, with unknown controls corrupting what they could reach
    if (write_edge && wen_in !== 1'b0) begin
      if (^waddr_in === 1'bx) begin
        for (int a = 0; a < 128; a++) begin
          memory[a] = 'x;
        end
      end else if (wen_in !== 1'b1) begin
        memory[waddr_in] = memory[waddr_in] ^ (wmask_in & 64'bx);
      end else begin
        memory[waddr_in] = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

endmodule
