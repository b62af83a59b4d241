# ============================================================================
# scan_swap.tcl
# Plain flops swapped for scan flops of the same drive
# ============================================================================

# Every DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage, with SE on
# scan_en. SI stays open until the chains are stitched after placement.
# Reset synchronizer flops and synchronizer first stages stay plain.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap.tcl: scan_en drives no net"
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  if {[string match *reset_stage* $name] || [string match *stage1_q* $name]} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  if {$scan_master eq "NULL"} {
    error "scan_swap.tcl: no scan twin for $master_name"
  }

  # swapMaster refuses a master with more pins, so the flop is made anew
  # under its own name.
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan: $swapped flops swapped for scan flops, [llength $kept] left out of the chains"
foreach name [lsort $kept] {
  puts "Scan: left out $name"
}
