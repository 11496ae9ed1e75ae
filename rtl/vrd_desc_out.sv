// ============================================================================
//  vrd_desc_out.sv    Descriptor queue and registered output stage
// ============================================================================

module vrd_desc_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [47:0] push_data,
  output logic        push_ready,
  output logic        desc_idle,
  output logic        desc_valid,
  output logic [47:0] desc_data,
  input  logic        desc_ready
);

  localparam int DEPTH = 4;

  logic [47:0] queue [DEPTH];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [2:0]  fill;
  logic [2:0]  fill_next;
  logic        push;
  logic        pop;
  logic        valid_next;
  logic        output_valid;
  logic        output_clk;

  assign push       = push_valid & push_ready;
  assign pop        = (fill != 3'd0) & (~output_valid | desc_ready);
  assign fill_next  = fill + 3'(push) - 3'(pop);
  assign valid_next = pop | (output_valid & ~desc_ready);

  // --------------------------------------------------------------------------
  //  Queue
  // --------------------------------------------------------------------------

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic        slot_clk;
    logic [47:0] entry;

    vrd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push & (write_index == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= push_data;
    end

    assign queue[slot] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      fill        <= '0;
      push_ready  <= 1'b0;
      desc_idle   <= 1'b1;
    end else begin
      write_index <= write_index + 2'(push);
      read_index  <= read_index + 2'(pop);
      fill        <= fill_next;
      push_ready  <= fill_next != 3'(DEPTH);
      desc_idle   <= (fill_next == 3'd0) & ~valid_next;
    end
  end

  // --------------------------------------------------------------------------
  //  Output stage
  // --------------------------------------------------------------------------

  vrd_clock_gate u_output_clock_gate (
    .clk         (clk),
    .enable      (rst | pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      desc_data <= '0;
    end else begin
      desc_data <= queue[read_index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= valid_next;
    end
  end

  // The port must be quiet from the edge at which the synchronized reset
  // rises, one cycle before the register is cleared.
  assign desc_valid = output_valid & ~rst;

endmodule
