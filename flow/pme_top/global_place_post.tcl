foreach port {scan_en test_mode} {
  [[ord::get_db_block] findNet $port] setDoNotTouch 0
}
