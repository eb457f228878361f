# Scan flop swap

source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/4_taps.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each plain flop for the scan flop of the same drive
# Both cells store the inverse of D at QN, so QN keeps its function when SE is low.
set scan_enable [[$block findBTerm scan_en] getNet]
if {![info exists scan_exempt]} {
  set scan_exempt {}
}
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set exempt 0
    foreach pattern $scan_exempt {
      if {[string match $pattern [$master getName]]} {
        set exempt 1
      }
    }
    if {![string match ICG* [$master getName]] && ![string match SDFH* [$master getName]] && !$exempt} {
      lappend unscanned "[$inst getName] ([$master getName])"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Open the gates that synthesis added in scan shift, as the RTL's own gates open
if {[info exists open_gates_in_shift] && $open_gates_in_shift} {
  set opened 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_pin [$inst findITerm SE]
    if {[$test_pin getNet] ne "NULL" && [[$test_pin getNet] getName] eq [$scan_enable getName]} {
      continue
    }
    set tie_net [$test_pin getNet]
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr opened
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan: $opened gates of synthesis opened by scan_en"
}
if {[llength $unscanned] > 0} {
  puts "scan: [llength $unscanned] registers have no scan twin: [lrange $unscanned 0 9]"
  error "registers without a scan twin"
}
global_connect

checkpoint 5_scan
