#!/bin/bash
# usage: check.sh VIEWS_DIR CHECK_DIR 'DIE_WIDTH DIE_HEIGHT'
set -euo pipefail
views=$(realpath "$1")
check=$(realpath -m "$2")
die=$3
here=$(dirname "$(realpath "$0")")
python=${PYTHON_EXE:-python3}
export VIEWS_DIR=$views CHECK_DIR=$check FLOW_HOME=${FLOW_HOME:?} THREADS=${THREADS:-2}
export DCE_ROOT=${DCE_ROOT:-$(realpath "$here/../..")}
mkdir -p "$check"
rm -f "$check"/*.dict "$check"/*.log "$check"/ports.txt

for view in dce_slow.lib dce_fast.lib dce.lef dce_func.sdc dce_shift.sdc dce.gds dce.v dce.spef; do
    if [ ! -s "$views/$view" ]; then
        echo "views-check: FAIL $views/$view is missing or empty"
        exit 1
    fi
done

# a session passes only if it ends with its own last line
session() {
    local name=$1 log=$check/$1.log last=$2
    shift 2
    if ! timeout 1800 "$@" > "$log" 2>&1; then
        grep -h "^views-check\|^Error\|^\[ERROR" "$log" || tail -n 5 "$log"
        echo "views-check: FAIL $name, see $log"
        exit 1
    fi
    grep -h "^views-check" "$log" || true
    if sed -n '/^views-check: reading constraints/,$p' "$log" | grep -i "not found"; then
        echo "views-check: FAIL $name names objects that the netlist lacks, see $log"
        exit 1
    fi
    if ! tail -n 1 "$log" | grep -q "^views-check: $last"; then
        echo "views-check: FAIL $name ended without its result, see $log"
        exit 1
    fi
}

session ports "read dce.lef" openroad -no_init -exit "$here/ports.tcl"
session layout "[0-9]* signal pins on their edges" "$python" "$here/layout.py" "$views" "$check/ports.txt" "$die"

# sessions side by side, one thread each
wait_all() {
    local status=0
    for pid in "$@"; do
        wait "$pid" || status=1
    done
    if [ $status -ne 0 ]; then
        exit 1
    fi
}

modes() {
    local source=$1 last=$2 pids=()
    for mode in func shift; do
        session ${mode}_$source "$mode $last" env CHECK_STEP=mode CHECK_MODE=$mode CHECK_SDC=$source THREADS=1 \
            openroad -no_init -exit "$here/timing.tcl" &
        pids+=($!)
    done
    wait_all "${pids[@]}"
}
modes project "project ff"
modes view "ff port slacks agree"

pids=()
for corner in ss ff; do
    session flat_$corner "insertion delay at $corner" env CHECK_STEP=flat CHECK_CORNER=$corner THREADS=1 \
        openroad -no_init -exit "$here/timing.tcl" &
    pids+=($!)
done
wait_all "${pids[@]}"

for corner in ss ff; do
    session model_$corner "dce_.*.lib port slacks agree" env CHECK_STEP=model CHECK_CORNER=$corner sta -no_init -exit "$here/timing.tcl"
done
echo "views-check: PASS $views"
