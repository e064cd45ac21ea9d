#!/bin/sh
# One testbench run: RUN LOG_FOLDER SUFFIX TIMEOUT_S PERIOD_NS COMMAND...
run=$1
folder=$2
suffix=$3
limit=$4
period=$5
shift 5

args=$(echo "+$run" | sed 's/:/ +/g')
log=$folder/$(echo "$run" | tr '=:' '_-').$suffix.log
start=$(date +%s.%N)
timeout "$limit" "$@" $args +period_ns="$period" > "$log" 2>&1
seconds=$(echo "$(date +%s.%N) - $start" | bc)

# A run passes when its log ends in BENCH PASS and holds no BENCH FAIL
last=$(grep -v '^- \|^$' "$log" | tail -n 1)
if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf 'PASS %-40s %6.1f s\n' "$args" "$seconds"
else
    printf 'FAIL %-40s %6.1f s  %s\n' "$args" "$seconds" "$log"
    exit 1
fi
