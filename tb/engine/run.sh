#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh  Build and run the station engine development testbenches
# ----------------------------------------------------------------------------
set -eu

OUT=${1:?usage: tb/engine/run.sh BUILD_DIR [SEED]}
SEED=${2:-1}
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
VERILATOR="verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-WIDTH"
mkdir -p "$OUT/gen" "$OUT/vectors" "$OUT/stream" "$OUT/writes" "$OUT/close"

# ---- stimulus ---------------------------------------------------------------
cp "$ROOT/rtl/gen/column_const.svh" "$OUT/gen/column_const.svh"
python3 "$ROOT/model/vectors.py" peak --roads 1000 --seed "$SEED" --out "$OUT/vectors"
python3 "$ROOT/model/vectors.py" calib --roads 300 --seed "$SEED" --out "$OUT/vectors"
python3 "$ROOT/tb/engine/calib_stream.py" --vectors "$OUT/vectors/calib.hex" --out "$OUT/vectors"
python3 "$ROOT/tb/engine/calib_stream.py" --seeds 150 --seed "$SEED" --out "$OUT/stream"
python3 "$ROOT/tb/engine/calib_stream.py" --seeds 150 --seed "$SEED" --writes 16 --out "$OUT/writes"
python3 "$ROOT/tb/engine/calib_stream.py" --seeds 150 --seed "$SEED" --spacing 110 200 --out "$OUT/close"

# ---- peak and refit ---------------------------------------------------------
$VERILATOR --top-module peak_refit_tb -Mdir "$OUT/peak" -o peak_refit_tb \
  "$ROOT/rtl/smt_pkg.sv" "$ROOT/rtl/peak_refit.sv" "$ROOT/tb/engine/peak_refit_tb.sv" > "$OUT/peak.log"
(cd "$ROOT" && "$OUT/peak/peak_refit_tb" +vectors="$OUT/vectors/peak.hex") | tee "$OUT/peak_sim.log"
grep -q 'peak_refit_tb: PASSED' "$OUT/peak_sim.log"

# ---- calibration and matching -----------------------------------------------
$VERILATOR --top-module hit_calib_tb -Mdir "$OUT/calib" -o hit_calib_tb \
  "$ROOT/rtl/smt_pkg.sv" "$ROOT/rtl/hit_calib.sv" "$ROOT/tb/engine/hit_calib_tb.sv" > "$OUT/calib.log"
for case in vectors stream writes close; do
  (cd "$ROOT" && "$OUT/calib/hit_calib_tb" +stream="$OUT/$case/calib_stream.hex") | tee "$OUT/calib_$case.log"
  grep -q 'hit_calib_tb: PASSED' "$OUT/calib_$case.log"
done

# ---- tube occupancy ----------------------------------------------------------
$VERILATOR --top-module tube_occupancy_tb -Mdir "$OUT/occupancy" -o tube_occupancy_tb \
  "$ROOT/rtl/smt_pkg.sv" "$ROOT/rtl/tube_occupancy.sv" "$ROOT/tb/engine/tube_occupancy_tb.sv" > "$OUT/occupancy.log"
(cd "$ROOT" && "$OUT/occupancy/tube_occupancy_tb" +verilator+seed+"$SEED") | tee "$OUT/occupancy_sim.log"
grep -q 'tube_occupancy_tb: PASSED' "$OUT/occupancy_sim.log"

# ---- seed geometry -----------------------------------------------------------
$VERILATOR --top-module seed_geometry_tb -Mdir "$OUT/geometry" -o seed_geometry_tb \
  "$ROOT/rtl/smt_pkg.sv" "$ROOT/rtl/seed_geometry.sv" "$ROOT/tb/engine/seed_geometry_tb.sv" > "$OUT/geometry.log"
(cd "$ROOT" && "$OUT/geometry/seed_geometry_tb" +verilator+seed+"$SEED") | tee "$OUT/geometry_sim.log"
grep -q 'seed_geometry_tb: PASSED' "$OUT/geometry_sim.log"

# ---- whole engine with the rasterizer ---------------------------------------
$VERILATOR -I"$OUT" --top-module station_engine_tb -Mdir "$OUT/engine" -o station_engine_tb \
  "$ROOT/rtl/smt_pkg.sv" "$ROOT/rtl/raster_bank.sv" "$ROOT/rtl/rasterizer.sv" "$ROOT/rtl/hit_calib.sv" \
  "$ROOT/rtl/peak_refit.sv" "$ROOT/rtl/tube_occupancy.sv" "$ROOT/rtl/station_engine.sv" \
  "$ROOT/tb/engine/station_engine_tb.sv" > "$OUT/engine.log"
for case in stream writes close; do
  (cd "$ROOT" && "$OUT/engine/station_engine_tb" +stream="$OUT/$case/calib_stream.hex" \
    +segments="$OUT/$case/segments.hex") | tee "$OUT/engine_$case.log"
  grep -q 'station_engine_tb: PASSED' "$OUT/engine_$case.log"
done
