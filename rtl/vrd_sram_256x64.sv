// ============================================================================
//  vrd_sram_256x64.sv    Single-port 256x64 SRAM with gated clock
// ============================================================================

module vrd_sram_256x64 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          enable,
  input  logic          write,
  input  logic [7:0]    addr,
  input  logic [63:0]   wdata,
  output logic [63:0]   rdata
);

  logic access;
  logic macro_clk;

  // Shifting must never write the memory
  assign access = enable & ~scan_en;

  vrd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
