# ECO REROUTE
# The router can stop on a pin that it finds no access point for (DRT-1231), on a net that the
# ECO did not touch, whose old wires now block the pin. Run again in the same session after such a
# stop, with that net's wires destroyed, the router stalled at 79 markers on run P17's bank and at
# 491 on the top on it, most of them M2 spacing at clock nets that it had not been asked to route.
# So the stage stops instead and lists the net in ECO_EXTRA_NETS; scripts/eco_attempts.sh runs the
# stage's session again, which makes the same edits and reroutes the listed nets with them.

# The nets listed by an earlier session of this stage.
proc eco_extra_nets {} {
  if {![info exists ::env(ECO_EXTRA_NETS)] || ![file exists $::env(ECO_EXTRA_NETS)]} {
    return {}
  }
  return [lsort -unique [split [string trim [read [open $::env(ECO_EXTRA_NETS)]]] \n]]
}

# Destroys the wires of the listed nets; returns how many it found.
proc eco_destroy_extra_nets {block} {
  set count 0
  foreach name [eco_extra_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: listed net $name is not in the design"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: net $name rerouted, listed by an earlier session"
    incr count
  }
  return $count
}

# Runs the router; returns its last violation count. On a pin without an access point it lists
# that pin's net and stops the session.
proc eco_detailed_route {block drc_file stage} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_file -verbose 1} message]
  set router_log [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $router_log]
    if {![llength $pins] || ![info exists ::env(ECO_EXTRA_NETS)]} {
      error "$stage: the router stopped: $message"
    }
    set file [open $::env(ECO_EXTRA_NETS) a]
    foreach {-> pin} $pins {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm $pin]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        close $file
        error "$stage: the router stopped at $pin, which names no connected pin"
      }
      puts $file [[$iterm getNet] getName]
      puts "$stage: no access point at $pin; net [[$iterm getNet] getName] listed for the next session"
    }
    close $file
    error "$stage: the router stopped on a pin without an access point; the next session reroutes its net"
  }
  set violations [lindex [regexp -all -inline -line {Number of violations = (\d+)} $router_log] end]
  if {$violations eq ""} {
    error "$stage: no violation count in the router's log"
  }
  return $violations
}
