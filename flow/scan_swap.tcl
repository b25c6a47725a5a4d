# Scan flop swap

source [file join [file dirname [info script]] load.tcl]
read_db $layout_dir/2_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $scan_flop]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_master eq "NULL" || $scan_en_net eq "NULL"} {
  error "scan: $scan_flop or the scan_en net is missing"
}

# Replace every plain flop by its scan twin under the same name, in the same band. D, CLK
# and QN keep their nets, and the reset synchronisers' DFFASRHQNx1 stay out of the chains.
# swapMaster refuses masters with more pins, so each flop is made anew.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $plain_flop} {
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_en_net
    if {$group ne "NULL"} { $group addInst $flop }
    incr swapped
  } elseif {[string match DFF* $master] || [string match SDF* $master]} {
    puts "scan: [$inst getName] ($master) stays out of the chains"
    incr kept
  }
}
puts "scan: $swapped flops swapped to $scan_flop, $kept left as they are"
if {$swapped == 0} {
  error "scan: no $plain_flop found"
}

global_connect
write_db $layout_dir/3_scan.odb
write_def $layout_dir/3_scan.def
