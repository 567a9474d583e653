proc single_buffer_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
        return [lindex $loads 0]
    }
    return {}
}

proc remove_reset_chains {} {
    set block [ord::get_db_block]
    foreach port {pix_rst_n presetn ref_rst_n} {
        set port_buffer [single_buffer_load [[$block findBTerm $port] getNet]]
        if {$port_buffer eq ""} {
            error "reset input $port has no port buffer"
        }
        set chain {}
        set net [[$port_buffer findITerm Y] getNet]
        while {[set buffer [single_buffer_load $net]] ne ""} {
            lappend chain [$buffer getName]
            set net [[$buffer findITerm Y] getNet]
        }
        if {[llength $chain]} {
            remove_buffers {*}$chain
        }
        puts "reset input $port: [llength $chain] buffers removed"
    }
}
