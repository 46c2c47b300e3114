// ------------------------------------------------------------------
// footprint_unit.sv
// Per-pixel projective map, Jacobian and probe count
// ------------------------------------------------------------------

module footprint_unit
  import warp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  view_desc_t [VIEWS-1:0] views,
  input  logic                  req_valid,
  input  fp_req_t               req,
  output logic                  out_valid,
  output fp_out_t               out,
  output logic                  busy
);

  localparam int LATENCY = 38;

  typedef logic [63:0] row_t;
  typedef row_t        rows_t [24];
  typedef logic [2:0][38:0] terms_t;

  // ----------------------------------------------------------------
  // Arithmetic helpers
  // ----------------------------------------------------------------

  // Reciprocal seed, round(2^22 / (64.5 + i))
  function automatic logic [15:0] seed(input logic [5:0] index);
    case (index)
      6'd0 : return 16'd65028;  6'd1 : return 16'd64035;  6'd2 : return 16'd63072;  6'd3 : return 16'd62138;
      6'd4 : return 16'd61231;  6'd5 : return 16'd60350;  6'd6 : return 16'd59494;  6'd7 : return 16'd58662;
      6'd8 : return 16'd57852;  6'd9 : return 16'd57065;  6'd10: return 16'd56299;  6'd11: return 16'd55554;
      6'd12: return 16'd54828;  6'd13: return 16'd54120;  6'd14: return 16'd53431;  6'd15: return 16'd52759;
      6'd16: return 16'd52103;  6'd17: return 16'd51464;  6'd18: return 16'd50840;  6'd19: return 16'd50231;
      6'd20: return 16'd49637;  6'd21: return 16'd49056;  6'd22: return 16'd48489;  6'd23: return 16'd47935;
      6'd24: return 16'd47393;  6'd25: return 16'd46864;  6'd26: return 16'd46346;  6'd27: return 16'd45839;
      6'd28: return 16'd45344;  6'd29: return 16'd44859;  6'd30: return 16'd44384;  6'd31: return 16'd43919;
      6'd32: return 16'd43464;  6'd33: return 16'd43019;  6'd34: return 16'd42582;  6'd35: return 16'd42154;
      6'd36: return 16'd41734;  6'd37: return 16'd41323;  6'd38: return 16'd40920;  6'd39: return 16'd40525;
      6'd40: return 16'd40137;  6'd41: return 16'd39756;  6'd42: return 16'd39383;  6'd43: return 16'd39017;
      6'd44: return 16'd38657;  6'd45: return 16'd38304;  6'd46: return 16'd37958;  6'd47: return 16'd37617;
      6'd48: return 16'd37283;  6'd49: return 16'd36954;  6'd50: return 16'd36631;  6'd51: return 16'd36314;
      6'd52: return 16'd36003;  6'd53: return 16'd35696;  6'd54: return 16'd35395;  6'd55: return 16'd35099;
      6'd56: return 16'd34808;  6'd57: return 16'd34521;  6'd58: return 16'd34239;  6'd59: return 16'd33962;
      6'd60: return 16'd33689;  6'd61: return 16'd33421;  6'd62: return 16'd33157;  default: return 16'd32897;
    endcase
  endfunction

  // Booth digit magnitude
  function automatic row_t booth_magnitude(input row_t a, input logic [2:0] bits);
    case (bits)
      3'b001, 3'b010, 3'b101, 3'b110: return a;
      3'b011, 3'b100:                 return a << 1;
      default:                        return '0;
    endcase
  endfunction

  // Booth digit sign, flipped for a negated product
  function automatic logic booth_negative(input logic [2:0] bits, input logic invert);
    return (bits[2] ^ invert) & (bits != 3'b000) & (bits != 3'b111);
  endfunction

  // Wallace reduction of count rows to a sum row and a carry row
  function automatic logic [127:0] reduce_rows(input rows_t rows, input int count);
    rows_t level;
    rows_t next;
    int    size;
    int    kept;
    level = rows;
    size  = count;
    while (size > 2) begin
      kept = 0;
      for (int group = 0; group + 3 <= size; group += 3) begin
        next[kept]     = level[group] ^ level[group+1] ^ level[group+2];
        next[kept + 1] = ((level[group] & level[group+1]) |
                          (level[group] & level[group+2]) |
                          (level[group+1] & level[group+2])) << 1;
        kept += 2;
      end
      for (int rest = size - size % 3; rest < size; rest++) begin
        next[kept] = level[rest];
        kept += 1;
      end
      level = next;
      size  = kept;
    end
    if (size == 1)
      level[1] = '0;
    return {level[1], level[0]};
  endfunction

  // Carry-save form of (+/-) a1 * b1 + a2 * b2 + addend, radix-4 Booth.
  // Each row keeps only its own width + 1 bits with the top bit inverted,
  // and one constant row makes up for the sign extension. The sign bit of
  // digit j goes into the empty low bits of row j+1, so only the last
  // digit of each product needs the tail row.
  function automatic logic [127:0] booth_sum(
    input row_t       a1,
    input int         width1,
    input row_t       b1,
    input int         digits1,
    input logic       invert1,
    input row_t       a2,
    input int         width2,
    input row_t       b2,
    input int         digits2,
    input row_t       addend,
    input logic       use_addend
  );
    rows_t       rows;
    row_t        tail;
    row_t        offset;
    row_t        field;
    logic [2:0]  bits;
    logic [64:0] b_ext;
    logic        negative;
    logic        last1;
    logic        last2;
    int          count;

    count  = 0;
    offset = '0;
    for (int row = 0; row < 24; row++)
      rows[row] = '0;

    // first product
    b_ext    = {b1, 1'b0};
    negative = 1'b0;
    for (int digit = 0; digit < digits1; digit++) begin
      bits  = b_ext[2*digit +: 3];
      field = booth_magnitude(a1, bits);
      if (booth_negative(bits, invert1))
        field = ~field;
      field = field & ((row_t'(1) << (width1 + 1)) - 1);
      field[width1] = ~field[width1];
      rows[count] = field << (2 * digit);
      offset = offset - (row_t'(1) << (width1 + 2 * digit));
      if (digit > 0)
        rows[count][2*digit-2] = negative;
      negative = booth_negative(bits, invert1);
      count += 1;
    end
    last1 = negative;

    // second product
    b_ext    = {b2, 1'b0};
    negative = 1'b0;
    last2    = 1'b0;
    for (int digit = 0; digit < digits2; digit++) begin
      bits  = b_ext[2*digit +: 3];
      field = booth_magnitude(a2, bits);
      if (booth_negative(bits, 1'b0))
        field = ~field;
      field = field & ((row_t'(1) << (width2 + 1)) - 1);
      field[width2] = ~field[width2];
      rows[count] = field << (2 * digit);
      offset = offset - (row_t'(1) << (width2 + 2 * digit));
      if (digit > 0)
        rows[count][2*digit-2] = negative;
      negative = booth_negative(bits, 1'b0);
      count += 1;
    end
    if (digits2 > 0)
      last2 = negative;

    // last sign bits
    tail = '0;
    if (digits2 > 0 && digits1 == digits2) begin
      tail[2*digits1-2] = last1 ^ last2;
      tail[2*digits1-1] = last1 & last2;
    end else begin
      tail[2*digits1-2] = last1;
      if (digits2 > 0)
        tail[2*digits2-2] = last2;
    end
    rows[count] = tail;
    count += 1;

    rows[count] = offset;
    count += 1;

    if (use_addend) begin
      rows[count] = addend;
      count += 1;
    end

    return reduce_rows(rows, count);
  endfunction

  // Arithmetic shift right of bits 60:12 by amount, saturated to 24 bits
  function automatic logic [23:0] shift_sat24(input logic [60:12] value, input logic [4:0] amount);
    logic [48:0] shifted;
    shifted = 49'($signed(value) >>> amount);
    if (shifted[48:23] == '0 || shifted[48:23] == '1)
      return shifted[23:0];
    return shifted[48] ? 24'h800000 : 24'h7FFFFF;
  endfunction

  // Arithmetic shift right by 12 + amount, saturated to 16 bits
  function automatic logic [15:0] shift_sat16(input logic [49:0] value, input logic [4:0] amount);
    logic [37:0] shifted;
    shifted = 38'($signed(value[49:12]) >>> amount);
    if (shifted[37:15] == '0 || shifted[37:15] == '1)
      return shifted[15:0];
    return shifted[37] ? 16'h8000 : 16'h7FFF;
  endfunction

  // Multiples of minor that make up n^2 * minor, n = index + 1
  function automatic terms_t square_terms(input logic [38:0] minor, input int index);
    case (index)
      0:       return '{minor,      '0,         '0};
      1:       return '{minor << 2, '0,         '0};
      2:       return '{minor << 3, minor,      '0};
      3:       return '{minor << 4, '0,         '0};
      4:       return '{minor << 4, minor << 3, minor};
      5:       return '{minor << 5, minor << 2, '0};
      default: return '{minor << 5, minor << 4, minor};
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Request pipeline
  // ----------------------------------------------------------------

  logic [LATENCY:1] valid_pipe;
  logic [1:0]       view_pipe [1:21];
  logic [11:0]      x_pipe    [1:14];
  logic [11:0]      y_pipe    [1:14];
  logic [2:0]       mark_pipe [1:LATENCY-1];

  always_ff @(posedge clk) begin
    if (rst)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[LATENCY-1:1], req_valid};
  end

  always_ff @(posedge clk) begin
    view_pipe[1] <= req.view;
    x_pipe[1]    <= req.x;
    y_pipe[1]    <= req.y;
    mark_pipe[1] <= {req.point, req.mark};
    for (int stage = 2; stage <= 21; stage++)
      view_pipe[stage] <= view_pipe[stage-1];
    for (int stage = 2; stage <= 14; stage++) begin
      x_pipe[stage] <= x_pipe[stage-1];
      y_pipe[stage] <= y_pipe[stage-1];
    end
    for (int stage = 2; stage <= LATENCY - 1; stage++)
      mark_pipe[stage] <= mark_pipe[stage-1];
  end

  assign busy = |valid_pipe;

  // ----------------------------------------------------------------
  // W, visibility and mantissa (stages 1 to 5)
  // ----------------------------------------------------------------

  // A carry-save pair wider than 28 bits is added over two stages, the
  // low part and its carry first, because a wider add does not close in
  // func_aged after placement. The carry enters the high part as bit 0 of
  // a two-operand add, because synthesis maps a three-operand sum to a
  // ripple of MAJ cells.
  view_desc_t   view_in;
  logic [44:0]  s1_w_sum;
  logic [44:0]  s1_w_carry;
  logic [22:0]  s2_w_low;
  logic         s2_w_carry_in;
  logic [44:23] s2_w_high_sum;
  logic [44:23] s2_w_high_carry;
  logic [44:0]  s3_w;
  logic         s3_low_above_min;

  assign view_in = views[req.view];

  always_ff @(posedge clk) begin
    logic [127:0] cs;
    cs = booth_sum(row_t'(view_in.h20), 32, row_t'(req.x), 7, 1'b0,
                   row_t'(view_in.h21), 32, row_t'(req.y), 7,
                   row_t'(view_in.h22), 1'b1);
    s1_w_sum   <= cs[44:0];
    s1_w_carry <= cs[108:64];
  end

  always_ff @(posedge clk) begin
    logic [23:0] low;
    low = 24'(s1_w_sum[22:0]) + 24'(s1_w_carry[22:0]);
    s2_w_low        <= low[22:0];
    s2_w_carry_in   <= low[23];
    s2_w_high_sum   <= s1_w_sum[44:23];
    s2_w_high_carry <= s1_w_carry[44:23];
  end

  // W > w_min is split at the same bit as the add
  always_ff @(posedge clk) begin
    logic [44:23] high;
    high = 22'(({s2_w_high_sum, 1'b1} + {s2_w_high_carry, s2_w_carry_in}) >> 1);
    s3_w             <= {high, s2_w_low};
    s3_low_above_min <= s2_w_low > views[view_pipe[2]].w_min[22:0];
  end

  // leading one and shift code
  logic        s4_visible;
  logic [4:0]  s4_shift;
  logic [40:0] s4_w;

  always_ff @(posedge clk) begin
    logic [4:0]   shift;
    logic [44:23] min_high;
    logic         above_min;
    shift = '0;
    for (int bit_index = 19; bit_index <= 43; bit_index++)
      if (s3_w[bit_index])
        shift = 5'(bit_index - 18);
    min_high  = 22'($signed(views[view_pipe[3]].w_min[31:23]));
    above_min = ($signed(s3_w[44:23]) > $signed(min_high)) ||
                (s3_w[44:23] == min_high && s3_low_above_min);
    s4_visible <= above_min & ~s3_w[44] & (|s3_w[43:18]);
    s4_shift   <= shift;
    s4_w       <= s3_w[43:3];
  end

  // Mantissa, W >> (p - 15), and its reciprocal seed. The seed is
  // registered here because synthesis otherwise folds the mantissa
  // register into the seed table and rebuilds it as unnamed flops. Every
  // seed has bit 15 set, so only bits 14:0 are held.
  logic [15:0] s5_m;
  logic [14:0] s5_r0;

  always_ff @(posedge clk) begin
    logic [15:0] mantissa;
    logic [15:0] r0;
    mantissa = 16'(s4_w >> s4_shift);
    r0       = seed(mantissa[14:9]);
    s5_m     <= mantissa;
    s5_r0    <= r0[14:0];
  end

  // ----------------------------------------------------------------
  // Reciprocal (stages 6 to 17)
  // ----------------------------------------------------------------

  // negated products -P. Bits 4:0 of the carry row of a nine-digit
  // product are always zero, so the sum bits below them cannot carry and
  // every nine-digit pair is kept from bit 5 up.
  logic [31:5] s6_p_sum;
  logic [31:5] s6_p_carry;
  logic [15:0] s6_r0;
  logic [15:0] s6_m;
  logic        s7_p_carry_in;
  logic [15:0] s7_p_high_sum;
  logic [15:0] s7_p_high_carry;
  logic [15:0] s7_r0;
  logic [15:0] s7_m;
  logic [15:0] s8_e;
  logic [15:0] s8_r0;
  logic [15:0] s8_m;
  logic [31:5] s9_q_sum;
  logic [31:5] s9_q_carry;
  logic [15:0] s9_m;
  logic        s10_q_carry_in;
  logic [16:0] s10_q_high_sum;
  logic [16:0] s10_q_high_carry;
  logic [15:0] s10_m;
  logic [15:0] s11_r1;
  logic [15:0] s11_m;
  logic [31:5] s12_p_sum;
  logic [31:5] s12_p_carry;
  logic [15:0] s12_r1;
  logic        s13_p_carry_in;
  logic [15:0] s13_p_high_sum;
  logic [15:0] s13_p_high_carry;
  logic [15:0] s13_r1;
  logic [15:0] s14_e;
  logic [15:0] s14_r1;
  logic [31:5] s15_q_sum;
  logic [31:5] s15_q_carry;
  logic        s16_q_carry_in;
  logic [16:0] s16_q_high_sum;
  logic [16:0] s16_q_high_carry;
  logic [15:0] s17_r2;

  // first step
  always_ff @(posedge clk) begin
    logic [127:0] cs;
    cs = booth_sum(row_t'({1'b1, s5_r0}), 17, row_t'(s5_m), 9, 1'b1, '0, 0, '0, 0, '0, 1'b0);
    s6_p_sum   <= cs[31:5];
    s6_p_carry <= cs[95:69];
    s6_r0      <= {1'b1, s5_r0};
    s6_m       <= s5_m;
  end

  // E = (2^32 - P) >> 16, with P nonzero and below 2^32. The product is
  // formed negated, so that E needs a single add, and only the carry of
  // the low half is kept.
  always_ff @(posedge clk) begin
    logic [11:0] low;
    low = 12'(s6_p_sum[15:5]) + 12'(s6_p_carry[15:5]);
    s7_p_carry_in   <= low[11];
    s7_p_high_sum   <= s6_p_sum[31:16];
    s7_p_high_carry <= s6_p_carry[31:16];
    s7_r0           <= s6_r0;
    s7_m            <= s6_m;
  end

  always_ff @(posedge clk) begin
    s8_e  <= 16'(({s7_p_high_sum, 1'b1} + {s7_p_high_carry, s7_p_carry_in}) >> 1);
    s8_r0 <= s7_r0;
    s8_m  <= s7_m;
  end

  always_ff @(posedge clk) begin
    logic [127:0] cs;
    cs = booth_sum(row_t'(s8_r0), 17, row_t'(s8_e), 9, 1'b0, '0, 0, '0, 0, '0, 1'b0);
    s9_q_sum   <= cs[31:5];
    s9_q_carry <= cs[95:69];
    s9_m       <= s8_m;
  end

  // R1 is bits 30:15 of the product, saturated on bit 31
  always_ff @(posedge clk) begin
    logic [10:0] low;
    low = 11'(s9_q_sum[14:5]) + 11'(s9_q_carry[14:5]);
    s10_q_carry_in   <= low[10];
    s10_q_high_sum   <= s9_q_sum[31:15];
    s10_q_high_carry <= s9_q_carry[31:15];
    s10_m            <= s9_m;
  end

  always_ff @(posedge clk) begin
    logic [16:0] high;
    high = 17'(({s10_q_high_sum, 1'b1} + {s10_q_high_carry, s10_q_carry_in}) >> 1);
    s11_r1 <= high[16] ? 16'hFFFF : high[15:0];
    s11_m  <= s10_m;
  end

  // second step
  always_ff @(posedge clk) begin
    logic [127:0] cs;
    cs = booth_sum(row_t'(s11_r1), 17, row_t'(s11_m), 9, 1'b1, '0, 0, '0, 0, '0, 1'b0);
    s12_p_sum   <= cs[31:5];
    s12_p_carry <= cs[95:69];
    s12_r1      <= s11_r1;
  end

  always_ff @(posedge clk) begin
    logic [11:0] low;
    low = 12'(s12_p_sum[15:5]) + 12'(s12_p_carry[15:5]);
    s13_p_carry_in   <= low[11];
    s13_p_high_sum   <= s12_p_sum[31:16];
    s13_p_high_carry <= s12_p_carry[31:16];
    s13_r1           <= s12_r1;
  end

  always_ff @(posedge clk) begin
    s14_e  <= 16'(({s13_p_high_sum, 1'b1} + {s13_p_high_carry, s13_p_carry_in}) >> 1);
    s14_r1 <= s13_r1;
  end

  always_ff @(posedge clk) begin
    logic [127:0] cs;
    cs = booth_sum(row_t'(s14_r1), 17, row_t'(s14_e), 9, 1'b0, '0, 0, '0, 0, '0, 1'b0);
    s15_q_sum   <= cs[31:5];
    s15_q_carry <= cs[95:69];
  end

  always_ff @(posedge clk) begin
    logic [10:0] low;
    low = 11'(s15_q_sum[14:5]) + 11'(s15_q_carry[14:5]);
    s16_q_carry_in   <= low[10];
    s16_q_high_sum   <= s15_q_sum[31:15];
    s16_q_high_carry <= s15_q_carry[31:15];
  end

  always_ff @(posedge clk) begin
    logic [16:0] high;
    high = 17'(({s16_q_high_sum, 1'b1} + {s16_q_high_carry, s16_q_carry_in}) >> 1);
    s17_r2 <= high[16] ? 16'hFFFF : high[15:0];
  end

  // ----------------------------------------------------------------
  // Position (stages 15 to 21)
  // ----------------------------------------------------------------

  // U and V are formed late to keep only x and y in the pipeline
  view_desc_t   view_uv;
  logic [44:0]  s15_u_sum;
  logic [44:0]  s15_u_carry;
  logic [44:0]  s15_v_sum;
  logic [44:0]  s15_v_carry;
  logic [22:0]  s16_u_low;
  logic [22:0]  s16_v_low;
  logic         s16_u_carry_in;
  logic         s16_v_carry_in;
  logic [44:23] s16_u_high_sum;
  logic [44:23] s16_u_high_carry;
  logic [44:23] s16_v_high_sum;
  logic [44:23] s16_v_high_carry;
  logic [44:0]  s17_u;
  logic [44:0]  s17_v;

  assign view_uv = views[view_pipe[14]];

  always_ff @(posedge clk) begin
    logic [127:0] cs_u;
    logic [127:0] cs_v;
    cs_u = booth_sum(row_t'(view_uv.h00), 32, row_t'(x_pipe[14]), 7, 1'b0,
                     row_t'(view_uv.h01), 32, row_t'(y_pipe[14]), 7,
                     row_t'(view_uv.h02), 1'b1);
    cs_v = booth_sum(row_t'(view_uv.h10), 32, row_t'(x_pipe[14]), 7, 1'b0,
                     row_t'(view_uv.h11), 32, row_t'(y_pipe[14]), 7,
                     row_t'(view_uv.h12), 1'b1);
    s15_u_sum   <= cs_u[44:0];
    s15_u_carry <= cs_u[108:64];
    s15_v_sum   <= cs_v[44:0];
    s15_v_carry <= cs_v[108:64];
  end

  always_ff @(posedge clk) begin
    logic [23:0] low_u;
    logic [23:0] low_v;
    low_u = 24'(s15_u_sum[22:0]) + 24'(s15_u_carry[22:0]);
    low_v = 24'(s15_v_sum[22:0]) + 24'(s15_v_carry[22:0]);
    s16_u_low        <= low_u[22:0];
    s16_v_low        <= low_v[22:0];
    s16_u_carry_in   <= low_u[23];
    s16_v_carry_in   <= low_v[23];
    s16_u_high_sum   <= s15_u_sum[44:23];
    s16_u_high_carry <= s15_u_carry[44:23];
    s16_v_high_sum   <= s15_v_sum[44:23];
    s16_v_high_carry <= s15_v_carry[44:23];
  end

  always_ff @(posedge clk) begin
    logic [44:23] high_u;
    logic [44:23] high_v;
    high_u = 22'(({s16_u_high_sum, 1'b1} + {s16_u_high_carry, s16_u_carry_in}) >> 1);
    high_v = 22'(({s16_v_high_sum, 1'b1} + {s16_v_high_carry, s16_v_carry_in}) >> 1);
    s17_u <= {high_u, s16_u_low};
    s17_v <= {high_v, s16_v_low};
  end

  logic [60:5]  s18_u_sum;
  logic [60:5]  s18_u_carry;
  logic [60:5]  s18_v_sum;
  logic [60:5]  s18_v_carry;
  logic [15:0]  s18_r2;
  logic [29:12] s19_u_low;
  logic [29:12] s19_v_low;
  logic         s19_u_carry_in;
  logic         s19_v_carry_in;
  logic [60:30] s19_u_high_sum;
  logic [60:30] s19_u_high_carry;
  logic [60:30] s19_v_high_sum;
  logic [60:30] s19_v_high_carry;
  logic [15:0]  s19_r2;
  logic [60:12] s20_u;
  logic [60:12] s20_v;
  logic [15:0]  s20_r2;
  logic [LATENCY-1:21][23:0] u_pipe;
  logic [LATENCY-1:21][23:0] v_pipe;
  logic [15:0]  s21_r2;

  always_ff @(posedge clk) begin
    logic [127:0] cs_u;
    logic [127:0] cs_v;
    cs_u = booth_sum(row_t'($signed(s17_u)), 45, row_t'(s17_r2), 9, 1'b0, '0, 0, '0, 0, '0, 1'b0);
    cs_v = booth_sum(row_t'($signed(s17_v)), 45, row_t'(s17_r2), 9, 1'b0, '0, 0, '0, 0, '0, 1'b0);
    s18_u_sum   <= cs_u[60:5];
    s18_u_carry <= cs_u[124:69];
    s18_v_sum   <= cs_v[60:5];
    s18_v_carry <= cs_v[124:69];
    s18_r2      <= s17_r2;
  end

  always_ff @(posedge clk) begin
    logic [25:0] low_u;
    logic [25:0] low_v;
    low_u = 26'(s18_u_sum[29:5]) + 26'(s18_u_carry[29:5]);
    low_v = 26'(s18_v_sum[29:5]) + 26'(s18_v_carry[29:5]);
    s19_u_low        <= low_u[24:7];
    s19_v_low        <= low_v[24:7];
    s19_u_carry_in   <= low_u[25];
    s19_v_carry_in   <= low_v[25];
    s19_u_high_sum   <= s18_u_sum[60:30];
    s19_u_high_carry <= s18_u_carry[60:30];
    s19_v_high_sum   <= s18_v_sum[60:30];
    s19_v_high_carry <= s18_v_carry[60:30];
    s19_r2           <= s18_r2;
  end

  always_ff @(posedge clk) begin
    logic [60:30] high_u;
    logic [60:30] high_v;
    high_u = 31'(({s19_u_high_sum, 1'b1} + {s19_u_high_carry, s19_u_carry_in}) >> 1);
    high_v = 31'(({s19_v_high_sum, 1'b1} + {s19_v_high_carry, s19_v_carry_in}) >> 1);
    s20_u  <= {high_u, s19_u_low};
    s20_v  <= {high_v, s19_v_low};
    s20_r2 <= s19_r2;
  end

  // shift code and visibility, carried from stage 4
  logic [27:5][4:0] shift_pipe;
  logic       visible_pipe [5:LATENCY-1];

  always_ff @(posedge clk) begin
    shift_pipe[5]   <= s4_shift;
    visible_pipe[5] <= s4_visible;
    for (int stage = 6; stage <= 27; stage++)
      shift_pipe[stage] <= shift_pipe[stage-1];
    for (int stage = 6; stage <= LATENCY - 1; stage++)
      visible_pipe[stage] <= visible_pipe[stage-1];
  end

  always_ff @(posedge clk) begin
    u_pipe[21] <= shift_sat24(s20_u, shift_pipe[20]);
    v_pipe[21] <= shift_sat24(s20_v, shift_pipe[20]);
    for (int stage = 22; stage <= LATENCY - 1; stage++) begin
      u_pipe[stage] <= u_pipe[stage-1];
      v_pipe[stage] <= v_pipe[stage-1];
    end
    s21_r2 <= s20_r2;
  end

  // ----------------------------------------------------------------
  // Jacobian (stages 22 to 28)
  // ----------------------------------------------------------------

  // Each column is H - ((q * Hw) >> 22), formed as floor((H * 2^22 +
  // 2^22 - 1 - q * Hw) / 2^22) so that the floor needs a single add.
  view_desc_t   view_jacobian;
  logic [3:0][55:0]        s22_sum;
  logic [3:0][55:0]        s22_carry;
  logic [15:0]             s22_r2;
  logic [3:0][27:0]        s23_d_low;
  logic [3:0]              s23_d_carry_in;
  logic [3:0][55:28]       s23_d_high_sum;
  logic [3:0][55:28]       s23_d_high_carry;
  logic [15:0]             s23_r2;
  logic [3:0][33:0]        s24_d;
  logic [15:0]             s24_r2;
  logic [3:0][49:0]        s25_sum;
  logic [3:0][49:0]        s25_carry;
  logic [3:0][24:0]        s26_prod_low;
  logic [3:0]              s26_prod_carry_in;
  logic [3:0][49:25]       s26_prod_high_sum;
  logic [3:0][49:25]       s26_prod_high_carry;
  logic [3:0][49:0]        s27_prod;
  logic [15:0]             jac_a_u;
  logic [15:0]             jac_a_v;
  logic [15:0]  jac_b_u;
  logic [15:0]  jac_b_v;

  assign view_jacobian = views[view_pipe[21]];

  always_ff @(posedge clk) begin
    logic [31:0]  column [4];
    logic [31:0]  slope  [4];
    logic [23:0]  coord  [4];
    logic [127:0] cs;
    column = '{view_jacobian.h00, view_jacobian.h10, view_jacobian.h01, view_jacobian.h11};
    slope  = '{view_jacobian.h20, view_jacobian.h20, view_jacobian.h21, view_jacobian.h21};
    coord  = '{u_pipe[21], v_pipe[21], u_pipe[21], v_pipe[21]};
    for (int index = 0; index < 4; index++) begin
      cs = booth_sum(row_t'($signed(slope[index])), 32, row_t'($signed(coord[index])), 12, 1'b1,
                     '0, 0, '0, 0,
                     (row_t'($signed(column[index])) << 22) | 64'h3FFFFF, 1'b1);
      s22_sum[index]   <= cs[55:0];
      s22_carry[index] <= cs[119:64];
    end
    s22_r2 <= s21_r2;
  end

  always_ff @(posedge clk) begin
    logic [28:0] low;
    for (int index = 0; index < 4; index++) begin
      low = 29'(s22_sum[index][27:0]) + 29'(s22_carry[index][27:0]);
      s23_d_low[index]        <= low[27:0];
      s23_d_carry_in[index]   <= low[28];
      s23_d_high_sum[index]   <= s22_sum[index][55:28];
      s23_d_high_carry[index] <= s22_carry[index][55:28];
    end
    s23_r2 <= s22_r2;
  end

  // The upper half of this add is formed for both carries and selected,
  // because as one 28-bit add it mapped to a ripple of 13 majority gates
  // and left no time for wire (R17).
  always_ff @(posedge clk) begin
    logic [42:28] lower;
    logic [55:42] upper_zero;
    logic [55:42] upper_one;
    for (int index = 0; index < 4; index++) begin
      lower      = 15'(({1'b0, s23_d_high_sum[index][41:28], 1'b1} + {1'b0, s23_d_high_carry[index][41:28], s23_d_carry_in[index]}) >> 1);
      upper_zero = s23_d_high_sum[index][55:42] + s23_d_high_carry[index][55:42];
      upper_one  = s23_d_high_sum[index][55:42] + s23_d_high_carry[index][55:42] + 14'd1;
      s24_d[index] <= {lower[42] ? upper_one : upper_zero, lower[41:28], s23_d_low[index][27:22]};
    end
    s24_r2 <= s23_r2;
  end

  always_ff @(posedge clk) begin
    logic [127:0] cs;
    for (int index = 0; index < 4; index++) begin
      cs = booth_sum(row_t'($signed(s24_d[index])), 34, row_t'(s24_r2), 9, 1'b0, '0, 0, '0, 0, '0, 1'b0);
      s25_sum[index]   <= cs[49:0];
      s25_carry[index] <= cs[113:64];
    end
  end

  always_ff @(posedge clk) begin
    logic [25:0] low;
    for (int index = 0; index < 4; index++) begin
      low = 26'(s25_sum[index][24:0]) + 26'(s25_carry[index][24:0]);
      s26_prod_low[index]        <= low[24:0];
      s26_prod_carry_in[index]   <= low[25];
      s26_prod_high_sum[index]   <= s25_sum[index][49:25];
      s26_prod_high_carry[index] <= s25_carry[index][49:25];
    end
  end

  always_ff @(posedge clk) begin
    logic [49:25] high;
    for (int index = 0; index < 4; index++) begin
      high = 25'(({s26_prod_high_sum[index], 1'b1} + {s26_prod_high_carry[index], s26_prod_carry_in[index]}) >> 1);
      s27_prod[index] <= {high, s26_prod_low[index]};
    end
  end

  always_ff @(posedge clk) begin
    jac_a_u <= shift_sat16(s27_prod[0], shift_pipe[27]);
    jac_a_v <= shift_sat16(s27_prod[1], shift_pipe[27]);
    jac_b_u <= shift_sat16(s27_prod[2], shift_pipe[27]);
    jac_b_v <= shift_sat16(s27_prod[3], shift_pipe[27]);
  end

  // ----------------------------------------------------------------
  // Probe count (stages 29 to 34)
  // ----------------------------------------------------------------

  logic [31:0]  s29_a_sum;
  logic [31:0]  s29_a_carry;
  logic [31:0]  s29_b_sum;
  logic [31:0]  s29_b_carry;
  logic [15:0]  s29_a_u;
  logic [15:0]  s29_a_v;
  logic [15:0]  s29_b_u;
  logic [15:0]  s29_b_v;
  logic [15:0]  s30_length_a_low;
  logic [15:0]  s30_length_b_low;
  logic         s30_length_a_carry_in;
  logic         s30_length_b_carry_in;
  logic [31:16] s30_length_a_high_sum;
  logic [31:16] s30_length_a_high_carry;
  logic [31:16] s30_length_b_high_sum;
  logic [31:16] s30_length_b_high_carry;
  logic [15:0]  s30_a_u;
  logic [15:0]  s30_a_v;
  logic [15:0]  s30_b_u;
  logic [15:0]  s30_b_v;
  logic [31:0]  s31_length_a;
  logic [31:0]  s31_length_b;
  logic [15:0]  s31_a_u;
  logic [15:0]  s31_a_v;
  logic [15:0]  s31_b_u;
  logic [15:0]  s31_b_v;
  logic [31:0]  s32_major_length;
  logic [31:0]  s32_minor_length;
  logic [31:0]  s33_major_length;
  logic [31:0]  s33_minor_length;
  logic [1:0]   s33_test_carry_in [7];
  logic [15:0]  major_pipe_u [32:34];
  logic [15:0]  major_pipe_v [32:34];
  logic [3:0]   n_pipe [34:LATENCY-1];

  always_ff @(posedge clk) begin
    logic [127:0] cs_a;
    logic [127:0] cs_b;
    cs_a = booth_sum(row_t'($signed(jac_a_u)), 16, row_t'($signed(jac_a_u)), 8, 1'b0,
                     row_t'($signed(jac_a_v)), 16, row_t'($signed(jac_a_v)), 8, '0, 1'b0);
    cs_b = booth_sum(row_t'($signed(jac_b_u)), 16, row_t'($signed(jac_b_u)), 8, 1'b0,
                     row_t'($signed(jac_b_v)), 16, row_t'($signed(jac_b_v)), 8, '0, 1'b0);
    s29_a_sum   <= cs_a[31:0];
    s29_a_carry <= cs_a[95:64];
    s29_b_sum   <= cs_b[31:0];
    s29_b_carry <= cs_b[95:64];
    s29_a_u     <= jac_a_u;
    s29_a_v     <= jac_a_v;
    s29_b_u     <= jac_b_u;
    s29_b_v     <= jac_b_v;
  end

  always_ff @(posedge clk) begin
    logic [16:0] low_a;
    logic [16:0] low_b;
    low_a = 17'(s29_a_sum[15:0]) + 17'(s29_a_carry[15:0]);
    low_b = 17'(s29_b_sum[15:0]) + 17'(s29_b_carry[15:0]);
    s30_length_a_low        <= low_a[15:0];
    s30_length_b_low        <= low_b[15:0];
    s30_length_a_carry_in   <= low_a[16];
    s30_length_b_carry_in   <= low_b[16];
    s30_length_a_high_sum   <= s29_a_sum[31:16];
    s30_length_a_high_carry <= s29_a_carry[31:16];
    s30_length_b_high_sum   <= s29_b_sum[31:16];
    s30_length_b_high_carry <= s29_b_carry[31:16];
    s30_a_u                 <= s29_a_u;
    s30_a_v                 <= s29_a_v;
    s30_b_u                 <= s29_b_u;
    s30_b_v                 <= s29_b_v;
  end

  always_ff @(posedge clk) begin
    logic [31:16] high_a;
    logic [31:16] high_b;
    high_a = 16'(({s30_length_a_high_sum, 1'b1} + {s30_length_a_high_carry, s30_length_a_carry_in}) >> 1);
    high_b = 16'(({s30_length_b_high_sum, 1'b1} + {s30_length_b_high_carry, s30_length_b_carry_in}) >> 1);
    s31_length_a <= {high_a, s30_length_a_low};
    s31_length_b <= {high_b, s30_length_b_low};
    s31_a_u      <= s30_a_u;
    s31_a_v      <= s30_a_v;
    s31_b_u      <= s30_b_u;
    s31_b_v      <= s30_b_v;
  end

  // major axis
  always_ff @(posedge clk) begin
    if (s31_length_a >= s31_length_b) begin
      s32_major_length <= s31_length_a;
      s32_minor_length <= s31_length_b;
      major_pipe_u[32] <= s31_a_u;
      major_pipe_v[32] <= s31_a_v;
    end else begin
      s32_major_length <= s31_length_b;
      s32_minor_length <= s31_length_a;
      major_pipe_u[32] <= s31_b_u;
      major_pipe_v[32] <= s31_b_v;
    end
  end

  // Smallest n with Lmaj <= n^2 Lmin, else 8. Each test is the sign of
  // n^2 Lmin - Lmaj in 39 bits, summed below bit 20 in stage 33 and above
  // it in stage 34, so the low sum of up to five terms passes a two-bit
  // carry.
  always_ff @(posedge clk) begin
    logic [38:0] minor;
    logic [38:0] major;
    logic [21:0] low;
    terms_t      terms;
    minor = 39'(s32_minor_length);
    major = ~39'(s32_major_length);
    for (int index = 0; index < 7; index++) begin
      terms = square_terms(minor, index);
      low   = 22'(terms[0][19:0]) + 22'(terms[1][19:0]) + 22'(terms[2][19:0]) + 22'(major[19:0]) + 22'd1;
      s33_test_carry_in[index] <= low[21:20];
    end
    s33_major_length <= s32_major_length;
    s33_minor_length <= s32_minor_length;
    major_pipe_u[33] <= major_pipe_u[32];
    major_pipe_v[33] <= major_pipe_v[32];
  end

  always_ff @(posedge clk) begin
    logic [38:0]  minor;
    logic [38:0]  major;
    logic [38:20] high;
    terms_t       terms;
    minor = 39'(s33_minor_length);
    major = ~39'(s33_major_length);
    n_pipe[34] <= 4'd8;
    for (int index = 6; index >= 0; index--) begin
      terms = square_terms(minor, index);
      high  = terms[0][38:20] + terms[1][38:20] + terms[2][38:20] + major[38:20] +
              19'(s33_test_carry_in[index]);
      if (!high[38])
        n_pipe[34] <= 4'(index + 1);
    end
    major_pipe_u[34] <= major_pipe_u[33];
    major_pipe_v[34] <= major_pipe_v[33];
  end

  // ----------------------------------------------------------------
  // Step and first probe (stages 35 to 38)
  // ----------------------------------------------------------------

  logic [32:5]  s35_u_sum;
  logic [32:5]  s35_u_carry;
  logic [32:5]  s35_v_sum;
  logic [32:5]  s35_v_carry;
  logic         s36_u_carry_in;
  logic         s36_v_carry_in;
  logic [31:16] s36_u_high_sum;
  logic [31:16] s36_u_high_carry;
  logic [31:16] s36_v_high_sum;
  logic [31:16] s36_v_high_carry;
  logic [15:0]  s37_step_u;
  logic [15:0]  s37_step_v;

  always_ff @(posedge clk) begin
    logic [127:0] cs_u;
    logic [127:0] cs_v;
    logic [16:0]  factor;
    factor = step_factor(n_pipe[34]);
    cs_u = booth_sum(row_t'($signed(major_pipe_u[34])), 16, row_t'(factor), 9, 1'b0, '0, 0, '0, 0, '0, 1'b0);
    cs_v = booth_sum(row_t'($signed(major_pipe_v[34])), 16, row_t'(factor), 9, 1'b0, '0, 0, '0, 0, '0, 1'b0);
    s35_u_sum   <= cs_u[32:5];
    s35_u_carry <= cs_u[96:69];
    s35_v_sum   <= cs_v[32:5];
    s35_v_carry <= cs_v[96:69];
    n_pipe[35]  <= n_pipe[34];
  end

  // the step is bits 31:16 of the product
  always_ff @(posedge clk) begin
    logic [11:0] low_u;
    logic [11:0] low_v;
    low_u = 12'(s35_u_sum[15:5]) + 12'(s35_u_carry[15:5]);
    low_v = 12'(s35_v_sum[15:5]) + 12'(s35_v_carry[15:5]);
    s36_u_carry_in   <= low_u[11];
    s36_v_carry_in   <= low_v[11];
    s36_u_high_sum   <= s35_u_sum[31:16];
    s36_u_high_carry <= s35_u_carry[31:16];
    s36_v_high_sum   <= s35_v_sum[31:16];
    s36_v_high_carry <= s35_v_carry[31:16];
    n_pipe[36]       <= n_pipe[35];
  end

  always_ff @(posedge clk) begin
    s37_step_u <= 16'(({s36_u_high_sum, 1'b1} + {s36_u_high_carry, s36_u_carry_in}) >> 1);
    s37_step_v <= 16'(({s36_v_high_sum, 1'b1} + {s36_v_high_carry, s36_v_carry_in}) >> 1);
    n_pipe[37] <= n_pipe[36];
  end

  // p0 = u - (((N - 1) * step) >> 1), taken as (2u + 1 - (N - 1) * step) >> 1
  always_ff @(posedge clk) begin
    logic [2:0]  count;
    logic [26:0] first_u;
    logic [26:0] first_v;
    logic [26:0] step_u;
    logic [26:0] step_v;
    count   = 3'(n_pipe[37] - 4'd1);
    step_u  = 27'($signed(s37_step_u));
    step_v  = 27'($signed(s37_step_v));
    first_u = {26'($signed(u_pipe[37])), 1'b1} - (count[0] ? step_u : '0) - (count[1] ? step_u << 1 : '0) -
              (count[2] ? step_u << 2 : '0);
    first_v = {26'($signed(v_pipe[37])), 1'b1} - (count[0] ? step_v : '0) - (count[1] ? step_v << 1 : '0) -
              (count[2] ? step_v << 2 : '0);
    out.p0_u    <= first_u[26:1];
    out.p0_v    <= first_v[26:1];
    out.step_u  <= s37_step_u;
    out.step_v  <= s37_step_v;
    out.n       <= n_pipe[37];
    out.visible <= visible_pipe[37];
    out.point   <= mark_pipe[37][2];
    out.mark    <= mark_pipe[37][1:0];
  end

  assign out_valid = valid_pipe[LATENCY];

endmodule
