# PORT BUFFERS
# They were held through global placement, and from here on may be sized like any other cell.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "Port buffers released: $released"
