// ============================================================================
// scd_sram_acc.sv: accumulator SRAM with registered ports
// ============================================================================
module scd_sram_acc (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [149:0] wdata,
  output logic [149:0] rdata
);

  logic         ce_q;
  logic         we_q;
  logic         read_q;
  logic         request_clk;
  logic         read_clk;
  logic [5:0]   addr_q;
  logic [149:0] wdata_q;
  logic [149:0] rdata_q;

  // Bits 255:150 carry nothing and are read back unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Clock gates
  // The macro ignores its request pins while ce_q is low, and rd_out moves
  // only on the edge of a read, so each group is clocked only when it takes
  // a new value.
  scd_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  scd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  // Macro inputs
  always_ff @(posedge clk) begin
    ce_q   <= ce;
    read_q <= ce_q & ~we_q;
  end

  always_ff @(posedge request_clk) begin
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  fakeram7_64x256 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   ({106'd0, wdata_q}),
    .clk     (clk),
    .ce_in   (ce_q)
  );

  // Macro output
  always_ff @(posedge read_clk) begin
    rdata_q <= macro_rdata[149:0];
  end

  assign rdata = rdata_q;

endmodule
