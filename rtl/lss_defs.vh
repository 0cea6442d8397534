`ifndef LSS_DEFS_VH
`define LSS_DEFS_VH

// tap lanes per partition, shared by both levels
`define LSS_LANES 2

`define LSS_PARTS 4
`define LSS_BANKS 8
`define LSS_TAG_W 5
`define LSS_SCAN_CHAINS 8

// credits held by the sender at reset
`define LSS_REQ_CREDITS 8
`define LSS_PIX_CREDITS 2
`define LSS_OUT_CREDITS 16

`endif
