#!/bin/sh
# The top's scan ports carry the four banks' chains, then the bus interface's, then the top's own, each
# partition on as many bits as its scan_in port has. The offsets are taken from the partitions' netlists.
if [ $# -ne 6 ]; then
  echo "usage: check_scan_shift_top.sh TOP_DATABASE TOP_CHAINS BANK_NETLIST BANK_CHAINS BUS_IF_NETLIST BUS_IF_CHAINS"
  exit 2
fi
cd "$(dirname "$0")/../.."

width() {
  msb=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;$/\1/p' "$1" | head -n 1)
  if [ -z "$msb" ]; then
    echo "FAIL scan shift hca_top: no scan_in bus in $1" >&2
    exit 1
  fi
  echo $((msb + 1))
}
bank=$(width "$3") || exit 1

exec tclsh flow/check/check_scan_shift.tcl hca_top "$1" "$2" \
  "$4@0" "$4@$bank" "$4@$((2 * bank))" "$4@$((3 * bank))" "$6@$((4 * bank))" "$3" "$5"
