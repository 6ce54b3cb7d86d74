#!/bin/sh
# ============================================================================
# run.sh -- histogram run of the tile bench at BINS 24, 32 and 40
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/bins}
jobs=${JOBS:-2}
status=0

cd "$root" || exit 1
if ! command -v verilator >/dev/null 2>&1; then
  echo "BINS FAIL: verilator not found"
  exit 1
fi

sources="rtl/*.sv tb/cells/*.sv tb/channel_tile_tb_pkg.sv tb/channel_tile_tb.sv"

for bins in 24 32 40; do
  folder=$build/bins_$bins
  mkdir -p "$folder"

  # Build with the bench define that sets the tile's BINS
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
         +define+TB_BINS=$bins --top-module channel_tile_tb -Mdir "$folder/obj" \
         -o channel_tile_tb $sources >"$folder/build.log" 2>&1; then
    echo "BINS $bins: build failed, see $folder/build.log"
    status=1
    continue
  fi

  "$folder/obj/channel_tile_tb" +test=histogram +period_ns=1.0 >"$folder/run.log" 2>&1
  if [ "$(grep -v '^- ' "$folder/run.log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "BINS $bins: BENCH PASS"
  else
    echo "BINS $bins: BENCH FAIL, see $folder/run.log"
    grep "ERROR" "$folder/run.log" | head -n 5
    status=1
  fi
done

exit $status
