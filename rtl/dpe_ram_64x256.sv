// Single-port RAM 64x256 with BIST port

module dpe_ram_64x256 (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,

  input  logic         bist_enable,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic [255:0] bist_wdata,

  output logic [255:0] rdata
);

  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;

  // Select the port
  always_comb begin
    if (bist_enable) begin
      macro_ce = bist_ce;
      macro_we = bist_we;
      macro_addr = bist_addr;
      macro_wdata = bist_wdata;
    end else begin
      macro_ce = ce;
      macro_we = we;
      macro_addr = addr;
      macro_wdata = wdata;
    end

    // Keep the array quiet during scan shift
    if (scan_en) begin
      macro_ce = 1'b0;
      macro_we = 1'b0;
    end
  end

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
