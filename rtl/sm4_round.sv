// SM4 round

module sm4_round (
  input  logic [127:0] state_in,
  input  logic [31:0]  round_key,
  output logic [127:0] state_out
);

  logic [31:0] mixed;
  logic [31:0] substituted;
  logic [31:0] linear;

  // Combine the three newest words with the round key
  assign mixed = state_in[95:64] ^ state_in[63:32] ^ state_in[31:0] ^ round_key;

  // Substitute bytes
  for (genvar i = 0; i < 4; i++) begin : sbox
    sm4_sbox box (
      .data_in  (mixed[8*i+7:8*i]),
      .data_out (substituted[8*i+7:8*i])
    );
  end

  // Apply L
  assign linear = substituted
                ^ {substituted[29:0], substituted[31:30]}
                ^ {substituted[21:0], substituted[31:22]}
                ^ {substituted[13:0], substituted[31:14]}
                ^ {substituted[7:0], substituted[31:8]};

  // Shift the words, oldest word out
  assign state_out = {state_in[95:0], state_in[127:96] ^ linear};

endmodule
