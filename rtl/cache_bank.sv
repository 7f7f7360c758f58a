// One direct-mapped bank of the checkpoint cache, 256 blocks of 256 bits with a
// tag word each. A lookup reads data and tag together, compares in the next cycle
// and registers the block, the hit flag and the destination for the crossbar, and a
// miss for the miss unit. Fills write data and tag in one cycle and never meet a
// lookup, because the crossbar keeps the bank free for them. The sweep writes
// invalid tags to all 256 sets in the cycles that no lookup or fill uses.

module cache_bank #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         lookup_valid,
  input  logic [7:0]   lookup_set,
  input  logic [14:0]  lookup_tag,
  input  logic [8:0]   lookup_dest,

  input  logic         fill_valid,
  input  logic [7:0]   fill_set,
  input  logic [14:0]  fill_tag,
  input  logic [255:0] fill_data,

  input  logic         sweep_start,
  output logic         sweep_busy,

  output logic         out_valid,
  output logic         out_hit,
  output logic [8:0]   out_dest,
  output logic [255:0] out_data,

  output logic         miss_valid,
  output logic [25:0]  miss_block,
  output logic [1:0]   miss_lane,
  output logic [3:0]   miss_ctx,

  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic         data_bist_fail,
  output logic         tag_bist_fail
);

  logic [7:0]   sweep_set;
  logic         sweep_write;

  logic         data_ce;
  logic         data_we;
  logic [7:0]   data_addr;
  logic [255:0] data_rdata;

  logic         tag_ce;
  logic         tag_we;
  logic [7:0]   tag_addr;
  logic [31:0]  tag_wdata;
  logic [31:0]  tag_rdata;

  // Port use, fill first
  assign sweep_write = sweep_busy && !fill_valid && !lookup_valid;

  assign data_ce = lookup_valid || fill_valid;
  assign data_we = fill_valid;
  assign data_addr = fill_valid ? fill_set : lookup_set;

  assign tag_ce = lookup_valid || fill_valid || sweep_write;
  assign tag_we = fill_valid || sweep_write;

  always_comb begin
    if (fill_valid) begin
      tag_addr = fill_set;
    end else if (lookup_valid) begin
      tag_addr = lookup_set;
    end else begin
      tag_addr = sweep_set;
    end
  end

  assign tag_wdata = {16'd0, fill_valid, fill_tag & {15{fill_valid}}};

  sram_256x256 u_data (
    .clk         (clk),
    .ce          (data_ce),
    .we          (data_we),
    .addr        (data_addr),
    .wdata       (fill_data),
    .rdata       (data_rdata),
    .bist_mode   (bist_mode),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (data_bist_fail)
  );

  sram_256x32 u_tag (
    .clk         (clk),
    .ce          (tag_ce),
    .we          (tag_we),
    .addr        (tag_addr),
    .wdata       (tag_wdata),
    .rdata       (tag_rdata),
    .bist_mode   (bist_mode),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (tag_bist_fail)
  );

  // Tag sweep
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_busy <= 1'b0;
      sweep_set <= '0;
    end else if (sweep_start) begin
      sweep_busy <= 1'b1;
      sweep_set <= '0;
    end else if (sweep_write) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'd255) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // Lookup in flight
  logic        read_valid;
  logic [7:0]  read_set;
  logic [14:0] read_tag;
  logic [8:0]  read_dest;
  logic        hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid && !fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      read_set <= lookup_set;
      read_tag <= lookup_tag;
      read_dest <= lookup_dest;
    end
  end

  // Tag compare
  assign hit = tag_rdata[15] && tag_rdata[14:0] == read_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      miss_valid <= 1'b0;
    end else begin
      out_valid <= read_valid;
      miss_valid <= read_valid && !hit;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      out_hit <= hit;
      out_dest <= read_dest;
      out_data <= data_rdata;
      miss_block <= {read_tag, read_set, 3'(BANK)};
      miss_lane <= read_dest[8:7];
      miss_ctx <= read_dest[5:2];
    end
  end

  // Checks run once a reset has acted
  // From a random start the reset can read as released before its
  // synchronizer has seen rst_n. A flag that starts clear and that only the
  // reset sets keeps the checks off until then. It drives nothing else.
  logic reset_seen = 1'b0;
  logic checks_on;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  assign checks_on = reset_seen && reset === 1'b0;

  // A fill owns the bank for its cycle, so a lookup here would be lost
  assert property (@(posedge clk) disable iff (!checks_on) !(lookup_valid && fill_valid));

endmodule
