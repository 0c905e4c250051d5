// written for the test of scripts/vt_mix.py: half of the cells are SLVT
module vt_bad (input a, output y);
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL u0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u2 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u3 (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_SL u4 ();
endmodule
