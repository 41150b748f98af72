# Case for the spare check: a copy of a spared DEF with six spares of six
# clusters spoiled in six ways, one fault of each kind that the check counts
# apart, and a flop whose clock pin goes on a clock leaf, which also takes it
# off its tie net. The check must find exactly these.

source flow/settings.tcl
source checks/kit.tcl
read_case_layout
set db [ord::get_db]
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Clusters of the list, in order
set file [open $::env(SPARES_LIST)]
set clusters {}
foreach line [lrange [split [string trim [read $file]] "\n"] 2 end] {
  set cluster [lindex [split $line ,] end]
  if {$cluster ni $clusters} {
    lappend clusters $cluster
  }
}
close $file
if {[llength $clusters] < 6} {
  error "case: the list has fewer than six clusters"
}
lassign $clusters first second third fourth fifth sixth

proc spare {cluster kind} {
  set inst [[ord::get_db_block] findInst "spare_${cluster}_$kind"]
  if {$inst eq "NULL"} {
    error "case: no spare_${cluster}_$kind in the DEF"
  }
  return $inst
}

proc distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
}

# Missing
set inst [spare $first xor]
puts "case: [$inst getName] removed"
odb::dbInst_destroy $inst

# Another master of the same pins
set inst [spare $second and2]
$inst swapMaster [$db findMaster AND2x4_ASAP7_75t_L]
puts "case: [$inst getName] made an AND2x4"

# Moved by one site, and fixed again
set inst [spare $third nand2]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $site_width}] $y
$inst setPlacementStatus FIRM
puts "case: [$inst getName] moved one site east"

# No longer fixed
set inst [spare $fourth buf]
$inst setPlacementStatus PLACED
puts "case: [$inst getName] made PLACED"

# An output on the input net of the nearest inverter of the design
set inst [spare $fifth inv0]
set nearest ""
foreach other [$block getInsts] {
  if {[[$other getMaster] getName] eq "INVx1_ASAP7_75t_L" && ![string match spare_* [$other getName]]
      && [[$other findITerm A] getNet] ne "NULL" && [[[$other findITerm A] getNet] getSigType] eq "SIGNAL"
      && ($nearest eq "" || [distance $inst $other] < [distance $inst $nearest])} {
    set nearest $other
  }
}
set net [[$nearest findITerm A] getNet]
[$inst findITerm Y] connect $net
puts "case: [$inst getName]/Y connected to [$net getName], the input of [$nearest getName]"

# A flop's clock pin on the nearest clock leaf
set inst [spare $sixth dff0]
set nearest ""
foreach other [$block getInsts] {
  if {[string match clkbuf_leaf_* [$other getName]]
      && ($nearest eq "" || [distance $inst $other] < [distance $inst $nearest])} {
    set nearest $other
  }
}
set clock [[$nearest getFirstOutput] getNet]
set clock_pin [$inst findITerm CLK]
$clock_pin disconnect
$clock_pin connect $clock
puts "case: [$inst getName]/CLK connected to the clock leaf [$clock getName]"

write_def $out_dir/spares_bad.def
