# spares kept from repair
# Only now, once the port buffers and the scan enable's buffer tree stand: a kept cell's pins stay where
# they are, and spare scan enables left on the port's own net broke the slew limit.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "spare_keep: $kept spare cells kept"
