# dpa_tile S3 cells by lane and bit, found from the netlist

# Bin flops by name: g_lane[lane].u_lane/g_bin[bin].value[bit]
proc slice_bin_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^g_lane\[(\d+)\]\.u_lane/g_bin\[(\d+)\]\.value\[(\d+)\]} $name -> lane bin bit]} {
      dict set flops $inst [list $lane $bit]
    }
  }
  return $flops
}

proc slice_is_register {inst} {
  return [[$inst getMaster] isSequential]
}

proc slice_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

# Signal inputs of a cell that carry data: for a register only D, since SI, SE and the clock
# belong to scan and the tree.
proc slice_data_inputs {inst} {
  set nets {}
  set register [slice_is_register $inst]
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin isClocked]} {
      continue
    }
    if {$register && [[$pin getMTerm] getName] ne "D"} {
      continue
    }
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc slice_loads {inst} {
  set loads {}
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [set net [$pin getNet]] eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![$load isClocked]} {
        lappend loads [list [$load getInst] [[$load getMTerm] getName]]
      }
    }
  }
  return $loads
}

# The S3 cells of every lane, as a dict from instance to {lane bit}, with bit -1 for a cell that
# serves the whole lane (select and enable fan-out, shared sign bits).
#
# The cells are the fan-in of the bin flops' D pins back to the registers (forward mux, adder, the
# sum's drivers, and the operand, forward and addend registers at the leaves), and the fan-out of
# their Q pins up to the operand register (the bin read mux). A cell's bit is the highest bin bit
# that reaches it, so an adder cell takes the column of the carry it makes. A register at the
# leaves takes its D side's bit, or else the lowest bit it feeds when that is one slice.
proc slice_cells {block} {
  set flops [slice_bin_flops $block]

  # Fan-in of the bin flops' D pins and fan-out of their Q pins, to registers
  set cone {}
  set leaves {}
  set queue {}
  dict for {flop where} $flops {
    foreach net [slice_data_inputs $flop] {
      lappend queue [list $net [lindex $where 0]]
    }
  }
  while {[llength $queue]} {
    set next {}
    foreach entry $queue {
      lassign $entry net lane
      set driver [slice_driver $net]
      if {$driver eq "" || [dict exists $cone $driver] || [dict exists $leaves $driver] || [dict exists $flops $driver]} {
        continue
      }
      if {[slice_is_register $driver]} {
        dict set leaves $driver $lane
        continue
      }
      dict set cone $driver $lane
      foreach input [slice_data_inputs $driver] {
        lappend next [list $input $lane]
      }
    }
    set queue $next
  }

  set queue {}
  dict for {flop where} $flops {
    lappend queue [list $flop [lindex $where 0]]
  }
  while {[llength $queue]} {
    set next {}
    foreach entry $queue {
      lassign $entry inst lane
      foreach load [slice_loads $inst] {
        lassign $load cell pin
        if {[dict exists $flops $cell] || [dict exists $cone $cell] || [dict exists $leaves $cell]} {
          continue
        }
        if {[slice_is_register $cell]} {
          if {$pin eq "D"} {
            dict set leaves $cell $lane
          }
          continue
        }
        dict set cone $cell $lane
        lappend next [list $cell $lane]
      }
    }
    set queue $next
  }

  # Bits: the highest bin bit in a cell's fan-in, carried through the cone and its registers
  set bits {}
  dict for {flop where} $flops {
    dict set bits $flop [lindex $where 1]
  }
  set members [dict merge $cone $leaves]
  set changed 1
  while {$changed} {
    set changed 0
    dict for {inst lane} $members {
      set bit -1
      foreach net [slice_data_inputs $inst] {
        set driver [slice_driver $net]
        if {$driver ne "" && [dict exists $bits $driver]} {
          set bit [expr {max($bit, [dict get $bits $driver])}]
        }
      }
      if {$bit >= 0 && (![dict exists $bits $inst] || [dict get $bits $inst] != $bit)} {
        dict set bits $inst $bit
        set changed 1
      }
    }
  }

  # Leaf registers with no bit from their D side, such as the addend, take the slice they feed.
  dict for {inst lane} $leaves {
    if {[dict exists $bits $inst]} {
      continue
    }
    set fed {}
    foreach load [slice_loads $inst] {
      set cell [lindex $load 0]
      if {[dict exists $cone $cell] && [dict exists $bits $cell]} {
        lappend fed [dict get $bits $cell]
      }
    }
    if {[llength $fed] && [tcl::mathfunc::max {*}$fed] - [tcl::mathfunc::min {*}$fed] <= 1} {
      dict set bits $inst [tcl::mathfunc::min {*}$fed]
    }
  }

  set cells {}
  dict for {inst lane} $members {
    dict set cells $inst [list $lane [expr {[dict exists $bits $inst] ? [dict get $bits $inst] : -1}]]
  }
  return $cells
}

# Box of a lane's column, and of one slice of it, in database units
proc slice_box {geometry lane bit} {
  set west [lindex [dict get $geometry column_x] $lane]
  set east [expr {$west + [dict get $geometry column_width]}]
  set core [dict get $geometry core]
  if {$bit < 0} {
    return [list $west [dict get $geometry column_bottom] $east [lindex $core 3]]
  }
  set height [expr {[dict get $geometry slice_rows] * [dict get $geometry row_height]}]
  set south [expr {[dict get $geometry column_bottom] + $bit * $height}]
  return [list $west $south $east [expr {$south + $height}]]
}
