# PLL pin access

# Route a buffer to every signal pin of the PLL abstract and fail on any
# router violation or unrouted net, so that a keep-out or pin clearance that
# blocks access shows before the top is routed.
set platform $::env(FLOW_HOME)/platforms/asap7
set lef $::env(PLL_LEF)
set folder $::env(PLL_ROUTE_DIR)
file mkdir $folder

# read the kit and the abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty [file join [file dirname $lef] tpc_pll_ss.lib]
read_verilog tests/pll/route_pll.v
link_design tpc_pll_route

# place the PLL on a row and M4 track origin, the buffers around it
initialize_floorplan -die_area {0 0 100.008 79.92} -core_area {2.16 2.16 97.848 77.76} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_inst -name u_pll -location {10.044 10.8} -orientation R0 -status FIRM
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_io -density 0.3
detailed_placement

# route
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $folder/drc.rpt -verbose 0
write_def $folder/routed.def

# judge
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
set unrouted 0
foreach iterm [[[ord::get_db_block] findInst u_pll] getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  if {[$net getWire] eq "NULL"} {
    puts "unrouted: [$net getName] at u_pll/[[$iterm getMTerm] getName]"
    incr unrouted
  }
}
puts "unrouted nets at the PLL: $unrouted"
if {$violations > 0 || $unrouted > 0} {
  puts "PLL pin access FAILED"
  exit 1
}
puts "PLL pin access passed"
