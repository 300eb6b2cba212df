# usage: DATABASE=placed.odb FLOW_CONFIG=flow/config.mk openroad -exit scripts/check_floorplan.tcl

proc setting {name} {
  global settings
  if {[info exists ::env($name)]} { return $::env($name) }
  if {![dict exists $settings $name]} { error "flow setting $name is missing" }
  return [dict get $settings $name]
}

proc judge {passed item text} {
  global failures
  puts [format "%-4s %-13s %s" [expr {$passed ? "ok" : "FAIL"}] $item $text]
  if {!$passed} { incr failures }
}

set failures 0
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $config
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization
# Before the clock tree the cells still lack the tree and repair, which the flow's allowance adds.
# Buffers are left out there, as the outline leaves them out: timing-driven placement has already
# inserted some of the repair that the allowance counts.
set cell_area 0.0
set macro_area 0.0
set macros {}
set has_tree 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    lappend cells [list [$master getName] $area]
  }
  if {[string match clkbuf_* [$inst getName]]} { set has_tree 1 }
}
foreach cell $cells {
  lassign $cell name area
  if {$has_tree || ![string match sg13g2_buf_* $name]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set growth [expr {$has_tree ? 1.0 : [setting LAYOUT_GROWTH]}]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area * $growth + $macro_area) / $core_area}]
set target [setting UTILIZATION_TARGET]
set tolerance 1.0
judge [expr {abs($utilization - $target) <= $tolerance}] utilization \
  [format "%.1f%% (cells %.0f um2 times %.2f, macros %.0f um2, core %.0f um2), target %s%% +-%.1f" \
    $utilization $cell_area $growth $macro_area $core_area $target $tolerance]

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
judge [expr {abs($aspect / [setting OUTLINE_ASPECT] - 1.0) <= 0.005}] outline \
  [format "%.2f x %.2f um, aspect %.3f, target %s:1 +-0.5%%" \
    [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $aspect [setting OUTLINE_ASPECT]]

# macros: count, orientation by row, halos
# Macros in the north half face south (R0), those in the south half face north (MX).
judge [expr {[llength $macros] == 15}] macros "[llength $macros] macros placed, 15 planned"
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set wrong {}
foreach inst $macros {
  set box [$inst getBBox]
  set expected [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "R0" : "MX"}]
  if {[$inst getOrient] ne $expected} { lappend wrong "[$inst getName] [$inst getOrient]" }
}
judge [expr {![llength $wrong]}] orientation \
  [expr {[llength $wrong] ? "against the pin edge: [join $wrong {, }]" : "north rows R0, south rows MX"}]

lassign [setting MACRO_HALO] halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set intrusions {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      lappend intrusions "row [$row getName] in the halo of [$inst getName]"
    }
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$near xMin] < $x1 && [$near xMax] > $x0 && [$near yMin] < $y1 && [$near yMax] > $y0} {
      lappend intrusions "[$other getName] in the halo of [$inst getName]"
    }
  }
}
judge [expr {![llength $intrusions]}] halo \
  [expr {[llength $intrusions] ? "[llength $intrusions] intrusions, first: [lindex $intrusions 0]" \
    : "[setting MACRO_HALO] um kept clear of rows and macros"}]

# pin sides
set edges {
  west {clk rst_n in_* ring_clk ring_rst_n ring_in_* jtag_* scan_mode scan_en scan_in*}
  east {out_* ring_out_* scan_out*}
}
set misplaced {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set expected ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns { if {[string match $pattern $name]} { set expected $edge } }
  }
  set box [$port getBBox]
  set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
    [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
  if {$expected eq "" || $found ne $expected} { lappend misplaced "$name $found" }
}
judge [expr {![llength $misplaced]}] pins \
  [expr {[llength $misplaced] ? "[llength $misplaced] off their edge: [join [lrange $misplaced 0 4] {, }]" \
    : "[llength [$block getBTerms]] ports, west and east only"}]

# scan
set scan 0
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq "sg13g2_sdfrbp_1"} { incr scan }
  if {[regexp {^sg13g2_(df|sdfrbpq|sdfbbp)} $name]} { lappend plain "[$inst getName] $name" }
}
judge [expr {$scan > 0 && ![llength $plain]}] scan \
  [expr {[llength $plain] ? "[llength $plain] flops without scan, first: [lindex $plain 0]" \
    : "$scan sg13g2_sdfrbp_1"}]

# routing layers
# Signals route on Metal2 to TopMetal1, supply pins are on TopMetal1 and nothing is on TopMetal2.
set layers "[setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]"
set above {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} { lappend above [$net getName] }
    }
  }
  if {[$net getWire] ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_POINT $odb::dbWireDecoder_TECH_VIA] &&
          [[$decoder getLayer] getName] eq "TopMetal2"} {
        lappend above [$net getName]
      }
    }
  }
}
foreach port [$block getBTerms] {
  set allowed [expr {[$port getSigType] in {POWER GROUND} ? {TopMetal1} : {Metal2 Metal3 Metal4 Metal5 TopMetal1}}]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni $allowed} { lappend above "[$port getName] pin" }
    }
  }
}
judge [expr {$layers eq "Metal2-TopMetal1" && ![llength $above]}] layers \
  [expr {[llength $above] ? "[llength [lsort -unique $above]] nets or pins out of bounds, first: [lindex $above 0]" \
    : "flow routes $layers, nothing on TopMetal2"}]

if {$failures} {
  puts "check_floorplan: $failures of 8 items failed"
  exit 1
}
puts "check_floorplan: all 8 items passed"
