// ============================================================================
//  vrd_bank_group.sv    Four history banks of one side
// ============================================================================

module vrd_bank_group (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            rd_en,
  input  logic [1:0]      rd_bank,
  input  logic [7:0]      rd_addr,
  output logic [255:0]    rd_data,
  input  logic            wr_en,
  input  logic [1:0]      wr_bank,
  input  logic [7:0]      wr_addr,
  input  logic [255:0]    wr_data
);

  logic [3:0]           bank_enable;
  logic [3:0]           bank_write;
  logic [3:0][7:0]      bank_addr;
  logic [3:0][255:0]    bank_rdata;
  // One copy of the read select for each byte lane of the read bus
  localparam int LANES = 32;
  logic [LANES-1:0][1:0] rd_bank_q;

  // Access steering
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_write[k]  = wr_en & (wr_bank == 2'(k));
      bank_enable[k] = bank_write[k] | (rd_en & (rd_bank == 2'(k)));
      bank_addr[k]   = bank_write[k] ? wr_addr : rd_addr;
    end
  end

  // Banks
  vrd_sram_256x256 u_bank [3:0] (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (bank_enable),
    .write   (bank_write),
    .addr    (bank_addr),
    .wdata   (wr_data),
    .rdata   (bank_rdata)
  );

  // Read data select. Each byte lane has its own copy of the select, which
  // drives only that lane's mux cells and lies beside them, so that no select
  // net crosses the read bus. Synthesis keeps the copies apart.
  always_ff @(posedge clk) begin
    if (rd_en) begin
      for (int lane = 0; lane < LANES; lane++) begin
        rd_bank_q[lane] <= rd_bank;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rd_data[8*lane +: 8] = bank_rdata[rd_bank_q[lane]][8*lane +: 8];
    end
  end

  // The write-back distance keeps reads and writes on different banks. The
  // check waits for a known reset, since the enables are unknown at power-up.
  read_write_apart : assert property (
    @(posedge clk) disable iff (rst !== 1'b0) !(rd_en && wr_en && (rd_bank == wr_bank))
  );

endmodule
