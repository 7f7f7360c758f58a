// Single-port 256-bit SRAM with its BIST access and comparator

module sram_256x256 (
  input  logic             clk,

  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [255:0]     wdata,
  output logic [255:0]     rdata,

  input  logic             bist_mode,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_check,
  input  logic             bist_expect,
  input  logic             bist_clear,
  output logic             bist_fail
);

  localparam int WIDTH = 256;

  logic             ram_ce;
  logic             ram_we;
  logic [7:0]       ram_addr;
  logic [WIDTH-1:0] ram_wdata;
  logic [WIDTH-1:0] ram_rdata;
  logic             mismatch;

  // Port select
  assign ram_ce = bist_mode ? bist_ce : ce;
  assign ram_we = bist_mode ? bist_we : we;
  assign ram_addr = bist_mode ? bist_addr : addr;
  assign ram_wdata = bist_mode ? {WIDTH{bist_data}} : wdata;

  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  assign rdata = ram_rdata;

  // Solid background compare
  assign mismatch = ram_rdata != {WIDTH{bist_expect}};

  // The flag has no reset of its own, so the BIST controller holds
  // bist_clear while the core is in reset.
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_mode && bist_check && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
