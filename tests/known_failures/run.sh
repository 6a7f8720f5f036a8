#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

cases=tests/known_failures
gate=${KNOWN_FAILURES_SCRIPT:-scripts/known_failures.py}
work=build/known-failures-test
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

report() {
    echo "$1 $2: $3"
    if [ "$1" = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

# The gate echoes the command's output before its own lines, so the echo is cut off when
# it is found. Otherwise every line of the log is searched.
verdict_lines() {
    local output=$1 log=$2 count
    count=$(wc -l < "$output")
    if head -n "$count" "$log" | cmp -s - "$output"; then
        tail -n +"$((count + 1))" "$log"
    else
        cat "$log"
    fi
}

run_case() {
    local dir=$1 name status="" expected="" mode=() present=() absent=() key value file
    name=$(basename "$dir")
    for file in output.txt known_failures.txt expect; do
        [ -f "$dir/$file" ] || { report FAIL "$name" "cannot run, $file is missing"; return; }
    done

    # EXPECTATIONS
    while read -r key value || [ -n "$key" ]; do
        case $key in
            status) status=$value ;;
            gate) expected=$value ;;
            unit) mode=(--unit "$value") ;;
            line) present+=("$value") ;;
            absent) absent+=("$value") ;;
            '' | '#'*) ;;
            *) report FAIL "$name" "cannot run, unknown key '$key' in expect"; return ;;
        esac
    done < "$dir/expect"
    if ! [[ $status =~ ^[0-9]+$ ]] || ! [[ $expected =~ ^(pass|fail)$ ]]; then
        report FAIL "$name" "cannot run, expect needs 'status N' and 'gate pass' or 'gate fail'"
        return
    fi

    # SCENARIO LOGS
    # The gate reads the log of a failed listed scenario. Every top-level case gets a folder of
    # its own, empty when the case has no logs, so that the logs of build/top-tb are never read.
    local logs=$work/$name/logs text variant
    if [ ${#mode[@]} -eq 0 ]; then
        mkdir -p "$logs"
        for text in "$dir"/logs/*/*.txt; do
            [ -f "$text" ] || continue
            variant=$(basename "$(dirname "$text")")
            mkdir -p "$logs/$variant"
            cp "$text" "$logs/$variant/$(basename "$text" .txt).log"
        done
        mode=(--logs "$logs")
    fi

    # GATE
    local log=$work/$name.log verdict=$work/$name.verdict result
    timeout 60 python3 "$gate" "$dir/known_failures.txt" "${mode[@]}" -- \
        sh -c 'cat "$1"; exit "$2"' fake "$dir/output.txt" "$status" > "$log" 2>&1
    result=$?
    verdict_lines "$dir/output.txt" "$log" > "$verdict"

    # CHECKS
    local problems=() pattern joined
    if [ "$result" -eq 124 ]; then
        problems+=("the gate did not finish in 60 s")
    elif grep -q '^Traceback' "$log"; then
        problems+=("the gate raised an exception")
    elif [ "$result" -gt 1 ]; then
        problems+=("the gate exited with status $result")
    fi
    if [ "$expected" = pass ] && [ "$result" -ne 0 ]; then
        problems+=("the gate failed with status $result, expected to pass")
    elif [ "$expected" = fail ] && [ "$result" -eq 0 ]; then
        problems+=("the gate passed, expected to fail")
    fi
    grep -qE '^[0-9]+ passed, [0-9]+ failed' "$verdict" || problems+=("no closing count line")
    for pattern in "${present[@]}"; do
        grep -qE -- "$pattern" "$verdict" || problems+=("no line matches '$pattern'")
    done
    for pattern in "${absent[@]}"; do
        grep -qE -- "$pattern" "$verdict"
        case $? in
            0) problems+=("a line matches '$pattern'") ;;
            1) ;;
            *) problems+=("cannot search for '$pattern'") ;;
        esac
    done

    if [ ${#problems[@]} -eq 0 ]; then
        report pass "$name" "gate $expected as expected, $(grep -E '^[0-9]+ passed, [0-9]+ failed' "$verdict" | tail -n 1)"
    else
        joined=$(printf '%s; ' "${problems[@]}")
        report FAIL "$name" "${joined%; }"
        sed 's/^/    /' "$verdict"
    fi
}

# CASES
if [ ! -f "$gate" ]; then
    report FAIL "$gate" "not found"
else
    found=0
    for dir in "$cases"/*/; do
        [ -d "$dir" ] || continue
        found=$((found + 1))
        run_case "${dir%/}"
    done
    [ "$found" -gt 0 ] || report FAIL "$cases" "no case found"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
