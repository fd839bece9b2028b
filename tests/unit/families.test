# Cell families over the ASAP7 LVT, RVT and SLVT libraries

unit::load_tool

set platform [file join $env(FLOW_HOME) platforms asap7]
set vts {L LVT R RVT SL SLVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Kit views
set lef_files [list [file join $platform lef asap7_tech_1x_201209.lef]]
set typical {}
foreach {suffix vt} $vts {
    lappend lef_files [file join $platform lef asap7sc7p5t_28_${suffix}_1x_220121a.lef]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend typical {*}[glob [file join $platform lib NLDM asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]]
    }
}
suppress_message STA 1212
foreach path $lef_files {
    read_lef $path
}
foreach path $typical {
    read_liberty $path
}

# Reference geometry, read from the LEF text itself: each macro's body with
# its own name blanked and the implant layers' shapes left out.
proc implant_layers {tech_lef} {
    set layers {}
    foreach {whole name} [regexp -all -inline -line {^LAYER (\S+)\n\s*TYPE IMPLANT} [unit::slurp $tech_lef]] {
        lappend layers $name
    }
    return $layers
}

proc lef_bodies {path implants} {
    set bodies {}
    set name ""
    foreach line [split [unit::slurp $path] \n] {
        set line [string trim $line]
        if {$name eq ""} {
            if {[regexp {^MACRO (\S+)$} $line -> name]} {
                set kept {}
                set skipping 0
            }
            continue
        }
        if {$line eq "END $name"} {
            dict set bodies $name [join $kept \n]
            set name ""
            continue
        }
        if {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
            set skipping [expr {$layer in $implants}]
        } elseif {[regexp {^(END|PIN|OBS|PORT)\M} $line]} {
            set skipping 0
        }
        if {!$skipping && $line ne ""} {
            lappend kept [string map [list $name MACRO] $line]
        }
    }
    if {$name ne ""} {
        error "$path ends inside MACRO $name"
    }
    return $bodies
}

set implants [implant_layers [lindex $lef_files 0]]
set geometry {}
foreach path [lrange $lef_files 1 end] {
    set geometry [dict merge $geometry [lef_bodies $path $implants]]
}

proc same_geometry {a b} {
    return [expr {[dict get $::geometry $a] eq [dict get $::geometry $b]}]
}

proc base_name {master} {
    regsub {_(L|R|SL)$} $master {} base
    return $base
}

# Vt groups and every member's moves, for one don't-use list
proc build_families {patterns out} {
    rl::families::build -liberty $::typical -dont_use $patterns -out $out
    set table [lindex [unit::read_tsv $out] 1]
    set groups {}
    foreach row $table {
        dict lappend groups [dict get $row vt_group] [dict get $row master]
    }
    return $groups
}

proc moves_of {master} {
    return [concat [rl::families::vt_variants $master] [rl::families::smaller_drives $master]]
}

set scratch [unit::fresh families]
set groups [build_families $dont_use [file join $scratch families.tsv]]

# The list that a reviewer reads: one line per Vt group
set listing ""
dict for {group members} $groups {
    append listing "$group\t[join [lsort $members] { }]\n"
}
unit::spit [file join $scratch vt_groups.txt] $listing

# The reference geometry tells the known pairs apart
test families-reference-geometry {the LEF reference parts BUFx5 from BUFx4f and joins BUFx5 across Vt} -body {
    list [same_geometry BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_R] \
        [same_geometry BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_R] \
        [same_geometry INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL]
} -result {0 1 1}

# R4: a Vt group holds only masters of identical geometry apart from implants
test families-r4-groups-share-geometry {every Vt group's members have the same LEF geometry} -body {
    set mixed {}
    dict for {group members} $groups {
        set first [lindex $members 0]
        foreach other [lrange $members 1 end] {
            if {![same_geometry $first $other]} {
                lappend mixed "$group: $first $other"
            }
        }
    }
    list [dict size $groups] $mixed
} -match glob -result {* {}}

# R4: every cell with Liberty has its LVT, RVT and SLVT views in one group
test families-r4-three-vt-per-group {each cell's three Vt views share one group} -body {
    set split {}
    set count 0
    foreach {name} [dict keys $geometry] {
        if {![string match *_L $name]} continue
        set base [base_name $name]
        set row [rl::families::row $name]
        if {$row eq {}} continue
        incr count
        set group [dict get $row vt_group]
        foreach suffix {R SL} {
            set other [rl::families::row ${base}_$suffix]
            if {$other eq {} || [dict get $other vt_group] != $group} {
                lappend split ${base}_$suffix
            }
        }
    }
    list [expr {$count > 150}] $split
} -result {1 {}}

# R4: BUFx4f and BUFx5 share size, function and pin names, and are no Vt pair
test families-r4-bufx4f-bufx5 {BUFx4f and BUFx5 are never Vt variants of each other} -body {
    set joined {}
    foreach a {BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_SL} {
        foreach b {BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_R BUFx5_ASAP7_75t_SL} {
            if {[dict get [rl::families::row $a] vt_group] == [dict get [rl::families::row $b] vt_group]} {
                lappend joined "$a $b"
            }
        }
    }
    list $joined [rl::families::vt_variants BUFx5_ASAP7_75t_L] [rl::families::vt_variants BUFx4f_ASAP7_75t_SL]
} -result {{} BUFx5_ASAP7_75t_R {BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_L}}

# Vt variants come least leaky first
test families-vt-order {an SLVT inverter's variants are RVT, then LVT} -body {
    rl::families::vt_variants INVx1_ASAP7_75t_SL
} -result {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_L}

# Leakage averaged over states, as the specification quotes it (pW)
proc leakage_off {figures} {
    set off {}
    foreach {master pw} $figures {
        set nw [dict get [rl::families::row $master] leakage_nw]
        if {abs($nw * 1000.0 - $pw) > 0.01 * $pw} {
            lappend off "$master [format %.2f [expr {$nw * 1000.0}]] pW"
        }
    }
    return $off
}

test families-leakage-inverter {INVx1 typical leakage within 1% of the specification's figures} -body {
    leakage_off {INVx1_ASAP7_75t_R 25.6 INVx1_ASAP7_75t_L 251.5 INVx1_ASAP7_75t_SL 2552}
} -result {}

test families-leakage-flop {DFFHQNx1 typical leakage within 1% of the specification's figures} -body {
    leakage_off {DFFHQNx1_ASAP7_75t_R 229.7 DFFHQNx1_ASAP7_75t_L 2223 DFFHQNx1_ASAP7_75t_SL 22540}
} -result {}

# Sign-off takes leakage from OpenSTA's power report, so every cell's table
# figure must equal what that report gives for one instance of the cell. Each
# instance has its inputs on ports of their own and its clock pin on a clock,
# as in a block.
test families-leakage-as-signoff {every cell's leakage equals OpenSTA's report_power figure} -body {
    set masters [lmap row [lindex [unit::read_tsv [file join $scratch families.tsv]] 1] {dict get $row master}]
    set ports {clk}
    set cells ""
    set number 0
    foreach master $masters {
        incr number
        set connections {}
        set iterator [[sta::find_liberty_cell $master] liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            if {[sta::liberty_port_direction $port] ne "input"} continue
            if {[get_property $port is_register_clock]} {
                lappend connections ".[$port name](clk)"
            } else {
                set net in_${number}_[$port name]
                lappend ports $net
                lappend connections ".[$port name]($net)"
            }
        }
        $iterator finish
        append cells "  $master cell_$number ([join $connections {, }]);\n"
    }
    set text "module every_cell ([join $ports {, }]);\n  input [join $ports {, }];\n$cells"
    append text "endmodule\n"
    unit::spit [file join $scratch every_cell.v] $text
    read_verilog [file join $scratch every_cell.v]
    link_design every_cell
    create_clock -name clk -period 1000 [get_ports clk]
    sta::redirect_string_begin
    report_power -instances [get_cells *] -digits 12
    set report [sta::redirect_string_end]
    set measured {}
    foreach line [split $report \n] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+cell_(\d+)$} $line -> internal switching leakage total index]} {
            dict set measured [lindex $masters [expr {$index - 1}]] [expr {$leakage * 1e9}]
        }
    }
    set off {}
    foreach master $masters {
        if {![dict exists $measured $master]} {
            lappend off "$master not in the power report"
            continue
        }
        set sta [dict get $measured $master]
        set table [dict get [rl::families::row $master] leakage_nw]
        if {abs($table - $sta) > max(1e-6, 1e-3 * $sta)} {
            lappend off "$master table [format %.6f $table] sta [format %.6f $sta]"
        }
    }
    list [expr {[dict size $measured] > 500}] [llength $off] [lrange $off 0 9]
} -result {1 0 {}}

# R4: no move ever targets a don't-use cell
test families-r4-dont-use-never-chosen {no variant or smaller drive matches the don't-use list} -body {
    set chosen {}
    foreach master [dict keys $geometry] {
        if {[rl::families::row $master] eq {}} continue
        foreach target [moves_of $master] {
            foreach pattern $dont_use {
                if {[string match $pattern $target]} {
                    lappend chosen "$master -> $target"
                }
            }
        }
    }
    set chosen
} -result {}

# R4: the don't-use list is what keeps INVx1 from INVxp33
test families-r4-invx1-with-list {with the flow's don't-use list INVx1 never goes to INVxp33} -body {
    expr {"INVxp33_ASAP7_75t_L" in [moves_of INVx1_ASAP7_75t_L]}
} -result 0

test families-r4-invx1-without-list {without a don't-use list INVx1 would go to INVxp33} -body {
    build_families {} [file join $scratch families_no_list.tsv]
    set moves [moves_of INVx1_ASAP7_75t_L]
    build_families $dont_use [file join $scratch families.tsv]
    expr {"INVxp33_ASAP7_75t_L" in $moves}
} -result 1
