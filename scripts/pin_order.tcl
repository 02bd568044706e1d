#!/usr/bin/env tclsh
# South-edge pin order of ssu_top, west to east, one port bit a line
#   usage: tclsh scripts/pin_order.tcl FILE

if {$argc != 1} {
    puts stderr "usage: tclsh scripts/pin_order.tcl FILE"
    exit 2
}
set order_file [lindex $argv 0]

set lanes 4
set element_bits 16

proc bits {name first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# One element group is the same 16-bit element of every lane, in lane order. Group 0 carries each
# lane's valid, ready, last and error bits just west of that lane's element.
proc element_group {group} {
    global lanes element_bits
    set names {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        if {$group == 0} {
            lappend names "te_valid\[$lane\]" "te_ready\[$lane\]" "te_last\[$lane\]" "te_err\[$lane\]"
        }
        lappend names {*}[bits te_data [expr {160 * $lane + $element_bits * $group}] $element_bits]
    }
    return $names
}

# groups 0 to 4
set order {}
for {set group 0} {$group < 5} {incr group} {
    lappend order {*}[element_group $group]
}

# fiber port
lappend order fib_valid fib_ready {*}[bits fib_kind 0 2] fib_last {*}[bits fib_data 0 256]

# AXI4 read manager, address channel then data channel
lappend order {*}[bits m_axi_araddr 0 40] {*}[bits m_axi_arlen 0 8] {*}[bits m_axi_arsize 0 3] \
    {*}[bits m_axi_arburst 0 2] m_axi_arvalid m_axi_arready
lappend order {*}[bits m_axi_rdata 0 256] {*}[bits m_axi_rresp 0 2] m_axi_rlast m_axi_rvalid m_axi_rready

# groups 5 to 9
for {set group 5} {$group < 10} {incr group} {
    lappend order {*}[element_group $group]
}

if {[llength [lsort -unique $order]] != [llength $order]} {
    puts stderr "pin_order: a port bit appears twice"
    exit 1
}

set channel [open $order_file w]
puts $channel [join $order \n]
close $channel

# Print the order, with each run of rising bits of one bus on a line
puts "pin_order: [llength $order] pins on the south edge, west to east, written to $order_file"
proc print_run {first_index last_index} {
    global order
    set first [lindex $order $first_index]
    set last [lindex $order $last_index]
    set label [expr {$first eq $last ? $first : "$first .. $last"}]
    puts [format "pin_order: %5d %5d  %s" [expr {$first_index + 1}] [expr {$last_index + 1}] $label]
}
set run_start 0
for {set index 1} {$index <= [llength $order]} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    set next_bit ""
    if {[regexp {^(.*)\[(\d+)\]$} $previous -> bus bit]} {
        set next_bit "$bus\[[expr {$bit + 1}]\]"
    }
    if {$index == [llength $order] || [lindex $order $index] ne $next_bit} {
        print_run $run_start [expr {$index - 1}]
        set run_start $index
    }
}
