# Scan flop swap

source $::env(FLOW_DIR)/common/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable, making its net if nothing reads the port yet
set port [$block findBTerm $::env(SCAN_ENABLE)]
if {$port eq "NULL"} {
  error "scan: no port $::env(SCAN_ENABLE)"
}
set enable [$port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $port connect $enable
}

# Pair each plain flop with its scan twin
set twins [dict create]
foreach pair $::env(SCAN_FLOPS) {
  lassign [split $pair :] plain scan
  dict set twins $plain [$db findMaster $scan]
}

# Replace each plain flop by its twin under the same name and nets
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [dict get $twins $master] $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable
  incr swapped
}
puts "scan: swapped $swapped flops"

# Put every clock gate's test enable on the scan enable
# Synthesis ties the test enable of the gates that it infers to 0, which would stop their clocks in shift.
set gates 0
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
    continue
  }
  incr gates
  set pin [$inst findITerm SCE]
  set old [$pin getNet]
  if {$old eq $enable} {
    continue
  }
  if {$old ne "NULL"} {
    foreach driver [$old getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] ni $::env(TIE_CELLS)} {
        error "scan: clock gate [$inst getName] has its test enable on logic ([[$driver getInst] getName]), not on a constant"
      }
    }
    $pin disconnect
  }
  $pin connect $enable
  incr moved
}
puts "scan: $gates clock gates, $moved test enables moved from a constant to $::env(SCAN_ENABLE)"

# Fail on any register left without scan
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set cell [get_lib_cells -quiet */$master]
  if {[llength $cell] == 0 || [[$inst getMaster] isBlock] || [$inst findITerm SCD] ne "NULL"} {
    continue
  }
  if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
    puts "scan: [$inst getName] ($master) has no scan twin"
    incr plain
  }
}
if {$plain > 0} {
  error "scan: $plain registers left without scan"
}

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
