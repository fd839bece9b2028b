#!/usr/bin/env bash
# The die, the pin count and every pin of a DEF, one line each and sorted: def_pins.sh FILE.def
# A DEF with no die or no pins gives no list and exit 1, so that no comparison passes on it.
set -euo pipefail

[ -r "$1" ] || { echo "def_pins: $1 cannot be read" >&2; exit 1; }
awk '
    /^DIEAREA/ { die = $0; next }
    /^PINS / { count = $0; inside = 1; next }
    /^END PINS/ { inside = 0; next }
    inside {
        pin = pin " " $0
        if ($0 ~ /;[ \t]*$/) { gsub(/[ \t]+/, " ", pin); pins[++found] = pin; pin = "" }
    }
    END {
        if (die == "" || found == 0 || count != "PINS " found " ;") {
            print "def_pins: " FILENAME ": no die, no pins, or a pin count that does not match" > "/dev/stderr"
            exit 1
        }
        print die
        print count
        for (i = 1; i <= found; i++) print pins[i] | "sort"
    }
' "$1"
