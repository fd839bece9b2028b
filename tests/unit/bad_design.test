# Bad input found once the design is loaded

set values [unit::need_small_block]

# The netlist of an earlier edit: one register's master differs
test bad-netlist-differs {a netlist that differs from the database stops the run} -body {
    set folder [unit::fresh bad/netlist_file]
    set text [unit::slurp [dict get $values verilog]]
    set at [string first DFFASRHQNx1_ASAP7_75t_L $text]
    if {$at < 0} {
        error "the small block's netlist has no DFFASRHQNx1_ASAP7_75t_L"
    }
    set text [string replace $text $at [expr {$at + 22}] DFFASRHQNx1_ASAP7_75t_R]
    set broken $values
    dict set broken verilog [unit::spit [file join $folder 6_final.v] $text]
    unit::bad_verdict [unit::bad_run netlist $broken -threads 2] {netlist.*differs|differs.*netlist}
} -result ok

# A signal cell without a view at the fast corner
test bad-liberty-missing {a flip-flop without fast Liberty stops the run} -body {
    set broken $values
    set liberty [lsearch -all -inline -not -glob [dict get $values corners fast liberty] *SEQ_LVT_FF*]
    dict set broken corners fast liberty $liberty
    unit::bad_verdict [unit::bad_run liberty $broken -threads 2] {no Liberty.*fast|fast.*no Liberty}
} -result ok

# A netlist written with its taps, fill and decap matches the database
# instance for instance, so it is no bad input
test bad-netlist-with-physical-cells {a netlist that lists the physical cells too is accepted} -body {
    set folder [unit::fresh bad/netlist_physical]
    read_db [dict get $values odb]
    set netlist [file join $folder full.v]
    write_verilog $netlist
    set physical [regexp -all {\m(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s} [unit::slurp $netlist]]
    set config [dict get $values]
    dict set config verilog $netlist
    unit::load_tool
    rl::config::read [unit::write_config [file join $folder block.cfg] $config]
    set code [catch {rl::load::check_netlist $netlist} message]
    list [expr {$physical > 100}] $code $message
} -result {1 0 {}}
