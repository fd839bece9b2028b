# Blame of a failed batch on a hand-written netlist

unit::load_tool

set platform [file join $env(FLOW_HOME) platforms asap7]
set logic [file join $unit::cases logic]

# Liberty of the groups that the netlist uses
set liberty {}
foreach group {INVBUF SIMPLE SEQ} {
    lappend liberty {*}[glob [file join $platform lib NLDM asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib*]]
}
suppress_message STA 1212

read_lef [file join $platform lef asap7_tech_1x_201209.lef]
read_lef [file join $platform lef asap7sc7p5t_28_L_1x_220121a.lef]
foreach path $liberty {
    read_liberty $path
}
read_verilog [file join $logic fanout.v]
link_design fanout_case
read_sdc [file join $logic fanout.sdc]

# Move 1 downsizes load0, so its input net sel is rerouted with every sibling
# load on it. Move 2 downsizes the buffer of an unrelated path.
set moves [dict create \
    1 [dict create move {replace_master load0 NAND2x1p5_ASAP7_75t_L NAND2x1_ASAP7_75t_L} x 0 y 0 nets {sel n0}] \
    2 [dict create move {replace_master other_buf BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L} x 0 y 0 nets {other_launch other_mid}]]
set reach [rl::judge::downstream $moves]

# R7: a sibling load's endpoint is in the reach of the move that rerouted its net
test blame-r7-reach {move 1 reaches every endpoint behind sel, move 2 none of them} -body {
    set one [lmap pin {cap0/D cap1/D cap2/D cap3/D} {expr {$pin in [dict get $reach 1]}}]
    set two [lmap pin {cap0/D cap1/D cap2/D cap3/D} {expr {$pin in [dict get $reach 2]}}]
    list $one $two [expr {"other_cap/D" in [dict get $reach 2]}]
} -result {{1 1 1 1} {0 0 0 0} 1}

test blame-r7-sibling-load {a failing sibling endpoint blames the move on load0 alone} -body {
    rl::judge::blame $moves $reach {cap3/D} {} {}
} -result {1 backed_out}

test blame-unrelated {a failure behind the other path blames only move 2} -body {
    rl::judge::blame $moves $reach {other_cap/D} {} {}
} -result {2 backed_out}

# A failing endpoint outside every reach blames nobody, so the batch is split
test blame-nobody {a failure outside both reaches blames no move} -body {
    rl::judge::blame $moves $reach {q0} {} {}
} -result {}

test blame-split-by-region {with nobody blamed, the moves nearest the failure are split from the rest} -body {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set placed {}
    foreach index {1 2 3 4} x {1 2 30 40} {
        dict set placed $index [dict create move {} x [expr {$x * $dbu}] y 0 nets {}]
    }
    set halves [rl::judge::split_by_region $placed {{0.0 0.0}}]
    list [lsort [lindex $halves 0]] [lsort [lindex $halves 1]]
} -result {{3 4} {1 2}}

# A move within 5 um of a new DRC marker is blamed for it, one farther off is not
test blame-drc-near {a marker 3 um from move 1 blames it, and move 2 at 40 um stays} -body {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set placed {}
    foreach index {1 2} x {10 50} {
        dict set placed $index [dict create move {} x [expr {$x * $dbu}] y 0 nets {}]
    }
    rl::judge::blame $placed {1 {} 2 {}} {} {{13.0 -1.0 14.0 1.0}} {}
} -result {1 drc}

test blame-drc-far {a marker 8 um from every move blames none} -body {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set placed {}
    foreach index {1 2} x {10 50} {
        dict set placed $index [dict create move {} x [expr {$x * $dbu}] y 0 nets {}]
    }
    rl::judge::blame $placed {1 {} 2 {}} {} {{18.0 -1.0 19.0 1.0}} {}
} -result {}

# Vt repair of a limit failure. other_reg stands as swapped in the batch under repair, while
# other_buf, which drives the failing net, is not swapped.
set rl::phase2::candidates [dict create other_reg [dict create original DFFHQNx1_ASAP7_75t_L]]
set rl::phase2::current_masters [dict create other_reg DFFHQNx2_ASAP7_75t_L]
set rl::phase2::batch_members [dict create other_reg 1]

test blame-limit-upstream {a slew failure behind an unswapped buffer blames the swap that feeds it} -body {
    rl::phase2::blame_limit [dict create pin other_cap/D]
} -result other_reg

test blame-limit-own-net {a swap on the failing net is blamed before any upstream} -body {
    rl::phase2::blame_limit [dict create pin other_buf/A]
} -result other_reg

test blame-limit-not-through-clock {a failure whose fan-in meets the swap only on a clock net blames none} -body {
    rl::phase2::blame_limit [dict create pin cap0/D]
} -result {}

# Hold blame at a port path, in a session of its own on the three-leaf case. far_a captures din.
# far_b, on far_a's clock net, and mid_a stand as swapped in the batch under repair.
set capture_script {
    set logic [file join $unit::cases logic]
    rl::config::read [file join $logic steering.cfg]
    suppress_message STA 1212
    foreach lef [rl::config::get lef_files] {
        read_lef $lef
    }
    rl::load::read_libraries
    read_verilog [file join $logic steering.v]
    link_design steering_case
    rl::load::scenes {} 0
    foreach name {far_b mid_a} {
        dict set rl::phase2::candidates $name [dict create original DFFHQNx1_ASAP7_75t_L priority 1.0 delta 1.5]
        dict set rl::phase2::current_masters $name DFFHQNx1_ASAP7_75t_R
        dict set rl::phase2::batch_members $name 1
    }
    set failure [dict create pin [get_pins far_a/D] view func/slow analysis min slack_ps 5.0 reference_ps 5.1 short 0.1]
    puts "PLAIN [lsort [rl::phase2::blame $failure 0]]"
    puts "BUDGET [lsort [rl::phase2::blame [dict merge $failure {budget_ps -0.07}] 0]]"
    puts "GAINED [lsort [rl::phase2::blame [dict merge $failure {budget_ps 0.02}] 0]]"
}
set capture_run [unit::openroad blame_capture [string map [list {$unit::cases} [list $unit::cases]] $capture_script]]
set capture_lines {}
foreach line [split [dict get $capture_run output] \n] {
    if {[regexp {^([A-Z]+) (.*)$} $line -> tag rest]} {
        dict set capture_lines $tag $rest
    }
}

test blame-hold-capture-leaf-kept {a hold loss partly due to a moved budget keeps the capture leaf's other swaps} -body {
    lmap tag {PLAIN BUDGET GAINED} {
        expr {[dict exists $capture_lines $tag] ? [dict get $capture_lines $tag] : "no $tag line"}
    }
} -result {far_b {} far_b}
