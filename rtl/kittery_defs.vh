// ============================================================================
// kittery_defs.vh : sizing parameter and shared field layouts
// ============================================================================

`ifndef KITTERY_DEFS_VH
`define KITTERY_DEFS_VH

// Scan lanes (1 to 4)
`define KITTERY_LANES 1

// Detection descriptor fields
`define DESC_TAG        15:0
`define DESC_THRESHOLD  47:16
`define DESC_ORDER      50:48
`define DESC_STATUS     54:51
`define DESC_DROPS      62:55
`define DESC_W          63

// Status bits
`define STATUS_FRAME    0
`define STATUS_GRID     1
`define STATUS_SETTINGS 2
`define STATUS_RANK     3

// Packet types in header bits [31:28]
`define TYPE_DETECTION  4'h1
`define TYPE_STEERING   4'h2
`define TYPE_SETTINGS   4'h3

`endif
