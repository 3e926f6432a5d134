#!/bin/sh
set -u

model=$1
run=$2
expect=$3
shift 3

: "${BUILD_DIR:?}"
: "${THREADS:=2}"
: "${TIME_LIMIT:=300}"
: "${RUMUR:=rumur}"
: "${CC:=gcc}"

out=$BUILD_DIR/$run
mkdir -p "$out" || exit 1
cp "$model" "$out/$run.m" || exit 1

# SWITCHES
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $name: [0-9]*;/  $name: $value;/" "$out/$run.m"
  if ! grep -q "^  $name: $value;" "$out/$run.m"; then
    echo "FAIL $run: no constant $name in $model"
    exit 1
  fi
done

# GENERATE AND COMPILE
if ! "$RUMUR" --quiet --threads "$THREADS" --output "$out/$run.c" "$out/$run.m"; then
  echo "FAIL $run: model does not translate"
  exit 1
fi
if ! "$CC" -std=c11 -O2 -mcx16 -o "$out/$run" "$out/$run.c" -lpthread; then
  echo "FAIL $run: checker does not compile"
  exit 1
fi

# CHECK
start=$(date +%s)
timeout "$TIME_LIMIT" "$out/$run" > "$out/$run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$run.log" | cut -d' ' -f1)
reason=$(grep -m1 -A2 'error trace for' "$out/$run.log" | tail -1 | sed 's/^[[:space:]]*//')
if [ -z "$reason" ]; then
  reason=$(grep -m1 'liveness property .* violated' "$out/$run.log" | sed 's/^[[:space:]]*//')
fi

if [ "$status" -eq 124 ]; then
  echo "FAIL $run: no result within $TIME_LIMIT s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$run.log"; then
    echo "PASS $run: ${states:-?} states, $seconds s"
    exit 0
  fi
  echo "FAIL $run: $reason"
  exit 1
fi
# An expected error can name alternatives, separated by |
if [ "$status" -ne 0 ] && printf '%s\n' "$reason" | grep -qF "$(printf '%s' "$expect" | tr '|' '\n')"; then
  echo "PASS $run: fails as intended ($expect), ${states:-?} states, $seconds s"
  exit 0
fi
echo "FAIL $run: expected the error \"$expect\", see $out/$run.log"
exit 1
