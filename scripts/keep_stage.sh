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

# A first run must leave its stamp too, or the next run starts it over.
mkdir -p "$results"
stamp="$results/$stage.inputs"

# The abstract follows the finished layout, and owns the level's LEF and
# Liberty views, with their clock arrival summaries.
if [ "$stage" = abstract ]; then
  previous="$results/6.inputs"
  outputs=$(ls "$results" | grep -E '\.(lef|lib|clock)$' | sort)
elif [ "$stage" = eco ]; then
  # The top's ECO on the routed database follows the route stage, and its
  # results are the files 5_4_*.
  previous="$results/5.inputs"
  outputs=$(ls "$results" | grep "^5_4_" | sort)
elif [ "$stage" = hold ]; then
  # The top's hold repair after the ECO, files 5_5_*.
  previous="$results/eco.inputs"
  outputs=$(ls "$results" | grep "^5_5_" | sort)
elif [ "$stage" = 6 ] && [ -f "$results/hold.inputs" ]; then
  previous="$results/hold.inputs"
  outputs=$(ls "$results" | grep "^6_" | sort)
elif [ "$stage" = 6 ] && [ -f "$results/eco.inputs" ]; then
  previous="$results/eco.inputs"
  outputs=$(ls "$results" | grep "^6_" | sort)
else
  previous="$results/$((stage - 1)).inputs"
  outputs=$(ls "$results" | grep "^${stage}_" | sort)
fi
# Synthesis also owns ORFS's clock period file, which ORFS makes from the
# constraints file and puts before synthesis: in a new checkout its date
# fell behind the constraints', and ORFS synthesized a kept level again
# (a trial on a copy of run f7's build).
if [ "$stage" = 1 ] && [ -f "$results/clock_period.txt" ]; then
  outputs="clock_period.txt $outputs"
fi
[ -f "$previous" ] || previous=/dev/null
sum=$(cat "$@" "$previous" | sha256sum | cut -d' ' -f1)

# ORFS also dates a stage by its logs, such as 6_report.log for the finish.
logs=$(echo "$results" | sed 's#/results/#/logs/#')
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ] && [ -n "$outputs" ]; then
  for output in $outputs; do
    touch "$results/$output"
  done
  if [ "$stage" != abstract ] && [ -d "$logs" ]; then
    find "$logs" -maxdepth 1 -name "${stage}_*.log" -exec touch {} +
  fi
  exit 0
fi

for output in $outputs; do
  echo "inputs of stage $stage changed: removing $output"
  rm -f "$results/$output"
done
echo "$sum" > "$stamp"
