#!/bin/sh
# Interface timing probe: every scenario at 16 and 12 tiles, into one log

set -e
cd "$(dirname "$0")/../.."
work=${PROBE_DIR:-build/interface_probe}
mkdir -p "$work"
log="$work/probe.log"
: > "$log"

run() {
  list="$work/t$1_s$2_o$3.f"
  {
    echo "+define+PROBE_TILES=$1"
    echo "+define+PROBE_SCENARIO=$2"
    echo "+define+PROBE_OFFSET=$3"
    echo tests/models/ICGx1_ASAP7_75t_R.sv
    python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))"
    echo runs/probes/interface_probe.sv
  } > "$list"
  echo "== tiles $1, scenario $2, offset $3" | tee -a "$log"
  tools/simulate.sh interface_probe "$list" 2>&1 | grep -E '^(scenario|response|commit|event|snapshot|probe)' >> "$log"
}

for tiles in 16 12; do
  run "$tiles" 1 0
  run "$tiles" 2 0
  for offset in 0 1 2 3; do run "$tiles" 3 "$offset"; done
  for offset in 1 2; do run "$tiles" 4 "$offset"; done
  for offset in 1 2; do run "$tiles" 5 "$offset"; done
  for offset in 0 1; do run "$tiles" 6 "$offset"; done
  run "$tiles" 7 0
  run "$tiles" 8 0
  for offset in $(seq 0 26); do run "$tiles" 9 "$offset"; done
done
echo "probe log: $log"
