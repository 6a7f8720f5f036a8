#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

list=${MUTATIONS:-tb/out/mutations.txt}
build=build/out-tb/mutants
rm -rf "$build"
mkdir -p "$build"

# Each line of mutations.txt is name|file|sed expression. A mutant counts only when
# its edit applied, it built, and the testbench failed on it. The expression goes through
# the environment, because make would expand a $ in it on the command line.
while IFS='|' read -r name file expression; do
    MUTATION="$expression" make -s -f tb/out/Makefile mutant BUILD="$PWD/$build/$name" MUTANT_FILE="$file" \
        > "$build/$name.log" 2>&1 &
    if (( $(jobs -r | wc -l) >= ${JOBS:-8} )); then
        wait -n
    fi
done < "$list"
wait

missed=0
while IFS='|' read -r name file expression; do
    if grep -q '^mutant detected$' "$build/$name.log"; then
        echo "$name: detected ($(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$name.log"))"
    else
        echo "$name: NOT DETECTED, see $build/$name.log"
        missed=$((missed + 1))
    fi
done < "$list"

echo "$missed mutants not detected"
exit $(( missed > 0 ))
