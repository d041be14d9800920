# ==============================================================================
# eco_check.tcl : held clock wires and cells after the ECO
# ==============================================================================

source $::env(CTX_ROOT)/flow/scripts/eco_wires.tcl

read_db $::env(CTX_ECO_CHECK_DB)
set block [ord::get_db_block]

set rerouted [dict create]
set handle [open $::env(CTX_ECO_REROUTED)]
foreach name [split [string trim [read $handle]] "\n"] {
  if {$name ne ""} {
    dict set rerouted $name 1
  }
}
close $handle

set failures {}
proc fail {message} {
  lappend ::failures $message
  if {[llength $::failures] <= 20} {
    puts "eco_check: $message"
  }
}

# ------------------------------------------------------------------------------
# Source
# ------------------------------------------------------------------------------
set clock_wires [dict create]
set clock_cells [dict create]
set net_sums    [dict create]
set handle [open $::env(CTX_ECO_CHECK_BEFORE)]
foreach line [split [string trim [read $handle]] "\n"] {
  switch -- [lindex $line 0] {
    clock_net {
      dict set clock_wires [lindex $line 1] [lindex $line 2]
    }
    clock_cell {
      dict set clock_cells [lindex $line 1] [lrange $line 2 end]
    }
    net {
      dict set net_sums [lindex $line 1] [lrange $line 2 end]
    }
    default {
      error "eco_check: line not understood in $::env(CTX_ECO_CHECK_BEFORE): [string range $line 0 80]"
    }
  }
}
close $handle
if {![dict size $clock_wires] || ![dict size $clock_cells]} {
  error "eco_check: no clock net or clock cell in $::env(CTX_ECO_CHECK_BEFORE)"
}

# ------------------------------------------------------------------------------
# Clock nets and cells
# ------------------------------------------------------------------------------
# Every opcode and operand of the wire must be as before, which covers the
# layer and the coordinates of each segment and via.
dict for {name data} $clock_wires {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "clock net $name is missing"
    continue
  }
  set wire [$net getWire]
  set now  [expr {$wire eq "NULL" ? {} : [eco_wire_data $wire]}]
  if {$now ne $data} {
    fail "clock net $name has another wire ([llength $data] words before, [llength $now] now)"
  }
  if {[dict exists $rerouted $name]} {
    fail "clock net $name was routed by the ECO"
  }
}

dict for {name cell} $clock_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "clock cell $name is missing"
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$now ne $cell} {
    fail "clock cell $name is $now, was $cell"
  }
}

# ------------------------------------------------------------------------------
# Other nets
# ------------------------------------------------------------------------------
# A net whose wire changed must be one that the ECO routed
set changed 0
set added   0
set seen    [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  dict set seen $name 1
  if {[dict exists $clock_wires $name]} {
    continue
  }
  set wire [$net getWire]
  set data [expr {$wire eq "NULL" ? {} : [eco_wire_data $wire]}]
  if {![dict exists $net_sums $name]} {
    incr added
    if {$wire ne "NULL" && ![dict exists $rerouted $name]} {
      fail "new net $name has a wire that the ECO did not route"
    }
  } elseif {[dict get $net_sums $name] ne [list [zlib crc32 $data] [llength $data]]} {
    incr changed
    if {![dict exists $rerouted $name]} {
      fail "net $name has another wire, but the ECO did not route it"
    }
  }
}
set removed [llength [lmap name [dict keys $net_sums] {
  if {[dict exists $seen $name]} {
    continue
  }
  set name
}]]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
puts [format "eco_check: %d nets rerouted (%d with a new wire, %d new nets), %d nets removed" \
  [dict size $rerouted] $changed $added $removed]
puts [format "eco_check: %d clock nets and %d clock cells compared with %s" \
  [dict size $clock_wires] [dict size $clock_cells] $::env(CTX_ECO_CHECK_BEFORE)]
if {[llength $failures]} {
  puts "eco_check: FAIL ([llength $failures])"
  exit 1
}
puts "eco_check: PASS"
