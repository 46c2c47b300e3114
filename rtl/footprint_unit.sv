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

  localparam int LATENCY = 27;

  typedef logic [63:0] row_t;
  typedef row_t        rows_t [24];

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

  // Arithmetic shift right by 12 + amount, saturated to 24 bits
  function automatic logic [23:0] shift_sat24(input logic [60:0] value, input logic [4:0] amount);
    logic [48:0] shifted;
    shifted = 49'($signed(value[60:12]) >>> amount);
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

  // ----------------------------------------------------------------
  // Request pipeline
  // ----------------------------------------------------------------

  logic [LATENCY:1] valid_pipe;
  logic [1:0]       view_pipe [1:15];
  logic [11:0]      x_pipe    [1:10];
  logic [11:0]      y_pipe    [1:10];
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
    for (int stage = 2; stage <= 15; stage++)
      view_pipe[stage] <= view_pipe[stage-1];
    for (int stage = 2; stage <= 10; stage++) begin
      x_pipe[stage] <= x_pipe[stage-1];
      y_pipe[stage] <= y_pipe[stage-1];
    end
    for (int stage = 2; stage <= LATENCY - 1; stage++)
      mark_pipe[stage] <= mark_pipe[stage-1];
  end

  assign busy = |valid_pipe;

  // ----------------------------------------------------------------
  // W, visibility and mantissa (stages 1 to 4)
  // ----------------------------------------------------------------

  view_desc_t  view_in;
  logic [44:0] s1_w_sum;
  logic [44:0] s1_w_carry;
  logic [44:0] s2_w;

  assign view_in = views[req.view];

  always_ff @(posedge clk) begin
    logic [127:0] cs;
    cs = booth_sum(row_t'(view_in.h20), 32, row_t'(req.x), 7, 1'b0,
                   row_t'(view_in.h21), 32, row_t'(req.y), 7,
                   row_t'(view_in.h22), 1'b1);
    s1_w_sum   <= cs[44:0];
    s1_w_carry <= cs[108:64];
  end

  always_ff @(posedge clk)
    s2_w <= s1_w_sum + s1_w_carry;

  // leading one and shift code
  logic        s3_visible;
  logic [4:0]  s3_shift;
  logic [40:0] s3_w;

  always_ff @(posedge clk) begin
    logic [4:0] shift;
    logic       above_min;
    shift = '0;
    for (int bit_index = 19; bit_index <= 43; bit_index++)
      if (s2_w[bit_index])
        shift = 5'(bit_index - 18);
    above_min = $signed(s2_w) > 45'($signed(views[view_pipe[2]].w_min));
    s3_visible <= above_min & ~s2_w[44] & (|s2_w[43:18]);
    s3_shift   <= shift;
    s3_w       <= s2_w[43:3];
  end

  // mantissa, W >> (p - 15)
  logic [15:0] s4_m;

  always_ff @(posedge clk)
    s4_m <= 16'(s3_w >> s3_shift);

  // ----------------------------------------------------------------
  // Reciprocal (stages 5 to 12)
  // ----------------------------------------------------------------

  // negated products -P
  logic [31:0] s5_p_sum;
  logic [31:0] s5_p_carry;
  logic [15:0] s5_r0;
  logic [15:0] s5_m;
  logic [15:0] s6_e;
  logic [15:0] s6_r0;
  logic [15:0] s6_m;
  logic [31:0] s7_q_sum;
  logic [31:0] s7_q_carry;
  logic [15:0] s7_m;
  logic [15:0] s8_r1;
  logic [15:0] s8_m;
  logic [31:0] s9_p_sum;
  logic [31:0] s9_p_carry;
  logic [15:0] s9_r1;
  logic [15:0] s10_e;
  logic [15:0] s10_r1;
  logic [31:0] s11_q_sum;
  logic [31:0] s11_q_carry;
  logic [15:0] s12_r2;

  // first step
  always_ff @(posedge clk) begin
    logic [127:0] cs;
    logic [15:0]  r0;
    r0 = seed(s4_m[14:9]);
    cs = booth_sum(row_t'(r0), 17, row_t'(s4_m), 9, 1'b1, '0, 0, '0, 0, '0, 1'b0);
    s5_p_sum   <= cs[31:0];
    s5_p_carry <= cs[95:64];
    s5_r0      <= r0;
    s5_m       <= s4_m;
  end

  // E = (2^32 - P) >> 16, with P nonzero and below 2^32. The product is
  // formed negated, so that E needs a single add.
  always_ff @(posedge clk) begin
    logic [31:0] error;
    error = s5_p_sum + s5_p_carry;
    s6_e  <= error[31:16];
    s6_r0 <= s5_r0;
    s6_m  <= s5_m;
  end

  always_ff @(posedge clk) begin
    logic [127:0] cs;
    cs = booth_sum(row_t'(s6_r0), 17, row_t'(s6_e), 9, 1'b0, '0, 0, '0, 0, '0, 1'b0);
    s7_q_sum   <= cs[31:0];
    s7_q_carry <= cs[95:64];
    s7_m       <= s6_m;
  end

  always_ff @(posedge clk) begin
    logic [31:0] product;
    product = s7_q_sum + s7_q_carry;
    s8_r1 <= product[31] ? 16'hFFFF : product[30:15];
    s8_m  <= s7_m;
  end

  // second step
  always_ff @(posedge clk) begin
    logic [127:0] cs;
    cs = booth_sum(row_t'(s8_r1), 17, row_t'(s8_m), 9, 1'b1, '0, 0, '0, 0, '0, 1'b0);
    s9_p_sum   <= cs[31:0];
    s9_p_carry <= cs[95:64];
    s9_r1      <= s8_r1;
  end

  always_ff @(posedge clk) begin
    logic [31:0] error;
    error = s9_p_sum + s9_p_carry;
    s10_e  <= error[31:16];
    s10_r1 <= s9_r1;
  end

  always_ff @(posedge clk) begin
    logic [127:0] cs;
    cs = booth_sum(row_t'(s10_r1), 17, row_t'(s10_e), 9, 1'b0, '0, 0, '0, 0, '0, 1'b0);
    s11_q_sum   <= cs[31:0];
    s11_q_carry <= cs[95:64];
  end

  always_ff @(posedge clk) begin
    logic [31:0] product;
    product = s11_q_sum + s11_q_carry;
    s12_r2 <= product[31] ? 16'hFFFF : product[30:15];
  end

  // ----------------------------------------------------------------
  // Position (stages 11 to 15)
  // ----------------------------------------------------------------

  // U and V are formed late to keep only x and y in the pipeline
  view_desc_t  view_uv;
  logic [44:0] s11_u_sum;
  logic [44:0] s11_u_carry;
  logic [44:0] s11_v_sum;
  logic [44:0] s11_v_carry;
  logic [44:0] s12_u;
  logic [44:0] s12_v;

  assign view_uv = views[view_pipe[10]];

  always_ff @(posedge clk) begin
    logic [127:0] cs_u;
    logic [127:0] cs_v;
    cs_u = booth_sum(row_t'(view_uv.h00), 32, row_t'(x_pipe[10]), 7, 1'b0,
                     row_t'(view_uv.h01), 32, row_t'(y_pipe[10]), 7,
                     row_t'(view_uv.h02), 1'b1);
    cs_v = booth_sum(row_t'(view_uv.h10), 32, row_t'(x_pipe[10]), 7, 1'b0,
                     row_t'(view_uv.h11), 32, row_t'(y_pipe[10]), 7,
                     row_t'(view_uv.h12), 1'b1);
    s11_u_sum   <= cs_u[44:0];
    s11_u_carry <= cs_u[108:64];
    s11_v_sum   <= cs_v[44:0];
    s11_v_carry <= cs_v[108:64];
  end

  always_ff @(posedge clk) begin
    s12_u <= s11_u_sum + s11_u_carry;
    s12_v <= s11_v_sum + s11_v_carry;
  end

  logic [60:0] s13_u_sum;
  logic [60:0] s13_u_carry;
  logic [60:0] s13_v_sum;
  logic [60:0] s13_v_carry;
  logic [15:0] s13_r2;
  logic [60:0] s14_u;
  logic [60:0] s14_v;
  logic [15:0] s14_r2;
  logic [23:0] u_pipe [15:LATENCY-1];
  logic [23:0] v_pipe [15:LATENCY-1];
  logic [15:0] s15_r2;

  always_ff @(posedge clk) begin
    logic [127:0] cs_u;
    logic [127:0] cs_v;
    cs_u = booth_sum(row_t'($signed(s12_u)), 45, row_t'(s12_r2), 9, 1'b0, '0, 0, '0, 0, '0, 1'b0);
    cs_v = booth_sum(row_t'($signed(s12_v)), 45, row_t'(s12_r2), 9, 1'b0, '0, 0, '0, 0, '0, 1'b0);
    s13_u_sum   <= cs_u[60:0];
    s13_u_carry <= cs_u[124:64];
    s13_v_sum   <= cs_v[60:0];
    s13_v_carry <= cs_v[124:64];
    s13_r2      <= s12_r2;
  end

  always_ff @(posedge clk) begin
    s14_u  <= s13_u_sum + s13_u_carry;
    s14_v  <= s13_v_sum + s13_v_carry;
    s14_r2 <= s13_r2;
  end

  // shift code and visibility, carried from stage 3
  logic [4:0] shift_pipe   [4:19];
  logic       visible_pipe [4:26];

  always_ff @(posedge clk) begin
    shift_pipe[4]   <= s3_shift;
    visible_pipe[4] <= s3_visible;
    for (int stage = 5; stage <= 19; stage++)
      shift_pipe[stage] <= shift_pipe[stage-1];
    for (int stage = 5; stage <= 26; stage++)
      visible_pipe[stage] <= visible_pipe[stage-1];
  end

  always_ff @(posedge clk) begin
    u_pipe[15] <= shift_sat24(s14_u, shift_pipe[14]);
    v_pipe[15] <= shift_sat24(s14_v, shift_pipe[14]);
    for (int stage = 16; stage <= LATENCY - 1; stage++) begin
      u_pipe[stage] <= u_pipe[stage-1];
      v_pipe[stage] <= v_pipe[stage-1];
    end
    s15_r2 <= s14_r2;
  end

  // ----------------------------------------------------------------
  // Jacobian (stages 16 to 20)
  // ----------------------------------------------------------------

  // Each column is H - ((q * Hw) >> 22), formed as floor((H * 2^22 +
  // 2^22 - 1 - q * Hw) / 2^22) so that the floor needs a single add.
  view_desc_t  view_jacobian;
  logic [55:0] s16_sum   [4];
  logic [55:0] s16_carry [4];
  logic [15:0] s16_r2;
  logic [33:0] s17_d     [4];
  logic [15:0] s17_r2;
  logic [49:0] s18_sum   [4];
  logic [49:0] s18_carry [4];
  logic [49:0] s19_prod  [4];
  logic [15:0] jac_a_u;
  logic [15:0] jac_a_v;
  logic [15:0] jac_b_u;
  logic [15:0] jac_b_v;

  assign view_jacobian = views[view_pipe[15]];

  always_ff @(posedge clk) begin
    logic [31:0]  column [4];
    logic [31:0]  slope  [4];
    logic [23:0]  coord  [4];
    logic [127:0] cs;
    column = '{view_jacobian.h00, view_jacobian.h10, view_jacobian.h01, view_jacobian.h11};
    slope  = '{view_jacobian.h20, view_jacobian.h20, view_jacobian.h21, view_jacobian.h21};
    coord  = '{u_pipe[15], v_pipe[15], u_pipe[15], v_pipe[15]};
    for (int index = 0; index < 4; index++) begin
      cs = booth_sum(row_t'($signed(slope[index])), 32, row_t'($signed(coord[index])), 12, 1'b1,
                     '0, 0, '0, 0,
                     (row_t'($signed(column[index])) << 22) | 64'h3FFFFF, 1'b1);
      s16_sum[index]   <= cs[55:0];
      s16_carry[index] <= cs[119:64];
    end
    s16_r2 <= s15_r2;
  end

  always_ff @(posedge clk) begin
    logic [55:0] total;
    for (int index = 0; index < 4; index++) begin
      total = s16_sum[index] + s16_carry[index];
      s17_d[index] <= total[55:22];
    end
    s17_r2 <= s16_r2;
  end

  always_ff @(posedge clk) begin
    logic [127:0] cs;
    for (int index = 0; index < 4; index++) begin
      cs = booth_sum(row_t'($signed(s17_d[index])), 34, row_t'(s17_r2), 9, 1'b0, '0, 0, '0, 0, '0, 1'b0);
      s18_sum[index]   <= cs[49:0];
      s18_carry[index] <= cs[113:64];
    end
  end

  always_ff @(posedge clk)
    for (int index = 0; index < 4; index++)
      s19_prod[index] <= s18_sum[index] + s18_carry[index];

  always_ff @(posedge clk) begin
    jac_a_u <= shift_sat16(s19_prod[0], shift_pipe[19]);
    jac_a_v <= shift_sat16(s19_prod[1], shift_pipe[19]);
    jac_b_u <= shift_sat16(s19_prod[2], shift_pipe[19]);
    jac_b_v <= shift_sat16(s19_prod[3], shift_pipe[19]);
  end

  // ----------------------------------------------------------------
  // Probe count (stages 21 to 24)
  // ----------------------------------------------------------------

  logic [31:0] s21_a_sum;
  logic [31:0] s21_a_carry;
  logic [31:0] s21_b_sum;
  logic [31:0] s21_b_carry;
  logic [15:0] s21_a_u;
  logic [15:0] s21_a_v;
  logic [15:0] s21_b_u;
  logic [15:0] s21_b_v;
  logic [31:0] s22_length_a;
  logic [31:0] s22_length_b;
  logic [15:0] s22_a_u;
  logic [15:0] s22_a_v;
  logic [15:0] s22_b_u;
  logic [15:0] s22_b_v;
  logic [31:0] s23_major_length;
  logic [31:0] s23_minor_length;
  logic [15:0] major_pipe_u [23:24];
  logic [15:0] major_pipe_v [23:24];
  logic [3:0]  n_pipe [24:LATENCY-1];

  always_ff @(posedge clk) begin
    logic [127:0] cs_a;
    logic [127:0] cs_b;
    cs_a = booth_sum(row_t'($signed(jac_a_u)), 16, row_t'($signed(jac_a_u)), 8, 1'b0,
                     row_t'($signed(jac_a_v)), 16, row_t'($signed(jac_a_v)), 8, '0, 1'b0);
    cs_b = booth_sum(row_t'($signed(jac_b_u)), 16, row_t'($signed(jac_b_u)), 8, 1'b0,
                     row_t'($signed(jac_b_v)), 16, row_t'($signed(jac_b_v)), 8, '0, 1'b0);
    s21_a_sum   <= cs_a[31:0];
    s21_a_carry <= cs_a[95:64];
    s21_b_sum   <= cs_b[31:0];
    s21_b_carry <= cs_b[95:64];
    s21_a_u     <= jac_a_u;
    s21_a_v     <= jac_a_v;
    s21_b_u     <= jac_b_u;
    s21_b_v     <= jac_b_v;
  end

  always_ff @(posedge clk) begin
    s22_length_a <= s21_a_sum + s21_a_carry;
    s22_length_b <= s21_b_sum + s21_b_carry;
    s22_a_u      <= s21_a_u;
    s22_a_v      <= s21_a_v;
    s22_b_u      <= s21_b_u;
    s22_b_v      <= s21_b_v;
  end

  // major axis
  always_ff @(posedge clk) begin
    if (s22_length_a >= s22_length_b) begin
      s23_major_length <= s22_length_a;
      s23_minor_length <= s22_length_b;
      major_pipe_u[23] <= s22_a_u;
      major_pipe_v[23] <= s22_a_v;
    end else begin
      s23_major_length <= s22_length_b;
      s23_minor_length <= s22_length_a;
      major_pipe_u[23] <= s22_b_u;
      major_pipe_v[23] <= s22_b_v;
    end
  end

  // smallest n with Lmaj <= n^2 Lmin, else 8, each test one signed sum
  always_ff @(posedge clk) begin
    logic signed [38:0] minor;
    logic signed [38:0] major;
    logic signed [38:0] margin [7];
    minor = 39'(s23_minor_length);
    major = 39'(s23_major_length);
    margin[0] = minor - major;
    margin[1] = (minor <<< 2) - major;
    margin[2] = (minor <<< 3) + minor - major;
    margin[3] = (minor <<< 4) - major;
    margin[4] = (minor <<< 4) + (minor <<< 3) + minor - major;
    margin[5] = (minor <<< 5) + (minor <<< 2) - major;
    margin[6] = (minor <<< 5) + (minor <<< 4) + minor - major;
    n_pipe[24] <= 4'd8;
    for (int index = 6; index >= 0; index--)
      if (!margin[index][38])
        n_pipe[24] <= 4'(index + 1);
    major_pipe_u[24] <= major_pipe_u[23];
    major_pipe_v[24] <= major_pipe_v[23];
  end

  // ----------------------------------------------------------------
  // Step and first probe (stages 25 to 27)
  // ----------------------------------------------------------------

  logic [32:0] s25_u_sum;
  logic [32:0] s25_u_carry;
  logic [32:0] s25_v_sum;
  logic [32:0] s25_v_carry;
  logic [15:0] s26_step_u;
  logic [15:0] s26_step_v;

  always_ff @(posedge clk) begin
    logic [127:0] cs_u;
    logic [127:0] cs_v;
    logic [16:0]  factor;
    factor = step_factor(n_pipe[24]);
    cs_u = booth_sum(row_t'($signed(major_pipe_u[24])), 16, row_t'(factor), 9, 1'b0, '0, 0, '0, 0, '0, 1'b0);
    cs_v = booth_sum(row_t'($signed(major_pipe_v[24])), 16, row_t'(factor), 9, 1'b0, '0, 0, '0, 0, '0, 1'b0);
    s25_u_sum   <= cs_u[32:0];
    s25_u_carry <= cs_u[96:64];
    s25_v_sum   <= cs_v[32:0];
    s25_v_carry <= cs_v[96:64];
    n_pipe[25]  <= n_pipe[24];
  end

  always_ff @(posedge clk) begin
    logic [32:0] product_u;
    logic [32:0] product_v;
    product_u = s25_u_sum + s25_u_carry;
    product_v = s25_v_sum + s25_v_carry;
    s26_step_u <= product_u[31:16];
    s26_step_v <= product_v[31:16];
    n_pipe[26] <= n_pipe[25];
  end

  // p0 = u - (((N - 1) * step) >> 1), taken as (2u + 1 - (N - 1) * step) >> 1
  always_ff @(posedge clk) begin
    logic [2:0]  count;
    logic [26:0] first_u;
    logic [26:0] first_v;
    logic [26:0] step_u;
    logic [26:0] step_v;
    count   = 3'(n_pipe[26] - 4'd1);
    step_u  = 27'($signed(s26_step_u));
    step_v  = 27'($signed(s26_step_v));
    first_u = {26'($signed(u_pipe[26])), 1'b1} - (count[0] ? step_u : '0) - (count[1] ? step_u << 1 : '0) -
              (count[2] ? step_u << 2 : '0);
    first_v = {26'($signed(v_pipe[26])), 1'b1} - (count[0] ? step_v : '0) - (count[1] ? step_v << 1 : '0) -
              (count[2] ? step_v << 2 : '0);
    out.p0_u    <= first_u[26:1];
    out.p0_v    <= first_v[26:1];
    out.step_u  <= s26_step_u;
    out.step_v  <= s26_step_v;
    out.n       <= n_pipe[26];
    out.visible <= visible_pipe[26];
    out.point   <= mark_pipe[26][2];
    out.mark    <= mark_pipe[26][1:0];
  end

  assign out_valid = valid_pipe[LATENCY];

endmodule
