#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail

usage() {
  echo "usage: scripts/reset_x_check.sh [--self-test] [--out DIR] [NETLIST.v ...]"
  echo "SIMULATOR runs a file list given as '-f LIST' in four states (set in tools/tools.mk)."
}

root="$(realpath "$(dirname "$0")/..")"
out="$root/build/scripts/reset_x"
self_test=0
netlists=()
while [ $# -gt 0 ]; do
  case "$1" in
    --self-test) self_test=1 ;;
    --out) out="$(realpath -m "$2")"; shift ;;
    -h|--help) usage; exit 0 ;;
    -*) echo "reset_x_check: unknown option $1" >&2; usage >&2; exit 2 ;;
    *) netlists+=("$(realpath -m "$1")") ;;
  esac
  shift
done
cd "$root"

# Find the simulator and the kit models
if [ -z "${SIMULATOR:-}" ]; then
  echo "reset_x_check: FAIL SIMULATOR is not set (see tools/tools.mk)"
  exit 2
fi
read -r -a simulator <<< "$SIMULATOR"
if ! command -v "${simulator[0]}" > /dev/null; then
  echo "reset_x_check: FAIL simulator '${simulator[0]}' not found"
  exit 2
fi

flow_home="${FLOW_HOME:-/opt/orfs/flow}"
cell_models="$flow_home/platforms/asap7/verilog/stdcell"
clock_gate_model="$cell_models/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$clock_gate_model" ]; then
  echo "reset_x_check: FAIL cell models not found in $cell_models"
  exit 2
fi

testbench="$root/tests/reset/reset_x_tb.sv"
macro_models=("$root"/tb/models/*.sv)
mkdir -p "$out"

# Write the file list of one run
write_list() {
  local list="$1"
  shift
  printf '%s\n' "$@" > "$list"
  for model in "${macro_models[@]}"; do
    echo "-v $model" >> "$list"
  done
  echo "$testbench" >> "$list"
}

# Run one file list and judge its log
run_case() {
  local name="$1"
  local list="$2"
  local log="$out/$name.log"
  local status=0

  echo "reset_x_check: $name: simulating ($log)"
  set +e
  timeout 900 "${simulator[@]}" -f "$list" > "$log" 2>&1
  status=$?
  set -e
  grep '^reset_x_tb:' "$log" | sed "s/^/  /" || true

  if [ "$status" -eq 124 ]; then
    echo "reset_x_check: $name: FAIL simulation timed out"
    return 1
  fi
  if ! grep -q '^reset_x_tb: start' "$log"; then
    echo "reset_x_check: $name: FAIL the testbench did not start (exit $status), last lines of the log:"
    tail -15 "$log" | sed "s/^/  /"
    return 1
  fi
  if [ "$status" -ne 0 ] || ! grep -q '^reset_x_tb: PASS' "$log"; then
    echo "reset_x_check: $name: FAIL (exit $status)"
    return 1
  fi
  echo "reset_x_check: $name: PASS"
}

# Make four-state models of every Vt flavour
# The kit ships Verilog for RVT cells only. The other flavours have the same
# logic, so renamed copies are made at run time outside the repository.
cell_list() {
  local cells="$out/cells"
  mkdir -p "$cells"
  local model
  for model in "$cell_models"/asap7sc7p5t_*_RVT_*.v; do
    echo "-v $model"
    for flavour in L SL SRAM; do
      local copy
      copy="$cells/$(basename "${model%.v}")_$flavour.v"
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$model" > "$copy"
      echo "-v $copy"
    done
  done
  echo "-v $cell_models/empty.v"
}

failures=0

# Planted fault
if [ "$self_test" -eq 1 ]; then
  fault_rtl="$out/self_test/rtl"
  rm -rf "$fault_rtl"
  mkdir -p "$fault_rtl"
  cp "$root"/rtl/*.sv "$fault_rtl/"
  if ! grep -q "^ *bvalid <= 1'b0;" "$fault_rtl/axi_slave.sv"; then
    echo "reset_x_check: FAIL cannot plant the fault: no reset of bvalid in rtl/axi_slave.sv"
    exit 2
  fi
  sed -i "/^ *bvalid <= 1'b0;/d" "$fault_rtl/axi_slave.sv"
  echo "reset_x_check: self-test: removed the reset of bvalid from a copy of axi_slave"

  write_list "$out/self_test.f" "$fault_rtl"/*.sv "-v $clock_gate_model"
  if run_case self_test "$out/self_test.f"; then
    echo "reset_x_check: self-test: FAIL the check passed with the planted fault"
    exit 1
  fi
  if ! grep -q '^reset_x_tb: .*s_axi_bvalid unknown' "$out/self_test.log"; then
    echo "reset_x_check: self-test: FAIL the check failed, but not on s_axi_bvalid"
    exit 1
  fi
  echo "reset_x_check: self-test: PASS the check saw the unknown s_axi_bvalid"
  exit 0
fi

# RTL
write_list "$out/rtl.f" "$root"/rtl/*.sv "-v $clock_gate_model"
run_case rtl "$out/rtl.f" || failures=$((failures + 1))

# Netlists
if [ "${#netlists[@]}" -gt 0 ]; then
  mapfile -t cell_options < <(cell_list)
fi
for netlist in "${netlists[@]}"; do
  if [ ! -s "$netlist" ]; then
    echo "reset_x_check: FAIL netlist $netlist is missing or empty"
    failures=$((failures + 1))
    continue
  fi
  name="gate_$(basename "${netlist%.v}")"
  write_list "$out/$name.f" "+nospecify" "$netlist" "${cell_options[@]}"
  run_case "$name" "$out/$name.f" || failures=$((failures + 1))
done

if [ "$failures" -ne 0 ]; then
  echo "reset_x_check: FAIL $failures of $((1 + ${#netlists[@]})) runs"
  exit 1
fi
echo "reset_x_check: PASS $((1 + ${#netlists[@]})) runs"
