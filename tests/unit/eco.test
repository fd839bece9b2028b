# ECO route on the small block: only the batch's own nets may be rerouted

unit::load_tool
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
        set reference [file join $out reference.rpt]
        rl::eco::check_drc $reference
        set result [rl::eco::legalize_and_route $moves $out $reference]
        set handle [open [file join $out result.tcl] w]
        puts $handle [list set ok [dict get $result ok]]
        puts $handle [list set moves [llength $moves]]
        puts $handle [list set destroyed [lmap net [dict get $result destroyed_nets] {string map {\\ {}} $net}]]
        puts $handle [list set changed [lmap entry [dict get $result changed_nets] {string map {\\ {}} [lindex $entry 0]}]]
        puts $handle [list set runs [dict get $result runs]]
        puts $handle [list set repair [dict get $result repair_nets]]
        puts $handle [list set new_markers [llength [rl::eco::new_markers [dict get $result drc_report] $reference]]]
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
    foreach key {ok moves destroyed changed runs repair new_markers} {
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

# Pin access and the passes of the router's first run, passes 0 to 2 at most
test eco-pass-times {the route records pin access and the seconds of each pass} -body {
    set run [lindex [dict get $batch runs] 0]
    set passes [dict get $run passes]
    list [string is integer -strict [dict get $run pin_access]] [expr {[llength $passes] > 0}] \
        [lsort -unique [lmap pass $passes {expr {[lindex $pass 0] <= 2 && [string is integer -strict [lindex $pass 1]]}}]]
} -result {1 1 1}

# A repair runs only for new markers on the batch's own nets, and what is left is recorded
test eco-repair-named-nets {nets repaired are destroyed nets, and the marker count against the reference is recorded} -body {
    set stray [lmap net [dict get $batch repair] {expr {$net in [dict get $batch destroyed] ? [continue] : $net}}]
    list $stray [string is integer -strict [dict get $batch new_markers]] [dict get $empty repair]
} -result {{} 1 {}}

# The route step's records, from the tool's own run on the small block
set shared [unit::shared_run]
set round_folders [glob -nocomplain -directory [dict get $shared work] round*]

test eco-record-keys {the route step records every per-round key and writes the net lists} -body {
    if {[llength $round_folders] == 0} {
        error "the shared run left no round folder"
    }
    set folder [lindex [lsort $round_folders] 0]
    set record [rl::eco::read_record $folder]
    set missing {}
    foreach key {moves destroyed_nets retry_nets changed_nets changed_nets_not_destroyed pin_access_seconds
                 router_passes detailed_route_seconds route_seconds router_drc router_drc_kept new_markers
                 repair_nets} {
        if {![dict exists $record $key]} {
            lappend missing $key
        }
    }
    foreach name {changed_nets.txt changed_nets.tsv destroyed_nets.txt retry_nets.txt} {
        if {![file exists [file join $folder $name]]} {
            lappend missing $name
        }
    }
    list $missing [dict get $record changed_nets_not_destroyed]
} -result {{} 0}
