# ECO route on the small block: only the batch's own nets may be rerouted

set values [unit::need_small_block]
set folder [unit::fresh eco]

# Three buffer removals and three downsizes, first in name order, off clock and port nets
set pick {
    proc plain {name} {
        string map {\\ {}} $name
    }
    proc eligible {inst} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
                return 0
            }
        }
        return 1
    }
    set removals {}
    set downsizes {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
        set master [[$inst getMaster] getName]
        if {![eligible $inst]} continue
        if {[regexp {^BUFx2_ASAP7_75t_(.)$} $master] && [llength $removals] < 3} {
            lassign [rl::eco::buffer_terms $inst] input output
            lappend removals [list remove_buffer [plain [$inst getName]] $master [plain [[$input getNet] getName]] \
                [plain [[$output getNet] getName]]]
        } elseif {[regexp {^(INV|BUF)x([0-9]+)_ASAP7_75t_(.)$} $master -> kind size vt] && $size >= 3 \
                  && [llength $downsizes] < 3} {
            set target ${kind}x[expr {$size - 1}]_ASAP7_75t_$vt
            if {[[ord::get_db] findMaster $target] ne "NULL"} {
                lappend downsizes [list replace_master [plain [$inst getName]] $master $target]
            }
        }
    }
    set moves [concat $removals $downsizes]
}

# Route a batch and write the destroyed and changed nets
proc route {name odb moves_script} {
    variable folder
    set out [file join $folder $name]
    file mkdir $out
    set script [list read_db $odb]\n$moves_script\n
    append script [list set out $out] \n {
        set result [rl::eco::legalize_and_route $moves $out]
        set handle [open [file join $out result.tcl] w]
        puts $handle [list set ok [dict get $result ok]]
        puts $handle [list set moves [llength $moves]]
        puts $handle [list set destroyed [lmap net [dict get $result destroyed_nets] {string map {\\ {}} $net}]]
        puts $handle [list set changed [lmap entry [dict get $result changed_nets] {string map {\\ {}} [lindex $entry 0]}]]
        close $handle
    }
    set run [unit::openroad eco.$name $script]
    unit::spit [file join $out route.log] [dict get $run output]
    set path [file join $out result.tcl]
    if {![file exists $path]} {
        error "the $name route wrote no result:\n[string range [dict get $run output] end-2000 end]"
    }
    set reader [interp create -safe]
    $reader eval [unit::slurp $path]
    set found {}
    foreach key {ok moves destroyed changed} {
        dict set found $key [$reader eval [list set $key]]
    }
    interp delete $reader
    return $found
}

set batch [route batch [dict get $values odb] $pick]
set empty [route empty [dict get $values odb] {set moves {}}]

test eco-batch-routed {the batch of six moves is routed} -body {
    list [dict get $batch ok] [dict get $batch moves]
} -result {1 6}

test eco-only-destroyed-nets {every net whose wires changed is a destroyed net} -body {
    lmap net [dict get $batch changed] {
        expr {$net in [dict get $batch destroyed] ? [continue] : $net}
    }
} -result {}

test eco-destroyed-nets-routed {the destroyed nets that remain are routed again} -body {
    expr {[llength [dict get $batch changed]] > 0}
} -result 1

test eco-empty-batch {a route with no move changes no net} -body {
    list [dict get $empty ok] [dict get $empty changed]
} -result {1 {}}
