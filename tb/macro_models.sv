`timescale 1ns/1ps

// Behavioural models of the four SRAM macros, with fault planting and access counts

package macro_faults;

  // One stuck cell, in every macro whose instance path contains one of the names
  string stuck_names [$];
  int    stuck_word = 0;
  int    stuck_bit = 0;
  bit    stuck_value = 0;
  bit    stuck_on = 0;

  // accesses of every macro together, cleared by the testbench
  longint reads = 0;
  longint writes = 0;

  function automatic bit path_contains(string path, string name);
    if (name.len() == 0 || name.len() > path.len())
      return 0;
    for (int start = 0; start + name.len() <= path.len(); start++) begin
      if (path.substr(start, start + name.len() - 1) == name)
        return 1;
    end
    return 0;
  endfunction

  function automatic bit stuck_here(string path);
    if (!stuck_on)
      return 0;
    foreach (stuck_names[index]) begin
      if (path_contains(path, stuck_names[index]))
        return 1;
    end
    return 0;
  endfunction

endpackage

// Single-port array: a read returns the word before the write of the same
// cycle, and the read data is unknown after a cycle with ce low.
module macro_array #(
  parameter int BITS = 32
) (
  input  logic            clk,
  input  logic            ce_in,
  input  logic            we_in,
  input  logic [7:0]      addr_in,
  input  logic [BITS-1:0] wd_in,
  output logic [BITS-1:0] rd_out
);

  logic [BITS-1:0] mem [0:255];
  string           path;

  initial path = $sformatf("%m");

  always @(posedge clk) begin
    if (ce_in) begin
      // an unknown address or write enable may have written anywhere
      if ($isunknown({we_in, addr_in})) begin
        for (int word = 0; word < 256; word++)
          mem[word] <= 'x;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (we_in === 1'b1)
        macro_faults::writes++;
      else if (we_in === 1'b0)
        macro_faults::reads++;
    end else begin
      rd_out <= 'x;
    end

    // The planted cell holds its value through every write.
    if (macro_faults::stuck_here(path))
      mem[macro_faults::stuck_word][macro_faults::stuck_bit % BITS] <= macro_faults::stuck_value;
  end

endmodule

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  macro_array #(.BITS(256)) u_array (.*);
endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  macro_array #(.BITS(32)) u_array (.*);
endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  macro_array #(.BITS(128)) u_array (.*);
endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  macro_array #(.BITS(64)) u_array (.*);
endmodule
