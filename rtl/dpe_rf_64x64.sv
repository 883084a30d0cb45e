// Register file 64x64 with BIST port

module dpe_rf_64x64 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,

  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic [5:0]  bist_read_addr,
  input  logic        bist_write,
  input  logic [5:0]  bist_write_addr,
  input  logic [63:0] bist_write_data,

  output logic [63:0] read_data
);

  logic        macro_read;
  logic [5:0]  macro_read_addr;
  logic        macro_write;
  logic [5:0]  macro_write_addr;
  logic [63:0] macro_write_data;

  // Select the port
  always_comb begin
    if (bist_enable) begin
      macro_read = bist_read;
      macro_read_addr = bist_read_addr;
      macro_write = bist_write;
      macro_write_addr = bist_write_addr;
      macro_write_data = bist_write_data;
    end else begin
      macro_read = read_enable;
      macro_read_addr = read_addr;
      macro_write = write_enable;
      macro_write_addr = write_addr;
      macro_write_data = write_data;
    end

    // Keep the array quiet during scan shift
    if (scan_en) begin
      macro_read = 1'b0;
      macro_write = 1'b0;
    end
  end

  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .ren_in    (macro_read),
    .raddr_in  (macro_read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_write),
    .waddr_in  (macro_write_addr),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
