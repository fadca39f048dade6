module aes_round (
  input  logic [127:0] state,
  input  logic [127:0] round_key,
  input  logic         last,
  output logic [127:0] result
);

  logic [15:0][7:0] substituted;
  logic [15:0][7:0] shifted;
  logic [15:0][7:0] mixed;

  // byte n of the state is bits 127-8n down to 120-8n
  for (genvar n = 0; n < 16; n++) begin : g_sub
    aes_sbox u_sbox (
      .in_byte  (state[127-8*n -: 8]),
      .out_byte (substituted[n])
    );
  end

  // shift rows, byte 4c+r takes column (c+r) mod 4
  for (genvar column = 0; column < 4; column++) begin : g_shift
    for (genvar row = 0; row < 4; row++) begin : g_row
      assign shifted[4*column+row] = substituted[4*((column+row)%4)+row];
    end
  end

  // mix columns
  function automatic logic [7:0] xtime(input logic [7:0] value);
    xtime = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  for (genvar column = 0; column < 4; column++) begin : g_mix
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;

    assign a0 = shifted[4*column];
    assign a1 = shifted[4*column+1];
    assign a2 = shifted[4*column+2];
    assign a3 = shifted[4*column+3];

    assign mixed[4*column]   = xtime(a0 ^ a1) ^ a1 ^ a2 ^ a3;
    assign mixed[4*column+1] = xtime(a1 ^ a2) ^ a2 ^ a3 ^ a0;
    assign mixed[4*column+2] = xtime(a2 ^ a3) ^ a3 ^ a0 ^ a1;
    assign mixed[4*column+3] = xtime(a3 ^ a0) ^ a0 ^ a1 ^ a2;
  end

  // add round key
  for (genvar n = 0; n < 16; n++) begin : g_add
    assign result[127-8*n -: 8] = (last ? shifted[n] : mixed[n]) ^ round_key[127-8*n -: 8];
  end

endmodule
