// Windflower-DTU sizes
package wf_pkg;

  // reorder slots per line
`ifdef WF_NSLOTS
  localparam int NSLOTS = `WF_NSLOTS;
`else
  localparam int NSLOTS = 16;
`endif

  localparam int SLOT_WORDS = 1024 / NSLOTS;
  // low SID bits that identify a SID inside the reorder window of 2 x NSLOTS SIDs
  localparam int SID_LOW_BITS = $clog2(2 * NSLOTS);
  localparam int SLOT_BITS = 6;
  localparam int LINES = 4;

endpackage
