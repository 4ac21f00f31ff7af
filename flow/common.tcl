# Flow procedures shared by both levels

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set flow_dir $::env(FLOW_DIR)
file mkdir $build_dir

# Liberty of the three threshold flavours at one corner (SS, TT or FF)
proc cell_libraries {corner} {
  set lib_dir $::platform_dir/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# technology and cell LEF of the three flavours
proc cell_lefs {} {
  set lef_dir $::platform_dir/lef
  return [list $lef_dir/asap7_tech_1x_201209.lef \
            $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
            $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
            $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
}

# Fill and decap cells of every flavour, since a gap takes a filler of its
# neighbours' threshold implant
proc fill_cells {} {
  set cells {}
  foreach flavour {R L SL} {
    foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend cells ${master}_ASAP7_75t_$flavour
    }
  }
  return $cells
}

# Cells kept out of placement and repair. HB cells are delay cells, which
# setup repair took as buffers on late paths.
proc barred_cells {} {
  return {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN* DHL* HB* ICGx*DC_ASAP7_75t_* ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}
}

# Liberty of several corners in one session, from a dict of corner and
# files, for hold repair at SS and FF together
proc read_corner_libraries {libraries} {
  define_corners {*}[dict keys $libraries]
  dict for {corner files} $libraries {
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
}

# Load the design from the netlist (first stage) or from the last stage's
# database, then read the constraints and set the wire values.
proc load_design {design lefs libraries} {
  foreach file $libraries {
    read_liberty $file
  }
  if {[info exists ::corner_libraries]} {
    read_corner_libraries $::corner_libraries
  }
  if {[info exists ::env(START_DB)] && $::env(START_DB) ne ""} {
    puts "flow: reading $::env(START_DB)"
    read_db $::env(START_DB)
  } else {
    foreach file $lefs {
      read_lef $file
    }
    puts "flow: reading $::env(NETLIST)"
    read_verilog $::env(NETLIST)
    link_design $design
  }
  # Stages after the tree read the budgets against it (see the clock tree
  # stage), with propagated clocks.
  if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
  }
  # keep what the constraints say for the flow checks
  puts "flow: constraints $::env(SDC)"
  with_output_to_variable messages {
    read_sdc $::env(SDC)
  }
  puts -nonewline $messages
  set ::sdc_messages $messages
  if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
  }
  set_dont_use [barred_cells]
  source $::platform_dir/setRC.tcl
  # Estimate clock wires on M5 rather than the platform's blend of layers,
  # which is three times as resistive.
  set_wire_rc -clock -layer M5
}

# The kit's resistance of each cut layer, in ohms, from the platform's RC
# settings. Those settings are in kilo-ohms, and sourcing them leaves the
# database's cut layers at a thousandth of the figure.
proc kit_cut_resistances {} {
  set file [open $::platform_dir/setRC.tcl]
  set text [read $file]
  close $file
  set cuts [dict create]
  foreach {line name kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    dict set cuts $name [expr {$kohms * 1000.0}]
  }
  if {[dict size $cuts] == 0} {
    error "no cut resistance in $::platform_dir/setRC.tcl"
  }
  return $cuts
}

# Extraction with the kit's cut resistances in ohms, as sign-off's
# extraction sets them; the database keeps its own values. On the slice of
# run 043 the extracted wires came out the same either way.
proc extract_rc {} {
  set tech [ord::get_db_tech]
  set saved {}
  dict for {name ohms} [kit_cut_resistances] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} continue
    lappend saved $layer [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  foreach {layer ohms} $saved {
    $layer setResistance $ohms
  }
}

# Save a stage: database for the next stage, DEF and netlist for the open tools
proc write_stage {name} {
  set base $::build_dir/$name
  write_db $base.odb
  write_def $base.def
  write_verilog $base.v
  puts "flow: wrote $base.odb, .def and .v"
}

# Source a tool hook, if the tool set names one for this point
proc run_hook {point} {
  if {[info exists ::env(FLOW_HOOKS)]} {
    set file $::env(FLOW_HOOKS)/$point.tcl
    if {[file exists $file]} {
      puts "flow: hook $point"
      uplevel #0 [list source $file]
    }
  }
}

# snap a length in microns down onto a grid
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# microns of a database length
proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# instances of a master
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Place a macro with its lower left corner at x y (microns) and fix it
proc place_macro_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "flow: %s %s at %.3f %.3f %s" [[$inst getMaster] getName] [$inst getName] $x $y $orientation]
}

# report of the area in use, for the run records
proc report_stage {name} {
  set file $::build_dir/$name.rpt
  report_design_area > $file
  report_cell_usage >> $file
  report_worst_slack -max >> $file
  report_tns >> $file
  report_worst_slack -min >> $file
  puts "flow: [exec cat $file | head -1]"
}

# worst setup and hold paths of a stage, for the run records
proc report_worst_paths {name} {
  set file $::build_dir/$name.paths
  with_output_to_variable worst {
    report_checks -path_delay max -group_path_count 30 -format end
    report_checks -path_delay min -group_path_count 10 -format end
    report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
  }
  set channel [open $file w]
  puts $channel $worst
  close $channel
  puts "flow: worst paths in $file"
}

# clock latency and skew of a stage, at every corner loaded
proc report_clock_tree {name} {
  set file $::build_dir/$name.clock
  with_output_to_variable tree {
    report_clock_skew
    report_clock_latency
    report_clock_min_period
  }
  set channel [open $file w]
  puts $channel $tree
  close $channel
  puts "flow: clock tree in $file"
}
