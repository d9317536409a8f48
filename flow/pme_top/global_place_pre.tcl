# the timing-driven global placer stops (RSZ-2008) while it buffers the scan enable, whose 7,400 sinks
# reach into every fence, so the static test controls are held until the repair after global placement
foreach port {scan_en test_mode} {
  [[ord::get_db_block] findNet $port] setDoNotTouch 1
}
