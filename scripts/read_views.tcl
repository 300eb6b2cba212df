# usage: HANDOFF=DIR openroad -exit scripts/read_views.tcl
# Reads the abstract and the timing models as a chip's flow would, and fails on anything missing.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set handoff $::env(HANDOFF)
set errors 0
read_lef $platform/lef/sg13g2_tech.lef
read_lef $handoff/jacksnipe.lef

# abstract
set master [[ord::get_db] findMaster jacksnipe]
if {$master eq "NULL"} {
  puts "ERROR: no macro jacksnipe in the abstract"
  exit 1
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set signals 0
set supplies 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supplies
  } else {
    incr signals
  }
}
set obstruction_layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
puts [format "abstract: %s, %.2f x %.2f um, %d signal pins, %d supply pins, obstructions on %s" \
  [$master getName] [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}] \
  $signals $supplies [join $obstruction_layers {, }]]
if {$signals != 95 || $supplies != 2} {
  puts "ERROR: the abstract should have 95 signal and 2 supply pins"
  incr errors
}

# timing models
foreach corner {slow fast typ} {
  read_liberty $handoff/jacksnipe_$corner.lib
  set cell [get_lib_cells jacksnipe_$corner/jacksnipe]
  set pins [get_lib_pins -of_objects $cell]
  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    incr arcs
  }
  puts "timing model $corner: [llength $pins] pins, $arcs arc sets"
  if {$arcs == 0} {
    puts "ERROR: the $corner model has no timing arcs"
    incr errors
  }
}

if {$errors} {
  puts "read views: FAIL, $errors errors"
  exit 1
}
puts "read views: pass"
