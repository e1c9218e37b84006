# Integrity of a saved layout

# Count endpoints that no clock or exception reaches. The timer also lists input ports that drive nothing
# (the unused top bits of the time bus), which are no endpoints and are left out.
proc unconstrained_endpoints {report} {
  check_setup -verbose -unconstrained_endpoints > $report.raw
  set stream [open $report.raw]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set stream [open $report w]
  set count 0
  set listed 0
  foreach line $lines {
    if {[regexp {^\s*Warning: There (?:is|are) (\d+) unconstrained endpoints?} $line whole number]} {
      set listed $number
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} {
      puts $stream "input port, not an endpoint: $name"
      continue
    }
    puts $stream $name
    incr count
  }
  close $stream
  return $count
}

# Count power and ground pins of placed cells and macros that reach no supply net.
proc unconnected_supplies {block report} {
  set stream [open $report w]
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        puts $stream "[$inst getName]/[[$iterm getMTerm] getName]"
        incr count
      }
    }
  }
  close $stream
  return $count
}

# Count signal nets with two or more pins and no wire.
proc unrouted_nets {block report} {
  set stream [open $report w]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      puts $stream [$net getName]
      incr count
    }
  }
  close $stream
  return $count
}

# Count the SDC lines that matched no object, from the messages of this session's log.
proc unmatched_constraints {log} {
  set stream [open $log]
  set count [regexp -all -line {^\[WARNING STA-\d+\].*(not found|matches nothing|no such)} [read $stream]]
  close $stream
  return $count
}
