# deliberate test bug: moves the clock pin of the register behind mv_ready in a copy of the routed top up to its tap, ahead of the tap's delay buffers and leaf buffer
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

# REGISTER BEHIND THE PORT
set register [[[[$block findBTerm mv_ready] getNet] getFirstOutput] getInst]
while {[regexp {^(BUF|INV|HB)} [[$register getMaster] getName]]} {
    set register [[[[$register findITerm A] getNet] getFirstOutput] getInst]
}
set clock_pin [$register findITerm CLK]
if {$clock_pin eq "NULL"} {
    error "port clock move: [$register getName] behind mv_ready has no CLK pin"
}

# TAP OF ITS LEAF TREE
set net [$clock_pin getNet]
while {![string match clock_tap_* [$net getName]]} {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
        error "port clock move: no tap above [$register getName], stopped at [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
}

set leaf [[$clock_pin getNet] getName]
$clock_pin disconnect
$clock_pin connect $net
write_db $::env(FAULT_TARGET)
puts "port clock move: CLK of [$register getName] moved from $leaf to [$net getName]"
