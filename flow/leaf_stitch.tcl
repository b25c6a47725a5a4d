# Scan chains stitched again by clock leaf

# Stitch each chain again with the flops of one clock leaf next to each other. A shift
# path between two leaves meets the clock derate on both branches below their common
# net and needs delay cells, where a path within one leaf needs none. The first and the
# last flop keep their places, since their pins face the scan ports. The new order goes
# to scan_chains_leaf.tsv, and scan_chains.tsv keeps the order of the placed block.
set chain_file $layout_dir/scan_chains.tsv
set channel [open $chain_file]
gets $channel
set chains [dict create]
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] chain position clock name
  dict lappend chains $chain [list $clock $name]
}
close $channel
set crossings_before 0
set crossings_after 0
set rows {}
dict for {chain members} $chains {
  set insts {}
  foreach member $members {
    set inst [$block findInst [lindex $member 1]]
    if {$inst eq "NULL"} {
      error "cts: chain $chain lists [lindex $member 1], which the block does not hold"
    }
    lappend insts $inst
  }

  # Note the net that each flop drives into the next one's SI
  set feeds [dict create]
  foreach inst [lrange $insts 0 end-1] next [lrange $insts 1 end] {
    dict set feeds $inst [[$next findITerm SI] getNet]
  }

  # Order the middle flops by their leaf, the leaves in the order that the chain meets them
  set groups [dict create]
  foreach inst [lrange $insts 1 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered [list [lindex $insts 0] {*}[concat {*}[dict values $groups]] [lindex $insts end]]
  foreach inst [lrange $insts 0 end-1] next [lrange $insts 1 end] {
    if {[[$inst findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} { incr crossings_before }
  }

  # Connect each SI to what its new predecessor drives
  foreach inst [lrange $ordered 1 end] {
    [$inst findITerm SI] disconnect
  }
  foreach inst [lrange $ordered 0 end-1] next [lrange $ordered 1 end] {
    [$next findITerm SI] connect [dict get $feeds $inst]
    if {[[$inst findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} { incr crossings_after }
  }
  set position 0
  foreach inst $ordered {
    lappend rows [join [list $chain $position [lindex $members 0 0] [string map {\\ {}} [$inst getName]]] "\t"]
    incr position
  }
}
set channel [open $layout_dir/scan_chains_leaf.tsv w]
puts $channel "chain\tposition\tclock\tinstance"
puts $channel [join $rows "\n"]
close $channel
puts "cts: chains stitched again by clock leaf, $crossings_before links between leaves before and $crossings_after after"
