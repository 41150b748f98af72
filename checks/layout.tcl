# Common start of the layout checks: kit views, then the DEF named by CHECK_DEF
# or, where a check also reads netlists, the netlist named by CHECK_NETLIST

source flow/settings.tcl
source checks/kit.tcl

proc check_abort {message} {
  global check_name
  puts "CHECK $check_name error=\"$message\" FAIL"
  exit 1
}

proc check_result {figures passed} {
  global check_name
  puts "CHECK $check_name $figures [expr {$passed ? "PASS" : "FAIL"}]"
  exit [expr {$passed ? 0 : 1}]
}

proc check_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_abort "$name is not set"
  }
  return $::env($name)
}

proc micron {dbu_value} {
  global dbu
  return [format %.3f [expr {$dbu_value / double($dbu)}]]
}

read_kit_views

if {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} {
  set source_file $::env(CHECK_NETLIST)
  if {![file readable $source_file]} {
    check_abort "no netlist at $source_file"
  }
  read_verilog $source_file
  link_design $design
} else {
  set source_file [check_env CHECK_DEF]
  if {![file readable $source_file]} {
    check_abort "no DEF at $source_file"
  }
  read_def $source_file
}

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  check_abort "$source_file holds no design"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
