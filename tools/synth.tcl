# Synthesis of one level

proc env_list {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# libraries, standard cells first so that they set the units
read_liberty [concat [env_list SYNTH_LIBS] [env_list SYNTH_MACRO_LIBS]]
read_lef [env_list SYNTH_LEFS]

# DFFHQx4 has no scan twin, so flops must map to DFFHQN and be swapped to
# SDFH after the floorplan. Scan flops, the negative-edge flops and the delay
# cells stay out.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* DFFLQN* ICG* DHL* DLL* HB*}
unset_dont_use {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set_thread_count $::env(THREADS)

# sources
set rtl_options [list -top $top]
foreach parameter [env_list SYNTH_PARAMS] {
  lappend rtl_options -parameter $parameter
}
foreach box [env_list SYNTH_BLACKBOX] {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}[env_list SYNTH_RTL]

# keep every register of the source, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# gate clocks where the gates pay for themselves
set_clock_gating -auto -cells {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# build, with the stages and hints that the equivalence check follows
file delete -force $out/stages $out/hints
synthesize -stages $out/stages
write_hints $out/hints

# results
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv

# count cells by threshold voltage
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr counts $vt
    incr total
  }
}
set summary [open $out/vt.txt w]
dict for {vt count} $counts {
  puts $summary [format "%-3s %7d %6.1f%%" $vt $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts $summary [format "all %7d" $total]
close $summary
set summary [open $out/vt.txt]
puts "cells of $top by threshold voltage:\n[read $summary]"
close $summary
