proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $enable_port]
    [$block findBTerm $enable_port] connect $enable
  }

  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $name {SDFH\1} scan_name]} {
      set scan_master [$db findMaster $scan_name]
      if {$scan_master eq "NULL"} {
        error "no $scan_name for [$inst getName]"
      }

      # swapMaster needs equal pin lists, so the scan flop is a new instance that takes over the
      # old one's nets and name
      set inst_name [$inst getName]
      set scan [odb::dbInst_create $block $scan_master ${inst_name}_scan]
      foreach pin {D CLK} {
        [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set output [[$inst findITerm QN] getNet]
      if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${inst_name}_qn]
      }
      [$scan findITerm QN] connect $output
      # SI takes the flop's own QN until the chains are stitched, so that no endpoint is left untimed
      [$scan findITerm SI] connect $output
      [$scan findITerm SE] connect $enable
      odb::dbInst_destroy $inst
      $scan rename $inst_name
      incr swapped
    } elseif {[regexp {^(DFF|ASYNC_DFF)} $name]} {
      # no ASAP7 scan flop has an asynchronous reset or a falling edge, so these stay and are reported
      dict incr left $name
    }
  }

  puts "scan swap: $swapped flops to SDFH, enable on $enable_port"
  dict for {name count} $left {
    puts "Warning: scan swap left $count $name without scan"
  }
  return $swapped
}
