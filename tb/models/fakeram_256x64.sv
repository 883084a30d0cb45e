// Simulation model of fakeram_256x64

module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0]  mem [256];

  // Fill the array with random data, as after power-up
  initial begin
    for (int word = 0; word < 256; word++) begin
      for (int bit_index = 0; bit_index < 64; bit_index += 32) begin
        mem[word][bit_index +: 32] = $urandom;
      end
    end
    for (int bit_index = 0; bit_index < 64; bit_index += 32) begin
      rd_out[bit_index +: 32] = $urandom;
    end
  end

  // Read the old word and write the new one on the same edge
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
