// ============================================================================
//  vrd_tb_pkg.sv    Stimulus generator and desktop scenes for vrd_tb
// ============================================================================

`timescale 1ns/1ps

package vrd_tb_pkg;

  import vrd_model_pkg::*;

  // --------------------------------------------------------------------------
  //  Random numbers
  // --------------------------------------------------------------------------

  // Own generator, so that the stimulus does not depend on the simulator's
  // $urandom stream, which the gate runs reseed.
  class vrd_random;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ {32'd0, seed};
      if (state == 64'd0) state = 64'd1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    // Uniform in low..high
    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int permille);
      return int'(next() % 32'd1000) < permille;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  //  One frame for the bitmap link
  // --------------------------------------------------------------------------

  class vrd_frame_item;
    bit [63:0] beats[$];
    int        gap_permille;
    int        gap_max;
  endclass

  // --------------------------------------------------------------------------
  //  Scene sources
  // --------------------------------------------------------------------------

  typedef enum int {
    SOURCE_PERIODIC,
    SOURCE_RANDOM,
    SOURCE_BURST,
    SOURCE_BLINK,
    SOURCE_SPINNER,
    SOURCE_TYPING,
    SOURCE_STRIPES,
    SOURCE_MOSAIC
  } vrd_source_kind_t;

  typedef struct {
    vrd_source_kind_t kind;
    int               x0;
    int               y0;
    int               x1;
    int               y1;
    int               period;
    bit [15:0]        pattern;
    int               offset;
    int               permille;
    int               first;
    int               last;
  } vrd_source_t;

  // Change patterns on a 60 Hz desktop
  localparam bit [15:0] PATTERN_30FPS = 16'b0000_0000_0000_0001;
  localparam bit [15:0] PATTERN_24FPS = 16'b0000_0000_0000_0101;
  localparam bit [15:0] PATTERN_25FPS = 16'b0000_0010_1001_0101;

  // --------------------------------------------------------------------------
  //  Desktop scene
  // --------------------------------------------------------------------------

  class vrd_scene;
    int          cols;
    int          rows;
    vrd_source_t sources[$];
    bit          dirty [MAX_TILES];
    bit [63:0]   padding_noise;

    function new(int cols, int rows);
      this.cols     = cols;
      this.rows     = rows;
      padding_noise = 64'd0;
    endfunction

    function void add(vrd_source_kind_t kind, int x0, int y0, int x1, int y1, int period,
                      bit [15:0] pattern, int offset, int permille, int first, int last);
      vrd_source_t source;
      source.kind     = kind;
      source.x0       = x0;
      source.y0       = y0;
      source.x1       = x1;
      source.y1       = y1;
      source.period   = period;
      source.pattern  = pattern;
      source.offset   = offset;
      source.permille = permille;
      source.first    = first;
      source.last     = last;
      sources.push_back(source);
    endfunction

    // Film window with a cadence, missing a change now and then
    function void video(int x0, int y0, int x1, int y1, int period, bit [15:0] pattern,
                        int offset, int miss_permille);
      add(SOURCE_PERIODIC, x0, y0, x1, y1, period, pattern, offset, miss_permille, 0, 1 << 30);
    endfunction

    function void video_between(int x0, int y0, int x1, int y1, int period, bit [15:0] pattern,
                                int offset, int first, int last);
      add(SOURCE_PERIODIC, x0, y0, x1, y1, period, pattern, offset, 0, first, last);
    endfunction

    function void build(int frame, vrd_random random, output bit [63:0] beats[$]);
      int tiles;
      int phase;
      int width;
      int height;
      int spot;
      bit on;

      tiles = cols * rows;
      for (int i = 0; i < tiles; i++) dirty[i] = 1'b0;

      foreach (sources[s]) begin
        if (frame < sources[s].first || frame > sources[s].last) continue;
        width  = sources[s].x1 - sources[s].x0 + 1;
        height = sources[s].y1 - sources[s].y0 + 1;
        case (sources[s].kind)
          SOURCE_PERIODIC: begin
            phase = (frame + sources[s].offset) % sources[s].period;
            on    = sources[s].pattern[phase];
            if (on && sources[s].permille > 0 && random.chance(sources[s].permille)) on = 1'b0;
            if (on) set_area(sources[s].x0, sources[s].y0, sources[s].x1, sources[s].y1);
          end
          SOURCE_RANDOM: begin
            for (int y = sources[s].y0; y <= sources[s].y1; y++) begin
              for (int x = sources[s].x0; x <= sources[s].x1; x++) begin
                if (random.chance(sources[s].permille)) set_tile(x, y);
              end
            end
          end
          SOURCE_BURST: begin
            set_area(sources[s].x0, sources[s].y0, sources[s].x1, sources[s].y1);
          end
          SOURCE_BLINK: begin
            if ((frame + sources[s].offset) % sources[s].period == 0) begin
              set_area(sources[s].x0, sources[s].y0, sources[s].x1, sources[s].y1);
            end
          end
          SOURCE_SPINNER: begin
            if ((frame + sources[s].offset) % sources[s].period == 0) begin
              spot = (frame / sources[s].period) % (width * height);
              set_tile(sources[s].x0 + spot % width, sources[s].y0 + spot / width);
            end
          end
          SOURCE_TYPING: begin
            // One glyph cell a frame along the line, with the odd neighbour
            spot = (frame + sources[s].offset) % (width * height);
            set_tile(sources[s].x0 + spot % width, sources[s].y0 + spot / width);
            if (random.chance(sources[s].permille)) begin
              set_tile(sources[s].x0 + random.range(0, width - 1),
                       sources[s].y0 + random.range(0, height - 1));
            end
          end
          SOURCE_STRIPES: begin
            phase = (frame + sources[s].offset) % sources[s].period;
            if (sources[s].pattern[phase]) begin
              for (int x = sources[s].x0; x <= sources[s].x1; x += 2) begin
                set_area(x, sources[s].y0, x, sources[s].y1);
              end
            end
          end
          SOURCE_MOSAIC: begin
            // Each tile keeps its own short cadence and offset, drawn from
            // its position, and flips now and then
            for (int y = sources[s].y0; y <= sources[s].y1; y++) begin
              for (int x = sources[s].x0; x <= sources[s].x1; x++) begin
                spot  = mosaic_hash(x, y, sources[s].offset);
                phase = 2 + spot % sources[s].period;
                on    = (frame + (spot / 16) % phase) % phase == 0;
                if (random.chance(sources[s].permille)) on = !on;
                if (on) set_tile(x, y);
              end
            end
          end
          default: ;
        endcase
      end

      pack(beats);
    endfunction

    // Tiles share a hash over blocks of two by two, so that cadences come
    // in patches that the neighbor rule can pick up
    function int mosaic_hash(int x, int y, int salt);
      bit [31:0] value;
      value = 32'(x / 2) * 32'd73_856_093 ^ 32'(y / 2) * 32'd19_349_663 ^ 32'(salt) * 32'd83_492_791;
      value = value ^ (value >> 13);
      value = value * 32'd1_274_126_177;
      return int'(value[30:8]);
    endfunction

    function void set_tile(int x, int y);
      if (x >= 0 && x < cols && y >= 0 && y < rows) dirty[y * cols + x] = 1'b1;
    endfunction

    function void set_area(int x0, int y0, int x1, int y1);
      for (int y = y0; y <= y1; y++) begin
        for (int x = x0; x <= x1; x++) set_tile(x, y);
      end
    endfunction

    // Bits past the last tile carry no tile, so the padding can be noise
    function void pack(output bit [63:0] beats[$]);
      int        tiles;
      bit [63:0] word;
      tiles = cols * rows;
      beats.delete();
      word = 64'd0;
      for (int i = 0; i < tiles; i++) begin
        word[i % 64] = dirty[i];
        if (i % 64 == 63 || i == tiles - 1) begin
          if (i == tiles - 1 && padding_noise != 64'd0) begin
            for (int b = i % 64 + 1; b < 64; b++) word[b] = padding_noise[b];
          end
          beats.push_back(word);
          word = 64'd0;
        end
      end
    endfunction
  endclass

endpackage
