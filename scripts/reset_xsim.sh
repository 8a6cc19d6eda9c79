#!/usr/bin/env bash
# Reset X check
#
# Run from the project's root:
#   scripts/reset_xsim.sh rtl [RTL_FILE=REPLACEMENT ...]
#   scripts/reset_xsim.sh netlist TOP_NETLIST PARTITION_NETLIST ...

set -euo pipefail

kind=${1:-rtl}
shift || true
root=$(pwd)
bench=scripts/reset_xsim.sv
clock_gate=tb/models/ICGx1_ASAP7_75t_R.sv

case $kind in
  rtl)
    # RTL of the top, with any file replaced as asked
    read -r -a sources < <(python3 -c 'import json; print(" ".join(json.load(open("designs/rpu_top.json"))["files"]))')
    if [ ${#sources[@]} -eq 0 ]; then
      echo "Reset X check: FAIL, no RTL files in designs/rpu_top.json"
      exit 1
    fi
    name=rtl
    for replacement in "$@"; do
      original=${replacement%%=*}
      case_file=${replacement#*=}
      found=0
      for index in "${!sources[@]}"; do
        if [ "${sources[$index]}" = "$original" ]; then
          sources[$index]=$case_file
          found=1
        fi
      done
      if [ $found -eq 0 ]; then
        echo "Reset X check: FAIL, $original is not an RTL file of rpu_top"
        exit 1
      fi
      echo "Reset X check: $original replaced by $case_file"
      name=$(basename "$case_file" .sv)
    done
    sources+=(rtl/models/fakeregfile_128x64.sv rtl/models/fakeram7_64x28.sv)
    ;;
  netlist)
    if [ $# -eq 0 ]; then
      echo "Reset X check: FAIL, no netlist given"
      exit 1
    fi
    sources=("$@")
    name=netlist
    ;;
  *)
    echo "Reset X check: FAIL, unknown kind $kind (rtl or netlist)"
    exit 1
    ;;
esac

work=$root/build/checks/reset_xsim/$name
rm -rf "$work"
mkdir -p "$work"
for source in "${sources[@]}"; do
  if [ ! -f "$source" ]; then
    echo "Reset X check: FAIL, $source is missing"
    exit 1
  fi
done

if [ "$kind" = rtl ]; then
  # Compile the RTL as written
  echo "Reset X check: compiling ${#sources[@]} RTL files with Icarus"
  if ! iverilog -g2012 -o "$work/sim.vvp" -s reset_xsim "${sources[@]}" "$clock_gate" "$bench" \
      > "$work/compile.log" 2>&1; then
    cat "$work/compile.log"

    # Icarus 13 cannot elaborate some SystemVerilog, such as a packed array
    # parameter. Rewrite the RTL as plain Verilog with yosys-slang and proc
    # only, without opt or init values, so that every register still starts X.
    echo "Reset X check: Icarus cannot read the RTL as above; rewriting it as plain Verilog with yosys"
    yosys -q -l "$work/plain.log" -p "read_slang --top rpu_top ${sources[*]} $clock_gate; \
      hierarchy -top rpu_top; proc; opt_clean; write_verilog -noattr $work/rpu_top_plain.v"
    if grep -qE '^\s*(reg\b.*=|initial\b)' "$work/rpu_top_plain.v"; then
      echo "Reset X check: FAIL, the plain Verilog sets initial values"
      exit 1
    fi
    iverilog -g2012 -o "$work/sim.vvp" -s reset_xsim "$work/rpu_top_plain.v" "$bench" \
      > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; echo "Reset X check: FAIL, no simulation"; exit 1; }
  fi
else
  # Cell models from the kit, as the scan shift simulation uses them
  models=$work/cells.v
  scripts/scan_shift_sim.sh cells "$models"
  echo "Reset X check: compiling ${#sources[@]} netlists with the kit's cell models"
  iverilog -g2012 -o "$work/sim.vvp" -s reset_xsim "${sources[@]}" \
    rtl/models/fakeregfile_128x64.sv rtl/models/fakeram7_64x28.sv "$models" "$bench" \
    > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; echo "Reset X check: FAIL, no simulation"; exit 1; }
fi

# Simulate
vvp -n "$work/sim.vvp" | tee "$work/sim.log"
if grep -q "^Reset X check: PASS" "$work/sim.log" && ! grep -q "^FAIL" "$work/sim.log"; then
  exit 0
fi
exit 1
