// Test-mode select between a raw and a synchronized reset, built from kit cells.
module dwu_test_mux (
  input  logic test_mode,
  input  logic test_value,   // taken while test_mode is high
  input  logic func_value,   // taken in functional operation
  output logic value
);

  logic test_mode_n;

  // Kept as cells so that case analysis on test_mode blocks the raw reset. Written as
  // logic, synthesis merges the select into the gates behind it, and the raw reset is
  // then timed into every reset register in functional mode.
  INVx1_ASAP7_75t_R u_select_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (test_value),
    .B1 (test_mode_n),
    .B2 (func_value),
    .Y  (value)
  );

endmodule
