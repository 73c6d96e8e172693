# Hand-off Liberty of every grade read by OpenSTA: clock pin, insertion arcs and, in the top's models, scan arcs
set handoff $::env(HANDOFF)
set out [open $::env(CHECK_OUT) w]
set failures 0
proc note {text} {
  puts $::out $text
  puts $text
}
proc fail {text} {
  incr ::failures
  note "FAIL $text"
}

if {![llength $::env(HANDOFF_GRADES)]} {
  fail "HANDOFF_GRADES names no grade"
}

# Each grade's model names its grade in its library, so a file under another grade's name has no
# cell where this check looks for it.
foreach level {dpa_tile mirid_dpa} {
  foreach grade $::env(HANDOFF_GRADES) {
    foreach corner {ss tt ff} {
      set library ${level}_${grade}_$corner
      set file $handoff/$level/$library.lib
      sta::redirect_string_begin
      set status [catch {read_liberty $file} result]
      set text [sta::redirect_string_end]
      if {$status || [regexp -line {^(Warning|Error).*} $text message]} {
        fail "$file: [expr {$status ? $result : $message}]"
        continue
      }
      set cell [get_lib_cells -quiet $library/$level]
      if {![llength $cell]} {
        fail "$file has no cell $level in a library $library"
        continue
      }
      set clock [get_lib_pins -quiet $library/$level/clk_core]
      if {![llength $clock] || ![get_property $clock is_clock]} {
        fail "$file: clk_core is not a clock pin"
      }

      # Arcs: the clock tree paths that state the insertion, and the checks on scan_en and scan_in
      set roles {}
      set scan {scan_en 0 scan_in 0}
      foreach arcs [[lindex $cell 0] timing_arc_sets] {
        dict incr roles [$arcs role]
        set to [$arcs to]
        if {$to ne "NULL" && [regexp {^(scan_en|scan_in)} [$to name] -> pin]} {
          dict incr scan $pin
        }
      }
      note "$file: [llength [get_lib_pins $library/$level/*]] pins,\
        arcs on scan_en [dict get $scan scan_en], on scan_in [dict get $scan scan_in]"
      foreach role {"min clock tree path" "max clock tree path"} {
        if {![dict exists $roles $role]} {
          fail "$file has no $role arc"
        }
      }
      if {$level eq "mirid_dpa" && ([dict get $scan scan_en] == 0 || [dict get $scan scan_in] == 0)} {
        fail "$file has no arc on scan_en or scan_in"
      }
    }
  }
}

note "verdict [expr {$failures ? "FAIL" : "PASS"}]"
close $out
