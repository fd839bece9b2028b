# Cell families, Vt variants and drive strengths from Liberty and LEF

namespace eval rl::families {
    variable table {}
    variable by_family {}
    variable by_group {}
    variable trees {}
}

# Boolean expressions of Liberty

proc rl::families::tokenize {text} {
    set tokens {}
    set length [string length $text]
    set i 0
    while {$i < $length} {
        set char [string index $text $i]
        if {[string is space $char]} {
            incr i
        } elseif {[string first $char "!'*&+|^()"] >= 0} {
            lappend tokens $char
            incr i
        } elseif {[regexp {\A[A-Za-z0-9_\[\]\.]+} [string range $text $i end] word]} {
            lappend tokens $word
            incr i [string length $word]
        } else {
            rl::input_error "cannot read the Liberty expression \"$text\""
        }
    }
    return $tokens
}

# Precedence as in OpenSTA, with or binding loosest and not tightest
proc rl::families::parse_expression {text} {
    variable tokens [tokenize $text]
    variable position 0
    set tree [parse_or]
    if {$position != [llength $tokens]} {
        rl::input_error "cannot read the Liberty expression \"$text\""
    }
    return $tree
}

proc rl::families::peek {} {
    variable tokens
    variable position
    return [lindex $tokens $position]
}

proc rl::families::parse_or {} {
    variable position
    set tree [parse_and]
    while {[peek] in {+ |}} {
        incr position
        set tree [list or $tree [parse_and]]
    }
    return $tree
}

proc rl::families::parse_and {} {
    variable position
    set tree [parse_xor]
    while 1 {
        set next [peek]
        if {$next in {* &}} {
            incr position
            set tree [list and $tree [parse_xor]]
        } elseif {$next ne "" && $next ni {+ | ^ ) '}} {
            # Juxtaposition is an AND in Liberty
            set tree [list and $tree [parse_xor]]
        } else {
            return $tree
        }
    }
}

proc rl::families::parse_xor {} {
    variable position
    set tree [parse_not]
    while {[peek] eq "^"} {
        incr position
        set tree [list xor $tree [parse_not]]
    }
    return $tree
}

proc rl::families::parse_not {} {
    variable tokens
    variable position
    set token [peek]
    if {$token eq "!"} {
        incr position
        set tree [list not [parse_not]]
    } elseif {$token eq "("} {
        incr position
        set tree [parse_or]
        if {[peek] ne ")"} {
            rl::input_error "unbalanced Liberty expression \"[join $tokens {}]\""
        }
        incr position
    } elseif {$token in {0 1}} {
        incr position
        set tree [list const $token]
    } elseif {$token ne "" && [string first $token "!'*&+|^()"] < 0} {
        incr position
        set tree [list var $token]
    } else {
        rl::input_error "cannot read the Liberty expression \"[join $tokens {}]\""
    }
    while {[peek] eq "'"} {
        incr position
        set tree [list not $tree]
    }
    return $tree
}

proc rl::families::variables {tree} {
    switch -- [lindex $tree 0] {
        var { return [list [lindex $tree 1]] }
        const { return {} }
        not { return [variables [lindex $tree 1]] }
        default { return [lsort -unique [concat [variables [lindex $tree 1]] [variables [lindex $tree 2]]]] }
    }
}

proc rl::families::evaluate {tree values} {
    switch -- [lindex $tree 0] {
        var { return [dict get $values [lindex $tree 1]] }
        const { return [lindex $tree 1] }
        not { return [expr {![evaluate [lindex $tree 1] $values]}] }
        and { return [expr {[evaluate [lindex $tree 1] $values] && [evaluate [lindex $tree 2] $values]}] }
        or { return [expr {[evaluate [lindex $tree 1] $values] || [evaluate [lindex $tree 2] $values]}] }
        xor { return [expr {[evaluate [lindex $tree 1] $values] != [evaluate [lindex $tree 2] $values]}] }
    }
}

# Probability that an expression is true, its variables independent with the
# given duties, in the way OpenSTA's power report evaluates a when condition
proc rl::families::duty {tree duties} {
    switch -- [lindex $tree 0] {
        var {
            if {[dict exists $duties [lindex $tree 1]]} {
                return [dict get $duties [lindex $tree 1]]
            }
            return 0.5
        }
        const { return [expr {double([lindex $tree 1])}] }
        not { return [expr {1.0 - [duty [lindex $tree 1] $duties]}] }
        and { return [expr {[duty [lindex $tree 1] $duties] * [duty [lindex $tree 2] $duties]}] }
        or {
            set a [duty [lindex $tree 1] $duties]
            set b [duty [lindex $tree 2] $duties]
            return [expr {$a + $b - $a * $b}]
        }
        xor {
            set a [duty [lindex $tree 1] $duties]
            set b [duty [lindex $tree 2] $duties]
            return [expr {$a * (1.0 - $b) + $b * (1.0 - $a)}]
        }
    }
}

# Exact for any expression: the recursion where each variable occurs once,
# else a sum over the states of its variables
proc rl::families::probability {text duties} {
    set tree [parsed $text]
    set names [variables $tree]
    if {[llength [leaves $tree]] == [llength $names]} {
        return [duty $tree $duties]
    }
    set total 0.0
    set count [llength $names]
    for {set row 0} {$row < (1 << $count)} {incr row} {
        set values {}
        set weight 1.0
        for {set i 0} {$i < $count} {incr i} {
            set name [lindex $names $i]
            set bit [expr {($row >> $i) & 1}]
            dict set values $name $bit
            set p [expr {[dict exists $duties $name] ? [dict get $duties $name] : 0.5}]
            set weight [expr {$weight * ($bit ? $p : 1.0 - $p)}]
        }
        if {[evaluate $tree $values]} {
            set total [expr {$total + $weight}]
        }
    }
    return $total
}

proc rl::families::leaves {tree} {
    switch -- [lindex $tree 0] {
        var { return [list [lindex $tree 1]] }
        const { return {} }
        not { return [leaves [lindex $tree 1]] }
        default { return [concat [leaves [lindex $tree 1]] [leaves [lindex $tree 2]]] }
    }
}

proc rl::families::parsed {text} {
    variable trees
    if {![dict exists $trees $text]} {
        dict set trees $text [parse_expression $text]
    }
    return [dict get $trees $text]
}

proc rl::families::truth_table {text inputs} {
    set tree [parse_expression $text]
    foreach name [variables $tree] {
        if {$name ni $inputs} {
            return "expr:[join [tokenize $text] {}]"
        }
    }
    set bits {}
    set count [llength $inputs]
    for {set row 0} {$row < (1 << $count)} {incr row} {
        set values {}
        for {set i 0} {$i < $count} {incr i} {
            dict set values [lindex $inputs $i] [expr {($row >> $i) & 1}]
        }
        append bits [evaluate $tree $values]
    }
    return $bits
}

# Typical leakage from Liberty text

proc rl::families::read_text {file} {
    if {![file readable $file]} {
        rl::input_error "cannot read the Liberty file $file"
    }
    set channel [open $file rb]
    set data [::read $channel]
    close $channel
    if {[string range $data 0 1] eq "\x1f\x8b"} {
        set data [zlib gunzip $data]
    }
    return [encoding convertfrom utf-8 $data]
}

proc rl::families::power_scale {unit file} {
    if {![regexp {^\s*([0-9.]+)\s*(pW|nW|uW|mW|W)\s*$} $unit -> number suffix]} {
        rl::input_error "unknown leakage_power_unit \"$unit\" in $file"
    }
    set to_nw [dict get {pW 1e-3 nW 1.0 uW 1e3 mW 1e6 W 1e9} $suffix]
    return [expr {$number * $to_nw}]
}

# Conditional groups are weighted by the duty of their when, and
# unconditional groups or cell_leakage_power count only without them, as in OpenSTA.
proc rl::families::cell_leakage {groups cell_value duties} {
    set conditional 0.0
    set found_conditional 0
    set unconditional 0.0
    set found_unconditional 0
    foreach group $groups {
        lassign $group value when
        if {$when ne ""} {
            set conditional [expr {$conditional + $value * [probability $when $duties]}]
            set found_conditional 1
        } else {
            set unconditional [expr {$unconditional + $value}]
            set found_unconditional 1
        }
    }
    if {$found_conditional} {
        return $conditional
    } elseif {$found_unconditional} {
        return $unconditional
    } elseif {$cell_value ne ""} {
        return $cell_value
    }
    return 0.0
}

proc rl::families::master_leakage {entry duties} {
    lassign $entry groups cell_value scale
    return [expr {[cell_leakage $groups $cell_value $duties] * $scale}]
}

# Leakage groups hold no nested groups, so each is found whole by one pattern
# and given to the last cell that starts before it.
proc rl::families::liberty_leakage {files} {
    set result {}
    foreach file $files {
        set text [regsub -all {/\*.*?\*/} [read_text $file] ""]
        set text [string map [list "\\\n" " "] $text]
        set scale 1e-3
        if {[regexp {leakage_power_unit\s*:\s*"?([^";]+)"?\s*;} $text -> unit]} {
            set scale [power_scale $unit $file]
        }
        set cells [regexp -all -indices -inline -line {^\s*cell\s*\(\s*"?([^")]+?)"?\s*\)\s*\{} $text]
        if {$cells eq {}} {
            rl::input_error "no cell in the Liberty file $file"
        }
        set starts {}
        set names {}
        foreach {match name} $cells {
            lappend starts [lindex $match 0]
            lappend names [string range $text {*}$name]
        }
        set groups [lrepeat [llength $names] {}]
        set cell_values [lrepeat [llength $names] ""]
        foreach {match content} [regexp -all -indices -inline {leakage_power\s*\(\s*\)\s*\{([^\{\}]*)\}} $text] {
            set index [owner $starts [lindex $match 0] $file]
            set content [string range $text {*}$content]
            if {![regexp {\mvalue\s*:\s*"?([-0-9.eE+]+)"?\s*;} $content -> value]} {
                rl::input_error "a leakage_power group without value in the cell [lindex $names $index] of $file"
            }
            set when ""
            regexp {\mwhen\s*:\s*"([^"]*)"} $content -> when
            lset groups $index [linsert [lindex $groups $index] end [list $value $when]]
        }
        foreach {match value} [regexp -all -indices -inline {\mcell_leakage_power\s*:\s*"?([-0-9.eE+]+)"?\s*;} $text] {
            lset cell_values [owner $starts [lindex $match 0] $file] [string range $text {*}$value]
        }
        foreach name $names cell_groups $groups cell_value $cell_values {
            dict set result $name [list $cell_groups $cell_value $scale]
        }
    }
    return $result
}

proc rl::families::owner {starts position file} {
    set low 0
    set high [expr {[llength $starts] - 1}]
    if {$position < [lindex $starts 0]} {
        rl::input_error "leakage outside any cell in the Liberty file $file"
    }
    while {$low < $high} {
        set middle [expr {($low + $high + 1) / 2}]
        if {[lindex $starts $middle] <= $position} {
            set low $middle
        } else {
            set high [expr {$middle - 1}]
        }
    }
    return $low
}

# Liberty signature of a cell

proc rl::families::liberty_signature {liberty_cell} {
    set inputs {}
    set outputs {}
    set pins {}
    set iterator [$liberty_cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set direction [sta::liberty_port_direction $port]
        if {$direction in {power ground internal}} {
            continue
        }
        lappend pins "[$port name]:$direction"
        if {$direction in {input bidirect}} {
            lappend inputs [$port name]
        }
        if {$direction in {output tristate bidirect}} {
            lappend outputs $port
        }
    }
    $iterator finish
    set inputs [lsort $inputs]

    # An output's duty is the share of input states that set it, every input at 0.5
    set functions {}
    set duties {}
    foreach port $outputs {
        set function [$port function]
        set enable [$port tristate_enable]
        set table ""
        set enable_table ""
        if {$function ne ""} {
            set table [truth_table $function $inputs]
            if {![string match expr:* $table]} {
                set ones [string length [string map {0 ""} $table]]
                dict set duties [$port name] [expr {double($ones) / [string length $table]}]
            }
        }
        if {$enable ne ""} {
            set enable_table [truth_table $enable $inputs]
        }
        lappend functions "[$port name]=$table/$enable_table"
    }

    # Sequential cells of equal pins differ only in their arcs (clock edge, latch level)
    set arcs {}
    set sequential 0
    foreach arc_set [$liberty_cell timing_arc_sets] {
        set role [$arc_set role]
        if {$role in {combinational {tristate enable} {tristate disable}}} {
            continue
        }
        if {$role in {{Reg Clk to Q} {Latch En to Q}}} {
            set sequential 1
        }
        set edges {}
        foreach arc [$arc_set timing_arcs] {
            lappend edges "[$arc from_edge_name]>[$arc to_edge_name]"
        }
        lappend arcs "[[$arc_set from] name]>[[$arc_set to] name]:$role:[join [lsort -unique $edges] ,]"
    }

    set buffer [expr {!$sequential && [llength $inputs] == 1 && [llength $outputs] == 1
                      && [llength $pins] == 2
                      && [lindex $functions 0] eq "[[lindex $outputs 0] name]=01/"}]
    return [list key [list [lsort $pins] [lsort $functions] [lsort -unique $arcs]] \
                buffer $buffer sequential $sequential duties $duties]
}

# LEF geometry of a master, implant layers apart. Polygons come decomposed
# into boxes, so the boxes alone describe every shape.

proc rl::families::box_text {box} {
    if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL" || $via eq ""} {
            set via [$box getBlockVia]
        }
        return "via [$via getName] [$box getViaXY]"
    }
    return "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc rl::families::geometry {master} {
    set site [$master getSite]
    set text [list [$master getType] [$master getWidth] [$master getHeight] [$master getOrigin] \
                  [expr {$site eq "NULL" || $site eq "" ? "-" : [$site getName]}] \
                  [$master getSymmetryX] [$master getSymmetryY] [$master getSymmetryR90]]
    set implants {}
    foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            set pin_shapes {}
            foreach box [$mpin getGeometry] {
                lappend pin_shapes [box_text $box]
            }
            lappend shapes [lsort $pin_shapes]
        }
        lappend text [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
    }
    set obstructions {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && $layer ne "" && [$layer getType] eq "IMPLANT"} {
            lappend implants [$layer getName]
            continue
        }
        lappend obstructions [box_text $box]
    }
    lappend text [lsort $obstructions]
    return [list shape $text implant [join [lsort -unique $implants] +]]
}

# Build the table from the loaded libraries and database

proc rl::families::typical_liberty {} {
    set corner [rl::config::typical_corner]
    if {$corner eq ""} {
        rl::input_error "no corner has the role typical"
    }
    return [rl::config::liberty $corner]
}

# Only the configuration's list counts. OpenROAD marks every Liberty cell
# whose LEF it has not read as dont_use, so Liberty's own flag cannot be trusted.
proc rl::families::is_dont_use {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# A routed database holds only the cell libraries that its flow read, so the
# configuration's other cell LEFs (the variants) are added as libraries.
proc rl::families::read_cell_lefs {lef_files} {
    set db [ord::get_db]
    set loaded {}
    foreach lib [$db getLibs] {
        dict set loaded [$lib getName] 1
    }
    set added {}
    foreach path [lrange $lef_files 1 end] {
        set name [file rootname [file tail $path]]
        if {[dict exists $loaded $name]} continue
        if {[catch {read_lef -library $path} message]} {
            rl::input_error "cannot read the cell LEF $path: $message"
        }
        dict set loaded $name 1
        lappend added $name
    }
    return $added
}

proc rl::families::build {args} {
    variable table
    variable by_family
    variable by_group

    set options [dict create -liberty "" -dont_use "" -out ""]
    foreach {option value} $args {
        if {![dict exists $options $option]} {
            rl::internal_error "rl::families::build has no option $option"
        }
        dict set options $option $value
    }
    set liberty [dict get $options -liberty]
    if {$liberty eq ""} {
        set liberty [typical_liberty]
    }
    set dont_use [dict get $options -dont_use]
    if {[dict get $options -liberty] eq ""} {
        set dont_use [rl::config::get dont_use]
        read_cell_lefs [rl::config::get lef_files]
    }
    set leakage [liberty_leakage $liberty]
    set db [ord::get_db]
    set dbu [[$db getTech] getDbUnitsPerMicron]

    # One entry per standard cell with Liberty and typical leakage
    set rows {}
    set signatures {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[$master isBlock] || [$master isPad] || [dict exists $rows $name]} {
                continue
            }
            set liberty_cell [sta::find_liberty_cell $name]
            if {$liberty_cell eq "NULL" || $liberty_cell eq "" || ![dict exists $leakage $name]} {
                continue
            }
            set signature [liberty_signature $liberty_cell]
            set geometry [geometry $master]
            dict set rows $name [dict create \
                master $name \
                key [dict get $signature key] \
                shape [dict get $geometry shape] \
                implant [dict get $geometry implant] \
                leakage_nw [master_leakage [dict get $leakage $name] [dict get $signature duties]] \
                area_um2 [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}] \
                dont_use [is_dont_use $name $dont_use] \
                buffer [dict get $signature buffer] \
                sequential [dict get $signature sequential]]
        }
    }

    # Families by Liberty signature, Vt groups by geometry within a family
    set family_members {}
    dict for {name row} $rows {
        dict lappend family_members [dict get $row key] $name
    }
    set ordered {}
    dict for {key members} $family_members {
        lappend ordered [lsort $members]
    }
    set table {}
    set by_family {}
    set by_group {}
    set family_id 0
    set group_id 0
    foreach members [lsort -index 0 $ordered] {
        incr family_id
        set groups {}
        foreach name $members {
            dict lappend groups [dict get $rows $name shape] $name
        }
        set group_list {}
        dict for {shape names} $groups {
            lappend group_list [lsort $names]
        }
        foreach names [lsort -index 0 $group_list] {
            incr group_id
            foreach name $names {
                set row [dict get $rows $name]
                dict unset row key
                dict unset row shape
                dict set row family $family_id
                dict set row vt_group $group_id
                dict set table $name $row
                dict lappend by_group $group_id $name
            }
            dict lappend by_family $family_id {*}$names
        }

        # Drive rank by area, then leakage, within each implant of the family
        set implants {}
        foreach name $members {
            dict lappend implants [dict get $table $name implant] $name
        }
        dict for {implant names} $implants {
            set items [lmap name [lsort $names] {
                list $name [dict get $table $name area_um2] [dict get $table $name leakage_nw]
            }]
            set order [lsort -real -index 1 [lsort -real -index 2 $items]]
            set rank 0
            foreach item $order {
                dict set table [lindex $item 0] drive_rank [incr rank]
            }
        }
    }

    if {[dict get $options -out] ne ""} {
        write [dict get $options -out]
    }
    return [dict size $table]
}

# families.tsv

proc rl::families::write {file} {
    variable table
    set channel [open $file w]
    puts $channel [join {master family vt_group drive_rank leakage_nw area_um2 implant dont_use buffer} "\t"]
    set names [lsort -command [namespace code compare_rows] [dict keys $table]]
    foreach name $names {
        set row [dict get $table $name]
        puts $channel [join [list $name [dict get $row family] [dict get $row vt_group] \
            [dict get $row drive_rank] [format %.4f [dict get $row leakage_nw]] \
            [format %.4f [dict get $row area_um2]] \
            [expr {[dict get $row implant] eq "" ? "-" : [dict get $row implant]}] \
            [dict get $row dont_use] [dict get $row buffer]] "\t"]
    }
    close $channel
}

proc rl::families::compare_rows {a b} {
    variable table
    foreach column {family vt_group} {
        set difference [expr {[dict get $table $a $column] - [dict get $table $b $column]}]
        if {$difference != 0} {
            return $difference
        }
    }
    set difference [expr {[dict get $table $a leakage_nw] - [dict get $table $b leakage_nw]}]
    if {$difference != 0} {
        return [expr {$difference < 0 ? -1 : 1}]
    }
    return [string compare $a $b]
}

proc rl::families::read {file} {
    variable table
    variable by_family
    variable by_group
    set columns {master family vt_group drive_rank leakage_nw area_um2 implant dont_use buffer}
    if {![file readable $file]} {
        rl::input_error "cannot read $file"
    }
    set channel [open $file r]
    set lines [split [string trimright [::read $channel] "\n"] "\n"]
    close $channel
    if {[lindex $lines 0] ne [join $columns "\t"]} {
        rl::input_error "$file does not start with the families header"
    }
    set table {}
    set by_family {}
    set by_group {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line "\t"]
        if {[llength $fields] != [llength $columns]
            || ![string is integer -strict [lindex $fields 1]]
            || ![string is integer -strict [lindex $fields 2]]
            || ![string is integer -strict [lindex $fields 3]]
            || ![string is double -strict [lindex $fields 4]]
            || ![string is double -strict [lindex $fields 5]]
            || [lindex $fields 7] ni {0 1} || [lindex $fields 8] ni {0 1}} {
            rl::input_error "$file line $number cannot be read: $line"
        }
        set row {}
        foreach column $columns value $fields {
            dict set row $column $value
        }
        if {[dict get $row implant] eq "-"} {
            dict set row implant ""
        }
        set name [dict get $row master]
        dict set table $name $row
        dict lappend by_family [dict get $row family] $name
        dict lappend by_group [dict get $row vt_group] $name
    }
    require_masters
    return [dict size $table]
}

# Every master of the table must exist in the loaded database before a move
# can name it, so the configuration's cell LEFs are added where they are missing.
proc rl::families::require_masters {} {
    variable table
    set db [ord::get_db]
    if {[ord::get_db_block] eq "NULL"} {
        return
    }
    set missing [lmap name [dict keys $table] {
        if {[$db findMaster $name] ne "NULL"} continue
        set name
    }]
    if {![llength $missing]} {
        return
    }
    read_cell_lefs [rl::config::get lef_files]
    foreach name $missing {
        if {[$db findMaster $name] eq "NULL"} {
            rl::input_error "the cell family table names $name, which no LEF of the configuration holds"
        }
    }
}

# Queries

proc rl::families::require_table {} {
    variable table
    if {[dict size $table] == 0} {
        rl::internal_error "cell families are not built"
    }
}

proc rl::families::vt_variants {master} {
    variable table
    variable by_group
    require_table
    if {![dict exists $table $master]} {
        return {}
    }
    set own [dict get $table $master leakage_nw]
    set variants {}
    foreach name [dict get $by_group [dict get $table $master vt_group]] {
        set row [dict get $table $name]
        if {$name ne $master && ![dict get $row dont_use] && [dict get $row leakage_nw] < $own} {
            lappend variants [list $name [dict get $row leakage_nw]]
        }
    }
    return [lmap item [lsort -real -index 1 $variants] {lindex $item 0}]
}

# A smaller drive never grows the area and always leaks less, so equal-area
# pairs such as INVx1 and INVxp33 count. Footprint twins are left to vt_variants.
proc rl::families::smaller_drives {master} {
    variable table
    variable by_family
    require_table
    if {![dict exists $table $master]} {
        return {}
    }
    set own [dict get $table $master]
    set drives {}
    foreach name [dict get $by_family [dict get $own family]] {
        set row [dict get $table $name]
        if {![dict get $row dont_use]
            && [dict get $row vt_group] != [dict get $own vt_group]
            && [dict get $row implant] eq [dict get $own implant]
            && [dict get $row area_um2] <= [dict get $own area_um2] + 1e-9
            && [dict get $row leakage_nw] < [dict get $own leakage_nw]} {
            lappend drives [list $name [dict get $row drive_rank]]
        }
    }
    return [lmap item [lsort -integer -index 1 $drives] {lindex $item 0}]
}

proc rl::families::is_buffer {master} {
    variable table
    require_table
    if {![dict exists $table $master]} {
        return 0
    }
    return [dict get $table $master buffer]
}

proc rl::families::leakage {master} {
    variable table
    require_table
    if {![dict exists $table $master]} {
        rl::internal_error "no typical leakage for $master"
    }
    return [dict get $table $master leakage_nw]
}

proc rl::families::row {master} {
    variable table
    require_table
    if {![dict exists $table $master]} {
        return {}
    }
    return [dict get $table $master]
}
