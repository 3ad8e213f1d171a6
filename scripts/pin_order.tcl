# -----------------------------------------------------------------------------
# pin_order.tcl    reads the pin order table of the interface document
# -----------------------------------------------------------------------------

# Returns a dict from edge (south, north, west) to its port bits in order: rows
# as listed, the bits of a row rising. The table is an RST simple table with
# the columns Edge, Pins, Ports and Group, under a heading "Pin order".
proc read_pin_order {document} {
  set channel [open $document]
  set lines [split [read $channel] "\n"]
  close $channel

  # Heading, numbered or not, then the table's three border lines
  set start [lsearch -regexp $lines {^([0-9]+(\.[0-9]+)*\.?\s+)?Pin order\s*$}]
  if {$start < 0 || ![regexp {^[-=~^*#]+$} [lindex $lines $start+1]]} {
    error "$document has no heading \"Pin order\""
  }
  set borders {}
  for {set index [expr {$start + 2}]} {$index < [llength $lines] && [llength $borders] < 3} {incr index} {
    if {[regexp {^=+( +=+)+ *$} [lindex $lines $index]]} {
      lappend borders $index
    }
  }
  if {[llength $borders] < 3} {
    error "the pin order table in $document is not a simple table"
  }
  set spans [regexp -all -indices -inline {=+} [lindex $lines [lindex $borders 0]]]

  set rows [dict create]
  for {set index [expr {[lindex $borders 1] + 1}]} {$index < [lindex $borders 2]} {incr index} {
    set line [lindex $lines $index]
    if {[string trim $line] eq ""} {
      continue
    }
    set cells {}
    foreach span [lrange $spans 0 2] {
      lappend cells [string trim [string range $line {*}$span]]
    }
    lassign $cells edge count ports
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $ports -> name high low]} {
      set bits {}
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    } elseif {[regexp {^\w+(\[\d+\])?$} $ports]} {
      set bits [list $ports]
    } else {
      error "pin order row \"$line\" names no port"
    }
    if {$edge ni {south north west east}} {
      error "pin order row \"$line\" names no edge"
    }
    if {![string is integer -strict $count] || [llength $bits] != $count} {
      error "pin order row for $ports lists $count pins, not [llength $bits]"
    }
    dict lappend rows $edge {*}$bits
  }

  set listed [concat {*}[dict values $rows]]
  if {[llength [lsort -unique $listed]] != [llength $listed]} {
    error "the pin order table lists a port twice"
  }
  return $rows
}
