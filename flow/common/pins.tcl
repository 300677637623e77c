# Frozen pins

# Place every signal pin of a level where the frozen table has it: the
# centre, layer and shape of each pin row of that level
proc place_frozen_pins {table level} {
  set file [open $table]
  set placed 0
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
      continue
    }
    lassign [split $line \t] row_level item name edge order direction layer x y width height
    if {$row_level ne $level || $item ne "pin"} {
      continue
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
  }
  close $file
  puts "Floorplan: $placed pins placed from $table"
}
