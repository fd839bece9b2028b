# Bad input found when the views are built

set values [unit::need_small_block]

test bad-sdc-fails {an SDC that fails to read stops the run} -body {
    set broken $values
    dict set broken modes func sdc [list [file join $unit::cases bad unreadable.sdc]]
    unit::bad_verdict [unit::bad_run sdc $broken -threads 2] {SDC.*unreadable\.sdc|unreadable\.sdc.*SDC}
} -result ok

# The flow's own SPEF with the parasitics of every tenth net left out
test bad-spef-unannotated {a SPEF that leaves loaded nets unannotated stops the run} -body {
    set folder [unit::fresh bad/spef_file]
    set full [file join $unit::start 6_final.spef]
    set kept {}
    set number 0
    set skipping 0
    foreach line [split [unit::slurp $full] \n] {
        if {[string match {\*D_NET *} $line]} {
            set skipping [expr {[incr number] % 10 == 0}]
        }
        if {!$skipping} {
            lappend kept $line
        }
        if {[string match {\*END*} $line]} {
            set skipping 0
        }
    }
    if {$number < 100} {
        error "the small block's SPEF has only $number nets"
    }
    set partial [unit::spit [file join $folder partial.spef] [join $kept \n]]
    set broken $values
    dict set broken spef [list slow $partial fast $partial]
    unit::bad_verdict [unit::bad_run spef $broken -threads 2] {unannotated}
} -result ok
