// Reference arithmetic, split rule and job records of the top-level testbench
package boucle_mme_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TILE_COUNT = 16;
  localparam int MAX_GROUPS = 8192;
  localparam bit [31:0] FP32_NAN = 32'h7FC0_0000;

  // E4M3 operands

  function automatic bit e4m3_is_nan(bit [7:0] value);
    return value[6:0] == 7'h7F;
  endfunction

  // Exact product in units of 2^-18
  function automatic longint e4m3_product(bit [7:0] a, bit [7:0] b);
    int exponent_a;
    int exponent_b;
    longint mantissa_a;
    longint mantissa_b;
    longint magnitude;
    exponent_a = (a[6:3] == 0) ? 1 : int'(a[6:3]);
    exponent_b = (b[6:3] == 0) ? 1 : int'(b[6:3]);
    mantissa_a = (a[6:3] == 0) ? longint'(a[2:0]) : longint'(a[2:0]) + 8;
    mantissa_b = (b[6:3] == 0) ? longint'(b[2:0]) : longint'(b[2:0]) + 8;
    magnitude = (mantissa_a * mantissa_b) << (exponent_a + exponent_b - 2);
    return (a[7] ^ b[7]) ? -magnitude : magnitude;
  endfunction

  // Product table, filled once
  longint product_table[65536];
  bit product_table_ready;

  function automatic void build_product_table();
    if (product_table_ready)
      return;
    for (int a = 0; a < 256; a++)
      for (int b = 0; b < 256; b++)
        product_table[a * 256 + b] = e4m3_product(8'(a), 8'(b));
    product_table_ready = 1;
  endfunction

  // FP32 with round to nearest even
  function automatic bit [31:0] fp32_from_fixed(longint sum, bit nan);
    bit sign;
    longint unsigned magnitude;
    longint unsigned mantissa;
    longint unsigned remainder;
    longint unsigned half;
    int msb;
    int shift;
    if (nan)
      return FP32_NAN;
    if (sum == 0)
      return 32'h0000_0000;
    sign = sum < 0;
    magnitude = sign ? longint'(-sum) : longint'(sum);
    msb = 63;
    while (magnitude[msb] == 1'b0)
      msb--;
    if (msb <= 23) begin
      mantissa = magnitude << (23 - msb);
    end else begin
      shift = msb - 23;
      mantissa = magnitude >> shift;
      remainder = magnitude & ((64'd1 << shift) - 1);
      half = 64'd1 << (shift - 1);
      if (remainder > half || (remainder == half && mantissa[0]))
        mantissa++;
      if (mantissa[24]) begin
        mantissa = mantissa >> 1;
        msb++;
      end
    end
    return {sign, 8'(msb - 18 + 127), mantissa[22:0]};
  endfunction

  // Operand values

  typedef enum int {
    STYLE_UNIFORM,
    STYLE_NARROW,
    STYLE_SPARSE,
    STYLE_SUBNORMAL,
    STYLE_LARGE,
    STYLE_COUNT
  } data_style_t;

  function automatic bit [7:0] finite_byte(data_style_t style);
    bit [7:0] value;
    value = 8'($urandom);
    case (style)
      STYLE_NARROW:
        value[6:3] = 4'($urandom_range(9, 5));
      STYLE_SPARSE:
        if ($urandom_range(3, 0) != 0)
          value[6:0] = 7'h00;
      STYLE_SUBNORMAL:
        value[6:3] = ($urandom_range(3, 0) == 0) ? 4'd1 : 4'd0;
      STYLE_LARGE:
        value[6:3] = 4'($urandom_range(15, 12));
      default:
        ;
    endcase
    if (value[6:0] == 7'h7F)
      value[0] = 1'b0;
    return value;
  endfunction

  // Ignored bytes lean to NaN and to the largest magnitude, so a design that uses them fails
  function automatic bit [7:0] ignored_byte();
    case ($urandom_range(3, 0))
      0: return 8'h7F;
      1: return 8'hFF;
      2: return ($urandom_range(1, 0) != 0) ? 8'h7E : 8'hFE;
      default: return 8'($urandom);
    endcase
  endfunction

  // One product C = X x W and what the bench saw of it

  class job_record;
    int index;
    bit [7:0] tag;
    int blocks;
    int groups;
    int depth;
    int width;
    int active;
    bit [7:0] activation[];
    bit [7:0] weight[];
    bit [127:0] expected[];
    bit block_seen[];
    int beats_seen;
    bit accepted;
    longint accept_cycle;
    bit complete;
    longint complete_cycle;
    real complete_ns;
    longint admit_cycle;
    job_record same_parity_before;
    longint tile_start[TILE_COUNT];
    longint tile_count[TILE_COUNT];

    function new(int blocks, int groups);
      this.blocks = blocks;
      this.groups = groups;
      depth = 8 * groups;
      width = 4 * blocks;
      activation = new[4 * depth];
      weight = new[depth * width];
      expected = new[4 * blocks];
      block_seen = new[blocks];
    endfunction

    function void fill(data_style_t style);
      foreach (activation[i])
        activation[i] = finite_byte(style);
      foreach (weight[i])
        weight[i] = finite_byte(style);
    endfunction

    function job_record copy();
      job_record other;
      other = new(blocks, groups);
      other.activation = activation;
      other.weight = weight;
      return other;
    endfunction

    function void set_activation(int row, int k, bit [7:0] value);
      activation[row * depth + k] = value;
    endfunction

    function void set_weight(int k, int column, bit [7:0] value);
      weight[k * width + column] = value;
    endfunction

    function void compute_expected();
      build_product_table();
      for (int block = 0; block < blocks; block++) begin
        for (int row = 0; row < 4; row++) begin
          bit [127:0] beat;
          for (int column = 0; column < 4; column++) begin
            longint sum;
            bit nan;
            int n;
            sum = 0;
            nan = 0;
            n = 4 * block + column;
            for (int k = 0; k < depth; k++) begin
              bit [7:0] a;
              bit [7:0] w;
              a = activation[row * depth + k];
              w = weight[k * width + n];
              if (e4m3_is_nan(a) || e4m3_is_nan(w))
                nan = 1;
              else
                sum += product_table[{a, w}];
            end
            beat[32 * column +: 32] = fp32_from_fixed(sum, nan);
          end
          expected[4 * block + row] = beat;
        end
      end
    endfunction

    // Split rule: tile t < A gets q + (t < m) iterations from t*q + min(t, m)
    function void split(int active_tiles);
      longint iterations;
      longint quotient;
      longint remainder;
      active = active_tiles;
      iterations = longint'(blocks) * longint'(groups);
      quotient = iterations / active_tiles;
      remainder = iterations % active_tiles;
      for (int t = 0; t < TILE_COUNT; t++) begin
        if (t < active_tiles) begin
          tile_count[t] = quotient + ((t < remainder) ? 1 : 0);
          tile_start[t] = t * quotient + ((t < remainder) ? t : remainder);
        end else begin
          tile_count[t] = 0;
          tile_start[t] = 0;
        end
      end
    endfunction

    function bit done_before(longint cycle);
      return complete && complete_cycle < cycle;
    endfunction
  endclass

  // One tile's share of one job, as a list of operand beats

  class tile_work;
    job_record job;
    longint start;
    longint count;
    longint beat;
    longint total;

    function new(job_record job, longint start, longint count);
      this.job = job;
      this.start = start;
      this.count = count;
      beat = 0;
      total = 4 * (count + 1);
    endfunction

    function bit is_preamble();
      return beat < 4;
    endfunction

    function bit [127:0] beat_data();
      bit [127:0] data;
      longint iteration;
      longint next;
      int row;
      int block;
      int group;
      for (int j = 0; j < 8; j++)
        data[8 * j +: 8] = ignored_byte();
      if (beat < 4) begin
        row = int'(beat);
        next = start;
      end else begin
        row = int'((beat - 4) % 4);
        iteration = start + (beat - 4) / 4;
        block = int'(iteration / job.groups);
        group = int'(iteration % job.groups);
        for (int j = 0; j < 8; j++)
          data[8 * j +: 8] = job.activation[row * job.depth + 8 * group + j];
        next = iteration + 1;
      end
      if (next < start + count) begin
        block = int'(next / job.groups);
        group = int'(next % job.groups);
        for (int j = 0; j < 8; j++)
          data[64 + 8 * j +: 8] = job.weight[(8 * group + j) * job.width + 4 * block + row];
      end else begin
        for (int j = 0; j < 8; j++)
          data[64 + 8 * j +: 8] = ignored_byte();
      end
      return data;
    endfunction
  endclass

  // Per-tile stream state

  class tile_stream;
    tile_work items[$];
    longint owed;
    bit offered;
    bit hold;
    longint first_beat;
    longint first_activation;
    longint last_activation;
    longint activations;
    longint preambles;
    longint accepted;
    longint offer_cycle;
    longint last_beat_cycle;

    function new();
      clear();
      clear_rate();
    endfunction

    function void clear();
      items.delete();
      owed = 0;
      offered = 0;
      hold = 0;
      offer_cycle = -1;
      last_beat_cycle = -1;
    endfunction

    function void clear_rate();
      first_beat = -1;
      first_activation = -1;
      last_activation = -1;
      activations = 0;
      preambles = 0;
      accepted = 0;
    endfunction
  endclass

  class command_item;
    bit [63:0] data;
    job_record job;

    function new(bit [63:0] data, job_record job);
      this.data = data;
      this.job = job;
    endfunction
  endclass

  // Command words, reserved bits random

  function automatic bit [63:0] nop_word();
    bit [63:0] word;
    word = {$urandom, $urandom};
    word[63:60] = 4'd0;
    return word;
  endfunction

  function automatic bit [63:0] config_word(int active_tiles);
    bit [63:0] word;
    word = {$urandom, $urandom};
    word[63:60] = 4'd1;
    word[4:0] = 5'(active_tiles);
    return word;
  endfunction

  function automatic bit [63:0] job_word(int blocks, int groups, bit [7:0] tag);
    bit [63:0] word;
    word = {$urandom, $urandom};
    word[63:60] = 4'd2;
    word[15:0] = 16'(blocks);
    word[29:16] = 14'(groups);
    word[39:32] = tag;
    return word;
  endfunction

endpackage
