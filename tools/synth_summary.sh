#!/bin/bash
set -euo pipefail
folder=$1
log=$folder/synth.log

note=$(grep -h 'FLOW-040' "$log" || true)
if [ -z "$note" ]; then
  echo "synth_summary: no FLOW-040 note in $log" >&2
  exit 1
fi
if [ "${2:-}" = "--notes" ]; then
  grep -h -E 'FLOW-04[0-6]|PROOF-001' "$log" >&2
fi

cells=$(sed -n 's/.*FLOW-040\] \([0-9]*\) cells, .*/\1/p' <<< "$note")
registers=$(sed -n 's/.* \([0-9]*\) of them registers.*/\1/p' <<< "$note")
area=$(sed -n 's/.* area \([0-9.]*\);.*/\1/p' <<< "$note")
slack=$(sed -n -e 's/.* met with \([0-9]*\) ps.*/\1/p' -e 's/.* missed by \([0-9]*\) ps.*/-\1/p' <<< "$note")
for value in "$cells" "$registers" "$area" "$slack"; do
  if [ -z "$value" ]; then
    echo "synth_summary: unparsed note in $log: $note" >&2
    exit 1
  fi
done
echo "$cells $registers $area $slack"
