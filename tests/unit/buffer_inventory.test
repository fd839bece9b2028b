# The flow's buffer inventory on the small block and the tool's result on it

set run [unit::shared_run]
set out [dict get $run out]
set odb [file join $unit::start 6_final.odb]
set script [file join $unit::root scripts flow buffer_inventory.tcl]
set scratch [unit::fresh buffer_inventory]

# The script in a fresh process; returns its exit code, output and table rows
proc inventory {name args} {
    global odb script scratch
    set table [file join $scratch $name.tsv]
    file delete $table
    set result [unit::run env START_ODB=$odb OUT=$table {*}$args openroad -no_splash -no_init -exit $script]
    set rows {}
    if {[file exists $table]} {
        foreach line [split [string trim [unit::slurp $table]] \n] {
            if {[string match #* $line]} continue
            lassign [split $line \t] table_name kind item count
            dict set rows "$table_name $kind $item" $count
        }
    }
    return [list [dict get $result status] [dict get $result output] $rows]
}

proc row {rows key} {
    expr {[dict exists $rows $key] ? [dict get $rows $key] : 0}
}

# Buffer instances by name, from the netlists themselves
proc netlist_instances {path} {
    set found {}
    foreach {whole master name} [regexp -all -inline -line {^\s*(\S+)\s+(\S+)\s*\(} [unit::slurp $path]] {
        dict set found [string map {\\ {}} $name] $master
    }
    return $found
}

lassign [inventory full RESULT_ODB=[file join $out final.odb] CANDIDATES=[file join $out candidates.tsv]] status output rows
set start_cells [netlist_instances [file join $unit::start 6_final.v]]
set final_cells [netlist_instances [file join $out final.v]]

test buffer-inventory-hold {every hold-named buffer of the start is a hold cell, and the removed ones are gone from the result} -body {
    set hold 0
    set gone 0
    dict for {name master} $start_cells {
        if {[regexp {^hold[0-9]+$} $name] && [regexp {^(BUF|HB)} $master]} {
            incr hold
            incr gone [expr {![dict exists $final_cells $name]}]
        }
    }
    list $status [expr {$hold > 0}] [expr {[row $rows "kind hold total"] == $hold}] [expr {[row $rows "outcome hold removed"] == $gone}]
} -result {0 1 1 1}

test buffer-inventory-outcomes {each kind's outcomes add up to its count, and its kept ones' reasons to the kept} -body {
    set wrong {}
    foreach kind {hold clock other} {
        set total [row $rows "kind $kind total"]
        set outcomes 0
        foreach outcome {removed downsized vt_swap kept} {
            incr outcomes [row $rows "outcome $kind $outcome"]
        }
        set reasons 0
        dict for {key count} $rows {
            if {[string match "kept_reason $kind *" $key]} {
                incr reasons $count
            }
        }
        if {$outcomes != $total || $reasons != [row $rows "outcome $kind kept"]} {
            lappend wrong "$kind $total $outcomes $reasons"
        }
    }
    set wrong
} -result {}

test buffer-inventory-missing-file {a missing power table stops the script} -body {
    lassign [inventory missing LEAKAGE=[file join $scratch none.tsv]] status output rows
    list $status [string match "*LEAKAGE:*none.tsv cannot be read*" $output] [dict size $rows]
} -result {2 1 0}

test buffer-inventory-unparsed {a candidate table with a cut line stops the script} -body {
    set lines [split [string trim [unit::slurp [file join $out candidates.tsv]]] \n]
    set broken [file join $scratch candidates.tsv]
    unit::spit $broken [join [linsert $lines 3 "hold1\tBUFx2_ASAP7_75t_L\tremove"] \n]\n
    lassign [inventory unparsed RESULT_ODB=[file join $out final.odb] CANDIDATES=$broken] status output rows
    list $status [string match "*candidates.tsv line 4: unparsed line*" $output] [dict size $rows]
} -result {2 1 0}
