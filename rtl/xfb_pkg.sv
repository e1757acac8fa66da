// Build-time settings that the top and the slice share

package xfb_pkg;

  // Gather width of each slice in dwords a cycle
  localparam int GATHER_DWORDS = 8;

endpackage
