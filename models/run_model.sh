#!/bin/sh
# Check one Murphi model, with constants overridden as NAME=VALUE
set -eu

name=$1
source=$2
deadlock=$3
shift 3

threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
out=${MODEL_BUILD:-build/models}
mkdir -p "$out"

cp "$source" "$out/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$out/$name.m"; then
    echo "$name: no constant $constant in $source" >&2
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$out/$name.m"
done

# The progress check is dropped where it would not finish in time.
if [ "${MODEL_PROGRESS:-1}" = 0 ]; then
  sed -i '/^liveness/,$d' "$out/$name.m"
fi

bound=
if [ -n "${MODEL_BOUND:-}" ]; then
  bound="--bound $MODEL_BOUND"
fi

rumur --threads "$threads" --deadlock-detection "$deadlock" $bound --output "$out/$name.c" "$out/$name.m"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

# A time-out or a crash fails like a property.
start=$(date +%s)
status=0
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result within $limit s" >&2
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
  grep -m 1 -A 2 "error trace" "$out/$name.log" >&2 || true
  echo "$name: FAIL, see $out/$name.log" >&2
  exit 1
fi
states=$(sed -n 's/^\t\([0-9]*\) states, .*/\1/p' "$out/$name.log")
echo "$name: pass, $states states in $seconds s"
