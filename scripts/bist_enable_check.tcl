# ----------------------------------------------------------------------------
# bist_enable_check.tcl   BIST_EN arrival against the macro clocks
# ----------------------------------------------------------------------------

# openroad -exit -no_init scripts/bist_enable_check.tcl
# BIST_DB names the database (default build/tfm_chip/final.odb) and
# BIST_FAULT=late adds 10 ns to every arrival, which must fail. Exit 1 on a
# miss, 2 when a session fails.
#
# The kit's macro Liberty gives A_BIST_EN and B_BIST_EN no timing check, so
# the timer refuses them as path endpoints (STA-1551) and sign-off cannot
# time them. Each pin must settle within one clk period of the edge that
# launches mbist's active register, against the clock arrival at its own
# macro less the setup uncertainty, in func, where the register is free.

set root [file normalize [file dirname [info script]]/..]
source $root/flow/tfm_chip/setup.tcl

set check_corners {slow typ fast}
set period        10.0
set uncertainty   0.3
set pin_count     20
set corner_libs(slow) $libs(slow)
set corner_libs(fast) $libs(fast)
set corner_libs(typ) [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit/sg13g2_sram/lib/${sram_2p}_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/${sram_1p}_typ_1p20V_25C.lib]
array set signoff_corner {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}

# ----------------------------------------------------------------------------
# Session: one corner
# ----------------------------------------------------------------------------

if {[info exists ::env(BIST_CORNER)]} {
  set corner $::env(BIST_CORNER)
  read_db $::env(BIST_DB)
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc $constraints_dir/func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(BIST_SPEF)
  set late 0.0
  if {$::env(BIST_FAULT) eq "late"} {
    set late 10.0
  }

  # Arrivals exist once the timer has run.
  report_worst_slack -max
  set pins [get_pins {u_core.*u_macro/A_BIST_EN u_core.*u_macro/B_BIST_EN}]
  set worst ""
  foreach pin $pins {
    set name  [get_full_name $pin]
    set macro [file dirname $name]
    set clock_pin [get_pins [string map {\[ \\[ \] \\]} $macro]/[string index [file tail $name] 0]_CLK]
    set arrival [expr {max([get_property $pin arrival_max_rise],
                           [get_property $pin arrival_max_fall]) + $late}]
    set required [expr {$period + [get_property $clock_pin arrival_min_rise] - $uncertainty}]
    set slack [expr {$required - $arrival}]
    puts [format "pin %-52s arrival %7.3f required %7.3f slack %7.3f" $name $arrival $required $slack]
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst [list $name $slack]
    }
  }
  puts "result $corner [llength $pins] $worst"
  exit 0
}

# ----------------------------------------------------------------------------
# Sessions, one a corner
# ----------------------------------------------------------------------------

set database $root/build/tfm_chip/final.odb
if {[info exists ::env(BIST_DB)]} {
  set database [file normalize $::env(BIST_DB)]
}
set fault ""
if {[info exists ::env(BIST_FAULT)]} {
  set fault $::env(BIST_FAULT)
}
if {![file exists $database]} {
  puts "bist_enable_check: no database $database"
  exit 2
}
set work $root/build/checks/bist_enable
file delete -force $work
file mkdir $work
puts "database $database"

set failures 0
set errors   0
foreach corner $check_corners {
  set spef $root/build/signoff/tfm_chip/parasitics/$signoff_corner($corner).spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
    puts "FAIL  $corner: no sign-off SPEF newer than the database ($spef)"
    incr errors
    continue
  }
  set log $work/$corner.log
  set ::env(BIST_CORNER) $corner
  set ::env(BIST_DB)     $database
  set ::env(BIST_SPEF)   $spef
  set ::env(BIST_FAULT)  $fault
  set status [catch {exec openroad -exit -no_init -no_splash -threads 4 [info script] > $log 2>@1}]
  set result ""
  set file [open $log]
  foreach line [split [read $file] \n] {
    if {[string match "result *" $line]} {
      set result $line
    }
  }
  close $file
  if {$status != 0 || [llength $result] != 5} {
    puts "FAIL  $corner: the session did not finish, see $log"
    incr errors
    continue
  }
  lassign $result - - count pin slack
  if {$count != $pin_count || ![string is double -strict $slack]} {
    puts "FAIL  $corner: $count BIST_EN pins read, $pin_count expected, see $log"
    incr errors
    continue
  }
  set verdict PASS
  if {$slack < 0} {
    set verdict FAIL
    incr failures
  }
  puts [format "%-5s %-4s %2d pins, worst slack %7.3f ns at %s" $verdict $corner $count $slack $pin]
}

if {$errors > 0} {
  puts "bist enable: FAIL ($errors sessions failed)"
  exit 2
}
if {$failures > 0} {
  puts "bist enable: FAIL"
  exit 1
}
puts "bist enable: PASS"
