# ------------------------------------------------------------------
# post_grt.tcl  IHP synchronizer flops dont-touch after repair
# ------------------------------------------------------------------
set block [ord::get_db_block]
set marked 0
foreach inst [$block getInsts] {
  if { [regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]
       && [string match $::env(DONT_TOUCH_PATTERN) [$inst getName]] } {
    $inst setDoNotTouch 1
    incr marked
  }
}
utl::info FLW 991 "post_grt: $marked synchronizer flops dont-touch"
