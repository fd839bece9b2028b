# Reset-assertion check on small RTL cases

set check [file join $unit::root scripts reset_check.py]
set case_dir [file join $unit::root tests cases resetcheck]

# Exit status, printed line and breaks of one run
proc reset_check {name args} {
    global check case_dir
    set out [unit::fresh reset_check/$name]
    set outcome [unit::run python3 $check [file join $case_dir design-$name.json] --out $out {*}$args]
    set breaks {}
    if {[file exists [file join $out breaks.tsv]]} {
        lassign [unit::read_tsv [file join $out breaks.tsv]] header rows
        foreach row $rows {
            lappend breaks [list [dict get $row reset] [dict get $row kind] [dict get $row instance] [dict get $row waived]]
        }
    }
    dict set outcome breaks [lsort $breaks]
    dict set outcome out $out
    return $outcome
}

proc verdict {outcome} {
    return [list [dict get $outcome status] [dict get $outcome breaks]]
}

test reset-check-clean {two domains that meet only at a clock mux of kit cells, with an SRAM on unreset registers, pass} -body {
    verdict [reset_check clean]
} -result {0 {}}

test reset-check-other-reset {a register cleared by reset b that takes a net moved by reset a fails} -body {
    verdict [reset_check other-reset]
} -result {1 {{rst_a_n register state_b no}}}

test reset-check-unreset {an unreset register reached from a counter that reset a clears fails} -body {
    verdict [reset_check unreset]
} -result {1 {{rst_a_n register held no}}}

test reset-check-macro {SRAM enables from a valid bit that reset a clears fail, pin by pin} -body {
    verdict [reset_check macro]
} -result {1 {{rst_a_n macro u_ram/ce_in no} {rst_a_n macro u_ram/we_in no}}}

test reset-check-sampler {a synchronizer's first stage and an inverting sampler are accepted and listed} -body {
    set outcome [reset_check sampler]
    set report [unit::slurp [file join [dict get $outcome out] report.txt]]
    list {*}[verdict $outcome] [regexp {rst_a_n  flag_sync_ff1  samples flag_a} $report] \
        [regexp {rst_a_n  flag_b_n  samples flag_a} $report]
} -result {0 {} 1 1}

test reset-check-enable {a register loaded while a flag of the other domain is high is not a sampler and fails} -body {
    verdict [reset_check enable]
} -result {1 {{rst_a_n register captured no}}}

test reset-check-path {each break is printed with a path from the reset through the clearing register to the pin} -body {
    set outcome [reset_check other-reset]
    lassign [unit::read_tsv [file join [dict get $outcome out] breaks.tsv]] header rows
    dict get [lindex $rows 0] path
} -result {rst_a_n -> u_a_rst_sync.rst_sync_ff2 (async) -> a_rst_n -> state_a (async) -> state_b.D}

test reset-check-waived {a waiver row that matches the break passes and names its line} -body {
    verdict [reset_check waived]
} -result {0 {{rst_a_n register held yes}}}

test reset-check-stale-waiver {a waiver row that matches nothing fails a clean design} -body {
    set outcome [reset_check stale]
    list [dict get $outcome status] [regexp {1 waiver rows match nothing} [dict get $outcome output]]
} -result {1 1}

test reset-check-bad-waiver {a waiver row without a reason stops the check} -body {
    set outcome [reset_check clean --waivers [file join $case_dir bad-waivers.tsv]]
    list [dict get $outcome status] [regexp {bad-waivers\.tsv:3:} [dict get $outcome output]]
} -result {2 1}

test reset-check-bad-design {a design description without a top stops the check} -body {
    set outcome [reset_check broken]
    list [dict get $outcome status] [regexp {'top' is missing} [dict get $outcome output]]
} -result {2 1}

test reset-check-unknown-cell {a latch, which the check does not model, stops the check} -body {
    set outcome [reset_check latch]
    list [dict get $outcome status] [regexp {\$dlatch, which the check does not know} [dict get $outcome output]]
} -result {2 1}

test reset-check-no-yosys {a missing yosys stops the check} -body {
    set outcome [reset_check clean --yosys [file join [unit::fresh reset_check/no_yosys] yosys]]
    list [dict get $outcome status] [regexp {cannot run yosys} [dict get $outcome output]]
} -result {2 1}
