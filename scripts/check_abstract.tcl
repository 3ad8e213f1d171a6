# -----------------------------------------------------------------------------
# check_abstract.tcl    abstract LEF against the final DEF
# -----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
read_lef $::env(ABSTRACT)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set faults 0

proc fault {kind text} {
  incr ::faults
  puts "FAULT $kind: $text"
}

proc um {value} {
  format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc shape {box} {
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Targets
set supply_layer TopMetal1

set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  fault macro "the abstract has no macro [$block getName]"
  utl::error FLW 951 "abstract check: $faults faults"
}

# =============================================================================
# Size
# =============================================================================

set die [$block getDieArea]
puts "die      [um [$die dx]] x [um [$die dy]] um at ([um [$die xMin]], [um [$die yMin]])"
puts "abstract [um [$master getWidth]] x [um [$master getHeight]] um, class [$master getType]"
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fault size "macro size differs from the die"
}
if {[$die xMin] != 0 || [$die yMin] != 0} {
  fault size "the die does not start at the origin, so pin shapes would shift"
}
if {[$master getType] ne "BLOCK"} {
  fault size "macro class is [$master getType], not BLOCK"
}

# =============================================================================
# Pins
# =============================================================================

set ports [dict create]
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [shape $box]
    }
  }
  dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}

set pins [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [shape $box]
    }
  }
  dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}

puts "DEF ports [dict size $ports], LEF pins [dict size $pins]"
set matched 0
dict for {name port} $ports {
  if {![dict exists $pins $name]} {
    fault pins "port $name has no pin in the abstract"
    continue
  }
  lassign $port io use shapes
  lassign [dict get $pins $name] pin_io pin_use pin_shapes
  if {$io ne $pin_io || $use ne $pin_use} {
    fault pins "$name is $pin_io $pin_use in the abstract and $io $use in the DEF"
  } elseif {$shapes ne $pin_shapes} {
    fault pins "$name has other shapes in the abstract than in the DEF"
  } else {
    incr matched
  }
}
dict for {name pin} $pins {
  if {![dict exists $ports $name]} {
    fault pins "pin $name of the abstract is no port of the DEF"
  }
}
puts "pins equal to their port in direction, use and shapes: $matched"

# =============================================================================
# Supply pins and obstructions
# =============================================================================

foreach use {POWER GROUND} {
  set names {}
  dict for {name pin} $pins {
    lassign $pin io sig shapes
    if {$sig ne $use} {
      continue
    }
    lappend names $name
    set layers [lsort -unique [lmap item $shapes { lindex $item 0 }]]
    puts "supply pin $name ($use): [llength $shapes] shapes on $layers"
    if {$layers ne [list $supply_layer]} {
      fault supply "$name has shapes on $layers, not on $supply_layer alone"
    }
  }
  if {[llength $names] == 0} {
    fault supply "the abstract has no $use pin"
  }
}

# Every routing layer below the supply layer is closed over the whole die.
# The supply layer carries only the supply pins, and the chip's layer is free.
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set closed [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $die_box} {
    dict set closed $layer die
  } elseif {![dict exists $closed $layer]} {
    dict set closed $layer part
  }
}
puts "obstructions: [join [lmap {layer extent} $closed { string cat $layer " " $extent }] {, }]"

set below_supply 1
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  if {$name eq $supply_layer} {
    set below_supply 0
  }
  if {$below_supply} {
    if {![dict exists $closed $name] || [dict get $closed $name] ne "die"} {
      fault obstruction "$name is not closed over the whole die"
    }
  } elseif {[dict exists $closed $name]} {
    fault obstruction "$name is obstructed, though it holds only the supply pins or belongs to the chip"
  }
}
foreach name [dict keys $closed] {
  set layer [$tech findLayer $name]
  if {[$layer getType] ne "ROUTING"} {
    fault obstruction "obstruction on the cut layer $name"
  }
}

if {$faults > 0} {
  utl::error FLW 952 "abstract check: $faults faults"
}
puts "abstract check: passed"
