# Outline frozen with the RTL

# Derive the outline from the netlist as usual, then keep the frozen box, so that a later netlist only
# reports the size it would need
source [file join [file dirname [info script]] outline.tcl]

lassign $::env(OUTLINE_BOX) frozen_width frozen_height
puts [format "Outline: frozen box %.2f x %.2f um, derived %.2f x %.2f um" $frozen_width $frozen_height $width $height]
set width $frozen_width
set height $frozen_height
set notch_x [expr {$width / 2.0}]
set notch_y [expr {$height / 2.0}]
set x1 [expr {$width - $margin}]
set y1 [expr {$height - $margin}]
set nx [expr {$notch_x - $margin}]
set ny [expr {$notch_y - $margin}]
set ::env(DIE_AREA) [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set ::env(CORE_AREA) [list $margin $margin $x1 $margin $x1 $ny $nx $ny $nx $y1 $margin $y1]
