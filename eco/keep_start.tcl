# Start cells and nets kept

# Mark every start cell, and every net that no new cell touches, dont_touch, so that repair
# sizes and buffers only the new logic and the nets that it joins. eco_release_start
# takes the marks off again.
proc eco_keep_start {layout_dir} {
  set block [ord::get_db_block]
  set start [dict create]
  set channel [open $layout_dir/start_cells.txt]
  foreach name [split [string trim [read $channel]] "\n"] {
    dict set start $name 1
  }
  close $channel
  set marked {}
  set new_count 0
  foreach inst [$block getInsts] {
    if {[dict exists $start [string map {\\ {}} [$inst getName]]]} {
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend marked $inst
      }
    } else {
      incr new_count
    }
  }
  set open_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set joins_new 0
    foreach iterm [$net getITerms] {
      if {![dict exists $start [string map {\\ {}} [[$iterm getInst] getName]]]} {
        set joins_new 1
        break
      }
    }
    if {$joins_new} {
      incr open_nets
    } else {
      $net setDoNotTouch 1
      lappend marked $net
    }
  }
  puts "eco: $new_count new cells and $open_nets nets open to repair, the rest kept"
  return $marked
}

proc eco_release_start {marked} {
  foreach object $marked {
    $object setDoNotTouch 0
  }
}
