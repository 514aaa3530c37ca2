#!/bin/sh
# Flow stage stamps by content
#
# Usage: flow_stamps.sh check|commit RESULTS_DIR RULE...
# Each RULE is RESULT:INPUT,INPUT,... in stage order. check: a stage whose inputs hash as they did
# when its result was made keeps its result; the first stage whose inputs changed loses its result
# and so do all later ones, so the flow restarts there. The kept results are then touched in their
# own order, so that make's date checks do not rebuild them after a checkout. commit: after the
# flow, records the hashes of the stages whose results now exist.
set -eu

mode=$1
results=$2
shift 2
mkdir -p "$results/stamps"

stale=0
first_stale=
for rule in "$@"; do
  result=$results/${rule%%:*}
  name=$(basename "$result")
  stamp=$results/stamps/$name.sha1
  inputs=$(echo "${rule#*:}" | tr , ' ')
  for input in $inputs; do
    if [ ! -e "$input" ]; then
      echo "flow_stamps: input $input of $name is missing"
      exit 1
    fi
  done
  digest=$(cat $inputs | sha1sum | cut -d' ' -f1)

  if [ "$mode" = commit ]; then
    if [ -e "$result" ]; then
      echo "$digest" > "$stamp"
    fi
    continue
  fi

  if [ "$stale" -eq 0 ] && [ -e "$result" ] && [ -e "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "flow_stamps: $name is current"
  else
    stale=1
  fi
  if [ "$stale" -eq 1 ] && [ -z "$first_stale" ]; then
    first_stale=$name
  fi
  if [ "$stale" -eq 1 ] && [ -e "$result" ]; then
    echo "flow_stamps: removing $name, its inputs or an earlier stage changed"
    rm -f "$result" "$stamp"
  fi
done

# Remove every later result too
# Results that no rule names (the stage copies, routing, the final database) would otherwise be kept
# and refreshed below, and make would take them as current.
if [ "$mode" = check ] && [ -n "$first_stale" ]; then
  for file in $(ls "$results" | grep '^[0-9]' | LC_ALL=C sort); do
    if [ "$(printf '%s\n%s\n' "$first_stale" "$file" | LC_ALL=C sort | head -n 1)" = "$first_stale" ]; then
      echo "flow_stamps: removing $file, after $first_stale"
      rm -f "$results/$file"
    fi
  done
fi

# Refresh the kept results in stage order
# Each result gets its own second, counted back from now: touched in one go, many would share a clock
# tick and make would then see an older stage as newer than the next. Files without a stage number
# (the clock period, the memory report, the route guide) go first. The stage numbers sort in flow order.
if [ "$mode" = check ]; then
  files=$( (ls "$results" | grep -v '^[0-9]'; ls "$results" | grep '^[0-9]' | LC_ALL=C sort) )
  count=$(echo "$files" | wc -l)
  now=$(date +%s)
  index=0
  for file in $files; do
    if [ -f "$results/$file" ]; then
      touch -d "@$((now - count + index))" "$results/$file"
    fi
    index=$((index + 1))
  done
fi
