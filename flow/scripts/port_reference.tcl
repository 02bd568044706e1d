# Port delays at each corner's own mean clock arrival
# Sign-off times each corner in a session of its own, and there at_mean_arrival takes the register
# nearest that corner's mean clock arrival. With the slow and fast corners in one session it takes
# one register for both, the one nearest the mean at the worse of the two. In the top's ECO, whose
# SDC was read before its wires, that register's fast arrival was 7.7 ps later than sign-off's
# choice, so hold at the AXI4 read-data inputs read 7.7 ps better than in sign-off (record r24).
# Sourced ahead of read_sdc, in a session whose wires are already read, this file gives each -min
# port delay the register of the fast corner and each -max delay that of the slow corner, as
# sign-off's FF and SS runs have them. A delay without -reference_pin passes unchanged.
# A session that sets ::port_hold_allowance (in the SDC's unit) before sourcing the file gets the
# -min delay of each port that matches ::port_hold_allowance_ports (glob patterns, every port
# unless set) that much lower, so that hold there is repaired with that much more margin than the
# rest: the top's ECO, whose detailed route from the guides made the long net from scan_in[16]
# 11.5 ps faster (record r24).
namespace eval ::port_reference {
  variable chosen {}
  variable corner_of [dict create -min fast -max slow]
  variable allowance [expr {[info exists ::port_hold_allowance] ? $::port_hold_allowance : 0}]
  variable allowance_ports [expr {[info exists ::port_hold_allowance_ports] ? $::port_hold_allowance_ports : "*"}]
  if {$allowance != 0} {
    puts "port_reference: the -min delays of the ports $allowance_ports $allowance lower, for hold repair"
  }

  proc allowed {port} {
    variable allowance_ports
    foreach pattern $allowance_ports {
      if {[string match $pattern [get_full_name $port]]} {
        return 1
      }
    }
    return 0
  }

  # The clock pin nearest the mean arrival of its clock at a corner, ties by name, as at_mean_arrival
  # ranks them with one corner loaded
  proc register {clock corner} {
    variable chosen
    if {![dict exists $chosen $clock $corner]} {
      lassign [::clock_arrival::measure $clock] name pins means
      if {![dict exists $means $corner]} {
        error "port_reference: $clock has no mean arrival at the $corner corner"
      }
      set ranked {}
      dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name $corner]} {
          continue
        }
        set off [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}]
        lappend ranked [list $off [sta::get_full_name $pin] $pin]
      }
      if {![llength $ranked]} {
        error "port_reference: no register of $clock reaches the $corner corner upright"
      }
      lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
      puts [format "port_reference: %s at the %s corner counts from %s, %.2f ps off its mean of %.1f ps" \
        $clock $corner $label [expr {$off * 1e12}] [expr {[dict get $means $corner] * 1e12}]]
      dict set chosen $clock $corner $pin
    }
    return [dict get $chosen $clock $corner]
  }

  # set_input_delay and set_output_delay with -reference_pin: one call a side, each with its
  # corner's register and -add_delay, so that the two sides of a port stay apart
  proc delay {command args} {
    variable corner_of
    variable allowance
    variable allowance_ports
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0} {
      return [::port_reference::real_$command {*}$args]
    }
    set clock_at [lsearch -exact $args -clock]
    if {$clock_at < 0} {
      error "port_reference: $command with -reference_pin but no -clock: $args"
    }
    set clock [lindex $args $clock_at+1]
    set sides [lmap side {-min -max} { if {$side in $args} { set side } else continue }]
    if {![llength $sides]} {
      set sides {-max -min}
    }
    set rest [lreplace $args $at $at+1]
    foreach flag {-min -max -add_delay} {
      set rest [lsearch -all -inline -not -exact $rest $flag]
    }
    # The delay is the one number among the words left, the clock's name aside
    set rest [lreplace $rest [lsearch -exact $rest -clock] [lsearch -exact $rest -clock]+1]
    set numbers [lsearch -all -regexp $rest {^-?[0-9.]+(e-?[0-9]+)?$}]
    if {[llength $numbers] != 1} {
      error "port_reference: no single delay in $command $args"
    }
    set value_at [lindex $numbers 0]
    set value [lindex $rest $value_at]
    set objects [lsearch -all -inline -not -regexp [lreplace $rest $value_at $value_at] {^-}]
    if {[llength $objects] != 1} {
      error "port_reference: no single port list in $command $args"
    }
    set flags [lsearch -all -inline -regexp [lreplace $rest $value_at $value_at] {^-}]
    set ports [lindex $objects 0]
    foreach side $sides {
      set pin [register $clock [dict get $corner_of $side]]
      set calls [list $value $ports]
      if {$side eq "-min" && $allowance != 0} {
        set calls [list $value [lmap port $ports { if {![allowed $port]} { set port } else continue }] \
          [expr {$value - $allowance}] [lmap port $ports { if {[allowed $port]} { set port } else continue }]]
      }
      foreach {delay some} $calls {
        if {[llength $some]} {
          ::port_reference::real_$command -clock $clock -reference_pin $pin $side -add_delay {*}$flags $delay $some
        }
      }
    }
  }
}
foreach command {set_input_delay set_output_delay} {
  if {[info commands ::port_reference::real_$command] eq ""} {
    rename ::$command ::port_reference::real_$command
    proc ::$command {args} "::port_reference::delay $command {*}\$args"
  }
}
