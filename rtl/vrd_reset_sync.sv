// ============================================================================
//  vrd_reset_sync.sv    Two-flop reset synchronizer with port copies
// ============================================================================
//
// The second stage is copied for each output port that the synchronized
// reset gates, each copy fed from the first stage, so that all copies rise
// and fall on the same edge as q. Each copy drives one port's gate alone and
// lies beside that port. Only the first stage samples the raw reset.

module vrd_reset_sync (
  input  logic clk,
  input  logic d,
  output logic q,
  output logic q_desc,
  output logic q_link
);

  logic meta;

  always_ff @(posedge clk) begin
    meta   <= d;
    q      <= meta;
    q_desc <= meta;
    q_link <= meta;
  end

endmodule
