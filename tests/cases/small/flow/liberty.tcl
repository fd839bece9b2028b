# The small block's AO and OA Liberty, cut down to the families that its netlist instantiates
# NETLIST=... OUT=... openroad -no_splash -no_init -exit tests/cases/small/flow/liberty.tcl
#
# The tool reads every Liberty file of its configuration in each step, and the kit's AO and OA
# files (about 22 MB each) took most of that time on the small block. A family is the tool's own
# (rl::families::liberty_signature on the typical corner), so every cell that the tool could pick
# for an instance of the block is kept, in every corner and Vt.

set root [file dirname [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]]]
source [file join $root tool lib all.tcl]
suppress_message STA 1212

set lib_dir [file join $env(FLOW_HOME) platforms asap7 lib NLDM]
set netlist $env(NETLIST)
set out $env(OUT)
set cut_groups {AO OA}
set vts {LVT RVT}

proc kit_file {group vt corner} {
    set found [glob -nocomplain -directory $::lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
    if {[llength $found] != 1} {
        error "liberty: [llength $found] kit files for $group $vt $corner"
    }
    return [lindex $found 0]
}

# Signatures at the typical corner
foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt $vts {
        read_liberty [kit_file $group $vt TT]
    }
}
set cut_cells {}
foreach group $cut_groups {
    foreach vt $vts {
        set text [rl::leakage::read_text [kit_file $group $vt TT]]
        foreach {whole name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
            dict set cut_cells $name [list $group $vt]
        }
    }
}

proc key_of {name} {
    set cell [sta::find_liberty_cell $name]
    if {$cell eq "NULL" || $cell eq ""} {
        error "liberty: no typical Liberty for $name"
    }
    return [dict get [rl::families::liberty_signature $cell] key]
}

# Families of the block's instances
set handle [open $netlist r]
set masters [lsort -unique [regexp -all -inline {\m[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\M} [read $handle]]]
close $handle
if {$masters eq {}} {
    error "liberty: no standard cell in $netlist"
}
set used_keys {}
foreach master $masters {
    dict set used_keys [key_of $master] 1
}
set kept {}
foreach name [dict keys $cut_cells] {
    if {[dict exists $used_keys [key_of $name]]} {
        dict set kept $name 1
    }
}
puts "liberty: the block uses [llength $masters] masters, and [dict size $kept] of [dict size $cut_cells] AO and OA cells share their families"

# Library header, kept cells and the closing brace. Cells run from one cell statement to the
# next, and the last one to the library's closing brace.
file mkdir $out
foreach group $cut_groups {
    foreach vt $vts {
        foreach corner {SS FF TT} {
            set path [kit_file $group $vt $corner]
            set text [rl::leakage::read_text $path]
            set starts [lmap match [regexp -all -indices -inline -line {^\s*cell\s*\(} $text] {lindex $match 0}]
            set names [lmap {whole name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {set name}]
            set close [string last "\}" $text]
            if {![llength $starts] || [llength $starts] != [llength $names] || $close < [lindex $starts end]} {
                error "liberty: cannot split $path into cells"
            }
            set cut [string range $text 0 [lindex $starts 0]-1]
            set written {}
            foreach start $starts end [concat [lrange $starts 1 end] $close] name $names {
                if {[dict exists $kept $name]} {
                    append cut [string range $text $start $end-1]
                    lappend written $name
                }
            }
            append cut "\}\n"
            set wanted [lsort [lmap name [dict keys $kept] {
                if {[dict get $cut_cells $name] ne [list $group $vt]} continue
                set name
            }]]
            if {[lsort $written] ne $wanted} {
                error "liberty: $path holds {[lsort $written]} of the kept cells, the typical corner {$wanted}"
            }
            set target [file join $out [regsub {\.gz$} [file tail $path] ""]]
            set handle [open $target w]
            puts -nonewline $handle $cut
            close $handle
        }
    }
}
