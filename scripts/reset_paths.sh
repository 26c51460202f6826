#!/usr/bin/env bash
# Reset paths into the register handshake
#
# Usage: scripts/reset_paths.sh NETLIST NAME=COUNT...
# Each NAME=COUNT gives a handshake register and the number of its flops that the netlist must hold.

set -euo pipefail

netlist=${1:?usage: scripts/reset_paths.sh NETLIST NAME=COUNT...}
shift
[ "$#" -gt 0 ] || { echo "reset_paths: FAIL, no handshake register given"; exit 1; }
root=$(cd "$(dirname -- "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

# Check tools and inputs
for tool in tclsh python3 timeout; do
  command -v "$tool" > /dev/null || { echo "reset_paths: FAIL, tool $tool not found"; exit 1; }
done
[ -n "${FLOW_HOME:-}" ] || { echo "reset_paths: FAIL, FLOW_HOME is not set"; exit 1; }
[ -f "$netlist" ] || { echo "reset_paths: FAIL, missing $netlist"; exit 1; }

# List the Liberty and LEF files as the flow reads them, at the slow corner
views=$(tclsh <<'TCL'
source flow/setup.tcl
foreach flavor {LVT RVT SLVT} {
  foreach file [cell_libraries $flavor SS] {
    puts "liberty $file"
  }
}
foreach file $macro_libs {
  puts "liberty $file"
}
foreach file [concat $cell_lefs $macro_lefs] {
  puts "lef $file"
}
TCL
) || { echo "reset_paths: FAIL, flow/setup.tcl did not list the kit views"; exit 1; }
liberty=()
lef=()
while read -r kind file; do
  [ -f "$file" ] || { echo "reset_paths: FAIL, missing $file"; exit 1; }
  case "$kind" in
    liberty) liberty+=("$file") ;;
    lef) lef+=("$file") ;;
    *) echo "reset_paths: FAIL, unparsed view line: $kind $file"; exit 1 ;;
  esac
done <<< "$views"
echo "reset_paths: ${#liberty[@]} Liberty and ${#lef[@]} LEF files"

# Trace the handshake registers
timeout "${RESET_PATHS_TIME_LIMIT:-900}" python3 scripts/check_reset_paths.py "$netlist" --liberty "${liberty[@]}" \
  --lef "${lef[@]}" --start u_rst_ahb u_rst_core --register "$@"
