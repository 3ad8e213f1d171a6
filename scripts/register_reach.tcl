# -----------------------------------------------------------------------------
# register_reach.tcl    spare reach of each register from its budget
# -----------------------------------------------------------------------------

# =============================================================================
# Budgets
# =============================================================================

# The table of scripts/register_slack.py: register name to {clock budget
# reason}, budget "-" where no constrained path meets the register and
# reason "-" unless it is left out. Names are those of the timer, without
# the escapes that the database keeps in front of brackets.
proc read_register_budgets {path} {
  if {![file readable $path]} {
    error "no register slack table $path"
  }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set budgets [dict create]
  foreach line $lines {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 7} {
      error "unreadable line in $path: $line"
    }
    lassign $fields name clock into into_pin out budget reason
    if {$budget ne "-" && ![string is double -strict $budget]} {
      error "unreadable budget in $path: $line"
    }
    dict set budgets $name [list $clock $budget $reason]
  }
  if {[dict size $budgets] == 0} {
    error "$path holds no registers"
  }
  return $budgets
}

# A register's name as synthesis gave it, without the suffix that names the
# mapped flop ($_DFF_P_ and the like), which another synthesis run can change
proc register_base_name {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} base
  return $base
}

# Register name to its entry, and base name to the same entry for a lookup
# of a layout whose flops were mapped otherwise
proc budget_index {budgets} {
  set index [dict create]
  dict for {name entry} $budgets {
    dict set index $name $entry
    dict set index "base:[register_base_name $name]" $entry
  }
  return $index
}

proc find_budget {index name} {
  if {[dict exists $index $name]} {
    return [dict get $index $name]
  }
  set base "base:[register_base_name $name]"
  if {[dict exists $index $base]} {
    return [dict get $index $base]
  }
  return ""
}

# =============================================================================
# Reach by budget
# =============================================================================

# The reach file that scripts/spare_reach_table.tcl writes for budget bins:
# kind, bin in ns and reach in um. Kind to a list of {bin reach}, rising.
proc read_bin_reach {path} {
  if {![file readable $path]} {
    error "no reach file $path"
  }
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set table [dict create]
  foreach line $lines {
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]]
        || ![string is double -strict [lindex $line 2]]} {
      error "unreadable line in $path: $line"
    }
    lassign $line kind budget reach
    dict lappend table $kind [list $budget $reach]
  }
  if {[dict size $table] == 0} {
    error "$path holds no reach"
  }
  dict for {kind bins} $table {
    dict set table $kind [lsort -real -index 0 $bins]
  }
  return $table
}

# Reach in um of a kind at a budget: that of the largest bin at or below the
# budget, 0 below the first bin, and that of the last bin where no
# constrained path meets the register
proc reach_at {table kind budget} {
  set bins [dict get $table $kind]
  if {$budget eq "-"} {
    return [lindex $bins end 1]
  }
  set reach 0
  foreach bin $bins {
    if {[lindex $bin 0] > $budget + 1e-6} {
      break
    }
    set reach [lindex $bin 1]
  }
  return $reach
}

# Module instance of a register: its name up to the last instance (u_*),
# so that generate scopes (g_*) count with their module
proc register_unit {name} {
  set parts [split $name .]
  set last -1
  for {set index 0} {$index < [llength $parts] - 1} {incr index} {
    if {[string match u_* [lindex $parts $index]]} {
      set last $index
    }
  }
  if {$last < 0} {
    return "(top)"
  }
  join [lrange $parts 0 $last] .
}
