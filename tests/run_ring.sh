#!/bin/bash
# Ring node testbench run
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
simulator=${SIM:-verilator}
work=build/ring_tb
sources="rtl/ogm_sync.sv rtl/ogm_reset_sync.sv rtl/ogm_ring.sv tests/ring_tb.sv"
mkdir -p "$work"

# Build the testbench
echo "run_ring: building with $simulator"
case "$simulator" in
  verilator)
    verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
      --top-module ring_tb --Mdir "$work" -o ring_tb $sources > "$work/build.log" 2>&1 \
      || { cat "$work/build.log"; echo "run_ring: FAIL (build)"; exit 1; }
    runner="$work/ring_tb"
    ;;
  iverilog)
    iverilog -g2012 -s ring_tb -o "$work/ring_tb.vvp" $sources \
      || { echo "run_ring: FAIL (build)"; exit 1; }
    runner="vvp -n $work/ring_tb.vvp"
    ;;
  *)
    echo "run_ring: FAIL (unknown simulator $simulator)"
    exit 1
    ;;
esac

# Run it and judge the last line
echo "run_ring: running"
$runner | tee "$work/run.log"
if [ "$(grep '^ring_tb: ' "$work/run.log" | tail -n 1)" != "ring_tb: PASS" ]; then
  echo "run_ring: FAIL"
  exit 1
fi
echo "run_ring: PASS"
