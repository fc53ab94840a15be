// ====================================================================
// bank_ram.sv   256x64 buffer bank with write and read ports
// ====================================================================

module bank_ram (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data
);

  // Writes go only to a filling buffer and reads only to a ready one,
  // so the two ports never meet in one cycle.
  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (wr_en | rd_en),
    .we_in   (wr_en),
    .addr_in (wr_en ? wr_addr : rd_addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
