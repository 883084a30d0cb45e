// SM4 key and data round with one S-box layer

module sm4_key_round (
  input  logic         data_step,
  input  logic [127:0] key_in,
  input  logic [31:0]  constant_key,
  input  logic [127:0] data_in,
  output logic [127:0] key_out,
  output logic [127:0] data_out
);

  logic [31:0] key_mixed;
  logic [31:0] data_mixed;
  logic [31:0] mixed;
  logic [31:0] substituted;
  logic [31:0] key_linear;
  logic [31:0] data_linear;

  // Select the S-box input
  // A data round uses the newest key word, rk(i) = K(i+4), as its round key.
  assign key_mixed = key_in[95:64] ^ key_in[63:32] ^ key_in[31:0] ^ constant_key;
  assign data_mixed = data_in[95:64] ^ data_in[63:32] ^ data_in[31:0] ^ key_in[31:0];
  assign mixed = data_step ? data_mixed : key_mixed;

  // Substitute bytes
  for (genvar i = 0; i < 4; i++) begin : sbox
    sm4_sbox box (
      .data_in  (mixed[8*i+7:8*i]),
      .data_out (substituted[8*i+7:8*i])
    );
  end

  // Apply L' for the key schedule and L for the data round
  assign key_linear = substituted
                    ^ {substituted[18:0], substituted[31:19]}
                    ^ {substituted[8:0], substituted[31:9]};
  assign data_linear = substituted
                     ^ {substituted[29:0], substituted[31:30]}
                     ^ {substituted[21:0], substituted[31:22]}
                     ^ {substituted[13:0], substituted[31:14]}
                     ^ {substituted[7:0], substituted[31:8]};

  // Shift the words, oldest word out
  assign key_out = {key_in[95:0], key_in[127:96] ^ key_linear};
  assign data_out = {data_in[95:0], data_in[127:96] ^ data_linear};

endmodule
