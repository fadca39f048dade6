module aes_key_round (
  input  logic [127:0] key,
  input  logic [7:0]   rcon,
  output logic [127:0] next_key
);

  logic [31:0] word0;
  logic [31:0] word1;
  logic [31:0] word2;
  logic [31:0] word3;
  logic [31:0] substituted;
  logic [31:0] temp;

  assign word0 = key[127:96];
  assign word1 = key[95:64];
  assign word2 = key[63:32];
  assign word3 = key[31:0];

  // sub word of rot word
  for (genvar n = 0; n < 4; n++) begin : g_sub
    aes_sbox u_sbox (
      .in_byte  (word3[31-8*n -: 8]),
      .out_byte (substituted[31-8*n -: 8])
    );
  end

  assign temp = {substituted[23:0], substituted[31:24]} ^ {rcon, 24'h000000};

  // the key-only xors are formed ahead of the s-box output to keep the path short
  assign next_key[127:96] = temp ^ word0;
  assign next_key[95:64]  = temp ^ (word0 ^ word1);
  assign next_key[63:32]  = temp ^ (word0 ^ word1 ^ word2);
  assign next_key[31:0]   = temp ^ (word0 ^ word1 ^ word2 ^ word3);

endmodule
