// Picture memory, cube layout and current-block stimulus of the motion estimator bench
package me_bench_pkg;
  import me_model_pkg::*;

  localparam int FACE_COUNT = 6;
  localparam int unsigned FACE_SPAN = 32'h0040_0000;

  // Face bases spread over the address map so that every address bit moves
  localparam int unsigned FACE_BASE[FACE_COUNT] = '{
    32'h8000_0000, 32'h1240_0000, 32'h6680_0000, 32'hA0C0_0000, 32'h3D00_0000, 32'hF540_0000
  };

  localparam int CUBE_FRONT = 0;
  localparam int CUBE_RIGHT = 1;
  localparam int CUBE_BACK = 2;
  localparam int CUBE_LEFT = 3;
  localparam int CUBE_TOP = 4;
  localparam int CUBE_BOTTOM = 5;

  // Cube layout: outward normal, then the directions of growing x and growing y
  localparam int FACE_NORMAL[FACE_COUNT][3] = '{
    '{0, 0, 1}, '{1, 0, 0}, '{0, 0, -1}, '{-1, 0, 0}, '{0, 1, 0}, '{0, -1, 0}
  };
  localparam int FACE_RIGHT[FACE_COUNT][3] = '{
    '{1, 0, 0}, '{0, 0, -1}, '{-1, 0, 0}, '{0, 0, 1}, '{1, 0, 0}, '{1, 0, 0}
  };
  localparam int FACE_DOWN[FACE_COUNT][3] = '{
    '{0, -1, 0}, '{0, -1, 0}, '{0, -1, 0}, '{0, -1, 0}, '{0, 0, 1}, '{0, 0, -1}
  };

  typedef int vector_t[3];

  // Hashing and waves

  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int triangle(int phase, int period, int amplitude);
    int position;
    position = phase % period;
    if (position < 0) begin
      position += period;
    end
    if (position > period / 2) begin
      position = period - position;
    end
    return position * amplitude * 2 / period;
  endfunction

  // Sample (x, y) of a face. The picture is a function of the point on the
  // cube, so that the bands rebuilt from a neighbour continue the face.
  function automatic byte unsigned picture_sample(int face, int x, int y);
    int a;
    int b;
    int point[3];
    int value;
    a = 2 * x + 1 - FACE_SIZE;
    b = 2 * y + 1 - FACE_SIZE;
    for (int axis = 0; axis < 3; axis++) begin
      point[axis] = a * FACE_RIGHT[face][axis] + b * FACE_DOWN[face][axis] + FACE_SIZE * FACE_NORMAL[face][axis];
    end

    // Three ramps, coarse patches and sample noise
    value = 18;
    value += triangle(3 * point[0] + 2 * point[1] + point[2], 460, 70);
    value += triangle(point[0] - 3 * point[1] + 2 * point[2], 190, 50);
    value += triangle(2 * point[0] + point[1] - 4 * point[2], 150, 40);
    value += mix((point[0] >>> 5) * 32'h0001_0003 ^ (point[1] >>> 5) * 32'h0100_0001
        ^ (point[2] >>> 5) * 32'h0000_1001) % 41;
    value += mix(face * 32'h0100_0000 + y * 2048 + x) % 12;
    return byte'(value > 255 ? 255 : value);
  endfunction

  // Memory seen over AXI: six faces at their bases with one stride. Beats in
  // an error region are answered with an error response, and the engine then
  // reads them as zero, so the model reads zero there too.
  class picture_memory extends me_memory;
    int unsigned stride;
    int unsigned error_first[$];
    int unsigned error_last[$];

    function new(int unsigned stride);
      this.stride = stride;
    endfunction

    function bit locate(int unsigned address, output int face, output int x, output int y);
      for (int index = 0; index < FACE_COUNT; index++) begin
        int unsigned offset;
        offset = address - FACE_BASE[index];
        if (offset < FACE_SPAN) begin
          face = index;
          x = offset % stride;
          y = offset / stride;
          return x < FACE_SIZE && y < FACE_SIZE;
        end
      end
      return 1'b0;
    endfunction

    // Whole 8-byte beats of a rectangle of one face
    function void add_error_region(int face, int x_first, int x_last, int y_first, int y_last);
      for (int y = y_first; y <= y_last; y++) begin
        error_first.push_back(FACE_BASE[face] + y * stride + (x_first & ~7));
        error_last.push_back(FACE_BASE[face] + y * stride + (x_last | 7));
      end
    endfunction

    function bit is_error(int unsigned address);
      foreach (error_first[index]) begin
        if (address >= error_first[index] && address <= error_last[index]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Stored content, error regions included
    function byte unsigned stored_byte(int unsigned address);
      int face;
      int x;
      int y;
      if (locate(address, face, x, y)) begin
        return picture_sample(face, x, y);
      end
      return byte'(mix(address));
    endfunction

    virtual function byte unsigned read_byte(int unsigned address);
      if (is_error(address)) begin
        return 8'd0;
      end
      return stored_byte(address);
    endfunction
  endclass

  // Cube layout and slice configurations
  class cube;
    static function bit same_vector(vector_t first, vector_t second, int sign);
      return first[0] == sign * second[0] && first[1] == sign * second[1] && first[2] == sign * second[2];
    endfunction

    static function vector_t face_vector(int face, int which);
      vector_t result;
      for (int axis = 0; axis < 3; axis++) begin
        case (which)
          0: result[axis] = FACE_NORMAL[face][axis];
          1: result[axis] = FACE_RIGHT[face][axis];
          default: result[axis] = FACE_DOWN[face][axis];
        endcase
      end
      return result;
    endfunction

    // Side 0 to 3 is left, right, top, bottom, as in the register order
    static function int neighbour_face(int face, int side);
      vector_t direction;
      direction = face_vector(face, side < 2 ? 1 : 2);
      for (int other = 0; other < FACE_COUNT; other++) begin
        if (same_vector(face_vector(other, 0), direction, side % 2 == 0 ? -1 : 1)) begin
          return other;
        end
      end
      return -1;
    endfunction

    static function bit [2:0] neighbour_mode(int face, int side);
      int other;
      vector_t normal;
      vector_t along;
      vector_t other_along;
      bit [1:0] shared_edge;
      other = neighbour_face(face, side);
      normal = face_vector(face, 0);
      if (same_vector(normal, face_vector(other, 1), -1)) begin
        shared_edge = 2'd0;
      end else if (same_vector(normal, face_vector(other, 1), 1)) begin
        shared_edge = 2'd1;
      end else if (same_vector(normal, face_vector(other, 2), -1)) begin
        shared_edge = 2'd2;
      end else begin
        shared_edge = 2'd3;
      end
      along = face_vector(face, side < 2 ? 2 : 1);
      other_along = face_vector(other, shared_edge < 2 ? 2 : 1);
      return {same_vector(along, other_along, -1), shared_edge};
    endfunction

    static function me_config_t cube_config(
        int face,
        int unsigned stride,
        int row_first,
        int row_last,
        int col_first,
        int col_last);
      me_config_t configuration;
      configuration.ref_base = FACE_BASE[face];
      configuration.stride = stride;
      configuration.row_first = row_first;
      configuration.row_last = row_last;
      configuration.col_first = col_first;
      configuration.col_last = col_last;
      for (int side = 0; side < 4; side++) begin
        configuration.nbr_base[side] = FACE_BASE[neighbour_face(face, side)];
        configuration.nbr_mode[side] = neighbour_mode(face, side);
      end
      return configuration;
    endfunction
  endclass

  // Current blocks and their expected results

  localparam int STYLE_MIXED = 0;
  localparam int STYLE_OUTWARD = 1;
  localparam int STYLE_SUBPEL = 2;
  localparam int STYLE_COLUMNS = 3;

  typedef struct packed {
    bit [127:0] data;
    bit first;
    bit last;
    bit starts_face;
    bit checked;
    bit [63:0] result;
    int configuration;
    int block_number;
    int row;
  } stream_beat_t;

  typedef stream_beat_t stream_beats_t[$];

  localparam int OFFSET_X[8] = '{-1, 0, 1, -1, 1, -1, 0, 1};
  localparam int OFFSET_Y[8] = '{-1, -1, -1, 0, 0, 1, 1, 1};

  class block_maker;
    me_model model;

    // Which offset won the half and the quarter stage, over all blocks made
    int half_wins[8];
    int quarter_wins[8];
    int integer_kept;
    int inconsistent;

    function new(me_memory memory);
      model = new(memory);
      half_wins = '{default: 0};
      quarter_wins = '{default: 0};
      integer_kept = 0;
      inconsistent = 0;
    endfunction

    // The reference displaced by a quarter-sample vector, plus noise
    function me_block_t displaced(
        me_config_t configuration,
        int bx,
        int by,
        int mv_x,
        int mv_y,
        int noise,
        int unsigned seed);
      me_block_t block;
      for (int i = 0; i < BLOCK_SIZE; i++) begin
        for (int j = 0; j < BLOCK_SIZE; j++) begin
          int value;
          value = model.interpolated_sample(configuration,
              4 * (BLOCK_SIZE * bx + j) + mv_x, 4 * (BLOCK_SIZE * by + i) + mv_y);
          if (noise > 0) begin
            value += int'(mix(seed + i * 16 + j) % (2 * noise + 1)) - noise;
          end
          block[i][j] = 8'(value < 0 ? 0 : value > 255 ? 255 : value);
        end
      end
      return block;
    endfunction

    function me_block_t noise_block(int unsigned seed);
      me_block_t block;
      for (int i = 0; i < BLOCK_SIZE; i++) begin
        for (int j = 0; j < BLOCK_SIZE; j++) begin
          block[i][j] = 8'(mix(seed * 256 + i * 16 + j));
        end
      end
      return block;
    endfunction

    function me_block_t content(me_config_t configuration, int bx, int by, int style, int seed, int index);
      int unsigned hash;
      int mv_x;
      int mv_y;
      hash = mix(seed * 7919 + by * 131 + bx);
      case (style)
        STYLE_SUBPEL: begin
          // Every fraction kind in turn, with integer parts from the hash
          mv_x = 4 * (int'(hash % 24) - 12) + index % 4;
          mv_y = 4 * (int'(hash / 24 % 24) - 12) + index / 4 % 4;
          return displaced(configuration, bx, by, mv_x, mv_y, 0, hash);
        end
        STYLE_COLUMNS: begin
          // Integer vectors whose dx falls on each candidate column in turn
          mv_x = 4 * (8 * int'(hash % 4) + index % 8 - 16);
          mv_y = 4 * (int'(hash / 4 % 32) - 16);
          return displaced(configuration, bx, by, mv_x, mv_y, 1, hash);
        end
        STYLE_OUTWARD: begin
          // Toward the nearest face edges, into the bands and the corner
          mv_x = bx < 60 ? -(48 + int'(hash % 20)) : 44 + int'(hash % 20);
          mv_y = by < 60 ? -(48 + int'(hash / 20 % 20)) : 44 + int'(hash / 20 % 20);
          return displaced(configuration, bx, by, mv_x, mv_y, 1, hash);
        end
        default: begin
          case (hash % 16)
            0: return {BLOCK_SIZE * BLOCK_SIZE{hash[8] ? 8'd252 : 8'd2}};
            1: return noise_block(hash);
            default: begin
              mv_x = int'(hash / 16 % 131) - 67;
              mv_y = int'(hash / 2096 % 131) - 67;
              return displaced(configuration, bx, by, mv_x, mv_y, int'(hash / 274576 % 4), hash);
            end
          endcase
        end
      endcase
    endfunction

    // Repeats the half stage from the model's integer winner to learn which
    // offsets won; the final vector then gives the quarter stage's
    function void classify(me_config_t configuration, me_block_t block, me_result_t result);
      int best_x;
      int best_y;
      int unsigned best_sad;
      int half;
      int quarter;
      best_x = 4 * result.integer_dx;
      best_y = 4 * result.integer_dy;
      best_sad = result.integer_sad;
      half = -1;
      for (int position = 0; position < 8; position++) begin
        int unsigned sad;
        int mv_x;
        int mv_y;
        mv_x = 4 * result.integer_dx + 2 * OFFSET_X[position];
        mv_y = 4 * result.integer_dy + 2 * OFFSET_Y[position];
        sad = model.vector_sad(configuration, result.bx, result.by, block, mv_x, mv_y);
        if (sad < best_sad) begin
          best_sad = sad;
          half = position;
          best_x = mv_x;
          best_y = mv_y;
        end
      end
      quarter = -1;
      for (int position = 0; position < 8; position++) begin
        if (result.mv_x - best_x == OFFSET_X[position] && result.mv_y - best_y == OFFSET_Y[position]) begin
          quarter = position;
        end
      end
      if (quarter < 0 && (result.mv_x != best_x || result.mv_y != best_y)) begin
        inconsistent++;
        return;
      end
      if (half >= 0) begin
        half_wins[half]++;
      end
      if (quarter >= 0) begin
        quarter_wins[quarter]++;
      end
      if (half < 0 && quarter < 0) begin
        integer_kept++;
      end
    endfunction

    // Every block of a slice in raster order, with the model's result on the
    // last beat; first_again also marks the first beat of that block
    function stream_beats_t face_beats(
        me_config_t configuration,
        int configuration_index,
        int face_number,
        int style,
        int seed,
        int first_again);
      stream_beats_t beats;
      for (int number = 0; number < slice_block_count(configuration); number++) begin
        me_block_position_t position;
        me_block_t block;
        me_result_t result;
        position = slice_block(configuration, number);
        block = content(configuration, position.bx, position.by, style, seed, number);
        result = model.search_block(configuration, position.bx, position.by, block, face_number);
        if (style == STYLE_SUBPEL) begin
          classify(configuration, block, result);
        end
        for (int row = 0; row < BLOCK_SIZE; row++) begin
          stream_beat_t beat;
          beat.data = block[row];
          beat.starts_face = number == 0 && row == 0;
          beat.first = row == 0 && (number == 0 || number == first_again);
          beat.last = row == BLOCK_SIZE - 1;
          beat.checked = beat.last;
          beat.result = result.res_data;
          beat.configuration = configuration_index;
          beat.block_number = number;
          beat.row = row;
          beats.push_back(beat);
        end
      end
      return beats;
    endfunction

    // Beats without cur_first, which the engine drops between faces
    function stream_beats_t stray_beats(int count, int seed);
      stream_beats_t beats;
      for (int number = 0; number < count; number++) begin
        stream_beat_t beat;
        beat = '0;
        beat.data = {mix(seed + 4 * number), mix(seed + 4 * number + 1), mix(seed + 4 * number + 2),
            mix(seed + 4 * number + 3)};
        beat.last = number % BLOCK_SIZE == BLOCK_SIZE - 1;
        beat.block_number = -1;
        beat.row = number % BLOCK_SIZE;
        beats.push_back(beat);
      end
      return beats;
    endfunction
  endclass

endpackage
