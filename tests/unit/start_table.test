# The tool's start slack table held to sign-off's

set script [file join [file dirname $unit_dir] .. scripts flow start_table_compare.tcl]
set folder [unit::fresh start_table]

set header "view\tanalysis\tendpoint\tslack_ps\n"
set signoff [unit::spit [file join $folder signoff.tsv] \
    "${header}test/fast\tmin\tu_host.request_wdata\[4\]/D\t14.410\ntest/slow\tmax\tu_host.request_wdata\[4\]/D\t250.100\n"]

proc compare {tool args} {
    global script signoff
    set status 0
    if {[catch {exec tclsh $script $tool $signoff {*}$args 2>@1} output options]} {
        set status [lindex [dict get $options -errorcode] end]
    }
    return [list $status $output]
}

test start-table-equal {tables within the limit pass} -body {
    set tool [unit::spit [file join $folder equal.tsv] \
        "${header}test/fast\tmin\tu_host.request_wdata\[4\]/D\t14.4102\ntest/slow\tmax\tu_host.request_wdata\[4\]/D\t250.0996\n"]
    lassign [compare $tool 0.01] status output
    list $status [regexp {test/fast\s+min\s+1\s+0\s+0\.000} $output]
} -result {0 1}

test start-table-host-port {a tool table with a met hold endpoint failing, as the scratchpad's host port was, fails} -body {
    set tool [unit::spit [file join $folder host.tsv] \
        "${header}test/fast\tmin\tu_host.request_wdata\[4\]/D\t-31.3800\ntest/slow\tmax\tu_host.request_wdata\[4\]/D\t250.1000\n"]
    lassign [compare $tool 1.0] status output
    list $status [regexp {test/fast\s+min\s+1\s+0\s+-45\.790\s+1\s+1} $output]
} -result {1 1}

test start-table-unparsed {an unparsed line fails} -body {
    set tool [unit::spit [file join $folder bad.tsv] "${header}test/fast\tmin\tu_host.request_wdata\[4\]/D\tmet\n"]
    lindex [compare $tool] 0
} -result 1

test start-table-view-missing {a view that the tool's table lacks fails} -body {
    set tool [unit::spit [file join $folder short.tsv] "${header}test/fast\tmin\tu_host.request_wdata\[4\]/D\t14.41\n"]
    lindex [compare $tool] 0
} -result 1
