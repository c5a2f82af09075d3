# Outline of Chindwin-PBCH, as figures
# Release 1.1's outline, derived once at its RTL freeze from the frozen
# netlist's instance area (1,298,794 um2 with the memories) at 47%
# utilization and a 3.5:1 die. The derivation is in doc/plan.rst, section
# "Floorplan". flow/check_floorplan.tcl holds the placed design to these
# figures. All figures are in um.

namespace eval outline {
  # Die and core; the core's corner sits on the row and site grid
  variable die {0 0 3157.92 903.42}
  variable core {10.08 11.34 3147.84 892.08}

  # Lower-left corner and orientation of each memory
  # North row R0 with pins facing south, south row MX with pins facing north,
  # and u_decision4 behind u_decision0 with a 60 um channel between them.
  # The stack and u_decision3 end 160 um short of the core's east edge.
  variable macros {
    u_softbuf0  {10.08 773.30 R0}
    u_decision1 {1106.72 827.72 R0}
    u_decision4 {2203.36 827.72 R0}
    u_decision0 {2203.36 703.36 R0}
    u_softbuf1  {10.08 11.34 MX}
    u_decision2 {934.56 11.34 MX}
    u_decision3 {2203.36 11.34 MX}
  }

  # Pin spans: edge, from, to, ports
  variable pins {
    symbol {bottom 804.56 924.56 {sym_valid sym_iq[*] sym_side[*] sym_ready}}
    clock  {bottom 1729.04 2089.28 {clk_core rst_core_n}}
    result {top 2997.84 3137.76 {res_valid res_data[*] res_ready}}
    ring   {left 140.12 763.30 {ring_clk rst_ring_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*] scan_en test_mode scan_in[*] scan_out[*]}}
  }
}
