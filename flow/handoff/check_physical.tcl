# Physical netlist of one level linked in OpenROAD against the kit's LEF, every cell on its supplies
source $::env(KIT)
set handoff $::env(HANDOFF)
set level $::env(LEVEL)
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

read_lef $kit(TECH_LEF)
foreach lef [concat $kit(SC_LEF) $kit(ADDITIONAL_LEFS)] {
  read_lef $lef
}
if {$level eq "mirid_dpa"} {
  foreach lef [lsearch -all -inline -glob $kit(TOP_ADDITIONAL_LEFS) */fakeram*.lef] {
    read_lef $lef
  }
  read_lef $handoff/dpa_tile/dpa_tile.lef
}
read_verilog $handoff/$level/${level}_physical.v
link_design $level

# Cells by kind, and any supply pin left unconnected
set kinds {}
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    dict incr kinds tap
  } elseif {[string match DECAP* $name]} {
    dict incr kinds decap
  } elseif {[string match FILLER* $name]} {
    dict incr kinds fill
  } else {
    dict incr kinds other
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr floating
    }
  }
}
note "$level: $kinds"
foreach kind {tap decap fill other} {
  if {![dict exists $kinds $kind]} {
    fail "no $kind cell in ${level}_physical.v"
  }
}
if {$floating} {
  fail "$floating supply pins are unconnected"
}

note "verdict [expr {$failures ? "FAIL" : "PASS"}]"
close $out
