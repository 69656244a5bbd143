# Hand-off abstract read back

# Read the kit's technology, then the abstract alone
read_lef $::env(TECH_LEF)
puts "readback: reading $::env(READBACK_LEF)"
read_lef $::env(READBACK_LEF)
puts "readback: done"

# Find the block among the masters that the abstract brought
set found {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    lappend found [$master getName]
    if {[$master getName] eq $::env(READBACK_TOP)} {
      set block $master
    }
  }
}
if {![info exists block]} {
  error "readback: the abstract holds no macro $::env(READBACK_TOP), only: $found"
}
set micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]

# Write the macro, each pin, and the pin shapes and obstructions by layer
set table [open $::env(READBACK_OUT) w]
puts $table "kind,name,value"
puts $table "macros,,[llength $found]"
puts $table "class,,[$block getType]"
puts $table "width_um,,[expr {[$block getWidth] / $micron}]"
puts $table "height_um,,[expr {[$block getHeight] / $micron}]"
set shapes {}
foreach term [$block getMTerms] {
  puts $table "pin,[$term getName],[$term getSigType]/[$term getIoType]"
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [$box getTechLayer]
      dict incr shapes [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
    }
  }
}
dict for {layer count} $shapes {
  puts $table "pin_shapes,$layer,$count"
}
set blocked {}
foreach box [$block getObstructions] {
  set layer [$box getTechLayer]
  dict incr blocked [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
}
dict for {layer count} $blocked {
  puts $table "obstructions,$layer,$count"
}
close $table
puts "readback: [llength [$block getMTerms]] pins of $::env(READBACK_TOP) written to $::env(READBACK_OUT)"
