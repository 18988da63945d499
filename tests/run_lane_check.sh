#!/bin/sh
# ============================================================================
# run_lane_check.sh: build and run the lane-level testbench
# ============================================================================
# RTL_DIR points at another copy of the RTL (a patched one, say), and
# LANES_LIST picks the lane counts to check.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/tb/lane}
lanes_list=${LANES_LIST:-"2 3"}

command -v verilator > /dev/null || { echo "lane check: verilator not found"; exit 1; }
mkdir -p "$build" || exit 1

# The kit has simulation models for its RVT cells only, so the LVT clock
# gate gets a behavioral model here, for simulation alone.
cat > "$build/ICGx1_ASAP7_75t_L.sv" << 'MODEL'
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
MODEL

status=0
for lanes in $lanes_list; do
  objects="$build/obj_lanes$lanes"
  build_log="$build/build_lanes$lanes.log"
  run_log="$build/run_lanes$lanes.log"

  if ! verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
      -GLANES="$lanes" --top-module lane_tb -Mdir "$objects" \
      "$build/ICGx1_ASAP7_75t_L.sv" \
      "$rtl/clock_gate.sv" "$rtl/mult16_signed.sv" \
      "$rtl/macros/fakeram_256x64.sv" "$rtl/macros/fakeregfile_128x64.sv" \
      "$rtl/table_bank.sv" "$rtl/stub_bank.sv" "$rtl/lookup_xbar.sv" "$rtl/refit_lane.sv" \
      "$root/tests/lane_tb.sv" > "$build_log" 2>&1; then
    echo "lane check: build failed for LANES=$lanes (see $build_log)"
    status=1
    continue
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
    status=1
  fi
done

exit $status
