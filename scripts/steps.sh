# step NAME COMMAND...: runs every step, counts it, and keeps going after a failure;
# with step_logs set, each step writes its own log there and shows its last lines
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name"
    local start=$SECONDS
    local status=0
    if [ -n "${step_logs:-}" ]; then
        "$@" > "$step_logs/$name.log" 2>&1 || status=$?
    else
        "$@" || status=$?
    fi
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name: FAIL ($((SECONDS - start)) s)"
    fi
    if [ -n "${step_logs:-}" ]; then
        tail -n "${TAIL_LINES:-12}" "$step_logs/$name.log"
    fi
}
