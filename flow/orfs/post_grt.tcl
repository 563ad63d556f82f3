# ------------------------------------------------------------------
# post_grt.tcl  synchronizer flops dont-touch again after repair
# ------------------------------------------------------------------
set block [ord::get_db_block]
set marked 0
foreach inst [$block getInsts] {
  if { [regexp {^DFF} [[$inst getMaster] getName]]
       && [string match $::env(DONT_TOUCH_PATTERN) [$inst getName]] } {
    $inst setDoNotTouch 1
    incr marked
  }
}
utl::info FLW 951 "post_grt: $marked synchronizer flops dont-touch"
