set results_top build/pme_top/results/asap7/pme_top/eco_vt
set results_slice build/pme_slice/results/asap7/pme_slice/eco

# an environment variable when set and not empty, else the default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
