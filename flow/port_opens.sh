#!/bin/sh
# Fails unless every fault that extraction reported is an open port net, which the pad ring joins by abutting
# pin shapes with no wire. Arguments: the final report's log and the final DEF.
log=$1
def=$2
test -s "$log" && test -s "$def" || exit 1
awk 'FNR == NR && /^PINS/ { pins = 1; next }
     FNR == NR && /^END PINS/ { pins = 0; next }
     FNR == NR { if (pins && $1 == "-") port[$2] = 1; next }
     /RCX-0577\]/ && !faults { faults = $3 }
     /RCX-0570\] Net .* is open/ {
       name = $0
       sub(/.*RCX-0570\] Net /, "", name)
       sub(/ is open.*/, "", name)
       if (name in seen) next
       seen[name] = 1
       opens++
       if (!(name in port)) { print "extraction: open net that is no port: " name; bad++ }
     }
     END {
       if (faults + 0 != opens + 0) { print "extraction: " faults + 0 " faults, " opens + 0 " of them open port nets"; bad++ }
       if (bad) exit 1
       print "extraction: " opens + 0 " faults, each an open port net"
     }' "$def" "$log"
