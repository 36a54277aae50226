# =============================================================================
# clock_common.tcl -- helpers of the clock report and the clock leg report
# =============================================================================

proc need_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

proc mean { values } {
  if { [llength $values] == 0 } {
    error "mean of no values"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
