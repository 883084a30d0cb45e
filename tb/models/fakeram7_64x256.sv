// Simulation model of fakeram7_64x256

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [64];

  // Fill the array with random data, as after power-up
  initial begin
    for (int word = 0; word < 64; word++) begin
      for (int bit_index = 0; bit_index < 256; bit_index += 32) begin
        mem[word][bit_index +: 32] = $urandom;
      end
    end
    for (int bit_index = 0; bit_index < 256; bit_index += 32) begin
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
