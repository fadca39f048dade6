module snow3g_fsm (
  input  logic [31:0] r1,
  input  logic [31:0] r2,
  input  logic [31:0] r3,
  input  logic [31:0] s5,
  input  logic [31:0] s15,
  output logic [31:0] f,
  output logic [31:0] r1_next,
  output logic [31:0] r2_next,
  output logic [31:0] r3_next
);

  logic [31:0] substituted_r;
  logic [31:0] substituted_q;

  function automatic logic [7:0] mulx(input logic [7:0] value, input logic [7:0] poly);
    mulx = {value[6:0], 1'b0} ^ (value[7] ? poly : 8'h00);
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] word, input logic [7:0] poly);
    logic [7:0] b0;
    logic [7:0] b1;
    logic [7:0] b2;
    logic [7:0] b3;
    b0 = word[31:24];
    b1 = word[23:16];
    b2 = word[15:8];
    b3 = word[7:0];
    mix[31:24] = mulx(b0 ^ b3, poly) ^ b1 ^ b2 ^ b3;
    mix[23:16] = mulx(b0 ^ b1, poly) ^ b0 ^ b2 ^ b3;
    mix[15:8]  = mulx(b1 ^ b2, poly) ^ b0 ^ b1 ^ b3;
    mix[7:0]   = mulx(b2 ^ b3, poly) ^ b0 ^ b1 ^ b2;
  endfunction

  // s-box bytes, most significant first
  for (genvar n = 0; n < 4; n++) begin : g_sbox
    aes_sbox u_sr (
      .in_byte  (r1[31-8*n -: 8]),
      .out_byte (substituted_r[31-8*n -: 8])
    );

    snow3g_sq u_sq (
      .in_byte  (r2[31-8*n -: 8]),
      .out_byte (substituted_q[31-8*n -: 8])
    );
  end

  assign f = (s15 + r1) ^ r2;
  assign r1_next = r2 + (r3 ^ s5);
  assign r2_next = mix(substituted_r, 8'h1b);
  assign r3_next = mix(substituted_q, 8'h69);

endmodule
