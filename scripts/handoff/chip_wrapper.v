// Chip-side registers on the divided-clock ports of crowberry_tof, for the
// multicycle lines of the integration notes

module chip_wrapper (clk_fast, chip_bx, chip_ro, hclk, rst_n, accept_in, ready_in, prim_out, valid_out);
  input clk_fast;
  input chip_bx;
  input chip_ro;
  input hclk;
  input rst_n;
  input accept_in;
  input ready_in;
  output prim_out;
  output valid_out;

  wire accept_q;
  wire ready_q;
  wire prim;
  wire ro_valid;
  wire [22:0] prim_other;

  sg13g2_dfrbpq_1 accept_register (.CLK(chip_bx), .D(accept_in), .RESET_B(rst_n), .Q(accept_q));
  sg13g2_dfrbpq_1 ready_register (.CLK(chip_ro), .D(ready_in), .RESET_B(rst_n), .Q(ready_q));
  sg13g2_dfrbpq_1 prim_register (.CLK(chip_bx), .D(prim), .RESET_B(rst_n), .Q(prim_out));
  sg13g2_dfrbpq_1 valid_register (.CLK(chip_ro), .D(ro_valid), .RESET_B(rst_n), .Q(valid_out));

  crowberry_tof tof (
    .clk_fast(clk_fast),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(rst_n),
    .l1_accept(accept_q),
    .ro_ready(ready_q),
    .trig_prim_0({prim_other, prim}),
    .ro_valid(ro_valid)
  );
endmodule
