# Router DRC check of the block in parts, against one whole-block check

unit::load_tool
set values [unit::need_small_block]
set folder [unit::fresh drc_parts]

# Markers of a report as a sorted set of {type box layer sources}
proc marker_set {path} {
    lsort -unique [rl::eco::markers $path]
}

# Differences between two reports, as the markers only one of them holds
proc marker_differences {whole parts} {
    set a [marker_set $whole]
    set b [marker_set $parts]
    set differences {}
    foreach marker $a {
        if {$marker ni $b} {
            lappend differences [list whole $marker]
        }
    }
    foreach marker $b {
        if {$marker ni $a} {
            lappend differences [list parts $marker]
        }
    }
    return $differences
}

# Parts of 7 gcells, so that the small block splits into many, then the whole block at once
set script [list read_db [dict get $values odb]]\n[list set folder $folder]\n
append script {
    set rl::eco::drc_part_gcells 7
    set parts [llength [rl::eco::drc_parts]]
    rl::eco::check_drc [file join $folder parts.rpt]
    set category [[[ord::get_db] getChip] findMarkerCategory recover_leakage]
    $category writeTR [file join $folder parts_category.rpt]
    set source [$category getSource]
    drt::check_drc -output_file [file join $folder whole.rpt] -marker_name recover_leakage
    [[[ord::get_db] getChip] findMarkerCategory recover_leakage] writeTR [file join $folder whole_category.rpt]
    set handle [open [file join $folder result.tcl] w]
    puts $handle [list set parts $parts]
    puts $handle [list set source $source]
    close $handle
}
set run [unit::openroad drc_parts $script]
unit::spit [file join $folder run.log] [dict get $run output]
set parts 0
set source ""
catch {source [file join $folder result.tcl]}

test drc-parts-ran {the small block is checked in more than one part} -body {
    list [dict get $run status] [expr {$parts > 4}] [file exists [file join $folder parts.rpt]]
} -result {0 1 1}

test drc-parts-same-markers {the parts find exactly the markers of one whole-block check} -body {
    set whole [marker_set [file join $folder whole.rpt]]
    list [expr {[llength $whole] > 0}] [marker_differences [file join $folder whole.rpt] [file join $folder parts.rpt]]
} -result {1 {}}

test drc-parts-same-category {the block's marker category holds what a whole-block check leaves} -body {
    list $source [marker_differences [file join $folder whole_category.rpt] [file join $folder parts_category.rpt]]
} -result {DRT {}}

test drc-parts-checker-fails {the comparison finds a marker dropped and a marker added} -body {
    set text [unit::slurp [file join $folder whole.rpt]]
    set entries [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*bbox[^\n]*} $text]
    set dropped [unit::spit [file join $folder dropped.rpt] [join [lrange $entries 1 end] \n]\n]
    set added [unit::spit [file join $folder added.rpt] \
        "$text\nviolation type: Metal Spacing\n\tsrcs: net:made_up\n\tbbox = ( 1.0000, 1.0000 ) - ( 1.0080, 1.0180 ) on Layer M2\n"]
    list [llength [marker_differences [file join $folder whole.rpt] $dropped]] \
        [marker_differences [file join $folder whole.rpt] $added]
} -result {1 {{parts {{Metal Spacing} 1.0000 1.0000 1.0080 1.0180 M2 made_up}}}}
