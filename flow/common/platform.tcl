# ASAP7 libraries and wire model

set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set flavors {R L SL}

# Read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
foreach lef [split [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
  read_lef $lef
}

# Read timing views of one corner, or of each in CORNERS
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach lib_corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
  foreach flavor $flavors {
    foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz SEQ_%s_220123.lib} {
      set name [format $group ${flavor}VT_${lib_corner}_nldm]
      read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach macro {fakeram_256x128 fakeram7_256x32} {
    read_liberty {*}$scope $platform/lib/NLDM/$macro.lib
  }
}
foreach lib [split [expr {[info exists ::env(ADDITIONAL_LIBS)] ? $::env(ADDITIONAL_LIBS) : ""}]] {
  read_liberty $lib
}

# Keep repairs off the smallest cells and SLVT
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* *_ASAP7_75t_SL}

# Set layer values, and estimate clock wires on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
