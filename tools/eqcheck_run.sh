#!/bin/bash
set -euo pipefail
top=$1
netlist=$2
hints=$3
folder=$4
shift 4
: "${EQUIV_LIBS:?EQUIV_LIBS must list the Liberty files}"
synth=${SYNTH_EXE:-gatesyn}
checker=${EQCHECK_EXE:-eqcheck}
threads=${EQCHECK_THREADS:-4}
template=$(dirname "$0")/eqcheck.yaml.in

rm -rf "$folder"
mkdir -p "$folder/in"

# REFERENCE
lib_options=()
for lib in $EQUIV_LIBS; do
  lib_options+=(--lib "$lib")
done
"$synth" ref --threads "$threads" --top "$top" "${lib_options[@]}" --remove-port scan_out \
  --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" "$@" > "$folder/ref.log" 2>&1 || {
  tail -20 "$folder/ref.log"
  exit 1
}

# NETLIST WITHOUT SCAN OUTPUTS
# scan_out leaves the port list and stays an inner wire, so that the chain
# logic is still read but not compared.
perl -0pe "s/(module\s+$top\s*\([^;]*?)\s*,\s*scan_out\b/\$1/s; s/(module\s+$top\s*\(\s*)scan_out\s*,\s*/\$1/s; s/\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;/wire\$1 scan_out;/" \
  "$netlist" > "$folder/in/net.v"
if grep -q -E '^\s*output.*\bscan_out\b' "$folder/in/net.v"; then
  echo "eqcheck_run: scan_out is still an output of $folder/in/net.v" >&2
  exit 1
fi
cp -r "$hints" "$folder/in/hints"

# JOB
libs=""
for lib in $EQUIV_LIBS; do
  libs+="'$(realpath "$lib")', "
done
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${libs%, }|" -e "s|@CLOCKS@|clk|" -e "s|@THREADS@|$threads|" \
  "$template" > "$folder/job.yaml"

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with the inputs one level below.
cd "$(realpath "$folder")"
exec "$checker" --config job.yaml
