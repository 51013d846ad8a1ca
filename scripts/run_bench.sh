#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

patch_file=""
mode=run
runs=()
while [ $# -gt 0 ]; do
    case "$1" in
        --patch) patch_file=$(realpath "$2"); shift 2 ;;
        --files) mode=files; shift ;;
        --runs) mode=runs; shift ;;
        -h|--help)
            echo "usage: scripts/run_bench.sh [--patch FILE] [--files | --runs] [RUN ...]"
            echo "RUN is a run name such as test=bist,seed=6. Without one, every plusargs entry"
            echo "of designs/dxb.json runs. --patch runs a fault patch in a copy of the sources."
            exit 0 ;;
        *) runs+=("$1"); shift ;;
    esac
done

design_field() {
    python3 -c "import json, sys; d = json.load(open('designs/dxb.json')); $1"
}

cell_models="build/tools/cells.v scripts/own/clock_gate_cells.v"
macro_models="macros/memory_fault_pkg.sv macros/fakeram_32x46.v macros/fakeregfile_32x46.v macros/fakeram_256x64.v"
bench_files=$(design_field "print(' '.join(d['bench']['files']))")

if [ "$mode" = files ]; then
    printf '%s\n' $cell_models $macro_models $bench_files
    exit 0
fi
if [ "$mode" = runs ]; then
    design_field "print('\n'.join(d['bench']['plusargs']))"
    exit 0
fi

# Kit cell models for the clock mux and the reset synchronizer
make -s build/tools/cells.v

out=build/verif/bench
src=$root
if [ -n "$patch_file" ]; then
    out=build/verif/fault
    src=$root/$out/src
    rm -rf "$src"
    mkdir -p "$src"
    git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -t "$src"
    mkdir -p "$src/build/tools"
    cp build/tools/cells.v "$src/build/tools/"
    patch -p1 -d "$src" < "$patch_file"
fi
mkdir -p "$out"

# Build
period_ns=$(design_field "print(d['clocks'][0]['period_ns'])")
(cd "$src" && verilator --binary --timing -j 4 -Wno-fatal --top-module dxb_tb -Mdir "$root/$out/obj" \
    $cell_models $macro_models $bench_files -o dxb_tb) > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; exit 1; }

# Runs
if [ ${#runs[@]} -eq 0 ]; then
    mapfile -t entries < <(design_field "print('\n'.join(d['bench']['plusargs']))")
else
    # A run of the design file is taken as it stands there, since a
    # +memory_fault list holds commas too
    entries=()
    for run in "${runs[@]}"; do
        listed=$(design_field "print('\n'.join(e for e in d['bench']['plusargs'] if e[1:].replace(' +', ',') == '$run'))")
        entries+=("${listed:-+${run//,/ +}}")
    done
fi

passed=0
failed=0
for entry in "${entries[@]}"; do
    name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
    log="$out/$name.log"
    start=$(date +%s.%N)
    (cd "$src" && "$root/$out/obj/dxb_tb" $entry +period_ns="$period_ns") > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
    printf '%-24s %6.2f s  %s\n' "$name" "$seconds" "${verdict:-no verdict, see $log}"
    if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
