// Layout revision byte of the ID register, kept as its own module so that a metal revision can change it.
(* keep_hierarchy *)
module eie_revision (
  output logic [7:0] revision
);

  assign revision = 8'h01;

endmodule
