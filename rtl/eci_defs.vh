`ifndef ECI_DEFS_VH
`define ECI_DEFS_VH

`define ECI_BUCKETS 12

`endif
