#!/usr/bin/env bash
# Scan shift simulation
#
# Run from the project's root:
#   scripts/scan_shift_sim.sh DATABASE [PARTITION_DATABASE ...]
#   scripts/scan_shift_sim.sh cells MODEL_FILE

set -euo pipefail

root=$(pwd)
kit_verilog=/opt/orfs/flow/platforms/asap7/verilog/stdcell

# Kit cell models for Icarus, one copy for each Vt. The timing blocks go,
# because Icarus cannot read them, so the delayed inputs that they drove are
# tied to the pins. Each flop and latch output gets 50 ps,
# because the clock tree has no delay here and a flop behind more buffers
# would otherwise take its neighbour's new value.
write_cells() {
  local output=$1
  mkdir -p "$(dirname "$output")"
  for vt in R L SL; do
    for file in asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v; do
      sed -e '/^\s*specify/,/^\s*endspecify/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$kit_verilog/$file" \
        | perl -pe '$tied = 0 if /^module /;
            if (!$tied && /^\s*wire\s+(delayed_\w+(\s*,\s*delayed_\w+)*)\s*;/) {
              $tied = 1;
              $_ .= join("", map { (my $pin = $_) =~ s/^delayed_//; "\tassign $_ = $pin;\n" } split(/\s*,\s*/, $1)) }'
    done | sed -e '/^module \(DFF\|SDF\|DHL\|DLL\)/,/^endmodule/s/^\(\s*\)buf (\(QN\?\),/\1buf #0.05 (\2,/'
  done | awk '
    /^(module|primitive) / { name = $2; sub(/[ (;].*/, "", name); skip = (name in seen); seen[name] = 1 }
    !skip { print }
    /^(endmodule|endprimitive)/ { skip = 0 }' > "$output"
  echo "Scan shift: cell models in $output"
}

if [ "${1:-}" = cells ]; then
  write_cells "$2"
  exit 0
fi

if [ $# -eq 0 ]; then
  echo "Scan shift: FAIL, no database given"
  exit 1
fi
databases=("$@")
level=$(basename "$(dirname "$1")")
report=${SCAN_REPORT:-$(dirname "$1")/scan_chains.txt}
work=$root/build/checks/scan_shift/$level
rm -rf "$work"
mkdir -p "$work"
for file in "${databases[@]}" "$report"; do
  if [ ! -f "$file" ]; then
    echo "Scan shift: FAIL, $file is missing"
    exit 1
  fi
done

# Netlist of each database, the top's partitions as their own netlists
cat > "$work/write_netlist.tcl" <<'EOF'
read_db $::env(SCAN_DATABASE)
write_verilog $::env(SCAN_NETLIST)
EOF
netlists=()
for index in "${!databases[@]}"; do
  netlist=$work/netlist_$index.v
  echo "Scan shift: netlist of ${databases[$index]}"
  SCAN_DATABASE=${databases[$index]} SCAN_NETLIST=$netlist \
    openroad -exit -no_splash -threads 4 "$work/write_netlist.tcl" > "$work/netlist_$index.log" 2>&1 \
    || { cat "$work/netlist_$index.log"; echo "Scan shift: FAIL, no netlist"; exit 1; }
  netlists+=("$netlist")
done
design=$(awk '/^module / {sub(/[ (].*/, "", $2); print $2; exit}' "${netlists[0]}")

# Compile and shift
write_cells "$work/cells.v"
echo "Scan shift: compiling $design from ${#netlists[@]} netlists"
iverilog -g2012 -DDESIGN="$design" -s scan_shift_sim -o "$work/sim.vvp" scripts/scan_shift_sim.sv \
  "${netlists[@]}" rtl/models/fakeregfile_128x64.sv rtl/models/fakeram7_64x28.sv "$work/cells.v" \
  > "$work/compile.log" 2>&1 || { tail -40 "$work/compile.log"; echo "Scan shift: FAIL, no simulation"; exit 1; }
vvp -n "$work/sim.vvp" +report="$report" | tee "$work/sim.log"
if grep -q "^Scan shift: PASS" "$work/sim.log" && ! grep -q "^FAIL" "$work/sim.log"; then
  exit 0
fi
exit 1
