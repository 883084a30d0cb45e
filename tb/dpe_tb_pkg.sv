// DPE testbench SM4-GCM model

package dpe_tb_pkg;

  typedef logic [127:0]  block_t;
  typedef logic [1023:0] round_keys_t;

  // SM4 substitution table
  localparam logic [7:0] SM4_SBOX [256] = '{
    8'hd6, 8'h90, 8'he9, 8'hfe, 8'hcc, 8'he1, 8'h3d, 8'hb7, 8'h16, 8'hb6, 8'h14, 8'hc2, 8'h28, 8'hfb, 8'h2c, 8'h05,
    8'h2b, 8'h67, 8'h9a, 8'h76, 8'h2a, 8'hbe, 8'h04, 8'hc3, 8'haa, 8'h44, 8'h13, 8'h26, 8'h49, 8'h86, 8'h06, 8'h99,
    8'h9c, 8'h42, 8'h50, 8'hf4, 8'h91, 8'hef, 8'h98, 8'h7a, 8'h33, 8'h54, 8'h0b, 8'h43, 8'hed, 8'hcf, 8'hac, 8'h62,
    8'he4, 8'hb3, 8'h1c, 8'ha9, 8'hc9, 8'h08, 8'he8, 8'h95, 8'h80, 8'hdf, 8'h94, 8'hfa, 8'h75, 8'h8f, 8'h3f, 8'ha6,
    8'h47, 8'h07, 8'ha7, 8'hfc, 8'hf3, 8'h73, 8'h17, 8'hba, 8'h83, 8'h59, 8'h3c, 8'h19, 8'he6, 8'h85, 8'h4f, 8'ha8,
    8'h68, 8'h6b, 8'h81, 8'hb2, 8'h71, 8'h64, 8'hda, 8'h8b, 8'hf8, 8'heb, 8'h0f, 8'h4b, 8'h70, 8'h56, 8'h9d, 8'h35,
    8'h1e, 8'h24, 8'h0e, 8'h5e, 8'h63, 8'h58, 8'hd1, 8'ha2, 8'h25, 8'h22, 8'h7c, 8'h3b, 8'h01, 8'h21, 8'h78, 8'h87,
    8'hd4, 8'h00, 8'h46, 8'h57, 8'h9f, 8'hd3, 8'h27, 8'h52, 8'h4c, 8'h36, 8'h02, 8'he7, 8'ha0, 8'hc4, 8'hc8, 8'h9e,
    8'hea, 8'hbf, 8'h8a, 8'hd2, 8'h40, 8'hc7, 8'h38, 8'hb5, 8'ha3, 8'hf7, 8'hf2, 8'hce, 8'hf9, 8'h61, 8'h15, 8'ha1,
    8'he0, 8'hae, 8'h5d, 8'ha4, 8'h9b, 8'h34, 8'h1a, 8'h55, 8'had, 8'h93, 8'h32, 8'h30, 8'hf5, 8'h8c, 8'hb1, 8'he3,
    8'h1d, 8'hf6, 8'he2, 8'h2e, 8'h82, 8'h66, 8'hca, 8'h60, 8'hc0, 8'h29, 8'h23, 8'hab, 8'h0d, 8'h53, 8'h4e, 8'h6f,
    8'hd5, 8'hdb, 8'h37, 8'h45, 8'hde, 8'hfd, 8'h8e, 8'h2f, 8'h03, 8'hff, 8'h6a, 8'h72, 8'h6d, 8'h6c, 8'h5b, 8'h51,
    8'h8d, 8'h1b, 8'haf, 8'h92, 8'hbb, 8'hdd, 8'hbc, 8'h7f, 8'h11, 8'hd9, 8'h5c, 8'h41, 8'h1f, 8'h10, 8'h5a, 8'hd8,
    8'h0a, 8'hc1, 8'h31, 8'h88, 8'ha5, 8'hcd, 8'h7b, 8'hbd, 8'h2d, 8'h74, 8'hd0, 8'h12, 8'hb8, 8'he5, 8'hb4, 8'hb0,
    8'h89, 8'h69, 8'h97, 8'h4a, 8'h0c, 8'h96, 8'h77, 8'h7e, 8'h65, 8'hb9, 8'hf1, 8'h09, 8'hc5, 8'h6e, 8'hc6, 8'h84,
    8'h18, 8'hf0, 8'h7d, 8'hec, 8'h3a, 8'hdc, 8'h4d, 8'h20, 8'h79, 8'hee, 8'h5f, 8'h3e, 8'hd7, 8'hcb, 8'h39, 8'h48
  };

  function automatic logic [31:0] rotl(logic [31:0] x, int n);
    return (x << n) | (x >> (32 - n));
  endfunction

  function automatic logic [31:0] sm4_tau(logic [31:0] a);
    return {SM4_SBOX[a[31:24]], SM4_SBOX[a[23:16]], SM4_SBOX[a[15:8]], SM4_SBOX[a[7:0]]};
  endfunction

  function automatic round_keys_t sm4_expand(block_t key);
    logic [31:0] k0, k1, k2, k3, b, ck;
    round_keys_t rk;
    k0 = key[127:96] ^ 32'ha3b1bac6;
    k1 = key[95:64]  ^ 32'h56aa3350;
    k2 = key[63:32]  ^ 32'h677d9197;
    k3 = key[31:0]   ^ 32'hb27022dc;
    for (int i = 0; i < 32; i++) begin
      ck = {8'((4 * i) * 7), 8'((4 * i + 1) * 7), 8'((4 * i + 2) * 7), 8'((4 * i + 3) * 7)};
      b = sm4_tau(k1 ^ k2 ^ k3 ^ ck);
      b = k0 ^ b ^ rotl(b, 13) ^ rotl(b, 23);
      rk[32 * i +: 32] = b;
      k0 = k1; k1 = k2; k2 = k3; k3 = b;
    end
    return rk;
  endfunction

  function automatic block_t sm4_encrypt(round_keys_t rk, block_t plain);
    logic [31:0] x0, x1, x2, x3, b;
    {x0, x1, x2, x3} = plain;
    for (int i = 0; i < 32; i++) begin
      b = sm4_tau(x1 ^ x2 ^ x3 ^ rk[32 * i +: 32]);
      b = x0 ^ b ^ rotl(b, 2) ^ rotl(b, 10) ^ rotl(b, 18) ^ rotl(b, 24);
      x0 = x1; x1 = x2; x2 = x3; x3 = b;
    end
    return {x3, x2, x1, x0};
  endfunction

  // GF(2^128) product in the GCM bit order
  function automatic block_t gf_mult(block_t x, block_t y);
    block_t z = '0;
    block_t v = y;
    for (int i = 127; i >= 0; i--) begin
      if (x[i]) z ^= v;
      v = v[0] ? ((v >> 1) ^ {8'he1, 120'h0}) : (v >> 1);
    end
    return z;
  endfunction

  // Keep bytes 0 to n-1 of a block
  function automatic block_t byte_mask(int n);
    block_t m = '0;
    for (int i = 0; i < 16; i++)
      if (i < n) m[127 - 8 * i -: 8] = 8'hff;
    return m;
  endfunction

  // One GCM message, fed beat by beat
  class gcm_c;
    round_keys_t rk;
    block_t      h, ej0, acc;
    logic [95:0] iv;
    longint      aad_bytes, data_bytes;
    int          counter;

    function void start(block_t key, logic [95:0] iv_in);
      rk = sm4_expand(key);
      h = sm4_encrypt(rk, '0);
      iv = iv_in;
      ej0 = sm4_encrypt(rk, {iv_in, 32'd1});
      acc = '0;
      aad_bytes = 0;
      data_bytes = 0;
      counter = 0;
    endfunction

    function void add_aad(block_t d, int n);
      acc = gf_mult(acc ^ (d & byte_mask(n)), h);
      aad_bytes += n;
    endfunction

    function block_t crypt(block_t d, int n, bit decrypt);
      block_t keystream, result;
      keystream = sm4_encrypt(rk, {iv, 32'(2 + counter)});
      result = (keystream ^ d) & byte_mask(n);
      acc = gf_mult(acc ^ (decrypt ? (d & byte_mask(n)) : result), h);
      counter++;
      data_bytes += n;
      return result;
    endfunction

    function block_t tag();
      return gf_mult(acc ^ {64'(aad_bytes * 8), 64'(data_bytes * 8)}, h) ^ ej0;
    endfunction
  endclass

  // Known answers: GB/T 32907 example and the SM4-GCM example of RFC 8998
  function automatic int model_selftest();
    int failures = 0;
    gcm_c g;
    block_t key, result;
    block_t plain [4];
    block_t cipher [4];

    key = 128'h0123456789abcdeffedcba9876543210;
    result = sm4_encrypt(sm4_expand(key), key);
    if (result !== 128'h681edf34d206965e86b3e94f536e4246) begin
      $display("ERROR model self-test: SM4 example gives %h", result);
      failures++;
    end

    plain = '{128'haaaaaaaaaaaaaaaabbbbbbbbbbbbbbbb, 128'hccccccccccccccccdddddddddddddddd,
              128'heeeeeeeeeeeeeeeeffffffffffffffff, 128'heeeeeeeeeeeeeeeeaaaaaaaaaaaaaaaa};
    cipher = '{128'h17f399f08c67d5ee19d0dc9969c4bb7d, 128'h5fd46fd3756489069157b282bb200735,
               128'hd82710ca5c22f0ccfa7cbf93d496ac15, 128'ha56834cbcf98c397b4024a2691233b8d};
    g = new();
    g.start(key, 96'h00001234567800000000abcd);
    g.add_aad(128'hfeedfacedeadbeeffeedfacedeadbeef, 16);
    g.add_aad(128'habaddad2_000000000000000000000000, 4);
    for (int i = 0; i < 4; i++) begin
      result = g.crypt(plain[i], 16, 1'b0);
      if (result !== cipher[i]) begin
        $display("ERROR model self-test: SM4-GCM block %0d gives %h", i, result);
        failures++;
      end
    end
    if (g.tag() !== 128'h83de3541e4c2b58177e065a9bf7b62ec) begin
      $display("ERROR model self-test: SM4-GCM tag %h", g.tag());
      failures++;
    end
    return failures;
  endfunction

endpackage
