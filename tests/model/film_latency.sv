// ============================================================================
//  film_latency.sv    Film detection latency of the reference model
// ============================================================================

`timescale 1ns/1ps

module film_latency;

  import vrd_model_pkg::*;

  localparam int COLS   = 16;
  localparam int ROWS   = 8;
  localparam int X0     = 5;
  localparam int Y0     = 2;
  localparam int X1     = 8;
  localparam int Y1     = 4;
  localparam int FRAMES = 120;
  localparam int PROBE  = (Y0 + 1) * COLS + X0 + 1;

  // A new film frame is shown in desktop frame k when floor(k*fps/60) steps
  // up. The index is taken one period ahead to keep it positive.
  function automatic bit film_change(int fps, int period, int frame);
    int k;
    k = frame + period;
    return (k * fps) / 60 != ((k - 1) * fps) / 60;
  endfunction

  function automatic bit holds_region(vrd_frame_result result);
    foreach (result.descriptors[i]) begin
      if (result.descriptors[i][47:46] == DESC_RECT &&
          result.descriptors[i][6:0] == X0 && result.descriptors[i][14:8] == Y0 &&
          result.descriptors[i][22:16] == X1 && result.descriptors[i][30:24] == Y1)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic run_case(int fps, int period, int offset);
    vrd_model        model;
    vrd_frame_result result;
    bit [63:0]       beats[$];
    bit [127:0]      bitmap;
    bit              found;
    bit              held;
    int              first;
    int              first_period;
    int              gap_start;
    int              gap_count;
    int              gap_longest;
    int              last_period;
    string           gaps;
    string           periods;

    model = new();
    model.write_register(ADDR_GEOMETRY, {17'd0, 7'(ROWS), 1'b0, 7'(COLS)});

    found        = 1'b0;
    first        = -1;
    first_period = -1;
    gap_start    = -1;
    gap_count    = 0;
    gap_longest  = 0;
    last_period  = -1;
    gaps         = "";
    periods      = "";

    for (int frame = 0; frame < FRAMES; frame++) begin

      // Film rectangle on a static desktop
      bitmap = '0;
      if (film_change(fps, period, frame + offset)) begin
        for (int y = Y0; y <= Y1; y++)
          for (int x = X0; x <= X1; x++) bitmap[y * COLS + x] = 1'b1;
      end
      beats = {bitmap[63:0], bitmap[127:64]};

      result = model.process_frame(beats);
      held   = holds_region(result);

      // Period of one inner tile, at each change
      if (int'(model.cadence[PROBE][4:0]) != last_period) begin
        last_period = int'(model.cadence[PROBE][4:0]);
        periods = $sformatf("%s %0d:%0d", periods, frame, last_period);
      end

      // First list with the region, then the gaps after it
      if (held && !found) begin
        found        = 1'b1;
        first        = frame;
        first_period = last_period;
      end else if (found && !held && gap_start < 0) begin
        gap_start = frame;
      end else if (found && held && gap_start >= 0) begin
        gaps = $sformatf("%s %0d-%0d", gaps, gap_start, frame - 1);
        gap_count++;
        if (frame - gap_start > gap_longest) gap_longest = frame - gap_start;
        gap_start = -1;
      end
    end
    if (gap_start >= 0) begin
      gaps = $sformatf("%s %0d-end", gaps, gap_start);
      gap_count++;
      if (FRAMES - gap_start > gap_longest) gap_longest = FRAMES - gap_start;
    end

    if (gaps == "") gaps = " none";
    if (found)
      $display("%2d fps  offset %2d  first %3d  count %3d  period %2d  gaps %0d longest %0d:%s",
               fps, offset, first, first + 1, first_period, gap_count, gap_longest, gaps);
    else
      $display("%2d fps  offset %2d  not found in %0d frames", fps, offset, FRAMES);
    $display("        period changes (frame:period):%s", periods);
  endtask

  initial begin
    $display("desktop %0d x %0d, region (%0d,%0d)-(%0d,%0d), %0d frames, default registers",
             COLS, ROWS, X0, Y0, X1, Y1, FRAMES);
    $display("first: frame index of the first list with the region, restart frame is 0");
    $display("count: desktop frames up to and including that list");
    $display("period: cadence period of tile (%0d,%0d) in that frame", PROBE % COLS, PROBE / COLS);
    $display("gaps: frames after the first whose list lacks the region");
    $display("");

    for (int offset = 0; offset < 2; offset++) run_case(30, 2, offset);
    for (int offset = 0; offset < 5; offset++) run_case(24, 5, offset);
    for (int offset = 0; offset < 12; offset++) run_case(25, 12, offset);
    $finish;
  end

endmodule
