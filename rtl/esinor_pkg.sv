// Shared types and sizes of Esinor-DSA
package esinor_pkg;

  // Window sizing, shared by the channel and the top's credit counters
  localparam int WINDOW_DEPTH = 32;
  localparam int ENTRY_W = $clog2(WINDOW_DEPTH);

  // Intake request from the depth-test unit
  localparam int QUAD_REQ_W = 224;

  localparam logic [3:0] OP_READ = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_CLEAR = 4'd2;

  typedef struct packed {
    logic [31:0] stencil;
    logic [127:0] depth;
    logic [3:0] stencil_mask;
    logic [3:0] depth_mask;
    logic [15:0] quad_y;
    logic [15:0] quad_x;
    logic [3:0] surface;
    logic [3:0] op;
    logic [15:0] id;
  } quad_req_t;

  // Plane access, from the swizzler through the top to one channel
  localparam logic [1:0] ACC_READ = 2'd0;
  localparam logic [1:0] ACC_WRITE = 2'd1;
  localparam logic [1:0] ACC_CLEAR = 2'd2;

  localparam logic PLANE_DEPTH = 1'b0;
  localparam logic PLANE_STENCIL = 1'b1;

  typedef struct packed {
    logic [39:6] meta_line;
    logic [7:0] tile_slot;
    logic [127:0] data;
    logic [3:0] mask;
    logic [39:0] addr;
    logic [3:0] surface;
    logic [15:0] id;
    logic [1:0] op;
    logic plane;
  } plane_req_t;

  localparam int PLANE_REQ_W = $bits(plane_req_t);

  // The varying fields of each plane, as the swizzler sends them. The plane
  // bit, the address bits below the plane's alignment and the upper 96 data
  // bits of a stencil access are tied when the crossbar rebuilds plane_req_t.
  typedef struct packed {
    logic [39:6] meta_line;
    logic [7:0] tile_slot;
    logic [127:0] data;
    logic [3:0] mask;
    logic [39:4] addr;
    logic [3:0] surface;
    logic [15:0] id;
    logic [1:0] op;
  } depth_req_t;

  typedef struct packed {
    logic [39:6] meta_line;
    logic [7:0] tile_slot;
    logic [31:0] data;
    logic [3:0] mask;
    logic [39:2] addr;
    logic [3:0] surface;
    logic [15:0] id;
    logic [1:0] op;
  } stencil_req_t;

  localparam int DEPTH_REQ_W = $bits(depth_req_t);
  localparam int STENCIL_REQ_W = $bits(stencil_req_t);

  function automatic plane_req_t depth_to_plane(depth_req_t access);
    plane_req_t request;
    request.meta_line = access.meta_line;
    request.tile_slot = access.tile_slot;
    request.data = access.data;
    request.mask = access.mask;
    request.addr = {access.addr, 4'b0000};
    request.surface = access.surface;
    request.id = access.id;
    request.op = access.op;
    request.plane = PLANE_DEPTH;
    return request;
  endfunction

  function automatic plane_req_t stencil_to_plane(stencil_req_t access);
    plane_req_t request;
    request.meta_line = access.meta_line;
    request.tile_slot = access.tile_slot;
    request.data = {96'd0, access.data};
    request.mask = access.mask;
    request.addr = {access.addr, 2'b00};
    request.surface = access.surface;
    request.id = access.id;
    request.op = access.op;
    request.plane = PLANE_STENCIL;
    return request;
  endfunction

  // Tile states in the metadata
  localparam logic [1:0] TILE_EXPANDED = 2'd0;
  localparam logic [1:0] TILE_CLEAR = 2'd1;
  localparam logic [1:0] TILE_COMPRESSED = 2'd2;

  // Read return status on rsp
  localparam logic [1:0] RSP_MEMORY = 2'd0;
  localparam logic [1:0] RSP_CLEAR = 2'd1;
  localparam logic [1:0] RSP_ERROR = 2'd2;

  // AXI4 master
  localparam int AXI_ADDR_W = 40;
  localparam int AXI_DATA_W = 256;
  localparam int AXI_STRB_W = AXI_DATA_W / 8;
  localparam int AXI_WID_W = 1;
  localparam int AXI_RID_W = 27;

  localparam logic [AXI_WID_W-1:0] AWID_QUAD = 1'b0;
  localparam logic [AXI_WID_W-1:0] AWID_META = 1'b1;

  localparam logic [1:0] BURST_INCR = 2'd1;
  localparam logic [1:0] BURST_WRAP = 2'd2;

  // Register ring packet
  localparam int RING_W = 48;

  typedef struct packed {
    logic error;
    logic response;
    logic write;
    logic [2:0] node;
    logic [9:0] address;
    logic [31:0] data;
  } ring_packet_t;

  localparam logic [2:0] NODE_TOP = 3'd0;
  localparam logic [2:0] NODE_CHANNEL0 = 3'd1;
  localparam logic [2:0] NODE_SWIZZLER = 3'd5;

  // Scan chains
  // No chain holds more than 1,024 flops. The top's scan bus carries its own core-clock chains, its
  // ring-clock chain, the swizzler's chains and then each channel's, each on a port pair of its own.
  localparam int CHANNEL_SCAN_CHAINS = 17;
  localparam int SWIZZLER_SCAN_CHAINS = 7;
  localparam int TOP_CORE_SCAN_CHAINS = 9;
  localparam int TOP_RING_SCAN_CHAINS = 1;
  localparam int TOP_OWN_SCAN_CHAINS = TOP_CORE_SCAN_CHAINS + TOP_RING_SCAN_CHAINS;
  localparam int SWIZZLER_SCAN_BASE = TOP_OWN_SCAN_CHAINS;
  localparam int CHANNEL_SCAN_BASE = SWIZZLER_SCAN_BASE + SWIZZLER_SCAN_CHAINS;
  localparam int SCAN_CHAINS = CHANNEL_SCAN_BASE + 4 * CHANNEL_SCAN_CHAINS;

endpackage
