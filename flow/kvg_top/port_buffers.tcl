# The buffers on the engine's port nets

# Names of the buffers that a port's net reaches, less those named in skip (the clock trees' own)
proc port_buffer_names {{skip {}}} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && [$inst getName] ni $skip} {
                lappend names [$inst getName]
            }
        }
    }
    return [lsort -unique $names]
}
