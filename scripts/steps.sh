# step counting shared by ci.sh and signoff.sh; label is set by the caller
passed=0
failed=0
failures=()

step() {
    local start=$SECONDS
    local name=$1
    shift
    echo "$label: $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "$label: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "$label: $name FAILED in $((SECONDS - start)) s"
    fi
}

summary() {
    for name in "${failures[@]}"; do
        echo "$label: failed: $name"
    done
    echo "$label: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
