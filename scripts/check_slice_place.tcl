set misses 0
proc report {item pass detail} {
  global misses
  if {$pass} {
    puts [format "PASS %-14s %s" $item $detail]
  } else {
    puts [format "FAIL %-14s %s" $item $detail]
    incr misses
  }
}

if {[info exists ::env(CHECK_ODB)]} {
  set odb $::env(CHECK_ODB)
} else {
  set odb $::env(RESULTS_DIR)/3_3_place_gp.odb
}
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
} else {
  set sdc $::env(SLICE_SDC_FILE)
}

source $::env(PLATFORM_TCL)
foreach lib $::env(SS_LIB_FILES) {
  read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]

# constraints
# the committed SDC is read here afresh, and every warning it raises counts, because a name that
# matches nothing draws only a warning
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set sdc_log [utl::teeStringEnd]
set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log]
report sdc_matches [expr {$warnings == 0 && !$failed}] \
  "$warnings warnings reading [file tail $sdc][expr {$failed ? ", stopped by: $message" : ""}]"

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

utl::teeStringBegin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
set unconstrained 0
if {[regexp -line {Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?} $setup_log -> count]} {
  set unconstrained $count
}
set unclocked 0
if {[regexp -line {Warning: There (?:is|are) ([0-9]+) unclocked register} $setup_log -> count]} {
  set unclocked $count
}
report endpoints [expr {$unconstrained == 0 && $unclocked == 0}] \
  "$unconstrained unconstrained endpoints, $unclocked unclocked registers"

# macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set illegal {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend illegal "$name off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
report macros [expr {[llength $macros] > 0 && [llength $illegal] == 0}] \
  "[llength $macros] macros, illegal: [llength $illegal] [lrange $illegal 0 3]"

# supply pins
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report supply [expr {[llength $open] == 0}] "unconnected supply pins: [llength $open] [lrange $open 0 3]"

if {$misses} {
  puts "check_slice_place: $misses misses in $odb"
  exit 1
}
puts "check_slice_place: all items met in $odb"
