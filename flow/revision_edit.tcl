# Revision register rewiring

# Connect release 1.4's spare cells and one freed inverter to the revision register's terms. No cell is
# added, removed, moved or resized; only pins change nets.
read_db $::env(REVISION_INPUT)
set block [ord::get_db_block]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set changed {}
proc rewire {inst_name pin_name net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "revision: no instance $inst_name"
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    puts "revision: $inst_name is in use and no longer dont_touch"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "revision: $inst_name has no pin $pin_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set ::changed [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    puts "revision: new net $net_name"
  }
  $iterm connect $net
  dict set ::changed $net_name 1
  puts "revision: $inst_name/$pin_name [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
}

# Invert the low block's capture with prdata[0]'s freed inverter
rewire _103338_ A _050165_
rewire _103338_ Y revision_capture_n

# Decode word 7 in group 03
rewire spare_03_nor2 A revision_capture_n
rewire spare_03_nor2 B _028634_
rewire spare_03_nor2 Y revision_select

# Set prdata[0] at word 7
rewire spare_03_oai21 A1 revision_capture_n
rewire spare_03_oai21 A2 _028634_
rewire spare_03_oai21 B _056345_
rewire spare_03_oai21 Y _056346_

# Set prdata[2] at word 7; its old next state is 0 there, so the XOR acts as an OR
rewire spare_03_xor2 A _056408_
rewire spare_03_xor2 B revision_select
rewire spare_03_xor2 Y revision_prdata_2
rewire {u_apb_regs.prdata[2]$_DFFE_PP_} D revision_prdata_2

# Set prdata[8] at word 7 in group 07
rewire spare_07_xor2 A _056698_
rewire spare_07_xor2 B revision_select
rewire spare_07_xor2 Y revision_prdata_8
rewire {u_apb_regs.prdata[8]$_DFFE_PP_} D revision_prdata_8

# Check that every cell kept its master and place
set insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  incr insts
  if {![dict exists $before $name]} {
    error "revision: cell $name was added"
  }
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "revision: cell $name changed master or place"
  }
}
if {$insts != [dict size $before]} {
  error "revision: [expr {[dict size $before] - $insts}] cells removed"
}

# Check that each changed net has one driver and every input of a used cell a net
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "revision: net $name has $drivers drivers and $loads loads"
  }
}
foreach name {_103338_ spare_03_nor2 spare_03_oai21 spare_03_xor2 spare_07_xor2} {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "revision: $name/[[$iterm getMTerm] getName] is open"
    }
  }
}
puts "revision: $insts cells unchanged, [dict size $changed] nets changed"

# Write the database and the list of nets to route
set out [open $::env(REVISION_NETS) w]
puts $out [join [lsort [dict keys $changed]] \n]
close $out
write_db $::env(REVISION_EDIT_ODB)
write_def $::env(REVISION_EDIT_DEF)
