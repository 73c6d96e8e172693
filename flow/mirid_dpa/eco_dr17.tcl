# DR-17: the activation skid's two entries out of use, so the pin register feeds the ingress

set skid u_act_skid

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

# Every load of a register's output tied to the value that it reads from the register at rest.
# The walk goes through the repeaters that the resizer put on the output, and leaves each scan-in
# pin and the repeaters on its way in place, so the chains stay whole.
proc tie_fanout {net value} {
  set tied 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set next [[eco_output $inst] getNet]
    if {[regexp {^(BUF|HB)} $master] && $next ne "NULL"} {
      incr tied [tie_fanout $next $value]
    } elseif {[regexp {^INV} $master] && $next ne "NULL"} {
      incr tied [tie_fanout $next [expr {!$value}]]
    } else {
      eco_tie $iterm $value
      incr tied
    }
  }
  return $tied
}

# Count register
# The flops keep the register's value and drive QN, so with count at zero each load reads one.
set counts [skid_insts $skid/count* SDFH*]
if {[llength $counts] != 2} {
  utl::error FLW 991 "[llength $counts] count flops found in $skid, not two."
}
foreach flop $counts {
  set tied [tie_fanout [[$flop findITerm QN] getNet] 1]
  utl::info FLW 992 "[$flop getName]: $tied loads tied off."
  eco_tie [$flop findITerm D] 0
}

# Entry registers and their clock gates
# The entries stay in place with no loads. Sign-off proves the ECO against the RTL without
# entries, where a register that still fed the head mux would stay undecided even under a
# constant select. Each load takes the value of an entry that holds zero.
set entries 0
set entry_registers 0
set entry_loads 0
foreach gate [skid_insts $skid/* ICG*] {
  set registers [gated_registers $gate]
  set names {}
  foreach register $registers {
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

  foreach register $registers {
    incr entry_loads [tie_fanout [[$register findITerm QN] getNet] 1]
  }
  incr entry_registers [llength $registers]
}
if {$entries != 2} {
  utl::error FLW 996 "$entries entry clock gates found in $skid, not two."
}
utl::info FLW 997 "$entry_loads loads of $entry_registers entry registers tied off."
