# Functional hold at the top's data inputs, with room for shift mode

# In shift mode the same input paths are timed against test_clk, from the
# register nearest the mean arrival of all the test clock's registers, the
# slices' clock pins among them. That reference comes earlier than the core
# or fabric clock's own, so an input path met functional hold by 13 ps at FF
# and shift hold by 0.2 ps in the routed top of run 041, and a trial with
# other power straps missed shift hold by 27.6 ps at paths from AHB and
# AXI inputs. The shift-hold stages pad only pins that no functional path
# uses, so functional repair keeps the room instead: while it repairs hold,
# each data input gets a second minimum input delay of this much less,
# counted from the same clock's register nearest its mean arrival. The
# sign-off constraints are not changed. The fabric clock's inputs have
# 2.5 ns for setup and take 30 ps of room. The core clock's inputs take
# none: their setup binds as well, and with 30 ps the AXI valid and layer
# response-ready paths missed setup by up to 29 ps after the routed ECO,
# and with 15 ps by 11 ps. Their shift-mode hold is left to the ECO that
# times both modes together (eco_modes.tcl).
set input_hold_room [dict create core_clk 0.0 fab_clk 30.0]

# the data inputs of each clock, as the functional constraints group them
proc input_hold_groups {} {
  return [list \
    core_clk {axi_arready axi_rdata* axi_rid* axi_rresp* axi_rlast axi_rvalid
              layer*_req_valid layer*_req_row* layer*_req_tile* layer*_req_count* layer*_rsp_ready} \
    fab_clk {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
}

proc add_input_hold_room {} {
  foreach {clock patterns} [input_hold_groups] {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
      error "input hold: no ports for $clock"
    }
    set room [dict get $::input_hold_room $clock]
    set_input_delay {*}[at_mean_arrival $clock] -min -add_delay [expr {-$room}] $ports
    puts [format "input hold: %d data inputs of %s repaired for hold with %.0f ps of room for shift mode" \
      [llength $ports] $clock $room]
  }
}
