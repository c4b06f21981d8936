// Clock select on kit cells, with select held static by the timing constraints
//
// The mux is instantiated rather than inferred because synthesis otherwise
// builds a glitch-free form with a term that keeps clock_b live while select
// is 0, and every register then sees both clocks.
module hos_clock_mux (
  input  logic clock_a,
  input  logic clock_b,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (select_n),
    .A2 (clock_a),
    .B1 (select),
    .B2 (clock_b),
    .Y  (clock_out)
  );

endmodule
