/* Kept bad input of scripts/area_report.py (make area-report): a flat netlist in which the NAND between two
   input ports and an output port feeds no register, clock gate or macro and is fed by none, so that no unit
   can own it. The report must fail on it: 1 cells in no unit, first _3_. */
module iru(clk, rst_n, a, b, y, q);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  output q;
  wire _1_;
  sg13g2_inv_1 _2_ (
    .A(a),
    .Y(_1_)
  );
  sg13g2_nand2_1 _3_ (
    .A(a),
    .B(b),
    .Y(y)
  );
  sg13g2_dfrbpq_1 \u_ring.holding[0]$_DFF_P_  (
    .CLK(clk),
    .D(_1_),
    .Q(q),
    .RESET_B(rst_n)
  );
endmodule
