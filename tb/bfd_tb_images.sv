// ============================================================================
// bfd_tb_images.sv : test images drawn from ridges, blobs and noise
// ============================================================================

package bfd_tb_images_pkg;

  localparam int MAX_COLUMNS = 2048;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // The bench keeps its own generator, because gate simulation reseeds
  // $urandom and every run must repeat exactly from its +seed.
  class bfd_random;

    bit [63:0] state;

    function new(int unsigned seed = 1);
      set_seed(seed);
    endfunction

    function void set_seed(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    // uniform in low to high, both included
    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

  endclass

  function automatic int noise_value(int seed, int row, int column, int amplitude);
    bit [31:0] mixed;
    if (amplitude <= 0)
      return 0;
    mixed = seed * 32'h9E37_79B1 ^ row * 32'h85EB_CA6B ^ column * 32'hC2B2_AE35;
    mixed ^= mixed >> 15;
    mixed *= 32'h2C1B_3C6D;
    mixed ^= mixed >> 12;
    return int'(mixed % (2 * amplitude + 1)) - amplitude;
  endfunction

  // ==========================================================================
  // Image
  // ==========================================================================

  typedef enum int {
    SHAPE_VERTICAL,
    SHAPE_HORIZONTAL,
    SHAPE_SEGMENT,
    SHAPE_BLOB
  } shape_kind_t;

  // Vertical and horizontal ridges cover [row_first, row_last] x
  // [column_first, column_last]. A segment runs from (row_first,
  // column_first) to (row_last, column_last), one pixel wide. A blob is a
  // disc of radius column_last around (row_first, column_first).
  typedef struct {
    shape_kind_t kind;
    int          row_first;
    int          row_last;
    int          column_first;
    int          column_last;
    int          amplitude;
  } shape_t;

  class bfd_image;

    int     background = 600;
    int     noise      = 0;
    int     noise_seed = 1;
    shape_t shapes [$];

    function void clear();
      shapes.delete();
    endfunction

    function void add(shape_kind_t kind, int row_first, int row_last,
                      int column_first, int column_last, int amplitude);
      shape_t shape;
      shape.kind         = kind;
      shape.row_first    = row_first;
      shape.row_last     = row_last;
      shape.column_first = column_first;
      shape.column_last  = column_last;
      shape.amplitude    = amplitude;
      shapes.push_back(shape);
    endfunction

    function void vertical(int column, int row_first, int row_last, int amplitude, int width = 1);
      add(SHAPE_VERTICAL, row_first, row_last, column, column + width - 1, amplitude);
    endfunction

    function void horizontal(int row, int column_first, int column_last, int amplitude, int height = 1);
      add(SHAPE_HORIZONTAL, row, row + height - 1, column_first, column_last, amplitude);
    endfunction

    function void segment(int row_first, int column_first, int row_last, int column_last, int amplitude);
      add(SHAPE_SEGMENT, row_first, row_last, column_first, column_last, amplitude);
    endfunction

    function void blob(int row, int column, int radius, int amplitude);
      add(SHAPE_BLOB, row, row, column, radius, amplitude);
    endfunction

    // Pixels of one row, columns 0 to length-1
    function void render(int row, int length, ref int pixels [MAX_COLUMNS]);
      for (int x = 0; x < length; x++)
        pixels[x] = background + noise_value(noise_seed, row, x, noise);

      foreach (shapes[index])
        paint(shapes[index], row, length, pixels);

      for (int x = 0; x < length; x++) begin
        if (pixels[x] < 0)
          pixels[x] = 0;
        if (pixels[x] > 4095)
          pixels[x] = 4095;
      end
    endfunction

    function void paint(shape_t shape, int row, int length, ref int pixels [MAX_COLUMNS]);
      int first;
      int last;
      case (shape.kind)
        SHAPE_VERTICAL, SHAPE_HORIZONTAL: begin
          if (row < shape.row_first || row > shape.row_last)
            return;
          first = shape.column_first;
          last  = shape.column_last;
        end
        SHAPE_SEGMENT: begin
          int rows;
          int columns;
          if (row < shape.row_first || row > shape.row_last)
            return;
          rows    = shape.row_last - shape.row_first;
          columns = shape.column_last - shape.column_first;
          if (rows == 0) begin
            first = shape.column_first;
            last  = shape.column_last;
          end
          else begin
            // columns crossed by the centre line within this row, one
            // pixel wide for steep segments
            first = shape.column_first + divide_round(columns * (2 * (row - shape.row_first) - 1), 2 * rows);
            last  = shape.column_first + divide_round(columns * (2 * (row - shape.row_first) + 1), 2 * rows);
            if (first > last) begin
              int swap;
              swap  = first;
              first = last;
              last  = swap;
            end
            if (last - first >= 1) begin
              first = first + 1;
              if (first > last)
                first = last;
            end
          end
        end
        default: begin
          int dy;
          int half;
          dy = row - shape.row_first;
          if (dy < -shape.column_last || dy > shape.column_last)
            return;
          half = 0;
          while ((half + 1) * (half + 1) + dy * dy <= shape.column_last * shape.column_last)
            half++;
          first = shape.column_first - half;
          last  = shape.column_first + half;
        end
      endcase
      if (first < 0)
        first = 0;
      if (last > length - 1)
        last = length - 1;
      for (int x = first; x <= last; x++)
        pixels[x] += shape.amplitude;
    endfunction

    function int divide_round(int numerator, int denominator);
      if (numerator >= 0)
        return (numerator + denominator / 2) / denominator;
      return -((-numerator + denominator / 2) / denominator);
    endfunction

  endclass

  // ==========================================================================
  // Test images
  // ==========================================================================

  localparam int RIDGE = 2000;

  // Random ridges, segments and blobs over rows 0 to height-1
  function automatic void random_image(bfd_image image, bfd_random random,
                                       int length, int height, int shapes, int noise);
    image.clear();
    image.background = random.range(300, 900);
    image.noise      = noise;
    image.noise_seed = random.range(1, 1000000);
    for (int index = 0; index < shapes; index++) begin
      int row;
      int column;
      int size;
      int amplitude;
      row       = random.range(2, height - 14);
      column    = random.range(2, length - 3);
      size      = random.range(3, 12);
      amplitude = random.range(600, 2600);
      case (random.range(0, 4))
        0: image.vertical(column, row, row + size, amplitude);
        1: image.horizontal(row, column, column + size * 3, amplitude);
        2: image.segment(row, column, row + size, column + random.range(-size, size), amplitude);
        3: image.segment(row, column, row + random.range(1, 3), column + size * 2, amplitude);
        default: image.blob(row + 3, column, random.range(1, 3), amplitude);
      endcase
    end
  endfunction

  // A comb hangs from a bar on row 0 with a tooth every twelve columns, and
  // each gap between teeth holds three ridges three columns apart, so that
  // nearly every run of a row starts a record group of its own. The comb's
  // label comes back only every fourth run, late enough not to wait for
  // its own write in the record unit; every third run stalls it. The
  // ridges of a gap live for WORKLOAD_CYCLE - 2 rows: the left two then
  // join the left tooth through a bar on their last row, the right one
  // joins the right tooth two rows later, and in every ninth gap it closes
  // instead, a row early because it needs three clear rows without its
  // bar. New ridges start after two clear rows, since the filter fills a
  // gap of one. Neighbouring gaps start their cycles a row apart.
  //
  // An alias link holds a label for three rows, a ridge one for every row
  // that it lives, and both cost the record unit about the same, so a
  // shorter cycle gives more links and less labeler power. A ridge pixel
  // is the 12-bit complement of the background, so every pixel bit
  // toggles at a ridge edge.
  localparam int WORKLOAD_BACKGROUND = 247;
  localparam int WORKLOAD_RIDGE      = 3601;
  localparam int WORKLOAD_NOISE      = 15;
  localparam int WORKLOAD_PITCH      = 12;
  localparam int WORKLOAD_CYCLE      = 16;
  localparam int WORKLOAD_SHIFT      = 2;
  localparam int WORKLOAD_CLOSING    = 9;
  localparam int WORKLOAD_FIRST_ROW  = 3;

  function automatic void workload_image(bfd_image image, int rows);
    int gap;
    int tooth;
    image.clear();
    image.background = WORKLOAD_BACKGROUND;
    image.noise      = WORKLOAD_NOISE;
    image.noise_seed = 7;
    image.horizontal(0, 8, 2040, WORKLOAD_RIDGE);
    gap = 0;
    for (tooth = 8; tooth + WORKLOAD_PITCH <= 2040; tooth += WORKLOAD_PITCH) begin
      image.vertical(tooth, 0, rows, WORKLOAD_RIDGE);
      for (int side = 0; side < 2; side++) begin
        int phase;
        phase = (gap + side * WORKLOAD_SHIFT) % WORKLOAD_CYCLE;
        for (int top = WORKLOAD_FIRST_ROW + phase - WORKLOAD_CYCLE; top < rows; top += WORKLOAD_CYCLE) begin
          int first;
          int last;
          first = (top < WORKLOAD_FIRST_ROW) ? WORKLOAD_FIRST_ROW : top;
          last  = top + WORKLOAD_CYCLE - 3;
          if (last < WORKLOAD_FIRST_ROW)
            continue;
          if (side == 0) begin
            image.vertical(tooth + 3, first, last, WORKLOAD_RIDGE);
            image.vertical(tooth + 6, first, last, WORKLOAD_RIDGE);
            image.horizontal(last, tooth, tooth + 6, WORKLOAD_RIDGE);
          end
          else if (gap % WORKLOAD_CLOSING != 0) begin
            image.vertical(tooth + 9, first, last, WORKLOAD_RIDGE);
            image.horizontal(last, tooth + 9, tooth + WORKLOAD_PITCH, WORKLOAD_RIDGE);
          end
          else
            image.vertical(tooth + 9, first, last - 1, WORKLOAD_RIDGE);
        end
      end
      gap++;
    end
    image.vertical(tooth, 0, rows, WORKLOAD_RIDGE);
  endfunction

  // Vertical ridges every four columns; ridge k counted from the east
  // starts k / group rows after the first, so that the bridge meets the
  // youngest first.
  function automatic void staircase_image(bfd_image image, int ridges, int group,
                                          int first_column, int bridge_row);
    image.clear();
    image.background = 600;
    image.noise      = 20;
    image.noise_seed = 11;
    for (int ridge = 0; ridge < ridges; ridge++) begin
      int from_east;
      from_east = ridges - 1 - ridge;
      image.vertical(first_column + 4 * ridge, 2 + from_east / group, bridge_row + 1, RIDGE);
    end
    image.horizontal(bridge_row, first_column - 2, first_column + 4 * ridges - 2, RIDGE);
  endfunction

  // Arches nested depth deep, their legs step columns apart and their tops
  // four rows apart, with teeth hanging from the innermost top. A bar across
  // the right legs makes each arch the alias of the next one out, so the
  // labels of the left legs and of the teeth head chains as deep as the
  // nesting when the row after the bar reads them.
  function automatic void nested_image(bfd_image image, int depth, int teeth, int first_column,
                                       int step, int tooth_step);
    int inner_left;
    int inner_right;
    int bar_row;
    image.clear();
    image.background = 600;
    image.noise      = 0;
    image.noise_seed = 17;
    inner_left  = first_column + step * (depth - 1);
    inner_right = inner_left + tooth_step * (teeth + 1);
    bar_row     = 4 * depth + 6;
    for (int arch = 0; arch < depth; arch++) begin
      int top;
      int left;
      int right;
      top   = 2 + 4 * arch;
      left  = first_column + step * arch;
      right = inner_right + step * (depth - 1 - arch);
      image.horizontal(top, left, right, RIDGE);
      image.vertical(left, top, bar_row + 4, RIDGE);
      image.vertical(right, top, bar_row, RIDGE);
    end
    for (int tooth = 1; tooth <= teeth; tooth++)
      image.vertical(inner_left + tooth_step * tooth, 4 * depth - 3, bar_row + 4, RIDGE);
    image.horizontal(bar_row, inner_right - 2, inner_right + step * (depth - 1) + 2, RIDGE);
  endfunction

  // Arches side by side, their legs narrowest to widest columns apart, all
  // crossed by one bar. The bar makes each arch an alias when it meets the
  // left leg, while the labeler may be reading ahead the label of the
  // right leg.
  function automatic void arch_row_image(bfd_image image, int first_column, int bar_row,
                                         int narrowest, int widest);
    int column;
    image.clear();
    image.background = 600;
    image.noise      = 0;
    image.noise_seed = 31;
    column = first_column;
    for (int span = narrowest; span <= widest; span++) begin
      image.horizontal(2, column, column + span, RIDGE);
      image.vertical(column, 2, bar_row + 1, RIDGE);
      image.vertical(column + span, 2, bar_row + 1, RIDGE);
      column += span + 4;
    end
    image.horizontal(bar_row, first_column - 2, column - 2, RIDGE);
  endfunction

  // Rows constant along their length that follow a parabola across 37
  // rows from band_row, 324 grey levels high, and a ridge along column 0
  // from ridge_first down to the band and on below it to ridge_last. The
  // 33 middle rows are concave, so all their pixels are foreground at
  // THRESHOLD 1, and the rows around them are not. The parabola keeps the
  // slope small against the curvature, so the contrast estimate leaves
  // every band pixel a strength of at least 2.
  function automatic void band_image(bfd_image image, int band_row, int ridge_first, int ridge_last);
    image.clear();
    image.background = 600;
    image.noise      = 0;
    image.noise_seed = 5;
    for (int offset = -18; offset <= 18; offset++)
      image.horizontal(band_row + 18 + offset, 0, MAX_COLUMNS - 1, 324 - offset * offset);
    image.vertical(0, ridge_first, band_row + 1, RIDGE);
    image.vertical(0, band_row + 35, ridge_last, RIDGE);
  endfunction

  // 550 ridges three columns apart, one in 64 taller than the rest,
  // then twenty ridges further down
  function automatic void exhaust_image(bfd_image image);
    image.clear();
    image.background = 600;
    image.noise      = 0;
    image.noise_seed = 3;
    for (int ridge = 0; ridge < 550; ridge++)
      image.vertical(40 + 3 * ridge, 2, (ridge % 64 == 5) ? 10 : 5, RIDGE);
    for (int ridge = 0; ridge < 20; ridge++)
      image.vertical(61 + 80 * ridge, 10, 12, RIDGE);
  endfunction

  // 520 ridges three columns apart, broken so that the centre rows go
  // dense, dense, dense, sparse, dense, dense, sparse, dense. Only the
  // first eight ridges run on through the sparse rows, so the merge side
  // meets the rest of the dense row's heads at the end of a sparse row.
  // Those eight are long enough to pass the size filter.
  function automatic void sparse_rows_image(bfd_image image);
    image.clear();
    image.background = 600;
    image.noise      = 0;
    image.noise_seed = 3;
    for (int ridge = 0; ridge < 520; ridge++) begin
      if (ridge < 8)
        image.vertical(20 + 3 * ridge, 2, 10, RIDGE);
      else begin
        image.vertical(20 + 3 * ridge, 2, 3, RIDGE);
        image.vertical(20 + 3 * ridge, 6, 8, RIDGE);
      end
    end
  endfunction

  // Horizontal ridges on every third row, each fourth one two rows high,
  // so that a one-pixel line opens or closes a component on most rows
  function automatic void row_ridges_image(bfd_image image);
    image.clear();
    image.background = 600;
    image.noise      = 0;
    image.noise_seed = 23;
    for (int row = 2; row < 64; row += 3)
      image.horizontal(row, 0, MAX_COLUMNS - 1, RIDGE, (row % 12 == 2) ? 2 : 1);
  endfunction

  // Columns of short vertical ridges, spaced so that their closings reach
  // the scorer about 40 clk cycles apart
  function automatic void ridge_rows_image(bfd_image image, int seed, int count, int first_column,
                                           int spacing, int bands, int row_first, int height,
                                           int band_pitch, int stagger);
    image.clear();
    image.background = 600;
    image.noise      = 0;
    image.noise_seed = seed;
    for (int band = 0; band < bands; band++)
      for (int ridge = 0; ridge < count; ridge++)
        image.vertical(first_column + spacing * ridge + stagger * band,
                       row_first + band_pitch * band, row_first + band_pitch * band + height - 1, RIDGE);
  endfunction

endpackage
