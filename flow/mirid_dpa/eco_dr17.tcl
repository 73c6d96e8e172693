# DR-17: the activation skid's two entries out of use, so the pin register feeds the ingress

set skid u_act_skid
set block [ord::get_db_block]

proc skid_insts {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match $master [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Registers behind a clock gate, through the clock tree's buffers and inverters
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match {SDFH*} [[$inst getMaster] getName]]} {
        lappend registers $inst
      } elseif {[regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} {
        lappend nets [[eco_output $inst] getNet]
      }
    }
  }
  return $registers
}

# Count register
# The flops keep the register's value and drive QN, so with count at zero each load of QN reads one.
# Scan-in pins stay on QN to keep the chains whole.
set counts [skid_insts $skid/count* SDFH*]
if {[llength $counts] != 2} {
  utl::error FLW 991 "[llength $counts] count flops found in $skid, not two."
}
foreach flop $counts {
  set loads [eco_loads [[$flop findITerm QN] getNet] {*/SI}]
  utl::info FLW 992 "[$flop getName]: [llength $loads] loads tied high."
  foreach load $loads {
    eco_tie $load 1
  }
  eco_tie [$flop findITerm D] 0
}

# Entry clock gates
set entries 0
foreach gate [skid_insts $skid/* ICG*] {
  set names {}
  foreach register [gated_registers $gate] {
    lappend names [$register getName]
  }
  if {[llength [lsearch -all -regexp $names "^$skid/(first|second)_data"]] == 0} {
    continue
  }
  if {[llength [lsearch -all -not -regexp $names "^$skid/(first|second)_data"]] > 0} {
    utl::error FLW 993 "[$gate getName] also clocks registers outside the entries."
  }
  utl::info FLW 994 "[$gate getName] gates [llength $names] entry registers; its enable is tied low."
  eco_tie [$gate findITerm ENA] 0
  incr entries
}
if {$entries != 2} {
  utl::error FLW 996 "$entries entry clock gates found in $skid, not two."
}
