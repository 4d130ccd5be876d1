// ---------------------------------------------------------------------------
// ns_regfile_64x64.sv: fakeregfile_64x64 with memory BIST collar
// ---------------------------------------------------------------------------
module ns_regfile_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        bist_active,

  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,

  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        macro_wen;
  logic        macro_ren;
  logic [5:0]  macro_waddr;
  logic [5:0]  macro_raddr;
  logic [63:0] macro_wdata;

  // Collar
  // Enables are held low during scan shift so that shifting never writes the array.
  assign macro_wen   = !scan_en && (bist_active ? bist_ce && bist_we  : wen);
  assign macro_ren   = !scan_en && (bist_active ? bist_ce && !bist_we : ren);
  assign macro_waddr = bist_active ? bist_addr  : waddr;
  assign macro_raddr = bist_active ? bist_addr  : raddr;
  assign macro_wdata = bist_active ? bist_wdata : wdata;

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata)
  );

endmodule
