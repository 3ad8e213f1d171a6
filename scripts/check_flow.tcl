# -----------------------------------------------------------------------------
# check_flow.tcl    constraints, macros and supplies of the placed block
# -----------------------------------------------------------------------------

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)

set block [ord::get_db_block]
set faults 0

proc fault {kind text} {
  incr ::faults
  puts "FAULT $kind: $text"
}

# =============================================================================
# Constraints
# =============================================================================

# Functional mode as sign-off reads it, with scan_en and test_mode held. Any
# warning while reading stops the check, because an object that matches
# nothing leaves its constraint silently unapplied.
foreach sdc $::env(SDC_FILES) {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set warnings [lsearch -all -inline -regexp [split $messages "\n"] {^\[WARNING|^\[ERROR|^Warning|^Error}]
  foreach line $warnings {
    fault constraint "$sdc: $line"
  }
  if {[llength $warnings] > 0} {
    utl::error FLW 981 "$sdc matched nothing or could not be read as written"
  }
}

# =============================================================================
# Unconstrained endpoints
# =============================================================================

# check_setup also lists pins reached only from unclocked inputs, such as the
# first scan flop of each chain. A pin that a set_max_delay bounds has a
# timed path with a required time, so such a pin is taken as constrained.
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock}
set section ""
foreach line [split $report "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  if {![regexp {unconstrained endpoints?\.$} $section]} {
    fault timing "$section $name"
    continue
  }
  set pin ""
  foreach object [concat [get_pins -quiet $name] [get_ports -quiet $name]] {
    if {[get_full_name $object] eq $name} {
      set pin $object
    }
  }
  if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
    fault timing "unconstrained endpoint $name"
  }
}

# =============================================================================
# Macros
# =============================================================================

set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
lassign [$row getOrigin] row_x row_y
set site_width  [[$row getSite] getWidth]
set site_height [[$row getSite] getHeight]
set grid [[[ord::get_db] getTech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]

  if {[$macro getPlacementStatus] ni {FIRM PLACED}} {
    fault macro "$name is [$macro getPlacementStatus], not FIRM or PLACED"
  }

  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault macro "$name lies outside the core"
  }

  # Origin on the sites and rows, outline on the manufacturing grid
  if {([$box xMin] - $row_x) % $site_width != 0 || ([$box yMin] - $row_y) % $site_height != 0} {
    fault macro "$name is off the site grid at [$box xMin] [$box yMin]"
  }
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$edge % $grid != 0} {
      fault macro "$name is off the manufacturing grid"
      break
    }
  }
}

foreach first $macros {
  set box [$first getBBox]
  foreach second [lrange $macros [lsearch -exact $macros $first]+1 end] {
    set other [$second getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fault macro "[$first getName] overlaps [$second getName]"
    }
  }
}

puts "macros checked: [llength $macros]"

# =============================================================================
# Supplies
# =============================================================================

# Every supply pin of every instance, macros included, on the net of its kind
set supply_net [dict create POWER VDD GROUND VSS]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set want [dict get $supply_net $kind]
    if {$net eq "NULL" || [$net getName] ne $want} {
      incr open_pins
      if {$open_pins <= 10} {
        set on [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        fault supply "[$inst getName]/[[$iterm getMTerm] getName] is on $on, not $want"
      }
    }
  }
}
if {$open_pins > 10} {
  fault supply "[expr {$open_pins - 10}] more supply pins are off VDD and VSS"
}

# Each supply net in one piece, from its grid to the cell and macro pins
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} joined] || !$joined} {
    fault supply "$net is not in one piece: $joined"
  }
}

# =============================================================================
# Verdict
# =============================================================================

if {$faults > 0} {
  utl::error FLW 989 "$faults flow faults"
}
puts "flow check passed"
