// ------------------------------------------------------------------
// warp_pkg.sv
// Shared types and constants of the warp engine
// ------------------------------------------------------------------

package warp_pkg;

  // ----------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------

  localparam int VIEWS    = 4;
  localparam int TAG_W    = 5;
  localparam int ROB_SIZE = 32;
  localparam int POS_W    = 26;
  localparam int STEP_W   = 16;
  localparam int COORD_W  = 13;

  // ----------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------

  typedef struct packed {
    logic               enable;
    logic [2:0]         tw_log2;
    logic [2:0]         th_log2;
    logic [11:0]        out_x0;
    logic [11:0]        out_y0;
    logic [12:0]        out_w;
    logic [12:0]        out_h;
    logic [34:0]        src_base;
    logic [14:0]        src_stride;
    logic [12:0]        src_w;
    logic [12:0]        src_h;
    logic signed [31:0] w_min;
    logic [31:0]        background;
    logic signed [31:0] h00;
    logic signed [31:0] h01;
    logic signed [31:0] h02;
    logic signed [31:0] h10;
    logic signed [31:0] h11;
    logic signed [31:0] h12;
    logic signed [31:0] h20;
    logic signed [31:0] h21;
    logic signed [31:0] h22;
  } view_desc_t;

  typedef struct packed {
    logic [34:0] base;
    logic [14:0] stride;
  } canvas_desc_t;

  // ----------------------------------------------------------------
  // Footprint unit
  // ----------------------------------------------------------------

  // Pass-through marks of a pixel: first pixel of a tile, and whether
  // the dispatcher must wait for that tile's fill before dispatching it.
  typedef struct packed {
    logic first;
    logic wait_fill;
  } pixel_mark_t;

  typedef struct packed {
    logic [1:0]  view;
    logic [11:0] x;
    logic [11:0] y;
    logic        point;
    pixel_mark_t mark;
  } fp_req_t;

  typedef struct packed {
    logic                     point;
    pixel_mark_t              mark;
    logic                     visible;
    logic [3:0]               n;
    logic signed [POS_W-1:0]  p0_u;
    logic signed [POS_W-1:0]  p0_v;
    logic signed [STEP_W-1:0] step_u;
    logic signed [STEP_W-1:0] step_v;
  } fp_out_t;

  // ----------------------------------------------------------------
  // Tile plans
  // ----------------------------------------------------------------

  // Walker to dispatcher, one per tile, popped at the tile's first pixel
  typedef struct packed {
    logic [COORD_W-1:0] win_u0;
    logic [COORD_W-1:0] win_v0;
    logic [12:0]        src_w;
    logic [12:0]        src_h;
    logic [31:0]        background;
  } tile_params_t;

  // Walker to packer, one per tile
  typedef struct packed {
    logic [11:0] x0;
    logic [11:0] y0;
    logic [2:0]  tw_log2;
    logic [2:0]  th_log2;
  } tile_desc_t;

  // Walker to fill unit, one per fill
  typedef struct packed {
    logic [34:0]        src_base;
    logic [14:0]        src_stride;
    logic [COORD_W-1:0] u0;
    logic [COORD_W-1:0] v0;
    logic               partial;
    logic [COORD_W-1:0] res_u0;
    logic [COORD_W-1:0] res_v0;
  } fill_cmd_t;

  // ----------------------------------------------------------------
  // Probe lanes
  // ----------------------------------------------------------------

  typedef struct packed {
    logic [TAG_W-1:0]         tag;
    logic                     background;
    logic [31:0]              color;
    logic [3:0]               n;
    logic signed [POS_W-1:0]  p0_u;
    logic signed [POS_W-1:0]  p0_v;
    logic signed [STEP_W-1:0] step_u;
    logic signed [STEP_W-1:0] step_v;
    logic [COORD_W-1:0]       win_u0;
    logic [COORD_W-1:0]       win_v0;
    logic [12:0]              src_w;
    logic [12:0]              src_h;
  } lane_job_t;

  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [31:0]      rgba;
  } lane_result_t;

  // Fill bus: texel quad (2u, 2v)..(2u+1, 2v+1), bank b in bits 32b+31:32b
  typedef struct packed {
    logic         we;
    logic [7:0]   addr;
    logic [127:0] data;
  } fill_write_t;

  // ----------------------------------------------------------------
  // Filter tables
  // ----------------------------------------------------------------

  function automatic logic [7:0] gauss_weight(input logic [3:0] n, input logic [2:0] k);
    logic [7:0] table_row [0:7];
    case (n)
      4'd1:    table_row = '{8'd255, 8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0};
      4'd2:    table_row = '{8'd204, 8'd204, 8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0};
      4'd3:    table_row = '{8'd155, 8'd255, 8'd155, 8'd0,   8'd0,   8'd0,   8'd0,   8'd0};
      4'd4:    table_row = '{8'd124, 8'd235, 8'd235, 8'd124, 8'd0,   8'd0,   8'd0,   8'd0};
      4'd5:    table_row = '{8'd105, 8'd204, 8'd255, 8'd204, 8'd105, 8'd0,   8'd0,   8'd0};
      4'd6:    table_row = '{8'd92,  8'd177, 8'd245, 8'd245, 8'd177, 8'd92,  8'd0,   8'd0};
      4'd7:    table_row = '{8'd83,  8'd155, 8'd225, 8'd255, 8'd225, 8'd155, 8'd83,  8'd0};
      default: table_row = '{8'd76,  8'd138, 8'd204, 8'd249, 8'd249, 8'd204, 8'd138, 8'd76};
    endcase
    return table_row[k];
  endfunction

  function automatic logic [16:0] norm_factor(input logic [3:0] n);
    case (n)
      4'd1:    return 17'd65793;
      4'd2:    return 17'd41121;
      4'd3:    return 17'd29694;
      4'd4:    return 17'd23367;
      4'd5:    return 17'd19218;
      4'd6:    return 17'd16320;
      4'd7:    return 17'd14206;
      default: return 17'd12577;
    endcase
  endfunction

  function automatic logic [16:0] step_factor(input logic [3:0] n);
    case (n)
      4'd1:    return 17'd65536;
      4'd2:    return 17'd32768;
      4'd3:    return 17'd21845;
      4'd4:    return 17'd16384;
      4'd5:    return 17'd13107;
      4'd6:    return 17'd10923;
      4'd7:    return 17'd9362;
      default: return 17'd8192;
    endcase
  endfunction

endpackage
