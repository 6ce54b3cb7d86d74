#!/bin/sh
# ============================================================================
# run.sh -- every run of the tile bench at BINS 24, 32 and 40
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/bins}
jobs=${JOBS:-2}
rtl=${RTL:-rtl}
status=0

cd "$root" || exit 1
for tool in verilator python3; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "BINS FAIL: $tool not found"
    exit 1
  fi
done

sources="$rtl/*.sv tb/cells/*.sv tb/channel_tile_tb_pkg.sv tb/channel_tile_tb.sv"

# Runs of the bench, as sign-off reads them
runs=$(python3 -c 'import json; print("\n".join(json.load(open("designs/channel_tile.json"))["bench"]["plusargs"]))')
if [ -z "$runs" ]; then
  echo "BINS FAIL: no bench runs read from designs/channel_tile.json"
  exit 1
fi

for bins in 24 32 40; do
  folder=$build/bins_$bins
  mkdir -p "$folder"
  rm -f "$folder/failed"

  # Build with the bench define that sets the tile's BINS
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
         +define+TB_BINS=$bins --top-module channel_tile_tb -Mdir "$folder/obj" \
         -o channel_tile_tb $sources >"$folder/build.log" 2>&1; then
    echo "BINS $bins: build failed, see $folder/build.log"
    status=1
    continue
  fi

  echo "$runs" | while read -r plusargs; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',=')
    log="$folder/$(echo "$plusargs" | tr -d '+' | tr ' =' '__').log"
    # shellcheck disable=SC2086
    "$folder/obj/channel_tile_tb" $plusargs +period_ns=1.0 >"$log" 2>&1
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
      echo "BINS $bins $name: BENCH PASS"
    else
      echo "BINS $bins $name: BENCH FAIL, see $log"
      grep "ERROR" "$log" | head -n 5
      echo fail >>"$folder/failed"
    fi
  done
  if [ -e "$folder/failed" ]; then
    status=1
  fi
done

exit $status
