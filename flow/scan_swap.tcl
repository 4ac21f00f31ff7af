# Scan flop swap

# The kit's only scan flop with a rising clock is SDFH, which has QN alone
# and no asynchronous reset. Each DFFHQN of the same size and flavour is
# replaced by one under the same name, so that equivalence checks pair them.
# Flops with an asynchronous reset (the reset synchronizers) stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]

# net of the scan enable port
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# collect the flops first, since the loop destroys instances
set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

set swapped 0
foreach inst $plain_flops {
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFHx$size in flavour $flavour"
  }
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    dict set connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Inferred clock gates come with their test enable tied off. Tie it to the
# level's test enable port instead, so that shift reaches the flops behind
# them while the function with that port low is unchanged. A level sets
# clock_gate_test_port in its set-up; the scan enable serves by default.
set gate_test_port [expr {[info exists ::clock_gate_test_port] ? $::clock_gate_test_port : "scan_en"}]
set gate_test_bterm [$block findBTerm $gate_test_port]
if {$gate_test_bterm eq "NULL"} {
  error "scan swap: no port $gate_test_port for the clock gates' test enable"
}
set gate_test_net [$gate_test_bterm getNet]
if {$gate_test_net eq "NULL"} {
  set gate_test_net [odb::dbNet_create $block $gate_test_port]
  $gate_test_bterm connect $gate_test_net
}
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  set tied [expr {$net eq "NULL"}]
  if {!$tied} {
    set tied 1
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set tied 0
      }
    }
    if {[$net getBTerms] ne ""} {
      set tied 0
    }
  }
  if {$tied} {
    if {$net ne "NULL"} {
      $test_enable disconnect
    }
    $test_enable connect $gate_test_net
    incr opened
  }
}

# drop tie cells left with nothing to drive
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

puts "scan swap: $swapped flops now scan flops, $opened clock gates take $gate_test_port"
