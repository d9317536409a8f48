# SLVT share of each level and of the whole design, eight slices and the top's own cells
proc count_cells {path} {
  if {![file exists $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set cells 0
  set slvt 0
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  odb::dbDatabase_destroy $db
  return [list $cells $slvt]
}

set misses 0
lassign [count_cells $::env(SLICE_ODB)] slice_cells slice_slvt
lassign [count_cells $::env(TOP_ODB)] top_cells top_slvt
set total_cells [expr {8 * $slice_cells + $top_cells}]
set total_slvt [expr {8 * $slice_slvt + $top_slvt}]

foreach {level cells slvt} [list pme_slice $slice_cells $slice_slvt pme_top $top_cells $top_slvt \
    design $total_cells $total_slvt] {
  set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  set pass [expr {$cells > 0 && $share <= 28.0}]
  if {!$pass} {
    incr misses
  }
  puts [format "%s %-10s %d of %d cells SLVT, %.1f%%, at most 28%%" [expr {$pass ? "PASS" : "FAIL"}] \
    $level $slvt $cells $share]
}

if {$misses} {
  puts "check_design_slvt: $misses misses"
  exit 1
}
puts "check_design_slvt: all items met"
