// ============================================================================
//  vrd_revision.sv    Revision byte of the ID register
// ============================================================================

module vrd_revision (
  output logic [7:0] revision
);

  // Synthesis keeps this module with its ports and gives each bit a tie cell
  // of its own, so that a metal change can set a new revision without new
  // base layers.
  assign revision = 8'h03;

endmodule
