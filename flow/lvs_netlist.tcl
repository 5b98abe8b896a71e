# LVS netlist of a level's final database: every cell with its supply pins, decaps included, fill and taps left
# out since they hold no devices

read_db $::env(LVS_DB)

set empty_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            lappend empty_cells [$master getName]
        }
    }
}
write_verilog -include_pwr_gnd -remove_cells $empty_cells $::env(LVS_NETLIST)
