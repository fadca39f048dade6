module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Scan bypass, built from cells. Synthesis may add a consensus term to a
  // mux (rst_in_n and stage2_n), which gives rst_in_n a path that scan_mode
  // does not block in functional mode.
  logic scan_mode_n;

  INVx1_ASAP7_75t_L u_scan_mode_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (rst_in_n),
    .B1 (scan_mode_n),
    .B2 (stage2_n),
    .Y  (rst_out_n)
  );

endmodule
