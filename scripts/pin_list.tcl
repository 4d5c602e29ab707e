source flow/settings.tcl

read_db $::env(PIN_DB)
set block [ord::get_db_block]
set out $::env(PIN_LIST)
set die [ord::dbu_to_microns [[$block getDieArea] xMax]]

# PORT CONSTRAINTS BY MODE
# Each mode's constraints are written out by the tool in a session of its own
# (flow/views/sdc.tcl) and read here as text, so that the loops and conditions
# of flow/sdc are already resolved.
proc number {value} {
  return [string trimright [string trimright [format %.4f $value] 0] .]
}
proc port_timing {sdc_file} {
  set handle [open $sdc_file]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set clocks {}
  set timing {}
  foreach line [split $text "\n"] {
    if {[regexp {^create_clock -name (\S+) -period (\S+) .*\[get_ports \{(\S+)\}\]} $line -> name period port]} {
      dict set timing $port clock $name
      dict set timing $port budget "clock, [number $period] ns period"
    } elseif {[regexp {^create_clock -name (\S+) .*\[get_pins \{(\S+)\}\]} $line -> name pin]} {
      dict set clocks $pin $name
    } elseif {[regexp {^create_generated_clock -name (\S+) -source \[get_\w+ \{(\S+)\}\] -divide_by (\d+) \[get_(\w+) \{(\S+)\}\]} $line -> name source divisor kind target]} {
      if {$kind eq "pins"} {
        dict set clocks $target $name
      } else {
        set master [expr {[dict exists $clocks $source] ? [dict get $clocks $source] : $source}]
        dict set timing $target clock $name
        dict set timing $target budget "generated from ``$master``, divided by $divisor"
      }
    } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(\S+)\}\]} $line -> kind value clock options port]} {
      set edge [expr {[string match *-clock_fall* $options] ? "fall" : "rise"}]
      dict set timing $port clock $clock
      dict set timing $port edges $edge 1
      foreach limit {max min} {
        if {![string match *-[expr {$limit eq "max" ? "min" : "max"}]* $options]} {
          dict set timing $port $kind $limit [number $value]
        }
      }
    } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]} $line -> value port]} {
      dict set timing $port budget "static $value"
    } elseif {[regexp {^set_max_delay .*-from \[get_ports \{(\S+)\}\]\s+(\S+)$} $line -> port value]} {
      dict set timing $port bound [number $value]
    } elseif {[regexp {^set_false_path -hold\s+-from \[get_ports \{(\S+)\}\]$} $line -> port]} {
      dict set timing $port no_hold 1
    } elseif {[string match {*\[get_ports *} $line] && ![regexp {^set_(load|input_transition) } $line]} {
      error "$sdc_file: a port constraint that the pin list does not read: $line"
    }
  }
  return $timing
}
foreach mode $modes {
  set timing($mode) [port_timing $::env(PIN_SDC_DIR)/konya_dfe_$mode.sdc]
}

# One clock and budget cell pair per mode.
proc clock_cell {timing port} {
  if {![dict exists $timing $port clock]} {
    return "none"
  }
  set clock "``[dict get $timing $port clock]``"
  if {[dict exists $timing $port edges]} {
    append clock " [join [lsort -decreasing [dict keys [dict get $timing $port edges]]] {, }]"
  }
  return $clock
}
proc budget_cell {timing port} {
  set parts {}
  foreach kind {input output} {
    if {[dict exists $timing $port $kind]} {
      set limits [dict get $timing $port $kind]
      if {[dict size $limits] == 2 && [dict get $limits max] ne [dict get $limits min]} {
        lappend parts "$kind [dict get $limits max] max, [dict get $limits min] min"
      } else {
        lappend parts "$kind [dict get $limits max]"
      }
    }
  }
  if {[dict exists $timing $port budget]} {
    lappend parts [dict get $timing $port budget]
  }
  if {[dict exists $timing $port bound]} {
    lappend parts "max delay [dict get $timing $port bound]"
  }
  if {[dict exists $timing $port no_hold]} {
    lappend parts "no hold check"
  }
  return [expr {[llength $parts] ? [join $parts {, }] : "not timed"}]
}

# Modes whose port timing is the same share one pair of columns.
set groups {}
foreach mode $modes {
  set index [lsearch -exact [lmap group $groups {lindex $group 1}] $timing($mode)]
  if {$index < 0} {
    lappend groups [list $mode $timing($mode)]
  } else {
    lset groups $index 0 [concat [lindex $groups $index 0] $mode]
  }
}

# PADS
# Every pad has a bond pad over it, named after it, and the bond pad's net is
# the signal or supply of the pad.
set pads {}
foreach bond [$block getInsts] {
  if {[[$bond getMaster] getType] ne "COVER"} {
    continue
  }
  set pad [$block findInst [string range [$bond getName] [string length IO_BOND_] end]]
  if {$pad eq "NULL" || [llength [$bond getITerms]] != 1 || [[lindex [$bond getITerms] 0] getNet] eq "NULL"} {
    error "bond pad [$bond getName] has no pad cell under it or no net"
  }
  set net [[lindex [$bond getITerms] 0] getNet]
  set box [$bond getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edges [dict create west $x east [expr {$die - $x}] south $y north [expr {$die - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -real $edges] 0]
  set along [expr {$side in {west east} ? $y : $x}]
  if {[$net getSigType] in {POWER GROUND}} {
    set direction supply
  } else {
    set direction [dict get {INPUT in OUTPUT out INOUT inout} [[$block findBTerm [$net getName]] getIoType]]
  }
  lappend pads [list $side $along [$net getName] $direction [[$pad getMaster] getName] \
    [string map {\\ {}} [$pad getName]] $x $y]
}
if {[llength $pads] != 60} {
  error "[llength $pads] bond pads found"
}

# TABLE
set handle [open $out w]
puts $handle ".. Generated by scripts/pin_list.tcl from the final database and flow/sdc.\
  'make pin-list' writes it to build/pin_list/pin_list.rst and compares it with this copy. Do not edit."
puts $handle ""
puts $handle "Konya-DFE pin list"
puts $handle "=================="
puts $handle ""
puts $handle "The die has [llength $pads] pads on a [number $die] um square. Each is listed on its side,\
  west and east from south to north, south and north from west to east, with the centre of its bond pad\
  in um from the lower left corner of the die. The clock and budget of each signal pad are those of the\
  constraints of each mode, in ns. A budget with one value applies to both the max and the min delay.\
  Modes with the same port timing share a column."
puts $handle ""
puts $handle ".. list-table::"
puts $handle "   :header-rows: 1"
puts $handle ""
set header [list pad direction "pad cell" instance side order "x (um)" "y (um)"]
foreach {group -} [concat {*}$groups] {
  lappend header "clock ([join $group {, }])" "budget ([join $group {, }])"
}
puts $handle "   * - [join $header "\n     - "]"
foreach side {west east south north} {
  set order 0
  foreach entry [lsort -real -index 1 [lsearch -all -inline -index 0 $pads $side]] {
    lassign $entry side along name direction master instance x y
    incr order
    set row [list "``$name``" $direction "``$master``" "``$instance``" $side $order [format %.2f $x] [format %.2f $y]]
    foreach {group port_timing} [concat {*}$groups] {
      if {$direction eq "supply"} {
        lappend row "" ""
      } else {
        lappend row [clock_cell $port_timing $name] [budget_cell $port_timing $name]
      }
    }
    puts -nonewline $handle [string map {"- \n" "-\n"} "   * - [join $row "\n     - "]\n"]
  }
}
close $handle
puts "pin list: [llength $pads] pads written to $out"
