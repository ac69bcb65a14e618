#!/usr/bin/env bash
# =============================================================================
# run_check_cases.sh
# Runs every own sign-off script on its small cases
# =============================================================================
set -uo pipefail

ROOT="$(cd "$(dirname "$0")/.." && pwd)"
CASES="$ROOT/tests/cases/checks"
CHECKS="$ROOT/scripts/checks"
WORK="$ROOT/build/checks/cases"
PYTHON_EXE="${PYTHON_EXE:-python3}"
FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"

PLATFORM="$ROOT/build/platform/asap7_7m"
[ -d "$PLATFORM/lef" ] || PLATFORM="$FLOW_HOME/platforms/asap7"
LEFS=(--lef "$PLATFORM/lef/asap7_tech_1x_201209.lef"
      --lef "$PLATFORM/lef/asap7sc7p5t_28_R_1x_220121a.lef"
      --lef "$PLATFORM/lef/fakeram_256x64.lef")
MODELS=("$ROOT"/sim/macros/*.sv)

mkdir -p "$WORK/logs"
failures=0

# A case passes when the script's exit status and verdict match the expectation.
run_case() {
  local expect="$1" name="$2"
  shift 2
  local log="$WORK/logs/$name.log"
  "$@" >"$log" 2>&1
  local status=$?
  local verdict
  verdict="$(grep -E '^(PASS|FAIL|OPEN) ' "$log" | tail -1)"
  if [ "$expect" = fail ] && [ "$status" -ne 0 ] && [[ "$verdict" == FAIL* ]]; then
    printf 'ok    %-26s exit %d  %s\n' "$name" "$status" "$verdict"
  elif [ "$expect" = pass ] && [ "$status" -eq 0 ] && [[ "$verdict" == PASS* ]]; then
    printf 'ok    %-26s exit %d  %s\n' "$name" "$status" "$verdict"
  elif [ "$expect" = open ] && [ "$status" -eq 0 ] && [[ "$verdict" == OPEN* ]]; then
    printf 'ok    %-26s exit %d  %s\n' "$name" "$status" "$verdict"
  else
    printf 'WRONG %-26s exit %d, expected %s  %s (log %s)\n' "$name" "$status" "$expect" "${verdict:-no verdict}" "$log"
    failures=$((failures + 1))
  fi
}

# Generated inputs
"$PYTHON_EXE" "$CASES/make_layout_cases.py" "$WORK" >"$WORK/logs/make_layout_cases.log" 2>&1 \
  || { echo "cannot generate the layout cases (log $WORK/logs/make_layout_cases.log)"; exit 1; }

"$PYTHON_EXE" "$CASES/make_scan_cases.py" "$WORK" >"$WORK/logs/make_scan_cases.log" 2>&1 \
  || { echo "cannot generate the scan cases (log $WORK/logs/make_scan_cases.log)"; exit 1; }

# SLVT share
run_case fail slvt_bad          python3 "$CHECKS/slvt_share.py" "$CASES/slvt_bad.v"
run_case pass slvt_good         python3 "$CHECKS/slvt_share.py" "$CASES/slvt_good.v"
run_case fail slvt_missing      python3 "$CHECKS/slvt_share.py" "$WORK/no_such_netlist.v"

# Placed cell count
run_case fail cell_count_small  python3 "$CHECKS/cell_count.py" "$CASES/reserved_m7_good.def" "${LEFS[@]}"
run_case pass cell_count_required python3 "$CHECKS/cell_count.py" "$WORK/placed_48000.def" "${LEFS[@]}"
run_case fail cell_count_release python3 "$CHECKS/cell_count.py" "$WORK/placed_63919.def" "${LEFS[@]}"

# Own check results against the pending list
PENDING="$ROOT/tests/cases/checks/pending"
LOGS="$ROOT/tests/cases/checks/logs"
LISTED=(python3 "$CHECKS/listed_misses.py" --logs "$LOGS")
run_case pass listed_all_pass   "${LISTED[@]}" --pending "$PENDING/empty" check-cell-count=0 check-slvt=0
run_case open listed_miss       "${LISTED[@]}" --pending "$PENDING/listed" check-cell-count=1 check-slvt=0
run_case fail listed_unlisted   "${LISTED[@]}" --pending "$PENDING/empty" check-cell-count=1 check-slvt=0
run_case fail listed_cannot_run "${LISTED[@]}" --pending "$PENDING/listed" check-cell-count=2 check-slvt=0
run_case fail listed_crash      python3 "$CHECKS/listed_misses.py" --logs "$LOGS"_crash \
  --pending "$PENDING/listed" check-cell-count=1 check-slvt=0
run_case fail listed_stale      "${LISTED[@]}" --pending "$PENDING/listed" check-cell-count=0 check-slvt=0
run_case fail listed_no_reason  "${LISTED[@]}" --pending "$PENDING/no_reason" check-cell-count=1
run_case fail listed_no_file    "${LISTED[@]}" --pending "$PENDING/no_such_list" check-cell-count=1
run_case fail listed_bad_result "${LISTED[@]}" --pending "$PENDING/listed" check-cell-count

# Outline and utilization
run_case fail utilization_low   python3 "$CHECKS/utilization.py" --floorplan "$CASES/floorplan_small.mk" \
  --start "$CASES/reserved_m7_good.def" --final "$CASES/reserved_m7_good.def" "${LEFS[@]}"
run_case fail utilization_die   python3 "$CHECKS/utilization.py" --floorplan "$CASES/floorplan_small.mk" \
  --start "$WORK/placed_good.def" --final "$WORK/placed_good.def" "${LEFS[@]}"
run_case pass utilization_good  python3 "$CHECKS/utilization.py" --floorplan "$WORK/floorplan_good.mk" \
  --start "$WORK/placed_good.def" --final "$WORK/placed_good.def" "${LEFS[@]}"

# Reserved M7 tracks, database and GDS
run_case fail reserved_odb_bad  python3 "$CHECKS/reserved_tracks_odb.py" "$CASES/reserved_m7_bad.def" "${LEFS[@]}"
run_case pass reserved_odb_good python3 "$CHECKS/reserved_tracks_odb.py" "$CASES/reserved_m7_good.def" "${LEFS[@]}"
run_case fail reserved_odb_unrouted python3 "$CHECKS/reserved_tracks_odb.py" "$WORK/placed_good.def" "${LEFS[@]}"
run_case fail reserved_gds_bad  "$PYTHON_EXE" "$CHECKS/reserved_tracks_gds.py" "$WORK/gds_bad.gds"
run_case pass reserved_gds_good "$PYTHON_EXE" "$CHECKS/reserved_tracks_gds.py" "$WORK/gds_good.gds"

# Layers above M7
run_case fail upper_layers_bad  "$PYTHON_EXE" "$CHECKS/upper_layers_gds.py" "$WORK/gds_bad.gds"
run_case pass upper_layers_good "$PYTHON_EXE" "$CHECKS/upper_layers_gds.py" "$WORK/gds_good.gds"

# Scan shift
run_case fail scan_broken       python3 "$CHECKS/scan_shift.py" "$WORK/scan_broken.v" \
  --chains "$WORK/scan_chains.txt" --models "${MODELS[@]}" --work "$WORK/scan_broken" --bits 64
run_case pass scan_good         python3 "$CHECKS/scan_shift.py" "$WORK/scan_good.v" \
  --chains "$WORK/scan_chains.txt" --models "${MODELS[@]}" --work "$WORK/scan_good" --bits 64
head -n 30 "$WORK/scan_chains.txt" >"$WORK/scan_chains_cut.txt"
run_case fail scan_report_cut   python3 "$CHECKS/scan_shift.py" "$WORK/scan_good.v" \
  --chains "$WORK/scan_chains_cut.txt" --models "${MODELS[@]}" --work "$WORK/scan_cut" --bits 64

# Four-state reset
run_case fail reset_x_bad       python3 "$CHECKS/reset_x.py" "$CASES/reset_x_bad.sv" "$ROOT/rtl/lira_reset_sync.sv" \
  --work "$WORK/reset_x_bad"

# Report pictures refuse what they cannot parse
run_refusal() {
  local name="$1"
  shift
  local log="$WORK/logs/$name.log"
  if "$@" >"$log" 2>&1; then
    printf 'WRONG %-26s exit 0, expected a refusal (log %s)\n' "$name" "$log"
    failures=$((failures + 1))
  elif grep -q '^Traceback ' "$log"; then
    printf 'WRONG %-26s crashed instead of refusing (log %s)\n' "$name" "$log"
    failures=$((failures + 1))
  else
    printf 'ok    %-26s refused: %s\n' "$name" "$(tail -1 "$log")"
  fi
}

PICTURES="$ROOT/tests/cases/pictures"
run_refusal picture_bad_listing   "$PYTHON_EXE" "$ROOT/scripts/layout_picture.py" units "$PICTURES/bad_listing.txt" "$WORK/bad.png"
run_refusal picture_bad_clock     "$PYTHON_EXE" "$ROOT/scripts/layout_picture.py" clock "$PICTURES/bad_clock_listing.txt" \
  "$WORK/bad.png"
run_refusal ir_map_bad_voltage    "$PYTHON_EXE" "$ROOT/scripts/ir_map.py" "$PICTURES/bad_voltage.csv" VDD "$WORK/bad.png"
run_refusal ir_map_bad_def        "$PYTHON_EXE" "$ROOT/scripts/ir_map.py" "$PICTURES/small_voltage.csv" VDD "$WORK/bad.png" \
  --def "$PICTURES/bad_macro_placement.def"

# Hold-buffer classes
run_case fail hold_buffers_dangling python3 "$ROOT/scripts/hold_buffers.py" \
  "$ROOT/tests/cases/hold_buffers/dangling_chain.def" "${LEFS[@]}"

# Correlation tables
run_case fail correlation_unfinished python3 "$ROOT/scripts/correlation/worst_paths.py" \
  "$ROOT/tests/cases/correlation/unfinished" "$WORK/correlation_paths.tsv"
run_case fail correlation_truncated python3 "$ROOT/scripts/correlation/path_table.py" \
  "$WORK/correlation_paths.tsv" "$ROOT/tests/cases/correlation/truncated" "$ROOT/tests/cases/correlation/truncated"

# Spare-cell groups
SPARE_LEFS=("${LEFS[@]}" --lef "$PLATFORM/lef/asap7sc7p5t_28_SL_1x_220121a.lef")
"$PYTHON_EXE" "$CASES/make_spare_cases.py" "$WORK" --lef "$PLATFORM/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
  --groups "$ROOT/flow/spares/insert_spares.tcl" >"$WORK/logs/make_spare_cases.log" 2>&1 \
  || { echo "cannot generate the spare cases (log $WORK/logs/make_spare_cases.log)"; exit 1; }
run_case pass spare_good        python3 "$CHECKS/spare_grid.py" "$WORK/spare_good.def" "${SPARE_LEFS[@]}"
run_case fail spare_dropped     python3 "$CHECKS/spare_grid.py" "$WORK/spare_dropped.def" "${SPARE_LEFS[@]}"
run_case fail spare_slvt        python3 "$CHECKS/spare_grid.py" "$WORK/spare_slvt.def" "${SPARE_LEFS[@]}"
run_case fail spare_mixed       python3 "$CHECKS/spare_grid.py" "$WORK/spare_mixed.def" "${SPARE_LEFS[@]}"
run_case fail spare_wired       python3 "$CHECKS/spare_grid.py" "$WORK/spare_wired.def" "${SPARE_LEFS[@]}"
run_case fail spare_placed      python3 "$CHECKS/spare_grid.py" "$WORK/spare_placed.def" "${SPARE_LEFS[@]}"
run_case fail spare_crowded     python3 "$CHECKS/spare_grid.py" "$WORK/spare_crowded.def" "${SPARE_LEFS[@]}"
run_case fail spare_missing     python3 "$CHECKS/spare_grid.py" "$WORK/no_such_database.odb"

# Spare cells used by a metal-only change
run_case pass spare_used        python3 "$CHECKS/spare_grid.py" "$WORK/spare_used.def" "${SPARE_LEFS[@]}" \
  --used "$WORK/spare_used.tcl"
run_case fail spare_used_unlisted python3 "$CHECKS/spare_grid.py" "$WORK/spare_used.def" "${SPARE_LEFS[@]}"
run_case fail spare_used_idle   python3 "$CHECKS/spare_grid.py" "$WORK/spare_used.def" "${SPARE_LEFS[@]}" \
  --used "$WORK/spare_used_idle.tcl"
run_case fail spare_used_partial python3 "$CHECKS/spare_grid.py" "$WORK/spare_used.def" "${SPARE_LEFS[@]}" \
  --used "$WORK/spare_used_partial.tcl"
run_case fail spare_used_stranger python3 "$CHECKS/spare_grid.py" "$WORK/spare_used.def" "${SPARE_LEFS[@]}" \
  --used "$WORK/spare_used_stranger.tcl"
run_case fail spare_used_no_patch python3 "$CHECKS/spare_grid.py" "$WORK/spare_used.def" "${SPARE_LEFS[@]}" \
  --used "$WORK/no_such_patch.tcl"

if [ "$failures" -ne 0 ]; then
  echo "run_check_cases: $failures cases did not behave as expected"
  exit 1
fi
echo "run_check_cases: every case behaved as expected"
