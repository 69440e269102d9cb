#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Build and run the link layer testbenches
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."

OUT=${OUT:-build/links}
SEED=${SEED:-7}
mkdir -p "$OUT"

# ---- primitive models, both simulators --------------------------------------
iverilog -g2012 -o "$OUT/primitives.vvp" -s primitives_tb tb/ecp5/*.sv tb/links/primitives_tb.sv
vvp -n "$OUT/primitives.vvp" | tee "$OUT/primitives_icarus.log"
grep -q '^PASS primitives_tb' "$OUT/primitives_icarus.log"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module primitives_tb -Mdir "$OUT/primitives" \
  tb/ecp5/*.sv tb/links/primitives_tb.sv > "$OUT/primitives_build.log"
"$OUT/primitives/Vprimitives_tb" | tee "$OUT/primitives_verilator.log"
grep -q '^PASS primitives_tb' "$OUT/primitives_verilator.log"

# ---- eye search of one lane, both simulators --------------------------------
SEARCH_SOURCES="rtl/decoder_8b10b.sv rtl/lvds_rx_lane.sv tb/ecp5/DELAYF.sv tb/ecp5/IDDRX2F.sv tb/links/lane_search_tb.sv"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Itb/links \
  --top-module lane_search_tb -Mdir "$OUT/search" $SEARCH_SOURCES > "$OUT/search_build.log"
"$OUT/search/Vlane_search_tb" | tee "$OUT/search_verilator.log"
grep -q '^PASS lane_search_tb' "$OUT/search_verilator.log"

iverilog -g2012 -Itb/links -o "$OUT/search.vvp" -s lane_search_tb $SEARCH_SOURCES
vvp -n "$OUT/search.vvp" | tee "$OUT/search_icarus.log"
grep -q '^PASS lane_search_tb' "$OUT/search_icarus.log"
