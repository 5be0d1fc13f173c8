#!/bin/sh
# keep_stage.sh RESULTS STAGE INPUT...
# Keeps a stage's results when the content of its inputs is unchanged, and
# removes them when it changed. ORFS decides by file dates, which a fresh
# checkout resets, so the dates of kept results are renewed here in stage
# order. A stage's inputs include the previous stage's stamp, so a change
# moves down the flow.
results=$1
stage=$2
shift 2

[ -d "$results" ] || exit 0
stamp="$results/$stage.inputs"
previous="$results/$((stage - 1)).inputs"
[ -f "$previous" ] || previous=/dev/null
sum=$(cat "$@" "$previous" | sha256sum | cut -d' ' -f1)
outputs=$(ls "$results" | grep "^${stage}_" | sort)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ] && [ -n "$outputs" ]; then
  for output in $outputs; do
    touch "$results/$output"
  done
  exit 0
fi

for output in $outputs; do
  echo "inputs of stage $stage changed: removing $output"
  rm -f "$results/$output"
done
echo "$sum" > "$stamp"
