#!/bin/sh
# ============================================================================
# run_lane_check.sh: build and run the lane-level testbench
# ============================================================================
# LANES is the level's lane count, and RTL_DIR points at the level's RTL
# (or a patched copy of it).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/tb/lane}
lanes=${LANES:-}

case "$lanes" in
  [1-9]) ;;
  *) echo "lane check: LANES gives no lane count ('$lanes')"; exit 1 ;;
esac
command -v verilator > /dev/null || { echo "lane check: verilator not found"; exit 1; }
command -v yosys > /dev/null || { echo "lane check: yosys not found"; exit 1; }
mkdir -p "$build" || exit 1

# The kit has simulation models for its RVT cells only, so the LVT clock
# gate and tie cells get behavioral models here, for simulation alone.
cat > "$build/cells.sv" << 'MODEL'
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK)
      enable_latch = ENA || SE;
  end
  assign GCLK = CLK && enable_latch;
endmodule

module TIEHIx1_ASAP7_75t_L (
  output logic H
);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_L (
  output logic L
);
  assign L = 1'b0;
endmodule
MODEL

# Lane instances of the top level and its STATUS lane field
sources=$(echo "$rtl"/*.sv)
macros="$rtl/macros/fakeram_256x64.sv $rtl/macros/fakeregfile_128x64.sv"
instances_log="$build/instances.log"
# shellcheck disable=SC2086
if ! yosys -p "read_slang --keep-hierarchy $build/cells.sv $sources $macros --top mtf_refit; hierarchy -top mtf_refit; tee -o $build/instances.txt select -list mtf_refit/t:refit_lane*" \
    > "$instances_log" 2>&1; then
  echo "lane check: the sources do not elaborate (see $instances_log)"
  exit 1
fi
instances=$(grep -c '^mtf_refit/gen_lane\[[0-9]*\]\.u_lane$' "$build/instances.txt")

status_log="$build/status.log"
# shellcheck disable=SC2086
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module lane_status_tb \
    -Mdir "$build/obj_status" "$build/cells.sv" $sources $macros "$root/tests/lane_status_tb.sv" \
    > "$build/build_status.log" 2>&1; then
  echo "lane check: build of the STATUS read failed (see $build/build_status.log)"
  exit 1
fi
"$build/obj_status/Vlane_status_tb" > "$status_log" 2>&1
field=$(sed -n 's/^STATUS\[7:4\] = \([0-9]*\)$/\1/p' "$status_log")
if ! grep -q '^LANE STATUS PASS$' "$status_log" || [ -z "$field" ]; then
  echo "lane check: the STATUS read failed (see $status_log)"
  exit 1
fi
echo "lane check sources: $instances lane instances, STATUS[7:4] = $field, LANES = $lanes"
if [ "$instances" -ne "$lanes" ] || [ "$field" -ne "$lanes" ]; then
  echo "lane check: FAIL, the sources disagree with LANES = $lanes"
  exit 1
fi

# Lookup and step latency of the lanes
objects="$build/obj_lanes$lanes"
build_log="$build/build_lanes$lanes.log"
run_log="$build/run_lanes$lanes.log"

if ! verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
    -GLANES="$lanes" --top-module lane_tb -Mdir "$objects" \
    "$build/cells.sv" \
    "$rtl/clock_gate.sv" "$rtl/mult16_signed.sv" \
    "$rtl/macros/fakeram_256x64.sv" "$rtl/macros/fakeregfile_128x64.sv" \
    "$rtl/table_bank.sv" "$rtl/stub_bank.sv" "$rtl/lookup_xbar.sv" "$rtl/refit_lane.sv" \
    "$root/tests/lane_tb.sv" > "$build_log" 2>&1; then
  echo "lane check: build failed for LANES=$lanes (see $build_log)"
  exit 1
fi

# A failed assertion in the RTL must not cut the measurement short, so the
# error limit is raised and such failures are counted from the log.
"$objects/Vlane_tb" +verilator+error+limit+1000000 > "$run_log" 2>&1
run_status=$?
grep -v '^- ' "$run_log" | grep -v 'Assertion failed in .*\.u_lane\.' | grep -v 'ignored due to'
assertions=$(grep -c 'Assertion failed in .*\.u_lane\.' "$run_log")
if [ "$assertions" -gt 0 ]; then
  echo "lane check: $assertions assertion failures in the RTL (see $run_log)"
fi

# Banks and steps off their cycle count, and the lanes in each table
summary=$(awk -v lanes="$lanes" '
  /^Lookup cycles/ { table = "lookup"; wanted = 4; header = 1; next }
  /^Step cycles/   { table = "step"; wanted = 13; header = 1; next }
  header { for (i = 2; i <= NF; i++) name[i] = $i; header = 0; next }
  table != "" && $1 ~ /^[0-9]+$/ {
    rows[table]++
    for (i = 2; i <= NF; i++)
      if (name[i] != "candidates" && $i != wanted && index(" " off[table] " ", " " name[i] " ") == 0)
        off[table] = off[table] " " name[i]
    next
  }
  { table = "" }
  END {
    printf "lane check LANES=%s: %d lanes in the lookup table and %d in the step table,", lanes, rows["lookup"], rows["step"]
    printf " lookups not of 4 cycles:%s,", off["lookup"] == "" ? " none" : off["lookup"]
    printf " steps not of 13 cycles:%s\n", off["step"] == "" ? " none" : off["step"]
    exit !(rows["lookup"] == lanes && rows["step"] == lanes)
  }' "$run_log")
tables=$?
echo "$summary"
if [ $run_status -ne 0 ] || [ "$assertions" -gt 0 ] || [ $tables -ne 0 ] || ! grep -q '^LANE CHECK PASS$' "$run_log"; then
  echo "lane check: FAIL for LANES=$lanes (exit $run_status)"
  exit 1
fi
