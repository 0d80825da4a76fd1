#!/usr/bin/env bash
# Every bench run of design.json in poppy, in a folder made by scripts/tcm_variant.py
# Usage: tools/bench_runs.sh FOLDER BENCH_TCM_LEVELS
set -uo pipefail

folder=$1
levels=$2
root=$(pwd)
simulator=${SIMULATOR:-poppy}
runs=$(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))") || exit 1
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])") || exit 1

if [ ! -s "$folder/sources.f" ] || [ -z "$runs" ]; then
    echo "bench_runs: no sources.f in $folder or no runs in design.json"
    exit 1
fi

# A run passes only when the simulator exits 0 and its last line is BENCH PASS,
# because the bench reports mismatches in its log and still exits 0.
cd "$folder" || exit 1
failed=0
count=0
# One run a line: a run may hold several plusargs (+test=relearn +then=force_bdi).
while IFS= read -r run; do
    name=$(echo "${run#+test=}" | sed 's/ +/_/g; s/=/-/g')
    count=$((count + 1))
    start=$(date +%s%N)
    timeout 300 "$simulator" sim --top dfr_tb -GTCM_LEVELS="$levels" --seed 1 -I"$root/tb" "$root/tb/dfr_tb.sv" \
        -f sources.f "$root/tb/models/fakeram_256x128.sv" "$root/tb/models/ICGx2_ASAP7_75t_L.sv" \
        $run +period_ns="$period" > "$name.log" 2>&1
    status=$?
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    if [ $status -eq 0 ] && [ "$(tail -n 1 "$name.log")" = "BENCH PASS" ]; then
        printf '%s at TCM_LEVELS = %s: BENCH PASS in %d.%d s\n' "$name" "$levels" $((milliseconds / 1000)) \
            $((milliseconds % 1000 / 100))
    else
        printf '%s at TCM_LEVELS = %s: FAILED, exit %s, %s\n' "$name" "$levels" "$status" \
            "$(grep -m 1 MISMATCH "$name.log" || tail -n 1 "$name.log")"
        failed=$((failed + 1))
    fi
done <<< "$runs"

echo "bench at TCM_LEVELS = $levels: $((count - failed)) of $count runs pass"
[ $failed -eq 0 ]
