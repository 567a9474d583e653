# deliberate test bug: swaps the buffers that feed only pix_clk_out[1] in a copy of the routed top for hold buffers, which delay its edge well past the mv port registers
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set port {pix_clk_out[1]}
set slow [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
if {$slow eq "NULL"} {
    error "forwarded clock slow: no hold buffer HB1xp67_ASAP7_75t_R in the database"
}

# BUFFERS OF THE PORT'S OWN BRANCH
# The walk stops at the first net that also feeds something else, so that no register's clock moves.
set net [[$block findBTerm $port] getNet]
set branch {}
while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 1} break
    lappend branch [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
}
if {![llength $branch]} {
    error "forwarded clock slow: no buffer feeds $port alone"
}

# The wires stay as they are, so the routed top's parasitics still describe every net.
foreach buffer $branch {
    set was [[$buffer getMaster] getName]
    if {![$buffer swapMaster $slow]} {
        error "forwarded clock slow: [$buffer getName] ($was) does not take [$slow getName]"
    }
    puts "forwarded clock slow: $port behind [$buffer getName], $was now [$slow getName]"
}
write_db $::env(FAULT_TARGET)
