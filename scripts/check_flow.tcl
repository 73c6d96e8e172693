# CI checks of a placed database against one mode's constraints, in the flow's environment

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(CHECK_ODB)]
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set failures {}

# Object queries that find nothing
# Every query command is wrapped, in the namespace where the SDC is evaluated and globally, and
# each of its patterns must find something on its own.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::sta::$command ::sta::unchecked_$command
  proc ::sta::$command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
      foreach pattern $patterns {
        if {[catch {::sta::unchecked_COMMAND -quiet {*}$options $pattern} found] || [llength $found] == 0} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return [::sta::unchecked_COMMAND {*}$args]
  }]
  catch {rename ::$command {}}
  interp alias {} ::$command {} ::sta::$command
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  lappend failures "read_sdc stops: $message"
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# Unconstrained endpoints
# Both modes get the same checks. Spare flops have their clock pins tied off until an ECO uses
# one, so the search for registers without a clock leaves them out.
set clean [check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock \
             -loops -generated_clocks]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match spare_* [get_full_name $pin]] && ![llength [get_property $pin clocks]]} {
    puts "unclocked register pin [get_full_name $pin]"
    set clean 0
  }
}
if {!$clean} {
  lappend failures "check_setup reports unconstrained or unclocked paths in $::env(CHECK_MODE) mode"
}

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [[$block getTech] getManufacturingGrid]
set core [$block getCoreArea]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax]
        && [$near yMin] < [$box yMax] && [$macro getName] < [$other getName]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Supplies
set supply_pins 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
    }
  }
}
set supply_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    incr supply_nets
    # check_power_grid stops with PSM-0069 on a grid that is not connected, rather than returning 0.
    if {[catch {check_power_grid -net [$net getName]} connected] || !$connected} {
      lappend failures "power grid of [$net getName] is not connected"
    }
  }
}
if {$supply_nets < 2} {
  lappend failures "only $supply_nets supply nets"
}

puts "check_flow: [llength $macros] macros, $supply_pins supply pins, $::env(CHECK_SDC) in $::env(CHECK_MODE) mode"
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check_flow: PASS"
