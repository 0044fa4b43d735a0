#!/usr/bin/env bash
# usage: eco_mutants.sh ECO_SOURCES OUT_DIR MUTANT.patch...
set -u
sources=$1
out=$2
shift 2
mkdir -p "$out"
table="$out/table.txt"
printf '%-34s %-22s %-30s %-30s %s\n' mutant "corner points" bench "register check" verdict > "$table"
survivors=0

# Runs that already fail on the unchanged ECO sources are listed misses, and a mutant counts as
# caught by a suite only through a run that passes there.
failures() {
    grep '^FAIL ' "$1" | awk '{print $2}' | sort
}

suite() {
    local log=$1
    local known=$2
    shift 2
    if make --no-print-directory "$@" > "$log" 2>&1; then
        echo passed
        return
    fi
    local new
    new=$(comm -23 <(failures "$log") "$known" | head -1)
    if [ -n "$new" ]; then
        echo "failed ($new)"
    elif ! grep -q '^FAIL ' "$log"; then
        echo failed
    else
        echo passed
    fi
}

make --no-print-directory eco-bench > "$out/clean_bench.log" 2>&1
make --no-print-directory eco-regcheck > "$out/clean_regcheck.log" 2>&1
failures "$out/clean_bench.log" > "$out/known_bench.txt"
failures "$out/clean_regcheck.log" > "$out/known_regcheck.txt"
if ! make --no-print-directory eco-points > "$out/clean_points.log" 2>&1; then
    echo "FAIL: the corner points fail on the unchanged ECO sources"
    exit 1
fi
echo "runs that fail without a mutant: $(cat "$out/known_bench.txt" "$out/known_regcheck.txt" | sort -u | tr '\n' ' ')"

for patch in "$@"; do
    name=$(basename "$patch" .patch)
    root="$out/$name/src"
    rm -rf "$out/$name" && mkdir -p "$root"
    cp -r "$sources/rtl" "$sources/model" "$sources/tb" "$root/"
    if ! patch -s -p1 -d "$root" < "$patch"; then
        echo "FAIL: $patch does not apply"
        exit 1
    fi

    points=$(suite "$out/$name/points.log" /dev/null eco-points ECO_ROOT="$root")
    bench=$(suite "$out/$name/bench.log" "$out/known_bench.txt" eco-bench ECO_ROOT="$root")
    registers=$(suite "$out/$name/regcheck.log" "$out/known_regcheck.txt" eco-regcheck ECO_ROOT="$root")

    verdict=caught
    if [ "$points" = passed ] && [ "$bench" = passed ] && [ "$registers" = passed ]; then
        verdict=SURVIVED
        survivors=$((survivors + 1))
    fi
    printf '%-34s %-22s %-30s %-30s %s\n' "$name" "$points" "$bench" "$registers" "$verdict" >> "$table"
done

cat "$table"
total=$#
echo "$((total - survivors)) of $total mutants caught"
test "$survivors" -eq 0 -a "$total" -gt 0
