set options [dict create -list doc/pin_list.rst -generated build/pin_list/pin_list.rst -interface doc/interface.rst]
foreach {key value} $argv {
  if {![dict exists $options $key]} {
    puts stderr "pin_list_check: unknown option $key"
    exit 2
  }
  dict set options $key $value
}

set failed 0
proc report {ok item detail} {
  global failed
  if {!$ok} {
    incr failed
  }
  puts "pin_list_check: [expr {$ok ? "ok" : "FAIL"}] $item: $detail"
}
proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Rows of every list-table in a reStructuredText file, literals unquoted.
proc list_tables {text} {
  set tables {}
  set rows {}
  set in_table 0
  foreach line [split $text "\n"] {
    if {[string match ".. list-table::*" $line]} {
      if {[llength $rows]} {
        lappend tables $rows
      }
      set rows {}
      set in_table 1
    } elseif {$in_table && [regexp {^   \* -(.*)$} $line -> cell]} {
      lappend rows [list [string map {`` {}} [string trim $cell]]]
    } elseif {$in_table && [regexp {^     -(.*)$} $line -> cell]} {
      lset rows end [concat [lindex $rows end] [list [string map {`` {}} [string trim $cell]]]]
    } elseif {$in_table && [regexp {^\S} $line]} {
      set in_table 0
    }
  }
  if {[llength $rows]} {
    lappend tables $rows
  }
  return $tables
}
proc find_table {tables first_header} {
  foreach rows $tables {
    if {[lindex $rows 0 0] eq $first_header} {
      return $rows
    }
  }
  return {}
}

# REGENERATED COPY
set committed [read_file [dict get $options -list]]
set generated [read_file [dict get $options -generated]]
if {$committed eq $generated} {
  report 1 regenerated "[dict get $options -list] equals the list written from the final database"
} else {
  set line 0
  foreach a [split $committed "\n"] b [split $generated "\n"] {
    incr line
    if {$a ne $b} {
      break
    }
  }
  report 0 regenerated "[dict get $options -list] differs from [dict get $options -generated] at line $line"
}

# PIN LIST
set pins [find_table [list_tables $committed] pad]
set header [lindex $pins 0]
set pads {}
foreach row [lrange $pins 1 end] {
  if {[llength $row] != [llength $header]} {
    report 0 row "[llength $row] cells where the header has [llength $header]: $row"
    continue
  }
  lappend pads [dict create name [lindex $row 0] direction [lindex $row 1] side [lindex $row 4] order [lindex $row 5]]
}
report [expr {[llength $pads] == 60}] pads "[llength $pads] pads in the list"

# PORT TABLE OF THE INTERFACE
set interface [list_tables [read_file [dict get $options -interface]]]
set ports [find_table $interface port]
set sides [find_table $interface side]
report [expr {[llength $ports] > 1 && [llength $sides] > 1}] interface \
  "[expr {[llength $ports] - 1}] ports and [expr {[llength $sides] - 1}] sides in [dict get $options -interface]"
set expected {}
foreach row [lrange $ports 1 end] {
  lassign $row port direction width
  if {$width == 1} {
    dict set expected $port $direction
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      dict set expected "$port\[$bit\]" $direction
    }
  }
}
set listed {}
foreach pad $pads {
  if {[dict get $pad direction] ne "supply"} {
    dict set listed [dict get $pad name] [dict get $pad direction]
  }
}
set missing [lmap port [dict keys $expected] {expr {[dict exists $listed $port] ? [continue] : $port}}]
set extra [lmap port [dict keys $listed] {expr {[dict exists $expected $port] ? [continue] : $port}}]
set turned [lmap port [dict keys $expected] {
  expr {[dict exists $listed $port] && [dict get $listed $port] ne [dict get $expected $port] ? $port : [continue]}
}]
report [expr {[llength $missing] == 0}] missing "[llength $missing] interface ports without a pad[expr {[llength $missing] ? ": [join $missing]" : ""}]"
report [expr {[llength $extra] == 0}] extra "[llength $extra] signal pads not in the interface[expr {[llength $extra] ? ": [join $extra]" : ""}]"
report [expr {[llength $turned] == 0}] direction "[llength $turned] ports with another direction[expr {[llength $turned] ? ": [join $turned]" : ""}]"

# ORDER ALONG EACH SIDE
# The interface gives a range such as "in_data[0] to in_data[5]" in the order
# of the pads, rising or falling.
set total 0
foreach row [lrange $sides 1 end] {
  lassign $row side count order
  incr total $count
  set names {}
  foreach item [split $order ,] {
    set item [string trim $item]
    if {[regexp {^(\w+)\[(\d+)\] to (\w+)\[(\d+)\]$} $item -> base first - last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $item
    }
  }
  set side_pads [lsort -integer -index 7 [lsearch -all -inline -index 5 $pads $side]]
  set found [lmap pad $side_pads {dict get $pad name}]
  report [expr {[llength $names] == $count && $found eq $names}] "order $side" \
    "[llength $found] pads listed, $count in the interface[expr {$found eq $names ? "" : ", first difference at pad [expr {[lsearch -exact [lmap a $found b $names {expr {$a eq $b}}] 0] + 1}]"}]"
}
report [expr {$total == [llength $pads]}] total "$total pads in the interface, [llength $pads] in the list"

puts "pin_list_check: $failed failed"
exit [expr {$failed > 0}]
