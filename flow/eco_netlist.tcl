# -----------------------------------------------------------------------------
# eco_netlist.tcl    new cells and nets, changed pins, dead cells
# -----------------------------------------------------------------------------

source flow/eco_common.tcl

write_record $::env(ECO_RECORD)
read_record $::env(ECO_RECORD)

# A reference that names one net with room is joined now. A choice of nets,
# a full net or a constant waits for the connection step, which knows where
# the cells stand.
proc connect_now {iterm ref} {
  lassign $ref kind value
  if {$kind eq "const" || ($kind eq "base" && [llength $value] > 1)} {
    return
  }
  set name [lindex $value 0]
  set net [find_net $name]
  if {$net eq "NULL"} {
    utl::error FLW 1111 "net $name of [[$iterm getInst] getName]/[[$iterm getMTerm] getName] does not exist"
  }
  if {$kind eq "new" || [load_count $net] < $::fanout_limit} {
    reconnect $iterm $net
  }
}

# =============================================================================
# New nets
# =============================================================================

foreach name $patch_nets_new {
  if {[find_net $name] ne "NULL"} {
    utl::error FLW 1112 "new net $name is already in the 1.0 layout"
  }
  odb::dbNet_create $block [database_name $name]
}

# =============================================================================
# New cells
# =============================================================================

# Registers come in as their scan twins, as the 1.0 floorplan swapped them
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

set added 0
foreach cell $patch_cells {
  set name [dict get $cell name]
  set role [dict get $cell role]
  if {[find_inst $name] ne "NULL"} {
    utl::error FLW 1113 "new cell $name is already in the 1.0 layout"
  }
  set master_name [dict get $cell master]
  if {$role eq "register"} {
    if {![dict exists $scan_twin $master_name]} {
      utl::error FLW 1114 "register $name ($master_name) has no scan twin"
    }
    set master_name [dict get $scan_twin $master_name]
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1115 "cell $master_name of $name is not in the library"
  }
  set inst [odb::dbInst_create $block $master [database_name $name]]

  set pins [dict get $cell pins]
  dict for {pin ref} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 1116 "$master_name has no pin $pin ($name)"
    }
    connect_now $iterm $ref
  }

  # Every input needs a reference, but the clock and a register's scan pins
  set later {}
  if {$role ne "logic"} {
    lappend later CLK
  }
  if {$role eq "register"} {
    lappend later SCD SCE
  }
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"
        && ![dict exists $pins $pin] && $pin ni $later} {
      utl::error FLW 1117 "input $pin of $name has no reference in the patch"
    }
  }
  incr added
}

# =============================================================================
# Changed pins
# =============================================================================

foreach change $patch_reconnects {
  set name [dict get $change inst]
  set pin  [dict get $change pin]
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1118 "cell $name of a changed pin is not in the 1.0 layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1119 "$name has no pin $pin"
  }
  reconnect $iterm NULL
  connect_now $iterm [dict get $change to]
}

# =============================================================================
# Dead cells
# =============================================================================

# The cells go together, so one may feed another, but nothing else
set doomed [dict create]
foreach name $patch_removes {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1120 "cell $name to remove is not in the 1.0 layout"
  }
  dict set doomed $inst 1
}
set nets {}
foreach inst [dict keys $doomed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    lappend nets $net
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![dict exists $doomed [$load getInst]]} {
        utl::error FLW 1121 "cell [$inst getName] to remove still drives\
          [[$load getInst] getName]/[[$load getMTerm] getName] on [$net getName]"
      }
    }
    if {[load_count $net] > 0 && [llength [$net getBTerms]] > 0} {
      utl::error FLW 1121 "cell [$inst getName] to remove still drives a port on [$net getName]"
    }
  }
}
foreach inst [dict keys $doomed] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set removed [dict size $doomed]

# =============================================================================
# Checks
# =============================================================================

foreach name $patch_nets_new {
  set net [find_net $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    utl::error FLW 1122 "new net $name has $drivers drivers"
  }
}

# A 1.0 net that lost its last load points at dead logic that the patch keeps
foreach net [changed_nets $::base_nets] {
  set driver [net_driver $net]
  if {[dict exists $::base_nets [$net getName]] && $driver ne "NULL" && [load_count $net] == 0} {
    utl::warn FLW 1124 "[$net getName] drives nothing now, but its driver [[$driver getInst] getName] stays"
  }
}

utl::info FLW 1123 "Added $added cells and [llength $patch_nets_new] nets, changed [llength $patch_reconnects] pins,\
  removed $removed cells"
write_db $::env(ECO_OUTPUT)
