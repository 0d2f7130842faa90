# Release cell places of the blend-mode ECO

# Write every release cell's place, one per line
proc write_release_places {cells path} {
  set handle [open $path w]
  foreach inst $cells {
    puts $handle "[$inst getName] [join [$inst getLocation]] [$inst getOrient]"
  }
  close $handle
}

# Stop if any release cell is missing or stands elsewhere than the file says
proc check_release_places {block path} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  if {[llength $lines] == 0} {
    error "ECO guard: $path lists no cells"
  }
  set moved {}
  foreach line $lines {
    lassign $line name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend moved "$name (missing)"
    } elseif {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      lappend moved "$name ([join [$inst getLocation]] [$inst getOrient], was $x $y $orient)"
    }
  }
  if {[llength $moved] > 0} {
    error "ECO guard: [llength $moved] of [llength $lines] release cells moved, first [lrange $moved 0 2]"
  }
  puts "ECO guard: all [llength $lines] release cells in place"
}
